#!/usr/bin/env python3
# ======================================================================
#  ir_combined.py
#  Static drop of both levels added, at 1.25 times the load
# ======================================================================

import json
import sys

LIMIT_PCT = 3.0
LOAD_FACTOR = 1.25


def drop_pct(path):
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    if "ir_drop_pct" not in figures:
        raise SystemExit(f"FAIL  ir_combined  {path} has no ir_drop_pct")
    return float(figures["ir_drop_pct"])


if len(sys.argv) != 3:
    raise SystemExit("usage: ir_combined.py TILE_REPORT TOP_REPORT")

# Static drop is linear in the load, and the levels' drops add
tile = drop_pct(sys.argv[1])
top = drop_pct(sys.argv[2])
combined = (tile + top) * LOAD_FACTOR
verdict = "PASS" if combined < LIMIT_PCT else "FAIL"
print(f"{verdict}  ir_combined  tile {tile:.3f}% + top {top:.3f}% at peak, "
      f"{combined:.3f}% at {LOAD_FACTOR} times the load (limit under {LIMIT_PCT}%)")
sys.exit(0 if verdict == "PASS" else 1)
