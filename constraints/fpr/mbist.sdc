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

# BIST ownership
# A BIST run holds u_mbist.bist_active high, which selects the BIST side
# of every macro's port multiplexers, so this mode times the BIST's own
# paths into the macros and leaves the core's out. The register's own
# edges at the start and end of a run are timed in func, which leaves it
# free. A flip-flop with only an inverted output (QN) holds the complement.
set bist_active_register [get_cells -hierarchical -filter "ref_name =~ *DF*" u_mbist*bist_active*]
set bist_active_pin [get_pins -of_objects $bist_active_register -filter "direction == output"]
set bist_active_level 1
if {[get_name $bist_active_pin] eq "QN"} {
    set bist_active_level 0
}
set_case_analysis $bist_active_level $bist_active_pin
