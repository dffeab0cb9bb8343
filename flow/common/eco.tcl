# ======================================================================
#  eco.tcl
#  Findings, changes and report of an ECO round
# ======================================================================

# Expects corners (corners.tcl) and the libraries of every corner read.

# ----------------------------------------------------------------------
# Scenes of every mode
# ----------------------------------------------------------------------

# Library files read for one corner. A file named for no corner (the
# typical SRAM views) serves every corner.
proc corner_libraries {corner} {
    set files {}
    foreach library [get_libs *] {
        set file [get_property $library filename]
        set tag ""
        regexp {_(SS|TT|FF)_} [file tail $file] -> tag
        regexp {_(ss|tt|ff)\.lib} [file tail $file] -> tag
        if {$tag eq "" || [string toupper $tag] eq $corner} { lappend files $file }
    }
    return [lsort -unique $files]
}

# Reads each mode's SDC and gives every mode a scene at each corner. The
# first mode keeps the scenes of define_corners, named by corner alone.
# Returns {scene {mode corner} ...}.
proc define_mode_scenes {modes sdc_dir} {
    global corners
    foreach mode $modes {
        read_sdc -mode $mode $sdc_dir/$mode.sdc
    }
    set scenes [dict create]
    foreach corner $corners {
        dict set scenes $corner [list [lindex $modes 0] $corner]
    }
    foreach mode [lrange $modes 1 end] {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
            dict set scenes ${mode}_$corner [list $mode $corner]
        }
    }
    return $scenes
}

# Extracts the routed wires and gives them to every scene. The kit has
# one set of extraction rules, which serves all three corners.
proc extract_wires {spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# ----------------------------------------------------------------------
# Findings
# ----------------------------------------------------------------------

# Worst slack, the sum of the negative ones and the failing endpoints of
# one scene and side, in ps. A lockup latch that borrows time ends at a
# slack of exactly 0, which would hide the rest, so the worst figure
# passes over zero slacks; a latch that misses still counts. With
# eco_setup_target set, setup slack above 0 and below it fails too.
proc scene_slack {scene side} {
    global eco_setup_target
    set failing [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max -1e-3]
    if {$side eq "max" && [info exists eco_setup_target] && $eco_setup_target > 0} {
        lappend failing {*}[find_timing_paths -scenes $scene -path_delay max -group_path_count 1000000 \
                                -endpoint_path_count 1 -slack_min 1e-3 -slack_max $eco_setup_target]
    }
    set passing [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 \
                     -endpoint_path_count 1 -slack_min 1e-3]
    set worst 1e6
    set total 0.0
    foreach end $failing {
        set worst [expr {min($worst, [get_property $end slack])}]
        set total [expr {$total + min(0.0, [get_property $end slack])}]
    }
    foreach end $passing {
        set worst [expr {min($worst, [get_property $end slack])}]
    }
    return [list $worst $total [llength $failing]]
}

# Router markers of a check, by the nets they name
proc router_markers {file route_args} {
    detailed_route -check_only {*}$route_args -output_drc $file
    set markers 0
    set nets {}
    if {[file exists $file]} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        set markers [regexp -all -line {^\s*violation type} $text]
        foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
            lappend nets $name
        }
    }
    return [list $markers [lsort -unique $nets]]
}

# Timing of every scene, the electrical limits and the router's markers.
# Returns a dict with the figures and the total count of violations.
proc eco_findings {scenes marker_file route_args} {
    set findings [dict create]
    set count 0
    dict for {scene mode_corner} $scenes {
        set setup [scene_slack $scene max]
        set hold [scene_slack $scene min]
        dict set findings timing $scene [concat $setup $hold]
        incr count [expr {[lindex $setup 2] + [lindex $hold 2]}]
    }
    foreach {kind command} {slew max_slew_violation_count capacitance max_capacitance_violation_count
                            fanout max_fanout_violation_count} {
        set violations [sta::$command]
        dict set findings $kind $violations
        incr count $violations
    }
    lassign [router_markers $marker_file $route_args] markers marker_nets
    dict set findings markers $markers
    dict set findings marker_nets $marker_nets
    incr count $markers
    dict set findings count $count
    return $findings
}

# ----------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------

