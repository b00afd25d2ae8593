# Clock tree

source $::env(FLOW_DIR)/common.tcl
lmd_open 4_place
lmd_hook cts_start
set_dont_use $lmd_dont_use

# Build one tree over registers, clock gates and the SRAM clock pins.
# Clusters of eight keep the leaves within the kit's fanout limit.
set cluster_diameter 60

# Revision C1 fills its leaf clusters over a wider span, because the leaf
# buffers draw most of the tree's power and 60 um left 3.8 sinks a leaf on
# revision C's root. Spans of 90, 120 and 150 um were tried on C's placement
# (run record 25), and 120 um drew the least.
if {[info exists ::env(LMD_CLOCK_TREE)] && $::env(LMD_CLOCK_TREE) eq "power"} {
    set cluster_diameter 120
}
clock_tree_synthesis \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter $cluster_diameter \
    -max_skew 0.15
set_propagated_clock [all_clocks]

# Revision C clocks every SRAM's read port ahead of its capture registers
# inside a window. The earlier revisions clock each line-buffer bank's
# read port from one level above its tree buffer.
if {[info exists ::env(LMD_REVISION)] && $::env(LMD_REVISION) in {C E}} {
    source $::env(FLOW_DIR)/read_clocks.tcl
} else {
    # Clock each line-buffer bank's read port from one level above the tree's
    # buffer that reaches it, so that the bank runs ahead of its capture
    # registers, as the plan's read budget wants. The parent net keeps the
    # kit's fanout limit. The write port stays where the tree put it.
    set block [ord::get_db_block]
    set moved_banks 0
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match *line_buffer* [$inst getName]]} {
            lappend banks $inst
        }
    }
    foreach bank $banks {
        set pin [$bank findITerm B_CLK]
        set net [$pin getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
        set parent [[$driver findITerm A] getNet]
        set loads 0
        foreach iterm [$parent getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads + 1 > 8} continue
        $pin disconnect
        $pin connect $parent
        incr moved_banks
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }
    puts "cts: $moved_banks line-buffer read clocks taken one level up"
}

# Revision E groups the scan enable's loads once more, since the tree
# stage moves clock gates by up to 540 um
if {[lmd_rules_e]} {
    set fanout_tree_procedures_only 1
    source $::env(FLOW_DIR)/fanout_tree.tcl
    lmd_rebuild_scan_enable scan_enable_cts
}

# Bring the tree's last buffers for the capture registers into their
# channels
source $::env(FLOW_DIR)/channel_cells.tcl
detailed_placement
repair_design -slew_margin $lmd_slew_margin -cap_margin 10 -max_wire_length $lmd_max_wire_length
detailed_placement

# Take the port budgets from the built tree
set ::clock_tree_built 1
lmd_read_sdc
set_propagated_clock [all_clocks]

# Repair setup and hold against the tree. Hold aims 50 ps past the margin,
# because the SRAM inputs take up to 0.9 ns of hold at the slow corner and
# the routed wires moved them by 0.2 ns in the first full run.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
source $::env(FLOW_DIR)/channel_cells.tcl
detailed_placement
repair_design -slew_margin $lmd_slew_margin -cap_margin 10 -max_wire_length $lmd_max_wire_length
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
lmd_hook cts_end
lmd_save 5_cts
