# ======================================================================
#  cts.tcl
#  Top clock tree, timing repair after the tree
# ======================================================================

set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/fpr"}]
set tile_clock_report [expr {[info exists ::env(TILE_CLOCK)] ? $::env(TILE_CLOCK) : "build/fpr_tile/reports/clock_insertion.rpt"}]
read_db $top_build/3_place.odb
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
set skip_lef 1
source flow/common/corners.tcl
source flow/top/macros.tcl
read_sdc constraints/fpr/func.sdc

# Scan enable is left free, as at placement, so that the shift paths get
# hold repair too.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# ----------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------

# The tree builder would give the macros a tree of their own and clock
# them well before the registers. Their pins are taken off clk here and
# joined to the register tree's leaves once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend sram_pins $iterm
            $iterm disconnect
        }
    }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off clk"

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Clock wires are estimated on M5, whose resistance is under half of the
# platform's clock figure. The tree builder reads each tile's insertion
# delay from its timing view and reaches the tile's clk pin that much
# earlier than the top's registers.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list $clock_buffers -no_inverters \
    -max_skew 25 -max_slew 50
estimate_parasitics -placement

# ----------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------

# Nets reached from clk through buffers alone, without a clock gate, and
# those among them that clock registers
proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[tree_nets [$output getNet]]
            }
        }
    }
    return $nets
}
set leaves {}
foreach net [tree_nets $clock_net] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [list $net {*}[[$driver getInst] getLocation]]
            break
        }
    }
}
if {![llength $leaves]} { error "cts: no leaf of the register tree found" }

# Each pin gets a buffer of its own, a copy of the nearest leaf's buffer
# on that buffer's input, so that it is clocked with the leaf's
# registers. A macro clock pin loads as much as 40 flip-flops, and a
# leaf that took it on would be late for its own registers.
set copy 0
foreach iterm $sram_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$d < $best_distance} { set best $net; set best_distance $d }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$copy]
    [$buffer findITerm A] connect $parent
    set sram_net [odb::dbNet_create $block clknet_sram_$copy]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/%s on %s behind %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
              [$buffer getName] [$parent getName]]
    incr copy
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/fpr/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# The electrical repair keeps a margin here, because its run on
# global-route wires is left out.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
set reports $top_build/reports
file mkdir $reports
source flow/top/clock_report.tcl
write_clock_report $reports/cts_clock.rpt "estimated wires after the tree"

set_case_analysis 0 [get_ports scan_en]
source flow/top/slack_report.tcl
write_slack_table $reports/cts_timing.rpt "mode func, estimated wires after the tree"
foreach corner $corners {
    set name [string tolower $corner]
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup_$name.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_hold_$name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area > $reports/cts_area.rpt

write_db $top_build/4_cts.odb
