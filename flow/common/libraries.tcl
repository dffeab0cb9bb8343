# ======================================================================
#  libraries.tcl
#  Kit views for one corner and the flavours in use
# ======================================================================

# Expects corner (SS, TT or FF) and vt_list (such as "RVT LVT") to be set.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_tag [dict create RVT R LVT L SLVT SL]

# Physical views
if {![info exists skip_lef] || !$skip_lef} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_list {
        read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $lef_tag $vt]_1x_220121a.lef
    }
}

# Timing views
foreach vt $vt_list {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
}

# Cells barred
# As in synthesis, but the scan flip-flops stay free so that repair can
# size them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Wire parasitics
source $platform_dir/setRC.tcl
