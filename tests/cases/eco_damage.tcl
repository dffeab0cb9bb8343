# ======================================================================
#  eco_damage.tcl
#  Routed copy with slowed paths and hold buffers removed
# ======================================================================

# Reads DAMAGE_IN, the routed layout of DAMAGE_LEVEL (tile or top), and
# writes DAMAGE_OUT, a copy that the ECO stage must repair: the drivers on
# the worst functional setup paths at SS get the narrowest cell of their
# kind, and the first hold buffers by name are taken out. The nets of
# every changed cell are routed again, so the copy is fully routed and
# misses on timing alone.
read_db $::env(DAMAGE_IN)
set level $::env(DAMAGE_LEVEL)
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT LVT"}]
source flow/common/corners.tcl
if {$level eq "top"} {
    set skip_lef 1
    source flow/top/macros.tcl
    set constraint_dir constraints/fpr
    set top_layer M7
} else {
    set constraint_dir constraints/fpr_tile
    set top_layer M6
}
set ::clock_tree_built 1
read_sdc $constraint_dir/func.sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(DAMAGE_OUT)].spef
write_spef $spef
read_spef $spef

set block [ord::get_db_block]
set db [ord::get_db]
set path_count 40
set hold_count 60
set touched [dict create]

proc touch_nets {inst} {
    global touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}

# Narrowest cell of a kind
# Kinds share the name up to the drive strength, and the flavour.
proc narrowest_of_kind {master} {
    global db
    if {![regexp {^([A-Za-z0-9]+?)x[0-9]+[a-z]*(_ASAP7_75t_[A-Z]+)$} [$master getName] -> kind flavour]} {
        return $master
    }
    set best $master
    foreach library [$db getLibs] {
        foreach candidate [$library getMasters] {
            set name [$candidate getName]
            if {![regexp "^${kind}x\[0-9\]+\[a-z\]*${flavour}\$" $name]} continue
            if {[string match *xp* $name] || [string match *x1p* $name]} continue
            if {[$candidate getWidth] < [$best getWidth]} { set best $candidate }
        }
    }
    return $best
}

global_route -start_incremental

# Slowed drivers
set resized 0
set ends [find_timing_paths -scenes SS -path_delay max -group_path_count $path_count -endpoint_path_count 1]
foreach end $ends {
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
        if {[string match clkbuf* [$inst getName]]} continue
        set small [narrowest_of_kind [$inst getMaster]]
        if {$small eq [$inst getMaster]} continue
        puts "eco_damage: [$inst getName] [[$inst getMaster] getName] -> [$small getName]"
        $inst swapMaster $small
        touch_nets $inst
        incr resized
    }
}

# Removed hold buffers
set removed 0
set holds [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match hold* [$inst getName]] ? [$inst getName] : [continue]}
}]]
foreach name [lrange $holds 0 [expr {$hold_count - 1}]] {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[$output getBTermCount] > 0} continue
    set loads [lmap iterm [$output getITerms] { expr {[$iterm getInst] eq $inst ? [continue] : $iterm} }]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    dict set touched [$input getName] $input
    dict unset touched [$output getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
puts "eco_damage: $resized drivers made narrower, $removed hold buffers removed"

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -output_drc [file rootname $::env(DAMAGE_OUT)]_drc.rpt

write_db $::env(DAMAGE_OUT)
