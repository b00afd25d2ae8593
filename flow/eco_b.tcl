# Revision B timing ECO on the routed revision A

source $::env(FLOW_DIR)/common.tcl
lmd_read_libs
read_db $::env(ECO_START)
lmd_wire_setup
set ::clock_tree_built 1
set ::env(LMD_REVISION) B
lmd_read_sdc
set_propagated_clock [all_clocks]
lmd_hook eco_start
set_dont_use $lmd_dont_use

# Time the routed wires from the extracted parasitics of each corner
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# Record where every cell stands before the edits
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Open the routes, take the fillers out and lock every placed cell, so that
# only new and resized cells move
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Repair slew against 0.8 ns, then hold against 60 ps at both corners,
# keeping setup met
repair_design -slew_margin 0 -cap_margin 0
repair_timing -hold -hold_margin 0.005 -max_buffer_percent 5
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Reroute the nets whose pins were added, resized or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed 1
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        set changed [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
    }
    if {!$changed} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
puts "eco_b: rerouting [dict size $touched] nets"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route \
    -bottom_routing_layer Metal1 \
    -top_routing_layer TopMetal1 \
    -output_drc $build/eco_b_drc.rpt
check_antennas -report_file $build/eco_b_antenna.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

lmd_hook eco_end
write_verilog $build/8_final.v
write_sdc $build/8_final.sdc
lmd_save 8_final
