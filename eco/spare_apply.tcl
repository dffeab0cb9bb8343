# ======================================================================
#  spare_apply.tcl
#  Metal-only ECO connections on the routed start
# ======================================================================

foreach name {ECO_START ECO_CONNECTIONS ECO_DEF ECO_NETS} {
    if {![info exists ::env($name)]} {
        error "spare_apply: $name is not set"
    }
}
read_db $::env(ECO_START)
source $::env(ECO_CONNECTIONS)
set block [ord::get_db_block]

# Names as the database holds them, with or without escaped brackets
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

# Spares and their tie nets are dont-touch. The flag is lifted for the
# change and set again, so that later steps still leave them alone.
set changed [dict create]
set cells_before [llength [$block getInsts]]
foreach connection $eco_connections {
    lassign $connection instance_name pin_name net_name
    set inst [find_object Inst $instance_name]
    if {$inst eq "NULL"} {
        error "spare_apply: no instance $instance_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "spare_apply: $instance_name has no pin $pin_name"
    }
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        dict set changed [$old_net getName] 1
        set old_held [$old_net isDoNotTouch]
        $old_net setDoNotTouch 0
        $iterm disconnect
        $old_net setDoNotTouch $old_held
    }
    set net [find_object Net $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $inst_held
    dict set changed [$net getName] 1
}
if {[llength [$block getInsts]] != $cells_before} {
    error "spare_apply: the cell count changed"
}

# ----------------------------------------------------------------------
# Wiring of the changed nets
# ----------------------------------------------------------------------

set channel [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        error "spare_apply: net $name is left without pins"
    }
    puts $channel $name
}
close $channel
write_def $::env(ECO_DEF)
puts "spare_apply: [llength $eco_connections] connections, [dict size $changed] nets to route"
