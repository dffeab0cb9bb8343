=================================================================
R025: release 1.3, both levels with the grown tile abstract
=================================================================

Run R025 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of commit bdeab87, with ``build/`` and ``HOME`` empty, started on
25 December at 03:21 and ended at 06:51 (210 minutes). It laid out the tile and the
top anew from release 1.2's RTL with the spare groups of ``doc/plan.rst``
section 15 and with the tile's abstract of commit aa39abf, whose merged
obstructions of M2 to M7 are grown by 2 nm (``runs/R024-abstract-trial.rst``),
signed off both levels (SIGNOFF PASS at each) and ran every own check of
``make signoff``: the whole-die DRC stage found 0 violations in the top's 837 windows, and
flat timing, the reset check, the combined drop, BIST from the TAP on the
routed netlists, the oscillation run, the spare check, the mutant and gate
proofs, the hand-off views and the hand-off check all passed. ``make``
ended without an error.

It repeats run R022 (``runs/R022-spares.rst``), whose whole-die DRC stage
had failed on one M3.S.6 marker that the tile's abstract had hidden from
the router. The RTL, the constraints and every flow script but the
abstract's are those of R022.

1. What the abstract changed
============================

The tile's layout is R022's byte for byte: its routed DEF has the SHA-256
``e95ddb1a51d06ce2...`` in both runs, and its timing views are equal. Of the
tile's hand-off views only the abstract (``fpr_tile.lef``) differs. The
top's synthesis, floorplan and power grid are also equal to R022's; from
global placement on, the placer and the repair read the abstract's grown
obstructions, and the top's layout differs from its first repair on (1,641
buffers inserted after global placement against R022's 1,840). The top's
routed DEF is equal byte for byte to that of trial R024
(``e7c854b8152b4cad...``), so the top's hand-off SDC, chain document and
spare list, renewed from R024 in commit c4136b8, agree with this layout,
and the sign-off's rebuilt check passed on them.

2. The spares as measured
=========================

The spare check (``scripts/check_spares.tcl``, ``make spares-check``) ran
in ``make signoff`` on the final databases of both levels
(``runs/reports/own-checks-R025.txt``). Every item passed at both levels.

==========================  =========================================  ============================================
Item                        Tile (``fpr_tile``)                        Top (``fpr``)
==========================  =========================================  ============================================
Groups                      16 (at least 8)                            55
Cells                       208, 16 of each of 13 kinds                715, 55 of each of 13 kinds
Spare area                  26.36 of 2,727.09 um2, 0.967%              90.61 of 4,886.06 um2, 1.855%
Bar on the share            0.8 to 1.2% (about 1%)                     1.5 to 2.0%
Reach, farthest cell        13.54 um from g08's centre (bar 20 um)     28.85 um from g27's centre (bar 30 um)
Inputs tied                 400 on their own group's ties              1,375 on their own group's ties
Tie nets                    32, each loading its own group alone       110, each loading its own group alone
Outputs                     208 open                                   715 open
Clock and scan              no spare pin on a clock net; 8 chains      no spare pin on a clock net; 64 chains
                            name no spare                              name no spare
Placed as recorded          208 of 208, FIRM and dont-touch            715 of 715, FIRM and dont-touch
Pin access                  608 signal pins, 0 without an access       2,090 signal pins, 0 without an access
                            point                                      point
==========================  =========================================  ============================================

The tile's figures are R022's, as its layout is. The spares' area is fixed
by the group count; the top's share follows the standard-cell area of its
final database, which is 264.6 um2 smaller than R022's, so the share rose
from 1.759% to 1.855%, within the bar. The top's reach rose from 28.76 to
28.85 um, 1.15 um under the bar.

3. Floorplan and outline
========================

The tile and the top's outline are R022's. The top's own cells changed
with its layout.

==========================================  =========================  ===========================
Figure                                      Tile                       Top
==========================================  =========================  ===========================
Die                                         50.652 x 101.304 um        262.548 x 306.720 um
Area                                        5,131.25 um2 (4,990 to     80,528.7 um2 (at most
                                            5,190)                     80,600)
