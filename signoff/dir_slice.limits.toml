# dir_slice: one directory slice, a hardened partition on the switched rail VDD_DIR.
# The specification's limits. Port budgets of the partition follow the top's split and stay in the project's own file.

kind = "block"
kit = "asap7"

# The requirements estimate 26,000 cells for a slice. The setting is twice that, for the spread that
# synthesis settings alone give.
cells = 52000

[limits]
# 3% on each rail at 1.25 times peak power is 2.4% at peak. The slice's own grid takes 0.8% of it, the top 1.6%.
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[power]
# Estimated power of each 128x64 directory macro, counted on every instance.
macro_mw.fakeram7_128x64 = 3.0

[[timing.clock]]
name = ["clk_core"]
modes = ["slices_on", "slices_off"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_core"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at 56% utilization of the synthesized cells and macros over the core, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 19000
