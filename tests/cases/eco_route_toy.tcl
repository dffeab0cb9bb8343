# ======================================================================
#  eco_route_toy.tcl
#  Toy spare reconnection for the ECO route test
# ======================================================================

# TOY_DB is read, and the spare group nearest the host output unit is
# joined to it by metal alone:
#   nor2/A, nand2/A, xnor2/A  leave their tie nets for three nets that
#                             cells of u_output drive
#   nand2/Y                   drives a new net, eco_toy_nand2_y, into inv0/A
# Every touched net loses its wiring. The patched DEF goes to TOY_DEF and
# the touched nets, one a line, to TOY_NETS. With TOY_KIND=blocked, M1 to
# M7 are also closed over inv0 and 0.5 um round it, so that its input
# cannot be reached and the route must fail.
read_db $::env(TOY_DB)
set variant [expr {[info exists ::env(TOY_KIND)] ? $::env(TOY_KIND) : "plain"}]
if {$variant ni {plain blocked}} { error "eco_route_toy: TOY_KIND is plain or blocked, not $variant" }
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Group nearest the host output unit
# ----------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {![string match u_output.* [$inst getName]]} continue
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
if {!$count} { error "eco_route_toy: no cell of u_output" }
set unit_centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

set group ""
set best 1e12
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_nand2$} [$inst getName] -> name]} continue
    set gap [distance [centre $inst] $unit_centre]
    if {$gap < $best} {
        set best $gap
        set group $name
    }
}
if {$group eq ""} { error "eco_route_toy: no spare group" }
foreach kind {nor2 nand2 xnor2 inv0} {
    set spare($kind) [$block findInst ${group}_$kind]
    if {$spare($kind) eq "NULL"} { error "eco_route_toy: no ${group}_$kind" }
}
puts [format "eco_route_toy: group %s, %.1f um from the centre of %d u_output cells" \
          $group [expr {$best / [$block getDbUnitsPerMicron]}] $count]

# ----------------------------------------------------------------------
# Logic nets of u_output nearest the group
# ----------------------------------------------------------------------

# Signal nets with a u_output driver and at most three loads, nearest
# the group's NAND2 first.
set anchor [centre $spare(nand2)]
set candidates {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 4 || [llength [$net getBTerms]]} continue
    foreach iterm $iterms {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match u_output.* [$driver getName]] && ![[$driver getMaster] isBlock]} {
            lappend candidates [list [distance [centre $driver] $anchor] [$net getName]]
        }
        break
    }
}
set candidates [lsort -real -index 0 $candidates]
if {[llength $candidates] < 3} { error "eco_route_toy: fewer than three u_output nets" }
set logic_nets [lmap entry [lrange $candidates 0 2] { lindex $entry 1 }]

# ----------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------

# The spares and their tie nets are dont-touch, which bars a change of
# connection, so the flags are cleared for the edit and set again.
set touched {}
proc move_pin {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched [$old getName]
        $old setDoNotTouch 0
    }
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch 1
    lappend touched [$net getName]
    set from [expr {$old eq "NULL" ? "no net" : [$old getName]}]
    puts "eco_route_toy: [$inst getName]/$pin from $from to [$net getName]"
}

foreach kind {nor2 nand2 xnor2} pin {A A A} name $logic_nets {
    move_pin $spare($kind) $pin [$block findNet $name]
}
set new_net [odb::dbNet_create $block eco_toy_nand2_y]
move_pin $spare(nand2) Y $new_net
move_pin $spare(inv0) A $new_net

# Tie nets keep their dont-touch flag.
set touched [lsort -unique $touched]
foreach name $touched {
    set net [$block findNet $name]
    if {[string match spare_g*_high $name] || [string match spare_g*_low $name]} {
        $net setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------
# Old wiring of the touched nets
# ----------------------------------------------------------------------

foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

if {$variant eq "blocked"} {
    set box [$spare(inv0) getBBox]
    set margin [expr {[$block getDbUnitsPerMicron] / 2}]
    foreach name {M1 M2 M3 M4 M5 M6 M7} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
            [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
    puts "eco_route_toy: M1 to M7 closed over [$spare(inv0) getName]"
}

write_def $::env(TOY_DEF)
set channel [open $::env(TOY_NETS) w]
puts $channel [join $touched \n]
close $channel
puts "eco_route_toy: [llength $touched] nets touched: [join $touched {, }]"
