# ======================================================================
#  check_top.tcl
#  Floorplan and scan targets of the placed top
# ======================================================================

# Reads the top layout named by CHECK_PLACED (.odb), the tile's chain
# file (TILE_CHAINS), the top's chain description (CHECK_CHAINS) and the
# layout scripts in CHECK_FLOW. Prints PASS or FAIL for each target and
# exits 1 on any failure, or when an item cannot be judged.
set placed $::env(CHECK_PLACED)
set tile_chain_file $::env(TILE_CHAINS)
set chain_description $::env(CHECK_CHAINS)
read_db $placed

# Targets
set channel_limit      12.0
set orientations       {MY R0 MY R0 R180 MX R180 MX}
set top_signal_layer   M7
set supply_layers      {M8 M9}
set bump_layer         M9
set chain_count        64
set chain_spread_limit 0.02
set latch_reach        20.0
set slvt_limit         25.0

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0
proc verdict {item pass text} {
    global failures
    if {!$pass} { incr failures }
    puts [format "%-4s %-18s %s" [expr {$pass ? "PASS" : "FAIL"}] $item $text]
}
proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
proc level {name} {
    global tech
    return [[$tech findLayer $name] getRoutingLevel]
}

# ----------------------------------------------------------------------
# Tiles and channels
# ----------------------------------------------------------------------

set tiles {}
set missing {}
for {set t 0} {$t < 8} {incr t} {
    set inst [$block findInst u_tile$t]
    if {$inst eq "NULL" || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend missing u_tile$t
    } else {
        lappend tiles $inst
    }
}

if {[llength $missing]} {
    verdict tile_orientation 0 "tiles missing or unplaced: $missing"
    verdict tile_columns 0 "tiles missing or unplaced: $missing"
    verdict channels 0 "tiles missing or unplaced: $missing"
} else {
    set wrong {}
    for {set t 0} {$t < 8} {incr t} {
        set orient [[lindex $tiles $t] getOrient]
        if {$orient ne [lindex $orientations $t]} { lappend wrong "u_tile$t:$orient" }
    }
    verdict tile_orientation [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? "wrong: $wrong (expected $orientations)" : "u_tile0..7 $orientations"}]

    # Tile c (north) and tile c + 4 (south) share a column, columns run
    # west to east, and every tile of a row stands at the same height.
    set faults {}
    for {set c 0} {$c < 4} {incr c} {
        set north [[lindex $tiles $c] getBBox]
        set south [[lindex $tiles [expr {$c + 4}]] getBBox]
        if {[$north xMin] != [$south xMin]} { lappend faults "column $c not aligned" }
        if {[$north yMin] <= [$south yMax]} { lappend faults "u_tile$c not north of u_tile[expr {$c + 4}]" }
        if {$c > 0} {
            set west [[lindex $tiles [expr {$c - 1}]] getBBox]
            if {[$west xMax] >= [$north xMin]} { lappend faults "column $c not east of column [expr {$c - 1}]" }
            if {[$west yMin] != [$north yMin]} { lappend faults "north row not level at column $c" }
        }
    }
    verdict tile_columns [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [join $faults "; "] : "two rows of four, tile c over tile c + 4"}]

    set widths {}
    for {set c 0} {$c < 3} {incr c} {
        foreach row {0 4} {
            set west [[lindex $tiles [expr {$row + $c}]] getBBox]
            set east [[lindex $tiles [expr {$row + $c + 1}]] getBBox]
            lappend widths [microns [expr {[$east xMin] - [$west xMax]}]]
        }
    }
    set widest [tcl::mathfunc::max {*}$widths]
    verdict channels [expr {$widest <= $channel_limit && [tcl::mathfunc::min {*}$widths] > 0}] \
        [format "channel widths %s um (limit %.1f)" [join [lsort -unique [lmap w $widths { format %.3f $w }]] ", "] $channel_limit]
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Every macro is fixed, inside the die, clear of every other macro, and
# the SRAMs stand in the band between the tile rows. Their signal pins
# lie on the tracks of their layers, or the router cannot reach them.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "[$inst getName] not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "[$inst getName] outside the die"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
set srams [lmap inst $macros { expr {[string match fake* [[$inst getMaster] getName]] ? $inst : [continue]} }]
if {[llength $srams] != 11} { lappend faults "[llength $srams] SRAMs, not 11" }
if {![llength $missing]} {
    set band_bottom [[lindex $tiles 4] getBBox]
    set band_top [[lindex $tiles 0] getBBox]
    foreach inst $srams {
        set box [$inst getBBox]
        if {[$box yMin] < [$band_bottom yMax] || [$box yMax] > [$band_top yMin]} {
            lappend faults "[$inst getName] outside the band"
        }
    }
}
set off_track 0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} { incr off_track; continue }
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set tracks [$grid getGridY]
            set at [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            set tracks [$grid getGridX]
            set at [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {($at - [lindex $tracks 0]) % ([lindex $tracks 1] - [lindex $tracks 0]) != 0} { incr off_track }
    }
}
if {$off_track} { lappend faults "$off_track macro pins off their tracks" }
verdict macros [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 5] "; "] :
           "[llength $macros] macros fixed, inside the die, apart, SRAMs in the band, pins on tracks"}]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Side of a port's first pin shape and its position along that side
