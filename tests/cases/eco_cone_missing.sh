#!/usr/bin/env bash
# ======================================================================
#  eco_cone_missing.sh
#  New netlist with one new register's cone cut
# ======================================================================

# Bit 3 of the oscillation count reads a net that nothing drives.
set -euo pipefail
netlist=$1
out=$2
mkdir -p "$(dirname "$out")"
awk '
    /oscillation_count\[3\]/ && /\( *$/ { inside = 1 }
    inside && /^ *\.D\(/ { sub(/\.D\([^)]*\)/, ".D(cone_cut)"); cut = 1; inside = 0 }
    { print }
    END { if (!cut) { print "eco_cone_missing: no input of oscillation_count[3] found" > "/dev/stderr"; exit 1 } }
' "$netlist" > "$out"
