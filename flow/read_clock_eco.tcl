# Read clocks on the routed tree

# The clock-tree stage picks each SRAM's read-clock tap from placement
# estimates. On revision C1's power tree the routed leads of six macros came
# out up to 0.07 ns outside the window, and the capture registers of one
# bank hung from two branches 0.2 ns apart. The leads are measured here as
# the skew check measures them, the mean of early and late arrival at the
# slow corner, and each pass has three rounds, each routed again: leaf
# buffers that drive only far capture registers move to a nearer tap, each
# macro's first read-clock buffer moves to the free tree net that comes
# nearest the window's middle, and the buffer that drives the macro is
# sized. Passes repeat while a lead is outside, because each moved tap loads
# the net that it joins.
#
# Stop rule: at most three passes. The stage ends after the first pass
# that leaves every lead inside the window. It fails, and so does the flow,
# when a pass leaves a lead outside and moves and sizes nothing, or when the
# third pass leaves a lead outside. A size is tried only where the wider
# cell fits the free sites at its place: every other cell is locked when a
# round is legalized, and a sg13g2_buf_16 that did not fit stopped the
# legalizer on a trial of C's RTL (DPL-0033).

source $::env(FLOW_DIR)/clock_procs.tcl
set read_lead_min 0.15
set read_lead_max 0.40
set read_margin 0.03
set read_reach 800.0
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Free tree nets with routed arrivals, leaving out the macros' own read
# clocks and the point port's delayed clocks. A tap can add up to the reach
# in wire, so only nets driven by sg13g2_buf_8 or larger take one: a first
# trial let a leaf's sg13g2_buf_4 drive a moved tap and its flops' clock
# slew rose from 58 to 150 ps at the typical corner.
proc lmd_eco_tree_nets {block} {
    set tree_nets {}
    foreach entry [lmd_free_tree_nets $block mean] {
        set driver [lmd_net_driver [lindex $entry 0]]
        set driver_name [$driver getName]
        if {[string match read_clock_buf* $driver_name] || [string match port_clock_buf* $driver_name]} continue
        if {[[$driver getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16}} continue
        lappend tree_nets $entry
    }
    return $tree_nets
}

# True if a net is driven through the given buffer, so that tapping the
# buffer on it would close a loop. A buffer already given a new tap in this
# round is followed through that tap: a trial on C's RTL without this
# tapped two leaves on each other's nets.
proc lmd_eco_behind {net buffer} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [lmd_net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        if {$driver eq $buffer} {
            return 1
        }
        if {[info exists ::lmd_eco_pending([$driver getName])]} {
            set net $::lmd_eco_pending([$driver getName])
            continue
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Macro name, earliest and latest capture-register arrival, and read-clock
# arrival of a read-clock pin
proc lmd_eco_leads {pin} {
    set inst_name [string map {\\ ""} [[$pin getInst] getName]]
    set port [string index [[$pin getMTerm] getName] 0]
    set capture_arrivals [lmd_capture_arrivals $inst_name $port mean]
    return [list $inst_name [tcl::mathfunc::min {*}$capture_arrivals] [tcl::mathfunc::max {*}$capture_arrivals] \
        [lmd_clock_arrival [sta::db_to_sta_pin $pin] mean]]
}

# Stop on a moved buffer that now drives its own input
proc lmd_eco_check_loops {buffers} {
    foreach buffer $buffers {
        if {[lmd_eco_behind [[$buffer findITerm A] getNet] $buffer]} {
            error "read_clock_eco: [$buffer getName] is tapped behind itself"
        }
    }
}

# True if a net feeds a read-clock buffer other than the given one, or was
# given one in this round: a tap's wire delays every load of its net, and
# on revision D a second macro's tap on one net moved the first macro's
# lead by 0.13 ns
proc lmd_eco_feeds_read_clock {net buffer} {
    if {[info exists ::lmd_eco_read_tap([$net getName])]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $buffer && [$iterm isInputSignal] && [string match read_clock_buf* [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Tree net nearest a goal for a buffer whose input is on a tap: the arrival
# through the buffer is taken as the tap's plus what the buffer adds now,
# with the wire at 0.1 ps/um
proc lmd_eco_best_tap {tree_nets buffer now goal reach} {
    set tap [[$buffer findITerm A] getNet]
    set tap_driver [lmd_net_driver $tap]
    set tap_arrival [lmd_clock_arrival [sta::db_to_sta_pin [$tap_driver findITerm X]] mean]
    lassign [lmd_iterm_xy [$buffer findITerm A]] buffer_x buffer_y
    lassign [lmd_iterm_xy [$tap_driver findITerm X]] tap_x tap_y
    set through [expr {$now - $tap_arrival - 0.0001 * (abs($tap_x - $buffer_x) + abs($tap_y - $buffer_y))}]
    set best ""
    set best_error [expr {abs($now - $goal)}]
    foreach entry $tree_nets {
        lassign $entry candidate arrival net_x net_y
        if {$candidate eq $tap || [lmd_eco_behind $candidate $buffer]} continue
        if {$::read_slot_rules && [lmd_eco_feeds_read_clock $candidate $buffer]} continue
        if {$::read_slot_rules && [info exists ::lmd_eco_added([$candidate getName])]} continue
        set distance [expr {abs($net_x - $buffer_x) + abs($net_y - $buffer_y)}]
        if {$distance > $reach} continue
        set added 0
        if {[info exists ::lmd_eco_added([$candidate getName])]} {
            set added $::lmd_eco_added([$candidate getName])
        }
        if {[lmd_net_loads $candidate] + $added + 1 > 8} continue
        set estimate [expr {$arrival + $through + 0.0001 * $distance}]
        set error [expr {abs($estimate - $goal)}]
        if {$error < $best_error} {
            set best_error $error
            set best [list $candidate $estimate]
        }
    }
    if {$best ne ""} {
        incr ::lmd_eco_added([[lindex $best 0] getName])
        set ::lmd_eco_pending([$buffer getName]) [lindex $best 0]
        if {[string match read_clock_buf* [$buffer getName]]} {
            set ::lmd_eco_read_tap([[lindex $best 0] getName]) 1
        }
    }
    return $best
}

# Whether a cell of the given master fits where the instance stands: inside
# a row, clear of blockages, fences and every other cell
proc lmd_eco_size_fits {inst master} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [expr {$x0 + [$master getWidth]}]
    set y1 [expr {$y0 + [$master getHeight]}]
    set in_row 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == $y0 && [$row_box xMin] <= $x0 && [$row_box xMax] >= $x1} {
            set in_row 1
            break
        }
    }
    if {!$in_row} {
        return 0
    }
    set others {}
    foreach blockage [$block getBlockages] {
        lappend others [$blockage getBBox]
    }
    set own_group [$inst getGroup]
    foreach region [$block getRegions] {
        if {$own_group ne "NULL" && [$own_group getRegion] eq $region} continue
        lappend others {*}[$region getBoundaries]
    }
    foreach other $others {
        if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
            return 0
        }
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced]} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
            return 0
        }
    }
    return 1
}

