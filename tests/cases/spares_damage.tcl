# ======================================================================
#  spares_damage.tcl
#  Damaged copy of a level's spares for the spare check
# ======================================================================

# DAMAGE_DB is read, damaged as DAMAGE_KIND says and written to
# DAMAGE_OUT:
#   floating  spare_g01_nand2/B loses its tie
#   group     every cell and tie net of group g02 is removed
#   clock     spare_g03_dff/CLK moves from its tie to the net of port clk
#   output    spare_g04_nand2/Y drives a new net
#   shared    spare_g05_inv0/A moves to the tie-low net of group g06
#   loose     spare_g07_buf2 is left PLACED and no longer dont-touch
#   flavour   spare_g08_xnor2 becomes the LVT cell of the same size
#   thinned   logic cells of 30% of the level's standard-cell area removed
#   north     the groups of the northmost row removed, those within
#             6 um of the northmost group
#   scan      spare_g09_dff/SI on the SI net of the nearest scan flip-flop
#   overlap   a logic inverter moved onto spare_g10_nand2
#   special   the tie nets of group g11 marked special, so that the
#             signal router would leave their pins unrouted
#   use       spare_g05_nand2 and spare_g05_inv0 put in front of the first
#             load of a port net (cfg_bank in the tile, host_in_valid at the
#             top), as tests/cases/spares_used.csv lists them
#   foreign   as use, with spare_g05_nand2/B on spare_g06_high
#   unloaded  as use, with the load left on the port net, so that
#             spare_g05_inv0/Y drives a net without a load
read_db $::env(DAMAGE_DB)
set block [ord::get_db_block]

# The dont-touch flags bar any change of connection, so they are cleared
# for the damage and set again after it.
proc release {inst} {
    set released {}
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend released $net
        }
    }
    return $released
}
proc restore {inst released} {
    $inst setDoNotTouch 1
    foreach net $released { $net setDoNotTouch 1 }
}
proc find {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "spares_damage: no instance $name" }
    return $inst
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "spares_damage: no net $name" }
    return $net
}
proc remove_group {group} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match spare_${group}_* [$inst getName]]} continue
        release $inst
        odb::dbInst_destroy $inst
        incr removed
    }
    foreach value {high low} {
        set net [$block findNet spare_${group}_$value]
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
    if {!$removed} { error "spares_damage: no group $group" }
    return $removed
}

# Logic standard cells: neither spares, blocks, taps, fill nor decap
proc logic_cell {inst} {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$master isBlock]} { return 0 }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} { return 0 }
    return [expr {![regexp {^(DECAP|FILL|TAPCELL)} [$master getName]]}]
}

# Spare NAND2 and inverter of group g05 in front of the first load of a
# port net: the NAND2 takes the port net on A and its own group's tie-high
# (or another group's) on B, and the inverter turns its output back.
proc use_spares {variant} {
    set block [ord::get_db_block]
    set port_net [dict get {fpr_tile cfg_bank fpr host_in_valid} [$block getName]]
    set logic [find_net $port_net]
    set load ""
    foreach iterm [$logic getITerms] {
        if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
            set load $iterm
            break
        }
    }
    if {$load eq ""} { error "spares_damage: $port_net has no load" }
    set nand [find spare_g05_nand2]
    set inverter [find spare_g05_inv0]
    set high [find_net [expr {$variant eq "foreign" ? "spare_g06_high" : "spare_g05_high"}]]
    set released [concat [release $nand] [release $inverter]]
    if {[$high isDoNotTouch]} {
        $high setDoNotTouch 0
        lappend released $high
    }
    set inverted [odb::dbNet_create $block eco_use_n]
    set restored [odb::dbNet_create $block eco_use]
    [$nand findITerm A] connect $logic
    [$nand findITerm B] connect $high
    [$nand findITerm Y] connect $inverted
    [$inverter findITerm A] connect $inverted
    [$inverter findITerm Y] connect $restored
    set moved "none"
    if {$variant ne "unloaded"} {
        set moved [[$load getInst] getName]/[[$load getMTerm] getName]
        $load disconnect
        $load connect $restored
    }
    restore $nand $released
    restore $inverter $released
    puts "spares_damage: spare_g05_nand2 A=$port_net B=[$high getName] Y=eco_use_n, spare_g05_inv0 A=eco_use_n Y=eco_use, load moved to eco_use: $moved"
}

