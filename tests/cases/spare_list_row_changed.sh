#!/usr/bin/env bash
# ======================================================================
#  spare_list_row_changed.sh
#  Spare list with one row changed
# ======================================================================

# Usage: spare_list_row_changed.sh LIST OUT [COLUMN]
# With COLUMN x_um (the default), the fifth spare's x moves by 0.054 um,
# as a list written before a late legalization would show it. With
# COLUMN use, the fifth spare is given a function, as a list written with
# another use list would show it.
set -euo pipefail
list=$1
out=$2
column=${3:-x_um}
case $column in
    x_um | use) ;;
    *) echo "spare_list_row_changed: column $column is neither x_um nor use" >&2; exit 1 ;;
esac
mkdir -p "$(dirname "$out")"
awk -F, -v OFS=, -v column="$column" '
    /^#/ { print; next }
    /^instance,/ { for (i = 1; i <= NF; i++) if ($i == column) field = i; print; next }
    { rows++ }
    rows == 5 && field {
        $field = (column == "x_um") ? sprintf("%.3f", $field + 0.054) : "eco_change = !eco_change_n"
        changed = $1
    }
    { print }
    END { if (!changed) exit 1 }
' "$list" > "$out"
if cmp -s "$list" "$out"; then
    echo "spare_list_row_changed: no row changed in $list" >&2
    exit 1
fi
