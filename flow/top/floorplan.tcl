# ======================================================================
#  floorplan.tcl
#  Top die, tile and SRAM placement, taps and pins
# ======================================================================

set corner SS
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/fpr"}]
source flow/common/libraries.tcl
source flow/top/macros.tcl

read_verilog $top_build/synth.v
link_design fpr

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Macros by name
# ----------------------------------------------------------------------

# Returns the one instance whose name matches the pattern, at any level.
proc find_macro {pattern} {
    set found [lmap inst [[ord::get_db_block] getInsts] {
        expr {[regexp "^${pattern}\$" [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

set separator {[./]}
for {set t 0} {$t < 8} {incr t} {
    set tile($t) [find_macro u_tile$t]
}
for {set k 0} {$k < 4} {incr k} {
    set value_ram($k) [find_macro "u_values${separator}u_ram_$k${separator}u_macro"]
}
for {set k 0} {$k < 6} {incr k} {
    set program_ram($k) [find_macro "u_programs${separator}u_ram_$k${separator}u_macro"]
}
set previous_ram [find_macro "u_results${separator}u_previous${separator}u_macro"]

# ----------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------

# All sizes are whole sites (0.054 um) across and whole rows (0.27 um) up,
# so that every macro's origin lies on the placement grid.
set site_width 0.054
set row_height 0.27
proc sites {width} { global site_width; return [expr {int(ceil($width / $site_width - 1e-6))}] }
proc rows  {height} { global row_height; return [expr {int(ceil($height / $row_height - 1e-6))}] }
proc across {count} { global site_width; return [expr {$count * $site_width}] }
proc up     {count} { global row_height; return [expr {$count * $row_height}] }
proc master_size {inst} {
    global dbu
    set master [$inst getMaster]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

lassign [master_size $tile(0)]         tile_width tile_height
lassign [master_size $program_ram(0)]  program_width program_height
lassign [master_size $value_ram(0)]    value_width value_height
lassign [master_size $previous_ram]    previous_width previous_height

# Channels between tile columns are the widest whole number of sites
# within the specification's 12 um. The west and east margins, which
# carry the results of columns 0 and 3, are as wide as a channel.
set channel_sites [expr {int(12.0 / $site_width)}]
set channel       [across $channel_sites]
set side_margin   $channel

# Rows of macros
# The M4 tracks (0.048 um) and the rows (0.27 um) meet every eight rows
# (2.16 um). Every macro row starts on such a line, so that the M4 pins
# of the tiles and SRAMs lie on their tracks in every orientation; off
# the grid, the router finds no access to them.
set grid_rows 8
proc on_grid {count} { global grid_rows; return [expr {$grid_rows * int(ceil($count / double($grid_rows)))}] }

# Band
# From south to north: a strip under the program macros, the program
# macros, a strip for the logic between the macro rows, the row of value
# store and previous-value store, and a gap to the north tile row. Each
# gap is at least as wide as given. Over the program macros only M6
# runs east and west, so the read and write buses of the outer macros
# (some 1,000 nets towards the loader at the centre) need the two strips
# beside the row: with 2.8 um under it, they crowded into the mouths of
# the input channels and the router could not close there. Once the
# tile's abstract covered all its metal, the strip under the row lost the
# room the router had taken over the south tiles' north edge, and 6.48 um
# left 1,600 markers at the west input channel's mouth, so it is 10.8 um.
set edge_rows      8
set south_gap_rows 40
set logic_gap_rows 40
set north_gap_rows 8
set south_rows   $edge_rows
set program_rows [on_grid [expr {$south_rows + [rows $tile_height] + $south_gap_rows}]]
set value_rows   [on_grid [expr {$program_rows + [rows $program_height] + $logic_gap_rows}]]
set north_rows   [on_grid [expr {$value_rows + [rows $value_height] + $north_gap_rows}]]
set edge_margin  [up $edge_rows]
set band_height  [up [expr {$north_rows - $south_rows - [rows $tile_height]}]]

set die_width  [across [expr {2 * [sites $side_margin] + 4 * [sites $tile_width] + 3 * $channel_sites}]]
set die_height [up [expr {$north_rows + [rows $tile_height] + $edge_rows}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# Routing layers
# Signals use M2 to M7, and M8 and M9 carry only the supply mesh. Clock nets
# stay on M4 and up, where the wires are wider.
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------

# Column c holds tile c in the north row and tile c + 4 in the south row.
# Columns 0 and 2 are mirrored so that each input channel has window pins
# on both sides, and the south row is turned so that every tile's south
# edge faces the band.
set orientations {MY R0 MY R0 R180 MX R180 MX}
set south_row_y  $edge_margin
set north_row_y  [up $north_rows]

# Distance of a pin's centre from the nearest track of its layer, across
# the layer's direction, in database units
proc track_error {iterm} {
    global block
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
        set at [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        set tracks [$grid getGridX]
        set at [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    return [expr {($at - [lindex $tracks 0]) % $step}]
}

# A signal pin of the tile on each routing direction
proc probe_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        if {[$layer getDirection] eq $direction} { return $iterm }
    }
    error "floorplan: [$inst getName] has no signal pin on a [string tolower $direction] layer"
}

# Each column starts a full channel east of the column before it, and
# steps back site by site until the pins on the tile's south edge (M5)
# lie on their tracks. This narrows the channel by at most seven sites.
set column_x [sites $side_margin]
for {set column 0} {$column < 4} {incr column} {
    set north_tile $tile($column)
    set south_tile $tile([expr {$column + 4}])
    for {set step 0} {$step < $grid_rows} {incr step} {
        set x [across [expr {$column_x - $step}]]
        foreach inst [list $north_tile $south_tile] {
            if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
        }
        place_macro -macro_name [$north_tile getName] -location [list $x $north_row_y] \
            -orientation [lindex $orientations $column] -exact
        place_macro -macro_name [$south_tile getName] -location [list $x $south_row_y] \
            -orientation [lindex $orientations [expr {$column + 4}]] -exact
        if {[track_error [probe_pin $north_tile VERTICAL]] == 0 &&
            [track_error [probe_pin $south_tile VERTICAL]] == 0} break
    }
    if {$step == $grid_rows} { error "floorplan: column $column finds no place on the M5 tracks" }
    set column_x [expr {$column_x - $step + [sites $tile_width] + $channel_sites}]
}

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------

# Every macro has its pins on its west edge (M4), and each is turned so
# that they face the logic that uses them. The value store macros west of
# the die's centre are mirrored, so that their pins face the value store
# logic and the scheduler at the centre. A gap of 100 sites beside a pin
# edge leaves M5 tracks for the pins to rise over the neighbour.
set pin_gap    [across 100]
set centre_x   [across [expr {[sites $die_width] / 2}]]
set program_y  [up $program_rows]
set value_y    [up $value_rows]

# Program store
# Three macros on each side, the outer ones flush with the die edge. The
# outer and middle macros of a side face each other across a shared gap
# of two pin gaps, and the middle one's body, not a pin edge, covers the
# mouth of the input channel below it, which the window and configuration
# buses of the south tiles cross on M5 and M7. The inner macros face the
# loader in the centre gap. A strip of eight sites parts the middle and
# inner macros, whose facing edges carry no pins.
set program_sites [sites $program_width]
set shared_gap    [expr {2 * [sites $pin_gap]}]
set macro_space   8
set west_sites    [list 0 [expr {$program_sites + $shared_gap}] \
                        [expr {2 * $program_sites + $shared_gap + $macro_space}]]
set east_end      [sites $die_width]
set east_sites    [list [expr {$east_end - 3 * $program_sites - $shared_gap - $macro_space}] \
                        [expr {$east_end - 2 * $program_sites - $shared_gap}] \
                        [expr {$east_end - $program_sites}]]
foreach k {0 1 2} orientation {MY R0 MY} {
    place_macro -macro_name [$program_ram($k) getName] -orientation $orientation -exact \
        -location [list [across [lindex $west_sites $k]] $program_y]
}
foreach k {3 4 5} orientation {R0 MY R0} {
    place_macro -macro_name [$program_ram($k) getName] -orientation $orientation -exact \
        -location [list [across [lindex $east_sites [expr {$k - 3}]]] $program_y]
}
set centre_gap [expr {[lindex [[$program_ram(3) getBBox] xMin] 0] / double($dbu) - \
                      [lindex [[$program_ram(2) getBBox] xMax] 0] / double($dbu)}]

# Value store
# RAM 0 and 1 face each other across a spine of 200 sites at the centre,
# which holds the read address, write-back and window fan-out. RAM 2 and
# 3 sit outside them with a pin gap each. The spine is centred 3 sites
# east of the VSS strap of the top's M7 nearest to 20 sites west of the
# die's centre, which puts two VDD straps and one VSS strap on its rows.
# Centred on the die, the rows held one strap of each net, and their ends
# drew the value store's logic current 4.5 um along the M2 rails, where the
# top's worst drop lay on both nets. The straps count from the die's west
# edge, so the spine is placed by them: placed by the centre of the wider
# die of the larger tile, the value store moved 0.432 um against them, and
# the macro grid's M6 met the M7 vias at RAM 3's west edge in 16 M6.W.3
# markers.
set spine [across 200]
set m7_pitch 5.4
set spine_centre [expr {$m7_pitch * round(($centre_x - [across 20]) / $m7_pitch) + [across 3]}]
set value_step [expr {[sites $value_width] + [sites $pin_gap]}]
set spine_west [expr {$spine_centre - $spine / 2}]
set spine_east [expr {$spine_centre + $spine / 2}]
place_macro -macro_name [$value_ram(0) getName] -orientation MY -exact \
    -location [list [across [expr {[sites $spine_west] - [sites $value_width]}]] $value_y]
place_macro -macro_name [$value_ram(2) getName] -orientation MY -exact \
    -location [list [across [expr {[sites $spine_west] - [sites $value_width] - $value_step}]] $value_y]
place_macro -macro_name [$value_ram(1) getName] -orientation R0 -exact \
    -location [list [across [sites $spine_east]] $value_y]
place_macro -macro_name [$value_ram(3) getName] -orientation R0 -exact \
    -location [list [across [expr {[sites $spine_east] + $value_step}]] $value_y]

# Previous-value store
# East of the value store, back to back with RAM 3, with its pins facing
# the result engine and the host output logic towards the east edge.
set previous_x [across [expr {[sites $spine_east] + $value_step + [sites $value_width] + [sites $pin_gap]}]]
place_macro -macro_name [$previous_ram getName] -orientation MY -exact \
    -location [list $previous_x $value_y]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus LOCKED }
}

# Every signal pin of every macro must lie on a track of its layer.
set off_track {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[track_error $iterm] != 0} { lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
if {[llength $off_track]} {
    error "floorplan: [llength $off_track] macro pins off their tracks, such as [lrange $off_track 0 4]"
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# Rows are cut 2.16 um beside and 1.08 um above and below every macro,
# which keeps cells off the SRAM pins. In a pin gap this leaves a strip
# of 1.08 um, where the BIST compare gates of the macro's read data can
# sit right beside its pins.
# The gap between the backs of value store RAM 3 and the previous-value
# store, and the pocket above the shorter previous-value store up to the
# top of RAM 3, are cut out of the rows, so that they hold no cells. Their
# rows end against RAM 3 and are fed from one side only. Two BUFx12f clock
# buffers of RAM 3 legalized at those row ends dropped 1.81% of VDD in the
# gap, and 1.80% of VSS in the pocket once the gap was closed, where the
# rest of the die stayed under 1.55%.
set ram_box [$value_ram(3) getBBox]
set previous_box [$previous_ram getBBox]
set gap [list [$ram_box xMax] [$ram_box yMin] [$previous_box xMax] [$ram_box yMax]]
lassign $gap gap_x0 gap_y0 gap_x1 gap_y1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $gap_y0 || [$box yMin] >= $gap_y1 || [$box xMax] <= $gap_x0 || [$box xMin] >= $gap_x1} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set row_end [$box xMax]
    set west_sites [expr {($gap_x0 - $origin_x) / $step}]
    set east_x [expr {$origin_x + (($gap_x1 - $origin_x + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_end - $east_x) / $step}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $step
    }
}

set halo_x 2.16
set halo_y 1.08
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25 -halo_width_x $halo_x -halo_width_y $halo_y


# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Places ports evenly over a stretch of one edge, in the order given.
proc place_along {ports edge layer from to} {
    global die_width die_height
    set count [llength $ports]
    set step [expr {($to - $from) / $count}]
    set at [expr {$from + $step / 2}]
    foreach port $ports {
        switch $edge {
            west  { set location [list 0 $at] }
            east  { set location [list $die_width $at] }
            south { set location [list $at 0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}

proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# Host streams
# Both streams enter at the height of the logic strip and the value
# store row, above the program macros, which block M4 at the edges.
set stream_bottom [expr {$program_y + $program_height + 1.0}]
set stream_top    [expr {$north_row_y - 1.0}]
place_along [concat host_in_valid host_in_ready [bus_bits host_in_data 128]] \
    west M4 $stream_bottom $stream_top
place_along [concat host_out_valid host_out_ready [bus_bits host_out_data 128]] \
    east M4 $stream_bottom $stream_top

# Test port, clock and reset
# All enter from the south edge within the channel between columns 1 and
# 2, which carries them up to the band. Scan inputs and the slow controls
# take M5, scan outputs and the clock M7, whose wider wires the clock
# trunk keeps up the channel.
set channel_west [expr {[lindex [[$tile(1) getBBox] xMax] 0] / double($dbu)}]
set channel_east [expr {[lindex [[$tile(2) getBBox] xMin] 0] / double($dbu)}]
set pin_margin 0.5
place_along [concat [bus_bits scan_in 64] tck tms tdi trst_n rst_n scan_en] south M5 \
    [expr {$channel_west + $pin_margin}] [expr {$channel_east - $pin_margin}]
set scan_outputs [bus_bits scan_out 64]
place_along [concat [lrange $scan_outputs 0 31] clk tdo [lrange $scan_outputs 32 end]] south M7 \
    [expr {$channel_west + $pin_margin}] [expr {$channel_east - $pin_margin}]

set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
    error "floorplan: ports without a place: $unplaced"
}

# ----------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------

source flow/top/scan_swap.tcl

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------

file mkdir $top_build/reports
set record [open $top_build/reports/floorplan.rpt w]
puts $record [format "%-26s %9.3f x %.3f um" die $die_width $die_height]
puts $record [format "%-26s %9.3f x %.3f um" tile $tile_width $tile_height]
for {set column 0} {$column < 3} {incr column} {
    set gap [expr {double([[$tile([expr {$column + 1}]) getBBox] xMin] - [[$tile($column) getBBox] xMax]) / $dbu}]
    puts $record [format "%-26s %9.3f um" "channel $column to [expr {$column + 1}]" $gap]
}
puts $record [format "%-26s %9.3f um" "west margin" [expr {double([[$tile(0) getBBox] xMin]) / $dbu}]]
puts $record [format "%-26s %9.3f um" "east margin" [expr {$die_width - double([[$tile(3) getBBox] xMax]) / $dbu}]]
puts $record [format "%-26s %9.3f um" "north and south margin" $edge_margin]
puts $record [format "%-26s %9.3f um" band $band_height]
puts $record [format "%-26s %9.3f um" "program centre gap" $centre_gap]
puts $record [format "%-26s %9.3f um" "value store spine" $spine]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                  [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]] {
    set box [$inst getBBox]
    puts $record [format "%-32s %-18s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $record

write_db $top_build/1_floorplan.odb
write_def $top_build/1_floorplan.def