Utilization at the floorplan, spares in     52.09% (the step nearest
                                            to 52%)
Utilization, routed (sign-off)              57.31%                     70.64% (macros included)
Channels between tile columns                                          11.880, 11.664, 11.880 um
Placed cells (sign-off)                     18,838                     37,173 of its own
==========================================  =========================  ===========================

4. Timing by mode and corner
============================

4.1 Each level alone
--------------------

The sign-off's slack in ps, worst of every mode at each corner; setup at
the top is 0.0 at the lockup latches, which borrow. R022's figures follow
each of R025's.

=======  ================  ================  ================  ================
Corner   Tile setup        Tile hold         Top setup         Top hold
=======  ================  ================  ================  ================
SS       +23.7 (+23.7)     +28.2 (+28.2)     0.0 (0.0)         +35.7 (+33.6)
TT       +123.3 (+123.3)   +17.6 (+17.6)     0.0 (0.0)         +24.3 (+22.3)
FF       +177.6 (+177.6)   +8.8 (+8.8)       0.0 (0.0)         +14.0 (+13.9)
=======  ================  ================  ================  ================

In every mode (func, shift, capture, and mbist at the top) the figures are
the same at each corner, but the tile's setup in shift, which has 5.0 ns:
+2,275.8 ps at SS. The flow's own report of the top after routing
(``build/fpr/reports/final_timing.rpt``, func) gives setup +14.7, +161.2
and +218.9 ps and hold +28.3, +24.2 and +15.2 ps at SS, TT and FF, as in
trial R024.

4.2 Flat across both levels
---------------------------

``make flat-timing`` times the top's netlist with the tiles' routed
netlists and the sign-off's parasitics of both levels. Setup is given
beyond the borrowing latches.

In ps; R022 is the first layout of release 1.3 (``runs/reports/own-checks-R022.txt``).

=======  ======  ==================  ==================  ==================
Mode     Corner  Setup R022 / R025   Hold R022 / R025    Skew R022 / R025
=======  ======  ==================  ==================  ==================
func     SS      30.4 / 27.1         23.7 / 21.2         64.1 / 70.4
func     TT      142.9 / 132.2       19.8 / 19.8         49.1 / 58.8
func     FF      195.4 / 191.7       8.9 / 8.9           42.7 / 51.9
shift    SS      2006.6 / 2019.5     23.7 / 21.2         64.1 / 70.4
shift    TT      2141.5 / 2159.5     19.8 / 19.8         49.1 / 58.8
shift    FF      2215.1 / 2227.9     8.9 / 8.9           42.7 / 51.9
capture  SS      30.4 / 27.1         23.7 / 21.2         64.1 / 70.4
capture  TT      142.9 / 132.2       19.8 / 19.8         49.1 / 58.8
capture  FF      195.4 / 191.7       8.9 / 8.9           42.7 / 51.9
mbist    SS      30.5 / 27.1         23.7 / 21.2         64.1 / 70.4
mbist    TT      142.9 / 132.2       19.8 / 19.8         49.1 / 58.8
mbist    FF      195.4 / 191.7       8.9 / 8.9           42.7 / 51.9
=======  ======  ==================  ==================  ==================

The worst flat setup path at SS beyond the latches ends at
``u_programs.west_cfg_data[97]$_DFFE_PP_/D`` (+27.1 ps), and the worst
flat hold at FF is +8.9 ps, against the bars of +10 ps and +6 ps.

5. Against release 1.2's top and R022's
=======================================

=========================================  ===============  ===============  ===============
Figure (sign-off, top level)               R020 (ECO)       R022 (full)      R025 (full)
=========================================  ===============  ===============  ===============
Die                                        261.684 x        262.548 x        262.548 x
                                           306.180 um       306.720 um       306.720 um
