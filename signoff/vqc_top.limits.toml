kind = "block"
kit = "asap7"
cells = 32000                      # twice the estimate of 16,000 own cells

[limits]
ir_drop_pct = 1.8                  # top share of 3% at 1.25 times workload power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.5  # one access per cycle

# CLOCKS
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

[[timing.clock]]
name = "axi_clk"
modes = ["func", "capture", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# SCAN
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# UPDATE STREAMS
[[timing.port]]
name = ["enq_*", "crd_*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# CREDIT RESPONSES
[[timing.port]]
name = ["rsp_*"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# RECORD MEMORY
[[timing.port]]
name = ["rm_*"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# AXI4-LITE
[[timing.port]]
name = ["cfg_aw*", "cfg_w*", "cfg_b*", "cfg_ar*", "cfg_r*"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# TAP
[[timing.port]]
name = ["tms", "tdi", "tdo", "trst_n"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# EVERY PORT
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_updates_per_cycle"
min = 1.98

[[goal]]
figure = "bench_misses_per_slice_cycle"
min = 0.23

[[goal]]
figure = "bench_hit_latency_max_cycles"
max = 10

# OUTLINE
# Fixed at RTL freeze from 56% partition utilization: 327.942 x 218.970 um.
[[goal]]
figure = "die_area_um2"
max = 71810
