# Ruwenzori-WAB top level, 1 GHz grade: the specification's limits

kind = "block"
kit = "asap7"
cells = 28000                      # twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 1.5                  # the top's share of the 3% static IR limit

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The 850 MHz grade's macro power scaled by 1000/850, rounded up
macro_mw.fakeram_256x128 = 3.6
macro_mw.fakeregfile_64x64 = 1.8

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Port budgets: each group keeps its share of the period of the 850 MHz grade
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.451]

[[timing.port]]
name = "dram_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "media_*"
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Throughput and latency, from the top-level testbench
[[goal]]
figure = "bench_cycles_per_write"
max = 2.0

[[goal]]
figure = "bench_destage_pages"
min = 4

[[goal]]
figure = "bench_max_write_latency_cycles"
max = 9

[[goal]]
figure = "bench_max_read_latency_cycles"
max = 9

# Die fixed at RTL freeze: 318.276 x 186.912 um, four slices around the spine
[[goal]]
figure = "die_area_um2"
max = 59490.0
