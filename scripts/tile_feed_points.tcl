# ======================================================================
#  tile_feed_points.tcl
#  Supply feed points of the tile at the top's M7 vias
# ======================================================================

# The top's M7 straps cross every tile copy and land on the tile's M6
# straps with vias. The tile's drop analysis is fed at those crossings,
# so that the drop along M6 between two vias is counted. The copies sit
# at different phases of the M7 pitch, and the copy whose M6 straps run
# farthest from a via is taken. The points are written into the [power]
# table of the tile's sign-off configuration, between two marker lines.
#
# FEED_LAYOUT names the tile database (default the final one), FEED_TOML
# the configuration to update.
set layout [expr {[info exists ::env(FEED_LAYOUT)] ? $::env(FEED_LAYOUT) : "build/fpr_tile/final.odb"}]
set config [expr {[info exists ::env(FEED_TOML)] ? $::env(FEED_TOML) : "signoff/fpr_tile.toml"}]
set top_grid flow/top/pdn.tcl
set top_floorplan flow/top/floorplan.tcl
set site_width 0.054

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc option {words name path} {
    set at [lsearch -exact $words $name]
    if {$at < 0} { error "tile_feed_points: $name not found on the M7 strap of $path" }
    return [lindex $words [expr {$at + 1}]]
}

# ----------------------------------------------------------------------
# Top's M7 straps
# ----------------------------------------------------------------------

# pdngen centres the first strap of the grid's first net on the offset
# from the core's origin (the die's, at the top) and the other net half
# a pitch further.
set grid_text [read_text $top_grid]
if {![regexp -line {^\s*add_pdn_stripe\s+-grid\s+core\s+-layer\s+M7\s+(.*)$} $grid_text -> strap]} {
    error "tile_feed_points: no M7 strap of the core grid in $top_grid"
}
set strap_width  [option $strap -width $top_grid]
set strap_pitch  [option $strap -pitch $top_grid]
set strap_offset [option $strap -offset $top_grid]
if {![regexp -line {^\s*define_pdn_grid\s+-name\s+core\s.*-starts_with\s+(POWER|GROUND)} $grid_text -> first_net]} {
    error "tile_feed_points: the core grid of $top_grid names no first net"
}
set half_pitch [expr {$strap_pitch / 2.0}]
if {$first_net eq "POWER"} {
    set strap_start [dict create VDD $strap_offset VSS [expr {$strap_offset + $half_pitch}]]
} else {
    set strap_start [dict create VSS $strap_offset VDD [expr {$strap_offset + $half_pitch}]]
}

# ----------------------------------------------------------------------
# Tile copies in the top
# ----------------------------------------------------------------------

# The top's floorplan puts column c at one channel from the west edge
# plus c times a tile and a channel, all in whole sites.
set floorplan_text [read_text $top_floorplan]
if {![regexp -line {^\s*set\s+orientations\s+\{([^\}]*)\}} $floorplan_text -> orientations]} {
    error "tile_feed_points: no tile orientations in $top_floorplan"
}
if {![regexp -line {^\s*set\s+channel_sites\s+\[expr\s+\{int\(([0-9.]+)\s*/\s*\$site_width\)\}\]} \
          $floorplan_text -> channel_limit]} {
    error "tile_feed_points: no channel width in $top_floorplan"
}
if {[llength $orientations] != 8} {
    error "tile_feed_points: [llength $orientations] orientations in $top_floorplan, not 8"
}

read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tile_width [expr {double([$die dx]) / $dbu}]
set channel_sites [expr {int($channel_limit / $site_width)}]
set tile_sites [expr {int(ceil($tile_width / $site_width - 1e-6))}]
set column_pitch [expr {($tile_sites + $channel_sites) * $site_width}]
set side_margin [expr {$channel_sites * $site_width}]

# ----------------------------------------------------------------------
# Tile's M6 straps
# ----------------------------------------------------------------------

set rails [dict create]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "tile_feed_points: no net $net_name in $layout" }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} continue
            dict lappend rails $net_name [list [expr {double([$shape xMin]) / $dbu}] \
                [expr {double([$shape xMax]) / $dbu}] [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]]
        }
    }
    if {![dict exists $rails $net_name]} { error "tile_feed_points: $net_name has no M6 strap in $layout" }
}

