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
# Pin keep-outs
# ----------------------------------------------------------------------

# The top's wire ends on each edge pin, and the end-of-line rules reach
# 0.048 um beyond the pin's end and onto the next tracks, where the top
# sees any tile metal as an obstruction. Every track of the pin's layer is
# therefore blocked to 0.288 um from the pin edges, and a pin's own track
# from 0.05 um beyond the pin, so that the pin's own net leaves it by a via
# inside the pin. Each blockage is one wire wide, because a wider one would
# take the wide-metal spacing (0.072 um) against the pins. The strip lies
# outside the core, and finish.tcl removes the blockages.
set keepout_depth 0.288
set keepout_end   0.05

# Blocks the tracks of one layer along one edge. Each pin is {track depth}
# in database units: the centre across the edge and the depth into the die.
proc block_pin_edge {edge layer pins} {
    global keepout_depth keepout_end
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid  [$block findTrackGrid $tech_layer]
    set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set half  [expr {[$tech_layer getWidth] / 2}]
    set depth [expr {round($keepout_depth * $dbu)}]
    set end   [expr {round($keepout_end * $dbu)}]

    set pin_depths [dict create]
    foreach pin $pins {
        lassign $pin track pin_depth
        if {$track ni $tracks} {
            error "route: a $layer pin on the $edge edge at [expr {double($track) / $dbu}] um is off its track"
        }
        dict set pin_depths $track $pin_depth
    }
    foreach track $tracks {
        set near [expr {[dict exists $pin_depths $track] ? [dict get $pin_depths $track] + $end : 0}]
        set from [expr {$track - $half}]
        set to   [expr {$track + $half}]
        switch $edge {
            west    { set box [list $near $from $depth $to] }
            east    { set box [list [expr {[$die xMax] - $depth}] $from [expr {[$die xMax] - $near}] $to] }
            south   { set box [list $from $near $to $depth] }
            default { error "route: no keep-out for pins on the $edge edge" }
        }
        odb::dbObstruction_create $block $tech_layer {*}$box
    }
    puts "pin keep-outs: $edge edge, $layer, [llength $pins] pins, [llength $tracks] tracks blocked"
}

# Signal pins by edge and layer
set block [ord::get_db_block]
set die [$block getDieArea]
set edge_pins [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set across [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] == [$die xMin]} {
                dict lappend edge_pins [list west $layer] [list $across [$box dx]]
            } elseif {[$box xMax] == [$die xMax]} {
                dict lappend edge_pins [list east $layer] [list $across [$box dx]]
            } elseif {[$box yMin] == [$die yMin]} {
                dict lappend edge_pins [list south $layer] [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box dy]]
            } else {
                error "route: pin [$bterm getName] lies on no west, east or south edge"
            }
        }
    }
}
dict for {key pins} $edge_pins {
    block_pin_edge {*}$key $pins
}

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
