#!/usr/bin/env bash
# ======================================================================
#  spare_list_row_changed.sh
#  Spare list with one cell moved by one site
# ======================================================================

# Usage: spare_list_row_changed.sh LIST OUT
# The fifth spare's x moves by 0.054 um, as a list written before a late
# legalization would show it.
set -euo pipefail
list=$1
out=$2
mkdir -p "$(dirname "$out")"
awk -F, -v OFS=, '
    /^#/ || /^instance,/ { print; next }
    { rows++ }
    rows == 5 { $5 = sprintf("%.3f", $5 + 0.054); changed = $1 }
    { print }
    END { if (!changed) exit 1 }
' "$list" > "$out"
if cmp -s "$list" "$out"; then
    echo "spare_list_row_changed: no row changed in $list" >&2
    exit 1
fi
