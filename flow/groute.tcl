# Global routing

source $::env(FLOW_DIR)/common.tcl
lmd_open 5_cts
set ::clock_tree_built 1
lmd_read_sdc
set_propagated_clock [all_clocks]
lmd_hook groute_start
set_dont_use $lmd_dont_use

# Leave room on the crowded lower layers. The line-buffer channels carry
# about 200 nets each through their east ends, so Metal3 keeps most of
# its tracks.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
global_route -congestion_report_file $build/6_groute_congestion.rpt

# Repair antennas, slew and timing on the global routes
estimate_parasitics -global_routing
repair_antennas -ratio_margin 30 -iterations 5
repair_design -slew_margin $lmd_slew_margin -cap_margin 10 -max_wire_length $lmd_max_wire_length
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.05
repair_design -slew_margin $lmd_slew_margin -cap_margin 10 -max_wire_length $lmd_max_wire_length
source $::env(FLOW_DIR)/channel_cells.tcl
detailed_placement
repair_design -slew_margin $lmd_slew_margin -cap_margin 10 -max_wire_length $lmd_max_wire_length
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
lmd_hook groute_end
lmd_save 6_groute
