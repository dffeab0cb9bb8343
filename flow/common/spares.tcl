# ======================================================================
#  spares.tcl
#  Spare-cell groups, their grid, placement and record
# ======================================================================

# Group
# Kind, master, count and the tie of each input. Each input is tied to
# the value that holds the output whatever one other input does, and
# clock pins are tied low so that the tree builder never sees them.
set spare_kinds {
    dff   SDFHx1_ASAP7_75t_R  1 {D low SI low SE low CLK low}
    icg   ICGx1_ASAP7_75t_R   1 {ENA low SE low CLK low}
    nand2 NAND2x1_ASAP7_75t_R 1 {A low B low}
    nor2  NOR2x1_ASAP7_75t_R  1 {A high B high}
    xnor2 XNOR2x1_ASAP7_75t_R 1 {A low B low}
    aoi22 AOI22x1_ASAP7_75t_R 1 {A1 low A2 low B1 low B2 low}
    oai22 OAI22x1_ASAP7_75t_R 1 {A1 high A2 high B1 high B2 high}
    inv   INVx2_ASAP7_75t_R   2 {A low}
    buf2  BUFx2_ASAP7_75t_R   1 {A low}
    buf4  BUFx4_ASAP7_75t_R   1 {A low}
    tiehi TIEHIx1_ASAP7_75t_R 1 {}
    tielo TIELOx1_ASAP7_75t_R 1 {}
}

# The first five kinds fill the group's lower row, the rest its upper.
set spare_lower_row {dff icg nand2 nor2 xnor2}

# Grid of the tile: columns and rows over its core
set spare_tile_grid {2 8}

# Clearances of the top's groups, in um
set spare_macro_halo {2.16 1.08}
set spare_tile_clear 1.08
set spare_pin_clear  2.0
set spare_snap       12.0

# Names of a group's cells: kind, or kind and index where it has several
proc spare_cells {group} {
    global spare_kinds
    set cells {}
    foreach {kind master count ties} $spare_kinds {
        for {set index 0} {$index < $count} {incr index} {
            set name [expr {$count > 1 ? "spare_${group}_$kind$index" : "spare_${group}_$kind"}]
            lappend cells $name $kind $master $ties
        }
    }
    return $cells
}

# Area of one group in um2
proc spare_group_area {} {
    global spare_kinds
    set db [ord::get_db]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set area 0.0
    foreach {kind master count ties} $spare_kinds {
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} { error "spares: no master $master" }
        set area [expr {$area + $count * double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Widths of the group's two rows in um
proc spare_row_widths {} {
    global spare_kinds spare_lower_row
    set db [ord::get_db]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set widths {0.0 0.0}
    foreach {kind master count ties} $spare_kinds {
        set row [expr {$kind in $spare_lower_row ? 0 : 1}]
        lset widths $row [expr {[lindex $widths $row] + $count * double([[$db findMaster $master] getWidth]) / $dbu}]
    }
    return $widths
}

# ----------------------------------------------------------------------
# Grids
# ----------------------------------------------------------------------

# Tile: the centres of an even grid of cells over the core, row by row
# from the south-west
proc spare_grid_tile {block} {
    global spare_tile_grid
    lassign $spare_tile_grid columns rows
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list \
                [expr {([$core xMin] + ($column + 0.5) * [$core dx] / $columns) / $dbu}] \
                [expr {([$core yMin] + ($row + 0.5) * [$core dy] / $rows) / $dbu}]]
        }
    }
    return $points
}

# Boxes that a top group must keep clear of, in um: macros with their
# halo, tiles and top-level pins with their clearances
proc spare_obstacles {block} {
    global spare_macro_halo spare_tile_clear spare_pin_clear
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        if {[$master getName] eq "fpr_tile"} {
            lassign [list $spare_tile_clear $spare_tile_clear] clear_x clear_y
        } else {
            lassign $spare_macro_halo clear_x clear_y
        }
        lappend boxes [list [expr {[$box xMin] / double($dbu) - $clear_x}] [expr {[$box yMin] / double($dbu) - $clear_y}] \
                            [expr {[$box xMax] / double($dbu) + $clear_x}] [expr {[$box yMax] / double($dbu) + $clear_y}]]
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend boxes [list [expr {[$box xMin] / double($dbu) - $spare_pin_clear}] \
                                    [expr {[$box yMin] / double($dbu) - $spare_pin_clear}] \
                                    [expr {[$box xMax] / double($dbu) + $spare_pin_clear}] \
                                    [expr {[$box yMax] / double($dbu) + $spare_pin_clear}]]
            }
        }
    }
    return $boxes
}

proc spare_clear {obstacles core x0 y0 x1 y1} {
    lassign $core cx0 cy0 cx1 cy1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} { return 0 }
    foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
    }
    return 1
}

