# ======================================================================
#  views.tcl
#  Abstract and timing view of the routed top
# ======================================================================

# One corner a session: with several loaded, every view would take the
# slow corner's clock to output.
read_db build/fpr/final.odb
set corner $::env(CORNER)
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
set skip_lef 1
source flow/common/libraries.tcl
source flow/top/macros.tcl

set ::clock_tree_built 1
read_sdc constraints/fpr/func.sdc
read_spef build/fpr/final.spef

# Scan enable and test mode are left free, so that the view holds the
# arcs of shift and capture as well as the functional ones.
unset_case_analysis [get_ports scan_en]
set test_mode_register [get_cells -hierarchical -filter "ref_name =~ DFF*" u_tap*test_mode*]
unset_case_analysis [get_pins -of_objects $test_mode_register -filter "direction == output"]

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

file mkdir build/fpr/views
set corner_name [string tolower $corner]
write_timing_model -library_name fpr_$corner_name build/fpr/views/fpr_$corner_name.lib
if {$corner eq "SS"} {
    write_abstract_lef build/fpr/views/fpr.lef
}
