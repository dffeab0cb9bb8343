# ======================================================================
#  clock_report.tcl
#  Insertion delay, skew and port-register spread
# ======================================================================

# Arrival of the rising edge at a register clock pin, midway between its
# early and late value, in ps. The late and early values differ by the
# derates alone, so the middle is the arrival that the top balances to.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_report: no rising arrival of clk at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Clock pin of the register behind a port path end, or nothing for a
# clock gate's enable.
proc register_clock_pin {pin} {
    set cell [get_cells -of_objects $pin]
    foreach candidate [get_pins -of_objects $cell] {
        if {[get_property $candidate is_register_clock]} { return $candidate }
    }
    return ""
}

# Writes the clock report of the session's corners to the file. The
# insertion delay is the mean arrival at the registers, the figure that
# the top's tree is balanced against.
proc write_clock_report {file title} {
    global corners

    set port_pins {}
    foreach end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set clock_pin [register_clock_pin [get_property $end endpoint]]
        if {$clock_pin ne ""} { dict set port_pins [get_full_name $clock_pin] $clock_pin }
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set clock_pin [register_clock_pin [get_property $end startpoint]]
        if {$clock_pin ne ""} { dict set port_pins [get_full_name $clock_pin] $clock_pin }
    }
    set register_pins [all_registers -clock_pins -rise_clock clk -edge_triggered]

    set report [open $file w]
    puts $report "Clock clk of fpr_tile, $title"
    puts $report "Arrivals are the middle of early and late, in ps, at [llength $register_pins] register clock pins."
    puts $report "Port registers: [dict size $port_pins] (inputs and outputs)."
    puts $report ""
    puts $report [format "%-7s %10s %9s %9s %9s %14s %14s" corner insertion earliest latest skew "port early" "port late"]
    foreach corner $corners {
        set mean [mean_clock_arrival clk $corner]
        set arrivals [lmap pin $register_pins { clock_arrival $pin $corner }]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set port_arrivals [lmap pin [dict values $port_pins] { clock_arrival $pin $corner }]
        set port_early [expr {[tcl::mathfunc::min {*}$port_arrivals] - $mean}]
        set port_late [expr {[tcl::mathfunc::max {*}$port_arrivals] - $mean}]
        puts $report [format "%-7s %10.1f %9.1f %9.1f %9.1f %14.1f %14.1f" $corner $mean $earliest $latest \
                          [expr {$latest - $earliest}] $port_early $port_late]
    }
    puts $report ""
    puts $report "insertion   mean arrival at the registers (mean_clock_arrival)"
    puts $report "skew        latest less earliest register arrival"
    puts $report "port early  earliest port register against the mean"
    puts $report "port late   latest port register against the mean"
    close $report
}
