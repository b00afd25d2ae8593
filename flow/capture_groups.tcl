# Capture groups of the read clocks

# Revisions C, D and E clock the capture registers of each two-port macro from
# a subtree of their own, and take the macro's read clock from that
# subtree. The tree stage had left one bank's 32 capture registers on up to
# 22 leaves shared with other cells, and D's routed tree spread them over
# 0.28 to 0.42 ns against a window 0.25 ns wide. The registers are cut into leaves
# of eight along the longer side of their box, and every buffer stands at
# the middle of what it drives, so that the registers arrive together. Up
# to 32 registers hang on one root that drives their leaves directly,
# since each level adds about 0.15 ns that the root's tap must take back.
# The macro then hangs on the group's root net, or on the tree net that
# feeds the root, whichever puts its lead nearest the middle of the window.
set group_root_cell sg13g2_buf_16
set group_branch_cell sg13g2_buf_8
set group_leaf_cell sg13g2_buf_4
set group_leaf_size 8
set group_leaves 4
set group_reach 400.0
set group_balance 0.15

# Center of a list of {iterm x y}
proc lmd_group_center {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Build the buffers that drive a list of {iterm x y}, halving it until a
# part fits one leaf, and return the net that feeds them
proc lmd_group_level {items prefix} {
    global block dbu group_root_cell group_branch_cell group_leaf_cell group_leaf_size group_leaves
    lassign [lmd_group_center $items] x y
    set level_net [odb::dbNet_create $block "${prefix}_net"]
    $level_net setSigType CLOCK
    if {[llength $items] <= $group_leaf_size} {
        set cell $group_leaf_cell
        foreach item $items {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $level_net
        }
    } else {
        set cell [expr {[string match *_root $prefix] ? $group_root_cell : $group_branch_cell}]
        set xs [lmap item $items { lindex $item 1 }]
        set ys [lmap item $items { lindex $item 2 }]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
        set parts {}
        if {[llength $sorted] <= $group_leaf_size * $group_leaves} {
            for {set first 0} {$first < [llength $sorted]} {incr first $group_leaf_size} {
                lappend parts [lrange $sorted $first [expr {$first + $group_leaf_size - 1}]]
            }
        } else {
            set half [expr {[llength $sorted] / 2}]
            set parts [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
        }
        set index 0
        foreach part $parts {
            set child [lmd_group_level $part ${prefix}_$index]
            [[lmd_net_driver $child] findITerm A] connect $level_net
            incr index
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $prefix]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $level_net
    return $level_net
}

# Drop tree buffers that the regrouping left without loads, up the tree
proc lmd_drop_empty {net} {
    while {$net ne "NULL" && [lmd_net_loads $net] == 0} {
        set driver [lmd_net_driver $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return
        }
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
    }
}

# Mean, earliest and latest late arrival of a list of clock pins
proc lmd_group_arrivals {pins} {
    set arrivals [lmap pin $pins { lmd_clock_arrival $pin }]
    return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set group_count 0
set groups {}
foreach pin [lmd_read_clock_pins $block] {
    if {[[$pin getMTerm] getName] ne "B_CLK"} continue
    set inst_name [string map {\\ ""} [[$pin getInst] getName]]

    # The registers and where the tree put them
    set clock_pins [lmd_capture_clock_pins $inst_name B]
    if {![llength $clock_pins]} {
        error "capture_groups: $inst_name has no capture register"
    }
    lassign [lmd_group_arrivals $clock_pins] goal earliest latest
    set items {}
    set old_nets {}
    foreach clock_pin $clock_pins {
        set iterm [[ord::get_db_block] findITerm [get_full_name $clock_pin]]
        if {$iterm eq "NULL"} {
            error "capture_groups: no pin [get_full_name $clock_pin]"
        }
        lappend items [list $iterm {*}[lmd_iterm_xy $iterm]]
        lappend old_nets [$iterm getNet]
    }

    # Build the group on the net of its first register for now
    set feed [lindex $old_nets 0]
    set prefix "capture_group_$group_count"
    set root_net [lmd_group_level $items ${prefix}_root]
    set root [lmd_net_driver $root_net]
    [$root findITerm A] connect $feed
    foreach net [lsort -unique $old_nets] {
        if {$net ne $feed} {
            lmd_drop_empty $net
        }
    }
    estimate_parasitics -placement

    # Feed the root from the tree net that brings the registers back to
    # their mean arrival in the tree, so that the paths that start or end at
    # them keep the tree's balance
    set root_input [get_pins -of_objects [sta::find_instance ${prefix}_root] -filter "direction == input"]
    lassign [lmd_group_arrivals $clock_pins] mean
    set depth [expr {$mean - [lmd_clock_arrival $root_input]}]
    lassign [lmd_iterm_xy [$root findITerm A]] root_x root_y
    set best ""
    set tree_nets [lmd_free_tree_nets $block]
    foreach reach [list $group_reach [expr {2 * $group_reach}]] {
        set best_error 1e9
        foreach entry $tree_nets {
            lassign $entry net arrival net_x net_y
            if {[string match capture_group_* [$net getName]]} continue
            set distance [expr {abs($net_x - $root_x) + abs($net_y - $root_y)}]
            if {$distance > $reach} continue
            if {$net ne $feed && [lmd_net_loads $net] + 1 > 8} continue
            set error [expr {abs($arrival + $depth + 0.0001 * $distance - $goal)}]
            if {$error < $best_error} {
                set best_error $error
                set best $net
                set best_distance $distance
            }
        }
        if {$best ne "" && $best_error < 0.05} break
    }
    if {$best eq ""} {
        error "capture_groups: no tree net with a free load within [expr {2 * $group_reach}] um of $inst_name's registers"
    }
    [$root findITerm A] disconnect
    [$root findITerm A] connect $best
    lmd_drop_empty $feed
    estimate_parasitics -placement
    lassign [lmd_group_arrivals $clock_pins] mean earliest latest
    puts [format "capture_groups: %s, %d registers on %s %.0f um away, %.3f-%.3f ns (spread %.3f), tree mean %.3f" \
        $inst_name [llength $clock_pins] [$best getName] $best_distance $earliest $latest [expr {$latest - $earliest}] $goal]

    # Keep the group within the tree's skew target of where the tree had
    # put its registers
    if {abs($mean - $goal) > $group_balance} {
        error [format "capture_groups: %s registers at %.3f ns, more than %.2f ns from the tree's %.3f" \
            $inst_name $mean $group_balance $goal]
    }
    lappend groups [list $inst_name $pin $prefix $clock_pins]
    incr group_count
}

# Hang each macro's read clock on its group's root net or on the net that
# feeds the root, the one whose lead comes nearest the window's middle
set read_lead_middle [expr {($read_lead_min + $read_lead_max) / 2.0}]
foreach group $groups {
    lassign $group inst_name pin prefix clock_pins
    set root [[ord::get_db_block] findInst ${prefix}_root]
    set old_net [$pin getNet]
    set choices [list [[$root findITerm X] getNet] [[$root findITerm A] getNet]]
    set macro_pin [get_pins [string map {\\ ""} [[$pin getInst] getName]]/B_CLK]
    set best ""
    set best_error 1e9
    foreach net $choices {
        if {[lmd_net_loads $net] + 1 > 8} continue
        $pin disconnect
        $pin connect $net
        estimate_parasitics -placement
        lassign [lmd_group_arrivals $clock_pins] mean earliest latest
        set macro_arrival [lmd_clock_arrival $macro_pin]
        set lead_low [expr {$earliest - $macro_arrival}]
        set lead_high [expr {$latest - $macro_arrival}]
        set error [expr {abs(($lead_low + $lead_high) / 2.0 - $read_lead_middle)}]
        if {$lead_low < $read_lead_min || $lead_high > $read_lead_max} {
            set error [expr {$error + 1.0}]
        }
        puts [format "capture_groups: %s on %s, lead %.3f-%.3f ns" $inst_name [$net getName] $lead_low $lead_high]
        if {$error < $best_error} {
            set best_error $error
            set best [list $net $lead_low $lead_high]
        }
    }
    lassign $best net lead_low lead_high
    $pin disconnect
    $pin connect $net
    lmd_drop_empty $old_net
    if {$lead_low < $read_lead_min || $lead_high > $read_lead_max} {
        error [format "capture_groups: %s lead %.3f-%.3f ns, outside %.2f-%.2f" $inst_name $lead_low $lead_high \
            $read_lead_min $read_lead_max]
    }
    puts [format "capture_groups: %s read clock on %s, lead %.3f-%.3f ns" $inst_name [$net getName] $lead_low $lead_high]
}
estimate_parasitics -placement
puts "capture_groups: $group_count macros with capture groups"
