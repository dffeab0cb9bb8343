# ======================================================================
#  fpr.limits.toml
#  Specification limits of the resolver top level
# ======================================================================

kind  = "block"
kit   = "asap7"

# Twice the estimate of 14,000 instances of its own
cells = 28000

# Static drop, top share
# The specification allows 3% at 1.25 times the peak load, which is 2.4% at
# the peak load of the power workload. The top takes 1.8% and the tile 0.5%, so the
# sum stays under the limit.
[limits]
ir_drop_pct = 1.8

# Routing layers
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power estimate
[power]
macro_mw.fakeregfile_64x64 = 5.0
macro_mw.fakeram7_128x64   = 5.0
macro_mw.fakeram7_64x256   = 5.0

# Core clock
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

# 1.125 GHz, rounded down to the next 0.1 ps
[[timing.clock]]
name           = "clk"
modes          = ["func", "capture", "mbist"]
period_ns      = 0.8888
uncertainty_ns = [0.008, 0.027]

# Test clock
[[timing.clock]]
name           = "tck"
modes          = ["func", "shift", "capture", "mbist"]
period_ns      = 40.0
uncertainty_ns = [0.008, 0.027]

# Scan ports
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Host streams
[[timing.port]]
name      = "host_*"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.445]

# Test access port
[[timing.port]]
name      = ["tms", "tdi", "tdo"]
modes     = ["func", "shift", "capture", "mbist"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Throughput and round latency
[[goal]]
figure = "bench_evaluations_per_cycle"
min    = 128.0

[[goal]]
figure = "bench_lone_round_cycles"
max    = 10

# Outline
# Eight tiles at 52% utilization in two rows of four, channels of at most
# 12 um and the memory band between the rows; 2% over the first routed
# outline.
[[goal]]
figure = "die_area_um2"
max    = 80600
