================================================================
R022: release 1.3, spare cells at both levels, both levels anew
================================================================

Run R022 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of commit f83d8e5, with ``build/`` and ``HOME`` empty, started on
24 December at 21:31 and ended at 01:06 (215 minutes). It laid out the
tile and the top anew from release 1.2's RTL with the spare groups of
``doc/plan.rst`` section 15, and signed off both levels: SIGNOFF PASS at
each. The project's whole-die DRC stage, the first of the own checks after
the sign-off, then failed on one marker (section 7.1), and ``make`` stopped
there. The other own checks of ``make signoff`` were run next on the same
build, in the same checkout, by ``make -k`` (section 7.2).

A clean run of the commit before (7cfd546) had ended in SIGNOFF FAIL at the
top on the sign-off's rebuilt check alone: the committed hand-off SDC of
the top had been written from the layout before the value store's spine
moved onto the M7 straps, and 12 of its 16 files differed from those that
the run wrote. Every other check of the sign-off passed. Commit f83d8e5 renewed
the 12 files from that run's build and changed nothing else. A first start
of R022 was ended by a restart of the machine in the top's sign-off, after
the tile had passed and the top had passed every check up to its DRC; its
routed DEF of the top was equal byte for byte to that of the run at
7cfd546. R022 was then started again, from an empty build, and is the run
recorded here.

1. The spares as measured
=========================

The spare check (``scripts/check_spares.tcl``, ``make spares-check``) ran
on the final databases of both levels in R022
(``runs/reports/own-checks-R022.txt``).

==========================  =========================================  ============================================
Item                        Tile (``fpr_tile``)                        Top (``fpr``)
==========================  =========================================  ============================================
Groups                      16 (at least 8)                            55
Cells                       208, 16 of each of 13 kinds                715, 55 of each of 13 kinds
Spare area                  26.36 of 2,727.09 um2, 0.967%              90.61 of 5,150.62 um2, 1.759%
Bar on the share            0.8 to 1.2% (about 1%)                     1.5 to 2.0%
Reach, farthest cell        13.54 um from g08's centre (bar 20 um)     28.76 um from g17's centre (bar 30 um)
Inputs tied                 400 on their own group's ties              1,375 on their own group's ties
Tie nets                    32, each loading its own group alone       110, each loading its own group alone
Outputs                     208 open                                   715 open
Clock and scan              no spare pin on a clock net; 8 chains      no spare pin on a clock net; 64 chains
                            name no spare                              name no spare
Placed as recorded          208 of 208, FIRM and dont-touch            715 of 715, FIRM and dont-touch
Pin access                  608 signal pins, 0 without an access       2,090 signal pins, 0 without an access
                            point                                      point
==========================  =========================================  ============================================

The spares' area is fixed by the group count; their share follows the
standard-cell area of the final database, so the top's share, about 1.8%
in the plan, is 1.759% on R022's layout.

2. Floorplan and outline
========================

==========================================  =========================  ===========================
Figure                                      Tile                       Top
==========================================  =========================  ===========================
Die                                         50.652 x 101.304 um        262.548 x 306.720 um
Area                                        5,131.25 um2 (4,990 to     80,528.7 um2 (at most
                                            5,190)                     80,600)
Utilization at the floorplan, spares in     52.09% (the step nearest   
                                            to 52%)
Utilization, routed (sign-off)              57.31%                     70.97% (macros included)
Channels between tile columns                                          11.880, 11.664, 11.880 um
Placed cells (sign-off)                     18,838                     38,322 of its own
==========================================  =========================  ===========================

The tile's floorplan tried 50.436, 50.868 and 50.652 um wide dies, widths
of 2 mod 4 sites so that the mirrored tiles' pins stay on the top's
tracks, and chose the one nearest to 52% with the spares counted
(``build/fpr_tile/logs/1_floorplan.log``). The pin order is release 1.2's.

3. Timing by mode and corner
============================

3.1 Each level alone
--------------------

The sign-off's slack in ps, worst of every mode at each corner; setup at
the top is 0.0 at the lockup latches, which borrow.

=======  ================  ================  ================  ================
Corner   Tile setup        Tile hold         Top setup         Top hold
=======  ================  ================  ================  ================
SS       +23.7             +28.2             0.0               +33.6
TT       +123.3            +17.6             0.0               +22.3
FF       +177.6            +8.8              0.0               +13.9
=======  ================  ================  ================  ================

