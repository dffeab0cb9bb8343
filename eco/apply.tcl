# ======================================================================
#  apply.tcl
#  Functional ECO on the routed top
# ======================================================================

set start_db  $::env(ECO_START)
set patch     $::env(ECO_PATCH)
set eco_build $::env(ECO_BUILD)
set chains_in $::env(ECO_CHAINS)
read_db $start_db
source flow/common/eco.tcl
source $patch
set reports $eco_build/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set record [open $reports/eco_apply.rpt w]
puts $record "Functional ECO of $start_db with $patch"
puts $record ""

# ----------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------

# The fill goes; the finish stage fills the rows again around the new
# cells. Every other cell of the start keeps its place.
set fill 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
set before [cell_snapshot $block]
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# ----------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------

proc find_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "apply: the start has no cell $name" }
    return $inst
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "apply: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin" }
    return $iterm
}

# Net of a reference: a new net, a start cell's pin, a port or a start net
proc resolve {reference} {
    set block [ord::get_db_block]
    lassign $reference kind first second
    switch $kind {
        net -
        startnet {
            set net [$block findNet $first]
            if {$net eq "NULL"} { error "apply: no net $first" }
        }
        start {
            set net [[find_pin [find_cell $first] $second] getNet]
            if {$net eq "NULL"} { error "apply: $first/$second of the start is not connected" }
        }
        port {
            set bterm [$block findBTerm $first]
            if {$bterm eq "NULL"} { error "apply: no port $first" }
            set net [$bterm getNet]
        }
        default { error "apply: reference $reference not read" }
    }
    return $net
}

# New registers become scan flip-flops of the same drive and flavour,
# like the start's own (flow/top/scan_swap.tcl). Brackets in a cell's
# name are escaped, as the netlist reader stores them.
set added {}
foreach entry $eco_cells {
    lassign $entry name master_name
    if {[$block findInst $name] ne "NULL"} {
        error "apply: a cell named $name is already in the start"
    }
    if {[lsearch -exact $eco_new_registers $name] >= 0} {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
            error "apply: new register $name is a $master_name, which has no scan twin"
        }
        set master_name SDFHx${drive}_ASAP7_75t_${flavour}
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "apply: no master $master_name" }
    lappend added [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
}
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} { error "apply: a net named $name is already in the start" }
    odb::dbNet_create $block $name
}
foreach entry $eco_connections {
    lassign $entry name pin reference
    [find_pin [find_cell $name] $pin] connect [resolve $reference]
}

# Changed inputs of the start's registers move to the new cones
set old_nets {}
foreach entry $eco_rewired {
    lassign $entry name pin reference
    set iterm [find_pin [find_cell $name] $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [resolve $reference]
    if {$old ne "NULL"} { lappend old_nets $old }
}

# ----------------------------------------------------------------------
# Gates left dead
# ----------------------------------------------------------------------

# A net that drives no input pin and no port is dead, and so is a gate
# whose outputs are all dead. Registers and blocks stay.
proc net_is_dead {net} {
    if {[llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 0 }
    }
    return 1
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

set removed {}
set queue $old_nets
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {![net_is_dead $net]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    foreach inst $drivers {
        if {[is_register $inst]} continue
        set dead 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net &&
                ![net_is_dead [$output getNet]]} {
                set dead 0
            }
        }
        if {!$dead} continue
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        lappend queue {*}$inputs
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
puts $record [format "%-32s %d" "cells added" [llength $added]]
puts $record [format "%-32s %d" "start inputs rewired" [llength $eco_rewired]]
puts $record [format "%-32s %d" "dead cells removed" [llength $removed]]
foreach entry $removed {
    puts $record [format "  removed %-40s %s" {*}$entry]
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Each new cell starts at the mean place of the cells that it connects
# to, the start's held and the new ones as they settle; only the new
# cells are then legalized into free sites.
proc neighbours {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend result [$other getInst] }
        }
    }
    return $result
}

# A new register is held at the mean place of its module's registers in
# the start, so that it joins the unit's own area.
proc module_centre {name} {
    set block [ord::get_db_block]
    set module [lindex [split $name .] 0]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $module.* [$inst getName]] || ![is_register $inst]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} { return {} }
    return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

