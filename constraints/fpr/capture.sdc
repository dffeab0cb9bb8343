# ======================================================================
#  capture.sdc
#  At-speed capture constraints of the resolver
# ======================================================================

set top_mode capture
set constraint_dir [file dirname [info script]]
source [file join $constraint_dir clocks.sdc]

# Mode
# Capture pulses run under the SCAN instruction with scan enable low, so
# the core reset follows rst_n through the bypass.
set scan_enable 0
set test_mode   1
source [file join $constraint_dir modes.sdc]

source [file join $constraint_dir ports.sdc]