proc pin_place {bterm} {
    global die
    set pins [$bterm getBPins]
    if {![llength $pins]} { return {} }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} { return [list west [expr {([$box yMin] + [$box yMax]) / 2}] $layer] }
    if {[$box xMax] >= [$die xMax]} { return [list east [expr {([$box yMin] + [$box yMax]) / 2}] $layer] }
    if {[$box yMin] <= [$die yMin]} { return [list south [expr {([$box xMin] + [$box xMax]) / 2}] $layer] }
    if {[$box yMax] >= [$die yMax]} { return [list north [expr {([$box xMin] + [$box xMax]) / 2}] $layer] }
    return [list inside 0 $layer]
}

set wrong {}
set outside_band {}
set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set place [pin_place $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set on_mesh 0
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq $bump_layer} { set on_mesh 1 }
            }
        }
        if {!$on_mesh} { lappend supply_pins $name }
        continue
    }
    if {![llength $place]} {
        lappend wrong "$name:unplaced"
        continue
    }
    lassign $place side position layer
    switch -glob $name {
        host_in_*  { set expected west }
        host_out_* { set expected east }
        clk - rst_n - tck - tms - tdi - tdo - trst_n - scan_* { set expected south }
        default    { set expected none }
    }
    if {$side ne $expected} { lappend wrong "$name:$side" }
    if {[level $layer] > [level $top_signal_layer]} { lappend high_pins $name }
    if {[string match host_* $name] && ![llength $missing]} {
        if {$position < [$band_bottom yMax] || $position > [$band_top yMin]} { lappend outside_band $name }
    }
}
verdict pin_sides [expr {![llength $wrong] && ![llength $outside_band]}] \
    [expr {[llength $wrong] || [llength $outside_band] ? "off their edge: [lrange $wrong 0 5], outside the band: [lrange $outside_band 0 5]" :
           "host_in_* west and host_out_* east at the band's height; test port, clk and rst_n south"}]

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

# The flow's own settings are read from its scripts; the database keeps
# the layers it was placed with, and routed wires of signal nets must stay
# at or below the top signal layer.
set settings {}
foreach script [glob -nocomplain [file join $::env(CHECK_FLOW) *.tcl]] {
    set channel [open $script]
    foreach {line low high} [regexp -all -inline -line {^\s*set_routing_layers\s.*-signal\s+(M\d+)-(M\d+)} [read $channel]] {
        lappend settings [list [file tail $script] $low $high]
    }
    close $channel
}
set faults {}
if {![llength $settings]} { lappend faults "no set_routing_layers -signal in $::env(CHECK_FLOW)" }
foreach setting $settings {
    lassign $setting script low high
    if {[level $high] > [level $top_signal_layer]} { lappend faults "$script routes signals up to $high" }
}
set high [$block getMaxRoutingLayer]
if {$high > [level $top_signal_layer]} {
    lappend faults "database routes signals up to [[$tech findRoutingLayer $high] getName]"
}
if {[llength $high_pins]} { lappend faults "signal pins above $top_signal_layer: [lrange $high_pins 0 4]" }
if {[llength $supply_pins]} { lappend faults "supply ports without pins on $bump_layer: $supply_pins" }
set high_wires {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    odb::dbWireShapeItr_begin $shapes $wire
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
        if {[$layer getRoutingLevel] > [level $top_signal_layer]} {
            lappend high_wires [$net getName]
            break
        }
    }
}
if {[llength $high_wires]} { lappend faults "[llength $high_wires] signal nets routed above $top_signal_layer" }
verdict routing_layers [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join $faults "; "] :
           "signals on [join [lsort -unique [lmap s $settings { join [lrange $s 1 2] - }]] {, }] ($routed routed nets checked),\
            [join $supply_layers /] for the supply alone, supply pins on $bump_layer"}]

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