In every mode (func, shift, capture, and mbist at the top) the figures are
the same at each corner, but setup in shift, which has 5.0 ns: tile
+2,275.8, +2,343.8 and +2,379.2 ps at SS, TT and FF. Release 1.2's top
(R020) gave 0.0 and +13.1 ps at FF, and its tile +22.6 and +7.6 ps.

3.2 Flat across both levels
---------------------------

``make flat-timing`` times the top's netlist with the tiles' routed
netlists and the sign-off's parasitics of both levels. Setup is given
beyond the borrowing latches.

In ps; R020 is release 1.2's flat timing (``runs/reports/own-checks-R020.txt``).

=======  ======  ==================  ==================  ==================
Mode     Corner  Setup R020 / R022   Hold R020 / R022    Skew R020 / R022
=======  ======  ==================  ==================  ==================
func     SS      30.6 / 30.4         12.9 / 23.7         69.9 / 64.1
func     TT      161.4 / 142.9       15.7 / 19.8         53.2 / 49.1
func     FF      221.0 / 195.4       9.1 / 8.9           44.1 / 42.7
shift    SS      2019.8 / 2006.6     12.9 / 23.7         69.9 / 64.1
shift    TT      2149.9 / 2141.5     15.7 / 19.8         53.2 / 49.1
shift    FF      2220.6 / 2215.1     9.1 / 8.9           44.1 / 42.7
capture  SS      30.6 / 30.4         12.9 / 23.7         69.9 / 64.1
capture  TT      161.4 / 142.9       15.7 / 19.8         53.2 / 49.1
capture  FF      221.0 / 195.4       9.1 / 8.9           44.1 / 42.7
mbist    SS      30.6 / 30.5         12.9 / 23.7         69.9 / 64.1
mbist    TT      161.4 / 142.9       15.7 / 19.8         53.2 / 49.1
mbist    FF      221.0 / 195.4       9.1 / 8.9           44.1 / 42.7
=======  ======  ==================  ==================  ==================

The worst flat setup path at SS beyond the latches ends at
``u_programs.u_ram_5.u_macro/wd_in[94]`` (an SRAM path, an estimate), and
the worst flat hold at FF is +8.9 ps, against the bars of +10 ps and +6 ps.

4. Against release 1.2's top
============================

Release 1.2's top was release 1.1's full layout patched by the functional
ECO (R020); release 1.3's is the full flow's layout of the same RTL with
the spares.

=========================================  ===============  ===============
Figure (sign-off, top level)               R020 (ECO)       R022 (full)
=========================================  ===============  ===============
Die                                        261.684 x        262.548 x
                                           306.180 um       306.720 um
Placed cells of its own                    39,044           38,322
Of them spares                             0                715
Cell area                                  5,020.6 um2      5,150.6 um2
Wire length                                699,518 um       696,916 um
Power at TT, workload run (estimate)       204.55 mW        203.93 mW
Setup at SS, top alone                     0.0 ps           0.0 ps
Hold at FF, top alone                      +13.1 ps         +13.9 ps
Setup at SS, flat, beyond the latches      +30.6 ps         +30.4 ps
Hold at FF, flat                           +9.1 ps          +8.9 ps
Skew across both levels, SS / TT / FF      69.9 / 53.2 /    64.1 / 49.1 /
                                           44.1 ps          42.7 ps
Static drop, worse rail                    1.561%           1.571% (VSS)
=========================================  ===============  ===============

The full flow places fewer cells than the patched layout although it
carries 715 spares: release 1.1's layout had grown by repair over the
rounds that closed its timing, and the patch added 226 cells.

5. Drop and skew
================

