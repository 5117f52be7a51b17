kind = "block"
kit = "asap7"
cells = 52000                      # twice the estimate of 26,000

[limits]
ir_drop_pct = 0.6                  # slice share of 3% at 1.25 times workload power

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_64x28 = 1.0      # one access per cycle
macro_mw.fakeregfile_128x64 = 2.5  # one access per cycle

# CORE CLOCK
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# OTHER CLOCKS
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# OUTLINE
# Fixed at RTL freeze from 56% partition utilization: 158.976 x 104.490 um.
[[goal]]
figure = "die_area_um2"
max = 16612
