# Buffer trees of high-fanout nets

# Build a tree of buffers on every signal net with more than 32 loads (the
# reset and the scan enable), leaving constants to their own tie cells.
# Left to the repairs, the reset net of 4,665 loads became a chain of over
# a hundred buffers. A buffer drives at most eight loads, and the loads of
# one buffer lie within a span that starts at 150 um at the leaves and
# doubles at each level up to 600 um, so that branches stay short at every
# level. Loads
# in a line-buffer channel are grouped only with loads of the same channel,
# so that each channel gets leaf buffers of its own and no branch runs over
# a bank. A last buffer at the centre of the top level drives it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tree_fanout 8
set tree_threshold 32
set tree_leaf_span [expr {150.0 * $dbu}]
set tree_span_cap [expr {600.0 * $dbu}]
set tree_cells_by_level {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Split a list of {pin x y} into groups of at most tree_fanout that lie
# within span, by halving along the longer side
proc lmd_split {items span} {
    global tree_fanout
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $items]
    if {$count == 1 || ($count <= $tree_fanout && $width <= $span && $height <= $span)} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]

    # Over the fanout, cut at a multiple of it so that groups stay full;
    # within it, cut in the middle
    if {$count > $tree_fanout} {
        set groups [expr {($count + $tree_fanout - 1) / $tree_fanout}]
        set cut [expr {(($groups + 1) / 2) * $tree_fanout}]
    } else {
        set cut [expr {$count / 2}]
    }
    return [concat [lmd_split [lrange $sorted 0 [expr {$cut - 1}]] $span] \
        [lmd_split [lrange $sorted $cut end] $span]]
}

# The longer side of the box around a list of {pin x y}
proc lmd_span {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

set channel_boxes [lmd_channel_boxes]

# Insert a buffer for one group at its centre, and return its input as an
# item of the next level
proc lmd_group_buffer {group cell name} {
    global dbu tree_cells
    set x 0
    set y 0
    foreach item $group {
        incr x [lindex $item 1]
        incr y [lindex $item 2]
    }
    set x [expr {double($x) / [llength $group] / $dbu}]
    set y [expr {double($y) / [llength $group] / $dbu}]
    set pins [lmap item $group { lindex $item 0 }]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name $name]
    set db_buffer [sta::sta_to_db_inst $buffer]
    lappend tree_cells $db_buffer
    return [list [sta::db_to_sta_pin [$db_buffer findITerm A]] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}

# Channel of a load: by place within a channel's reach, or in revision E
# by the fence that holds its cell. The first placement leaves cells at a
# fence's east end astride its edge, and legalization then puts them on
# either side, so a leaf grouped by place mixed a channel with the open
# area in D's layout.
proc lmd_load_zone {iterm x y} {
    global channel_boxes
    if {![lmd_rules_e]} {
        return [lmd_channel_of $channel_boxes $x $y]
    }
    set group [[$iterm getInst] getGroup]
    if {$group ne "NULL" && [regexp {^line_buffer_channel_(\d+)$} [$group getName] -> index]} {
        return $index
    }
    return -1
}

# Loads of a net as {pin x y zone}, or none when it feeds a clock pin
proc lmd_tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GATE}} {
            return {}
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend loads [list [sta::db_to_sta_pin $iterm] $x $y [lmd_load_zone $iterm $x $y]]
    }
    return $loads
}

