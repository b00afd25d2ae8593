include = "signoff/lmd_d.limits.toml"
name = "lmd_d"
# Revision D is revision C1's design, sources, bench and synthesized netlist in
# the chip's smaller slot. Its limits hold the [frozen] pin order.
design = "design_c1.json"
patience = 3

[files]
synth = "build/synth_c1/lmd.v"
def = "build/flow_d/8_final.def"
gds = "build/flow_d/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lmd.sdc"]
vars = { LMD_REVISION = "C" }

[[mode]]
name = "shift"
sdc = ["constraints/lmd.sdc"]
vars = { LMD_REVISION = "C" }

# Budgets that the constraints also give in the other mode: the scan ports
# in func, where they take 40% of the period, and the functional ports in
# shift, with their func budgets
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.5]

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

# Trailer merges whose flags differ and a waiting trailer through reset,
# which the locked testbench does not reach
[[extra_bench]]
top = "lmd_trailer_tb"
files = ["model/lmd_model_pkg.sv", "tb/lmd_tb_pkg.sv", "tests/trailer/lmd_trailer_tb.sv"]
plusargs = ["+test=merge", "+test=reset"]
timescale = "1ns/1ps"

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

[decks]
extra_rules = false

# Committed hand-off views of revision D, equal to those that make views
# writes from the layout
[[rebuilt]]
committed = "views/D/*.lef"
built = "build/views/D/*.lef"

[[rebuilt]]
committed = "views/D/*.lib"
built = "build/views/D/*.lib"
