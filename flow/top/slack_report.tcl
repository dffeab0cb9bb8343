# ======================================================================
#  slack_report.tcl
#  Setup and hold slack table of the loaded corners
# ======================================================================

# Worst slack, the sum of the negative ones, failing and all endpoints.
# A lockup latch that borrows time reports a setup slack of exactly 0,
# which would hide the worst slack of the rest, so such ends are left
# out of the worst figure; a latch that misses still counts.
proc slack_sums {corner side} {
    set ends [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 1e6]
    set worst 1e6
    set total 0.0
    set failing 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$side eq "max" && $slack == 0 &&
            [string match DLL* [get_property [get_cells -of_objects [get_property $end endpoint]] ref_name]]} continue
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing [llength $ends]]
}

# Writes one row a corner and returns {corner {setup_wns setup_tns hold_wns hold_tns}}.
proc write_slack_table {file title} {
    global corners
    set figures {}
    set table [open $file w]
    puts $table "fpr, $title, slack in ps"
    puts $table ""
    puts $table [format "%-7s %10s %10s %8s %10s %10s %8s %9s" corner "setup WNS" "setup TNS" failing \
                     "hold WNS" "hold TNS" failing endpoints]
    foreach corner $corners {
        lassign [slack_sums $corner max] setup_worst setup_total setup_failing endpoints
        lassign [slack_sums $corner min] hold_worst hold_total hold_failing
        puts $table [format "%-7s %10.1f %10.1f %8d %10.1f %10.1f %8d %9d" $corner $setup_worst $setup_total \
                         $setup_failing $hold_worst $hold_total $hold_failing $endpoints]
        dict set figures $corner [list $setup_worst $setup_total $hold_worst $hold_total]
    }
    close $table
    return $figures
}
