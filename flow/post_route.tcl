# Repair on the routed layout

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/repair_round.tcl
lmd_open 7_droute
set ::clock_tree_built 1
lmd_read_sdc
set_propagated_clock [all_clocks]
lmd_hook post_route_start
set_dont_use $lmd_dont_use

# Repair slew, hold (30 ps past the margin) and setup (to 0.3 ns of
# margin), then give the SRAM inputs that are still slow a buffer of their
# own. Repeaters are not moved into the channels here: a trial that did so
# moved 124 of them and broke hold into the SRAMs' address pins. Without the
# setup margin the row-table read kept two sg13g2_buf_1 repeaters and
# 0.347 ns of slack, against 0.486 ns in release 1.0.
lmd_repair_round 7_post_round1 0.03 25 0.3
lmd_macro_pin_round 7_post_pins 0.45

# Revisions C to E take their read clocks to the taps that the routed tree
# calls for, and then repair hold again, since a macro clocked later takes
# hold from its address and data pins. The tree stage's estimates can miss
# the routed leads by 0.4 ns on C's tree as on C1's (run record 33).
if {[info exists ::env(LMD_REVISION)] && $::env(LMD_REVISION) in {C E}} {
    source $::env(FLOW_DIR)/read_clock_eco.tcl
    lmd_repair_round 7_post_round2 0.03 25 0
    lmd_macro_pin_round 7_post_pins2 0.45
}
check_antennas -report_file $build/7_post_antenna.rpt

# Time the result
lmd_extract 7_post_final
report_tns
lmd_hook post_route_end
lmd_save 7_post