# Clock tree as built
# Its nets and the cells that drive them are marked dont_touch for the
# repair. Returns them, so that the marks can be taken off before the
# database is written.
proc hold_clock_tree {block} {
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        $net setDoNotTouch 1
        lappend held $net
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            [$iterm getInst] setDoNotTouch 1
            lappend held [$iterm getInst]
        }
    }
    return $held
}

# Master, place, orientation and pin nets of every cell that is not a block
proc cell_snapshot {block} {
    set snapshot [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
        dict set snapshot [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    return $snapshot
}

# Cells resized, inserted, removed or moved since the snapshot, and the
# nets whose pins these changed. Returns {changes nets}, changes as
# {kind cell from to}.
proc cell_changes {block before} {
    set after [cell_snapshot $block]
    set changes {}
    set nets [dict create]
    dict for {name state} $after {
        lassign $state master location orient pins
        if {![dict exists $before $name]} {
            lappend changes [list inserted $name - $master]
            foreach {pin net} $pins { dict set nets $net 1 }
            continue
        }
        lassign [dict get $before $name] old_master old_location old_orient old_pins
        if {$state eq [dict get $before $name]} continue
        if {$master eq $old_master && $location eq $old_location && $orient eq $old_orient} {
            lappend changes [list reconnected $name $master $master]
            foreach {pin net} $pins {
                if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
                    dict set nets $net 1
                    if {[dict exists $old_pins $pin]} { dict set nets [dict get $old_pins $pin] 1 }
                }
            }
            continue
        }
        if {$master ne $old_master} {
            lappend changes [list resized $name $old_master $master]
        } else {
            lappend changes [list moved $name $master $master]
        }
        foreach {pin net} [concat $pins $old_pins] { dict set nets $net 1 }
    }
    dict for {name state} $before {
        if {[dict exists $after $name]} continue
        lappend changes [list removed $name [lindex $state 0] -]
        foreach {pin net} [lindex $state 3] { dict set nets $net 1 }
    }
    return [list $changes [lsort [dict keys $nets]]]
}

# Cells that repair left where they stood are locked while the new and
# resized ones are legalized, so that only those move.
proc legalize_changed {block before} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        lassign [dict get $before $name] master location
        if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Destroys the wires of the named nets, which the router then routes
# anew. Repair may already have taken some of them off. Returns the
# signal nets among the names.
proc destroy_wires {block names} {
    set rerouted {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted $name
    }
    return $rerouted
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

proc write_findings {channel title scenes findings} {
    puts $channel $title
    puts $channel ""
    puts $channel [format "%-8s %-7s %10s %10s %8s %10s %10s %8s" mode corner "setup WNS" "setup TNS" failing \
                       "hold WNS" "hold TNS" failing]
    dict for {scene mode_corner} $scenes {
        lassign [dict get $findings timing $scene] setup_worst setup_total setup_failing \
            hold_worst hold_total hold_failing
        puts $channel [format "%-8s %-7s %10.1f %10.1f %8d %10.1f %10.1f %8d" {*}$mode_corner \
                           $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
    }
    puts $channel ""
    foreach {label key} {"slew violations" slew "capacitance violations" capacitance
                         "fanout violations" fanout "router markers" markers} {
        puts $channel [format "%-24s %d" $label [dict get $findings $key]]
    }
    puts $channel [format "%-24s %d" "violations in all" [dict get $findings count]]
    puts $channel ""
}

proc write_changes {channel changes rerouted} {
    puts $channel "Changes"
    puts $channel ""
    set counts [dict create resized 0 inserted 0 removed 0 reconnected 0 moved 0]
    foreach change $changes {
        dict incr counts [lindex $change 0]
    }
    dict for {kind count} $counts {
        puts $channel [format "%-24s %d" "cells $kind" $count]
    }
    puts $channel [format "%-24s %d" "nets rerouted" [llength $rerouted]]
    puts $channel ""
    foreach change [lsort -index 1 -dictionary $changes] {
        lassign $change kind name from to
        puts $channel [format "%-12s %-32s %-28s %s" $kind $name $from $to]
    }
    foreach name $rerouted {
        puts $channel [format "%-12s %s" rerouted $name]
    }
    puts $channel ""
}
