# ======================================================================
#  ports.sdc
#  Drivers, loads and port budgets of the tile
# ======================================================================

set window_inputs [get_ports {win_* cfg_* rst_n tile_index*}]
set result_outputs [get_ports res_*]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# Drivers
# The top drives every tile pin from a BUFx4 repeater or register at the
# channel edge. Abstract views are written without drivers, so that the
# top counts its own driver once.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Loads
# A channel wire of 12 um (about 2.3 fF) and one input pin of the top.
set_load 3.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Window and configuration inputs
# The top launches from a register at the mean clock arrival and crosses
# the channel plus about 150 um of wire to four tiles, about 250 ps at SS.
# 500 ps leaves the top half its share in hand and the tile 362 ps for a
# port buffer and the wire to its input register.
set_input_delay {*}$outside -max 500 $window_inputs
set_input_delay {*}$outside -min 0   $window_inputs

# Result outputs
# The top captures in the band about 150 um away, about 200 ps with setup.
# 470 ps leaves the tile 392 ps for clock to output, a port buffer and the
# wire from its output register.
set_output_delay {*}$outside -max 470 $result_outputs
set_output_delay {*}$outside -min 0   $result_outputs

# Scan ports
# In shift the specification's 2.5 ns applies. In the other modes scan_in
# reaches no enabled pin, and scan_out is held to the result budget, which
# a chain's last flip-flop meets without an exception.
if {$tile_mode eq "shift"} {
    set_input_delay  {*}$outside -max 2500 $scan_inputs
    set_input_delay  {*}$outside -min 0    $scan_inputs
    set_output_delay {*}$outside -max 2500 $scan_outputs
    set_output_delay {*}$outside -min 0    $scan_outputs
} else {
    set_input_delay  {*}$outside -max 500 $scan_inputs
    set_input_delay  {*}$outside -min 0   $scan_inputs
    set_output_delay {*}$outside -max 470 $scan_outputs
    set_output_delay {*}$outside -min 0   $scan_outputs
}
