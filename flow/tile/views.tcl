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
# Pin openings of the abstract
# ----------------------------------------------------------------------

# The abstract grows and merges the routed shapes into obstructions that
# cover every shape, the pins included, so the top's wire that ends on a
# pin would meet an obstruction. Around each signal pin the obstructions
# are opened by 0.096 um, which lies within the strip that route.tcl kept
# free of other tile metal, and any shape drawn inside an opening is put
# back as drawn. Supply pins are cut out as drawn.
set pin_clearance 0.096

# The merged obstructions fill the gaps between the ends of the tile's
# wires along a track, so an obstruction's straight edge can hide a wire
# end. The router keeps the corner-to-corner spacing of the technology LEF
# (20 nm on M3) only against corners that it sees, and against a straight
# edge it keeps the parallel spacing (18 nm), so a top wire on the next
# track could end within 20 nm of the hidden wire end. The merged
# obstructions of the routing layers are therefore grown by 2 nm on every
# side: the next track then lies 16 nm from them, and the top keeps a
# track away. The pin openings are cut after the growth.
set obstruction_growth 0.002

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

# Parts of the boxes outside every box of holes
proc boxes_subtract {boxes holes} {
    set kept {}
    foreach box $boxes {
        set parts [list $box]
        foreach hole $holes {
            if {![box_overlap $box $hole]} continue
            set rest {}
            foreach part $parts { lappend rest {*}[box_subtract $part $hole] }
            set parts $rest
        }
        lappend kept {*}$parts
    }
    return $kept
}

# Obstructions of a LEF macro, by layer in the file's order
proc lef_obstructions {lef_file} {
    set channel [open $lef_file]
    set lines [split [read $channel] "\n"]
    close $channel
    set found [dict create]
    set section ""
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set section obs; continue }
        if {$section ne "obs"} continue
        if {[regexp {^\s*END\s*$} $line]} { return $found }
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            dict set found $layer {}
        } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            dict lappend found $layer [list $x0 $y0 $x1 $y1]
        } elseif {[string trim $line] ne ""} {
            error "views: unread line in the obstructions of $lef_file: $line"
        }
    }
    error "views: $lef_file has no obstructions"
}

