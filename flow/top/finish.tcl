# ======================================================================
#  finish.tcl
#  Top fill, final database, netlist, GDS and parasitics
# ======================================================================

set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/fpr"}]
set tile_clock_report [expr {[info exists ::env(TILE_CLOCK)] ? $::env(TILE_CLOCK) : "build/fpr_tile/reports/clock_insertion.rpt"}]
read_db $top_build/5_eco.odb
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
set reports $top_build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Plain fillers of each flavour in use, which carry only the rails and so
# cannot come too near a routed wire.
set lef_tag [dict create RVT R LVT L SLVT SL]
set fillers {}
foreach vt $vt_list {
    lappend fillers FILLER_ASAP7_75t_[dict get $lef_tag $vt] FILLERxp5_ASAP7_75t_[dict get $lef_tag $vt]
}
filler_placement -prefix FILLER_ $fillers
global_connect
check_placement

# Every row must be full from end to end, taps included.
set row_cover [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    dict incr row_cover [$cell yMin] [expr {[$cell xMax] - [$cell xMin]}]
}
set row_length [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr row_length [$box yMin] [$box dx]
}
set gaps 0
dict for {y length} $row_length {
    set covered [expr {[dict exists $row_cover $y] ? [dict get $row_cover $y] : 0}]
    if {$covered != $length} {
        puts [format "finish: the rows at y %.3f um have %.3f um unfilled" [expr {double($y) / $dbu}] \
                  [expr {double($length - $covered) / $dbu}]]
        incr gaps
    }
}
if {$gaps} {
    error "finish: $gaps row heights are not filled"
}

# ----------------------------------------------------------------------
# Checks of the routed layout
# ----------------------------------------------------------------------

set wiring_faults [check_wiring]
detailed_route -check_only -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/final_drc.rpt
set markers 0
if {[file exists $reports/final_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [read [open $reports/final_drc.rpt]]]
}
set record [open $reports/final_route.rpt w]
puts $record [format "%-24s %d" "wiring faults" $wiring_faults]
puts $record [format "%-24s %d" "router markers" $markers]
close $record
if {$markers} {
    error "finish: the router's check leaves $markers markers, listed in $reports/final_drc.rpt"
}

# ----------------------------------------------------------------------
# Final database, netlist and GDS
# ----------------------------------------------------------------------

# Written before extraction, which would drop the router's patches.
write_db $top_build/final.odb
write_def $top_build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $top_build/final.v

# The tile and the SRAMs stream as empty cells here. The tile's own
# layout is merged in afterwards, and the SRAMs have no layout in the kit.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set cell_layouts [lmap vt $vt_list { expr {"$platform_dir/gds/asap7sc7p5t_28_[dict get $lef_tag $vt]_220121a.gds"} }]
write_gds -tech $platform_dir/KLayout/asap7.lyt -cells $cell_layouts -allow_empty {^(fake.*|fpr_tile)$} \
    $top_build/top_only.gds

# ----------------------------------------------------------------------
# Extracted timing, functional mode
# ----------------------------------------------------------------------

source flow/common/corners.tcl
set skip_lef 1
source flow/top/macros.tcl
set ::clock_tree_built 1
read_sdc constraints/fpr/func.sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_build/final.spef
read_spef $top_build/final.spef

source flow/top/clock_report.tcl
write_clock_report $reports/final_clock.rpt "routed, extracted wires"
source flow/top/slack_report.tcl
write_slack_table $reports/final_timing.rpt "mode func, routed, extracted wires"
foreach corner $corners {
    set name [string tolower $corner]
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/final_setup_$name.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/final_hold_$name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area > $reports/final_area.rpt
