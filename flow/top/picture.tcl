# ======================================================================
#  picture.tcl
#  Layout picture of the top level for the README
# ======================================================================

# Environment: PICTURE_DEF (layout), PICTURE_PNG (output)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram7_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_lef build/fpr_tile/views/fpr_tile.lef
read_def $::env(PICTURE_DEF)

# Supply mesh and signal wires are left out of the picture, so that the
# tiles, macros and cells show at a small size. Only the copy in memory
# loses them.
set block [ord::get_db_block]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# Metal layers are hidden too: the top's supply pins are the M9 straps,
# which cover the die, and the tile abstract covers the tiles on M1 to M6.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.5 {*}$hidden $::env(PICTURE_PNG)