# Nearest free place within 40 um for a cell of the given master beside an
# instance: inside a row, clear of blockages, fences and every other cell.
# Returns x, y (dbu) and the row's orientation, or nothing.
proc lmd_eco_free_spot {inst master} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set reach [expr {round(40.0 * $dbu)}]
    set site [expr {round(0.48 * $dbu)}]
    set obstacles {}
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced]} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] <= $x0 - $reach - $width || [$other_box xMin] >= $x0 + $reach + $width} continue
        if {[$other_box yMax] <= $y0 - $reach - $height || [$other_box yMin] >= $y0 + $reach + $height} continue
        lappend obstacles [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set other_box [$blockage getBBox]
        lappend obstacles [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
    }
    set own_group [$inst getGroup]
    foreach region [$block getRegions] {
        if {$own_group ne "NULL" && [$own_group getRegion] eq $region} continue
        foreach other_box [$region getBoundaries] {
            lappend obstacles [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
        }
    }
    set candidates {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        if {abs($row_y - $y0) > $reach} continue
        set first [expr {[$row_box xMin] + max(0, ($x0 - $reach - [$row_box xMin]) / $site) * $site}]
        for {set x $first} {$x <= $x0 + $reach && $x + $width <= [$row_box xMax]} {incr x $site} {
            lappend candidates [list [expr {abs($x - $x0) + abs($row_y - $y0)}] $x $row_y [$row getOrient]]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate - x y orient
        set clear 1
        foreach obstacle $obstacles {
            lassign $obstacle ox0 oy0 ox1 oy1
            if {$ox0 < $x + $width && $ox1 > $x && $oy0 < $y + $height && $oy1 > $y} {
                set clear 0
                break
            }
        }
        if {$clear} {
            return [list $x $y $orient]
        }
    }
    return {}
}

# Put a buffer of the given size in front of a read-clock buffer, at a
# place from lmd_eco_free_spot, and return the buffer, its net and the tap
proc lmd_eco_stage {driver size spot name} {
    set block [ord::get_db_block]
    lassign $spot x y orient
    set tap [[$driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $size] "read_clock_buf_$name"]
    set stage_net [odb::dbNet_create $block "read_clock_$name"]
    $stage_net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setOrient $orient
    $buffer setPlacementStatus PLACED
    [$driver findITerm A] disconnect
    [$buffer findITerm A] connect $tap
    [$buffer findITerm X] connect $stage_net
    [$driver findITerm A] connect $stage_net
    return [list $buffer $stage_net $tap]
}

# Take such a buffer out again
proc lmd_eco_unstage {driver buffer stage_net tap} {
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $stage_net
    [$driver findITerm A] connect $tap
}

# Sum of the capture registers' distances from the window about the
# macro's clock, 0 when every lead is inside it
proc lmd_eco_spill {pin} {
    set inst_name [string map {\\ ""} [[$pin getInst] getName]]
    set port [string index [[$pin getMTerm] getName] 0]
    set now [lmd_clock_arrival [sta::db_to_sta_pin $pin] mean]
    set spill 0.0
    foreach arrival [lmd_capture_arrivals $inst_name $port mean] {
        set lead [expr {$arrival - $now}]
        set spill [expr {$spill + max(0.0, $::read_lead_min - $lead) + max(0.0, $lead - $::read_lead_max)}]
    }
    return $spill
}

# Distance of a macro's leads from the window, 0 inside it
proc lmd_eco_outside {pin} {
    lassign [lmd_eco_leads $pin] inst_name earliest latest now
    return [expr {max(0.0, $::read_lead_min - ($earliest - $now)) + max(0.0, ($latest - $now) - $::read_lead_max)}]
}

# Revision D's read clocks follow four more rules: a tree net takes one
# read-clock tap, a new tap that leaves its macro further from the window
# is taken back, a size that does not fit where its buffer stands is tried
# at the nearest free place within 40 um, and the leaf buffers of a macro's
# capture registers are sized where its own buffer's sizes fall short. In
# trials without them the leads of one bank swung from 0.03 to 0.37 ns and
# back over three passes, and one bank ended 7 ps outside with no room for
# a stronger buffer. C1's layout is made without them.
set read_slot_rules [expr {[info exists ::env(LMD_SLOT_DIE)] && $::env(LMD_SLOT_DIE) ne ""}]

# Read-clock pins of the macros
set read_pins [lmd_read_clock_pins $block]

# Passes of three rounds
set outside_names {}
set staged 0
for {set pass 1} {$pass <= 3} {incr pass} {

    # Round 1: bring capture registers far from their bank's middle closer, by
    # moving leaf buffers that drive nothing else, for the macros outside the
    # window
    lmd_extract read_clock_eco_leaves
    set tree_nets [lmd_eco_tree_nets $block]
    set band [expr {$read_lead_max - $read_lead_min - 2 * $read_margin}]
    array unset ::lmd_eco_added
    array unset ::lmd_eco_pending
    array unset ::lmd_eco_read_tap
    set moves {}
    foreach pin $read_pins {
        set inst_name [string map {\\ ""} [[$pin getInst] getName]]
        set port [string index [[$pin getMTerm] getName] 0]

        # Leave a macro whose leads are inside the window: moving its leaves
        # retimes the nets that other macros hang on
        lassign [lmd_eco_leads $pin] - earliest latest macro_now
        if {$earliest - $macro_now >= $read_lead_min && $latest - $macro_now <= $read_lead_max} continue
        set outputs {}
        foreach output [get_pins -of_objects [sta::find_instance $inst_name] -filter "direction == output"] {
            if {[string match "${port}_DOUT*" [get_name $output]]} {
                lappend outputs $output
            }
        }
        set leaves {}
        set arrivals {}
        foreach path_end [find_timing_paths -from $outputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            if {![$path_end is_check]} continue
            set clock_pin [get_pins -of_objects [[get_property $path_end endpoint] instance] -filter "is_clock"]
            set arrival [lmd_clock_arrival $clock_pin mean]
            lappend arrivals $arrival
            set leaf [lmd_net_driver [$block findNet [get_full_name [get_nets -of_objects $clock_pin]]]]
            dict lappend leaves $leaf $arrival
        }
        set sorted [lsort -real $arrivals]

        # Revision D: a macro that the last pass left outside keeps its
        # clock, and only the leaves of its registers outside the window
        # about that clock move, toward the window's middle
        set about_clock [expr {$read_slot_rules && $inst_name in $outside_names}]
        if {$about_clock} {
            set middle [expr {$macro_now + ($read_lead_min + $read_lead_max) / 2.0}]
        } else {
            if {[lindex $sorted end] - [lindex $sorted 0] <= $band} continue
            set middle [lindex $sorted [expr {[llength $sorted] / 2}]]
        }
        puts [format "read_clock_eco: %s capture registers %.3f to %.3f ns, middle %.3f" $inst_name [lindex $sorted 0] [lindex $sorted end] $middle]
        dict for {leaf leaf_arrivals} $leaves {
            if {$leaf eq "" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
            set now [tcl::mathfunc::max {*}$leaf_arrivals]
            if {$about_clock} {
                if {[tcl::mathfunc::min {*}$leaf_arrivals] - $macro_now >= $read_lead_min && $now - $macro_now <= $read_lead_max} continue
            } elseif {abs($now - $middle) <= $band / 2.0} continue
            if {[lmd_net_loads [[$leaf findITerm X] getNet]] != [llength $leaf_arrivals]} continue
            set best [lmd_eco_best_tap $tree_nets $leaf $now $middle $read_reach]
            if {$best eq ""} continue
            lappend moves [list $leaf {*}$best [[$leaf findITerm A] getNet] $pin [lmd_eco_spill $pin]]
        }
    }
    remove_fillers
    global_route -start_incremental
    foreach move $moves {
        lassign $move leaf candidate estimate
        set input [$leaf findITerm A]
        $input disconnect
        $input connect $candidate
        puts [format "read_clock_eco: leaf %s tapped on %s, estimate %.3f" [$leaf getName] [$candidate getName] $estimate]
    }
    lmd_eco_check_loops [lmap move $moves {lindex $move 0}]
    lmd_eco_route read_clock_eco_leaves
    puts "read_clock_eco: [llength $moves] capture leaves tapped again"
    set moved_leaves $moves

    # Revision D: take back the leaves whose new tap left their macro's
    # registers further from the window in sum
    if {$read_slot_rules && [llength $moves]} {
        lmd_extract read_clock_eco_leaves_back
        set back {}
        foreach move $moves {
            lassign $move leaf candidate estimate old_net pin before
            set after [lmd_eco_spill $pin]
            if {$after > $before} {
                lappend back [list $leaf $old_net]
                puts [format "read_clock_eco: leaf %s back on %s, %.3f ns outside the window in sum on the new tap, %.3f before" \
                    [$leaf getName] [$old_net getName] $after $before]
            }
        }
        if {[llength $back]} {
            remove_fillers
            global_route -start_incremental
            foreach item $back {
                lassign $item leaf old_net
                set input [$leaf findITerm A]
                $input disconnect
                $input connect $old_net
            }
            lmd_eco_route read_clock_eco_leaves_back
        }
    }


    # Round 2: take each macro whose lead comes within the margin of the
    # window's ends to the tap nearest the window's middle
    lmd_extract read_clock_eco_macros
    set tree_nets [lmd_eco_tree_nets $block]
    array unset ::lmd_eco_added
    array unset ::lmd_eco_pending
    array unset ::lmd_eco_read_tap
    set moves {}
    foreach pin $read_pins {
        lassign [lmd_eco_leads $pin] inst_name earliest latest now
        set low_lead [expr {$earliest - $now}]
        set high_lead [expr {$latest - $now}]
        if {$low_lead >= $read_lead_min + $read_margin && $high_lead <= $read_lead_max - $read_margin} continue
        set goal [expr {($earliest + $latest - $read_lead_min - $read_lead_max) / 2.0}]
        puts [format "read_clock_eco: %s leads %.3f to %.3f ns, goal %.3f" $inst_name $low_lead $high_lead $goal]

        # Walk back through the macro's own read-clock buffers to the first
        set head ""
        set net [$pin getNet]
        while 1 {
            set driver [lmd_net_driver $net]
            if {$driver eq "" || ![string match read_clock_buf_* [$driver getName]]} break
            set head $driver
            set net [[$driver findITerm A] getNet]
        }
        set on_group [string match capture_group_* [[$pin getNet] getName]]
        foreach iterm [[$pin getNet] getITerms] {
            if {[string match capture_group_*_root [[$iterm getInst] getName]]} {
                set on_group 1
            }
        }
        if {$head eq "" && $on_group} {
            # A read clock on its capture group (revisions D and E) keeps
            # the place that the tree stage set; this stage only checks it
            puts "read_clock_eco: $inst_name keeps its place on its capture group"
            continue
        }
        if {$head eq ""} {
            error "read_clock_eco: $inst_name has no read-clock buffer of its own"
        }
        set best [lmd_eco_best_tap $tree_nets $head $now $goal $read_reach]
        if {$best eq ""} {
            puts "read_clock_eco: $inst_name keeps its tap, none comes nearer the goal"
            continue
        }
        lappend moves [list $head {*}$best $inst_name [[$head findITerm A] getNet] $pin [lmd_eco_outside $pin]]
    }
    remove_fillers
    global_route -start_incremental
    foreach move $moves {
        lassign $move head candidate estimate inst_name
        set input [$head findITerm A]
        $input disconnect
        $input connect $candidate
        puts [format "read_clock_eco: %s tapped on %s, estimate %.3f" $inst_name [$candidate getName] $estimate]

    }
    lmd_eco_check_loops [lmap move $moves {lindex $move 0}]
    lmd_eco_route read_clock_eco_macros
    puts "read_clock_eco: [llength $moves] read clocks tapped again"
    set moved_heads $moves

    # Take back the new taps that left their macro further from the window
    if {$read_slot_rules && [llength $moves]} {
        lmd_extract read_clock_eco_back
        set back {}
        foreach move $moves {
            lassign $move head candidate estimate inst_name old_net pin before
            set after [lmd_eco_outside $pin]
            if {$after > $before} {
                lappend back [list $head $old_net]
                puts [format "read_clock_eco: %s back on %s, %.3f ns outside the window on the new tap, %.3f before" \
                    $inst_name [$old_net getName] $after $before]
            }
        }
        if {[llength $back]} {
            remove_fillers
            global_route -start_incremental
            foreach item $back {
                lassign $item head old_net
                set input [$head findITerm A]
                $input disconnect
                $input connect $old_net
            }
            lmd_eco_route read_clock_eco_back
        }
    }

    # Round 3: size the buffer that drives each macro still off the window's
    # middle by more than the margin allows, timing each size on the routed
    # wires, and route the changed pins again
    lmd_extract read_clock_eco_sizes
    set read_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set resized 0
    set resized_cells {}
    set sized_macros {}
    remove_fillers
    global_route -start_incremental
    foreach pin $read_pins {
        lassign [lmd_eco_leads $pin] inst_name earliest latest now
        set goal [expr {($earliest + $latest - $read_lead_min - $read_lead_max) / 2.0}]
        if {$earliest - $now >= $read_lead_min + $read_margin && $latest - $now <= $read_lead_max - $read_margin} continue
        set driver [lmd_net_driver [$pin getNet]]
        if {$driver eq "" || ![string match read_clock_buf_* [$driver getName]]} continue
        set original [[$driver getMaster] getName]
        set best $original
        set best_error [expr {abs($now - $goal)}]
        set home [list [[$driver getBBox] xMin] [[$driver getBBox] yMin] [$driver getOrient]]
        set best_place $home
        set before [lmd_eco_outside $pin]
        set undo {}
        foreach size $read_sizes {
            if {$size eq $original} continue
            set place $home
            if {![lmd_eco_size_fits $driver [[ord::get_db] findMaster $size]]} {
                set place {}
                if {$read_slot_rules} {
                    set place [lmd_eco_free_spot $driver [[ord::get_db] findMaster $size]]
                }
                if {$place eq {}} {
                    puts "read_clock_eco: [$driver getName] has no room for $size"
                    continue
                }
            }
            lassign $place x y orient
            $driver setLocation $x $y
            $driver setOrient $orient
            replace_cell [sta::db_to_sta_inst $driver] $size
            set error [expr {abs([lmd_clock_arrival [sta::db_to_sta_pin $pin] mean] - $goal)}]
            if {$error < $best_error} {
                set best_error $error
                set best $size
                set best_place $place
            }
            lassign $home x y orient
            $driver setLocation $x $y
            $driver setOrient $orient
        }
        lassign $best_place x y orient
        $driver setLocation $x $y
        $driver setOrient $orient
        replace_cell [sta::db_to_sta_inst $driver] $best
        if {$best ne $original} {
            lassign $home x y orient
            lappend undo [list replace_cell [sta::db_to_sta_inst $driver] $original] \
                [list $driver setLocation $x $y] [list $driver setOrient $orient]
        }

        # Revision D: where the driver's sizes leave the macro outside, size
        # the leaf buffers of its capture registers, one at a time, while a
        # size brings the registers' leads nearer the window in sum. Sizes keep the timed
        # wires, so these estimates hold after routing, where a buffer put
        # in front of the driver did not: its new nets had no extracted wire.
        set leaf_changes {}
        if {$read_slot_rules} {
            set leaves {}
            foreach clock_pin [lmd_capture_clock_pins $inst_name [string index [[$pin getMTerm] getName] 0]] {
                set leaf [lmd_net_driver [$block findNet [get_full_name [get_nets -of_objects $clock_pin]]]]
                if {$leaf ne "" && [string match sg13g2_buf_* [[$leaf getMaster] getName]] && $leaf ni $leaves} {
                    lappend leaves $leaf
                }
            }
            set distance [lmd_eco_spill $pin]
            for {set step 0} {$step < 8 && $distance > 0.0} {incr step} {
                set choice ""
                foreach leaf $leaves {
                    if {[lmd_net_loads [[$leaf findITerm X] getNet]] > 8} continue
                    set leaf_master [[$leaf getMaster] getName]
                    foreach size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
                        if {$size eq $leaf_master || ![lmd_eco_size_fits $leaf [[ord::get_db] findMaster $size]]} continue
                        replace_cell [sta::db_to_sta_inst $leaf] $size
                        set trial [lmd_eco_spill $pin]
                        replace_cell [sta::db_to_sta_inst $leaf] $leaf_master
                        if {$trial < $distance - 0.001} {
                            set distance $trial
                            set choice [list $leaf $leaf_master $size]
                        }
                    }
                }
                if {$choice eq ""} break
                lassign $choice leaf leaf_master size
                replace_cell [sta::db_to_sta_inst $leaf] $size
                lappend leaf_changes "[$leaf getName] $leaf_master to $size"
                lappend resized_cells $leaf
                lappend undo [list replace_cell [sta::db_to_sta_inst $leaf] $leaf_master]
            }
        }
        set after [lmd_clock_arrival [sta::db_to_sta_pin $pin] mean]
        lassign [lmd_eco_leads $pin] - after_earliest after_latest
        puts [format "read_clock_eco: %s leads %.3f to %.3f ns, its buffer %s to %s%s gives %.3f to %.3f" $inst_name \
            [expr {$earliest - $now}] [expr {$latest - $now}] $original $best \
            [expr {[llength $leaf_changes] ? ", leaves [join $leaf_changes {, }]," : ""}] \
            [expr {$after_earliest - $after}] [expr {$after_latest - $after}]]
        if {$best ne $original || [llength $leaf_changes]} {
            incr resized
            lappend resized_cells $driver
        }
        if {[llength $undo]} {
            lappend sized_macros [list $pin $before $driver $undo]
        }
    }

    # Revision D: a macro still clocked too early for its latest capture
    # register gets a buffer in front of its own where one brings its leads
    # nearer the window. The buffer's own delay is timed where it stands,
    # since the tapped net loses its extracted wire when the pin moves.
    if {$read_slot_rules} {
        foreach pin $read_pins {
            lassign [lmd_eco_leads $pin] inst_name earliest latest now
            set distance [lmd_eco_outside $pin]
            set before $distance
            if {$distance == 0.0 || $latest - $now <= $read_lead_max} continue
            set driver [lmd_net_driver [$pin getNet]]
            if {$driver eq "" || ![string match read_clock_buf_* [$driver getName]]} continue
            set spot [lmd_eco_free_spot $driver [[ord::get_db] findMaster sg13g2_buf_4]]
            if {$spot eq {}} continue
            set choice ""
            foreach size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} {
                lassign [lmd_eco_stage $driver $size $spot "stage_${pass}_$staged"] buffer stage_net tap
                set delay [expr {[lmd_clock_arrival [sta::db_to_sta_pin [$driver findITerm A]] mean] \
                    - [lmd_clock_arrival [sta::db_to_sta_pin [$buffer findITerm A]] mean]}]
                lmd_eco_unstage $driver $buffer $stage_net $tap
                set trial [expr {max(0.0, $read_lead_min - ($earliest - $now - $delay)) + max(0.0, ($latest - $now - $delay) - $read_lead_max)}]
                if {$trial < $distance} {
                    set distance $trial
                    set choice [list $size $delay]
                }
            }
            if {$choice eq ""} continue
            lassign $choice size delay
            lassign [lmd_eco_stage $driver $size $spot "stage_${pass}_$staged"] buffer stage_net tap
            if {[$driver getGroup] ne "NULL"} {
                [$driver getGroup] addInst $buffer
            }
            incr staged
            incr resized
            lappend resized_cells $buffer
            puts [format "read_clock_eco: %s leads %.3f to %.3f ns, a %s in front of its buffer adds %.3f" \
                $inst_name [expr {$earliest - $now}] [expr {$latest - $now}] $size $delay]
            lappend sized_macros [list $pin $before $driver [list [list lmd_eco_unstage $driver $buffer $stage_net $tap]]]
        }
    }
    if {!$read_slot_rules} {
        set resized_cells {}
    }
    lmd_eco_route read_clock_eco_sizes $resized_cells
    puts "read_clock_eco: pass $pass, $resized read-clock buffers sized"

    # Revision D: take back the sizes and buffers that left their macro
    # further from the window
    if {$read_slot_rules && [llength $sized_macros]} {
        lmd_extract read_clock_eco_sizes_back
        set back {}
        foreach item $sized_macros {
            lassign $item pin before driver undo
            set after [lmd_eco_outside $pin]
            if {$after > $before} {
                lappend back $undo
                puts [format "read_clock_eco: %s sizes taken back, %.3f ns outside the window with them, %.3f before" \
                    [string map {\\ ""} [[$pin getInst] getName]] $after $before]
            }
        }
        if {[llength $back]} {
            remove_fillers
            global_route -start_incremental
            foreach undo $back {
                foreach command $undo {
                    eval $command
                }
            }
            lmd_eco_route read_clock_eco_sizes_back
        }
    }

    # Stop once every lead is inside the window
    lmd_extract read_clock_eco_check
    set outside 0
    set outside_names {}
    foreach pin $read_pins {
        lassign [lmd_eco_leads $pin] inst_name earliest latest now
        set low_lead [expr {$earliest - $now}]
        set high_lead [expr {$latest - $now}]
        if {$low_lead < $read_lead_min || $high_lead > $read_lead_max} {
            lappend outside_names $inst_name
            incr outside
            puts [format "read_clock_eco: pass %d, %s leads %.3f to %.3f ns, outside" $pass $inst_name $low_lead $high_lead]
        }
    }
    puts "read_clock_eco: pass $pass, $outside read clocks outside the window"
    if {$outside == 0} break
    if {$pass == 3} {
        error "read_clock_eco: $outside read clocks outside the window after three passes"
    }
    if {[llength $moved_leaves] + [llength $moved_heads] + $resized == 0} {
        error "read_clock_eco: pass $pass changed nothing and left $outside read clocks outside the window"
    }
}

# Revision D: the gates between a single-port macro's read data and a
# capture register whose setup still misses go to the nearest free sites
# beside the register, at most two a path. The placement stage fixes the
# row table's entry registers near the macros' pins, but the placer can
# leave their gates 90 um away, on a path that has no slack for the detour.
if {$read_slot_rules} {
    lmd_extract read_clock_eco_gates
    set paths {}
    foreach pin $read_pins {
        if {[[$pin getMTerm] getName] ne "A_CLK"} continue
        set inst_name [string map {\\ ""} [[$pin getInst] getName]]
        set outputs {}
        foreach output [get_pins -of_objects [sta::find_instance $inst_name] -filter "direction == output"] {
            if {[string match "A_DOUT*" [get_name $output]]} {
                lappend outputs $output
            }
        }
        foreach path_end [find_timing_paths -from $outputs -path_delay max -slack_max 0.0 \
                -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set register [sta::sta_to_db_inst [[get_property $path_end endpoint] instance]]
            set gates {}
            foreach path_pin [lrange [[$path_end path] pins] 1 end] {
                set gate [sta::sta_to_db_inst [$path_pin instance]]
                if {[[$gate getMaster] isBlock]} break
                if {$gate ni $gates} {
                    lappend gates $gate
                }
            }
            if {[llength $gates] <= 2} {
                lappend paths [list $inst_name [get_property $path_end slack] $register $gates]
            }
        }
    }
    remove_fillers
    global_route -start_incremental
    set movable {}
    foreach path $paths {
        lassign $path inst_name slack register gates
        foreach gate $gates {
            if {$gate in $movable} continue
            set spot [lmd_eco_free_spot $register [$gate getMaster]]
            if {![llength $spot]} continue
            lassign $spot x y orient
            $gate setLocation $x $y
            $gate setOrient $orient
            $gate setPlacementStatus PLACED
            lappend movable $gate
            puts [format "read_clock_eco: %s, %.3f ns, %s beside %s" $inst_name $slack [$gate getName] [$register getName]]
        }
    }
    lmd_eco_route read_clock_eco_gates $movable
    puts "read_clock_eco: [llength $movable] read-path gates moved beside their registers"
}
