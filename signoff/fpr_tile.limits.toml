# ======================================================================
#  fpr_tile.limits.toml
#  Specification limits of the resolver tile
# ======================================================================

kind  = "block"
kit   = "asap7"

# Twice the estimate of 26,000 instances
cells = 52000

# Static drop, tile share
# The specification allows 3% at 1.25 times the peak load, which is 2.4% at
# the peak load of the power workload. The tile takes 0.5% and the top 1.8%, so the
# sum stays under the limit.
[limits]
ir_drop_pct = 0.5

# Routing layers
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Core clock
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

# 1.125 GHz, rounded down to the next 0.1 ps
[[timing.clock]]
name           = "clk"
modes          = ["func", "capture"]
period_ns      = 0.8888
uncertainty_ns = [0.008, 0.027]

# Outline
# The tile's outline at the specification's 52% utilization: the
# synthesized, scan-inserted netlist with its taps and port buffers fills
# 52% of the core at the floorplan. The bounds allow one point of
# utilization either way.
[[goal]]
figure = "die_area_um2"
min    = 4990
max    = 5190
