# ======================================================================
#  check_spares.tcl
#  Spare-cell groups of one level against the plan
# ======================================================================

# The level, its database, placement record and chain file come in
# SPARES_LEVEL (tile or top), SPARES_DB, SPARES_RECORD and SPARES_CHAINS.
# SPARES_USED, where set, names the use list of a metal-only change, and
# without it no spare may be used. Verdicts go to SPARES_REPORT and
# figures, as key and value, to SPARES_SUMMARY. An item that cannot be
# measured fails.
set started [clock milliseconds]
foreach name {SPARES_LEVEL SPARES_DB SPARES_RECORD SPARES_CHAINS SPARES_REPORT SPARES_SUMMARY} {
    if {![info exists ::env($name)]} {
        puts "FAIL setup            $name is not set"
        exit 1
    }
}
set level $::env(SPARES_LEVEL)

# Bars of each level: groups, share of the standard-cell area in %,
# reach in um
switch $level {
    tile    { lassign {8 0.8 1.2 20.0} group_minimum share_low share_high reach_limit }
    top     { lassign {1 1.5 2.0 30.0} group_minimum share_low share_high reach_limit }
    default { puts "FAIL setup            SPARES_LEVEL is $level, neither tile nor top"; exit 1 }
}

# Clearances of a group, in um
set macro_halo  {2.16 1.08}
set tile_clear  1.08
set pin_clear   2.0

# One group: kind, master and the tie of each input
set group_table {
    dff    SDFHx1_ASAP7_75t_R   {D low SI low SE low CLK low}
    icg    ICGx1_ASAP7_75t_R    {ENA low SE low CLK low}
    nand2  NAND2x1_ASAP7_75t_R  {A low B low}
    nor2   NOR2x1_ASAP7_75t_R   {A high B high}
    xnor2  XNOR2x1_ASAP7_75t_R  {A low B low}
    aoi22  AOI22x1_ASAP7_75t_R  {A1 low A2 low B1 low B2 low}
    oai22  OAI22x1_ASAP7_75t_R  {A1 high A2 high B1 high B2 high}
    inv0   INVx2_ASAP7_75t_R    {A low}
    inv1   INVx2_ASAP7_75t_R    {A low}
    buf2   BUFx2_ASAP7_75t_R    {A low}
    buf4   BUFx4_ASAP7_75t_R    {A low}
    tiehi  TIEHIx1_ASAP7_75t_R  {}
    tielo  TIELOx1_ASAP7_75t_R  {}
}
set kinds {}
foreach {kind master ties} $group_table {
    lappend kinds $kind
    dict set kind_master $kind $master
    dict set kind_ties $kind $ties
}
set tie_kinds {tiehi {H high} tielo {L low}}

# ----------------------------------------------------------------------
# Verdicts and figures
# ----------------------------------------------------------------------

set failures 0
set summary [dict create level $level database $::env(SPARES_DB)]
set report [open $::env(SPARES_REPORT) w]

proc verdict {item pass text} {
    global failures report summary
    if {!$pass} { incr failures }
    set line [format "%-4s %-16s %s" [expr {$pass ? "PASS" : "FAIL"}] $item $text]
    puts $line
    puts $report $line
    dict set summary item_$item [expr {$pass ? "PASS" : "FAIL"}]
}

proc note {item text} {
    global report
    set line [format "%-4s %-16s %s" INFO $item $text]
    puts $line
    puts $report $line
}

proc figure {key value} {
    global summary
    dict set summary $key $value
}

proc finish {} {
    global failures report summary started
    set seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
    dict set summary seconds $seconds
    dict set summary items_failed $failures
    set channel [open $::env(SPARES_SUMMARY) w]
    dict for {key value} $summary { puts $channel "$key $value" }
    close $channel
    set line [expr {$failures ? "check_spares: $failures item(s) failed, $seconds s" : "check_spares: all items passed, $seconds s"}]
    puts $line
    puts $report $line
    close $report
    exit [expr {$failures ? 1 : 0}]
}

