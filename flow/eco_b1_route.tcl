# Revision B1: routing of the patch alone

# Every other net's wires are fixed in this DEF. The patch is routed on
# Metal1 to Metal3, so that the masks above stay as revision B has them.
source $::env(FLOW_DIR)/common.tcl
lmd_read_libs
lmd_read_lefs
read_def $build/eco_held.def
lmd_wire_setup
set ::clock_tree_built 1
set ::env(LMD_REVISION) B
lmd_read_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal1-Metal3
global_route -allow_congestion
detailed_route \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal3 \
    -bridge_antennas \
    -output_drc $build/eco_route_drc.rpt
write_def $build/eco_routed.def
