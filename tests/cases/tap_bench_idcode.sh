#!/usr/bin/env bash
# ======================================================================
#  tap_bench_idcode.sh
#  Testbench copy that expects another IDCODE
# ======================================================================

# Writes into the folder given a copy of the top testbench that expects
# IDCODE bit 1 set (32'hvFB1_0003 for the bench's version v), which the
# RTL does not hold.
set -euo pipefail
target=$1
rm -rf "$target"
mkdir -p "$target"
sed -E "s/32'h([0-9A-Fa-f])FB1_0001/32'h\1FB1_0003/g" tb/fpr_tb.sv > "$target"/fpr_tb.sv
grep -qE "32'h[0-9A-Fa-f]FB1_0003" "$target"/fpr_tb.sv
