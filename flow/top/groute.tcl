# ======================================================================
#  groute.tcl
#  Top global route and repair on its wires
# ======================================================================

set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/fpr"}]
set tile_clock_report [expr {[info exists ::env(TILE_CLOCK)] ? $::env(TILE_CLOCK) : "build/fpr_tile/reports/clock_insertion.rpt"}]
read_db $top_build/4_cts.odb
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
set skip_lef 1
source flow/common/corners.tcl
source flow/top/macros.tcl
set ::clock_tree_built 1
read_sdc constraints/fpr/func.sdc
unset_case_analysis [get_ports scan_en]
set reports $top_build/reports
file mkdir $reports

# Signals use M2 to M7 and stay off the M8 and M9 supply mesh. The clock
# keeps to M4 and up, as when the tree was built.
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Overflow that the router cannot remove stops the stage. The router
# writes its congestion report only when it finds congestion, so an old
# one is removed first.
file delete -force $reports/groute_congestion.rpt
global_route -congestion_report_file $reports/groute_congestion.rpt

# Repair on global-route wires
# Cells that repair adds or resizes are legalized and their nets routed
# again inside one incremental session. The electrical repair is left
# out here: on these wires it buffered some 20,000 nets that run into or
# over the tiles, on edges far sharper than any limit asks, and the
# detours of its buffers cost 2 ns of setup and overflowed the channels.
# The few slew faults left over are taken at detailed routing.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental
check_placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
source flow/top/clock_report.tcl
write_clock_report $reports/groute_clock.rpt "global-route wires"
set_case_analysis 0 [get_ports scan_en]
source flow/top/slack_report.tcl
write_slack_table $reports/groute_timing.rpt "mode func, global-route wires"
foreach corner $corners {
    set name [string tolower $corner]
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/groute_setup_$name.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/groute_hold_$name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
report_design_area > $reports/groute_area.rpt

write_db $top_build/5_1_groute.odb
