# ======================================================================
#  timing.tcl
#  Routed tile timing of one mode at every corner
# ======================================================================

# MODE names the constraint file (func, shift or capture).
set mode $::env(MODE)
read_db build/fpr_tile/final.odb
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/fpr_tile/$mode.sdc
read_spef build/fpr_tile/final.spef

# Worst slack and the sum of the negative ones at one corner
proc slacks {corner side} {
    set ends [find_timing_paths -scenes $corner -path_delay $side -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 1e6]
    set worst 1e6
    set total 0.0
    set failing 0
    foreach end $ends {
        set slack [get_property $end slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing [llength $ends]]
}

set reports build/fpr_tile/reports
set summary [open $reports/final_timing_$mode.rpt w]
puts $summary "Routed fpr_tile, mode $mode, extracted wires, slack in ps"
puts $summary ""
puts $summary [format "%-7s %10s %10s %8s %10s %10s %8s %9s" corner "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing endpoints]
foreach corner $corners {
    lassign [slacks $corner max] setup_worst setup_total setup_failing endpoints
    lassign [slacks $corner min] hold_worst hold_total hold_failing
    puts $summary [format "%-7s %10.1f %10.1f %8d %10.1f %10.1f %8d %9d" $corner $setup_worst $setup_total \
                       $setup_failing $hold_worst $hold_total $hold_failing $endpoints]

    set name [string tolower $corner]
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/final_${mode}_setup_$name.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/final_${mode}_hold_$name.rpt
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_${mode}_electrical.rpt
