# ======================================================================
#  cts.tcl
#  Tile clock tree, timing repair after the tree
# ======================================================================

read_db build/fpr_tile/3_place.odb
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
source flow/common/corners.tcl
read_sdc constraints/fpr_tile/func.sdc

# Scan enable is left free, as at placement, so that the scan paths get
# hold repair for shift and the SI pins for every mode.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Trunks run on M5 and M6, whose wires have under half the resistance
# of the lower layers. The leaf nets reach the register pins on the
# signal layers.
set_routing_layers -signal M2-M6 -clock M5-M6

# The skew bound covers the whole tree, routing reserve included. The
# port registers must sit within 30 ps of the mean arrival, and the top
# adds its own skew to the tile's.
# The bank gates are copied so that each copy drives fewer registers.
# With one gate of 128 registers the gate sat two buffer levels above
# them, was clocked 145 ps before the last register, and its enable
# from tile_index missed setup.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list $clock_buffers \
    -max_skew 20 -max_slew 50 -clone_clock_gates
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/fpr_tile/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Margins are kept for routing and for the top, whose flat timing reads
# hold inside the tile a few ps worse than the tile alone.
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
set reports build/fpr_tile/reports
file mkdir $reports
source flow/tile/clock_report.tcl
write_clock_report $reports/cts_clock.rpt "estimated wires after the tree"

foreach corner $corners {
    set name [string tolower $corner]
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup_$name.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_hold_$name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area > $reports/cts_area.rpt

write_db build/fpr_tile/4_cts.odb
