# ======================================================================
#  corners.tcl
#  Kit timing views at the slow, typical and fast corners
# ======================================================================

# Expects vt_list (such as "RVT LVT") to be set, and a database that
# already holds the physical views. Every stage after placement repairs
# and reports all three corners in one session.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corners {SS TT FF}

define_corners {*}$corners
foreach corner $corners {
    foreach vt $vt_list {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $corner]
        }
    }
}

# Cells barred, as at placement
# The DC clock gates are barred as well. They ask about 80 ps of enable
# setup at SS, twice what the other sizes ask, and the bank gates' enable
# comes from tile_index with the full input budget spent.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICGx*DC_ASAP7*}

# Wire parasitics
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