The sign-off's static drop at the power workload's peak: top VDD 1.5517%
(10.9 mV at value RAM 0) and VSS 1.5713% (11.0 mV, at a clock-tree buffer
of the value store's spine), under the limit of 1.8% and the project's
goal of 1.62%; tile VDD 0.289% and VSS 0.309%, under 0.5%. The combined
drop (``make ir-combined``) adds the worse rail of each level, 0.309% and
1.571%, and gives 2.351% at 1.25 times the load, under 3%.

The core-clock skew across both levels is 64.1 ps at SS in flat timing
(49.1 at TT, 42.7 at FF), against 49.9 ps in release 1.0 and 69.9 ps in
release 1.2, under the limit of 100 ps. Flat timing sets it from the top's
latest register (450.0 ps at SS) to tile 0's earliest (385.9 ps): the top's
registers spread 38.5 ps (411.5 to 450.0, mean 423.5), and the tiles'
registers arrive 19.5 to 34.0 ps ahead of the top's mean, tiles 0 and 1
first. The top's tree builder aims each tile's ``clk`` pin at the top's
registers less the tile's insertion delay from its timing view (plan
section 6); on the flow's own extraction its clock report reads the tiles'
registers 1.5 to 13.6 ps ahead of the top's mean and the whole at 42.2 ps,
so the sign-off's parasitics put the tiles some 14 ps earlier than the
flow sees them. In release 1.2 (R020) flat timing put the registers between
398.4 and 468.3 ps at SS; the first layout of release 1.3 (commit ea08736,
before the spine moved onto the straps) read 67.7 ps.

6. Release 1.2 still builds
===========================

Release 1.2 was rebuilt at its commit 333e7f4 by ``make eco-start top-gds
THREADS=8`` in a clean checkout with ``build/`` and ``HOME`` empty, on 24
December from 22:16 to 22:33, alongside R022
(``runs/reports/release-1.2-rebuild-R022.txt``). Its start,
``build/fpr_start/final.def``, has the SHA-256

``3854514479cb46455e8c993a0069e00bdafaa61322d9912c8daa5e04e5ab3668``,

equal to release 1.1's routed DEF (R018; ``eco/release-1.1/final.def.sha256``),
and the ECO's ``build/fpr/final.def`` has the SHA-256

``9956dee281cd1a1d3b922fda008b87dc248b15aa44f120a2b5e40014f666e221``.

R020's own DEF is no longer on the machine, and its full hash was not
committed. An earlier rebuild on the same day, made while R020's build was
still present, gave an ECO DEF found equal to R020's, and the first 16
digits of that hash, which were kept, equal those above.

7. Sign-off and own checks
==========================

.. code-block:: text

   SIGNOFF PASS fpr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS fpr: 29 passed; not applicable: lock, frozen, antenna, faults, record

The checkout lay outside the working tree, so the lock check found no
locked copy and was not applicable; ``signoff lock`` in the working tree
gave LOCK PASS. The record check wrote the figures into
``runs/signoff.csv`` and compared nothing, as ``--record`` does; run R023
compared them. The sign-off's DRC ran its deck on 36 of the tile's 66
windows and 168 of the top's 837, and passed at both. Excerpts:
``runs/reports/fpr-signoff-R022.txt``,
``runs/reports/fpr_tile-signoff-R022.txt``,
``runs/reports/own-checks-R022.txt``, ``runs/reports/drc-die-top-R022.txt``.

7.1 Whole-die DRC: one violation
--------------------------------

``make top-drc-die`` ran the kit's deck over all 837 windows of the top's
final GDS in 99 tiles (7,929 s with 8 jobs) and failed:

