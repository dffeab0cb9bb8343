# ======================================================================
#  clocks.sdc
#  Core clock of the tile, by mode
# ======================================================================

# Core clock
if {$tile_mode eq "shift"} {
    set clock_period 5000.0
} else {
    set clock_period 888.8
}
create_clock -name clk -period $clock_period [get_ports clk]

# Uncertainty
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
