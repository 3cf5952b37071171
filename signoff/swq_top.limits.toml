kind = "block"
kit = "asap7"
cells = 36000                  # ceiling: twice the estimate of 18,000

[limits]
ir_drop_pct = 1.8              # top share of 3% at 1.25 times the workload power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.176

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 1.176

[[timing.clock]]
name = ["core_clk"]
modes = ["shift", "capture"]
period_ns = 10.0

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 5.0

[[timing.clock]]
name = ["tap_tck"]
modes = ["func", "bist"]
period_ns = 20.0

[[timing.clock]]
name = ["ring_clk", "tap_tck"]
modes = ["shift", "capture"]
period_ns = 10.0
optional = true                # absent where the test clock mux replaces them

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS
[[timing.port]]
name = ["ing_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = ["rd_axi_*", "wr_axi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["eng0_*", "eng1_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["tap_*"]
modes = ["func", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]        # tap_tdo against the falling edge

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]        # scan ports, and every port in shift and capture
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_ingress_permille"
min = 1000

[[goal]]
figure = "bench_dispatch_permille"
min = 1950

[[goal]]
figure = "bench_batch_expand_permille"
min = 1000

[[goal]]
figure = "bench_accept_latency_max"
max = 6

# OUTLINE (from RTL freeze)
# Eight slices at their 56% outline, plain channels, the routed spine and the
# two caps of the first full pass, with room in the west cap for the size
# parameter at its planned value.
[[goal]]
figure = "die_area_um2"
max = 287000
