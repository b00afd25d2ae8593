include = "signoff/lmd_b.limits.toml"
name = "lmd_b"
design = "design.json"
patience = 3

[files]
synth = "build/synth/lmd.v"
def = "build/flow_b/8_final.def"
gds = "build/flow_b/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lmd.sdc"]
vars = { LMD_REVISION = "B" }

[[mode]]
name = "shift"
sdc = ["constraints/lmd.sdc"]
vars = { LMD_REVISION = "B" }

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

# Revision B changes revision A's routed layout by a timing ECO alone
[frozen]
start = "build/flow/8_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "revision B may add buffers and resize or move cells, and keeps the RTL, the clock tree, the macros and the pins"

# ECO budget: at most 1,500 cells added and 300 existing cells resized or
# moved
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "eco_changed_cells"
value = "cells_resized + cells_moved"
max = 300

# Committed hand-off views of revision B, equal to those that make views
# writes from the layout
[[rebuilt]]
committed = "views/B/*.lef"
built = "build/views/B/*.lef"

[[rebuilt]]
committed = "views/B/*.lib"
built = "build/views/B/*.lib"