# First few entries of a list of faults, with their count
proc faults {list} {
    set shown [lrange $list 0 4]
    return "[llength $list]: [join $shown {; }][expr {[llength $list] > 5 ? "; ..." : ""}]"
}

if {[catch {read_db $::env(SPARES_DB)} message]} {
    verdict database 0 "cannot read $::env(SPARES_DB): $message"
    finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------
# Groups and their cells
# ----------------------------------------------------------------------

set groups [dict create]
set strays {}
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    lappend spares $inst
    if {[regexp {^spare_(g\d{2,})_([a-z0-9]+)$} $name -> group kind] && $kind in $kinds} {
        dict set groups $group $kind $inst
    } else {
        lappend strays $name
    }
}
set group_names [lsort -dictionary [dict keys $groups]]
set group_count [llength $group_names]
figure groups $group_count
figure cells [llength $spares]

set gaps {}
for {set number 0} {$number < $group_count} {incr number} {
    set expected [format g%02d $number]
    if {![dict exists $groups $expected]} { lappend gaps $expected }
}
verdict groups [expr {$group_count >= $group_minimum && ![llength $gaps]}] \
    [format "%d groups (the level needs at least %d)%s" $group_count $group_minimum \
         [expr {[llength $gaps] ? ", numbers missing: [lrange $gaps 0 9]" :
                $group_count ? ", numbered g00 to [lindex $group_names end] without a gap" : ""}]]

set incomplete {}
set kind_counts [dict create]
foreach kind $kinds { dict set kind_counts $kind 0 }
foreach group $group_names {
    foreach kind $kinds {
        if {![dict exists $groups $group $kind]} {
            lappend incomplete "spare_${group}_$kind missing"
            continue
        }
        dict incr kind_counts $kind
        set master [[[dict get $groups $group $kind] getMaster] getName]
        if {$master ne [dict get $kind_master $kind]} { lappend incomplete "spare_${group}_$kind is $master" }
    }
}
foreach name $strays { lappend incomplete "$name is no kind of the group" }
dict for {kind count} $kind_counts { figure cells_$kind $count }
verdict group_cells [expr {$group_count > 0 && ![llength $incomplete]}] \
    [format "%d cells, by kind: %s%s" [llength $spares] \
         [join [lmap kind $kinds { format "%s %d" $kind [dict get $kind_counts $kind] }] ", "] \
         [expr {[llength $incomplete] ? ", faults [faults $incomplete]" : ""}]]

# ----------------------------------------------------------------------
# Area and reach
# ----------------------------------------------------------------------

# Taps, fill, decap and end cells are not counted, nor the tiles and
# macros. The level's own logic is every other standard cell but the spares.
proc physical_only {master} {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} { return 1 }
    return [regexp {^(DECAP|FILL|TAPCELL)} [$master getName]]
}

