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

switch $::env(DAMAGE_KIND) {
    floating {
        set inst [find spare_g01_nand2]
        set released [release $inst]
        [$inst findITerm B] disconnect
        restore $inst $released
        puts "spares_damage: spare_g01_nand2/B left floating"
    }
    group {
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match spare_g02_* [$inst getName]]} continue
            release $inst
            odb::dbInst_destroy $inst
            incr removed
        }
        foreach value {high low} {
            set net [$block findNet spare_g02_$value]
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
        if {!$removed} { error "spares_damage: no group g02" }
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
    default {
        error "spares_damage: unknown damage $::env(DAMAGE_KIND)"
    }
}

write_db $::env(DAMAGE_OUT)
