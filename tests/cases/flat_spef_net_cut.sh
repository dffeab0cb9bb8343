#!/usr/bin/env bash
# ======================================================================
#  flat_spef_net_cut.sh
#  Tile parasitics with one loaded net taken out
# ======================================================================

# Copies the tile's parasitics folder (first argument) into the folder
# given second, with the first net that a cell drives into a load dropped
# from every corner's SPEF, so that one driver with a load has no
# parasitics.
set -euo pipefail
source_dir=$1
target=$2
rm -rf "$target"
mkdir -p "$target"
for spef in "$source_dir"/*.spef; do
    awk '
        /^\*D_NET / && !dropped { skipping = 1; loads = 0; drivers = 0; block = "" }
        skipping {
            block = block $0 "\n"
            if ($1 == "*I" && $3 == "I") loads++
            if ($1 == "*I" && $3 == "O") drivers++
            if ($1 == "*END") {
                skipping = 0
                if (loads > 0 && drivers > 0) { dropped = 1; name = block; sub(/\n.*/, "", name); print name > "/dev/stderr" }
                else printf "%s", block
            }
            next
        }
        { print }
    ' "$spef" > "$target/$(basename "$spef")"
done
test "$(grep -c '^\*D_NET' "$target"/SS.spef)" -lt "$(grep -c '^\*D_NET' "$source_dir"/SS.spef)"
