# ======================================================================
#  constraints.tcl
#  Standalone hand-off SDC of one mode and corner
# ======================================================================

# LEVEL (fpr_tile or fpr), MODE and CORNER select the session. The
# mode's constraints are read on the routed netlist and parasitics, as the
# sign-off reads them, and written out flat. They count each port delay
# from the clock pin of the register nearest the mean clock arrival, which
# the sign-off's helper picks. Here that pin's arrival at this corner is
# written in as a number, so that the file needs no script of the
# sign-off.
#
# The script runs in sta, the timer of the sign-off. The router's own
# shell takes another branch of the helper, which picked other registers
# at both levels, and the tile's slacks then came out up to 0.3 ps from
# those of sta.
set level   $::env(LEVEL)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
set layout  build/$level
set sdc     constraints/$level/$mode.sdc
set name    ${level}_${mode}_[string tolower $corner]
set out_dir build/handoff/$level/sdc

# Kit views of the corner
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

# The parasitics come first, as in the sign-off's sessions, because the
# helper picks its register from the arrivals that it finds.
read_verilog $layout/final.v
link_design $level
read_spef $layout/final.spef
set ::clock_tree_built 1
read_sdc $sdc

# ----------------------------------------------------------------------
# Mean clock arrival
# ----------------------------------------------------------------------

set means [dict create]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    dict set means $clock_name [mean_clock_arrival $clock_name]
}

# Arrival of a clock edge at a reference pin, from the edge's own time:
# the early one serves -min delays and the late one -max delays, as a
# reference pin does in the timer.
proc reference_arrival {pin_name clock_name edge side} {
    set clock [lindex [get_clocks $clock_name] 0]
    set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
    set arrival [get_property [get_pins $pin_name] arrival_${side}_$edge]
    if {![string is double -strict $arrival]} {
        error "constraints: no $side arrival of $clock_name ($edge) at $pin_name"
    }
    return [expr {$arrival - $edge_time}]
}

# ----------------------------------------------------------------------
# Flat constraints
# ----------------------------------------------------------------------

file mkdir $out_dir
set flat $out_dir/$name.flat
write_sdc -no_timestamp $flat
set channel [open $flat]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
file delete $flat

# A delay with a reference pin becomes one on the clock's edge: an input
# arrives that much later, and an output is required that much later, so
# its delay shrinks by it. A line for both sides is split in two.
set pattern {^(set_input_delay|set_output_delay) (\S+) (-clock \[get_clocks \{([^\}]+)\}\])(.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
set body {}
set references [dict create]
set resolved 0
set section_rule [string repeat - 70]
foreach line $lines {
    if {[regexp {^# (Timing Constraints|Environment|Design Rules)$} $line -> title]} {
        lappend body "" "# $section_rule" "# [string index $title 0][string tolower [string range $title 1 end]]" \
                     "# $section_rule" ""
        continue
    }
    if {[string match "#*" $line]} continue
    if {![regexp $pattern $line -> command delay clock_part clock_name options pin_name rest]} {
        lappend body $line
        continue
    }
    if {[dict get $means $clock_name] == 0.0} {
        error "constraints: $clock_name has no clock tree in $layout/final.v"
    }
    set edge [expr {"-clock_fall" in $options ? "fall" : "rise"}]
    set sides {}
    foreach side {min max} {
        if {"-$side" in $options} {
            lappend sides $side
        }
    }
    if {![llength $sides]} {
        set sides {min max}
    }
    foreach side $sides {
        set arrival [reference_arrival $pin_name $clock_name $edge $side]
        dict set references $clock_name $pin_name $edge $side $arrival
        set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        set side_options [expr {[llength $sides] == 2 ? "$options -$side" : $options}]
        lappend body [format "%s %.3f %s%s%s" $command $value $clock_part $side_options $rest]
        incr resolved
    }
}

# The timer writes the derates of library cells in no fixed order, so
# runs of derates and case analysis, whose order does not matter, are
# sorted to keep the file equal from one build to the next. The design's
# own derates stay ahead of those on cells.
set sorted {}
set run {}
foreach line [concat $body [list ""]] {
    if {[lindex [split $line] 0] in {set_timing_derate set_case_analysis}} {
        lappend run $line
        continue
    }
    set global [lsearch -all -inline -not -glob $run {*\[*}]
    set local  [lsearch -all -inline -glob $run {*\[*}]
    lappend sorted {*}[lsort $global] {*}[lsort $local] $line
    set run {}
}
set body [lrange $sorted 0 end-1]

# Nothing of the sign-off's helper may remain.
set text [join $body "\n"]
if {[regexp -line {^\s*source\s|reference_pin|/opt/} $text found]} {
    error "constraints: '$found' is left in the constraints of $name"
}

# ----------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------

set rule [string repeat = 70]
set channel [open $out_dir/$name.sdc w]
puts $channel "# $rule"
puts $channel "#  $name.sdc"
puts $channel "#  Hand-off constraints of $level, mode $mode, corner $corner"
puts $channel "# $rule"
puts $channel ""
puts $channel "# Generated by flow/handoff/constraints.tcl (make handoff) from $sdc"
puts $channel "# on $layout/final.v with $layout/final.spef, at the $corner corner."
puts $channel "# Do not edit. Times are in ps and loads in fF."
puts $channel "#"
puts $channel "# Port delays count from the clock's edge. The constraints count them"
puts $channel "# from the clock pin of the register nearest the mean clock arrival."
puts $channel "# That pin's early arrival at this corner is added to each -min delay"
puts $channel "# and its late arrival to each -max delay, and subtracted for outputs:"
puts $channel "#"
puts $channel [format "#   %-6s %-5s %8s %8s %8s  %s" clock edge mean early late "reference pin"]
dict for {clock_name pins} $references {
    dict for {pin_name edges} $pins {
        dict for {edge sides} $edges {
            puts $channel [format "#   %-6s %-5s %8.2f %8.2f %8.2f  %s" $clock_name $edge [dict get $means $clock_name] \
                               [dict get $sides min] [dict get $sides max] $pin_name]
        }
    }
}
puts $channel ""
puts $channel $text
close $channel
puts "constraints: $out_dir/$name.sdc, $resolved port delays resolved"
