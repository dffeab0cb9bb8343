#!/usr/bin/env bash
# ======================================================================
#  drc_windows_partial.sh
#  Sampled DRC run that leaves two of four windows out
# ======================================================================

# Writes a run folder into the folder given: a die of 20 x 20 um, thus
# four windows, of which the deck's report and clips name only the
# south-west and north-east ones.
set -euo pipefail
target=$1
rm -rf "$target"
mkdir -p "$target/drc" "$target/layout"

cat > "$target/layout/final.def" <<'DEF'
VERSION 5.8 ;
DESIGN fpr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
END DESIGN
DEF

cat > "$target/report.json" <<'JSON'
{"name": "fpr", "verdict": "PARTIAL",
 "checks": {"drc": {"status": "pass", "items": [],
                    "notes": ["the deck ran on 2 of the die's 4 windows; --seed draws others"]}}}
JSON

echo "V4.S.1-2-3 4.000 4.000 4.024 4.024" > "$target/drc/violations.txt"

"${PYTHON_EXE:-python3}" - "$target/drc" <<'PY'
import sys
import klayout.db as db
for index, (x, y) in enumerate([(5.0, 5.0), (15.0, 15.0)]):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("fpr")
    via = layout.layer(45, 0)
    for dx in (-4.5, 0.0, 4.5):
        for dy in (-4.5, 0.0, 4.5):
            top.shapes(via).insert(db.DBox(x + dx - 0.012, y + dy - 0.012, x + dx + 0.012, y + dy + 0.012))
    layout.write(f"{sys.argv[1]}/window{index}.gds")
PY
