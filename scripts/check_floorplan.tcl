# ======================================================================
#  check_floorplan.tcl
#  Floorplan and scan targets of the placed tile
# ======================================================================

# Reads the placed tile named by CHECK_PLACED (.odb, or .def with the
# kit's LEF), the floorplan's DEF named by CHECK_FLOORPLAN and the layout
# scripts in CHECK_FLOW. Prints PASS or FAIL for each target and exits 1
# on any failure, or when an item cannot be judged.
set placed $::env(CHECK_PLACED)
set floorplan $::env(CHECK_FLOORPLAN)
if {[file extension $placed] eq ".def"} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_def $placed
} else {
    read_db $placed
}

# Targets
set utilization_target    52.0
set utilization_tolerance 0.5
set aspect_target         2.0
set aspect_tolerance      0.001
set top_routing_layer     M6
set tap_reach             30.0
set chain_count           8
set slvt_limit            25.0

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc verdict {item pass text} {
    global failures
    if {!$pass} { incr failures }
    puts [format "%-4s %-20s %s" [expr {$pass ? "PASS" : "FAIL"}] $item $text]
}
proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------
# Die and utilization
# ----------------------------------------------------------------------

# The die is sized for 52% with the scan netlist, its port buffers and
# taps, which the floorplan's DEF holds. Sites come in steps of 0.054 um,
# which move utilization by about 0.2 point, so the sizing lands within
# half a point. Placement then adds the fan-out trees that synthesis
# leaves to layout; that growth is reported, not judged.
proc def_utilization {file} {
    set db [ord::get_db]
    if {[catch {open $file} channel]} { return {} }
    set text [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} { return {} }
    set core_area 0.0
    foreach {line site count step} [regexp -all -inline {\nROW \S+ (\S+) \S+ \S+ \S+ DO (\d+) BY 1 STEP (\d+) 0} $text] {
        set height ""
        foreach lib [$db getLibs] {
            set found_site [$lib findSite $site]
            if {$found_site ne "NULL"} { set height [$found_site getHeight] }
        }
        if {$height eq ""} { return {} }
        set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) / $units}]
        set core_area [expr {$core_area + double($count) * $step * $scale * $height}]
    }
    if {![regexp {\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS} $text -> count body]} { return {} }
    set cell_area 0.0
    set found 0
    foreach {line name} [regexp -all -inline {\n\s*- \S+ (\S+)} $body] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { return {} }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        incr found
    }
    if {$found != $count || $core_area == 0} { return {} }
    return [list $found [expr {100 * $cell_area / $core_area}]]
}
set sizing [def_utilization $floorplan]
if {[llength $sizing]} {
    lassign $sizing sized_cells sized
    verdict utilization [expr {abs($sized - $utilization_target) <= $utilization_tolerance}] \
        [format "%.2f%% at the floorplan, %d cells and taps (target %.0f +/- %.1f points)" \
             $sized $sized_cells $utilization_target $utilization_tolerance]
} else {
    verdict utilization 0 "floorplan DEF $floorplan unreadable or incomplete"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed_utilization [expr {100 * $cell_area / $core_area}]
verdict placement [expr {$unplaced == 0}] \
    [format "%d cells unplaced; %.2f%% utilization once placed, of which placement repair added %.2f points" \
         $unplaced $placed_utilization [expr {[llength $sizing] ? $placed_utilization - $sized : 0}]]

set aspect [expr {double([$die dy]) / [$die dx]}]
verdict aspect_ratio [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
    [format "die %.3f x %.3f um, height over width %.4f" [microns [$die dx]] [microns [$die dy]] $aspect]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Side and position of a port's first pin shape: {side centre layer}
proc pin_place {bterm} {
    global die
    set pins [$bterm getBPins]
    if {![llength $pins]} { return {} }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
        return [list west [expr {([$box yMin] + [$box yMax]) / 2}] $layer]
    } elseif {[$box xMax] >= [$die xMax]} {
        return [list east [expr {([$box yMin] + [$box yMax]) / 2}] $layer]
    } elseif {[$box yMin] <= [$die yMin]} {
        return [list south [expr {([$box xMin] + [$box xMax]) / 2}] $layer]
    } elseif {[$box yMax] >= [$die yMax]} {
        return [list north [expr {([$box xMin] + [$box xMax]) / 2}] $layer]
    }
    return [list inside 0 $layer]
}

set wrong {}
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set high_pins {}
set window_top 0
set config_bottom ""
set window_order {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set kind [$bterm getSigType]
    set place [pin_place $bterm]
    if {$kind in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $top_routing_layer} { lappend high_pins $name }
            }
        }
        continue
    }
    if {![llength $place]} {
        lappend wrong "$name:unplaced"
        continue
    }
    lassign $place side position layer
    switch -glob $name {
        win_* - cfg_* { set expected west }
        res_*         { set expected east }
        clk - rst_n - scan_* - tile_index* { set expected south }
        default       { set expected none }
    }
    if {$side ne $expected} { lappend wrong "$name:$side" }
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} { lappend high_pins $name }
    if {[regexp {^win_data\[(\d+)\]$} $name -> bit]} { lappend window_order [list $bit $position] }
    if {[string match win_* $name]} { set window_top [expr {max($window_top, $position)}] }
    if {[string match cfg_* $name]} {
        set config_bottom [expr {$config_bottom eq "" ? $position : min($config_bottom, $position)}]
    }
}
verdict pin_sides [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? "off their edge: [lrange $wrong 0 9]" : "win_*, cfg_* west; res_* east; clk, rst_n, scan_*, tile_index south"}]

