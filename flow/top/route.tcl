# ======================================================================
#  route.tcl
#  Top detailed route and repair on extracted wires
# ======================================================================

set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/fpr"}]
read_db $top_build/5_1_groute.odb
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
set skip_lef 1
source flow/common/corners.tcl
source flow/top/macros.tcl
set ::clock_tree_built 1
read_sdc constraints/fpr/func.sdc
unset_case_analysis [get_ports scan_en]
set reports $top_build/reports
file mkdir $reports

# Detailed route
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt]
detailed_route {*}$route_args

# Repair on extracted wires
# Each round extracts, repairs setup and hold and routes the changed nets
# again, and a round that makes timing worse is taken back. The
# electrical repair runs in the rounds where extracted wires break a slew
# or load limit, as where the router takes a net round a crowded strip. On
# global-route wires it is left out, for the reason given there. The
# repair prices most nets quickly, and a full extraction read hold at the
# fast corner up to 15 ps worse than it did, hence the margin.
repair_routed_timing -setup_margin 5 -hold_margin 15 -route_args $route_args

# ----------------------------------------------------------------------
# Markers at macro pins
# ----------------------------------------------------------------------

# The tile's abstract covers the column of its edge pins with one M4
# obstruction. Where the router enters such a pin along M4, the checker
# can flag the wire against that obstruction although the router counts
# none. Such a net is routed again with its pin's layer closed in front
# of the pin for that route, so that the wire lands on the pin from above.
proc check_markers {file} {
    global route_args
    detailed_route -check_only {*}[lreplace $route_args end end $file]
    if {![file exists $file]} { return {} }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return [regexp -all -inline {srcs: [^\n]*\n\s*bbox = \([^\n]*} $text]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {int(0.8 * $dbu)}]
for {set round 0} {$round < 3} {incr round} {
    set markers [check_markers $reports/route_check.rpt]
    if {![llength $markers]} break
    set closures {}
    set nets {}
    foreach marker $markers {
        if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $marker -> x0 y0 x1 y1]} continue
        foreach {all name} [regexp -all -inline {net:(\S+)} $marker] {
            set net [$block findNet $name]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set macro [$iterm getInst]
                if {![[$macro getMaster] isBlock]} continue
                set pin [$iterm getBBox]
                if {[$pin xMax] < $x0 * $dbu - $dbu || [$pin xMin] > $x1 * $dbu + $dbu ||
                    [$pin yMax] < $y0 * $dbu - $dbu || [$pin yMin] > $y1 * $dbu + $dbu} continue
                set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
                set body [$macro getBBox]
                set pad [expr {[$pin dy] < [$pin dx] ? [$pin dy] : [$pin dx]}]
                if {[$pin xMin] <= [$body xMin]} {
                    set box [list [expr {[$pin xMin] - $reach}] [expr {[$pin yMin] - $pad}] [expr {[$pin xMin] - 10}] [expr {[$pin yMax] + $pad}]]
                } elseif {[$pin xMax] >= [$body xMax]} {
                    set box [list [expr {[$pin xMax] + 10}] [expr {[$pin yMin] - $pad}] [expr {[$pin xMax] + $reach}] [expr {[$pin yMax] + $pad}]]
                } elseif {[$pin yMin] <= [$body yMin]} {
                    set box [list [expr {[$pin xMin] - $pad}] [expr {[$pin yMin] - $reach}] [expr {[$pin xMax] + $pad}] [expr {[$pin yMin] - 10}]]
                } else {
                    set box [list [expr {[$pin xMin] - $pad}] [expr {[$pin yMax] + 10}] [expr {[$pin xMax] + $pad}] [expr {[$pin yMax] + $reach}]]
                }
                lappend closures [odb::dbObstruction_create $block $layer {*}$box]
                dict set nets $name $net
            }
        }
    }
    if {![dict size $nets]} break
    puts "route: [llength $markers] markers, [dict size $nets] nets routed again at macro pins"
    dict for {name net} $nets { odb::dbWire_destroy [$net getWire] }
    detailed_route {*}$route_args
    foreach closure $closures { odb::dbObstruction_destroy $closure }
}
set markers [check_markers $reports/route_check.rpt]
puts "route: [llength $markers] markers left by the router's check"

write_db $top_build/5_route.odb
