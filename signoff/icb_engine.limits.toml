# Interferometric coregistration and bathymetry engine: specification limits
kind = "block"
kit = "ihp-sg13g2"

# Ceiling on the synthesized size: twice the 32,000-cell estimate
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["pass_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["func"]
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.8]

# Pass-through bus on pass_clk
[[timing.port]]
name = ["pass_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.0]

# AHB-Lite on hclk
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Image streams, results and the rest on core_clk
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.8]

# Tester budget in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained throughput, one patch pair
[[goal]]
figure = "bench_cycles_per_patch"
max = 12288

# Outline fixed at RTL freeze: 52% starting utilization, width to height
# 1.4, die 2,895.84 x 2,079.00 um; it never grows
[[goal]]
figure = "die_area_um2"
max = 6020452