# The window in bit order from the south, with the configuration above
set positions [lmap entry [lsort -integer -index 0 $window_order] { lindex $entry 1 }]
set ascending [expr {[llength $positions] == 256 && $positions eq [lsort -integer $positions]}]
set below [expr {$config_bottom ne "" && $window_top < $config_bottom}]
verdict pin_order [expr {$ascending && $below}] \
    [format "win_data\[0..255\] %s from the south, cfg_* %s the window" \
         [expr {$ascending ? "ascends" : "does not ascend"}] [expr {$below ? "above" : "not above"}]]

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

# The flow's own settings are read from its scripts, and a database that
# carries the layers it was placed with must agree with them.
set settings {}
foreach script [glob -nocomplain [file join $::env(CHECK_FLOW) *.tcl]] {
    set channel [open $script]
    foreach {line low high} [regexp -all -inline -line {^\s*set_routing_layers\s.*-signal\s+(M\d+)-(M\d+)} [read $channel]] {
        lappend settings [list [file tail $script] $low $high]
    }
    close $channel
}
set layer_faults {}
if {![llength $settings]} { lappend layer_faults "no set_routing_layers -signal in $::env(CHECK_FLOW)" }
foreach setting $settings {
    lassign $setting script low high
    set low_level [[$tech findLayer $low] getRoutingLevel]
    set high_level [[$tech findLayer $high] getRoutingLevel]
    if {$low_level < 1 || $high_level != $top_level} { lappend layer_faults "$script sets $low-$high" }
}
set low [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
if {$high > 0 && $high != $top_level} {
    lappend layer_faults "placed with [[$tech findRoutingLayer $high] getName] on top"
}
if {[llength $high_pins]} { lappend layer_faults "pins above $top_routing_layer: [lrange $high_pins 0 4]" }
verdict routing_layers [expr {![llength $layer_faults]}] \
    [expr {[llength $layer_faults] ? [join $layer_faults "; "] :
           "signals on [join [lsort -unique [lmap setting $settings { join [lrange $setting 1 2] - }]] {, }], pins and supply pins up to $top_routing_layer"}]

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# A tap serves both wells of its own row and the shared well of the row
# above or below, so each cell needs a tap within reach in its own row or
# the row beside it, on each side.
set taps [dict create]
set cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        dict lappend taps [$box yMin] $centre
    } else {
        lappend cells [list [$inst getName] [$box yMin] [$box yMax] $centre]
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc nearest {taps row x} {
    if {![dict exists $taps $row]} { return 1e12 }
    set best 1e12
    foreach tap [dict get $taps $row] { set best [expr {min($best, abs($tap - $x))}] }
    return $best
}
set worst 0.0
set far {}
foreach cell $cells {
    lassign $cell name bottom top x
    set own [nearest $taps $bottom $x]
    set upper [expr {min($own, [nearest $taps $top $x])}]
    set lower [expr {min($own, [nearest $taps [expr {$bottom - $row_height}] $x])}]
    set reach [microns [expr {max($upper, $lower)}]]
    set worst [expr {max($worst, $reach)}]
    if {$reach > $tap_reach} { lappend far $name }
}
verdict tap_distance [expr {[dict size $taps] > 0 && ![llength $far]}] \
    [format "%d cells, farthest %.1f um from a tap on one of its wells (limit %.0f um)%s" \
         [llength $cells] $worst $tap_reach [expr {[llength $far] ? ", beyond: [lrange $far 0 4]" : ""}]]

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Follows a net through buffers and inverters to the SI pin of the next
# scan flip-flop, or to a port; returns {kind name}.
proc follow {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set found [follow [$output getNet]]
                if {[llength $found]} { return $found }
            }
        }
    }
    return {}
}

# Spare flip-flops stay out of the chains until a change uses them.
set scan_flops [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} continue
    if {[string match SDFH* $master]} { dict set scan_flops [$inst getName] 0 }
    if {[regexp {^(DFF|DHL|DLL)} $master]} { dict set scan_flops [$inst getName] plain }
}
set lengths {}
set broken {}
for {set k 0} {$k < $chain_count} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend broken "scan_in\[$k\]:missing"
        lappend lengths 0
        continue
    }
    set length 0
    set found [follow [$port getNet]]
    while {[lindex $found 0] eq "flop"} {
        set flop [lindex $found 1]
        set name [$flop getName]
        if {[dict get $scan_flops $name] ne "0"} {
            lappend broken "$name:twice"
            break
        }
        dict set scan_flops $name [expr {$k + 1}]
        incr length
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} { set found {}; break }
        set found [follow [$output getNet]]
    }
    if {$found ne [list port "scan_out\[$k\]"]} {
        lappend broken "chain $k ends at [expr {[llength $found] ? [lindex $found 1] : {an open net}}]"
    }
    lappend lengths $length
}
set loose [llength [lmap {name chain} $scan_flops { expr {$chain eq "0" || $chain eq "plain" ? $name : [continue]} }]]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict scan_chains [expr {![llength $broken] && $loose == 0 && $spread <= 1 && [llength $lengths] == $chain_count}] \
    [format "%d chains of %s flip-flops, %d flip-flops off the chains%s" $chain_count [join $lengths " "] $loose \
         [expr {[llength $broken] ? ", [lrange $broken 0 4]" : ""}]]

# ----------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------

set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [$block getInsts] {
    incr total
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} { dict incr counts $flavour }
}
set slvt [expr {$total ? 100.0 * [dict get $counts SL] / $total : 100.0}]
verdict slvt_share [expr {$total > 0 && $slvt <= $slvt_limit}] \
    [format "SLVT %.1f%% of %d instances (limit %.0f%%), LVT %.1f%%, RVT %.1f%%" $slvt $total $slvt_limit \
         [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}]]

puts [expr {$failures ? "check_floorplan: $failures item(s) failed" : "check_floorplan: all items passed"}]
exit [expr {$failures ? 1 : 0}]
