# ======================================================================
#  finish.tcl
#  Tile fill, final database, GDS and extracted parasitics
# ======================================================================

set tile_build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/fpr_tile"}]
read_db $tile_build/5_eco.odb
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
set reports $tile_build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pin keep-outs
# The routing blockages along the pin edges hold no metal. They are taken
# out before the checks, so that the final database and the abstract hold
# only what was drawn.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Plain fillers only: they carry nothing but the rails, so they cannot
# come too near a routed wire, as decap cells can. Each flavour in use
# has its own, so that a gap takes the implant of its neighbours.
set lef_tag [dict create RVT R LVT L SLVT SL]
set fillers {}
foreach vt $vt_list {
    lappend fillers FILLER_ASAP7_75t_[dict get $lef_tag $vt] FILLERxp5_ASAP7_75t_[dict get $lef_tag $vt]
}
filler_placement -prefix FILLER_ $fillers
global_connect
check_placement

# Every row must be full from end to end, taps included.
set gaps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell yMin] != [$box yMin] || [$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax]} continue
        incr covered [expr {[$cell xMax] - [$cell xMin]}]
    }
    if {$covered != [$box dx]} {
        puts "finish: row [$row getName] has [expr {double([$box dx] - $covered) / $dbu}] um unfilled"
        incr gaps
    }
}
if {$gaps} {
    error "finish: $gaps rows are not filled"
}

# ----------------------------------------------------------------------
# Checks of the routed layout
# ----------------------------------------------------------------------

set wiring_faults [check_wiring]
detailed_route -check_only -bottom_routing_layer M2 -top_routing_layer M6 \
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
write_db $tile_build/final.odb
write_def $tile_build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $tile_build/final.v

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set cell_layouts [lmap vt $vt_list { expr {"$platform_dir/gds/asap7sc7p5t_28_[dict get $lef_tag $vt]_220121a.gds"} }]
write_gds -tech $platform_dir/KLayout/asap7.lyt -cells $cell_layouts $tile_build/final.gds

# ----------------------------------------------------------------------
# Extracted timing, functional mode
# ----------------------------------------------------------------------

source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/fpr_tile/func.sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $tile_build/final.spef
read_spef $tile_build/final.spef

source flow/tile/clock_report.tcl
write_clock_report $reports/clock_insertion.rpt "routed, extracted wires"
