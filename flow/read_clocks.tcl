# Read clocks ahead of their capture registers

# Every SRAM whose read data are captured in the next cycle takes its read
# clock from a buffer of its own on the tree net whose arrival puts the
# macro ahead of its capture registers inside the plan's window (Revision C,
# Read clocks). The window is held against the earliest and the latest
# capture register of each macro at the slow corner.
set read_lead_min 0.15
set read_lead_max 0.40
set read_buffer sg13g2_buf_4
set read_reach 250.0

# Taps onto the tree: a buffer of the macro's own, and for revision C1's
# shallower power tree, whose levels lie further apart, also a pair of them
set read_vias {buffer}
set read_via_delays {0.13}
set read_power_tree [expr {[info exists ::env(LMD_CLOCK_TREE)] && $::env(LMD_CLOCK_TREE) eq "power"}]
if {$read_power_tree} {
    set read_vias {buffer pair}
    set read_via_delays {0.13 0.26}
}

# Revision D puts each read-clock buffer beside the driver of the net that
# it taps, rather than at the macro's pin, and times the tree again after
# each tap. In D's slot the first taps at the pins hung up to 1,000 um of
# wire on one trunk net, and the capture registers below it arrived up to
# 0.22 ns apart, so no tap reached the next bank's window. Taps at the pins
# with one tap a net failed the same way on another bank.
set read_tap_at_driver [expr {[info exists ::env(LMD_SLOT_DIE)] && $::env(LMD_SLOT_DIE) ne ""}]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock_procs.tcl

# Read clock pins of the macros. Revisions C, D and E build capture groups
# for the two-port macros, which place those read clocks themselves, and
# C's and D's single-port macros keep a tap each. C1's layout keeps a tap a
# macro, which its routed stage brings inside the window.
set read_pins [lmd_read_clock_pins $block]
if {[lmd_rules_e] || $read_tap_at_driver || !$read_power_tree} {
    source $::env(FLOW_DIR)/capture_groups.tcl
    set single_port_pins {}
    foreach pin $read_pins {
        if {[[$pin getMTerm] getName] ne "B_CLK"} {
            lappend single_port_pins $pin
        }
    }
    set read_pins $single_port_pins
}

# Free clock nets of the tree with their driver's arrival and place
set tree_nets [lmd_free_tree_nets $block]
puts "read_clocks: [llength $tree_nets] free tree nets"

