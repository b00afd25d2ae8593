# Buffer trees of high-fanout nets

# Build a balanced tree of buffers, eight loads each, on every signal net
# with more than 32 loads (the reset and the scan enable), leaving
# constants to their own tie cells. Left to the
# repairs, the reset net of 4,665 loads became a chain of over a hundred
# buffers.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tree_fanout 8
set tree_threshold 32

# Split a list of {pin x y} into groups of at most tree_fanout by halving
# along the longer side
proc lmd_split {items} {
    global tree_fanout
    if {[llength $items] <= $tree_fanout} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]

    # Cut at a multiple of the fanout so that groups stay full
    set groups [expr {([llength $sorted] + $tree_fanout - 1) / $tree_fanout}]
    set cut [expr {(($groups + 1) / 2) * $tree_fanout}]
    return [concat [lmd_split [lrange $sorted 0 [expr {$cut - 1}]]] [lmd_split [lrange $sorted $cut end]]]
}

set trees 0
set buffers 0
set tree_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GATE}} {
            set loads {}
            break
        }
        set box [$iterm getBBox]
        lappend loads [list [sta::db_to_sta_pin $iterm] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $loads] <= $tree_threshold} continue
    if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    set name [$net getName]
    if {$driver eq ""} {
        set bterms [$net getBTerms]
        if {[llength $bterms] == 0} continue
    }
    set level 0

    # Add one level of buffers at a time until the driver sees eight loads
    while {[llength $loads] > $tree_fanout} {
        set next {}
        foreach group [lmd_split $loads] {
            set x 0
            set y 0
            foreach item $group {
                incr x [lindex $item 1]
                incr y [lindex $item 2]
            }
            set x [expr {double($x) / [llength $group] / $dbu}]
            set y [expr {double($y) / [llength $group] / $dbu}]
            set pins [lmap item $group { lindex $item 0 }]
            set cell [lindex {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [expr {min($level, 2)}]]
            set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
                -buffer_name "tree_${trees}_${level}" -net_name "tree_${trees}_${level}"]
            lappend tree_cells [sta::sta_to_db_inst $buffer]
            set input [sta::db_to_sta_pin [[sta::sta_to_db_inst $buffer] findITerm A]]
            lappend next [list $input [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
            incr buffers
        }
        set loads $next
        incr level
    }
    puts "fanout_tree: $name in $level levels"
    incr trees
}
# Keep the repairs from stringing buffers into the trees, as they did to
# the first ones
foreach inst $tree_cells {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch 1
        }
    }
}
puts "fanout_tree: $trees trees of $buffers buffers"
