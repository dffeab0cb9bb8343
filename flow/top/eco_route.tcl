# ======================================================================
#  eco_route.tcl
#  Top metal-only ECO route of the changed nets
# ======================================================================

set corner SS
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
foreach name {ECO_DEF_IN ECO_NETS ECO_DEF_OUT ECO_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "eco_route: $name is not set" }
}
set report_file $::env(ECO_REPORT)
set work [file dirname $report_file]
file mkdir $work
file delete -force $::env(ECO_DEF_OUT) $report_file
set started [clock milliseconds]
proc seconds {since} { return [format %.1f [expr {([clock milliseconds] - $since) / 1000.0}]] }

# This session reads the patched DEF and makes every net but the changed
# ones special, so its own DEF is a scratch copy and never the result.
source flow/common/libraries.tcl
source flow/top/macros.tcl
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

# ----------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------

set channel [open $::env(ECO_NETS)]
set listed {}
foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} continue
    lappend listed $name
}
close $channel
set listed [lsort -unique $listed]
if {![llength $listed]} { error "eco_route: $::env(ECO_NETS) names no net" }

set stale 0
foreach name $listed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_route: listed net $name is not in $::env(ECO_DEF_IN)" }
    if {[$net isSpecial]} { error "eco_route: listed net $name is a special net" }
    set routed($name) $net
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stale
    }
}
if {$stale} { puts "eco_route: $stale listed nets still had wiring, which is removed" }

# ----------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------

# Every other net becomes special, with its wires and vias as special
# wires. The router keeps special wires as they are, while it may push
# any ordinary wire aside to make room, whatever its wire type or
# dont-touch flag. The supply nets are special already.
proc hold_net {net} {
    set swire [odb::dbSWire_create $net ROUTED]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set origin [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
                    [expr {[$shape yMin] - [$origin yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

# Count and weighted coordinate sum of every special wire box, supplies
# included
proc box_weight {box} {
    return [expr {[$box xMin] + 3 * [$box yMin] + 5 * [$box xMax] + 7 * [$box yMax]}]
}
proc held_signature {block} {
    set count 0
    set sum 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                incr count
                incr sum [box_weight $box]
            }
        }
    }
    return [list $count $sum]
}

# A released net loses its special wires and is routed from its pins.
proc release_net {net} {
    global released_signature
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            lappend released_signature 1 [box_weight $box]
        }
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
set released_signature {}

# ECO_REROUTE may name neighbours that are routed anew with the listed
# nets from the start, where the router needs their room.
set rerouted {}
if {[info exists ::env(ECO_REROUTE)]} {
    foreach name $::env(ECO_REROUTE) {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            error "eco_route: ECO_REROUTE names $name, which is no signal net"
        }
        if {[info exists routed($name)]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        set routed($name) $net
        lappend rerouted $name
    }
}

set step [clock milliseconds]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists routed([$net getName])]} continue
    hold_net $net
    incr held
}
set signature [held_signature $block]
set hold_seconds [seconds $step]
puts "eco_route: $held nets held as special wires in $hold_seconds s, [array size routed] nets to route"

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# The layers of the top's own route. The supply mesh on M8 and M9 stays
# out of reach, and vias from M2 reach the M1 pins.
set_routing_layers -signal M2-M7 -clock M4-M7
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7]

# Antennas are cured with metal bridges only, and without timing, since
# a diode or repeater would be a new cell.
lappend route_args -no_timing -bridge_antennas

# Markers of a router report, each as the list of the nets it names
proc read_markers {file} {
    if {![file exists $file]} { error "eco_route: the router wrote no report $file" }
    set channel [open $file]
    set markers {}
    set nets {}
    set started 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*violation type} $line]} {
            if {$started} { lappend markers [lsort -unique $nets] }
            set nets {}
            set started 1
        }
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] { lappend nets $name }
    }
    close $channel
    if {$started} { lappend markers [lsort -unique $nets] }
    return $markers
}

# Boxes of a router report's markers, in database units
proc read_marker_boxes {file dbu} {
    set boxes {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
        }
    }
    close $channel
    return $boxes
}

