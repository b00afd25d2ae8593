# Final views

source $::env(FLOW_DIR)/common.tcl
lmd_open [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "7_post"}]
set ::clock_tree_built 1
lmd_read_sdc
set_propagated_clock [all_clocks]
lmd_hook finish_start

global_connect
check_placement -verbose
write_verilog $build/8_final.v
write_verilog -include_pwr_gnd $build/8_final_pg.v
write_sdc $build/8_final.sdc
lmd_hook finish_end
lmd_save 8_final
