# Lane-marking detector, revision E: revision D with other memories, the row
# table in one 512 x 32 macro and the background levels in one 512 x 64
# macro, in the chip's smaller slot
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # as revisions C, C1 and D, same function

[timing]
max_slew_ns = 0.8                  # as revisions B, C and C1

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.250                  # 160 MHz
uncertainty_ns = [0.06, 0.2]       # as revision B

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.06, 0.2]       # as revision B

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Port budgets in nanoseconds as revision B: the chip's paths to the ISP and
# to the DMA port do not shorten with the block's clock

# Pixel stream
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.0]

# Point port
[[timing.port]]
name = ["pt_ready"]
modes = ["func"]
input_ns = [0.0, 4.81]

[[timing.port]]
name = ["pt_valid", "pt_data*"]
modes = ["func"]
output_ns = [0.0, 4.81]

# Scan ports, 40% of the shift period each way
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

[routing]
top_layer = "TopMetal1"            # TopMetal2 is left to the chip
top_supply_layer = "TopMetal1"

[limits]
ir_drop_pct = 3                    # per rail

# Throughput: eight output rows within a 2,000-cycle source line
[[goal]]
figure = "bench_row_cycles"
max = 250

# The chip's slot, as revision D: a 3:2 die of 2,018.88 x 1,345.68 um
# (2,716,766 um2, 75% of revision B's die; 4,206 sites by 356 rows)
[[goal]]
figure = "die_area_um2"
min = 2700000
max = 2730000

[[goal]]
figure = "die_width_um"
min = 2018.5
max = 2019.3

[[goal]]
figure = "die_height_um"
min = 1345.3
max = 1346.1

# Power on the testbench's workload run, whole, in the functional mode at the
# typical corner: at most 52 mW, as revisions C1 and D
[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"

[[goal]]
figure = "power_mw"
max = 52.0

# The whole workload run: 322,149 cycles of 6.250 ns, 2,013,434 ns in revision C
[[goal]]
figure = "workload_ns"
min = 2003000
max = 2024000

# The chip's wiring keeps revision D's place: its pins, their order and the
# outline
[frozen]
start = "build/flow_d/8_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "revision E takes revision D's place in the chip's smaller slot, with D's pins, pin order and outline"