set tile_length {}
if {![catch {open $tile_chain_file} channel]} {
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^chain (\d+) scan_in\[\d+\] scan_out\[\d+\] length (\d+)$} $line -> chain length]} {
            dict set tile_length $chain $length
        }
    }
    close $channel
}

# Every scan element that a net feeds, through buffers: {kind inst pin}
proc scan_elements {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $pin]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list latch $inst $pin]
        } elseif {$master eq "fpr_tile" && [string match scan_in* $pin]} {
            lappend found [list tile $inst $pin]
        } elseif {[regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend found {*}[scan_elements [[$inst findITerm Y] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] {}] }
    }
    return $found
}

# The one scan element that a net feeds, {fork N} where it feeds several,
# or nothing
proc next_element {net} {
    set found [scan_elements $net]
    if {[llength $found] > 1} { return [list fork [llength $found] {}] }
    return [lindex $found 0]
}

# The port or instance that drives a net, through buffers
proc source_of {net} {
    if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return [source_of [[$inst findITerm A] getNet]] }
    return [list inst [$inst getName]]
}

# The port that clocks a pin, through buffers and clock gates
proc clock_source {net} {
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} { return [clock_source [[$inst findITerm A] getNet]] }
    if {[string match ICG* $master]} { return [clock_source [[$inst findITerm CLK] getNet]] }
    return [$inst getName]
}

# A lockup latch stands beside the tile pin that it serves.
proc check_beside {latch iterm} {
    global latch_faults latch_reach latch_farthest
    set box [$latch getBBox]
    set pin [$iterm getBBox]
    set distance [microns [expr {abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2) +
                                 abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)}]]
    set latch_farthest [expr {max($latch_farthest, $distance)}]
    if {$distance > $latch_reach} {
        lappend latch_faults [format "%s %.1f um from %s/%s" [$latch getName] $distance \
                                  [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
}
set latch_farthest 0.0

# Spare flip-flops stay out of the chains until a change uses them. One
# whose clock has left its group's tie net is in use and must be chained.
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || [string match spare_g*_low [$clock getName]]} continue
    }
    dict set scan_flops [$inst getName] 0
}
set traced {}
set lengths {}
set broken {}
set latch_faults {}
set chain_ends {}
for {set k 0} {$k < $chain_count} {incr k} {
    set cells {}
    set length 0
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend broken "scan_in\[$k\] missing"
        lappend lengths 0
        continue
    }
    set found [next_element [$port getNet]]
    set expected_tile u_tile[expr {$k / 8}]
    set tile_pin [expr {$k % 8}]

    # Entry latch, tile chain, exit latch
    if {[lindex $found 0] ne "latch"} {
        lappend latch_faults "chain $k: [expr {[lindex $found 0] eq {fork} ? {a fork} : {no lockup latch}}] after scan_in\[$k\]"
    } else {
        set latch [lindex $found 1]
        if {[clock_source [[$latch findITerm CLK] getNet]] ne "clk"} { lappend latch_faults "[$latch getName] off the clk tree" }
        lappend cells "latch [$latch getName]"
        set entry_latch $latch
        set found [next_element [[$latch findITerm Q] getNet]]
    }
    if {[lindex $found 0] ne "tile" || [[lindex $found 1] getName] ne $expected_tile ||
        [lindex $found 2] ne "scan_in\[$tile_pin\]"} {
        lappend broken "chain $k does not enter $expected_tile/scan_in\[$tile_pin\]"
        lappend lengths $length
        continue
    }
    if {![dict exists $tile_length $tile_pin]} {
        lappend broken "tile chain $tile_pin not in $tile_chain_file"
        lappend lengths $length
        continue
    }
    if {[info exists entry_latch]} {
        check_beside $entry_latch [[lindex $found 1] findITerm "scan_in\[$tile_pin\]"]
        unset entry_latch
    }
    incr length [dict get $tile_length $tile_pin]
    lappend cells "tile $expected_tile chain $tile_pin length [dict get $tile_length $tile_pin]"
    set tile_out [[lindex $found 1] findITerm "scan_out\[$tile_pin\]"]
    if {[$tile_out getNet] eq "NULL"} {
        lappend broken "$expected_tile/scan_out\[$tile_pin\] open"
        lappend lengths $length
        continue
    }
    set found [next_element [$tile_out getNet]]
    if {[lindex $found 0] ne "latch"} {
        lappend latch_faults "chain $k: [expr {[lindex $found 0] eq {fork} ? {a fork} : {no lockup latch}}] after $expected_tile/scan_out\[$tile_pin\]"
    } else {
        set latch [lindex $found 1]
        if {[clock_source [[$latch findITerm CLK] getNet]] ne "clk"} { lappend latch_faults "[$latch getName] off the clk tree" }
        lappend cells "latch [$latch getName]"
        check_beside $latch $tile_out
        set found [next_element [[$latch findITerm Q] getNet]]
    }

    # Top segment
    set last ""
    set step 0
    while {[lindex $found 0] eq "flop"} {
        set flop [lindex $found 1]
        set name [$flop getName]
        if {[dict get $scan_flops $name] != 0} {
            lappend broken "$name twice"
            break
        }
        dict set scan_flops $name [expr {$k + 1}]
        set source [clock_source [[$flop findITerm CLK] getNet]]
        if {$source ne "clk"} { lappend broken "$name clocked from $source" }
        if {[source_of [[$flop findITerm SE] getNet]] ne {port scan_en}} { lappend broken "$name SE off scan_en" }
        lappend cells "flop $step $name"
        incr step
        incr length
        set last $name
        set found [next_element [[$flop findITerm QN] getNet]]
    }
    if {[lindex $found 0] ne "port" || [lindex $found 1] ne "scan_out\[$k\]"} {
        lappend broken "chain $k ends at [expr {[llength $found] ? [lindex $found 1] : {an open net}}]"
    }
    if {$last eq "" || [string match *first_stage* $last]} {
        lappend broken "chain $k ends on [expr {$last eq {} ? {no top flip-flop} : $last}]"
    }
    lappend chain_ends $last
    lappend lengths $length
    dict set traced $k $cells
}
set loose [llength [lmap {name chain} $scan_flops { expr {$chain == 0 ? $name : [continue]} }]]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$shortest > 0 ? double($longest - $shortest) / $shortest : 1.0}]
verdict scan_chains [expr {![llength $broken] && $loose == 0 && [llength $lengths] == $chain_count &&
                           $spread <= $chain_spread_limit}] \
    [format "%d chains of %d to %d flip-flops (spread %.2f%%, limit %.0f%%), %d scan flip-flops off the chains%s" \
         [llength $lengths] $shortest $longest [expr {100 * $spread}] [expr {100 * $chain_spread_limit}] $loose \
         [expr {[llength $broken] ? ", [join [lrange $broken 0 4] {; }]" : ""}]]
