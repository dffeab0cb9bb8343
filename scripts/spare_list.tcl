# ======================================================================
#  spare_list.tcl
#  Hand-off list of a level's spare cells
# ======================================================================

# Writes the spares of SPARES_DB, a database of level SPARES_LEVEL (tile
# or top), to SPARES_LIST, one row a cell. The use column takes the
# function of each used spare from the use list that SPARES_USED names,
# where it is set. Where SPARES_COMPARE names a list, its rows are compared
# with the database's and any difference fails.
foreach name {SPARES_DB SPARES_LIST SPARES_LEVEL} {
    if {![info exists ::env($name)]} {
        puts "FAIL spare_list  $name is not set"
        exit 1
    }
}
set level $::env(SPARES_LEVEL)
if {$level ni {tile top}} {
    puts "FAIL spare_list  SPARES_LEVEL is $level, neither tile nor top"
    exit 1
}

# Fields of one line of comma-separated values. A field that starts with
# a double quote runs to the closing quote and may hold commas.
proc csv_fields {line} {
    set fields {}
    set field ""
    set quoted 0
    set started 0
    set length [string length $line]
    for {set index 0} {$index < $length} {incr index} {
        set char [string index $line $index]
        if {$quoted} {
            if {$char ne "\""} {
                append field $char
            } elseif {[string index $line [expr {$index + 1}]] eq "\""} {
                append field "\""
                incr index
            } else {
                set quoted 0
            }
        } elseif {$char eq "\"" && !$started} {
            set quoted 1
            set started 1
        } elseif {$char eq ","} {
            lappend fields $field
            set field ""
            set started 0
        } else {
            append field $char
            set started 1
        }
    }
    if {$quoted} { error "a quoted field is not closed" }
    lappend fields $field
    return $fields
}

# Function of each used spare of this level
set functions [dict create]
set use_source ""
if {[info exists ::env(SPARES_USED)]} {
    set use_source $::env(SPARES_USED)
    if {[catch {open $use_source} channel]} {
        puts "FAIL spare_list  use list '$use_source' unreadable"
        exit 1
    }
    set header_seen 0
    set line_number 0
    foreach line [split [read $channel] \n] {
        incr line_number
        set line [string trimright $line \r]
        if {[string trim $line] eq "" || [string match #* $line]} continue
        if {!$header_seen} {
            set header_seen 1
            if {$line ne "level,instance,kind,function,pins"} {
                puts "FAIL spare_list  $use_source line $line_number is not the use list's header"
                exit 1
            }
            continue
        }
        if {[catch {csv_fields $line} fields] || [llength $fields] < 5} {
            puts "FAIL spare_list  $use_source line $line_number unread"
            exit 1
        }
        # A function with commas that was not quoted spans several fields.
        if {[lindex $fields 0] eq $level} {
            dict set functions [lindex $fields 1] [join [lrange $fields 3 end-1] ,]
        }
    }
    close $channel
    if {!$header_seen} {
        puts "FAIL spare_list  $use_source has no header line"
        exit 1
    }
}

read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set digits [expr {int(ceil(log10($dbu)))}]

# Kinds in the order of the group
set kinds {dff icg nand2 nor2 xnor2 aoi22 oai22 inv0 inv1 buf2 buf4 tiehi tielo}

# Rows of the database, by group and kind
set rows {}
set strays {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_g(\d{2,})_([a-z0-9]+)$} $name -> number kind] || $kind ni $kinds} {
        lappend strays $name
        continue
    }
    lassign [$inst getLocation] x y
    set ties {}
    foreach iterm [lsort -command {apply {{a b} { string compare [[$a getMTerm] getName] [[$b getMTerm] getName] }}} [$inst getITerms]] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        lappend ties "[$mterm getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]"
    }
    set use [expr {[dict exists $functions $name] ? [dict get $functions $name] : ""}]
    if {[regexp {[,"]} $use]} { set use "\"[string map {\" \"\"} $use]\"" }
    set row [join [list $name [[$inst getMaster] getName] g$number $kind \
                       [format %.${digits}f [expr {double($x) / $dbu}]] [format %.${digits}f [expr {double($y) / $dbu}]] \
                       [$inst getOrient] [join $ties ";"] $use] ","]
    lappend rows [list [scan $number %d] [lsearch $kinds $kind] $row]
}
set rows [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] { lindex $entry 2 }]
set header "instance,master,group,kind,x_um,y_um,orientation,ties,use"

set channel [open $::env(SPARES_LIST) w]
puts $channel "# Spare cells of [$block getName], written by scripts/spare_list.tcl from $::env(SPARES_DB)"
puts $channel "# x_um and y_um give the lower left corner of the placed cell in um from the die's origin."
puts $channel "# Ties give the net of each input as pin=net, separated by semicolons. The tie cells of group NN"
puts $channel "# drive spare_gNN_high and spare_gNN_low. Use gives the function of a spare that a metal-only"
puts $channel "# change took and is empty for a spare on its ties. [expr {$use_source eq "" ? "No use list was read." : "Uses from $use_source."}] Do not edit."
puts $channel $header
foreach row $rows { puts $channel $row }
close $channel
puts "spare_list: [llength $rows] spares of [$block getName] in $::env(SPARES_LIST)"
if {[llength $strays]} {
    puts "FAIL spare_list  spare names outside the group's kinds: [lrange $strays 0 4]"
    exit 1
}

# ----------------------------------------------------------------------
# Comparison with a list
# ----------------------------------------------------------------------

if {![info exists ::env(SPARES_COMPARE)]} { exit 0 }
set compare $::env(SPARES_COMPARE)
if {[catch {open $compare} channel]} {
    puts "FAIL spare_list  $compare unreadable"
    exit 1
}
set listed {}
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lappend listed $line
}
close $channel

set faults {}
if {[lindex $listed 0] ne $header} { lappend faults "header is '[lindex $listed 0]', not '$header'" }
set fields [split $header ,]
set expected [dict create]
foreach row $rows { dict set expected [lindex [csv_fields $row] 0] $row }
set seen {}
foreach line [lrange $listed 1 end] {
    if {[catch {csv_fields $line} values]} { set values [split $line ,] }
    set name [lindex $values 0]
    if {[llength $values] != [llength $fields]} {
        lappend faults "row '$line' has [llength $values] fields, not [llength $fields]"
    } elseif {$name in $seen} {
        lappend faults "$name listed twice"
    } elseif {![dict exists $expected $name]} {
        lappend faults "$name is not in the database"
    } else {
        foreach field $fields value $values actual [csv_fields [dict get $expected $name]] {
            if {$value ne $actual} { lappend faults "$name $field is '$value', the database gives '$actual'" }
        }
    }
    lappend seen $name
}
foreach name [dict keys $expected] {
    if {$name ni $seen} { lappend faults "$name of the database is not listed" }
}
if {[llength $seen] == [dict size $expected] && ![llength $faults]} {
    set order [lmap line [lrange $listed 1 end] { lindex [csv_fields $line] 0 }]
    if {$order ne [dict keys $expected]} { lappend faults "rows out of the order of group and kind" }
}

foreach fault [lrange $faults 0 19] { puts "FAIL spare_list  $fault" }
if {[llength $faults]} {
    puts "spare_list: $compare differs from $::env(SPARES_DB) in [llength $faults] place(s)"
    exit 1
}
puts "PASS spare_list  $compare equals $::env(SPARES_DB), [llength $seen] rows"
