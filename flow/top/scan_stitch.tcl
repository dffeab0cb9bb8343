# ======================================================================
#  scan_stitch.tcl
#  Top scan chains through the tiles, stitched by placement
# ======================================================================

# Expects tile_chain_report (the tile's chain file) and chain_file (the
# chain description to write). Chain k runs from scan_in[k] through an
# entry lockup latch into chain k mod 8 of tile k div 8, out through an
# exit lockup latch, and through top segment k to scan_out[k]. Both
# latches stand beside the tile's pins. SDFH has only QN, so the data
# inverts at every flip-flop along a chain.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_chains 64
set tile_chains 8
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Removes a net that nothing reads any more, and its tie or buffer driver.
proc drop_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} return
    set inputs [lmap iterm [$driver getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
    }]
    odb::dbInst_destroy $driver
    foreach input $inputs { drop_unread $input }
}

# Places a new cell at a point in database units, left to the legalizer.
proc put {inst point} {
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Tile chains
# ----------------------------------------------------------------------

set tile_length {}
set channel [open $tile_chain_report]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) scan_in\[\d+\] scan_out\[\d+\] length (\d+)$} $line -> chain length]} {
        dict set tile_length $chain $length
    }
}
close $channel
if {[dict size $tile_length] != $tile_chains} {
    error "scan_stitch: $tile_chain_report lists [dict size $tile_length] chains, not $tile_chains"
}

set tiles {}
for {set t 0} {$t < 8} {incr t} {
    set tile [$block findInst u_tile$t]
    if {$tile eq "NULL"} { error "scan_stitch: no instance u_tile$t" }
    lappend tiles $tile
}

# ----------------------------------------------------------------------
# Top flip-flops
# ----------------------------------------------------------------------

# A clk-domain synchronizer's two stages stay next to each other, first
# stage ahead, so that the first stage feeds only the second and never
# ends a chain. Every other flip-flop is a unit of its own.
set flop_names {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        error "scan_stitch: [$inst getName] is not placed"
    }
    dict set flop_names [$inst getName] $inst
}
set units {}
set paired {}
dict for {name inst} $flop_names {
    if {[dict exists $paired $name]} continue
    set members [list $inst]
    if {[string match *first_stage* $name]} {
        regsub first_stage $name second_stage partner
        if {![dict exists $flop_names $partner]} {
            error "scan_stitch: synchronizer stage $name has no scan flip-flop $partner"
        }
        lappend members [dict get $flop_names $partner]
        dict set paired $partner 1
    } elseif {[string match *second_stage* $name]} {
        regsub second_stage $name first_stage partner
        if {[dict exists $flop_names $partner]} continue
    }
    dict set paired $name 1
    lappend units [list $members {*}[centre [$inst getBBox]]]
}
set top_flops [dict size $flop_names]

# ----------------------------------------------------------------------
# Segment sizes
# ----------------------------------------------------------------------

# Every chain gets the same length, or one more, counted in flip-flops.
set tile_total 0
dict for {chain length} $tile_length { incr tile_total $length }
set total [expr {[llength $tiles] * $tile_total + $top_flops}]
set even [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set tile_share [dict create]
for {set k 0} {$k < $scan_chains} {incr k} {
    set size [expr {$even + ($k < $extra) - [dict get $tile_length [expr {$k % $tile_chains}]]}]
    if {$size < 1} { error "scan_stitch: top segment $k would hold $size flip-flops" }
    set segment_size($k) $size
    dict incr tile_share [expr {$k / $tile_chains}] $size
}

# Takes units from the front of a list until they hold the count of
# flip-flops asked; returns {taken rest}. A synchronizer pair may carry
# one flip-flop over, which the caller's next share gives back.
proc take {units count} {
    set taken {}
    set held 0
    set i 0
    while {$held < $count && $i < [llength $units]} {
        set unit [lindex $units $i]
        lappend taken $unit
        incr held [llength [lindex $unit 0]]
        incr i
    }
    return [list $taken [lrange $units $i end] [expr {$held - $count}]]
}

# ----------------------------------------------------------------------
# Partition by placement
# ----------------------------------------------------------------------

# Columns take strips of the flip-flops by x, in the share of their two
# tiles. Within a column the lower part goes to the south tile (c + 4)
# and the rest to the north tile (c).
set remaining [lsort -integer -index 1 $units]
set carry 0
for {set column 0} {$column < 4} {incr column} {
    set north $column
    set south [expr {$column + 4}]
    set share [expr {[dict get $tile_share $north] + [dict get $tile_share $south] - $carry}]
    if {$column == 3} { set share 1000000 }
    lassign [take $remaining $share] strip remaining carry
    set strip [lsort -integer -index 2 $strip]
    lassign [take $strip [dict get $tile_share $south]] tile_units($south) rest over
    set tile_units($north) $rest
}
if {[llength $remaining]} { error "scan_stitch: [llength $remaining] flip-flops left over" }

# Within a tile, strips by x go to its eight segments in the order of the
# tile's scan_out pins along x. Each segment starts at its exit latch and
# takes the nearest flip-flop next.
for {set t 0} {$t < 8} {incr t} {
    set tile [lindex $tiles $t]
    set pins {}
    for {set j 0} {$j < $tile_chains} {incr j} {
        set iterm [$tile findITerm "scan_out\[$j\]"]
        if {$iterm eq "NULL"} { error "scan_stitch: u_tile$t has no pin scan_out\[$j\]" }
        lappend pins [list $j {*}[centre [$iterm getBBox]]]
    }
    set remaining [lsort -integer -index 1 $tile_units($t)]
    set carry 0
    set order [lsort -integer -index 1 $pins]
    foreach pin $order {
        set j [lindex $pin 0]
        set k [expr {$t * $tile_chains + $j}]
        if {$pin eq [lindex $order end]} {
            set strip $remaining
            set remaining {}
        } else {
            lassign [take $remaining [expr {$segment_size($k) - $carry}]] strip remaining carry
        }
        set at [lrange $pin 1 2]
        set path {}
        while {[llength $strip]} {
            set best 0
            set best_distance 1e18
            for {set i 0} {$i < [llength $strip]} {incr i} {
                set d [distance $at [lrange [lindex $strip $i] 1 2]]
                if {$d < $best_distance} { set best $i; set best_distance $d }
            }
            set unit [lindex $strip $best]
            set strip [lreplace $strip $best $best]
            lappend path {*}[lindex $unit 0]
            set at [lrange $unit 1 2]
        }
        set segment($k) $path
    }
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} { error "scan_stitch: port clk has no net" }
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# A latch beside a tile pin stands two rows off the tile's edge, on the
# band's side, and is legalized from there.
proc beside {tile iterm} {
    global row_height latch_master
    lassign [centre [$iterm getBBox]] x y
    set box [$tile getBBox]
    if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
        return [list $x [expr {[$box yMin] - 2 * $row_height - [$latch_master getHeight]}]]
    }
    return [list $x [expr {[$box yMax] + 2 * $row_height}]]
}

