#!/usr/bin/env bash
# ======================================================================
#  signal_layer_m7.sh
#  Tile flow scripts that route signals up to M7
# ======================================================================

# Writes a copy of flow/tile into the folder given, with the signal layers
# raised to M7, which the tile's routing layer target forbids.
set -euo pipefail
target=$1
rm -rf "$target"
mkdir -p "$target"
cp flow/tile/*.tcl "$target"/
sed -i 's/set_routing_layers -signal M2-M6/set_routing_layers -signal M2-M7/' "$target"/floorplan.tcl
grep -q 'M2-M7' "$target"/floorplan.tcl
