# ======================================================================
#  place.tcl
#  Tile placement, scan stitch and placed timing
# ======================================================================

read_db build/fpr_tile/2_pdn.odb
set corner SS
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
set skip_lef 1
source flow/common/libraries.tcl
read_sdc constraints/fpr_tile/func.sdc

# Scan enable is left free while cells are placed and repaired, so that
# its net gets a buffer tree and the scan paths are timed too. The case
# analysis of the mode is restored for the reports.
unset_case_analysis [get_ports scan_en]
set db [ord::get_db]

# Global placement
global_placement -timing_driven -density 0.60

# Spare groups
# Created on their grid once the logic is spread, and legalized with it
# below. They are dont-touch from here on and fixed after legalization.
source flow/common/spares.tcl
set block [ord::get_db_block]
spare_insert $block [spare_grid_tile $block]

# Scan chains
set scan_chains 8
set chain_report build/fpr_tile/reports/scan_chains.rpt
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]
file mkdir build/fpr_tile/reports
source flow/common/scan_stitch.tcl

# Scan input buffers and electrical repair
# Only scan_in is still unbuffered, as it drove nothing before the stitch.
estimate_parasitics -placement
buffer_ports -inputs
repair_design
detailed_placement
check_placement
file mkdir build/fpr_tile/reports
spare_fix $block build/fpr_tile/reports/spares_placed.txt

# Supplies of the cells added since the floorplan
global_connect

# ----------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

set reports build/fpr_tile/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/place_hold_ss.rpt
report_worst_slack -max -digits 1 > $reports/place_worst_setup.rpt
report_wns -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 > $reports/place_tns.rpt
report_worst_slack -min -digits 1 > $reports/place_worst_hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
report_cell_usage -verbose > $reports/place_cells.rpt

# Instances by threshold flavour
set block [ord::get_db_block]
set counts [dict create R 0 L 0 SL 0 other 0]
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
set total [llength [$block getInsts]]
set flavours [open $reports/place_flavours.rpt w]
dict for {flavour count} $counts {
    puts $flavours [format "%-6s %7d %6.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $flavours [format "%-6s %7d" all $total]
close $flavours

write_db build/fpr_tile/3_place.odb
write_def build/fpr_tile/3_place.def
