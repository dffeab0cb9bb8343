# ======================================================================
#  place.tcl
#  Top global placement and placed timing at the slow corner
# ======================================================================

set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/fpr"}]
read_db $top_build/2_pdn.odb
set corner SS
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
set skip_lef 1
source flow/common/libraries.tcl
source flow/top/macros.tcl
read_sdc constraints/fpr/func.sdc

# Port buffers
# Scan enable is left free while cells are placed and repaired, so that
# it gets a buffer at its port and a tree to the tiles and clock gates.
# The case analysis of the mode is restored for the reports.
unset_case_analysis [get_ports scan_en]
buffer_ports

# Global placement
# The top's own cells fill a small part of the channels and the band, so
# the density target keeps them close to the pins that they serve
# instead of spreading them over the whole free area.
global_placement -timing_driven -density 0.60

# Spare groups
# Created on their grid once the logic is spread, and legalized with it
# below. They are dont-touch from here on and fixed after legalization.
source flow/common/spares.tcl
set block [ord::get_db_block]
spare_insert $block [spare_grid_top $block 7]

# Scan chains
# The tile's chain file gives the length of each tile chain, which the
# top segments make up to equal chain lengths.
set tile_chain_report [expr {[info exists ::env(TILE_CHAINS)] ? $::env(TILE_CHAINS) : "build/fpr_tile/reports/scan_chains.rpt"}]
set chain_file $top_build/scan_chains.txt
source flow/top/scan_stitch.tcl

# Electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
file mkdir $top_build/reports
spare_fix $block $top_build/reports/spares_placed.txt

# Lockup latches
# Each latch is legalized beside its tile pin and then fixed there, so
# that the repairs of later stages neither move nor resize it. Left free,
# setup repair pulled the entry latches some 30 um towards the scan_in
# ports.
foreach latch [get_cells scan_lockup_*] {
    [[ord::get_db_block] findInst [get_name $latch]] setPlacementStatus FIRM
}
set_dont_touch [get_cells scan_lockup_*]

# Setup repair
# The legal placement gets one pass of setup repair, because the placer's
# own repair can leave the BIST compare paths, fed by one expect bit for
# all eleven macros, short of the period.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# ----------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

set reports $top_build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/place_hold_ss.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
    > $reports/place_setup_ends.rpt
report_worst_slack -max -digits 1 > $reports/place_worst_setup.rpt
report_wns -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 > $reports/place_tns.rpt
report_worst_slack -min -digits 1 > $reports/place_worst_hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
report_cell_usage -verbose > $reports/place_cells.rpt

write_db $top_build/3_place.odb
write_def $top_build/3_place.def
