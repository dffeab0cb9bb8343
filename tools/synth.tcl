# ======================================================================
#  synth.tcl
#  Synthesis of one level with gatesyn
# ======================================================================

lassign $argv top file_list sdc_file out_dir
if {$out_dir eq ""} {
    error "usage: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR"
}
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
set_thread_count $threads

# Slow corner libraries
# LIBERTY_FILES lists them, RVT first so that it sets the units and wins
# ties. RVT and LVT are offered: LVT serves the window gather, whose
# 64-to-1 selectors are the deepest logic, and SLVT is left out unless
# LVT is seen to fall short, since its share is limited to 25%.
if {![info exists env(LIBERTY_FILES)] || [llength $env(LIBERTY_FILES)] == 0} {
    error "synth.tcl: LIBERTY_FILES names no library"
}
foreach lib $env(LIBERTY_FILES) {
    read_liberty $lib
}

# Cells barred
# Fractional drives congest the pins. DFFHQx4 and the scan flip-flops are
# left for the scan swap after the floorplan, which maps DFFHQN to SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*_ASAP7*}

# Wires of the kit
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Registers
# Every register of the source stays under its own name and polarity, so
# that the sign-off's register check and the equivalence check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# Source
set sources {}
foreach line [split [read [open $file_list]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
read_rtl -top $top {*}$sources
set_reset_inputs [expr {[info exists env(RESET_INPUTS)] ? $env(RESET_INPUTS) : "rst_n"}]

read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis
file mkdir $out_dir/reports
synthesize -stages $out_dir/synth_stages

report_results > $out_dir/reports/synth_results.rpt
report_cell_usage > $out_dir/reports/synth_cells.rpt
report_checks -path_count 20 > $out_dir/reports/synth_checks.rpt
report_wns > $out_dir/reports/synth_wns.rpt
report_tns > $out_dir/reports/synth_tns.rpt
write_netlist $out_dir/synth.v
