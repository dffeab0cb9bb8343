# ======================================================================
#  finish.tcl
#  Final views of the top after the metal-only ECO
# ======================================================================

foreach name {ECO_DEF ECO_BUILD} {
    if {![info exists ::env($name)]} {
        error "finish: $name is not set"
    }
}
set top_build $::env(ECO_BUILD)
set tile_clock_report [expr {[info exists ::env(TILE_CLOCK)] ? $::env(TILE_CLOCK) : "build/fpr_tile/reports/clock_insertion.rpt"}]
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
set reports $top_build/reports
file mkdir $reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/fpr_tile/views"}]
set lef_tag [dict create RVT R LVT L SLVT SL]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $lef_tag $vt]_1x_220121a.lef
}
read_lef $tile_views/fpr_tile.lef
foreach cell {fakeregfile_64x64 fakeram7_64x256 fakeram7_128x64} {
    read_lef $platform_dir/lef/$cell.lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# A DEF carries no dont-touch flag, so the spares and their tie nets get
# theirs back, as the placement step set it.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[regexp {^spare_g[0-9]+_(high|low)$} [$net getName]]} { $net setDoNotTouch 1 }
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

# The routed DEF is the final one as it stands, so that every line that
# the change did not touch stays as release 1.3 wrote it.
write_db $top_build/final.odb
file copy -force $::env(ECO_DEF) $top_build/final.def
set fillers {}
foreach vt $vt_list {
    lappend fillers FILLER_ASAP7_75t_[dict get $lef_tag $vt] FILLERxp5_ASAP7_75t_[dict get $lef_tag $vt]
}
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $top_build/final.v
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