set spare_area 0.0
set cell_area 0.0
set logic {}
set unplaced {}
set obstacles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend obstacles $inst
        continue
    }
    if {[physical_only $master]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$inst getName]
        continue
    }
    set box [$inst getBBox]
    lappend logic [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
figure spare_area_um2 [format %.4f $spare_area]
figure cell_area_um2 [format %.4f $cell_area]
figure area_share_pct [format %.3f $share]
verdict area_share [expr {$spare_area > 0 && $share >= $share_low && $share <= $share_high}] \
    [format "spares %.2f um2 of %.2f um2 standard cells, %.3f%% (bar %.1f to %.1f%%)" \
         $spare_area $cell_area $share $share_low $share_high]

# Centre of each group's cells' bounding box, and the group's extent
set centres {}
set widest {"" 0 0}
foreach group $group_names {
    set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
    dict for {kind inst} [dict get $groups $group] {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend centres [list $group [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    dict set extents $group [list $x0 $y0 $x1 $y1]
    if {($x1 - $x0) * ($y1 - $y0) > [lindex $widest 1] * [lindex $widest 2]} {
        set widest [list $group [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
}
if {$group_count} {
    lassign $widest group width height
    figure group_extent_um [format %.3fx%.3f [microns $width] [microns $height]]
    note group_extent [format "largest group %s spans %.2f x %.2f um after legalization (created as two rows, 3.62 x 0.54 um)" \
                           $group [microns $width] [microns $height]]
}

# Each cell's centre to the nearest group centre
set worst {"" "" -1}
foreach cell $logic {
    lassign $cell name x y
    set nearest 1e36
    set nearest_group ""
    foreach centre $centres {
        lassign $centre group cx cy
        set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_group $group
        }
    }
    if {$nearest > [lindex $worst 2]} { set worst [list $name $nearest_group $nearest] }
}
if {![llength $logic] || !$group_count} {
    verdict reach 0 "not measured: [llength $logic] placed logic cells, $group_count groups"
} else {
    lassign $worst name group distance
    set reach [microns [expr {sqrt($distance)}]]
    figure reach_um [format %.3f $reach]
    figure reach_cell $name
    figure reach_group $group
    figure logic_cells [llength $logic]
    verdict reach [expr {$reach <= $reach_limit && ![llength $unplaced]}] \
        [format "%d logic cells, farthest %s at %.2f um from the centre of %s (bar %.0f um)%s" \
             [llength $logic] $name $reach $group $reach_limit \
             [expr {[llength $unplaced] ? ", unplaced [faults $unplaced]" : ""}]]
}

# ----------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------

proc net_name {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}
proc signal_iterms {inst} {
    return [lmap iterm [$inst getITerms] {
        expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : $iterm}
    }]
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

# Use list: one row a used spare, with the net of every signal pin
set use_header "level,instance,kind,function,pins"
set use_faults {}
set listed [dict create]
set other_rows 0
if {![info exists ::env(SPARES_USED)]} {
    set use_source ""
} elseif {[catch {open $::env(SPARES_USED)} channel]} {
    set use_source $::env(SPARES_USED)
    lappend use_faults "'$use_source' unreadable"
} else {
    set use_source $::env(SPARES_USED)
    set header_seen 0
    set line_number 0
    foreach line [split [read $channel] \n] {
        incr line_number
        set line [string trimright $line \r]
        if {[string trim $line] eq "" || [string match #* $line]} continue
        if {!$header_seen} {
            set header_seen 1
            if {$line ne $use_header} { lappend use_faults "line $line_number is '$line', not the header '$use_header'" }
            continue
        }
        if {[catch {csv_fields $line} fields]} {
            lappend use_faults "line $line_number: $fields"
            continue
        }
        if {[llength $fields] < 5} {
            lappend use_faults "line $line_number has [llength $fields] fields, not 5"
            continue
        }
        # A function with commas that was not quoted spans several fields.
        lassign $fields row_level name kind
        set function [join [lrange $fields 3 end-1] ,]
        set pins [dict create]
        set row_faults {}
        if {$row_level ni {tile top}} { lappend row_faults "level '$row_level' is neither tile nor top" }
        if {$name eq ""} { lappend row_faults "no instance" }
        if {[string trim [lindex $fields end]] eq ""} { lappend row_faults "no pins" }
        foreach entry [split [lindex $fields end] ";"] {
            if {![regexp {^([A-Za-z0-9_]+)=(\S*)$} $entry -> pin net]} {
                lappend row_faults "pin entry '$entry' is not PIN=NET"
            } elseif {[dict exists $pins $pin]} {
                lappend row_faults "pin $pin given twice"
            } else {
                dict set pins $pin $net
            }
        }
        if {[llength $row_faults]} {
            foreach fault $row_faults { lappend use_faults "line $line_number: $fault" }
            continue
        }
        if {$row_level ne $level} {
            incr other_rows
            continue
        }
        if {[dict exists $listed $name]} {
            lappend use_faults "line $line_number: $name listed twice"
            continue
        }
        dict set listed $name [dict create kind $kind function $function pins $pins]
    }
    close $channel
    if {!$header_seen} { lappend use_faults "'$use_source' has no header line" }
}
figure used_listed_rows [dict size $listed]
if {$use_source eq ""} {
    verdict use_list 1 "SPARES_USED not set, so no spare is listed as used"
} else {
    verdict use_list [expr {![llength $use_faults]}] \
        [expr {[llength $use_faults] ? "$use_source unread, faults [faults $use_faults]" :
               "$use_source lists [dict size $listed] spares of this level and $other_rows of the other"}]
}

# A spare is in its tie state when every input is on its own group's tie
# net of the table's value and every output is open, but for the tie
# cells, which drive their own group's net.
set off_tie [dict create]
foreach group $group_names {
    dict for {kind inst} [dict get $groups $group] {
        set ties [dict get $kind_ties $kind]
        set changes {}
        foreach iterm [signal_iterms $inst] {
            set pin [[$iterm getMTerm] getName]
            set net [net_name $iterm]
            if {[dict exists $tie_kinds $kind]} {
                set expected spare_${group}_[lindex [dict get $tie_kinds $kind] 1]
            } elseif {[[$iterm getMTerm] getIoType] eq "INPUT" && [dict exists $ties $pin]} {
                set expected spare_${group}_[dict get $ties $pin]
            } else {
                set expected ""
            }
            if {$net eq $expected} continue
            lappend changes [expr {$net eq "" ? "$pin floating" : "$pin on $net"}]
        }
        if {[llength $changes]} { dict set off_tie [$inst getName] $changes }
    }
}
figure spares_off_tie [dict size $off_tie]

# Listed spares are left out of the items that hold a spare to its ties,
# unless the list cannot be read.
set exempt [expr {[llength $use_faults] ? {} : [dict keys $listed]}]
set exempt_note [expr {[llength $exempt] ? ", [llength $exempt] listed spares left out" : ""}]

# Every spare off its tie state listed
set unlisted {}
dict for {name changes} $off_tie {
    if {$name ni $exempt} { lappend unlisted "$name ([join $changes {, }])" }
}
if {[llength $use_faults]} {
    verdict used_listed 0 "not measured: the use list has faults"
} else {
    verdict used_listed [expr {![llength $unlisted]}] \
        [expr {[llength $unlisted] ? "off their tie state and not listed [faults $unlisted]" :
               [dict size $off_tie] ? "[dict size $off_tie] spares off their tie state, each listed" :
               "every spare in its tie state"}]
}

# Every listed spare present and off its tie state
set unused {}
dict for {name row} $listed {
    if {![regexp {^spare_(g\d{2,})_([a-z0-9]+)$} $name -> group kind] || ![dict exists $groups $group $kind]} {
        lappend unused "$name is no spare of [$block getName]"
    } elseif {![dict exists $off_tie $name]} {
        lappend unused "$name still in its tie state"
    }
}
if {[llength $use_faults]} {
    verdict listed_used 0 "not measured: the use list has faults"
} else {
    verdict listed_used [expr {![llength $unused]}] \
        [expr {[llength $unused] ? "listed but not used [faults $unused]" :
               [dict size $listed] ? "[dict size $listed] listed spares, each present and off its tie state" :
               "no spare of this level listed"}]
}

# Every pin of a listed spare on its listed net. An input on a tie stays
# on its own group's tie, and an output drives its own net with a load.
set mismatches {}
set listed_pins 0
set listed_outputs 0
dict for {name row} $listed {
    if {![regexp {^spare_(g\d{2,})_([a-z0-9]+)$} $name -> group kind] || ![dict exists $groups $group $kind]} continue
    set inst [dict get $groups $group $kind]
    if {[dict get $row kind] ni [list $kind [string map {inv0 inv inv1 inv} $kind]]} {
        lappend mismatches "$name listed as kind [dict get $row kind]"
    }
    set pins [dict get $row pins]
    set cell_pins {}
    foreach iterm [signal_iterms $inst] {
        set pin [[$iterm getMTerm] getName]
        lappend cell_pins $pin
        incr listed_pins
        if {![dict exists $pins $pin]} {
            lappend mismatches "$name/$pin not listed"
            continue
        }
        set wanted [dict get $pins $pin]
        set net [net_name $iterm]
        set foreign [expr {[regexp {^spare_(g\d{2,})_(high|low)$} $net -> owner] && $owner ne $group}]
        set foreign_listed [expr {[regexp {^spare_(g\d{2,})_(high|low)$} $wanted -> owner] && $owner ne $group}]
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            if {$net eq ""} {
                lappend mismatches "$name/$pin floating"
            } elseif {$foreign} {
                lappend mismatches "$name/$pin on $net, a tie net of another group"
            } elseif {$foreign_listed} {
                lappend mismatches "$name/$pin listed on $wanted, a tie net of another group"
            }
            if {$net ne "" && $net ne $wanted} { lappend mismatches "$name/$pin on $net, listed on '$wanted'" }
            continue
        }
        incr listed_outputs
        if {$net ne $wanted} {
            lappend mismatches "$name/$pin on '$net', listed on '$wanted'"
            continue
        }
        if {$net eq ""} {
            lappend mismatches "$name/$pin open"
            continue
        }
        if {[regexp {^spare_g\d{2,}_(high|low)$} $net]} { lappend mismatches "$name/$pin drives tie net $net" }
        set loads 0
        set drivers {}
        foreach other [[$iterm getNet] getITerms] {
            if {$other eq $iterm} continue
            if {[$other isInputSignal]} { incr loads }
            if {[$other isOutputSignal]} { lappend drivers [[$other getInst] getName]/[[$other getMTerm] getName] }
        }
        foreach bterm [[$iterm getNet] getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { lappend drivers "port [$bterm getName]" } else { incr loads }
        }
        if {!$loads} { lappend mismatches "$name/$pin drives $net, which has no load" }
        if {[llength $drivers]} { lappend mismatches "$name/$pin shares $net with [join $drivers {, }]" }
    }
    foreach pin [dict keys $pins] {
        if {$pin ni $cell_pins} { lappend mismatches "$name has no signal pin $pin" }
    }
}
figure listed_pins $listed_pins
if {[llength $use_faults]} {
    verdict used_as_listed 0 "not measured: the use list has faults"
} else {
    verdict used_as_listed [expr {![llength $mismatches]}] \
        [expr {[llength $mismatches] ? "differ from the list [faults $mismatches]" :
               [dict size $listed] ? "[dict size $listed] listed spares, $listed_pins pins on their listed nets, $listed_outputs outputs each driving its own net with a load" :
               "no spare of this level listed"}]
}

# ----------------------------------------------------------------------
# Ties, outputs, clock and scan
# ----------------------------------------------------------------------

# Every input of an unused spare on its own group's tie net of the
# table's value
set untied {}
set input_count 0
foreach group $group_names {
    dict for {kind inst} [dict get $groups $group] {
        if {[$inst getName] in $exempt} continue
        set ties [dict get $kind_ties $kind]
        set seen {}
        foreach iterm [signal_iterms $inst] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set pin [[$iterm getMTerm] getName]
            lappend seen $pin
            incr input_count
            set net [net_name $iterm]
            if {![dict exists $ties $pin]} {
                lappend untied "[$inst getName]/$pin has no tie in the table"
            } elseif {$net eq ""} {
                lappend untied "[$inst getName]/$pin floating"
            } elseif {$net ne "spare_${group}_[dict get $ties $pin]"} {
                lappend untied "[$inst getName]/$pin on $net, not spare_${group}_[dict get $ties $pin]"
            }
        }
        foreach pin [dict keys $ties] {
            if {$pin ni $seen} { lappend untied "[$inst getName] has no input $pin" }
        }
    }
}
figure inputs $input_count
verdict inputs_tied [expr {$input_count > 0 && ![llength $untied]}] \
    [expr {[llength $untied] ? "untied [faults $untied]" :
           "$input_count inputs, each on its own group's tie net of the table's value$exempt_note"}]

# Tie nets: driven by the group's own tie cell, loading only its own spares
set tie_faults {}
set tie_nets {}
foreach group $group_names {
    foreach {kind output} $tie_kinds {
        lassign $output pin value
        set name spare_${group}_$value
        lappend tie_nets $name
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            lappend tie_faults "$name missing"
            continue
        }
        if {[llength [$net getBTerms]]} { lappend tie_faults "$name reaches a port" }
        set drivers {}
        foreach iterm [$net getITerms] {
            set owner [[$iterm getInst] getName]
            if {[$iterm isOutputSignal]} {
                lappend drivers $owner/[[$iterm getMTerm] getName]
            } elseif {![string match spare_${group}_* $owner]} {
                lappend tie_faults "$name loads $owner"
            }
        }
        if {$drivers ne [list spare_${group}_$kind/$pin]} {
            lappend tie_faults "$name driven by [expr {[llength $drivers] ? $drivers : {nothing}}]"
        }
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]] && [$net getName] ni $tie_nets} {
        lappend tie_faults "[$net getName] belongs to no group"
    }
}
verdict ties_per_group [expr {$group_count > 0 && ![llength $tie_faults]}] \
    [expr {[llength $tie_faults] ? "faults [faults $tie_faults]" :
           "[llength $tie_nets] tie nets, each driven by its own group's tie cell and loading only that group"}]

# Outputs of unused spares open, but for the tie cells on their own
# group's net
set driven {}
set output_count 0
foreach group $group_names {
    dict for {kind inst} [dict get $groups $group] {
        if {[$inst getName] in $exempt} continue
        foreach iterm [signal_iterms $inst] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} continue
            incr output_count
            set net [net_name $iterm]
            if {[dict exists $tie_kinds $kind]} {
                set expected spare_${group}_[lindex [dict get $tie_kinds $kind] 1]
                if {$net ne $expected} { lappend driven "[$inst getName]/[[$iterm getMTerm] getName] on '$net', not $expected" }
                if {$net ne ""} {
                    foreach load [[$iterm getNet] getITerms] {
                        if {$load eq $iterm} continue
                        if {![string match spare_${group}_* [[$load getInst] getName]] || ![$load isInputSignal]} {
                            lappend driven "$net reaches [[$load getInst] getName]/[[$load getMTerm] getName]"
                        }
                    }
                }
            } elseif {$net ne ""} {
                lappend driven "[$inst getName]/[[$iterm getMTerm] getName] drives $net"
            }
        }
    }
}
figure outputs $output_count
verdict outputs_open [expr {$output_count > 0 && ![llength $driven]}] \
    [expr {[llength $driven] ? "connected [faults $driven]" :
           "$output_count outputs, open but for the tie cells' own nets$exempt_note"}]

# A net is on the clock tree when it is of type CLOCK or reaches a clock
# pin of a cell that is not a spare or a clock port.
proc clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} { return 1 }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match spare_* [[$iterm getInst] getName]]} { return 1 }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}
set clocked {}
set pin_count 0
foreach group $group_names {
    dict for {kind inst} [dict get $groups $group] {
        if {[$inst getName] in $exempt} continue
        foreach iterm [signal_iterms $inst] {
            incr pin_count
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            if {[clock_net $net]} {
                lappend clocked "$pin on clock net [$net getName]"
            } elseif {[$net getName] ni [list spare_${group}_high spare_${group}_low]} {
                lappend clocked "$pin on [$net getName]"
            }
        }
    }
}
figure signal_pins $pin_count
verdict off_clock [expr {$pin_count > 0 && ![llength $clocked]}] \
    [expr {[llength $clocked] ? "pins off their ties [faults $clocked]" :
           "$pin_count pins, none on a clock net or on a net but their group's ties$exempt_note"}]

