# ======================================================================
#  capture.sdc
#  At-speed capture constraints of the tile
# ======================================================================

set tile_mode capture
set constraint_dir [file dirname [info script]]
source [file join $constraint_dir clocks.sdc]

# Scan enable
# Capture pulses run with scan enable low, as in functional mode.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraint_dir ports.sdc]
