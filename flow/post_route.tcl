# Repair on the routed layout

source $::env(FLOW_DIR)/common.tcl
lmd_open 7_droute
set ::clock_tree_built 1
lmd_read_sdc
set_propagated_clock [all_clocks]
lmd_hook post_route_start
set_dont_use $lmd_dont_use

# Time the routed wires by extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_post_in.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/7_post_in.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Repair slew and capacitance with a margin for the sign-off's maximum RC
# (12% more capacitance), then hold, moving only new and resized cells
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 15
repair_timing -hold -hold_margin 0.03
repair_timing -setup -setup_margin 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![$inst isDoNotTouch]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_route -end_incremental
detailed_route \
    -bottom_routing_layer Metal1 \
    -top_routing_layer TopMetal1 \
    -output_drc $build/7_post_drc.rpt
check_antennas -report_file $build/7_post_antenna.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Time the result
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_post.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/7_post.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
lmd_hook post_route_end
lmd_save 7_post