verdict lockup_latches [expr {![llength $latch_faults] && [dict size $traced] == $chain_count}] \
    [expr {[llength $latch_faults] ? [join [lrange $latch_faults 0 4] "; "] :
           [format "%d DLL latches on clk, one at each tile entry and exit, at most %.1f um from its pin (limit %.0f)" \
                [expr {2 * $chain_count}] $latch_farthest $latch_reach]}]

# The description file must list each chain as traced.
set described {}
set chain ""
if {![catch {open $chain_description} channel]} {
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^chain (\d+) } $line -> chain]} {
            dict set described $chain {}
        } elseif {$chain ne "" && [regexp {^\s+(\S.*)$} $line -> cell]} {
            dict lappend described $chain $cell
        }
    }
    close $channel
}
set differing [lmap k [dict keys $traced] {
    expr {[dict exists $described $k] && [dict get $described $k] eq [dict get $traced $k] ? [continue] : $k}
}]
verdict chain_file [expr {[dict size $described] == $chain_count && ![llength $differing]}] \
    [expr {[llength $differing] || [dict size $described] != $chain_count ?
           "[dict size $described] chains in $chain_description, differing from the netlist: [lrange $differing 0 9]" :
           "$chain_description lists every chain as the netlist has it"}]

# ----------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------

# Fillers and taps carry no logic and are not counted.
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} continue
    incr total
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} { dict incr counts $flavour }
}
set slvt [expr {$total ? 100.0 * [dict get $counts SL] / $total : 100.0}]
verdict slvt_share [expr {$total > 0 && $slvt <= $slvt_limit}] \
    [format "SLVT %.1f%% of %d instances (limit %.0f%%), LVT %.1f%%, RVT %.1f%%" $slvt $total $slvt_limit \
         [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}]]

puts [expr {$failures ? "check_top: $failures item(s) failed" : "check_top: all items passed"}]
exit [expr {$failures ? 1 : 0}]
