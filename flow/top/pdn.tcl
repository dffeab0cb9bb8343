# ======================================================================
#  pdn.tcl
#  Top power grid from M1 rails to the M9 bump mesh
# ======================================================================

set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/fpr"}]
read_db $top_build/1_floorplan.odb
source flow/top/bumps.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# Rails on M1 and M2 as in the kit's own grid, then M7 straps over the
# whole die, tiles and band alike, and the M8 and M9 mesh under the
# bumps. The M9 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 0.5
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [mesh_offset $die_width]

# Vias
# The deck wants 45 nm between V6 cuts where pdngen's arrays leave 34,
# and wider gaps between V8 cuts than the default arrays give, so those
# cut pitches are set. The rails reach M7 through stacked vias.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------

# Each tile's grid ends in M6 straps, its supply pins. The core's M7
# straps cross them, and vias land on them wherever they cross.
define_pdn_grid -name tiles -macro -cells fpr_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------

# The macros have their supply pins on M4 only. M5 straps cross them and
# M6 straps join those to the core's M7; the M7 pitch of 5.4 um puts
# straps of both nets over every macro.
#
# The value store's four macros and the previous-value store stand side by
# side in the band and draw 5 mW each, 25 mW in 77 by 28 um, where the
# top's worst drop lay (u_values.u_ram_3, runs/R018). Over them the M6
# straps are 0.576 um wide, twice the 0.288 um of the program macros: at
# 0.288 um the M6 straps and the M6 to M7 cuts were 1.5 of its 12.5 mV.
# The deck allows M6 no wider than 0.64 um (M6.W.2).
# Over the program macros M6 carries the read and write buses east and
# west, so their straps stay narrow.
define_pdn_grid -name program_srams -macro -cells {fakeram7_64x256} -voltage_domains CORE
add_pdn_stripe -grid program_srams -layer M5 -width 0.216 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid program_srams -layer M6 -width 0.288 -pitch 2.16 -offset 1.08
add_pdn_connect -grid program_srams -layers {M4 M5}
add_pdn_connect -grid program_srams -layers {M5 M6}
add_pdn_connect -grid program_srams -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name value_srams -macro -cells {fakeregfile_64x64 fakeram7_128x64} -voltage_domains CORE
add_pdn_stripe -grid value_srams -layer M5 -width 0.216 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid value_srams -layer M6 -width 0.576 -pitch 2.16 -offset 1.08
add_pdn_connect -grid value_srams -layers {M4 M5}
add_pdn_connect -grid value_srams -layers {M5 M6}
add_pdn_connect -grid value_srams -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $top_build/2_pdn.odb
write_def $top_build/2_pdn.def
