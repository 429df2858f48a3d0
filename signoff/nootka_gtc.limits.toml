# Nootka-GTC channel, flat, on IHP SG13G2: the limits of the block implementation specification

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 33,000 cells, since synthesis settings alone move the count by half
cells = 66000

[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.8
max_delay_ns = 8.695

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# port budgets by interface
[[timing.port]]
name = ["img_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 5.0

[[timing.port]]
name = ["ref_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["defect_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# scan, test, resets and clock pins
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput and latency, from the sustained workload
[[goal]]
figure = "bench_image_stall_cycles"
max = 0

[[goal]]
figure = "bench_defect_latency_margin_cycles"
min = 0

# outline, fixed at RTL freeze from 52% starting utilization
# (4439.52 x 1130.22 um)
[[goal]]
figure = "die_area_um2"
min = 5010000
max = 5020000
