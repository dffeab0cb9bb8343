# ======================================================================
#  views.tcl
#  Abstract and timing view of the routed tile
# ======================================================================

# One corner a session: with several loaded, every view would take the
# slow corner's clock to output.
read_db build/fpr_tile/final.odb
set corner $::env(CORNER)
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
set skip_lef 1
source flow/common/libraries.tcl

# The view is written without the drivers of the SDC, which the top
# would otherwise count twice. Scan enable is left free, so that the view
# holds the scan arcs for shift as well as the functional ones.
set ::sdc_without_drivers 1
set ::clock_tree_built 1
read_sdc constraints/fpr_tile/func.sdc
unset_case_analysis [get_ports scan_en]
read_spef build/fpr_tile/final.spef

# ----------------------------------------------------------------------
# Pin windows of the abstract
# ----------------------------------------------------------------------

# The abstract merges nearby shapes into large obstructions, so that one
# M4 block covers the whole column of edge pins, and the pin's own wire
# beyond the pin is an obstruction too. The top's wire that ends on such a
# pin then breaks the end-of-line keep-out against the tile. Around each
# pin the merged obstruction is therefore replaced by the routed shapes as
# they are: the pin's own net joins its port, and other nets stay
# obstructions.

set pin_margin 0.15

proc box_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_clip {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# Parts of box a outside box b
proc box_subtract {a b} {
    if {![box_overlap $a $b]} { return [list $a] }
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set parts {}
    if {$ay0 < $by0} { lappend parts [list $ax0 $ay0 $ax1 $by0] }
    if {$ay1 > $by1} { lappend parts [list $ax0 $by1 $ax1 $ay1] }
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$ax0 < $bx0} { lappend parts [list $ax0 $y0 $bx0 $y1] }
    if {$ax1 > $bx1} { lappend parts [list $bx1 $y0 $ax1 $y1] }
    return $parts
}

proc lef_rect {box} {
    return [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
}

proc open_pin_windows {lef_file} {
    global pin_margin
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [list 0.0 0.0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

    # Windows around the pins, by layer
    set windows [dict create]
    set pin_nets [dict create]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set pin [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                              [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
                lassign $pin x0 y0 x1 y1
                set window [box_clip [list [expr {$x0 - $pin_margin}] [expr {$y0 - $pin_margin}] \
                                           [expr {$x1 + $pin_margin}] [expr {$y1 + $pin_margin}]] $outline]
                dict lappend windows $layer [list [$bterm getName] $window $pin]
            }
        }
    }

    # Routed shapes inside the windows, with their nets
    set near [expr {2 * $pin_margin + 0.2}]
    set found [dict create]
    set ::pin_window_own 0
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set boxes {}
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] vx vy
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                foreach part [$via getBoxes] {
                    set part_layer [$part getTechLayer]
                    if {$part_layer eq "NULL" || [$part_layer getType] ne "ROUTING"} continue
                    lappend boxes [list [$part_layer getName] [expr {$vx + [$part xMin]}] [expr {$vy + [$part yMin]}] \
                                       [expr {$vx + [$part xMax]}] [expr {$vy + [$part yMax]}]]
                }
            } else {
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        foreach item $boxes {
            lassign $item layer x0 y0 x1 y1
            if {![dict exists $windows $layer]} continue
            set box [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
            lassign $box bx0 by0 bx1 by1
            lassign $outline ox0 oy0 ox1 oy1
            if {$bx0 > $ox0 + $near && $by0 > $oy0 + $near && $bx1 < $ox1 - $near && $by1 < $oy1 - $near} continue
            foreach entry [dict get $windows $layer] {
                lassign $entry pin_name window pin
                if {![box_overlap $box $window]} continue
                set piece [box_clip $box $window]
                if {$pin_name ne [$net getName]} {
                    # A net's own metal in a neighbour's window stays out of
                    # the obstruction where its own window covers it.
                    set rest [list $piece]
                    foreach own [dict get $windows $layer] {
                        if {[lindex $own 0] ne [$net getName]} continue
                        set cut {}
                        foreach part $rest { lappend cut {*}[box_subtract $part [lindex $own 1]] }
                        set rest $cut
                    }
                    foreach part $rest { dict lappend found $layer [list obs $part] }
                    continue
                }
                incr ::pin_window_own
            }
        }
    }

    # Supply shapes in the windows are kept as obstructions.
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set layer [$sbox getTechLayer]
                if {$layer eq "NULL" || ![dict exists $windows [$layer getName]]} continue
                set box [list [expr {double([$sbox xMin]) / $dbu}] [expr {double([$sbox yMin]) / $dbu}] \
                              [expr {double([$sbox xMax]) / $dbu}] [expr {double([$sbox yMax]) / $dbu}]]
                foreach entry [dict get $windows [$layer getName]] {
                    lassign $entry pin_name window
                    if {[box_overlap $box $window]} {
                        set owner [expr {$pin_name eq [$net getName] ? $pin_name : "obs"}]
                        dict lappend found [$layer getName] [list $owner [box_clip $box $window]]
                    }
                }
            }
        }
    }

    # Rewrite the abstract
    set channel [open $lef_file]
    set lines [split [read $channel] "\n"]
    close $channel
    set out {}
    set section ""
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*PIN\s} $line]} { set section pin }
        if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
        if {$section eq "obs" && [regexp {^\s*END\s*$} $line]} { set section "" }
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
            set layer $name
            lappend out $line
            if {$section eq "obs" && [dict exists $found $layer]} {
                foreach item [lsort -unique [dict get $found $layer]] {
                    lassign $item owner box
                    if {$owner eq "obs"} { lappend out [lef_rect $box] }
                }
            }
            continue
        }
        if {$section eq "obs" && [dict exists $windows $layer] &&
            [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            set parts [list [list $x0 $y0 $x1 $y1]]
            foreach entry [dict get $windows $layer] {
                set window [lindex $entry 1]
                set rest {}
                foreach part $parts { lappend rest {*}[box_subtract $part $window] }
                set parts $rest
            }
            foreach part $parts { lappend out [lef_rect $part] }
            continue
        }
        lappend out $line
    }
    set channel [open $lef_file w]
    puts -nonewline $channel [join $out "\n"]
    close $channel
    puts "pin_windows: [dict size $windows] pin layers opened, $::pin_window_own own-net shapes left out"
}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

file mkdir build/fpr_tile/views
set corner_name [string tolower $corner]
write_timing_model -library_name fpr_tile_$corner_name build/fpr_tile/views/fpr_tile_$corner_name.lib
if {$corner eq "SS"} {
    write_abstract_lef build/fpr_tile/views/fpr_tile.lef
    open_pin_windows build/fpr_tile/views/fpr_tile.lef
}

# Timing at this corner
set_case_analysis 0 [get_ports scan_en]
set reports build/fpr_tile/reports
report_worst_slack -max -digits 1 > $reports/views_${corner_name}_setup.rpt
report_worst_slack -min -digits 1 > $reports/views_${corner_name}_hold.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $reports/views_${corner_name}_hold.rpt
