include = "signoff/lmd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/lmd.v"
def = "build/flow/8_final.def"
gds = "build/flow/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lmd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmd.sdc"]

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

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "reset is held inactive while shifting, and the tester drives it directly in test mode"

[power]
workload = "test=workload"

[decks]
extra_rules = false
