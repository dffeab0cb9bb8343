# ======================================================================
#  shift.sdc
#  Scan shift constraints of the resolver
# ======================================================================

set top_mode shift
set constraint_dir [file dirname [info script]]
source [file join $constraint_dir clocks.sdc]

# Mode
# Shift runs with the SCAN instruction set and scan enable high, so every
# flip-flop takes its scan input and every clock gate is open.
set scan_enable 1
set test_mode   1
source [file join $constraint_dir modes.sdc]

source [file join $constraint_dir ports.sdc]
