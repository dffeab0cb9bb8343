# ======================================================================
#  check_top_faults.tcl
#  Faulty copies of the placed top for its check
# ======================================================================

# Reads CHECK_PLACED and writes FAULT_OUT with the fault named by FAULT:
#   latch        the exit lockup latch of chain 9 is bypassed
#   orientation  u_tile5 is turned R0 in place of MX
#   channel      column 3 moves 2 um east, widening its channel
#   chain        the last two top flip-flops of chain 20 swap places
read_db $::env(CHECK_PLACED)
set block [ord::get_db_block]
set fault $::env(FAULT)

# The scan input pin that a net feeds, through buffers
proc scan_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [scan_input [[$inst findITerm Y] getNet]]
        }
    }
    error "check_top_faults: no scan input behind [$net getName]"
}

# The flip-flop that drives a net, through buffers
proc driving_flop {net} {
    set inst [[$net getFirstOutput] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { return [driving_flop [[$inst findITerm A] getNet]] }
    return $inst
}

switch $fault {
    latch {
        set latch [$block findInst scan_lockup_out_9]
        set first [scan_input [[$latch findITerm Q] getNet]]
        $first disconnect
        $first connect [[$latch findITerm D] getNet]
    }
    orientation {
        set tile [$block findInst u_tile5]
        $tile setPlacementStatus PLACED
        $tile setOrient R0
        $tile setPlacementStatus LOCKED
    }
    channel {
        foreach name {u_tile3 u_tile7} {
            set tile [$block findInst $name]
            lassign [$tile getLocation] x y
            $tile setPlacementStatus PLACED
            $tile setLocation [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
            $tile setPlacementStatus LOCKED
        }
    }
    chain {
        # The scan inputs of the two flip-flops before scan_out[20] trade nets.
        set last [driving_flop [[$block findBTerm "scan_out\[20\]"] getNet]]
        set before [driving_flop [[$last findITerm SI] getNet]]
        set last_in [[$last findITerm SI] getNet]
        set before_in [[$before findITerm SI] getNet]
        [$last findITerm SI] disconnect
        [$before findITerm SI] disconnect
        [$last findITerm SI] connect $before_in
        [$before findITerm SI] connect $last_in
    }
    default {
        error "check_top_faults: no fault named $fault"
    }
}
write_db $::env(FAULT_OUT)
puts "check_top_faults: $fault written to $::env(FAULT_OUT)"
