# ======================================================================
#  mutant_miter.tcl
#  Miter of the RTL against a copy with one mutated file
# ======================================================================

set top    $::env(MITER_TOP)
set mutant $::env(MITER_MUTANT)
set cut    $::env(MITER_CUT)
set output $::env(MITER_OUTPUT)

# Source lists
set handle [open rtl/files.f]
set original [concat [split [string trim [read $handle]] "\n"] tb/formal/macro_pins.sv]
close $handle

set replaced [file tail $mutant]
if {[lsearch -exact [lmap path $original {file tail $path}] $replaced] < 0} {
  error "no RTL file named $replaced"
}
set mutated [lmap path $original {expr {[file tail $path] eq $replaced ? $mutant : $path}}]

set options [list --top $top]
foreach module $cut {
  lappend options --blackboxed-module $module
}

# Both designs, flattened down to the cut instances
yosys read_slang {*}$options {*}$original
yosys proc
yosys flatten
yosys rename $top gold
yosys design -stash gold

yosys read_slang {*}$options {*}$mutated
yosys proc
yosys flatten
yosys rename $top gate
yosys design -copy-from gold -as gold gold

# Cut instances and macros become ports, so that both designs share
# their outputs and every pin that drives them is compared.
yosys expose -evert {*}[lmap module [concat $cut fakeregfile_64x64_pins fakeram7_64x256 fakeram7_128x64 \
    ICGx1_ASAP7_75t_R OA22x2_ASAP7_75t_R] {format "*/t:%s" $module}]
yosys select -assert-none {gold/t:*} {gate/t:*} %u {*/t:$*} %d

# Both designs start from zeros
yosys miter -equiv -flatten -make_assert gold gate miter
yosys hierarchy -top miter
yosys setundef -zero -init
yosys write_rtlil $output
