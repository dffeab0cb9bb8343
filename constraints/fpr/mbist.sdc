# ======================================================================
#  mbist.sdc
#  Memory BIST constraints of the resolver
# ======================================================================

set top_mode mbist
set constraint_dir [file dirname [info script]]
source [file join $constraint_dir clocks.sdc]

# Mode
# The BIST runs at the core clock from the MBIST instruction, with scan
# enable and test mode low and the BIST owning the macros.
set scan_enable 0
set test_mode   0
source [file join $constraint_dir modes.sdc]

source [file join $constraint_dir ports.sdc]
