.. ======================================================================
..  R010-top-drc.rst
..  DRC markers of the top at the tiles' band edges
.. ======================================================================

R010 Top DRC at the tile edges
==============================

R008 left 39 DRC markers along the band's edges. The marker list of a
repeat on the same layouts (``signoff run signoff/fpr.toml --only drc -j 4
--out build/signoff/power_drc_before``, ``drc/violations.txt``) places
them as follows.

=================  =======  ==================================================
Rule               Markers  Place
=================  =======  ==================================================
V4.S.1-2-3         29       y = 103.00 um (20) and 198.76 um (9), on the M5
                            pins of the band-facing edges of the tiles
M6.AUX.3           8        y = 98.58 and 93.21 um, inside u_tile5, u_tile6
                            and u_tile7, 0.13 um from their M6 VDD straps
M4.S.2             2        (186.71, 94.57) um, on an M4 pin of u_tile6's
                            east edge
=================  =======  ==================================================

1. Cause
--------

None of the markers touches the top's power grid. The SRAM grid's M5 and M6
straps lie over the SRAMs, 7 um and more from the nearest marker, and every
shape at a marker is either the top's signal wiring (24 to 32 nm wide) or
the tile's own metal in the merged GDS. The markers come from the top's
router, which works from the tile's abstract, and the abstract does not show
all of the tile's metal near its pins.

* The abstract opens a window of 0.15 um around every pin, in which it keeps
  only other nets' shapes on routing layers. The tile's own via under each
  edge pin and the pin's own wires are left out. The top's router landed a
  V4 on the M5 pins 24 nm from the tile's V4 (33 nm needed), and ended an M4
  wire of another net on the pin's track 40 nm behind the pin, 32 nm from
  the M4 end of the tile's V3.
* The M6 supply straps are pins too, so the same windows were cut out of the
  M6 obstruction beside every strap, and only shapes within 0.5 um of the
  tile's edge were put back. The tile's own M6 wires beside the straps are
  therefore not in the abstract. Top M6 wires run in these gaps across the
  tiles and overlap the tile's wires by 8 nm, which the deck flags as a bent
  M6 shape. An overlap of this kind is a short. R008's LVS found three
  shorts into u_tile5, u_tile6 and u_tile7, and the final layout, which
  keeps the top's M6 out of these gaps, has none (LVS was not run on the
  layouts in between).

A trace of the R008 database found the top's signal wiring more than 0.5 um
inside the tile outlines on 1,441 nets (M2 476, M3 1,526, M4 2,244, M5 6,355
and M6 4,006 segments, and 11,327 vias). The band's horizontal wiring thus
leans on the tiles' free M6 tracks, the gaps beside the straps among them.

2. Fix
------

The cause lies in the tile's abstract, so the fix is made there (R009),
and the top's router then sees all the tile's metal. Two steps were needed
beyond R009's abstract, and one trial on the top's side came first.

A first trial kept the top's router away from the metal that the abstract
hid, by routing keep-outs built at the tiles in the top's global route and
removed before the routed database was written. Its results on the R008
placement are listed below.

=============================================  ==========================================
Keep-out at the top                            Result
=============================================  ==========================================
M1 to M6 and their vias over the whole tile    global route stopped (GRT-0116), 148% near
                                               (76.4, 110.6) um
Pin windows, and M6 and V5 within 0.15 um of   detailed route ended with 86,523 markers,
every tile supply strap                        36,538 of them M6 shorts at (71 to 77,
                                               111 to 114) um
Pin windows only                               no marker; drc: V4.S.1-2-3 and M4.S.2
                                               gone, 6 M6.AUX.3 left (power_drc)
Pin windows, and M6 alone within 0.15 um of    no marker; drc clean in the default draw;
every tile supply strap                        18 pins over the slew limit
=============================================  ==========================================

The trial confirmed the cause, but it stood in for a correct abstract and
cost the band M6 room, so it was not kept. The layouts that followed use
R009's abstract, which covers every tile shape on M2 to M6 except the pins.
On R009's first top layout the deck still found 8 V4 spacing markers at
(74.48, 82.8 to 89.7) um, inside the west pins of ``u_tile5``. Each pin's
own net leaves it by a via inside the pin, and the merged abstract holds no
cut layer, so a top via that landed on the same pin stood closer than
33 nm to the tile's via. ``flow/tile/views.tcl`` now adds the cuts of the
tile's vias at the pins to the abstract, on their cut layers (470 cuts).

With all the tile's metal in the abstract, the strip between the south
tiles and the program row lost the room that the router had taken over the
tiles' north edge. On the first full layout with the new abstract the
detailed route left 1,626 markers at the mouth of the west input channel,
(69 to 92, 98 to 114) um, reported as more nets than tracks. The strip was
widened from 24 to 40 rows (6.48 to 10.8 um, ``flow/top/floorplan.tcl``),
which the die's outline goal allows (80,123 um2 against at most 80,600),
and the route then closed with no marker at both four and eight threads.

3. Results
----------

Each run was ``signoff run signoff/fpr.toml --only drc`` with the default
draw. The following table gives the DRC items before and after.

======================  ==================  ==================  ==================
Item                    R008 layout         Top keep-out trial  Final layout
======================  ==================  ==================  ==================
rule/V4.S.1-2-3         29                  0                   0
rule/M4.S.2             2                   0                   0
rule/M6.AUX.3           8                   0                   0
======================  ==================  ==================  ==================

The final layout is the one of commit b8542bc, run with ``-j 6 --out
build/signoff/int_drc``. The deck's only failures were the three pending
rows, under which nothing failed any more, so the rows were removed. On the
same layout lvs found no short, and routing, slack, electrical and ir
passed (``--out build/signoff/int_top``). The whole sign-off of that layout
is R014.

4. Windows of the sample
------------------------

Each run checks 168 of the top's 837 windows, and the draw follows the
layout. ``scripts/drc_windows.py`` lists, for a set of run folders, the
windows that were checked and those that never were, and fails while any is
left (``make drc-windows DRC_RUNS="..."``). It was seen to fail on the bad
input of ``tests/cases/drc_windows_partial.sh`` (``make drc-windows-fails``).
The draws of further seeds on the final layouts, and the windows they left
unchecked, are given in R014.
