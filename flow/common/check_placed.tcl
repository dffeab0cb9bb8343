# ======================================================================
#  check_placed.tcl
#  Placed design against its constraints and supplies
# ======================================================================

# Environment: CHECK_DB (placed database), CHECK_SDC (mode constraints),
# CHECK_VT (flavours, default "RVT LVT"). Each failure is printed as a
# FAIL line, and the script ends in an error if there is one.
read_db $::env(CHECK_DB)
set corner SS
set vt_list [expr {[info exists ::env(CHECK_VT)] ? $::env(CHECK_VT) : "RVT LVT"}]
set skip_lef 1
source flow/common/libraries.tcl
if {[info exists ::env(CHECK_LIBERTY)]} {
    foreach view $::env(CHECK_LIBERTY) {
        read_liberty $view
    }
}

set failures 0
proc verdict {item ok text} {
    global failures
    if {$ok} {
        puts "PASS  $item  $text"
    } else {
        puts "FAIL  $item  $text"
        incr failures
    }
}

# Constraints that match nothing
with_output_to_variable sdc_messages { read_sdc $::env(CHECK_SDC) }
set unmatched [lsearch -all -inline -regexp [split $sdc_messages "\n"] {not found|does nothing}]
verdict constraints_match [expr {[llength $unmatched] == 0}] "[llength $unmatched] constraints match nothing"
foreach line $unmatched {
    puts "      $line"
}

# Unconstrained endpoints
with_output_to_variable setup_messages { check_setup -unconstrained_endpoints }
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $setup_messages -> unconstrained
verdict endpoints_constrained [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"

# Macros: placed, fixed, inside the die and on the manufacturing grid
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set bad_macros {}
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                      [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {!($inside && $on_grid && $fixed)} {
        lappend bad_macros [$inst getName]
    }
}
verdict macros_legal [expr {[llength $bad_macros] == 0}] "$macro_count macros, illegal: [llength $bad_macros] $bad_macros"

# Supply pins
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supplies_connected [expr {[llength $open_supplies] == 0}] "[llength $open_supplies] supply pins without a supply net [lrange $open_supplies 0 4]"

if {$failures > 0} {
    error "check_placed: $failures checks failed"
}
