# ======================================================================
#  func.sdc
#  Functional mode constraints of the resolver
# ======================================================================

set top_mode func
set constraint_dir [file dirname [info script]]
source [file join $constraint_dir clocks.sdc]

# Mode
# Functional mode holds scan enable and test mode low.
set scan_enable 0
set test_mode   0
source [file join $constraint_dir modes.sdc]

source [file join $constraint_dir ports.sdc]
