# ======================================================================
#  clocks.sdc
#  Core and test clocks of the resolver, by mode
# ======================================================================

# Core clock
if {$top_mode eq "shift"} {
    set clock_period 5000.0
} else {
    set clock_period 888.8
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Test clock
create_clock -name tck -period 40000.0 [get_ports tck]
set_clock_uncertainty -setup 27 [get_clocks tck]
set_clock_uncertainty -hold  8  [get_clocks tck]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM macros
# The kit gives the macros a typical view only, so their arcs carry a 10%
# derate in place of the 5% of the cells, and their setup checks grow by
# 10% too. Their hold checks keep the library's value, since an early
# derate would shrink them.
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram7_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay -cell_check [get_lib_cells */$macro]
}

# Crossings between clk and tck
# The BIST start enters clk through a two-stage synchronizer, and its done
# bit returns to tck through another. The 99 status bits are held data,
# which the TAP captures only once its synchronized done is set. Each
# direction is bounded to one core clock period, so that the status bits
# settle together and the synchronizers see a short wire.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clock_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $clock_period

# The two clocks have no phase relation, so no hold check applies across them.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
