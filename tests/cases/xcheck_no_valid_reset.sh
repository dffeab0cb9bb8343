#!/usr/bin/env bash
# ======================================================================
#  xcheck_no_valid_reset.sh
#  RTL copy whose host_out_valid is not reset
# ======================================================================

# Writes into the folder given a copy of the host output stage without
# the reset of host_out_valid, and a file list of the top that takes it.
set -euo pipefail
target=$1
source=rtl/fpr_host_output.sv
rm -rf "$target"
mkdir -p "$target"
[[ $(grep -c "^ *host_out_valid <= 1'b0;$" $source) -eq 1 ]]
sed "/^ *host_out_valid <= 1'b0;$/d" $source > "$target"/fpr_host_output.sv
sed "s|^$source\$|$target/fpr_host_output.sv|" rtl/files.f > "$target"/files.f
grep -q "^$target/fpr_host_output.sv\$" "$target"/files.f
