# ======================================================================
#  macros.tcl
#  Views of the tile abstract and the SRAM macros
# ======================================================================

# Expects platform_dir and lib_dir, and corner (libraries.tcl) or corners
# (corners.tcl).
set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/fpr_tile/views"}]
set sram_cells {fakeregfile_64x64 fakeram7_64x256 fakeram7_128x64}

# Physical views
if {![info exists skip_lef] || !$skip_lef} {
    read_lef $tile_views/fpr_tile.lef
    foreach cell $sram_cells {
        read_lef $platform_dir/lef/$cell.lef
    }
}

# Timing views
# The kit has typical SRAM views only, which serve every corner under the
# SDC's 10% derate. The tile has a view of its own for each corner. A
# session with several corners (corners.tcl) reads them for each.
if {[info exists corners]} {
    foreach view_corner $corners {
        read_liberty -corner $view_corner $tile_views/fpr_tile_[string tolower $view_corner].lib
        foreach cell $sram_cells {
            read_liberty -corner $view_corner $lib_dir/$cell.lib
        }
    }
} else {
    read_liberty $tile_views/fpr_tile_[string tolower $corner].lib
    foreach cell $sram_cells {
        read_liberty $lib_dir/$cell.lib
    }
}
