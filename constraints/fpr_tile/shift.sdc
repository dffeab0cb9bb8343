# ======================================================================
#  shift.sdc
#  Scan shift constraints of the tile
# ======================================================================

set tile_mode shift
set constraint_dir [file dirname [info script]]
source [file join $constraint_dir clocks.sdc]

# Scan enable
# Scan enable is held high for the whole shift; every flip-flop takes
# its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraint_dir ports.sdc]