set description [open $chain_file w]
puts $description "# Scan chains of fpr in shift order, written by the scan stitch after placement"
puts $description "# Each scan flip-flop's QN drives the next SI, so the data inverts at every flip-flop."
puts $description "# The lockup latches pass data while clk is low and add no shift cycle."
puts $description "# Tile segments are the tile's own chains, listed in the tile's chain file."
set lengths {}
for {set k 0} {$k < $scan_chains} {incr k} {
    set t [expr {$k / $tile_chains}]
    set j [expr {$k % $tile_chains}]
    set tile [lindex $tiles $t]
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: no port scan_in\[$k\] or scan_out\[$k\]"
    }
    set tile_in [$tile findITerm "scan_in\[$j\]"]
    set tile_out [$tile findITerm "scan_out\[$j\]"]

    # Input port buffer, at the port
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$k\]"]
        $scan_in connect $port_net
    }
    if {[llength [$port_net getITerms]]} {
        error "scan_stitch: scan_in\[$k\] already drives [llength [$port_net getITerms]] pins"
    }
    set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$k]
    [$input_buffer findITerm A] connect $port_net
    set buffered [odb::dbNet_create $block scan_in_buffered_$k]
    [$input_buffer findITerm Y] connect $buffered
    put $input_buffer [centre [[lindex [$scan_in getBPins] 0] getBBox]]

    # Entry latch into the tile, whose scan input was tied off
    set entry [odb::dbInst_create $block $latch_master scan_lockup_in_$k]
    [$entry findITerm D] connect $buffered
    [$entry findITerm CLK] connect $clock_net
    set tie_net [$tile_in getNet]
    $tile_in disconnect
    drop_unread $tie_net
    set into_tile [odb::dbNet_create $block scan_tile_in_$k]
    [$entry findITerm Q] connect $into_tile
    $tile_in connect $into_tile
    put $entry [beside $tile $tile_in]

    # Exit latch out of the tile
    set exit [odb::dbInst_create $block $latch_master scan_lockup_out_$k]
    set out_of_tile [$tile_out getNet]
    if {$out_of_tile eq "NULL"} {
        set out_of_tile [odb::dbNet_create $block scan_tile_out_$k]
        $tile_out connect $out_of_tile
    }
    [$exit findITerm D] connect $out_of_tile
    [$exit findITerm CLK] connect $clock_net
    set previous [odb::dbNet_create $block scan_exit_$k]
    [$exit findITerm Q] connect $previous
    put $exit [beside $tile $tile_out]

    # Top segment
    set step 0
    foreach flop $segment($k) {
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            error "scan_stitch: [$flop getName] is already stitched"
        }
        $scan_input connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${k}_$step"]
            $output connect $previous
        }
        incr step
    }

    # Output port buffer after the last flip-flop, in place of the tie-off
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    drop_unread $tie_net
    set output_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$k]
    [$output_buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out\[$k\]"]
    [$output_buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    put $output_buffer [centre [[lindex $segment($k) end] getBBox]]

    # Description
    set tile_part [dict get $tile_length $j]
    set top_part [llength $segment($k)]
    lappend lengths [expr {$tile_part + $top_part}]
    puts $description ""
    puts $description "chain $k scan_in\[$k\] scan_out\[$k\] length [expr {$tile_part + $top_part}] tile $tile_part top $top_part"
    puts $description "  latch [$entry getName]"
    puts $description "  tile u_tile$t chain $j length $tile_part"
    puts $description "  latch [$exit getName]"
    set step 0
    foreach flop $segment($k) {
        puts $description "  flop $step [$flop getName]"
        incr step
    }
}
close $description
puts [format "scan_stitch: %d top flip-flops in %d chains of %d to %d flip-flops, %d lockup latches" \
          $top_flops $scan_chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
          [expr {2 * $scan_chains}]]
