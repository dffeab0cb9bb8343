# ======================================================================
#  scan_stitch.tcl
#  Scan chains stitched by placement
# ======================================================================

# Expects scan_chains (the number of chains), chain_report (a file) and
# port_buffer (the master that drives each scan_out).
# The scan flip-flops are split into scan_chains vertical strips of equal
# count by x. Each chain climbs the west half of its strip and comes back
# down the east half, so it starts and ends at the south edge beside
# scan_in[k] and scan_out[k]. SDFH has only QN, so the data inverts at
# every flip-flop along a chain.
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Removes a net that nothing reads any more, and its tie or buffer driver.
proc drop_unread {block net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} return
    set inputs [lmap iterm [$driver getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
    }]
    odb::dbInst_destroy $driver
    foreach input $inputs { drop_unread $block $input }
}

# Scan flip-flops by x
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "scan_stitch: [$inst getName] is not placed"
    }
    lappend flops [list $inst {*}[centre $inst]]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $scan_chains} {
    error "scan_stitch: $total scan flip-flops for $scan_chains chains"
}

set report [open $chain_report w]
puts $report "# Scan chains of [$block getName], stitched by placement"
puts $report "# Each flip-flop's QN drives the next SI, so the data inverts at every step."
set first 0
for {set k 0} {$k < $scan_chains} {incr k} {
    set length [expr {$total / $scan_chains + ($k < $total % $scan_chains)}]
    set strip [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length

    # Up the west half, down the east half
    set half [expr {($length + 1) / 2}]
    set order [concat \
        [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: no port scan_in\[$k\] or scan_out\[$k\]"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$k\]"]
        $scan_in connect $previous
    }

    puts $report "chain $k scan_in\[$k\] scan_out\[$k\] length $length"
    set step 0
    foreach entry $order {
        set flop [lindex $entry 0]
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            error "scan_stitch: [$flop getName] is already stitched"
        }
        $scan_input connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${k}_$step"]
            $output connect $previous
        }
        puts $report "  $step [$flop getName]"
        incr step
    }

    # The port's tie-off in the netlist gives way to a buffer after the
    # chain's last flip-flop, placed on that flip-flop for legalisation.
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    drop_unread $block $tie_net
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out\[$k\]"]
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    $buffer setLocation {*}[lrange [centre $flop] 0 1]
    $buffer setPlacementStatus PLACED
}
close $report
puts "scan_stitch: $total flip-flops in $scan_chains chains"
