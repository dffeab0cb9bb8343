#!/usr/bin/env bash
# ======================================================================
#  tap_unqualified_status.sh
#  RTL copy whose TAP captures the BIST status unqualified
# ======================================================================

# Writes into the folder given a copy of rtl/ in which the MBIST register
# captures the status without the synchronized done, a form that the TAP
# map does not read.
set -euo pipefail
target=$1
rm -rf "$target"
mkdir -p "$target"
cp rtl/*.sv "$target"/
sed -i 's/data_shift <= done_synced ? bist_status : '"'"'0;/data_shift <= bist_status;/' "$target"/fpr_tap.sv
grep -q '^ *data_shift <= bist_status;$' "$target"/fpr_tap.sv
