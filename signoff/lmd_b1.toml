include = "signoff/lmd_b.limits.toml"
name = "lmd_b1"
design = "design_b1.json"
patience = 3

[files]
synth = "build/synth_b1/lmd.v"
def = "build/flow_b1/8_final.def"
gds = "build/flow_b1/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lmd.sdc"]
vars = { LMD_REVISION = "B1" }

[[mode]]
name = "shift"
sdc = ["constraints/lmd.sdc"]
vars = { LMD_REVISION = "B1" }

# Budgets that the constraints also give in the other mode: the scan ports
# in func, where they take 40% of the period, and the functional ports in
# shift, with their func budgets
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["pix_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["pt_ready"]
modes = ["shift"]
input_ns = [0.0, 4.81]

[[timing.port]]
name = ["pt_valid", "pt_data*"]
modes = ["shift"]
output_ns = [0.0, 4.81]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the outside reset is asserted asynchronously and released through two-flop synchronizers"

[[coverage.exclude]]
module = "lmd_row_setup"
text = ["end else if (age == AGE_DECIDE) begin", "end else if ((state == ST_HOLD) && (age == AGE_LAST_HOLD)) begin"]
reason = "setup starts when fetch_left is 28 or less, and fetch_left only counts down or is cleared, so the fetch engine is always ready at the decision 27 cycles later and the hold state is never entered"

[power]
workload = "test=workload"

[decks]
extra_rules = false

# Revision B1 changes revision B's routed layout in metal and via layers
# alone: the same cells in the same places, fill included, with Metal4 and
# above as revision B has them
[frozen]
start = "build/flow_b/8_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal4", "Via3", "Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "revision B1 is a metal-only change on revision B's spares, routed on Metal1 to Metal3"

# Committed hand-off views of revision B1, equal to those that make views
# writes from the layout
[[rebuilt]]
committed = "views/B1/*.lef"
built = "build/views/B1/*.lef"

[[rebuilt]]
committed = "views/B1/*.lib"
built = "build/views/B1/*.lib"
