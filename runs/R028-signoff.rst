=======================================================================
R028: release 1.4, sign-off of the metal-only ECO from a clean checkout
=======================================================================

Run R028 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of commit c746f5a, with ``build/`` and ``HOME`` empty, on a
machine whose build cache was empty. It started on 25 December at 21:40
and ended at 23:48 (127 minutes). From committed files alone it built the
tile, rebuilt release 1.3's top from its netlist ``eco/release-1.3/fpr.v``
as the ECO's start, made release 1.4's metal-only ECO through the top's
spares (``doc/plan.rst`` section 16), signed off both levels and ran every
own check of ``make signoff``. ``make`` ended without an error.

The sign-off gave **SIGNOFF PASS** for the tile (27 passed) and for the top
(30 passed, ``frozen``, ``levels`` and ``goals`` among them), and
``--record`` renewed ``runs/signoff.csv`` (commit 607080d). The clean
checkout lay outside the working tree, where the lock check had nothing to
compare and was not applicable; ``signoff lock`` in the working tree gave
LOCK PASS. The sign-off's output is in ``runs/reports/fpr_tile-signoff-R028.txt``
and ``runs/reports/fpr-signoff-R028.txt``, the own checks' lines in
``runs/reports/own-checks-R028.txt`` and the whole-die DRC's summary in
``runs/reports/drc-die-top-R028.txt``.

1. Start and ECO
================

``make eco-start``, which the ECO stages run first, found both levels'
routed DEFs equal to run R025's::

   eco: build/fpr_start/final.def and build/fpr_tile/final.def equal release 1.3's

The ECO's stages gave the same result as in the working build (R027)::

   spare_map: 25 rewirings, 2 new registers, 11 gates of new logic before mapping, 3 gates left dead
   spare_map: 25 spares used, 103 connections, 1 gate pairs folded into an AOI22, 3 outputs buffered

The layer comparison (``build/fpr/eco/layers.rpt``) equals R027's table:
COMPONENTS, PINS and every other section of the DEF are identical, the 67
changed nets are the only ones whose wiring changed, and the masks of V1,
M2 to M7 and V2 to V6 change while M1, V7, M8, V8, M9 and above are kept.
The ECO finish's timing report equals R027's:

======  ===========  ===========
Corner  Setup (ps)   Hold (ps)
======  ===========  ===========
SS      +14.2        28.2
TT      +161.3       24.2
FF      +218.9       15.2
======  ===========  ===========

The routed DEF of the top has the SHA-256 ``48d826caba4ecc61...``.

2. Sign-off figures
===================

=========================================  ===================  ===================
Figure                                     Tile (``fpr_tile``)  Top (``fpr``)
=========================================  ===================  ===================
Verdict                                    SIGNOFF PASS (27)    SIGNOFF PASS (30)
Setup slack at SS                          +23.7 ps             0.0 ps at the
                                                                lockup latches,
                                                                which borrow
Hold slack at FF                           +8.8 ps              +14.0 ps
Clock skew (sign-off)                      9.7 ps               46.9 ps
Frozen against release 1.3                 --                   11 of 11 items;
                                                                cells added,
                                                                removed, resized,
                                                                moved 0; nets
                                                                rerouted 67
Static drop at the peak, VDD / VSS         0.309% worst         1.550% / 1.472%
                                                                (limit 1.8%,
                                                                goal 1.62%)
Power at TT, workload run (estimate)       9.89 mW              203.50 mW
DRC on the sign-off's draw                 0                    0 (168 of 837
                                                                windows)
Coverage, lines / branches                 100% / 100%          99.8% / 99.6%
Mutants, all / control                     29/30, 20/20         28/30, 16/20
=========================================  ===================  ===================

The tile's layout and figures are release 1.3's (R025). The top's drop,
power, cell area (4,886.06 um2), placed cells (37,173) and outline equal
R025's within their last digit, as the change adds no cell.

3. Own checks
=============

Every own check of ``make signoff`` passed
(``runs/reports/own-checks-R028.txt``):

* Whole-die DRC of the top (``make top-drc-die``): 0 violations in all 837
  windows of 99 of 99 tiles, 2,069,476 markers in the sign-off's stock
  rules and 68 M4.S.2 markers between the SRAM's own LEF pins, in 4,022 s
  with 8 jobs. R025 had 2,069,340 stock markers; the 136 more lie in
  M4.S.5, M5.S.5 and V5.M6.AUX.2, stock rules, on the rerouted nets.
* Flat timing of both levels, every mode and corner: setup at SS +26.6 ps
  beyond the borrowing latches (R025 +27.1), hold at FF +8.9 ps (R025
  +8.9), skew 70.0 / 58.5 / 51.6 ps at SS / TT / FF over 22,840
  registers (two more than R025's, the spare flip-flops).
* Top checks before and after the ECO: scan chains 64 of 356 to 357
  flip-flops at the start and 356 to 358 after it (spread 0.56%, limit 2%),
  SLVT 0.0% at both levels; scan shift simulation on the routed netlist
  passed, 64 chains, 16,458 bits.
* Reset check (xcheck) on the RTL and the netlist, combined drop 2.324% at
  1.25 times the load (limit under 3%), BIST from the TAP on the routed
  netlists 11 of 11 with the planted faults caught, the oscillation run,
  the spare check at both levels (the top's 25 used spares as listed in
  ``eco/spares_used.csv``, every other spare in its tie state), the mutant
  and gate proofs, the hand-off views and the hand-off check.
* Afterwards, on the same build, ``make bist-timing bist-timing-fails``:
  the IDCODE reads 32'h2FB1_0001 on the RTL and the routed netlists,
  ``host_in_ready`` is low for 1,285 cycles (first sampled low at the
  fifth rising edge of ``clk`` after the falling edge of ``tck`` in
  Update-DR, and high again at the 1,290th), the status is clean after 28
  rising edges of ``tck`` in Run-Test/Idle and still 0 after 27.

4. What was not run
===================

The sign-off's ``drc`` ran its deck on its default draw of 168 windows;
the whole-die stage covered the rest (``signoff/pending``, row
``drc_windows``). The lock check was not applicable in the clean
checkout. No other check was skipped.
