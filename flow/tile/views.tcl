# ======================================================================
#  views.tcl
#  Abstract and timing view of the routed tile
# ======================================================================

# One corner a session: with several loaded, every view would take the
# slow corner's clock to output.
read_db build/fpr_tile/final.odb
set corner $::env(CORNER)
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
set skip_lef 1
source flow/common/libraries.tcl

# The view is written without the drivers of the SDC, which the top
# would otherwise count twice. Scan enable is left free, so that the view
# holds the scan arcs for shift as well as the functional ones.
set ::sdc_without_drivers 1
set ::clock_tree_built 1
read_sdc constraints/fpr_tile/func.sdc
unset_case_analysis [get_ports scan_en]
read_spef build/fpr_tile/final.spef

file mkdir build/fpr_tile/views
set corner_name [string tolower $corner]
write_timing_model -library_name fpr_tile_$corner_name build/fpr_tile/views/fpr_tile_$corner_name.lib
if {$corner eq "SS"} {
    write_abstract_lef build/fpr_tile/views/fpr_tile.lef
}

# Timing at this corner
set_case_analysis 0 [get_ports scan_en]
set reports build/fpr_tile/reports
report_worst_slack -max -digits 1 > $reports/views_${corner_name}_setup.rpt
report_worst_slack -min -digits 1 > $reports/views_${corner_name}_hold.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $reports/views_${corner_name}_hold.rpt
