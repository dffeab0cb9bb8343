# ======================================================================
#  floorplan.tcl
#  Tile die, rows, taps, pins and scan flip-flops
# ======================================================================

set corner SS
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
source flow/common/libraries.tcl

read_verilog build/fpr_tile/synth.v
link_design fpr_tile
read_sdc constraints/fpr_tile/func.sdc

# Scan flip-flops
# Swapped before sizing, so that the die is sized for the scan netlist.
source flow/common/scan_swap.tcl

# ----------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------

# The die is twice as tall as wide, with its width on the 0.054 um site
# grid. The core keeps 1.08 um clear on every side and holds whole rows,
# so up to one row height of the top margin may stay empty.
set utilization  0.52
set aspect_ratio 2.0
set core_margin  1.08
set site_width   0.054
set row_height   0.27
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare groups are placed after global placement, but their area counts
# in the utilization that sizes the die.
source flow/common/spares.tcl
set spare_area [expr {[::tcl::mathop::* {*}$spare_tile_grid] * [spare_group_area]}]
puts [format "floorplan: spare area %.2f um2" $spare_area]

proc placed_area {block} {
    global spare_area
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu + $spare_area}]
}

# Lays out rows and taps for a die of the given width and returns the
# utilization that cells and taps reach.
proc try_die {die_width} {
    upvar block block dbu dbu
    global aspect_ratio core_margin row_height tap_master tap_distance
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_master} { odb::dbInst_destroy $inst }
    }
    set die_height [expr {$aspect_ratio * $die_width}]
    set rows [expr {int(($die_height - 2 * $core_margin) / $row_height + 1e-6)}]
    set core_top [expr {$core_margin + $rows * $row_height}]
    initialize_floorplan -site asap7sc7p5t \
        -die_area  [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top]
    tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance
    set core [$block getCoreArea]
    return [expr {[placed_area $block] / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
}

# Port buffers and fan-out trees
# Both are part of the netlist that is placed, so they are added before
# the die is sized. Synthesis leaves the trees of the window bits (64
# selector inputs each) to layout. Scan enable is buffered too, so its
# case analysis is lifted here. The scan ports are buffered when the
# chains are stitched.
set core_area [expr {[placed_area $block] / $utilization}]
try_die [expr {round(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design -pre_placement

# Taps count toward utilization, so the die is sized, tapped and measured
# again until the width that comes nearest 52% is found. The width is 2
# sites more than a multiple of 4, which makes the height an odd number of
# half M4 pitches (0.024 um). The pins on the west and east edges of a
# tile turned upside down at the top then still lie on the top's tracks.
set tried {}
while {1} {
    set core_width [expr {sqrt($core_area / $aspect_ratio)}]
    set sites [expr {4 * round((($core_width + 2 * $core_margin) / $site_width - 2) / 4.0) + 2}]
    if {[dict exists $tried $sites]} break
    set die_width [expr {$sites * $site_width}]
    set measured [try_die $die_width]
    dict set tried $sites $measured
    puts [format "floorplan: die %.3f x %.3f um, utilization %.2f%%" \
              $die_width [expr {$aspect_ratio * $die_width}] [expr {100 * $measured}]]
    set core_area [expr {$core_area * $measured / $utilization}]
}
set best [lindex [lsort -real -index 1 [lmap {sites measured} $tried {
    list $sites [expr {abs($measured - $utilization)}]
}]] 0 0]
set die_width  [expr {$best * $site_width}]
set die_height [expr {$aspect_ratio * $die_width}]
set measured [try_die $die_width]
puts [format "floorplan: chosen die %.3f x %.3f um, utilization %.2f%%" \
          $die_width $die_height [expr {100 * $measured}]]

# Tracks
source $platform_dir/openRoad/make_tracks.tcl

# Routing layers
# M1 carries the rails and cell pins, so signals start on M2. Clock nets
# stay on M4 and up, where the wires are wider.
set_routing_layers -signal M2-M6 -clock M4-M6

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Each pin reaches into the die just past the via on the innermost track
# that crosses it, to M3 or M5 from an M4 pin and to M4 or M6 from an M5
# pin. The tracks fall differently on each edge. route.tcl keeps the pin's
# layer free beyond the pin, so that the pin's own net leaves it by such a
# via, which then lies whole inside the pin.
set pin_depth [dict create west 0.180 east 0.192 south 0.192]

# Places ports evenly over a stretch of one edge, in the order given.
proc place_along {ports edge layer from to} {
    global pin_depth
    set depth [dict get $pin_depth $edge]
    set count [llength $ports]
    if {$count == 0} { error "place_along: no ports for $edge $from-$to" }
    set step [expr {($to - $from) / $count}]
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set right [expr {double([$die xMax]) / $dbu}]
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
    set at [expr {$from + $step / 2}]
    foreach port $ports {
        switch $edge {
            west  { set location [list 0 $at];      set size [list $depth $width] }
            east  { set location [list $right $at]; set size [list $depth $width] }
            south { set location [list $at 0];      set size [list $width $depth] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}

# Ports of a bus, by bit index
proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# West edge
# The window enters in bit order from the south, so each 64-bit quarter
# lies beside its own band of first-stage selectors over the lower three
# quarters of the edge. The window's control and the configuration load
# follow above it.
set edge_clear    2.0
set window_top    [expr {0.75 * $die_height}]
set control_top   [expr {0.78 * $die_height}]
place_along [bus_bits win_data 256] west M4 $edge_clear $window_top
place_along [concat win_valid win_bank [bus_bits win_tag 10]] west M4 $window_top $control_top
place_along [concat cfg_valid cfg_bank [bus_bits cfg_tile 3] [bus_bits cfg_beat 3] [bus_bits cfg_data 128]] \
    west M4 $control_top [expr {$die_height - $edge_clear}]

# East edge
# Results leave beside the second stage, at the middle of the window's
# height.
set results {}
for {set lane 0} {$lane < 16} {incr lane} {
    lappend results "res_value\[$lane\]" "res_change\[$lane\]"
}
set results [concat $results [bus_bits res_tag 10] res_bank res_valid]
set result_middle [expr {$window_top / 2}]
set result_span   [expr {0.5 * [llength $results]}]
place_along $results east M4 [expr {$result_middle - $result_span / 2}] [expr {$result_middle + $result_span / 2}]

# South edge
# Chain k enters and leaves in the k-th eighth of the edge, where its
# flip-flops will be stitched. Clock, reset, scan enable and index sit at
# the middle.
set scan_chains 8
set strip [expr {$die_width / $scan_chains}]
for {set k 0} {$k < $scan_chains} {incr k} {
    place_along [list "scan_in\[$k\]"]  south M5 [expr {($k + 0.2) * $strip}] [expr {($k + 0.4) * $strip}]
    place_along [list "scan_out\[$k\]"] south M5 [expr {($k + 0.6) * $strip}] [expr {($k + 0.8) * $strip}]
}
set middle [expr {$die_width / 2}]
place_along [concat [bus_bits tile_index 3] rst_n clk scan_en] south M5 [expr {$middle - 1.8}] [expr {$middle + 1.8}]

set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
    error "floorplan: ports without a place: $unplaced"
}

write_db build/fpr_tile/1_floorplan.odb
write_def build/fpr_tile/1_floorplan.def
