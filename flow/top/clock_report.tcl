# ======================================================================
#  clock_report.tcl
#  Clock arrivals across the top and the tiles
# ======================================================================

# Expects corners (from corners.tcl) and tile_clock_report, the tile's
# own report of its insertion delay at each corner. A tile register is
# clocked at the arrival on its tile's clk pin plus the tile's insertion
# delay, within the tile's own earliest and latest arrival.

# Rising arrival of clk at a pin, midway between early and late, in ps
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_report: no rising arrival of clk at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# {corner {insertion earliest latest}} from the tile's clock report
proc tile_insertion {file} {
    set table {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(SS|TT|FF)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s} $line -> corner mean earliest latest]} {
            dict set table $corner [list $mean $earliest $latest]
        }
    }
    close $channel
    return $table
}

proc mean {values} {
    return [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# Writes the report and returns {corner {skew top_skew tile_offset}},
# where tile_offset is the largest gap between a tile's mean register
# arrival and the top's.
proc write_clock_report {file title} {
    global corners tile_clock_report
    set insertion [tile_insertion $tile_clock_report]
    set registers [get_cells -filter "ref_name =~ SDFH* || ref_name =~ DFFHQN*"]
    set registers [lmap cell $registers { expr {[string match spare_* [get_name $cell]] ? [continue] : $cell} }]
    set register_pins [get_pins -of_objects $registers \
                           -filter "name == CLK"]
    set latch_pins [get_pins -of_objects [get_cells -filter "ref_name =~ DLL*"] -filter "name == CLK"]
    set tile_pins [get_pins -quiet u_tile*/clk]
    set sram_pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] \
                       -filter "name =~ *clk"]
    if {[llength $tile_pins] != 8} { error "clock_report: [llength $tile_pins] tile clock pins" }

    set figures {}
    set report [open $file w]
    puts $report "Clock clk of fpr, $title"
    puts $report "Arrivals are the middle of early and late, in ps. Tile registers are the tile's clk pin"
    puts $report "plus the tile's own insertion delay (its earliest and latest register)."
    puts $report "Top registers: [llength $register_pins], lockup latches: [llength $latch_pins],\
                  SRAM clock pins: [llength $sram_pins]."
    foreach corner $corners {
        if {![dict exists $insertion $corner]} { error "clock_report: no $corner row in $tile_clock_report" }
        lassign [dict get $insertion $corner] tile_mean tile_earliest tile_latest
        set arrivals [lmap pin $register_pins { clock_arrival $pin $corner }]
        set top_mean [mean $arrivals]
        set top_earliest [tcl::mathfunc::min {*}$arrivals]
        set top_latest [tcl::mathfunc::max {*}$arrivals]
        set earliest $top_earliest
        set latest $top_latest
        set offset 0.0
        puts $report ""
        puts $report [format "corner %s: top registers mean %.1f, earliest %.1f, latest %.1f, skew %.1f" \
                          $corner $top_mean $top_earliest $top_latest [expr {$top_latest - $top_earliest}]]
        puts $report [format "  %-10s %9s %11s %12s %12s %9s" tile "clk pin" "registers" earliest latest "offset"]
        foreach pin $tile_pins {
            set at [clock_arrival $pin $corner]
            set first [expr {$at + $tile_earliest}]
            set last [expr {$at + $tile_latest}]
            set centre [expr {$at + $tile_mean}]
            set earliest [expr {min($earliest, $first)}]
            set latest [expr {max($latest, $last)}]
            if {abs($centre - $top_mean) > abs($offset)} { set offset [expr {$centre - $top_mean}] }
            puts $report [format "  %-10s %9.1f %11.1f %12.1f %12.1f %9.1f" \
                              [get_name [get_cells -of_objects $pin]] $at $centre $first $last [expr {$centre - $top_mean}]]
        }
        set sram_arrivals [lmap pin $sram_pins { clock_arrival $pin $corner }]
        if {[llength $sram_arrivals]} {
            puts $report [format "  SRAM clock pins: earliest %.1f, latest %.1f (against the top's mean %+.1f, %+.1f)" \
                              [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] \
                              [expr {[tcl::mathfunc::min {*}$sram_arrivals] - $top_mean}] \
                              [expr {[tcl::mathfunc::max {*}$sram_arrivals] - $top_mean}]]
        }
        set latch_arrivals [lmap pin $latch_pins { clock_arrival $pin $corner }]
        if {[llength $latch_arrivals]} {
            puts $report [format "  lockup latches: earliest %.1f, latest %.1f" \
                              [tcl::mathfunc::min {*}$latch_arrivals] [tcl::mathfunc::max {*}$latch_arrivals]]
        }
        set skew [expr {$latest - $earliest}]
        puts $report [format "  skew across both levels %.1f (registers of the top and of all tiles)" $skew]
        dict set figures $corner [list $skew [expr {$top_latest - $top_earliest}] $offset]
    }
    close $report
    return $figures
}
