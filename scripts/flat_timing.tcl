# ======================================================================
#  flat_timing.tcl
#  Flat timing of the top with every tile netlist
# ======================================================================

# MODE and CORNER select the session. TOP_NETLIST, TILE_NETLIST,
# TOP_PARASITICS and TILE_PARASITICS name the layouts, FLAT_SDC may
# replace the mode's constraints, and FLAT_REPORTS takes the path
# reports. A parasitics folder holds one CORNER.spef for each corner. A
# single SPEF file may stand in for it, because the kit has one set of
# extraction rules for every corner.
set mode     $::env(MODE)
set corner   $::env(CORNER)
set sdc      [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/fpr/$mode.sdc"}]
set vt_list  [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
set reports  $::env(FLAT_REPORTS)
set tag      $mode/$corner
set failed   0

# The specification's limit on the core clock skew across both levels
set skew_limit 100.0

proc verdict {pass item text} {
    global failed
    if {!$pass} { set failed 1 }
    puts [format "%-4s  %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $item $text]
}

proc give_up {item text} {
    verdict 0 $item $text
    exit 1
}

# Inputs
proc corner_spef {path} {
    global corner
    expr {[file isdirectory $path] ? [file join $path $corner.spef] : $path}
}

set top_spef  [corner_spef $::env(TOP_PARASITICS)]
set tile_spef [corner_spef $::env(TILE_PARASITICS)]
foreach file [list $::env(TOP_NETLIST) $::env(TILE_NETLIST) $top_spef $tile_spef $sdc] {
    if {![file readable $file]} { give_up inputs/$tag "cannot read $file" }
}
puts "flat_timing: mode $mode, corner $corner, constraints $sdc"
puts "flat_timing: parasitics $top_spef (top) and $tile_spef (each tile)"

# Kit views of the corner
# The kit's SRAM views are typical only and serve every corner under the
# constraints' 10% derate.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $vt_list {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
}
foreach sram {fakeregfile_64x64 fakeram7_64x256 fakeram7_128x64} {
    read_liberty $lib_dir/$sram.lib
}

# Both netlists
# No view of the tile is read, so each tile instance links to the tile's
# routed netlist, and a cell that no library holds stops the link.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes fpr]} { give_up link/$tag "a cell of the netlists is in no library" }

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fpr_tile" *] { get_full_name $cell }]]
set tile_cells [lmap tile $tiles { llength [get_cells $tile/*] }]
set linked [expr {[llength $tiles] == 8 && [lindex $tile_cells 0] > 0 && [llength [lsort -unique $tile_cells]] == 1}]
verdict $linked link/$tag "[llength $tiles] tile instances ([join $tiles { }]), [join [lsort -unique $tile_cells] /] cells each"
if {!$linked} { exit 1 }

# Parasitics
if {[catch {read_spef $top_spef} message]} { give_up parasitics/$tag $message }
foreach tile $tiles {
    if {[catch {read_spef -path $tile $tile_spef} message]} { give_up parasitics/$tag "$tile: $message" }
}

# An output with no load, such as the unused carry of an adder or the
# open output of a spare cell, has no wire to extract and is let pass. A
# name that is not a pin of the netlist fails.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partly]} {
    give_up parasitics/$tag "no annotation summary"
}
set unannotated {}
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend unannotated $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net]]} {
        lappend unannotated $name
    }
}
verdict [expr {![llength $unannotated]}] parasitics/$tag \
    [string trim "$drivers drivers without parasitics and $partly with part, [llength $unannotated] of them\
                  with a load [lrange $unannotated 0 4]"]

# Constraints
# With the tree built, the port budgets count from the mean clock arrival
# at the registers, which here takes in the tiles' registers as well.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { give_up constraints/$tag $message }

# Setup and hold
# Slack is judged in tenths of a ps, as printed, so that a latch that
# borrows exactly its need (slack -0.0) passes. Such latches hide the
# worst real end, which is given as well.
proc failing_ends {side} {
    llength [find_timing_paths -path_delay $side -group_path_count 10000 -endpoint_path_count 1 -slack_max -0.05]
}

set latch_ends {}
foreach pin [all_registers -level_sensitive -data_pins] { dict set latch_ends [get_full_name $pin] 1 }

proc worst_beyond_latches {} {
    global latch_ends
    foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        set end [get_property $path endpoint]
        if {[dict exists $latch_ends [get_full_name $end]] && abs($slack) < 0.05} continue
        return [list $slack $end]
    }
    return [list "" ""]
}

foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set ends [expr {$worst < -0.05 ? [failing_ends $side] : 0}]
    set text [format "worst %.1f ps, total negative %.1f ps, %d failing ends" $worst $total $ends]
    if {$side eq "max"} {
        lassign [worst_beyond_latches] real_worst real_end
        if {$real_end ne ""} {
            append text [format ", worst beyond borrowing latches %.1f ps at %s" $real_worst [get_full_name $real_end]]
            report_checks -path_delay max -to $real_end -format full_clock_expanded -digits 1 \
                > $reports/${mode}_${corner}_setup_worst_end.rpt
        }
    }
    verdict [expr {$worst >= -0.05}] $check/$tag $text
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/${mode}_${corner}_hold.rpt

# Paths across the tile boundary
puts [format "      %-12s %10s  %-60s %10s  %s" "tile pins" setup "worst setup path" hold "worst hold path"]
foreach group {win_* cfg_* rst_n scan_en scan_in* res_* scan_out*} {
    set pins [get_pins -quiet [lmap tile $tiles { string cat $tile / $group }]]
    set row [list $group]
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -through $pins -group_path_count 1] 0]
        if {$path eq ""} {
            lappend row "--" "no timed path"
        } else {
            lappend row [format %.1f [get_property $path slack]] \
                "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
    }
    puts [format "      %-12s %10s  %-60s %10s  %s" {*}$row]
}
set boundary [get_pins [lmap tile $tiles { string cat $tile /* }]]
report_checks -path_delay max -through $boundary -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/${mode}_${corner}_boundary_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/${mode}_${corner}_boundary_hold.rpt

# Clock skew across both levels
# A register's arrival is the middle of its early and late rising clk
# arrival. The memories are shown apart and are not counted in the skew.
set arrivals {}
set memories {}
set unclocked {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend unclocked $name
    } elseif {[get_property [get_cells -of_objects $pin] is_memory]} {
        lappend memories [expr {($early + $late) / 2.0}]
    } else {
        set level [expr {[regexp {^(u_tile\d+)/} $name -> tile] ? $tile : "top"}]
        dict lappend arrivals $level [expr {($early + $late) / 2.0}]
    }
}
set all [concat {*}[dict values $arrivals]]
if {![llength $all]} { give_up skew/$tag "no register has a rising clk arrival" }
set earliest [tcl::mathfunc::min {*}$all]
set latest   [tcl::mathfunc::max {*}$all]
puts [format "      %-8s %9s %9s %9s %9s" level registers earliest latest mean]
if {[llength $memories]} { dict set arrivals memories $memories }
foreach level [lsort -dictionary [dict keys $arrivals]] {
    set values [dict get $arrivals $level]
    puts [format "      %-8s %9d %9.1f %9.1f %9.1f" $level [llength $values] [tcl::mathfunc::min {*}$values] \
              [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
set skew [expr {$latest - $earliest}]
verdict [expr {$skew <= $skew_limit && ![llength $unclocked]}] skew/$tag [string trim \
    [format "%.1f ps over %d registers (%.1f to %.1f), limit %.0f ps, %d registers without a rising arrival %s" \
         $skew [llength $all] $earliest $latest $skew_limit [llength $unclocked] [lrange $unclocked 0 2]]]

exit $failed
