#!/usr/bin/env bash
# ======================================================================
#  chains_unread_line.sh
#  Top chain file with a line of no known form
# ======================================================================

# Writes into the file given a copy of the top's chain file with a line
# after chain 2's header that the chain description does not read.
set -euo pipefail
source=$1
target=$2
sed '/^chain 2 /a\  mux u_scan_mux_2' "$source" > "$target"
grep -q '^  mux u_scan_mux_2$' "$target"
