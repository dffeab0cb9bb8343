#!/usr/bin/env bash
# ======================================================================
#  oscillation_wraps.sh
#  RTL copy whose oscillation count wraps at 65,535
# ======================================================================

# Writes into the folder given a copy of the status unit whose count
# never stops, and a file list of the top that takes it.
set -euo pipefail
target=$1
source=rtl/fpr_status.sv
rm -rf "$target"
mkdir -p "$target"
[[ $(grep -c "oscillating_loaded & !oscillation_saturated" $source) -eq 1 ]]
sed "s/oscillating_loaded & !oscillation_saturated/oscillating_loaded/" $source > "$target"/fpr_status.sv
sed "s|^$source\$|$target/fpr_status.sv|" rtl/files.f > "$target"/files.f
grep -q "^$target/fpr_status.sv\$" "$target"/files.f