Placed cells of its own                    39,044           38,322           37,173
Of them spares                             0                715              715
Cell area                                  5,020.6 um2      5,150.6 um2      4,886.1 um2
Wire length                                699,518 um       696,916 um       685,216 um
Vias                                                        502,121          464,231
Power at TT, workload run (estimate)       204.55 mW        203.93 mW        203.49 mW
Setup at SS, top alone                     0.0 ps           0.0 ps           0.0 ps
Hold at FF, top alone                      +13.1 ps         +13.9 ps         +14.0 ps
Setup at SS, flat, beyond the latches      +30.6 ps         +30.4 ps         +27.1 ps
Hold at FF, flat                           +9.1 ps          +8.9 ps          +8.9 ps
Skew across both levels, SS / TT / FF      69.9 / 53.2 /    64.1 / 49.1 /    70.4 / 58.8 /
                                           44.1 ps          42.7 ps          51.9 ps
Static drop, VDD / VSS                                      1.552% /         1.550% /
                                                            1.571%           1.472%
Static drop, worse rail                    1.561%           1.571% (VSS)     1.550% (VDD)
Whole-die DRC, violations                  0                1 (M3.S.6)       0
=========================================  ===============  ===============  ===============

R025's top has 1,149 fewer placed cells than R022's and 264.6 um2 less
cell area. The two layouts part at global placement, where the placer's
routability estimate and the repair after it read the grown obstructions
over the tiles; the repair after placement then inserted fewer buffers
(1,641 against 1,840), and the clock tree builder made 433 clock buffers
against R022's 297 (``build/fpr/logs/3_place.log`` and ``4_cts.log`` of
each run). The sign-off's figures do not say which of these made the cell
area smaller; the spares' share of it rose accordingly (section 2).

6. Drop and skew
================

The sign-off's static drop at the power workload's peak: top VDD 1.5497%
(10.8 mV at value RAM 0) and VSS 1.4719% (10.3 mV, at a cell at
126.8, 180.9 um), under the limit of 1.8% and the project's goal of 1.62%;
tile VDD 0.289% and VSS 0.309%, under 0.5%. The combined drop
(``make ir-combined``) adds the worse rail of each level, 0.309% and
1.550%, and gives 2.324% at 1.25 times the load, under 3%.

The core-clock skew across both levels is 70.4 ps at SS in flat timing
(58.8 at TT, 51.9 at FF), under the limit of 100 ps, against 49.9 ps in
release 1.0, 69.9 ps in release 1.2 and 64.1 ps in R022. Flat timing sets
it from the top's latest register (466.8 ps at SS) to ``u_tile6``'s
earliest (396.3 ps). The top's own registers spread 47.8 ps (419.0 to
466.8, mean 432.8), against 38.5 ps in R022 (411.5 to 450.0, mean 423.5),
and the tiles' registers arrive 12.2 (``u_tile7``) to 32.8 ps
(``u_tile6``) ahead of the top's mean, against 19.5 to 34.0 in R022. The
top's latest register lies 34.0 ps after the top's mean (26.5 in R022) and
the tiles' earliest 36.5 ps before it (37.6 in R022): the rise from R022
is the top's own spread, from a tree that the tree builder made anew on
the new placement (433 clock buffers against 297). The flow's own clock
report reads the top's registers at 417.9 to 463.9 ps (46.1 ps, against
36.3 in R022), the tiles' registers 12.5 ps before to 5.3 ps after the
top's mean, and the whole at 48.5 ps; on the sign-off's parasitics the
tiles' registers lie 16.6 to 20.6 ps earlier than the flow sees them
(about 14 ps in R022), while the top's mean moves by 0.9 ps.

7. Sign-off and own checks
==========================

.. code-block:: text

   SIGNOFF PASS fpr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS fpr: 29 passed; not applicable: lock, frozen, antenna, faults, record

The checkout lay outside the working tree, so the lock check found no
locked copy and was not applicable; ``signoff lock`` in the working tree
gave LOCK PASS. The record check wrote the figures into
``runs/signoff.csv`` (commit dedabb8) and compared nothing, as
``--record`` does; run R026 compared them. The sign-off's DRC ran its deck
on 36 of the tile's 66 windows and 168 of the top's 837, and passed at both,
with 493,746 markers at the top in the 20 rules that stock blocks break
too. Coverage at the top was 99.8% of lines and 99.6% of branches, and the
mutant draw caught 28 of 30 and 16 of 20, as in R022. Excerpts:
``runs/reports/fpr-signoff-R025.txt``,
``runs/reports/fpr_tile-signoff-R025.txt``,
``runs/reports/own-checks-R025.txt``, ``runs/reports/drc-die-top-R025.txt``.

