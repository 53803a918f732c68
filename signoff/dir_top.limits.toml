# dir_top: the shared logic, head buffers and the four slices, on VDD with the slices on VDD_DIR.
# The specification's limits.

kind = "block"
kit = "asap7"

# The requirements estimate 16,000 cells for the top's own logic. The setting is twice that, for the
# spread that synthesis settings alone give.
cells = 32000

[limits]
# 3% on each rail at 1.25 times peak power is 2.4% at peak. The top's grid takes 1.6% of it, each slice 0.8%.
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Estimated power of each 128x64 head buffer.
macro_mw.fakeregfile_128x64 = 3.0

# Clocks in the functional modes
[[timing.clock]]
name = ["clk_core"]
modes = ["slices_on", "slices_off"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["slices_on", "slices_off"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Clocks in scan shift, where clk_cfg follows clk_core
[[timing.clock]]
name = ["clk_core"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Drivers and loads of every port, clocks and resets included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan ports, in every mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Host heads
[[timing.port]]
name = ["head*"]
modes = ["slices_on", "slices_off"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Memory channels
[[timing.port]]
name = ["mem*"]
modes = ["slices_on", "slices_off"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# AXI4-Lite, interrupt and power control, against clk_cfg
[[timing.port]]
name = ["axi_*", "irq", "pwr_*"]
modes = ["slices_on", "slices_off"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Every other port in scan shift
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Throughput: the least of the four slices, in lookups accepted per 1,000 cycles of the sustained workload
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 990

# Uncontended hit, request port to grant, in cycles
[[goal]]
figure = "bench_hit_latency_cycles"
max = 10

# Outline of the slice row with the north band, south strip and west block, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 131000
