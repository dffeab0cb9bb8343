#!/usr/bin/env bash
# ======================================================================
#  tap_bench_idcode.sh
#  Testbench copy that expects another IDCODE
# ======================================================================

# Writes into the folder given a copy of the top testbench that expects
# the IDCODE 32'h1FB1_0003, which the RTL does not hold.
set -euo pipefail
target=$1
rm -rf "$target"
mkdir -p "$target"
sed "s/32'h1FB1_0001/32'h1FB1_0003/g" tb/fpr_tb.sv > "$target"/fpr_tb.sv
grep -q "32'h1FB1_0003" "$target"/fpr_tb.sv
