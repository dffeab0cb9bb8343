# ======================================================================
#  pdn.tcl
#  Top power grid from M1 rails to the M9 bump mesh
# ======================================================================

set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/fpr"}]
read_db $top_build/1_floorplan.odb
source flow/top/bumps.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# Rails on M1 and M2 as in the kit's own grid, then M7 straps over the
# whole die, tiles and band alike, and the M8 and M9 mesh under the
# bumps. The M9 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 0.5
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [mesh_offset $die_width]

# Vias
# The deck wants 45 nm between V6 cuts where pdngen's arrays leave 34,
# and wider gaps between V8 cuts than the default arrays give, so those
# cut pitches are set. The rails reach M7 through stacked vias.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------

# Each tile's grid ends in M6 straps, its supply pins. The core's M7
# straps cross them, and vias land on them wherever they cross.
define_pdn_grid -name tiles -macro -cells fpr_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------

# The macros have their supply pins on M4 only. M5 straps cross them and
# M6 straps join those to the core's M7; the M7 pitch of 5.4 um puts
# straps of both nets over every macro.
#
# The value store's four macros and the previous-value store stand side by
# side in the band and draw 5 mW each, 25 mW in 77 by 28 um, where the
# top's worst drop lay (u_values.u_ram_3, runs/R018). Over them the M6
# straps are 0.576 um wide, twice the 0.288 um of the program macros: at
# 0.288 um the M6 straps and the M6 to M7 cuts were 1.5 of its 12.5 mV.
# The deck allows M6 no wider than 0.64 um (M6.W.2).
# Over the program macros M6 carries the read and write buses east and
# west, so their straps stay narrow.
define_pdn_grid -name program_srams -macro -cells {fakeram7_64x256} -voltage_domains CORE
add_pdn_stripe -grid program_srams -layer M5 -width 0.216 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid program_srams -layer M6 -width 0.288 -pitch 2.16 -offset 1.08
add_pdn_connect -grid program_srams -layers {M4 M5}
add_pdn_connect -grid program_srams -layers {M5 M6}
add_pdn_connect -grid program_srams -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name value_srams -macro -cells {fakeregfile_64x64 fakeram7_128x64} -voltage_domains CORE
add_pdn_stripe -grid value_srams -layer M5 -width 0.216 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid value_srams -layer M6 -width 0.576 -pitch 2.16 -offset 1.08
add_pdn_connect -grid value_srams -layers {M4 M5}
add_pdn_connect -grid value_srams -layers {M5 M6}
add_pdn_connect -grid value_srams -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------
# More M7 straps over the value store
# ----------------------------------------------------------------------

# Over the value store's four macros and the previous-value store each net
# gets a second M7 strap 1.35 um east of each of the core's, so that each
# net has two straps in 5.4 um there, where the top's worst drop lay on
# both nets (runs/R018). They stand wholly over the macros, between the
# core's straps, which run on, and take the vias of the core's straps of
# the same net: to the M8 mesh at the same heights as the strap 1.35 um
# west, and to the value store's M6 straps at the same heights as the
# core's straps over that macro. pdngen cannot draw them: a macro grid
# with M7 of its own takes the core's M7 out of its area, with the straps
# that overlap its edges.
# The core's M7 straps as add_pdn_stripe draws them above (scripts/
# tile_feed_points.tcl reads that line's numbers as written)
set m7_width  0.544
set m7_pitch  5.4
set m7_offset 2.7

proc extra_value_straps {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set m7    [[ord::get_db_tech] findLayer M7]
    set pitch [expr {round($::m7_pitch * $dbu)}]
    set half  [expr {round($::m7_width / 2 * $dbu)}]
    set step  [expr {round($::m7_pitch / 4 * $dbu)}]
    set added 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni {fakeregfile_64x64 fakeram7_128x64}} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] + round(0.1 * $dbu)}]
        set x1 [expr {[$box xMax] - round(0.1 * $dbu)}]
        set y0 [expr {[$box yMin] + round(0.47 * $dbu)}]
        set y1 [expr {[$box yMax] - round(0.47 * $dbu)}]
        # The core grid starts with VDD at m7_offset, and VSS half a pitch on.
        set vdd_base [expr {round($::m7_offset * $dbu) % $pitch}]
        set vss_base [expr {($vdd_base + $pitch / 2) % $pitch}]
        foreach net_name {VSS VDD} base [list $vss_base $vdd_base] {
            set net   [$block findNet $net_name]
            set swire [lindex [$net getSWires] 0]
            # core straps of this net from a pitch west of the macro on
            set first [expr {int(floor(double($x0 - $base) / $pitch) - 1) * $pitch + $base}]
            for {set xc $first} {$xc <= $x1} {incr xc $pitch} {
                set xn [expr {$xc + $step}]
                if {$xn - $half < $x0 || $xn + $half > $x1} continue
                odb::dbSBox_create $swire $m7 [expr {$xn - $half}] $y0 [expr {$xn + $half}] $y1 STRIPE
                incr added
                # The M8 vias of the core strap at xc, and the M6 vias of
                # any of the core's straps of this net over the macro,
                # between y0 and y1, moved to xn.
                foreach sw [$net getSWires] {
                    foreach sbox [$sw getWires] {
                        if {![$sbox isVia]} continue
                        set via [$sbox getBlockVia]
                        if {$via eq "NULL"} continue
                        set name [$via getName]
                        set vb [$sbox getBox]
                        set cx [expr {([$vb xMin] + [$vb xMax]) / 2}]
                        set cy [expr {([$vb yMin] + [$vb yMax]) / 2}]
                        if {$cy < $y0 || $cy > $y1} continue
                        if {[string match via7_8_* $name] && $cx == $xc} {
                            set key "$name $cy"
                        } elseif {[string match via6_7_* $name] && $cx >= $x0 && $cx <= $x1 &&
                                  ($cx - $base) % $pitch == 0} {
                            set key "$name $cy"
                        } else {
                            continue
                        }
                        if {[info exists done($xn,$key)]} continue
                        set done($xn,$key) 1
                        lassign [$sbox getViaXY] vx vy
                        odb::dbSBox_create $sw $via $xn $vy STRIPE
                    }
                }
            }
        }
    }
    puts "pdn: $added more M7 straps over the value store"
}
extra_value_straps

write_db $top_build/2_pdn.odb
write_def $top_build/2_pdn.def
