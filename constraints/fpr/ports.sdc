# ======================================================================
#  ports.sdc
#  Drivers, loads and port budgets of the resolver
# ======================================================================

set host_inputs  [get_ports {host_in_data* host_in_valid host_out_ready}]
set host_outputs [get_ports {host_out_data* host_out_valid host_in_ready}]
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# Drivers
# The host's input router abuts the west edge and drives from a BUFx4.
# The output router lies across a channel, so its ready is driven from a
# BUFx8 into about 60 um of wire. The chip's clock tree ends in a BUFx8,
# and the chip's test logic drives the test port from a BUFx2.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {host_in_data* host_in_valid}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports host_out_ready]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {tck tms tdi trst_n rst_n scan_en scan_in*}]

# Loads
# About 10 um of wire and a register pin at the adjacent input router,
# 60 um of wire (0.17 fF/um) and a buffer across the channel to the output
# router, and 50 um to the chip's test logic.
set_load 3.0  [get_ports host_in_ready]
set_load 12.0 [get_ports {host_out_data* host_out_valid}]
set_load 10.0 [get_ports host_out_ready]
set_load 10.0 [get_ports {tdo scan_out*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set test_port [at_mean_arrival tck]

# Host streams
# The budgets hold in every mode, shift included, where the ports are idle.
set_input_delay  {*}$outside -max 355 $host_inputs
set_input_delay  {*}$outside -min 0   $host_inputs
set_output_delay {*}$outside -max 445 $host_outputs
set_output_delay {*}$outside -min 0   $host_outputs

# Test access port
# tdo is launched on the falling edge of tck, and its budget counts from
# that edge.
set_input_delay  {*}$test_port -max 20000 [get_ports {tms tdi}]
set_input_delay  {*}$test_port -min 0     [get_ports {tms tdi}]
set_output_delay {*}$test_port -clock_fall -max 20000 [get_ports tdo]
set_output_delay {*}$test_port -clock_fall -min 0     [get_ports tdo]

# Scan ports
# In shift the specification's 2.5 ns applies. In the other modes the
# ports are idle but stay timed, against the host budgets.
if {$top_mode eq "shift"} {
    set_input_delay  {*}$outside -max 2500 $scan_inputs
    set_input_delay  {*}$outside -min 0    $scan_inputs
    set_output_delay {*}$outside -max 2500 $scan_outputs
    set_output_delay {*}$outside -min 0    $scan_outputs
} else {
    set_input_delay  {*}$outside -max 355 $scan_inputs
    set_input_delay  {*}$outside -min 0   $scan_inputs
    set_output_delay {*}$outside -max 445 $scan_outputs
    set_output_delay {*}$outside -min 0   $scan_outputs
}

# Resets
# rst_n clears the reset synchronizer asynchronously, and in test mode it
# drives the core reset through the bypass. trst_n clears the TAP. Both
# are bounded from the port without clock latency, rst_n to one core
# clock period and trst_n to the test port budget.
set_max_delay -ignore_clock_latency -from [get_ports rst_n]  $clock_period
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 20000

# The resets are asserted and released by the chip with no phase relation
# to either clock, so they have no hold check.
set_false_path -hold -from [get_ports {rst_n trst_n}]