# Crossings of one net's M7 straps with the tile of copy t, in the
# tile's own x, where the whole M7 width lies on the M6 straps.
proc crossings {t net} {
    global orientations side_margin column_pitch tile_width strap_pitch strap_width strap_start rails
    set origin [expr {$side_margin + ($t % 4) * $column_pitch}]
    set left  [tcl::mathfunc::max {*}[lmap rail [dict get $rails $net] { lindex $rail 0 }]]
    set right [tcl::mathfunc::min {*}[lmap rail [dict get $rails $net] { lindex $rail 1 }]]
    set mirrored [expr {[lindex $orientations $t] in {MY R180}}]
    set found {}
    for {set x [dict get $strap_start $net]} {$x < $origin + $tile_width + $strap_pitch} {set x [expr {$x + $strap_pitch}]} {
        set local [expr {$mirrored ? $tile_width - ($x - $origin) : $x - $origin}]
        if {$local - $strap_width / 2 >= $left && $local + $strap_width / 2 <= $right} {
            lappend found [expr {round($local * 1000) / 1000.0}]
        }
    }
    return [lsort -real $found]
}

# Longest run along an M6 strap to the nearest via
proc longest_run {t net} {
    global rails
    set left  [tcl::mathfunc::max {*}[lmap rail [dict get $rails $net] { lindex $rail 0 }]]
    set right [tcl::mathfunc::min {*}[lmap rail [dict get $rails $net] { lindex $rail 1 }]]
    set xs [crossings $t $net]
    if {![llength $xs]} { return 1e9 }
    set run [expr {max([lindex $xs 0] - $left, $right - [lindex $xs end])}]
    foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
        set run [expr {max($run, ($b - $a) / 2.0)}]
    }
    return $run
}

set worst_copy 0
set worst_run -1
for {set t 0} {$t < 8} {incr t} {
    set run [expr {max([longest_run $t VDD], [longest_run $t VSS])}]
    puts [format "tile_feed_points: u_tile%d %-4s VDD at %s, VSS at %s, longest run %.2f um" $t \
              [lindex $orientations $t] [crossings $t VDD] [crossings $t VSS] $run]
    if {$run > $worst_run} {
        set worst_run $run
        set worst_copy $t
    }
}
if {$worst_run >= 1e9} {
    error "tile_feed_points: a tile copy has no M7 strap across its M6 straps"
}

# ----------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------

set begin_marker "# Feed points, generated by scripts/tile_feed_points.tcl (make tile-feed-points); do not edit."
set end_marker   "# End of the generated feed points."
set lines [list $begin_marker \
    [format "# M7 straps %s um wide at %s um pitch from %s, feeding u_tile%d (%s), whose M6 straps" \
         $strap_width $strap_pitch $top_grid $worst_copy [lindex $orientations $worst_copy]] \
    [format "# run up to %.2f um from a via." $worst_run]]
foreach net {VDD VSS} {
    set points {}
    foreach x [crossings $worst_copy $net] {
        foreach rail [lsort -real -index 2 [dict get $rails $net]] {
            lappend points [format {["M6", %.3f, %.3f]} $x [lindex $rail 2]]
        }
    }
    lappend lines "sources.$net = \["
    foreach point $points { lappend lines "    $point," }
    lappend lines "\]"
}
lappend lines $end_marker

set text [read_text $config]
set begin [string first $begin_marker $text]
set end [string first $end_marker $text]
if {$begin < 0 || $end < $begin} {
    error "tile_feed_points: $config has no marker lines for the feed points under \[power\]"
}
set text "[string range $text 0 [expr {$begin - 1}]][join $lines \n][string range $text [expr {$end + [string length $end_marker]}] end]"
set channel [open $config w]
puts -nonewline $channel $text
close $channel
puts "tile_feed_points: [llength [crossings $worst_copy VDD]] VDD and [llength [crossings $worst_copy VSS]] VSS straps of the top feed u_tile$worst_copy, written to $config"