switch $::env(DAMAGE_KIND) {
    floating {
        set inst [find spare_g01_nand2]
        set released [release $inst]
        [$inst findITerm B] disconnect
        restore $inst $released
        puts "spares_damage: spare_g01_nand2/B left floating"
    }
    group {
        set removed [remove_group g02]
        puts "spares_damage: group g02 removed, $removed cells and its tie nets"
    }
    clock {
        set inst [find spare_g03_dff]
        set port [$block findBTerm clk]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "spares_damage: no clock net at port clk" }
        set released [release $inst]
        set clock [$port getNet]
        [$inst findITerm CLK] connect $clock
        restore $inst $released
        puts "spares_damage: spare_g03_dff/CLK on clock net [$clock getName]"
    }
    output {
        set inst [find spare_g04_nand2]
        set released [release $inst]
        [$inst findITerm Y] connect [odb::dbNet_create $block damage_output]
        restore $inst $released
        puts "spares_damage: spare_g04_nand2/Y drives damage_output"
    }
    shared {
        set inst [find spare_g05_inv0]
        set other [$block findNet spare_g06_low]
        if {$other eq "NULL"} { error "spares_damage: no net spare_g06_low" }
        set released [release $inst]
        $other setDoNotTouch 0
        [$inst findITerm A] connect $other
        restore $inst [concat $released [list $other]]
        puts "spares_damage: spare_g05_inv0/A on spare_g06_low"
    }
    loose {
        set inst [find spare_g07_buf2]
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
        puts "spares_damage: spare_g07_buf2 PLACED and not dont-touch"
    }
    flavour {
        set inst [find spare_g08_xnor2]
        set lvt [[ord::get_db] findMaster XNOR2x1_ASAP7_75t_L]
        if {$lvt eq "NULL"} { error "spares_damage: no master XNOR2x1_ASAP7_75t_L" }
        set released [release $inst]
        if {![$inst swapMaster $lvt]} { error "spares_damage: spare_g08_xnor2 cannot take XNOR2x1_ASAP7_75t_L" }
        restore $inst $released
        puts "spares_damage: spare_g08_xnor2 is XNOR2x1_ASAP7_75t_L"
    }
    thinned {
        set cells {}
        set total 0.0
        foreach inst [$block getInsts] {
            if {![logic_cell $inst]} continue
            set master [$inst getMaster]
            set area [expr {double([$master getWidth]) * [$master getHeight]}]
            lappend cells [list $inst $area]
            set total [expr {$total + $area}]
        }
        set removed 0
        set area 0.0
        foreach cell $cells {
            if {$area >= 0.3 * $total} break
            lassign $cell inst cell_area
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            set area [expr {$area + $cell_area}]
            incr removed
        }
        puts [format "spares_damage: %d logic cells removed, %.1f%% of the logic area" $removed [expr {100.0 * $area / $total}]]
    }
    north {
        set bottoms [dict create]
        foreach inst [$block getInsts] {
            if {![regexp {^spare_(g\d+)_} [$inst getName] -> group]} continue
            set y [lindex [$inst getLocation] 1]
            if {![dict exists $bottoms $group] || $y < [dict get $bottoms $group]} { dict set bottoms $group $y }
        }
        if {![dict size $bottoms]} { error "spares_damage: no group" }
        set top_row [tcl::mathfunc::max {*}[dict values $bottoms]]
        set removed {}
        dict for {group y} $bottoms {
            if {$y < $top_row - 6 * [$block getDbUnitsPerMicron]} continue
            remove_group $group
            lappend removed $group
        }
        puts "spares_damage: [llength $removed] groups of the north row removed: [lsort $removed]"
    }
    scan {
        set inst [find spare_g09_dff]
        lassign [$inst getLocation] x y
        set nearest ""
        set best 1e36
        foreach flop [$block getInsts] {
            if {[string match spare_* [$flop getName]] || ![string match SDFH* [[$flop getMaster] getName]]} continue
            set chain [[$flop findITerm SI] getNet]
            if {$chain eq "NULL"} continue
            lassign [$flop getLocation] fx fy
            set distance [expr {double($fx - $x) * ($fx - $x) + double($fy - $y) * ($fy - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $flop
            }
        }
        if {$nearest eq ""} { error "spares_damage: no scan flip-flop with a connected SI" }
        set chain [[$nearest findITerm SI] getNet]
        set released [release $inst]
        [$inst findITerm SI] connect $chain
        restore $inst $released
        puts "spares_damage: spare_g09_dff/SI on [$chain getName], the SI net of [$nearest getName]"
    }
    overlap {
        set spare [find spare_g10_nand2]
        set mover ""
        foreach inst [$block getInsts] {
            if {[logic_cell $inst] && [string match INVx* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
                set mover $inst
                break
            }
        }
        if {$mover eq ""} { error "spares_damage: no placed logic inverter" }
        $mover setOrient [$spare getOrient]
        $mover setLocation {*}[$spare getLocation]
        puts "spares_damage: [$mover getName] moved onto spare_g10_nand2 at [$spare getLocation]"
    }
    special {
        foreach value {high low} { [find_net spare_g11_$value] setSpecial }
        puts "spares_damage: spare_g11_high and spare_g11_low marked special"
    }
    use - foreign - unloaded {
        use_spares $::env(DAMAGE_KIND)
    }
    default {
        error "spares_damage: unknown damage $::env(DAMAGE_KIND)"
    }
}

write_db $::env(DAMAGE_OUT)
