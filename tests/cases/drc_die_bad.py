#!/usr/bin/env python3
# ======================================================================
#  drc_die_bad.py
#  Small layout with one rule broken, for the whole-die DRC stage
# ======================================================================

# Usage: python3 tests/cases/drc_die_bad.py OUT.gds
# Writes a top cell 'bad' of 10 x 6 um with an M2 wire 12 nm wide at
# (5 to 9, 3) um, which breaks M2's minimum width of 18 nm, a rule that no
# stock block breaks, and a wire of the kit's width elsewhere.

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("bad")
m2 = layout.layer(20, 0)
um = lambda value: int(round(value / layout.dbu))
top.shapes(m2).insert(db.Box(um(5.0), um(3.000), um(9.0), um(3.012)))
top.shapes(m2).insert(db.Box(um(1.0), um(9.000), um(11.0), um(9.018)))
layout.write(sys.argv[1])
