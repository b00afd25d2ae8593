# Detailed routing

source $::env(FLOW_DIR)/common.tcl
lmd_open 6_groute
set ::clock_tree_built 1
lmd_read_sdc
set_propagated_clock [all_clocks]
lmd_hook droute_start

# Fill before routing so the fillers are part of the clean result. Decap
# cells are left out because they break Metal1 spacing in this kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

detailed_route \
    -bottom_routing_layer Metal1 \
    -top_routing_layer TopMetal1 \
    -output_drc $build/7_droute_drc.rpt \
    -verbose 1
check_antennas -report_file $build/7_droute_antenna.rpt

lmd_hook droute_end
lmd_save 7_droute
