.. ======================================================================
..  R009-tile-abstract.rst
..  Tile pin keep-outs and an abstract that covers the tile
.. ======================================================================

R009 Tile abstract
==================

R008 left four shorts in the top's LVS, three of them into the tiles::

   FAIL  lvs    shorts: 4 shorts: _17139_ to net7959, net16293 to net4731 to net4970
                to the inside of u_tile5, net1499 to the inside of u_tile6,
                net22738 to the inside of u_tile7

The cause was the pin windows of R007. They opened the abstract's
obstructions 0.15 um around every pin and put back only the shapes of other
nets that lay within 0.5 um of the die's edge. A pin's own wire was left out
near the pin, and so was every signal wire in the windows along the M6
supply straps, which are pins too and cross the whole tile. In all, 0.66 um2
of M4 and 16.7 um2 of M6 metal had no obstruction over it, and the top's
router used that room. ``_17139_`` met the hidden wire of ``win_data[20]``
in ``u_tile4``, which is ``net7959``, on M4 just inside the tile, and the
other three met tile wires that the abstract did not show.

The fix is in both levels. The abstract is again the merged one of
``write_abstract_lef``, which covers every routed shape, and it is opened
only around the pins (``flow/tile/views.tcl``). A signal pin gets an opening
of 0.096 um, and a supply strap is cut out exactly. Any shape drawn inside an
opening would go back as drawn. The tile gives the top's wire the room that
the end-of-line rules ask for at each pin (0.025 um of spacing, a keep-out of
0.048 um ahead and 0.024 um aside). Before routing, every track of the pin's
layer is blocked to 0.288 um from the pin edges, and a pin's own track from
0.05 um beyond the pin (``flow/tile/route.tcl``). The pin's own net then
leaves it by a via inside the pin, so each pin reaches just past the via on
its innermost crossing track, 0.180 um deep on the west edge and 0.192 um on
the east and south edges (``flow/tile/floorplan.tcl``). ``finish.tcl``
removes the blockages before the checks. The pins already lay on the top's
tracks in every orientation, which the top's floorplan checks.

The first keep-out, one wide blockage a strip, broke the wide-metal spacing
of 0.072 um against every pin (1,432 router markers), so each blockage is now
one wire wide. With the own track free for only the end-to-end spacing
(0.04 um), the router reported the end-of-line keep-out at all 470 pins
(940 markers), hence the 0.05 um. The routed tile has no metal on a pin's
layer within 0.096 um of a pin other than the pin, and the abstract puts no
shape back. A script outside the flow confirmed that the abstract, with its
pins, covers every routed shape of the tile on M2 to M6.

The top's detailed route took 15 minutes, against 3 before, because the
M6 room over the tiles is now only what the tiles leave free. On the first
top layout lvs, routing and slack passed, but one net (``net21548``) went
round over ``u_tile5`` on M7 and M6 for 251 um between cells 34 um apart in
the strip above the south tiles, and broke the slew limit::

   FAIL  electrical   21 of 25 items passed
           fail slew/func/SS: 1 pins over; worst _25385_/A2 0.3398 ns (at most 0.32)

The repair on extracted wires now also runs the electrical repair in the
rounds where a slew or load limit is broken (``flow/top/route.tcl``). It
ran 48 rounds, in which the flow's own count of pins at or over a limit
fell from 279 to 123, and the top's cell area rose by 49 um2 (56,479 um2
in all).

The table compares the R008 layout with this run's final layouts. Each
figure comes from ``signoff run ... --only`` on the layout named, except
the tile's verdict, which comes from its whole run.

===========================  =================  =================
Figure                       R008               R009
===========================  =================  =================
Top lvs                      4 shorts           pass, 0 shorts
Top routing markers          0                  0
Top wire length              701,250 um         709,620 um
Top setup, hold              0 ps, +10.5 ps     0 ps, +14.0 ps
Top worst slew at SS         under 0.32 ns      0.2733 ns
Tile setup, hold             +19.3 ps, +9.2 ps  +22.6 ps, +7.6 ps
Tile wire length             147,010 um         140,640 um
Tile die area                5,087.6 um2        5,087.6 um2
Tile sign-off                PASS, 26 checks    PASS, 27 checks
===========================  =================  =================

The top's setup slack reads 0 at the lockup latches that borrow, as in
R008. The tile's first whole run failed only ``record``, because its wire
length had moved by more than 2% from ``runs/signoff.csv``
(``1.4064e+05, recorded as 1.4701e+05``). It was repeated with
``--record``, which renewed the tile's rows, and ended ``SIGNOFF PASS
fpr_tile: 27 passed``.

The commands were ``make tile-finish tile-views THREADS=4``, ``make
top-finish top-gds THREADS=4``, ``make tile-check`` and ``make top-check``
(both passed), ``signoff run signoff/fpr.toml --only lvs,routing``,
``--only slack,electrical`` and ``--only drc``, ``signoff run
signoff/fpr_tile.toml --only slack,electrical,routing,drc,lvs``, and the
tile's whole run twice, each with ``-j 4``. The row ``fpr:lvs:shorts`` left
``signoff/pending``. The top's whole sign-off, its ir, flat timing, the
reset check, the scan shift simulation and the combined drop were not run
on this layout.