# Chain file: no unused spare named, and no SI or QN of an unused spare
# on a chain net
set scan_faults {}
set chain_count 0
set chain_entries 0
if {[catch {open $::env(SPARES_CHAINS)} channel]} {
    lappend scan_faults "chain file $::env(SPARES_CHAINS) unreadable"
} else {
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        if {[regexp {^chain \d+ } $line]} {
            incr chain_count
        } elseif {[regexp {^(?:flop )?\d+ (\S+)$} $line -> name] || [regexp {^latch (\S+)$} $line -> name] ||
                  [regexp {^tile (\S+) chain \d+ length \d+$} $line -> name]} {
            incr chain_entries
            if {[regexp {(^|[./\\])spare_g\d+_} $name] && [string map {\\ {}} $name] ni $exempt} {
                lappend scan_faults "$name in the chain file"
            }
        } else {
            lappend scan_faults "unread line '$line'"
        }
    }
    close $channel
    if {!$chain_count || !$chain_entries} { lappend scan_faults "no chain in $::env(SPARES_CHAINS)" }
}
proc chain_net {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[[$iterm getMTerm] getName] in {SI QN}} { return 1 }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_* [$bterm getName]]} { return 1 }
    }
    return 0
}
foreach group $group_names {
    if {![dict exists $groups $group dff]} continue
    set flop [dict get $groups $group dff]
    if {[$flop getName] in $exempt} continue
    foreach pin {SI QN} {
        set iterm [$flop findITerm $pin]
        if {$iterm eq "NULL"} {
            lappend scan_faults "[$flop getName] has no $pin"
        } elseif {[$iterm getNet] ne "NULL" && [chain_net [$iterm getNet]]} {
            lappend scan_faults "[$flop getName]/$pin on chain net [[$iterm getNet] getName]"
        }
    }
}
figure chains $chain_count
figure chain_entries $chain_entries
verdict off_scan [expr {$group_count > 0 && ![llength $scan_faults]}] \
    [expr {[llength $scan_faults] ? "faults [faults $scan_faults]" :
           "$chain_count chains of $chain_entries entries name no spare, no spare SI or QN on a chain net$exempt_note"}]