proc open_pins {lef_file drawn_file} {
    global pin_clearance
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [list 0.0 0.0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

    # Pins and openings by layer
    set pins [dict create]
    set openings [dict create]
    foreach bterm [$block getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set pin [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                              [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
                dict lappend pins $layer $pin
                if {$supply} {
                    dict lappend openings $layer $pin
                    continue
                }
                lassign $pin x0 y0 x1 y1
                dict lappend openings $layer [box_clip [list [expr {$x0 - $pin_clearance}] [expr {$y0 - $pin_clearance}] \
                                                             [expr {$x1 + $pin_clearance}] [expr {$y1 + $pin_clearance}]] $outline]
            }
        }
    }

    # Merged obstructions less the openings, and the drawn shapes inside
    # the openings less the pins
    set merged [lef_obstructions $lef_file]
    global obstruction_growth
    dict for {layer boxes} $merged {
        if {![regexp {^M[2-7]$} $layer]} continue
        set grown {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            lappend grown [box_clip [list [expr {$x0 - $obstruction_growth}] [expr {$y0 - $obstruction_growth}] \
                                          [expr {$x1 + $obstruction_growth}] [expr {$y1 + $obstruction_growth}]] $outline]
        }
        dict set merged $layer $grown
    }
    set drawn [lef_obstructions $drawn_file]
    set put_back 0
    dict for {layer boxes} $merged {
        if {![dict exists $openings $layer]} continue
        set layer_openings [dict get $openings $layer]
        set kept [boxes_subtract $boxes $layer_openings]
        if {[dict exists $drawn $layer]} {
            foreach shape [dict get $drawn $layer] {
                foreach opening $layer_openings {
                    if {![box_overlap $shape $opening]} continue
                    set parts [boxes_subtract [list [box_clip $shape $opening]] [dict get $pins $layer]]
                    lappend kept {*}$parts
                    incr put_back [llength $parts]
                }
            }
        }
        dict set merged $layer $kept
    }

    # Cuts of the tile's own vias at the pins
    # The pin's own net leaves it by a via inside the pin, and the merged
    # abstract holds no cut layer, so a top via that lands on the same pin
    # could stand closer to it than the cut spacing. The cuts of every via
    # on a signal pin's layer that touch the pin's opening are added as
    # obstructions of their cut layer.
    set cuts [dict create]
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $itr begin $wire
        while {[$itr next $shape]} {
            if {![$shape isVia]} continue
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] vx vy
            set metals [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
            foreach part [$via getBoxes] {
                set cut_layer [$part getTechLayer]
                if {$cut_layer eq "NULL" || [$cut_layer getType] ne "CUT"} continue
                set cut [list [expr {double($vx + [$part xMin]) / $dbu}] [expr {double($vy + [$part yMin]) / $dbu}] \
                              [expr {double($vx + [$part xMax]) / $dbu}] [expr {double($vy + [$part yMax]) / $dbu}]]
                foreach metal $metals {
                    if {![dict exists $pins $metal]} continue
                    foreach opening [dict get $openings $metal] {
                        if {[box_overlap $cut $opening]} {
                            dict lappend cuts [$cut_layer getName] $cut
                            break
                        }
                    }
                }
            }
        }
    }
    set cut_count 0
    dict for {layer boxes} $cuts {
        set boxes [lsort -unique $boxes]
        incr cut_count [llength $boxes]
        if {[dict exists $merged $layer]} {
            dict set merged $layer [concat [dict get $merged $layer] $boxes]
        } else {
            dict set merged $layer $boxes
        }
    }

    # Rewrite the abstract
    set channel [open $lef_file]
    set lines [split [read $channel] "\n"]
    close $channel
    set out {}
    set section ""
    foreach line $lines {
        if {$section eq "" && [regexp {^\s*OBS\s*$} $line]} {
            set section obs
            lappend out $line
            dict for {layer boxes} $merged {
                lappend out "    LAYER $layer ;"
                foreach box [lsort -unique $boxes] {
                    lappend out [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
                }
            }
            continue
        }
        if {$section eq "obs"} {
            if {[regexp {^\s*END\s*$} $line]} {
                set section done
                lappend out $line
            }
            continue
        }
        lappend out $line
    }
    set channel [open $lef_file w]
    puts -nonewline $channel [join $out "\n"]
    close $channel
    set count [tcl::mathop::+ {*}[lmap layer [dict keys $openings] { llength [dict get $openings $layer] }]]
    puts "pin_openings: obstructions of M2 to M7 grown by $obstruction_growth um; $count pins opened on [join [dict keys $openings] {, }], $put_back drawn shapes put back, $cut_count via cuts at the pins"
}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

file mkdir build/fpr_tile/views
set corner_name [string tolower $corner]
write_timing_model -library_name fpr_tile_$corner_name build/fpr_tile/views/fpr_tile_$corner_name.lib
if {$corner eq "SS"} {
    # Drawn shapes near the edges, for the pin openings
    set drawn_lef build/fpr_tile/views/fpr_tile_drawn.lef
    write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $drawn_lef
    write_abstract_lef build/fpr_tile/views/fpr_tile.lef
    open_pins build/fpr_tile/views/fpr_tile.lef $drawn_lef
    file delete $drawn_lef
}

# Timing at this corner
set_case_analysis 0 [get_ports scan_en]
set reports build/fpr_tile/reports
report_worst_slack -max -digits 1 > $reports/views_${corner_name}_setup.rpt
report_worst_slack -min -digits 1 > $reports/views_${corner_name}_hold.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $reports/views_${corner_name}_hold.rpt
