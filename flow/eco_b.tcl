# Revision B timing ECO on the routed revision A

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_round.tcl
lmd_read_libs
read_db $::env(ECO_START)
lmd_wire_setup
set ::clock_tree_built 1
set ::env(LMD_REVISION) B
lmd_read_sdc
set_propagated_clock [all_clocks]
lmd_hook eco_start
set_dont_use $lmd_dont_use

# Let the repairs size the reset and scan-enable trees, which revision A's
# flow held under dont_touch, since their leaves are near 0.8 ns of slew
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match tree_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[string match tree_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}

# Repair revision A's routed layout against revision B's margins on
# sign-off's RC corners, with hold aimed 20 ps past the margin and setup
# left as it is unless it misses, then the slow SRAM inputs. Long nets that
# miss the slew limit get stronger drivers and are kept from the repair.
# Only new and resized cells may move. The slew that this leaves is listed
# as open: run records 08 give the attempts.
lmd_eco_round eco_b_round1 0.02
lmd_macro_pin_round eco_b_pins 0.45
check_antennas -report_file $build/eco_b_antenna.rpt

# Time the result
lmd_extract eco_b_final
report_tns
lmd_hook eco_end
write_verilog $build/8_final.v
write_verilog -include_pwr_gnd $build/8_final_pg.v
write_sdc $build/8_final.sdc
lmd_save 8_final