# Held wires fill the global router's gcells as obstructions, which it
# counts coarsely, so overflow there is noted and the detailed route
# decides. Round 0 routes the listed nets. A round with markers left is
# followed by one that rips up and routes the same nets again with
# another seed, and from round 2 on a held net that shares a marker with
# a routed net is released and routed with them. A marker that names no
# routed net is not the change's, and no reroute clears it.
set rounds {}
for {set round 0} {$round < 4} {incr round} {
    set step [clock milliseconds]
    if {$round > 0} {
        foreach name [array names routed] {
            set wire [$routed($name) getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    file delete -force $work/eco_route_congestion.rpt $work/eco_route_drc.rpt
    global_route -allow_congestion -congestion_report_file $work/eco_route_congestion.rpt
    set overflow [expr {[file exists $work/eco_route_congestion.rpt] ? "yes" : "no"}]
    detailed_route {*}$route_args -or_seed $round -output_drc $work/eco_route_drc.rpt
    set markers [read_markers $work/eco_route_drc.rpt]
    lappend rounds [list $round [array size routed] $overflow [llength $markers] [seconds $step]]
    puts "eco_route: round $round, [array size routed] nets routed, [llength $markers] markers"
    if {![llength $markers]} break

    # A marker between routed nets alone, which seeds do not clear, is
    # given room: held signal nets with wires on M2 or M3 within half a
    # micron of it are released and routed with the rest.
    if {$round >= 0} {
        foreach box [read_marker_boxes $work/eco_route_drc.rpt $dbu] {
            lassign $box left low right high
            set margin [expr {$dbu / 2}]
            set left [expr {$left - $margin}]
            set low [expr {$low - $margin}]
            set right [expr {$right + $margin}]
            set high [expr {$high + $margin}]
            foreach net [$block getNets] {
                if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
                set near 0
                foreach swire [$net getSWires] {
                    foreach wire_box [$swire getWires] {
                        set layer [$wire_box getTechLayer]
                        if {$layer eq "NULL" || [$layer getName] ni {M2 M3 V1 V2}} continue
                        if {[$wire_box xMax] >= $left && [$wire_box xMin] <= $right
                            && [$wire_box yMax] >= $low && [$wire_box yMin] <= $high} {
                            set near 1
                            break
                        }
                    }
                    if {$near} break
                }
                if {!$near} continue
                set name [$net getName]
                release_net $net
                set routed($name) $net
                lappend rerouted $name
                puts "eco_route: held net $name lies within half a micron of a marker and is routed again"
            }
        }
    }
    if {$round >= 1} {
        foreach marker_nets $markers {
            set ours 0
            foreach name $marker_nets {
                if {[info exists routed($name)]} { set ours 1 }
            }
            if {!$ours} continue
            foreach name $marker_nets {
                if {[info exists routed($name)]} continue
                set net [$block findNet $name]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                release_net $net
                set routed($name) $net
                lappend rerouted $name
                puts "eco_route: held net $name shares a marker with a routed net and is routed again"
            }
        }
    }
}

# ----------------------------------------------------------------------
# Checks in the scratch session
# ----------------------------------------------------------------------

set wiring_faults [check_wiring]
set antenna_violations [check_antennas -report_file $work/eco_route_antennas.rpt]
file delete -force $work/eco_route_check.rpt
detailed_route -check_only -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $work/eco_route_check.rpt
set check_markers [llength [read_markers $work/eco_route_check.rpt]]
set cells_after [llength [$block getInsts]]

# The router must leave every special wire where it was. Released nets'
# wires are counted back in for the comparison.
lassign [held_signature $block] held_count held_sum
foreach {count sum} $released_signature {
    incr held_count $count
    incr held_sum $sum
}
set held_kept [expr {$held_count == [lindex $signature 0] && $held_sum == [lindex $signature 1]}]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set route_markers [llength $markers]
set failures {}
if {$route_markers != 0} { lappend failures "the router leaves $route_markers markers" }
if {$check_markers != 0} { lappend failures "the router's check finds $check_markers markers" }
if {$wiring_faults != 0} { lappend failures "check_wiring finds $wiring_faults faults" }
if {$antenna_violations != 0} { lappend failures "check_antennas finds $antenna_violations violations" }
if {$cells_after != $cells_before} { lappend failures "the cell count went from $cells_before to $cells_after" }
if {!$held_kept} { lappend failures "the special wires changed in the route" }

set names [lsort [array names routed]]
set record [open $report_file w]
puts $record "ECO route of fpr"
puts $record ""
puts $record [format "%-30s %s" "Patched DEF" $::env(ECO_DEF_IN)]
puts $record [format "%-30s %s" "Net list" $::env(ECO_NETS)]
puts $record [format "%-30s %d" "Nets listed" [llength $listed]]
puts $record [format "%-30s %d" "Listed nets with old wiring" $stale]
puts $record [format "%-30s %d" "Nets held as special wires" $held]
puts $record [format "%-30s %s" "Routing layers" "M2 to M7 (clock M4 to M7), vias down to M1 pins"]
puts $record [format "%-30s %d" "Threads" [ord::thread_count]]
puts $record ""
puts $record [format "%-6s %-12s %-16s %-11s %s" Round "Nets routed" "Global overflow" Violations Seconds]
foreach entry $rounds {
    puts $record [format "%-6s %-12s %-16s %-11s %s" {*}$entry]
}
puts $record ""
puts $record [format "%-24s %-6s %s" "Net" Pins "Wire (um)"]
foreach name $names {
    set net $routed($name)
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
    puts $record [format "%-24s %-6d %.2f" $name [llength [$net getITerms]] $length]
}
puts $record ""
set beyond [expr {[llength $rerouted] ? [join $rerouted {, }] : "none"}]
puts $record [format "%-30s %s" "Nets rerouted beyond the list" $beyond]
puts $record [format "%-30s %d" "Router markers at the end" $route_markers]
puts $record [format "%-30s %d" "Router check markers" $check_markers]
puts $record [format "%-30s %d" "Wiring faults" $wiring_faults]
puts $record [format "%-30s %d" "Antenna violations" $antenna_violations]
puts $record [format "%-30s %d / %d" "Cells before / after" $cells_before $cells_after]
puts $record [format "%-30s %s" "Special wires kept" [expr {$held_kept ? "yes, [lindex $signature 0] boxes" : "NO"}]]
puts $record [format "%-30s %d" "Final violation count" $check_markers]

if {[llength $failures]} {
    puts $record [format "%-30s %s" "Result" "FAIL: [join $failures {; }]"]
    close $record
    error "eco_route: [join $failures {; }]"
}

# ----------------------------------------------------------------------
# Splice into the patched DEF
# ----------------------------------------------------------------------

# The scratch DEF carries the held nets as special nets, so only the
# routed nets' wiring is taken from it; every other line of the result
# is the patched DEF's.
set step [clock milliseconds]
write_def $work/eco_route_scratch.def
set channel [open $work/eco_route_nets.txt w]
puts $channel [join $names \n]
close $channel
set failed [catch {exec python3 eco/splice_def.py --patched $::env(ECO_DEF_IN) --scratch $work/eco_route_scratch.def \
                       --nets $work/eco_route_nets.txt --out $::env(ECO_DEF_OUT) 2>@1} splice]
puts $splice
puts $record ""
puts $record $splice
puts $record [format "%-30s %s" "Routed nets" $work/eco_route_nets.txt]
puts $record [format "%-30s %s" "Splice seconds" [seconds $step]]
if {$failed} {
    puts $record [format "%-30s %s" "Result" "FAIL: the splice stopped"]
    close $record
    file delete -force $::env(ECO_DEF_OUT)
    error "eco_route: the splice stopped: $splice"
}
puts $record [format "%-30s %s" "Stage seconds" [seconds $started]]
puts $record [format "%-30s %s" "Result" PASS]
close $record
puts "eco_route: [llength $names] nets routed, 0 violations, $::env(ECO_DEF_OUT) written in [seconds $started] s"
