#!/usr/bin/env bash
# ======================================================================
#  bist_fail_bit_tied.sh
#  Routed top netlist with one BIST fail bit tied low
# ======================================================================

# Usage: tests/cases/bist_fail_bit_tied.sh NETLIST OUT.v [MACRO]
# Writes a copy of the routed netlist in which the data input of the fail
# register of one macro (6 unless given) is tied to 0, so that a fault in
# that macro can never be reported.
set -euo pipefail
netlist=$1
out=$2
macro=${3:-6}
mkdir -p "$(dirname "$out")"

awk -v name="\\\\u_mbist.macro_fail[$macro]" '
    index($0, name) && !inside { inside = 1 }
    inside && /\.D\(/ { tied += sub(/\.D\([^)]*\)/, ".D(1'"'"'b0)") }
    inside && /\);/ { inside = 0 }
    { print }
    END { if (tied != 1) { print "bist_fail_bit_tied: " tied + 0 " inputs tied, expected 1" > "/dev/stderr"; exit 1 } }
' "$netlist" > "$out"
