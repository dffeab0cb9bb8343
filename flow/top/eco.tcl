# ======================================================================
#  eco.tcl
#  Top repair of the routed layout in every mode
# ======================================================================

set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/fpr"}]
read_db $top_build/5_route.odb
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
set skip_lef 1
source flow/common/corners.tcl
source flow/top/macros.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1

# Port budgets with margin for flat timing
# Flat timing across both levels counts the port budgets from the mean
# clock arrival over the tiles' registers as well, and there an output's
# setup read up to 26 ps and an input's hold up to 11 ps tighter than at
# the top alone. The ECO therefore times the ports against budgets
# tightened by 30 ps for setup and 18 ps for hold (the 11 ps, the
# specification's 6 ps at FF and 1 ps), added to each mode's own
# constraints.
set port_setup_margin 30
set port_hold_margin  18
file mkdir $top_build/eco_sdc
foreach mode {func shift capture mbist} {
    set file [open $top_build/eco_sdc/$mode.sdc w]
    puts $file "source constraints/fpr/$mode.sdc"
    puts $file "set_output_delay {*}\$outside -max [expr {445 + $port_setup_margin}] -add_delay \$host_outputs"
    puts $file "set_input_delay {*}\$outside -min -$port_hold_margin -add_delay \$host_inputs"
    puts $file "set_input_delay {*}\$outside -min -$port_hold_margin -add_delay \$scan_inputs"
    if {$mode ne "shift"} {
        puts $file "set_output_delay {*}\$outside -max [expr {445 + $port_setup_margin}] -add_delay \$scan_outputs"
    }
    close $file
}
set scenes [define_mode_scenes {func shift capture mbist} $top_build/eco_sdc]

# The specification asks for 10 ps of setup at SS beyond the latches, so
# a slack under 12 ps counts as a finding here, 2 ps for the sign-off's
# own extraction.
set eco_setup_target 12
set reports $top_build/reports
file mkdir $reports
set block [ord::get_db_block]
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7]

# ----------------------------------------------------------------------
# Entry lockup latches in LVT
# ----------------------------------------------------------------------

# A chain from the scan ports on the south edge to a north tile reaches
# its entry latch up to 200 ps into the latch's open half cycle, and the
# latch's D to Q then counts straight into the tile's scan input, which
# repair cannot reach through the borrowing latch. The LVT latch has the
# same footprint and pins, so the swap needs no placement or routing, and
# it gains 13 ps on that path.
set latch_lvt [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set latches_swapped 0
foreach inst [$block getInsts] {
    if {![string match scan_lockup_in_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne "DLLx1_ASAP7_75t_R"} continue
    $inst setDoNotTouch 0
    $inst swapMaster $latch_lvt
    $inst setDoNotTouch 1
    incr latches_swapped
}
puts "eco: $latches_swapped entry lockup latches swapped to DLLx1_ASAP7_75t_L"

# ----------------------------------------------------------------------
# Findings on the routed layout
# ----------------------------------------------------------------------

extract_wires $top_build/eco.spef
set before [eco_findings $scenes $reports/eco_drc_before.rpt $route_args]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.rpt

set report [open $reports/eco.rpt w]
write_findings $report "ECO of fpr, $top_build/5_route.odb, extracted wires, slack in ps" $scenes $before

puts $report "Entry lockup latches swapped to DLLx1_ASAP7_75t_L before the findings: $latches_swapped"
puts $report ""

# A clean layout is passed on with only the latch swap.
if {[dict get $before count] == 0} {
    puts $report "No violation: nothing else changed."
    close $report
    write_db $top_build/5_eco.odb
    puts "eco: no violation, the routed database passes with the latch swap only"
    exit
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The tiles and SRAMs are blocks, which no repair resizes, and the tree
# is held as built.
set_routing_layers -signal M2-M7 -clock M4-M7
set clock_tree [hold_clock_tree $block]
set cells_before [cell_snapshot $block]

# Sizing and buffering only, with the cells held in place; only the
# changed cells are legalized afterwards. Unchanged nets keep their
# extracted wires here, so hold needs less margin than the 15 ps of the
# routing stage. The sign-off command read hold at FF 4.5 ps worse than
# this extraction, and 8 ps covers that.
global_route -start_incremental
if {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0} {
    repair_design
}
repair_timing -setup -setup_margin [expr {$eco_setup_target + 5}] -sequence {size vt_swap buffer}
repair_timing -hold -hold_margin 8 -hold_missed_only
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

extract_wires $top_build/eco.spef
set after [eco_findings $scenes $reports/eco_drc_after.rpt $route_args]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_after.rpt

write_changes $report $changes $rerouted
write_findings $report "After the ECO" $scenes $after
close $report
puts "eco: [llength $changes] cells changed, [llength $rerouted] nets rerouted,\
      [dict get $before count] violations before and [dict get $after count] after"

write_db $top_build/5_eco.odb
