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
    }
    return $best
}

# Read-clock pins of the macros
set read_pins [lmd_read_clock_pins $block]

# Passes of three rounds
for {set pass 1} {$pass <= 3} {incr pass} {

    # Round 1: bring capture registers far from their bank's middle closer, by
    # moving leaf buffers that drive nothing else
    lmd_extract read_clock_eco_leaves
    set tree_nets [lmd_eco_tree_nets $block]
    set band [expr {$read_lead_max - $read_lead_min - 2 * $read_margin}]
    array unset ::lmd_eco_added
    array unset ::lmd_eco_pending
    set moves {}
    foreach pin $read_pins {
        set inst_name [string map {\\ ""} [[$pin getInst] getName]]
        set port [string index [[$pin getMTerm] getName] 0]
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
        if {[lindex $sorted end] - [lindex $sorted 0] <= $band} continue
        set middle [lindex $sorted [expr {[llength $sorted] / 2}]]
        puts [format "read_clock_eco: %s capture registers %.3f to %.3f ns, middle %.3f" $inst_name [lindex $sorted 0] [lindex $sorted end] $middle]
        dict for {leaf leaf_arrivals} $leaves {
            if {$leaf eq "" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
            set now [tcl::mathfunc::max {*}$leaf_arrivals]
            if {abs($now - $middle) <= $band / 2.0} continue
            if {[lmd_net_loads [[$leaf findITerm X] getNet]] != [llength $leaf_arrivals]} continue
            set best [lmd_eco_best_tap $tree_nets $leaf $now $middle $read_reach]
            if {$best eq ""} continue
            lappend moves [list $leaf {*}$best]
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


    # Round 2: take each macro whose lead comes within the margin of the
    # window's ends to the tap nearest the window's middle
    lmd_extract read_clock_eco_macros
    set tree_nets [lmd_eco_tree_nets $block]
    array unset ::lmd_eco_added
    array unset ::lmd_eco_pending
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
        if {$head eq ""} {
            error "read_clock_eco: $inst_name has no read-clock buffer of its own"
        }
        set best [lmd_eco_best_tap $tree_nets $head $now $goal $read_reach]
        if {$best eq ""} {
            puts "read_clock_eco: $inst_name keeps its tap, none comes nearer the goal"
            continue
        }
        lappend moves [list $head {*}$best $inst_name]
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

    # Round 3: size the buffer that drives each macro still off the window's
    # middle by more than the margin allows, timing each size on the routed
    # wires, and route the changed pins again
    lmd_extract read_clock_eco_sizes
    set read_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set resized 0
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
        foreach size $read_sizes {
            if {$size eq $original} continue
            replace_cell [sta::db_to_sta_inst $driver] $size
            set error [expr {abs([lmd_clock_arrival [sta::db_to_sta_pin $pin] mean] - $goal)}]
            if {$error < $best_error} {
                set best_error $error
                set best $size
            }
        }
        replace_cell [sta::db_to_sta_inst $driver] $best
        set after [lmd_clock_arrival [sta::db_to_sta_pin $pin] mean]
        puts [format "read_clock_eco: %s leads %.3f to %.3f ns, its buffer %s to %s gives %.3f to %.3f" $inst_name \
            [expr {$earliest - $now}] [expr {$latest - $now}] $original $best [expr {$earliest - $after}] [expr {$latest - $after}]]
        if {$best ne $original} {
            incr resized
        }
    }
    lmd_eco_route read_clock_eco_sizes
    puts "read_clock_eco: pass $pass, $resized read-clock buffers sized"

    # Stop once every lead is inside the window
    lmd_extract read_clock_eco_check
    set outside 0
    foreach pin $read_pins {
        lassign [lmd_eco_leads $pin] inst_name earliest latest now
        set low_lead [expr {$earliest - $now}]
        set high_lead [expr {$latest - $now}]
        if {$low_lead < $read_lead_min || $high_lead > $read_lead_max} {
            incr outside
            puts [format "read_clock_eco: pass %d, %s leads %.3f to %.3f ns, outside" $pass $inst_name $low_lead $high_lead]
        }
    }
    puts "read_clock_eco: pass $pass, $outside read clocks outside the window"
    if {$outside == 0} break
}
