# ======================================================================
#  modes.sdc
#  Scan enable and test mode, held by mode
# ======================================================================

# Scan enable
# Held at the mode file's scan_enable: 1 in shift, 0 in every other mode.
set_case_analysis $scan_enable [get_ports scan_en]

# Test mode
set test_mode_register [get_cells -hierarchical -filter "ref_name =~ DFF*" u_tap*test_mode*]
set test_mode_pin [get_pins -of_objects $test_mode_register -filter "direction == output"]
set test_mode_level $test_mode
if {[get_name $test_mode_pin] eq "QN"} {
    set test_mode_level [expr {!$test_mode}]
}
# Test mode is the TAP register that the SCAN instruction sets, not a
# port, so its flip-flop's output is held. A flip-flop with only an
# inverted output (QN) holds the complement there.
set_case_analysis $test_mode_level $test_mode_pin
