# Revision B1: timing and hand-off of the routed patch

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/repair_round.tcl
lmd_read_libs
lmd_read_lefs
read_def $build/eco_final.def
lmd_wire_setup
set ::clock_tree_built 1
set ::env(LMD_REVISION) B
lmd_read_sdc
set_propagated_clock [all_clocks]
check_antennas -report_file $build/eco_b1_antenna.rpt

# Time the result on the extraction at sign-off's corners
lmd_extract eco_b1_final
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Fail on any setup, hold, slew, capacitance or fanout miss, since spares
# alone must close the patch
set misses {}
if {[worst_slack -max] < 0} {
    lappend misses "setup [worst_slack -max]"
}
if {[worst_slack -min] < 0} {
    lappend misses "hold [worst_slack -min]"
}
foreach {check count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                           fanout [sta::max_fanout_violation_count]] {
    if {$count > 0} {
        lappend misses "$count $check"
    }
}
if {[llength $misses] > 0} {
    error "eco_b1: the patch misses [join $misses {, }]"
}
puts "eco_b1: setup, hold, slew, capacitance and fanout met"
lmd_hook eco_b1_end
write_verilog $build/8_final.v
write_verilog -include_pwr_gnd $build/8_final_pg.v
write_sdc $build/8_final.sdc
lmd_save 8_final