# ----------------------------------------------------------------------
# Place, status and record
# ----------------------------------------------------------------------

# The record holds each spare as the placement step left it.
set record_faults {}
set recorded [dict create]
if {[catch {open $::env(SPARES_RECORD)} channel]} {
    lappend record_faults "record $::env(SPARES_RECORD) unreadable"
} else {
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} continue
        if {[llength $line] != 5 || ![string is integer [lindex $line 2]] || ![string is integer [lindex $line 3]]} {
            lappend record_faults "unread line '$line'"
            continue
        }
        set name [lindex $line 0]
        if {[dict exists $recorded $name]} { lappend record_faults "$name recorded twice" }
        dict set recorded $name [lrange $line 1 end]
    }
    close $channel
}
set present {}
foreach inst $spares {
    set name [$inst getName]
    lappend present $name
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $recorded $name]} {
        lappend record_faults "$name added"
    } elseif {$now ne [dict get $recorded $name]} {
        lappend record_faults "$name now $now, placed [dict get $recorded $name]"
    }
}
set removed [lmap name [dict keys $recorded] { expr {$name in $present ? [continue] : $name} }]
if {[llength $removed]} { lappend record_faults "[llength $removed] removed: [lrange $removed 0 13]" }
figure recorded [dict size $recorded]
verdict placed_record [expr {[dict size $recorded] > 0 && ![llength $record_faults]}] \
    [expr {[llength $record_faults] ? "differs from the record, [faults $record_faults]" :
           "[llength $spares] spares equal the [dict size $recorded] lines of the record in master, place and orientation"}]

