# ======================================================================
#  eco.tcl
#  Tile repair of the routed layout in every mode
# ======================================================================

set tile_build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/fpr_tile"}]
read_db $tile_build/5_route.odb
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
source flow/common/corners.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1
set scenes [define_mode_scenes {func shift capture} constraints/fpr_tile]
set reports $tile_build/reports
file mkdir $reports
set block [ord::get_db_block]
set route_args [list -bottom_routing_layer M2 -top_routing_layer M6]

# ----------------------------------------------------------------------
# Findings on the routed layout
# ----------------------------------------------------------------------

extract_wires $tile_build/eco.spef
set before [eco_findings $scenes $reports/eco_drc_before.rpt $route_args]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.rpt

set report [open $reports/eco.rpt w]
write_findings $report "ECO of fpr_tile, $tile_build/5_route.odb, extracted wires, slack in ps" $scenes $before

# A clean layout is passed on as it stands, byte for byte. The copy
# takes the time of the copy, so that make sees the stage done.
if {[dict get $before count] == 0} {
    puts $report "No violation: nothing changed, $tile_build/5_eco.odb is a copy of $tile_build/5_route.odb."
    close $report
    file copy -force $tile_build/5_route.odb $tile_build/5_eco.odb
    file mtime $tile_build/5_eco.odb [clock seconds]
    puts "eco: no violation, the routed database passes unchanged"
    exit
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set_routing_layers -signal M2-M6 -clock M5-M6
set clock_tree [hold_clock_tree $block]
set cells_before [cell_snapshot $block]

# Sizing and buffering only, with the cells held in place; only the
# changed cells are legalized afterwards.
global_route -start_incremental
if {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0} {
    repair_design
}
repair_timing -setup -setup_margin 5 -sequence {size vt_swap buffer}
repair_timing -hold -hold_margin 6 -hold_missed_only
legalize_changed $block $cells_before
foreach object $clock_tree { $object setDoNotTouch 0 }
lassign [cell_changes $block $cells_before] changes changed_nets

# Changed nets and those at the router's markers are routed anew.
set rerouted [destroy_wires $block [lsort -unique [concat $changed_nets [dict get $before marker_nets]]]]
global_route -end_incremental
detailed_route {*}$route_args -output_drc $reports/eco_route_drc.rpt

# ----------------------------------------------------------------------
# Findings after the repair
# ----------------------------------------------------------------------

extract_wires $tile_build/eco.spef
set after [eco_findings $scenes $reports/eco_drc_after.rpt $route_args]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_after.rpt

write_changes $report $changes $rerouted
write_findings $report "After the ECO" $scenes $after
close $report
puts "eco: [llength $changes] cells changed, [llength $rerouted] nets rerouted,\
      [dict get $before count] violations before and [dict get $after count] after"

write_db $tile_build/5_eco.odb
