# ======================================================================
#  handoff_check.tcl
#  Hand-off SDC read alone, timed against the project's
# ======================================================================

# CHECK_SDC names a hand-off file (LEVEL_MODE_CORNER.sdc). With
# CHECK_SIDE project, the mode's own constraints are timed and their
# slacks written to CHECK_FIGURES. With CHECK_SIDE handoff, the hand-off
# file is read with source barred, so that it must stand alone, and its
# slacks must equal those figures.
set sdc     $::env(CHECK_SDC)
set side    $::env(CHECK_SIDE)
set figures $::env(CHECK_FIGURES)
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
if {![regexp {^(fpr_tile|fpr)_([a-z]+)_(ss|tt|ff)\.sdc$} [file tail $sdc] -> level mode corner_name]} {
    puts "FAIL  name       [file tail $sdc] is no hand-off file name"
    exit 1
}
set corner [string toupper $corner_name]
set tag    $level/$mode/$corner

# Rounding of the hand-off file's delays, in ps
set tolerance 0.01

# Netlist, views and parasitics
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_list {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
}
if {$level eq "fpr"} {
    set skip_lef 1
    source flow/top/macros.tcl
}
read_verilog build/$level/final.v
link_design $level
read_spef build/$level/final.spef

# Analysis as in the sign-off's sessions
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Constraints
if {$side eq "project"} {
    set ::clock_tree_built 1
    read_sdc constraints/$level/$mode.sdc
} else {
    rename source ::handoff_source
    proc source {args} { error "the file sources $args" }
    if {[catch {read_sdc $sdc} message]} {
        puts "FAIL  standalone $tag: $message"
        exit 1
    }
    rename source {}
    rename ::handoff_source source
    puts "PASS  standalone $tag: read with source barred"
}

# ----------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------

proc worst {args} {
    set worst 1e30
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $end slack])}]
    }
    return $worst
}

# Paths into latches borrow time and end at zero slack, so setup into
# flip-flops is compared on its own.
set measured [dict create \
    setup        [worst -path_delay max] \
    flop_setup   [worst -path_delay max -to [all_registers -edge_triggered -data_pins]] \
    hold         [worst -path_delay min] \
    input_setup  [worst -path_delay max -from [all_inputs -no_clocks]] \
    input_hold   [worst -path_delay min -from [all_inputs -no_clocks]] \
    output_setup [worst -path_delay max -to [all_outputs]] \
    output_hold  [worst -path_delay min -to [all_outputs]]]

if {$side eq "project"} {
    set channel [open $figures w]
    puts $channel $measured
    close $channel
    dict for {name slack} $measured {
        puts [format "%-12s %10.3f ps" $name $slack]
    }
    exit 0
}

set channel [open $figures]
set expected [read $channel]
close $channel
set failed 0
dict for {name slack} $measured {
    set own [dict get $expected $name]
    set pass [expr {abs($slack - $own) <= $tolerance}]
    if {!$pass} { set failed 1 }
    puts [format "%-4s  slack      %s %-12s %10.3f ps, project %10.3f ps" [expr {$pass ? "PASS" : "FAIL"}] \
              $tag $name $slack $own]
}
exit $failed