7.1 Whole-die DRC
-----------------

``make top-drc-die`` ran the kit's deck over all 837 windows of the top's
final GDS in 99 tiles (7,120 s with 8 jobs, beside run R026) and passed:

.. code-block:: text

   stock markers  2069340 in 21 rules
   macro pins     68 in 1 rules (M4.S.2, the kit's abstract of fakeram7_128x64)
   violations     0 in 0 rules
   verdict        PASS

R022's marker, M3.S.6 in window 7,21 at ``u_tile1``'s west edge, is gone,
and no other rule outside the sign-off's stock list has a marker.

7.2 The other own checks
------------------------

Before the sign-off of the top, ``make signoff`` passed the top's
floorplan, scan and SLVT checks on the placed and routed layouts (SLVT 0%
of 37,192 instances, LVT 17.4%) and the shift simulation of all 64 chains
(16,396 bits). After both sign-offs and the whole-die stage it ran flat
timing in every mode and corner (section 4.2), the four-state reset check
on RTL and netlist, the combined drop (2.324%), BIST from the TAP on the
RTL and on the routed netlists (11 of 11 macros, 11 of 11 planted faults
caught at their address, the port held 1,285 cycles a run), the
oscillation run (8 s), the spare check at both levels (section 2), the
mutant and gate proofs, the hand-off views (49 files) and the hand-off
check (each hand-off SDC read alone, 149 slack comparisons, and both
spare lists equal to their final databases). Each passed.

``make bist-timing-fails THREADS=8`` then ran on the same build and
checkout, with ``-o`` on the two routed netlists and the cell models, so
that nothing was rebuilt: on the RTL and on the routed netlists
``host_in_ready`` fell from 5 to 1,290 cycles after the start's
Update-DR (1,285 cycles), the status read clean after 28 ``tck`` cycles
in Run-Test/Idle, and after 27 it still read 0. A first start of it,
with ``THREADS=4``, began to run the tile's ECO stage and the top's tree
stage again in that build, since the thread count is one of their stage
settings, and was stopped within a minute; it rewrote the tile's
``5_eco.odb`` and two stamps, and no final database, netlist, GDS or
sign-off folder (their times are those of R025).

8. Not done or open
===================

- ``drc_windows`` stays in ``signoff/pending`` with a reason that starts
  with "tool:": the sign-off's DRC checked 168 of the top's 837 windows in
  its default draw, and signoff 1.6d still has no draw of every window. The
  whole-die stage stands in (section 7.1).
- ``ir_drop_pct`` is still refused in the project's ``[limits]``, since the
  locked limits file sets it; the project's 1.62% stands as a ``[[goal]]``,
  which passed (1.5497%).
- The bench's run ``+test=oscillation`` is an extra bench of ``fpr_tb``,
  which the sign-off's coverage and mutant checks run; the bench check and
  a release run leave it out, so ``make top-oscillation-test`` still runs
  it in ``make signoff`` (passed).
- The spare check's items for the cells of a group, the area share, the
  tile's reach, the scan chains, the clearances and pin access were not
  seen to fail on a bad input. Pin access is measured with a temporary net
  on each open pin, so a pin that a routed wire blocks would not be
  flagged. The check fails on a spare that a change has used, since it
  holds every spare to its ties (``doc/integration.rst`` section 10.4).
- The top's reach, 28.85 um against 30 um, leaves 1.15 um.
- Flat skew at SS, 70.4 ps, is 0.5 ps over release 1.2's and 6.3 ps over
  R022's, and 29.6 ps under the limit (section 6).
- Release 1.2's rebuild, with the hashes of its start and ECO DEFs, was
  shown beside R022 (``runs/R022-spares.rst`` section 6) and was not
  repeated here.
- No metal-only change through the spares has been made yet.
- Paths and power that rest on the SRAMs' typical views are estimates.
