#!/usr/bin/env bash
# ======================================================================
#  flat_period_cut.sh
#  Top constraints with the core clock cut to 700 ps
# ======================================================================

# Writes a copy of constraints/fpr into the folder given, with the
# functional core clock period cut from 888.8 to 700 ps, which the
# routed design cannot meet.
set -euo pipefail
target=$1
rm -rf "$target"
mkdir -p "$target"
cp constraints/fpr/*.sdc "$target"/
sed -i 's/set clock_period 888.8$/set clock_period 700.0/' "$target"/clocks.sdc
grep -q 'set clock_period 700.0$' "$target"/clocks.sdc