set moved 0
set buffered 0
foreach pin $read_pins {
    set inst [$pin getInst]
    set inst_name [string map {\\ ""} [$inst getName]]
    set port [string index [[$pin getMTerm] getName] 0]

    # Capture registers: the ends of timed paths from the read data
    set capture_arrivals [lmd_capture_arrivals $inst_name $port]
    if {![llength $capture_arrivals]} {
        error "read_clocks: $inst_name has no capture register"
    }
    set earliest [tcl::mathfunc::min {*}$capture_arrivals]
    set latest [tcl::mathfunc::max {*}$capture_arrivals]

    # Macro arrival that puts every capture register inside the window,
    # taken a third of the way from its early end, because the routed
    # tree ran the capture registers' branches about 0.15 ns further
    # ahead than this stage's estimate (run record 19)
    set low [expr {$latest - $read_lead_max}]
    set high [expr {$earliest - $read_lead_min}]
    set goal [expr {$low + ($high - $low) / 3.0}]

    # Only a tap inside the window is taken. Where the capture registers
    # spread wider than the window, the power tree's routed stage moves the
    # leaves of the far ones, so the tap nearest the goal is taken here and
    # that stage must bring the lead inside.
    set window_only 1
    if {$low > $high} {
        puts [format "read_clocks: %s capture registers spread %.3f ns, over the window" $inst_name [expr {$latest - $earliest}]]
        if {$read_power_tree} {
            set window_only 0
        }
    }

    # Pick the tree net whose arrival through a buffer of the macro's own
    # comes nearest the goal, looking farther out until one comes within
    # 50 ps. A pin hung on a tree net directly loaded that net with its wire
    # and slowed every register below it, by up to 0.2 ns in one trial. An arrival after the goal counts three times, since a late
    # macro loses lead where the routed tree runs faster than this estimate.
    # A buffer adds about its light-load delay; the wire is taken at
    # 0.1 ps/um.
    lassign [lmd_iterm_xy $pin] pin_x pin_y
    set best ""
    foreach reach [list $read_reach [expr {2 * $read_reach}] [expr {4 * $read_reach}]] {
        set best_error 1e9
        foreach entry $tree_nets {
            lassign $entry net arrival net_x net_y
            set distance [expr {abs($net_x - $pin_x) + abs($net_y - $pin_y)}]
            if {$distance > $reach} continue
            if {[lmd_net_loads $net] + 1 > 8} continue
            if {[string match capture_group_* [$net getName]]} continue
            foreach via $read_vias delay $read_via_delays {
                set estimate [expr {$arrival + $delay + 0.0001 * $distance}]
                if {$window_only && ($estimate < $low || $estimate > $high)} continue
                set error [expr {$estimate > $goal ? 3.0 * ($estimate - $goal) : $goal - $estimate}]
                if {$error < $best_error} {
                    set best_error $error
                    set best [list $net $via $estimate]
                }
            }
        }
        if {$best ne "" && $best_error < 0.05} break
    }
    if {$best eq ""} {
        puts [format "read_clocks: %s window %.3f to %.3f, capture %.3f to %.3f" $inst_name $low $high $earliest $latest]
        foreach entry [lrange [lsort -real -index 4 [lmap entry $tree_nets {
            lassign $entry net arrival net_x net_y
            list [$net getName] $arrival [lmd_net_loads $net] $net_x [expr {abs($net_x - $pin_x) + abs($net_y - $pin_y)}]
        }]] 0 11] {
            puts [format "read_clocks:   %s arrival %.3f, %d loads, %.0f um away" [lindex $entry 0] [lindex $entry 1] [lindex $entry 2] [lindex $entry 4]]
        }
        error "read_clocks: no tree net with a free load within [expr {4 * $read_reach}] um of $inst_name"
    }
    lassign $best net via estimate
    if {$window_only && ($estimate < $low || $estimate > $high)} {
        error [format "read_clocks: %s would arrive at %.3f ns, outside %.3f to %.3f" $inst_name $estimate $low $high]
    }

    # Hang the pin on the chosen net, through its own buffer if needed
    set old_net [$pin getNet]
    $pin disconnect
    if {$read_tap_at_driver} {
        lassign [lmd_iterm_xy [[lmd_net_driver $net] findITerm X]] pin_x pin_y
    }
    if {$via eq "buffer"} {
        set buffer_name "read_clock_buf_$moved"
        set buffer_net [odb::dbNet_create $block "read_clock_$moved"]
        $buffer_net setSigType CLOCK
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $read_buffer] $buffer_name]
        $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        $pin connect $buffer_net
        incr buffered
    } elseif {$via eq "pair"} {
        # Chain two buffers beside the pin
        set pair_input $net
        foreach stage {a b} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $read_buffer] "read_clock_buf_${moved}_$stage"]
            set buffer_net [odb::dbNet_create $block "read_clock_${moved}_$stage"]
            $buffer_net setSigType CLOCK
            $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $pair_input
            [$buffer findITerm X] connect $buffer_net
            set pair_input $buffer_net
        }
        $pin connect $pair_input
        incr buffered 2
    } else {
        $pin connect $net
    }
    incr moved
    puts [format "read_clocks: %s on %s (%s), goal %.3f, estimate %.3f, capture %d registers %.3f-%.3f" \
        $inst_name [$net getName] $via $goal $estimate [llength $capture_arrivals] $earliest $latest]

    # Drop a leaf buffer that drove this pin alone
    if {[llength [$old_net getITerms]] == 1} {
        set old_driver [lmd_net_driver $old_net]
        if {$old_driver ne "" && [string match sg13g2_buf_* [[$old_driver getMaster] getName]]} {
            set tree_nets [lsearch -all -inline -not -index 0 -exact $tree_nets $old_net]
            odb::dbInst_destroy $old_driver
            odb::dbNet_destroy $old_net
        }
    }
    if {$read_tap_at_driver} {
        estimate_parasitics -placement
        set tree_nets [lmd_free_tree_nets $block]
    }
}
puts "read_clocks: $moved read clocks moved, $buffered through their own buffer"

# Clock the point port's head registers later than the mean arrival,
# against which both port budgets count: the input side from pt_ready and
# the output side to pt_data then share the 2.5 ns that the budgets leave.
# The registered copy of pt_ready stays on the tree, since it selects the
# state of the entries behind the head in the next cycle. Each
# clock net of theirs gets a chain of buffers before their pins until they
# come within 50 ps of the target.
set port_skew_target 0.3
set port_skew_buffer sg13g2_buf_4
set ::clock_tree_built 1
lmd_read_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [mean_clock_arrival core_clk slow]
if {$mean <= 0.0} {
    error "read_clocks: no mean clock arrival"
}
set port_pins {}
foreach path_end [find_timing_paths -to [get_ports {pt_valid pt_data*}] -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $path_end startpoint]
    if {![$start is_top_level_port]} {
        dict set port_pins [get_full_name [$start instance]] [get_pins -of_objects [$start instance] -filter "is_clock"]
    }
}
set by_net {}
dict for {name pin} $port_pins {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
}
set inserted 0
dict for {net_name pins} $by_net {
    for {set round 0} {$round < 5} {incr round} {
        set arrivals [lmap pin $pins { lmd_clock_arrival $pin }]
        set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {$average >= $mean + $port_skew_target - 0.05} break
        insert_buffer -buffer_cell $port_skew_buffer -load_pins $pins \
            -buffer_name port_clock_buf -net_name port_clock
        incr inserted
        estimate_parasitics -placement
    }
    puts [format "read_clocks: %d point-port registers of %s at %.3f ns, mean %.3f" [llength $pins] $net_name $average $mean]
}
puts "read_clocks: $inserted buffers put before the point port's registers"