set loose {}
foreach inst $spares {
    if {[$inst getPlacementStatus] ni {FIRM FIXED}} { lappend loose "[$inst getName] [$inst getPlacementStatus]" }
    if {![$inst isDoNotTouch]} { lappend loose "[$inst getName] not dont-touch" }
}
foreach name $tie_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isDoNotTouch]} { lappend loose "net $name not dont-touch" }
}
verdict fixed [expr {[llength $spares] > 0 && ![llength $loose]}] \
    [expr {[llength $loose] ? "faults [faults $loose]" :
           "[llength $spares] spares FIRM or FIXED and dont-touch, with their [llength $tie_nets] tie nets"}]

# ----------------------------------------------------------------------
# Clearances
# ----------------------------------------------------------------------

# No spare within a macro's halo, near a tile or a pin, or on another cell
proc expanded {box x y} {
    global dbu
    return [list [expr {[$box xMin] - $x * $dbu}] [expr {[$box yMin] - $y * $dbu}] \
                 [expr {[$box xMax] + $x * $dbu}] [expr {[$box yMax] + $y * $dbu}]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}
set keep_out {}
set kept [dict create macros 0 tiles 0 pins 0]
foreach inst $obstacles {
    if {[[$inst getMaster] getName] eq "fpr_tile"} {
        lappend keep_out [list [$inst getName] [expanded [$inst getBBox] $tile_clear $tile_clear]]
        dict incr kept tiles
    } else {
        lappend keep_out [list [$inst getName] [expanded [$inst getBBox] {*}$macro_halo]]
        dict incr kept macros
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend keep_out [list "pin [$bterm getName]" [expanded $box $pin_clear $pin_clear]]
            dict incr kept pins
        }
    }
}
set rows [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$inst getName] [$box xMin] [$box xMax] [$box yMax]]
}
set crowded {}
foreach inst $spares {
    set box [$inst getBBox]
    set own [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach entry $keep_out {
        lassign $entry name area
        if {[overlaps $own $area]} { lappend crowded "[$inst getName] within the clearance of $name" }
    }
    set height [$box dy]
    foreach row [list [expr {[$box yMin] - $height}] [$box yMin]] {
        if {![dict exists $rows $row]} continue
        foreach cell [dict get $rows $row] {
            lassign $cell name x0 x1 y1
            if {[overlaps $own [list $x0 $row $x1 $y1]]} { lappend crowded "[$inst getName] on $name" }
        }
    }
}
lassign $macro_halo halo_x halo_y
verdict clearances [expr {[llength $spares] > 0 && ![llength $crowded]}] \
    [expr {[llength $crowded] ? "faults [faults $crowded]" :
           [format "%d spares clear of %d macros by their halo (%.2f x %.2f um), %d tiles by %.2f um, %d pin shapes by %.1f um, and off every other cell" \
                [llength $spares] [dict get $kept macros] $halo_x $halo_y [dict get $kept tiles] $tile_clear [dict get $kept pins] $pin_clear]}]

# ----------------------------------------------------------------------
# Pin access
# ----------------------------------------------------------------------

# The router keeps no access points in the database, so its pin access
# runs in this session. Each open spare pin first gets a net of its own,
# as a metal-only change would give it, since access points are chosen
# only for connected pins. Nothing is written back. Listed spares are
# connected by the change itself and left out.
set probed [lmap inst $spares { expr {[$inst getName] in $exempt ? [continue] : $inst} }]
set stored 0
foreach inst $probed {
    foreach iterm [signal_iterms $inst] {
        if {[llength [$iterm getPrefAccessPoints]]} { incr stored }
    }
}
figure access_points_stored $stored
set probes 0
foreach inst $probed {
    $inst setDoNotTouch 0
    foreach iterm [signal_iterms $inst] {
        if {[$iterm getNet] ne "NULL"} continue
        $iterm connect [odb::dbNet_create $block spare_access_probe_$probes]
        incr probes
    }
}
set access_error ""
if {[catch {pin_access} message]} { set access_error $message }
set blind {}
set pins_checked 0
foreach inst $probed {
    foreach iterm [signal_iterms $inst] {
        incr pins_checked
        if {![llength [$iterm getPrefAccessPoints]]} { lappend blind "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
figure pins_without_access [llength $blind]
if {$access_error ne ""} {
    verdict pin_access 0 "not measured: the router's pin access failed, $access_error"
} else {
    verdict pin_access [expr {$pins_checked > 0 && ![llength $blind]}] \
        [format "%d spare signal pins, %d of them open and given a probe net, %d without an access point (%d had one stored)%s%s" \
             $pins_checked $probes [llength $blind] $stored $exempt_note [expr {[llength $blind] ? ": [faults $blind]" : ""}]]
}

finish
