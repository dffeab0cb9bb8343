# ======================================================================
#  repair.tcl
#  Repair of the ECO's own cells after the route
# ======================================================================

set eco_build $::env(ECO_BUILD)
read_db $eco_build/5_route.odb
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
set skip_lef 1
source flow/common/corners.tcl
source flow/top/macros.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1
set scenes [define_mode_scenes {func shift capture mbist} constraints/fpr]
set reports $eco_build/reports
set block [ord::get_db_block]
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7]

# ----------------------------------------------------------------------
# Findings on the patched layout
# ----------------------------------------------------------------------

extract_wires $eco_build/eco.spef
set before [eco_findings $scenes $reports/eco_drc_before.rpt $route_args]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.rpt

set report [open $reports/eco.rpt w]
write_findings $report "Repair of the functional ECO, $eco_build/5_route.odb, extracted wires, slack in ps" \
    $scenes $before

# Hold is repaired to 12 ps, because the sign-off has read hold at FF
# up to 4.5 ps worse than this extraction and the bar is 6 ps.
set hold_margin 12
set hold_short 0
dict for {scene mode_corner} $scenes {
    if {[lindex [dict get $before timing $scene] 3] < $hold_margin} { set hold_short 1 }
}

if {[dict get $before count] == 0 && !$hold_short} {
    puts $report "No violation: nothing changed, $eco_build/5_eco.odb is a copy of $eco_build/5_route.odb."
    close $report
    file copy -force $eco_build/5_route.odb $eco_build/5_eco.odb
    file mtime $eco_build/5_eco.odb [clock seconds]
    puts "repair: no violation, the patched database passes unchanged"
    exit
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Cells of the start are held, and so are its nets, but for those that
# reach a pin of the ECO's cells: a hold buffer in front of a new scan
# input splits such a net at the new pin. The clock tree stays as built.
set owned [dict create]
set channel [open $eco_build/eco/owned.txt]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(cell|net) (.+)$} $line -> kind name]} { dict set owned $kind $name 1 }
}
close $channel
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $owned cell [$inst getName]]} continue
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach net [$block getNets] {
    if {[dict exists $owned net [$net getName]]} continue
    set touched 0
    foreach iterm [$net getITerms] {
        if {[dict exists $owned cell [[$iterm getInst] getName]]} { set touched 1; break }
    }
    if {!$touched} { $net setDoNotTouch 1 }
}
set clock_tree [hold_clock_tree $block]
set cells_before [cell_snapshot $block]

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
if {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0} {
    repair_design
}
repair_timing -setup -setup_margin 5 -sequence {size vt_swap buffer}
repair_timing -hold -hold_margin $hold_margin
foreach inst $locked { $inst setPlacementStatus PLACED }
legalize_changed $block $cells_before
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
lassign [cell_changes $block $cells_before] changes changed_nets

foreach change $changes {
    lassign $change kind name
    if {$kind in {resized moved removed} && ![dict exists $owned cell $name]} {
        error "repair: $kind $name, a cell of the start"
    }
}

set rerouted [destroy_wires $block $changed_nets]
global_route -end_incremental
for {set call 1} {$call <= 3} {incr call} {
    detailed_route {*}$route_args -output_drc $reports/eco_route_drc.rpt
    set markers 0
    if {[file exists $reports/eco_route_drc.rpt]} {
        set markers [regexp -all -line {^\s*violation type} [read [open $reports/eco_route_drc.rpt]]]
    }
    if {!$markers} break
}

# ----------------------------------------------------------------------
# Findings after the repair
# ----------------------------------------------------------------------

extract_wires $eco_build/eco.spef
set after [eco_findings $scenes $reports/eco_drc_after.rpt $route_args]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_after.rpt

write_changes $report $changes $rerouted
write_findings $report "After the repair" $scenes $after
close $report
puts "repair: [llength $changes] cells changed, [llength $rerouted] nets rerouted,\
      [dict get $before count] violations before and [dict get $after count] after"

write_db $eco_build/5_eco.odb
