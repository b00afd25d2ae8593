# Placement

source $::env(FLOW_DIR)/common.tcl
lmd_open 3_pdn
lmd_hook place_start
set_dont_use $lmd_dont_use

# Fix the capture registers at the read pins and the macros' tie cells
# beside them
source $::env(FLOW_DIR)/capture_place.tcl
source $::env(FLOW_DIR)/macro_ties.tcl

# Buffer every port, so that each one that switches sees a single cell
buffer_ports -inputs -outputs

# Buffers at the channels' ends for the nets that enter or leave them
source $::env(FLOW_DIR)/channel_ports.tcl

# Place once, without timing, to find where the flops and the loads of
# the high-fanout nets sit
global_placement -routability_driven -density 0.55 -pad_left 1 -pad_right 1

# Put the spare cells where the logic is, ahead of the chains, so that the
# spare flops join them
source $::env(FLOW_DIR)/spares.tcl

# Revision C fixes the other SRAMs' capture registers beside their read pins
if {[info exists ::env(LMD_REVISION)] && $::env(LMD_REVISION) in {C E}} {
    source $::env(FLOW_DIR)/capture_place_c.tcl
}

# Stitch the chains by location, build the trees of the high-fanout nets,
# and place again from there with timing
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/fanout_tree.tcl

# Give each remaining constant input its own tie cell beside its pin, before
# timing-driven placement and the repairs see the tie nets' fanout and
# buffer them: a buffer tree of a tie net, such as the constant on the reset
# pins of registers that have no reset, is not constant to sign-off and
# broke 0.8 ns of slew. The macros' ties are under dont_touch and keep their
# eight loads.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

global_placement -incremental -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

# Revision E lifts the half-density blockages at the channels' ends once
# global placement has spread the cells, since the detailed placer takes
# them as full blockages and would push every cell out of the ends
if {[lmd_rules_e]} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
            odb::dbBlockage_destroy $blockage
        }
    }
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin $lmd_slew_margin -cap_margin 10 -max_wire_length $lmd_max_wire_length

# Legal placement
source $::env(FLOW_DIR)/channel_cells.tcl
detailed_placement
repair_design -slew_margin $lmd_slew_margin -cap_margin 10 -max_wire_length $lmd_max_wire_length
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair setup before the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer"

# Revision E groups the scan enable's loads again where the timed
# placement left them, so that every leaf keeps the 150 um rule
if {[lmd_rules_e]} {
    lmd_rebuild_scan_enable scan_enable_place
}
source $::env(FLOW_DIR)/channel_cells.tcl
detailed_placement
repair_design -slew_margin $lmd_slew_margin -cap_margin 10 -max_wire_length $lmd_max_wire_length
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
lmd_hook place_end
write_verilog $build/4_place.v
lmd_save 4_place
