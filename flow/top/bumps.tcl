#!/usr/bin/env tclsh
# ======================================================================
#  bumps.tcl
#  Bump array and supply feed points of the top
# ======================================================================

# Sourced by pdn.tcl for the mesh under the bumps, and run alone to write
# the feed points for the sign-off's power sources:
#   tclsh flow/top/bumps.tcl DEF OUT.toml

# Bumps stand at a 50 um pitch and no 16 um pad overhangs the die's edge.
# The columns stand 10 um east of centred, which puts the middle column at
# 140.8 um, on the centre of the value store's and previous-value store's
# current (103 to 181 um); centred, it ran over the spine's west half at
# 130.8 um, and the worst VDD drop lay 17 to 22 um from it, on the SRAM
# clock buffers of the west pin gap (runs/R018). The rows start from the
# south edge, which puts rows at 158 and 208 um, on either side of the
# value store (172.8 to 200.8 um), the band's densest current. VDD and VSS
# alternate along rows and columns, VSS on the south-west corner, so that
# the value store has a VDD bump south and a VSS bump north of it.
# Centred rows had put a VSS bump over it, 50 um from the nearest VDD
# bumps. A shift of whole microns keeps the M9 straps where they are.
set bump_pitch 50.0
set bump_pad   16.0
set column_shift 10.0

# M9 straps run north, one VDD and one VSS 0.5 um apart in each 1 um, so
# that each 16 um pad lies over sixteen whole straps of its own net, the
# nearest 0.25 um off its centre. Straps of 0.46 um leave the deck's
# minimum gap of 0.04 um (M8.S.1, M9.S.1) and put 92% of M8 and M9 under
# metal, against 58% with 1.44 um straps at the 0.5 um spacing of wide
# metal. The mesh was 65% of the top's worst drop (runs/R018), so its
# straps grew from 0.44 to 0.46 um.
set mesh_pitch 1.0
set mesh_width 0.46

# Centres of the bumps along one side of the die, centred on it or
# starting from its low edge
proc bump_centres {length {from centre}} {
    global bump_pitch bump_pad column_shift
    set count [expr {int(floor(($length - $bump_pad) / $bump_pitch)) + 1}]
    if {$from eq "edge"} {
        set first [expr {$bump_pad / 2}]
    } else {
        set first [expr {($length - ($count - 1) * $bump_pitch) / 2 + $column_shift}]
    }
    set last [expr {$first + ($count - 1) * $bump_pitch}]
    if {$first < $bump_pad / 2 || $last > $length - $bump_pad / 2} {
        error "bumps.tcl: pads from $first to $last um overhang a side of $length um"
    }
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        lappend centres [expr {$first + $i * $bump_pitch}]
    }
    return $centres
}

# Offset of the first VDD strap's centre line from the die's west edge,
# as the grid's -offset takes it
proc mesh_offset {die_width} {
    global mesh_pitch
    set vdd_centre [expr {[lindex [bump_centres $die_width] 0] - $mesh_pitch / 4}]
    return [format %.3f [expr {fmod($vdd_centre, $mesh_pitch)}]]
}

# Feed points {net {{layer x y} ..}}: the pad joins every strap of its own
# net that lies wholly under it, so each such strap gets points at 3 um
# steps across the pad.
proc bump_sources {die_width die_height} {
    global mesh_pitch mesh_width bump_pad
    set sources [dict create VDD {} VSS {}]
    set reach [expr {($bump_pad - $mesh_width) / 2}]
    set i 0
    foreach x [bump_centres $die_width] {
        set j 0
        foreach y [bump_centres $die_height edge] {
            if {($i + $j) % 2 == 1} {
                set net VDD
                set first [expr {$x - $mesh_pitch / 4}]
            } else {
                set net VSS
                set first [expr {$x + $mesh_pitch / 4}]
            }
            set straps {}
            set span [expr {int(ceil($bump_pad / $mesh_pitch))}]
            for {set k -$span} {$k <= $span} {incr k} {
                set strap_x [expr {$first + $k * $mesh_pitch}]
                if {abs($strap_x - $x) <= $reach} { lappend straps $strap_x }
            }
            foreach strap_x $straps {
                foreach dy {-6.0 -3.0 0.0 3.0 6.0} {
                    dict lappend sources $net [list M9 [format %.3f $strap_x] [format %.3f [expr {$y + $dy}]]]
                }
            }
            incr j
        }
        incr i
    }
    return $sources
}

# ----------------------------------------------------------------------
# Feed point file
# ----------------------------------------------------------------------

if {[info exists argv0] && [file tail $argv0] eq "bumps.tcl"} {
    lassign $argv def_file out_file
    if {$out_file eq ""} {
        puts stderr "usage: tclsh flow/top/bumps.tcl DEF OUT.toml"
        exit 2
    }
    set text [read [open $def_file]]
    if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> units] ||
        ![regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> x0 y0 x1 y1]} {
        puts stderr "bumps.tcl: no UNITS or DIEAREA in $def_file"
        exit 1
    }
    set die_width  [expr {double($x1 - $x0) / $units}]
    set die_height [expr {double($y1 - $y0) / $units}]
    set sources [bump_sources $die_width $die_height]

    set out [open $out_file w]
    puts $out "# ======================================================================"
    puts $out "#  [file tail $out_file]"
    puts $out "#  Bump feed points of the top"
    puts $out "# ======================================================================"
    puts $out ""
    puts $out "# Generated by flow/top/bumps.tcl from the die of [file tail $def_file]"
    puts $out [format "# (%.3f x %.3f um). It is not edited by hand." $die_width $die_height]
    puts $out ""
    puts $out "\[power.sources\]"
    foreach net {VDD VSS} {
        puts $out "$net = \["
        foreach point [dict get $sources $net] {
            lassign $point layer x y
            puts $out "    \[\"$layer\", $x, $y\],"
        }
        puts $out "\]"
    }
    close $out
    puts [format "bumps.tcl: %d VDD and %d VSS feed points" \
              [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]
}
