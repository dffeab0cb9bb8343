.. ======================================================================
..  R008-signoff.rst
..  Whole sign-off of both levels on the frozen RTL
.. ======================================================================

R008 Sign-off of both levels
============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt both levels on the
frozen RTL (commit 99df11f) with the third grid of R007, and ran the
sign-off command on each. The tile took 5 minutes and the top 25. Excerpts
are in ``runs/reports/fpr_tile-signoff-R008.txt`` and
``runs/reports/fpr-signoff-R008.txt``.

The tile ended ``SIGNOFF PASS fpr_tile: 26 passed``. Its drop fell from
0.463% to 0.359%, because the top's M7 straps, which feed it, now stand every
5.4 um. The top ended ``SIGNOFF FAIL fpr: 26 passed; failed: ir, drc, lvs``::

   FAIL  lvs    shorts: 4 shorts: _17139_ to net7959, net16293 to net4731 to net4970
                to the inside of u_tile5, net1499 to the inside of u_tile6,
                net22738 to the inside of u_tile7
   FAIL  ir     drop/VDD: 2.176 % (at most 1.8), 15.2 mV at load_slew23366 (127.872, 173.07)
   FAIL  drc    rule/M4.S.2: 2, rule/M6.AUX.3: 8, rule/V4.S.1-2-3: 29; stock blocks have none

========================  ===============  ===============
Figure                    Tile             Top
========================  ===============  ===============
Verdict                   PASS             FAIL (3 checks)
Setup slack               +19.3 ps         0 ps (latch)
Hold slack                +9.2 ps          +10.5 ps
Clock skew                10.9 ps          52.4 ps
Port skew                 5.2 ps           43.0 ps
Drop                      0.359%           2.176%
Power                     9.96 mW          203.7 mW
Placed cells              18,697           36,056
========================  ===============  ===============

The top's setup slack reads 0 at the entry lockup latches, where the scan
input data borrows time. Three of the four shorts come from the tile abstract
of R007, which leaves each pin's own metal near the pin out, so that the
top's router can cross it. The DRC markers lie along the band's south edge,
where the SRAM grid's M5 and M6 straps meet the M7 straps, and were not yet
diagnosed. The drop is the third grid's figure of R007. The combined drop of
both levels is 3.17% at 1.25 times the load (``make ir-combined``), against
under 3%.

Flat timing, the four-state reset check and the combined drop were not run
by this make call, because it stopped at the top's failed sign-off. They ran
afterwards (``make flat-timing xcheck ir-combined``) on the same layouts and
parasitics. Flat timing passed every mode and corner: setup +37.2 ps at SS
beyond the borrowing latches, hold +9.1 ps at FF, and a clock skew across
both levels of 42.0 ps at SS and 32.9 ps at FF against 100 ps. The reset
check found no unknown control output in the RTL or the routed netlists. The
combined drop failed at 3.169%.
