# ======================================================================
#  scan_swap.tcl
#  Replace plain flip-flops by their scan twins
# ======================================================================

# Each DFFHQNxN becomes SDFHxN of the same flavour, under the same name, so
# that registers still pair with the source. SE goes to scan_en, SI stays
# open until the chains are stitched by location.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: port scan_en has no net"
}

# Clock gates
# The gates' test enable must already come from scan_en, so that shift
# clocks every bank register.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [[$inst findITerm SE] getNet]
    if {$test_enable eq "NULL" || [$test_enable getName] ne [$scan_enable getName]} {
        error "scan_swap: clock gate [$inst getName] has its SE off scan_en"
    }
}

# Flip-flops
set swapped 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $old_master -> drive flavour]} {
        if {[string match DFF* $old_master] || [string match DHL* $old_master] || [string match DLL* $old_master]} {
            error "scan_swap: [$inst getName] is a $old_master, which has no scan twin"
        }
        continue
    }
    set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$new_master eq "NULL"} {
        error "scan_swap: no SDFHx${drive}_ASAP7_75t_${flavour} for [$inst getName]"
    }
    set name [$inst getName]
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
puts "scan_swap: $swapped flip-flops replaced by scan flip-flops"
