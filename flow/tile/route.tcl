# ======================================================================
#  route.tcl
#  Tile global and detailed routing, repair on extracted wires
# ======================================================================

read_db build/fpr_tile/4_cts.odb
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/fpr_tile/func.sdc
unset_case_analysis [get_ports scan_en]
set reports build/fpr_tile/reports
file mkdir $reports

# Signals use M2 to M6, beside the M6 supply straps. Clock trunks
# keep to M5 and M6, as when the tree was built.
set_routing_layers -signal M2-M6 -clock M5-M6

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

global_route -congestion_report_file $reports/route_congestion.rpt

# Repair on global-route wires
# Cells that repair adds or resizes are legalized and their nets routed
# again inside one incremental session.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental
check_placement

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $reports/route_drc.rpt

# Repair on extracted wires
# Each round extracts, repairs setup and hold and routes the changed nets
# again, and a round that makes timing worse is taken back.
repair_routed_timing -setup_margin 5 -hold_margin 6 \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/route_drc.rpt]

write_db build/fpr_tile/5_route.odb
