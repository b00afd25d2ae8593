# Lane-marking detector, revision B: limits of the timing ECO
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # as revision A

[timing]
max_slew_ns = 0.8                  # revision B, faster edges for the aging guard band

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.06, 0.2]       # revision B hold margin

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.2]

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
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[limits]
ir_drop_pct = 3

# Throughput as revision A
[[goal]]
figure = "bench_row_cycles"
max = 250

# ECO budget: at most 1,500 cells added and 300 resized or moved
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "eco_changed_cells"
value = "cells_resized + cells_moved"
max = 300
