# ======================================================================
#  eco_route_toy.check.tcl
#  Read-back, router check and stream of an ECO result
# ======================================================================

# TOY_RESULT is read as the top's flow reads its views, checked by the
# router and streamed to TOY_GDS as the top's finish streams it. The
# counts go to TOY_CHECK, and any fault stops the script.
set corner SS
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
source flow/common/libraries.tcl
source flow/top/macros.tcl
read_def $::env(TOY_RESULT)
set block [ord::get_db_block]
set work [file dirname $::env(TOY_CHECK)]

# Router checks
set wiring_faults [check_wiring]
file delete -force $work/eco_check_drc.rpt
detailed_route -check_only -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $work/eco_check_drc.rpt
if {![file exists $work/eco_check_drc.rpt]} { error "eco_route_toy: the router wrote no check report" }
set channel [open $work/eco_check_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

# Stream
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_tag [dict create RVT R LVT L SLVT SL]
set cell_layouts [lmap vt $vt_list { expr {"$platform_dir/gds/asap7sc7p5t_28_[dict get $lef_tag $vt]_220121a.gds"} }]
write_gds -tech $platform_dir/KLayout/asap7.lyt -cells $cell_layouts -allow_empty {^(fake.*|fpr_tile)$} \
    $::env(TOY_GDS)

set record [open $::env(TOY_CHECK) w]
puts $record [format "%-24s %s" "DEF read back" $::env(TOY_RESULT)]
puts $record [format "%-24s %d" "cells" [llength [$block getInsts]]]
puts $record [format "%-24s %d" "nets" [llength [$block getNets]]]
puts $record [format "%-24s %d" "wiring faults" $wiring_faults]
puts $record [format "%-24s %d" "router markers" $markers]
puts $record [format "%-24s %s" "stream" $::env(TOY_GDS)]
close $record
if {$wiring_faults || $markers} {
    error "eco_route_toy: the result has $wiring_faults wiring faults and $markers router markers"
}
puts "eco_route_toy: read back with 0 wiring faults and 0 router markers, streamed to $::env(TOY_GDS)"
