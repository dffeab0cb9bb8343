# ======================================================================
#  func.sdc
#  Functional mode constraints of the tile
# ======================================================================

set tile_mode func
set constraint_dir [file dirname [info script]]
source [file join $constraint_dir clocks.sdc]

# Scan enable
# Scan enable is held low outside shift; it also keeps the clock gates'
# test enable off.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraint_dir ports.sdc]