set position [dict create]
set anchored [dict create]
foreach inst $added {
    set name [$inst getName]
    dict set position $name {}
    if {[lsearch -exact $eco_new_registers [string map {\\ {}} $name]] >= 0} {
        set centre [module_centre $name]
        if {$centre eq {}} { error "apply: new register $name has no module in the start" }
        dict set position $name $centre
        dict set anchored $name 1
    }
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $added {
        if {[dict exists $anchored [$inst getName]]} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [neighbours $inst] {
            set name [$other getName]
            if {[dict exists $position $name]} {
                set place [dict get $position $name]
                if {$place eq {}} continue
                lassign $place x y
            } else {
                lassign [$other getLocation] x y
                set x [expr {$x + [[$other getMaster] getWidth] / 2}]
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} {
            dict set position [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
        }
    }
}
foreach inst $added {
    set place [dict get $position [$inst getName]]
    if {$place eq {}} { error "apply: [$inst getName] connects to no placed cell" }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}
legalize_changed $block $before
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name]} continue
    if {[list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [dict get $placed_before $name]} {
        puts $record "  moved $name"
        incr moved
    }
}
if {$moved} { error "apply: legalization moved $moved cells of the start, see $reports/eco_apply.rpt" }

set displacement 0.0
foreach inst $added {
    lassign [dict get $position [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
    if {$distance > $displacement} { set displacement $distance }
}
puts $record [format "%-32s %.2f um" "largest legalization step" $displacement]

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

# A new register takes the leaf net of the nearest register of the start
# that the old netlist clocks from the same net.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

foreach entry $eco_clocks {
    lassign $entry name pin root candidates
    set inst [find_cell $name]
    set nearest {}
    set best 0
    foreach candidate $candidates {
        set other [find_cell $candidate]
        set clock_pin [$other findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set gap [distance $inst $other]
        if {$nearest eq {} || $gap < $best} {
            set nearest $other
            set best $gap
        }
    }
    if {$nearest eq {}} { error "apply: no clock leaf for $name" }
    set leaf [[$nearest findITerm CLK] getNet]
    [find_pin $inst $pin] connect $leaf
    puts $record [format "  clock %-44s %-24s from %s, %.2f um" $name [$leaf getName] [$nearest getName] \
                      [expr {$best / double($dbu)}]]
}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Each new flip-flop goes between two of the top's flip-flops that follow
# each other in a chain, where it lengthens the chain least. A chain
# takes new flip-flops only while it is no longer than the start's
# longest plus two, so that the lengths stay within 2%.
set channel [open $chains_in]
set chain_lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set chains [dict create]
set headers [dict create]
set current {}
foreach line $chain_lines {
    if {[regexp {^chain (\d+) } $line -> current]} {
        dict set headers $current $line
        dict set chains $current {}
    } elseif {$current ne {} && [regexp {^  \S} $line]} {
        dict lappend chains $current [string range $line 2 end]
    } elseif {$current ne {} && $line ne ""} {
        error "apply: line of $chains_in not read: $line"
    }
}
if {[dict size $chains] != 64} { error "apply: $chains_in holds [dict size $chains] chains, not 64" }

proc chain_length {header members} {
    regexp {length (\d+) } $header -> length
    return [expr {$length + [llength [lsearch -all $members "flop new *"]]}]
}

set longest 0
dict for {chain header} $headers {
    set length [chain_length $header {}]
    if {$length > $longest} { set longest $length }
}
foreach name $eco_new_registers {
    set inst [find_cell $name]
    set best {}
    dict for {chain members} $chains {
        if {[chain_length [dict get $headers $chain] $members] >= $longest + 2} continue
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            set first [lindex $members $index]
            set second [lindex $members [expr {$index + 1}]]
            if {![regexp {^flop \S+ (.+)$} $first -> first_name] || ![regexp {^flop \S+ (.+)$} $second -> second_name]} {
                continue
            }
            set first_inst [find_cell [string map {\\ {}} $first_name]]
            set second_inst [find_cell [string map {\\ {}} $second_name]]
            set cost [expr {[distance $first_inst $inst] + [distance $inst $second_inst] -
                            [distance $first_inst $second_inst]}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $chain $index $first_inst $second_inst]
            }
        }
    }
    if {$best eq {}} { error "apply: no place in a chain for $name" }
    lassign $best cost chain index first_inst second_inst
    set shift_in [[find_pin $second_inst SI] getNet]
    [find_pin $second_inst SI] disconnect
    [find_pin $inst SI] connect $shift_in
    [find_pin $second_inst SI] connect [[find_pin $inst QN] getNet]
    [find_pin $inst SE] connect [[find_pin $second_inst SE] getNet]
    set escaped [string map {[ \\[ ] \\]} $name]
    dict set chains $chain [linsert [dict get $chains $chain] [expr {$index + 1}] "flop new $escaped"]
    puts $record [format "  scan  %-44s chain %2d after %s, %.2f um more" $name $chain [$first_inst getName] \
                      [expr {$cost / double($dbu)}]]
}

# Chain file of the patched layout, numbered anew
set channel [open $eco_build/scan_chains.txt w]
foreach line $chain_lines {
    if {[regexp {^chain } $line]} break
    puts $channel $line
}
dict for {chain members} $chains {
    set flops 0
    set tile 0
    foreach member $members {
        if {[string match "flop *" $member]} { incr flops }
        if {[regexp {^tile \S+ chain \d+ length (\d+)} $member -> count]} { incr tile $count }
    }
    if {![regexp {^(chain \d+ \S+ \S+) length \d+ tile \d+ top \d+$} [dict get $headers $chain] -> head]} {
        error "apply: chain header not read: [dict get $headers $chain]"
    }
    puts $channel "$head length [expr {$tile + $flops}] tile $tile top $flops"
    set index 0
    foreach member $members {
        if {[regexp {^flop \S+ (.+)$} $member -> flop_name]} {
            puts $channel "  flop $index $flop_name"
            incr index
        } else {
            puts $channel "  $member"
        }
    }
    puts $channel ""
}
close $channel

# ----------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------

# Every cell and net of the start is held, so that sizing and buffering
# reach only the new cells and nets, on placed wires in every mode.
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
set skip_lef 1
source flow/common/corners.tcl
source flow/top/macros.tcl
set ::clock_tree_built 1
set scenes [define_mode_scenes {func shift capture mbist} constraints/fpr]
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $placed_before [$inst getName]]} continue
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# A start net that reaches a new pin stays free, so that the new loads
# can be buffered away from the start's own paths.
foreach net [$block getNets] {
    if {![dict exists $nets_before [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
    set touched 0
    foreach iterm [$net getITerms] {
        if {![dict exists $placed_before [[$iterm getInst] getName]]} { set touched 1; break }
    }
    if {!$touched} { $net setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} { $net setDoNotTouch 1 }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 30 -sequence {size vt_swap buffer}
foreach inst $locked { $inst setPlacementStatus PLACED }
legalize_changed $block $before
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name]} continue
    if {[list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [dict get $placed_before $name]} {
        puts $record "  moved $name"
        incr moved
    }
}
if {$moved} { error "apply: repair moved $moved cells of the start, see $reports/eco_apply.rpt" }
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/eco_apply_setup.rpt

# Cells and nets that the ECO owns, for the repair after the route
set owned [open $eco_build/eco/owned.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $placed_before [$inst getName]]} { puts $owned "cell [$inst getName]" }
}
foreach net [$block getNets] {
    if {![dict exists $nets_before [$net getName]]} { puts $owned "net [$net getName]" }
}
close $owned

# ----------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------

global_connect
write_db $eco_build/eco/patched.odb

# The touched signal nets are routed anew; the clock nets keep their
# wires, and the router adds the branches to the new sinks. A call that
# leaves violations is followed by another, which goes on from its wires.
lassign [cell_changes $block $before] changes changed_nets
set signal_nets {}
foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend signal_nets $name }
}
destroy_wires $block $signal_nets
global_route -end_incremental
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_apply_drc.rpt]
for {set call 1} {$call <= 5} {incr call} {
    detailed_route {*}$route_args
    set markers 0
    if {[file exists $reports/eco_apply_drc.rpt]} {
        set markers [regexp -all -line {^\s*violation type} [read [open $reports/eco_apply_drc.rpt]]]
    }
    puts $record [format "%-32s %d" "router markers, call $call" $markers]
    if {!$markers} break
}

if {$markers} {
    close $record
    error "apply: the route leaves $markers markers, listed in $reports/eco_apply_drc.rpt"
}
puts $record [format "%-32s %d" "nets touched" [llength $changed_nets]]
puts $record [format "%-32s %d" "fill cells taken out" $fill]
close $record
write_db $eco_build/5_route.odb