# Build one tree over loads: leaves of one zone each within the leaf span,
# then levels of twice the span up to 600 um, then a root buffer
proc lmd_build_tree {name loads prefix leaf_span} {
    global tree_fanout tree_span_cap tree_cells_by_level buffers

    # Leaves: each channel's loads apart from the rest
    set zones {}
    foreach item $loads {
        dict lappend zones [lindex $item 3] [lrange $item 0 2]
    }
    set next {}
    set index 0
    dict for {zone items} $zones {
        foreach group [lmd_split $items $leaf_span] {
            lappend next [lmd_group_buffer $group [lindex $tree_cells_by_level 0] "${prefix}_0_$index"]
            incr index
            incr buffers
        }
    }
    set loads $next

    # Upper levels, each with twice the span of the one below up to 600 um,
    # until eight loads or fewer remain within the level's span. Where no
    # two loads of a level lie within its span, the span doubles past that.
    set level 1
    set span [expr {2 * $leaf_span}]
    while {[llength $loads] > $tree_fanout || ([llength $loads] > 1 && [lmd_span $loads] > $span)} {
        set groups [lmd_split $loads $span]
        if {[llength $groups] == [llength $loads]} {
            set span [expr {2 * $span}]
            continue
        }
        set next {}
        set index 0
        set cell [lindex $tree_cells_by_level [expr {min($level, 2)}]]
        foreach group $groups {
            lappend next [lmd_group_buffer $group $cell "${prefix}_${level}_$index"]
            incr index
            incr buffers
        }
        set loads $next
        incr level
        set span [expr {min(2 * $span, $tree_span_cap)}]
    }

    # One buffer at the centre of the top level, so that the net's own
    # driver sees one load
    if {[llength $loads] > 1} {
        lmd_group_buffer $loads sg13g2_buf_16 "${prefix}_root"
        incr buffers
    }
    puts "fanout_tree: $name in $level levels under a root buffer"
}

# Keep the repairs from removing tree buffers, and from stringing buffers
# into the trees' nets, as they did to the first ones, except where a net's
# pins spread over more than 600 um: those the repairs buffer like any long
# net.
proc lmd_hold_trees {cells} {
    global tree_span_cap
    set open_nets 0
    foreach inst $cells {
        $inst setDoNotTouch 1
        set net [[$inst findITerm X] getNet]
        set points {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend points [list {} [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {[lmd_span $points] <= $tree_span_cap} {
            $net setDoNotTouch 1
        } else {
            incr open_nets
        }
    }
    puts "fanout_tree: $open_nets tree nets over 600 um left to the repairs"
}

# Revision E builds the scan-enable tree again once the flops have
# settled. The first tree is grouped on the placement without timing, and
# the timing-driven placement then moved its loads apart, up to 563 um in
# a leaf of D's layout, and the clock tree stage moves clock gates by up to
# 540 um. The buffers between the port and the scan-enable pins (the tree,
# the port buffer, synthesis's own and the repairs') are taken out and the
# tree is grouped anew. Leaves are grouped within 120 um, so that the later
# stages' legalization, which moved flops by up to 22 um after the clock
# tree in D, keeps them within 150 um.
set scan_enable_leaf_span [expr {120.0 * $dbu}]
proc lmd_rebuild_scan_enable {prefix} {
    global block tree_cells scan_enable_leaf_span
    set port_net [[$block findBTerm scan_en] getNet]
    set repeaters {}
    set ends {}
    set queue [list $port_net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 0
                lappend repeaters $inst
                lappend queue [[$inst findITerm X] getNet]
            } else {
                lappend ends $iterm
            }
        }
    }
    foreach iterm $ends {
        $iterm disconnect
        $iterm connect $port_net
    }
    foreach inst $repeaters {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    puts "fanout_tree: scan_en's [llength $repeaters] buffers taken out, [llength $ends] loads to group again"
    set tree_cells {}
    lmd_build_tree scan_en [lmd_tree_loads $port_net] $prefix $scan_enable_leaf_span

    # Stand the root beside the port, where the first tree's root went in
    # the timing-driven placement, so that the port drives one short wire
    set pin [lindex [[$block findBTerm scan_en] getBPins] 0]
    set pin_box [lindex [$pin getBoxes] 0]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
    foreach iterm [$port_net getITerms] {
        [$iterm getInst] setLocation $x $y
    }
    lmd_hold_trees $tree_cells
}

# The clock tree stage of revision E reads the procedures alone
if {[info exists fanout_tree_procedures_only] && $fanout_tree_procedures_only} {
    return
}

set trees 0
set buffers 0
set tree_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set loads [lmd_tree_loads $net]
    if {[llength $loads] <= $tree_threshold} continue
    if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    set name [$net getName]
    if {$driver eq "" && [llength [$net getBTerms]] == 0} continue
    lmd_build_tree $name $loads "tree_${trees}" $tree_leaf_span
    incr trees
}
lmd_hold_trees $tree_cells
puts "fanout_tree: $trees trees of $buffers buffers"
