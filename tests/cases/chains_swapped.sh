#!/usr/bin/env bash
# ======================================================================
#  chains_swapped.sh
#  Top chain file with two flip-flops of chain 5 swapped
# ======================================================================

# Writes into the file given a copy of the top's chain file in which the
# first two top flip-flops of chain 5 trade places, which the routed
# netlist contradicts.
set -euo pipefail
source=$1
target=$2
awk '
    /^chain 5 / { in_chain = 1 }
    /^chain 6 / { in_chain = 0 }
    in_chain && /^  flop 0 / { held = $3; next }
    in_chain && /^  flop 1 / { print "  flop 0 " $3; print "  flop 1 " held; next }
    { print }
' "$source" > "$target"
! cmp -s "$source" "$target"
