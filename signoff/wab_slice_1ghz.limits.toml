# Ruwenzori-WAB slice partition, 1 GHz grade: the specification's limits

kind = "block"
kit = "asap7"
cells = 48000                      # twice the slice estimate of 24,000

[limits]
ir_drop_pct = 1.5                  # the slice's share of the 3% static IR limit

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# The 850 MHz grade's macro power scaled by 1000/850, rounded up
macro_mw.fakeram_256x64 = 3.6
macro_mw.fakeregfile_128x64 = 2.4

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Outline fixed at RTL freeze: 123.066 x 90.720 um, 52% standard-cell utilization
[[goal]]
figure = "die_area_um2"
max = 11165.0