.. code-block:: text

   M3.S.6     1  VIOLATION   (74.394 211.810 74.412 211.820, window 7,21)
   stock markers  2079626 in 21 rules
   macro pins     68 in 1 rules (M4.S.2, the kit's abstract of fakeram7_128x64)
   verdict        FAIL

The marker lies between the M3 of a ``VIA23`` of the top's net ``net8748``
(``u_tile0`` and ``u_tile1`` ``win_data[109]``; M3 from 74.412 to
74.430 um, ending at 211.811 um) and the M3 of ``u_tile1``'s own
``VIA34`` under its M4 pin ``win_data[23]`` (74.376 to 74.394 um, from
211.819 um): 18 nm across and 8 nm up, a corner-to-corner spacing of
19.7 nm against the rule's 20 nm. The net runs on M3 from 206.226 to
211.806 um at 0.108 um inside ``u_tile1``'s west edge, in a gap between
the M3 obstructions of the tile's abstract, where the top may route over
the tile.

The kit's technology LEF gives M3 a corner spacing of 20 nm, which the
router keeps against every corner it sees. The tile's abstract
(``flow/tile/views.tcl``) grows and merges the tile's shapes into
obstructions and opens them only around each pin on the pin's own layer;
so on M3 it holds one obstruction from 0.072 to 0.090 um and from 2.107 to
13.945 um in the tile's frame, where the drawn wire ends at 8.779 um. The
router saw a straight edge, kept the 18 nm of parallel spacing, and ended
its via 8 nm below the hidden wire end. Release 1.2's layout (R020) and
release 1.1's (R018) had no such marker. The sign-off's own DRC passed on
its draw of 168 windows.

The fix lies in the abstract, which must show the router each wire end that
the top can come near: either the drawn shapes in place of the merged
obstructions wherever the top can reach a gap (as the abstract already does
inside the pin openings), or the merged obstructions grown across their
tracks by a few nanometres, so that the top keeps a track away from them.
Then the top must be laid out again and this run repeated. Neither was done
in this run. After it, commit aa39abf took the second way, and the trial
R024 laid the top out again with it and found no violation over 33 of the
whole-die stage's 99 tiles, this marker's among them
(``runs/R024-abstract-trial.rst``); a full run of that layout (about 4.5
hours with the whole-die stage) did not fit in the time left. Run R025
(``runs/R025-signoff.rst``) then made it on a clean checkout of bdeab87:
both levels signed off, and the whole-die stage found 0 violations.

7.2 The other own checks
------------------------

``make signoff`` stopped at the whole-die stage, so its remaining own
checks did not run in it. They were run next on the same build and
checkout by ``make -k flat-timing xcheck ir-combined netlist-bist
top-oscillation-test spares-check mutant-proofs tile-gate-proof handoff
handoff-check THREADS=8`` (01:13 to 01:20), which rebuilt no stage of the
layout, and each passed: flat timing in every mode and corner (section
3.2), the four-state reset check on RTL and netlist, the combined drop
(2.351%), BIST from the TAP on the routed netlists (11 of 11 macros, 11 of
11 planted faults caught at their address, the port held 1,285 cycles a
run), the oscillation run (8 s), the spare check at both levels (section
1), the mutant and gate proofs, the hand-off views (49 files) and the
hand-off check (each hand-off SDC alone against the project's slacks, and
both spare lists against their final databases). Before the sign-off,
``make signoff`` had passed the top's floorplan, scan and SLVT checks on
the placed and routed layouts and the shift simulation of all 64 chains
(16,396 bits).

8. Not done or open
===================

- The whole-die DRC stage fails on one M3.S.6 marker (section 7.1), so
  ``make signoff`` does not pass in full and release 1.3 is not released.
  The fix in the tile's abstract (commit aa39abf) was tried in R024; its
  full run, R025, passed (``runs/R025-signoff.rst``).
- ``drc_windows`` stays in ``signoff/pending`` with a reason that starts
  with "tool:": the sign-off's DRC checked 168 of the top's 837 windows in
  its default draw, and signoff 1.6d, whose options were read again for
  this release, still has no draw of every window. The whole-die stage
  stands in (section 7).
- ``ir_drop_pct`` is still refused in the project's ``[limits]``, since the
  locked limits file sets it; the project's 1.62% stands as a ``[[goal]]``,
  which passed.
- The bench's run ``+test=oscillation`` joins the sign-off as an extra
  bench of ``fpr_tb``, which its coverage and mutant checks run; the bench
  check and a release run leave it out, since design.json's list of twelve
  runs is full, so ``make top-oscillation-test`` still runs it in ``make
  signoff`` (passed in R022). The draw of mutants did not change with it.
- The spare check's items for the cells of a group, the area share, the
  tile's reach, the scan chains, the clearances and pin access were not
  seen to fail on a bad input; its failing cases cover a floating input, a
  removed group, a spare on the clock net, a driven output, a tie shared
  across groups and a spare left free. Pin access is measured with a
  temporary net on each open pin, so a pin that a routed wire blocks would
  not be flagged.
- The spare check fails on a spare that a change has used, since it holds
  every spare to its ties; it must learn which spares a change took before
  a metal-only change can pass it (``doc/integration.rst`` section 10.4).
- The top's reach, 28.76 um against 30 um, leaves 1.2 um.
- No metal-only change through the spares has been made yet.
- Paths and power that rest on the SRAMs' typical views are estimates.
