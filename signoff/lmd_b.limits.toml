# Lane-marking detector, revision B: limits of the automotive stepping
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # as revision A

[timing]
max_slew_ns = 0.8                  # revision B, faster edges

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.407                  # 135 MHz, 2,000 cycles a line
uncertainty_ns = [0.06, 0.2]       # revision B hold margin

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.06, 0.2]       # revision B hold margin

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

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

# Outline at RTL freeze: 3:2 die at 52% starting utilization, about
# 2,330 x 1,554 um (3,620,463 um2)
[[goal]]
figure = "die_area_um2"
min = 3600000
max = 3640000
