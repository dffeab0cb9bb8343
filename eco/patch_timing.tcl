# ======================================================================
#  patch_timing.tcl
#  Timing constraints of the ECO's patch logic
# ======================================================================

# The patch logic is mapped for delay, in the kit's units (ps, fF). Its
# inputs arrive, and its outputs are required, when the start's routed
# layout has them at the slow corner, so that synthesis spends its levels
# where the slack is short.
foreach name {ECO_START ECO_PORTS ECO_SDC} {
    if {![info exists ::env($name)]} {
        error "patch_timing: $name is not set"
    }
}
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
read_db $::env(ECO_START)/final.odb
source flow/common/corners.tcl
set skip_lef 1
source flow/top/macros.tcl
set ::clock_tree_built 1
read_sdc constraints/fpr/func.sdc
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_START)/final.spef
}
set period [get_property [get_clocks clk] period]

# Registers of a unit stand for a new register of that unit
proc unit_pins {unit pin} {
    set pins {}
    foreach inst [get_cells -quiet ${unit}.*] {
        if {[get_property $inst is_sequential]} {
            set found [get_pins -quiet [get_full_name $inst]/$pin]
            if {[llength $found]} { lappend pins $found }
        }
    }
    if {![llength $pins]} { error "patch_timing: no register of $unit has a pin $pin" }
    return $pins
}

proc worst {pins property pick} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin $property]
        if {$value ne "" && [string is double $value]} { lappend values $value }
    }
    if {![llength $values]} { error "patch_timing: no $property on [llength $pins] pins" }
    return [tcl::mathfunc::$pick {*}$values]
}

set sdc [open $::env(ECO_SDC) w]
puts $sdc "create_clock -name clk -period [format %.1f $period]"
set channel [open $::env(ECO_PORTS)]
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    set words [split $line " "]
    lassign $words direction port kind
    set refs [lmap ref [lrange $words 3 end] { string map {[ \\[ ] \\]} $ref }]
    switch $kind {
        port     { set pins [get_ports $refs] }
        pin      { set pins [get_pins $refs] }
        pins     { set pins [get_pins $refs] }
        register { set pins [unit_pins [lindex $refs 0] [expr {$direction eq "input" ? "QN" : "D"}]] }
        default  { error "patch_timing: line not read: $line" }
    }
    # Pins timed by the TAP's slow clock alone are given the whole period.
    if {$direction eq "input"} {
        set arrival [worst $pins arrival_max max]
        if {$arrival > 2 * $period} { set arrival 0.0 }
        puts $sdc [format "set_input_delay %.1f -clock clk \[get_ports %s\]" $arrival $port]
    } else {
        set required [worst $pins required_max min]
        if {$required > 2 * $period} { set required $period }
        set loads [expr {$kind eq "register" ? 1 : [llength $pins]}]
        puts $sdc [format "set_output_delay %.1f -clock clk \[get_ports %s\]" [expr {$period - $required}] $port]
        puts $sdc [format "set_load %.1f \[get_ports %s\]" [expr {1.5 * $loads}] $port]
    }
}
close $channel
close $sdc
puts "patch_timing: [file tail $::env(ECO_SDC)] written"
