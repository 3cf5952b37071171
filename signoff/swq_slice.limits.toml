kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the estimate of 26,000

[limits]
ir_drop_pct = 0.6              # slice share of 3% at 1.25 times the workload power

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 3.0 # every-cycle access
macro_mw.fakeram7_64x28 = 0.4

[timing]
max_delay_ns = 1.176

# CORE CLOCK
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 1.176

[[timing.clock]]
name = ["core_clk"]
modes = ["shift", "capture"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# OUTLINE (from RTL freeze)
# The 2:1 outline at 56% utilization: std-cell area over the core less the
# macros and their halos, with the cell area of the first full pass.
[[goal]]
figure = "die_area_um2"
max = 18450