# Top: columns at the centres of the margins, channels and tile columns,
# rows evenly from the south to the north edge. A point whose group is
# not clear moves to the nearest clear place within spare_snap, on the
# site and row grid, and is dropped where there is none.
proc spare_grid_top {block rows} {
    global spare_snap
    set dbu [$block getDbUnitsPerMicron]
    set core_box [$block getCoreArea]
    set core [list [expr {[$core_box xMin] / double($dbu)}] [expr {[$core_box yMin] / double($dbu)}] \
                   [expr {[$core_box xMax] / double($dbu)}] [expr {[$core_box yMax] / double($dbu)}]]
    lassign $core core_x0 core_y0 core_x1 core_y1
    set row_height 0.27
    set site 0.054
    lassign [spare_row_widths] lower upper
    set half_width [expr {max($lower, $upper) / 2}]

    # Columns from the tiles' edges
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fpr_tile"} continue
        set box [$inst getBBox]
        dict set edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
    }
    set starts [lsort -real [dict keys $edges]]
    set first_centre [expr {($core_x0 + [lindex $starts 0]) / 2}]
    set last_centre  [expr {([dict get $edges [lindex $starts end]] + $core_x1) / 2}]
    set columns [expr {2 * [llength $starts] + 1}]
    set pitch_x [expr {($last_centre - $first_centre) / ($columns - 1)}]
    set margin  [expr {4 * $row_height}]
    set pitch_y [expr {($core_y1 - $core_y0 - 2 * $margin) / ($rows - 1)}]

    set obstacles [spare_obstacles $block]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$core_y0 + $margin + $row * $pitch_y}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$first_centre + $column * $pitch_x}]
            set best ""
            set best_distance [expr {$spare_snap + 1}]
            set reach_x [expr {int($spare_snap / $site)}]
            set reach_y [expr {int($spare_snap / $row_height)}]
            set row_origin [expr {round(($y - $core_y0) / $row_height)}]
            set site_origin [expr {round(($x - $half_width - $core_x0) / $site)}]
            for {set dy -$reach_y} {$dy <= $reach_y} {incr dy} {
                set centre_y [expr {$core_y0 + ($row_origin + $dy) * $row_height}]
                if {abs($centre_y - $y) >= $best_distance} continue
                for {set dx -$reach_x} {$dx <= $reach_x} {incr dx} {
                    set left [expr {$core_x0 + ($site_origin + $dx) * $site}]
                    set distance [expr {hypot($left + $half_width - $x, $centre_y - $y)}]
                    if {$distance >= $best_distance} continue
                    if {![spare_clear $obstacles $core $left [expr {$centre_y - $row_height}] \
                              [expr {$left + 2 * $half_width}] [expr {$centre_y + $row_height}]]} continue
                    set best [list [expr {$left + $half_width}] $centre_y]
                    set best_distance $distance
                }
            }
            if {$best ne ""} { lappend points $best }
        }
    }
    return $points
}

# ----------------------------------------------------------------------
# Creation
# ----------------------------------------------------------------------

# Creates one group centred at x, y (um): its cells in two rows on the
# row grid, its tie nets, every input tied. The detailed placement that
# follows makes them legal.
proc spare_create {block group x y} {
    global spare_lower_row
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set nets [dict create \
        high [odb::dbNet_create $block spare_${group}_high] \
        low  [odb::dbNet_create $block spare_${group}_low]]

    # Rows at and above the row boundary nearest y
    set row_height [[$db findMaster TIEHIx1_ASAP7_75t_R] getHeight]
    set core [$block getCoreArea]
    set boundary [expr {[$core yMin] + round(($y * $dbu - [$core yMin]) / double($row_height)) * $row_height}]
    set rows {}
    foreach offset [list [expr {-$row_height}] 0] {
        set row_y [expr {$boundary + $offset}]
        set orient R0
        foreach row [$block getRows] {
            if {[lindex [$row getOrigin] 1] == $row_y} { set orient [$row getOrient] }
        }
        lappend rows [list $row_y $orient]
    }

    set widths [spare_row_widths]
    set site [expr {round(0.054 * $dbu)}]
    set next [lmap width $widths { expr {round(($x - $width / 2) * $dbu / $site) * $site} }]
    foreach {name kind master_name ties} [spare_cells $group] {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master $name]
        set row [expr {$kind in $spare_lower_row ? 0 : 1}]
        lassign [lindex $rows $row] row_y orient
        $inst setOrient $orient
        $inst setLocation [lindex $next $row] $row_y
        $inst setPlacementStatus PLACED
        lset next $row [expr {[lindex $next $row] + [$master getWidth]}]
        foreach {pin value} $ties {
            [$inst findITerm $pin] connect [dict get $nets $value]
        }
        switch $kind {
            tiehi { [$inst findITerm H] connect [dict get $nets high] }
            tielo { [$inst findITerm L] connect [dict get $nets low] }
        }
    }
}

# Creates a group at each point, numbered in the points' order, joins
# the supplies and sets cells and tie nets dont-touch, which bars any
# later connection to them.
proc spare_insert {block points} {
    set number 0
    foreach point $points {
        spare_create $block [format g%02d $number] {*}$point
        incr number
    }
    global_connect
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    foreach net [$block getNets] {
        if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
    }
    puts [format "spares: %d groups, %.2f um2" $number [expr {$number * [spare_group_area]}]]
    return $number
}

# Fixes every spare where the detailed placement left it and writes the
# record that the spare check compares the final database with.
proc spare_fix {block record} {
    set file [open $record w]
    puts $file "# instance master x y orientation (database units)"
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        $inst setPlacementStatus FIRM
        lassign [$inst getLocation] x y
        puts $file "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
    }
    close $file
}
