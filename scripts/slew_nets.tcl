# Slew nets, flow against sign-off parasitics

# Inputs: the routed database, the revision, the sign-off run's folder, the
# number of worst pins to compare and, as SLEW_TARGET, a slew that the worst
# input pin on sign-off's parasitics must meet in functional mode
source $::env(FLOW_DIR)/common.tcl
set odb_file $::env(SLEW_ODB)
set revision $::env(SLEW_REVISION)
set signoff_dir $::env(SLEW_SIGNOFF)
set pin_count [expr {[info exists ::env(SLEW_PINS)] ? $::env(SLEW_PINS) : 10}]
set report_file $::env(SLEW_REPORT)
set target [expr {[info exists ::env(SLEW_TARGET)] ? $::env(SLEW_TARGET) : ""}]
# The flow may read a net's capacitance at most 5% under sign-off's, where
# its repairs would leave slew that sign-off sees, and at most 10% over it
set under_pct 5.0
set over_pct 10.0
foreach file [list $odb_file $signoff_dir/parasitics/slow_1p08V_125C.spef $signoff_dir/parasitics/fast_1p32V_m40C.spef] {
    if {![file exists $file]} {
        puts "slew_nets: FAIL, $file is missing"
        exit 1
    }
}

lmd_read_libs
read_db $odb_file
lmd_wire_setup
set ::clock_tree_built 1
set ::env(LMD_REVISION) $revision
set ::env(SIGNOFF_MODE) func
lmd_read_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Length and layers of a routed net
proc wire_summary {db_net} {
    set wire [$db_net getWire]
    if {$wire eq "NULL"} {
        return [list 0 ""]
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layers {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                dict set layers [$layer getName] 1
            }
        }
    }
    return [list [expr {[$wire getLength] / double($::dbu)}] [join [lsort [dict keys $layers]] ,]]
}

# Slow-corner slew and net capacitance of each pin in the list
proc measure {pins} {
    set corner [sta::find_corner slow]
    set result {}
    foreach name $pins {
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        set cap [[sta::find_net [get_full_name $net]] capacitance $corner max]
        dict set result $name [list [get_property $pin slew_max] [expr {$cap * 1e15}]]
    }
    return $result
}

# Flow extraction, as the repair rounds read it
puts "slew_nets: extracting $odb_file as the flow does"
lmd_extract_spef $::env(BUILD_DIR)/slew_nets.spef {slow fast}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/slew_nets_$corner.spef
}

# Input pins by slow-corner slew, worst first
proc worst_inputs {} {
    set pins {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {$slew eq ""} continue
        lappend pins [list [get_full_name $pin] $slew]
    }
    return [lsort -real -decreasing -index 1 $pins]
}

# Worst pins by slow-corner slew, compared where they reach 30% of the
# revision's limit
set limit [expr {$revision in {B B1} ? 0.8 : 1.2}]
set pins {}
foreach entry [worst_inputs] {
    if {[lindex $entry 1] >= 0.3 * $limit} {
        lappend pins $entry
    }
}
set pins [lrange $pins 0 [expr {$pin_count - 1}]]
set names [lmap entry $pins {lindex $entry 0}]
if {[llength $names] == 0} {
    puts "slew_nets: FAIL, no input pin above 30% of the $limit ns limit to compare"
    exit 1
}
set flow [measure $names]

# Sign-off's own parasitics files of the same layout
puts "slew_nets: reading sign-off's parasitics from $signoff_dir"
read_spef -corner slow $signoff_dir/parasitics/slow_1p08V_125C.spef
read_spef -corner fast $signoff_dir/parasitics/fast_1p32V_m40C.spef
set signoff [measure $names]
lassign [lindex [worst_inputs] 0] worst_pin worst_slew

# Table of the worst pins, with their nets' drivers and wires
set out [open $report_file w]
puts $out [format "%-52s %-16s %6s %8s %-24s %9s %9s %7s %9s %9s" \
    Pin Driver Fanout Length Layers "Cap flow fF" "Cap s/o fF" "Diff" "Slew flow" "Slew s/o"]
set worst_under 0.0
set worst_over 0.0
foreach name $names {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    set driver ""
    set fanout 0
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
        } else {
            incr fanout
        }
    }
    lassign [wire_summary $db_net] length layers
    lassign [dict get $flow $name] flow_slew flow_cap
    lassign [dict get $signoff $name] signoff_slew signoff_cap
    set diff [expr {100.0 * ($flow_cap - $signoff_cap) / $signoff_cap}]
    set worst_under [expr {max($worst_under, -$diff)}]
    set worst_over [expr {max($worst_over, $diff)}]
    puts $out [format "%-52s %-16s %6d %8.1f %-24s %9.1f %9.1f %6.1f%% %9.3f %9.3f" \
        $name [string map {sg13g2_ ""} $driver] $fanout $length $layers $flow_cap $signoff_cap $diff $flow_slew $signoff_slew]
}
puts $out [format "Flow's capacitance at most %.1f%% under and %.1f%% over sign-off's (within %.1f%% under and %.1f%% over passes)" \
    $worst_under $worst_over $under_pct $over_pct]
puts $out [format "Worst input slew on sign-off's parasitics, functional mode, slow corner: %.3f ns at %s%s" \
    $worst_slew $worst_pin [expr {$target ne "" ? " (at most $target ns passes)" : ""}]]
close $out
puts [exec cat $report_file]
if {$worst_under > $under_pct} {
    puts "slew_nets: FAIL, the flow's capacitance is [format %.1f $worst_under]% under sign-off's"
    exit 1
}
if {$worst_over > $over_pct} {
    puts "slew_nets: FAIL, the flow's capacitance is [format %.1f $worst_over]% over sign-off's"
    exit 1
}
if {$target ne "" && $worst_slew > $target} {
    puts "slew_nets: FAIL, slew of [format %.3f $worst_slew] ns at $worst_pin is over $target ns"
    exit 1
}
puts "slew_nets: PASS"
