# ======================================================================
#  scan_swap.tcl
#  Scan flip-flops for the top's own registers
# ======================================================================

# Each DFFHQNxN becomes SDFHxN of the same flavour under the same name.
# SE goes to scan_en and SI stays open until the chains are stitched
# after global placement. The kit's scan flip-flops have no asynchronous
# reset, so the TAP's registers and the reset synchronizer's two stages
# keep their plain cells and stay off the chains.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: port scan_en has no net"
}

# Clock gates
# Their test enable must already come from scan_en, so that shift
# clocks every register behind them.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [[$inst findITerm SE] getNet]
    if {$test_enable eq "NULL" || [$test_enable getName] ne [$scan_enable getName]} {
        error "scan_swap: clock gate [$inst getName] has its SE off scan_en"
    }
}

# Flip-flops
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set old_master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $old_master]} {
        if {![regexp {^u_(tap|reset)[./]} $name]} {
            error "scan_swap: $name is a $old_master outside the TAP and the reset synchronizer"
        }
        incr kept
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $old_master -> drive flavour]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $old_master]} {
            error "scan_swap: $name is a $old_master, which has no scan twin here"
        }
        continue
    }
    set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$new_master eq "NULL"} {
        error "scan_swap: no SDFHx${drive}_ASAP7_75t_${flavour} for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set twin [odb::dbInst_create $block $new_master ${name}__scan]
    odb::dbInst_destroy $inst
    $twin rename $name
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flip-flops replaced by scan flip-flops, $kept with asynchronous reset kept"
