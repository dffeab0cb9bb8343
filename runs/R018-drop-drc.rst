.. ======================================================================
..  R018-drop-drc.rst
..  Margin on the top's drop, the whole die through the DRC deck
.. ======================================================================

R018 Release 1.1
================

Release 1.0.1 left the top's VDD drop at 1.798% against its 1.8% share
(R016), and its DRC deck had run on 422 of the top's 837 windows over nine
draws. This run gives the top's grid a margin, held by the sign-off to
1.62% (10% under the share), and runs the deck over every part of the
die. The RTL is frozen at 99df11f, and the tile's flow files did not
change: every figure of its sign-off equals release 1.0.1's. The top
changed in its grid (``flow/top/pdn.tcl``), its bump feed points
(``flow/top/bumps.tcl``, ``signoff/fpr_bumps.toml``) and the goal in its
sign-off configuration (``signoff/fpr.toml``), and its hand-off SDC and
scan-chain document were renewed from the new layout.

1. Where the drop lay
---------------------

R016's drop map of VDD (``doc/images/fpr_ir_vdd_R016.png``, drawn by
``make ir-picture`` from the sign-off's ``ir/VDD.voltage.csv``) shows the
drop in the band between the tile rows, worst over the value store's row
and its pin gaps, spine and clock buffers, and least under the bumps. The
worst pin was ``u_values.u_ram_3.u_macro`` at 12.6 mV.

How much each step from the bumps down took was found on R016's layout
with OpenROAD's solver (``analyze_power_grid``), fed with the sign-off's
layout database, its per-instance power and its feed points, in scratch
scripts that are not part of the repository. Their base figure was 12.49 mV
at that pin, against the sign-off's 12.58. The drop is homogeneous of
degree one in the resistances, so the share of each layer is its
resistance times the drop's sensitivity to it; each share below is the
rise in the drop with that layer 5% more resistive, times 20. They add to
12.24 mV of 12.49.

========================================  ============  ============
Step                                      VDD at RAM 3  VSS at spine
========================================  ============  ============
M9 mesh under and between the bumps       4.16 mV       4.08 mV
M8 mesh                                   3.90 mV       1.12 mV
V8 and V7 (mesh to M7)                    0.20 mV       (in stack)
M7 straps, 0.544 um every 5.4 um a net    1.10 mV       0.90 mV
V6 (M7 to the SRAM grid's M6)             0.46 mV       (in stack)
M6 straps over the SRAMs, 0.288 um        1.00 mV       (in stack)
V5, M5 straps, V4                         0.84 mV       (in stack)
The macro's own M4 pins                   0.52 mV       --
Vias V2 to V8 and M3 to M6, cells         0.06 mV       2.14 mV
M1 and M2 rails, V1                       (above)       2.74 mV
========================================  ============  ============

The VSS column is taken at R016's worst VSS pin, ``hold29220`` in the
value store's spine (11.21 mV), with the stack's layers scaled together.
So two thirds of the VDD drop lay in the M8 and M9 mesh, which carries
the value-store row's current (four SRAMs and the previous-value store at
5 mW each, in 77 by 28 um, and their logic) some 20 to 35 um from the
bumps, and a quarter in the local grid over the SRAMs. VSS at the spine
lost almost half of its drop in the rails and the vias down from the M7
straps.

2. Trials on the map
--------------------

Each idea was first judged with the same solver on R016's layout, with the
top's grid rebuilt in the session (scratch), before any layout ran.

===============================================  =========  =========
Change (R016 layout, solver)                     VDD        VSS
===============================================  =========  =========
none                                             12.49 mV   11.21 mV
bump columns 10 um east                          12.3 mV    11.8 mV
bump columns 22 um east                          11.9 mV    13.0 mV
bump rows 5 um north                             12.0 mV    12.9 mV
M8 and M9 straps 0.44 to 0.46 um                 12.13 mV
M6 over all SRAMs 0.288 to 0.576 um              11.85 mV
M6 over all SRAMs 0.288 to 0.864 um              11.54 mV
M5 over all SRAMs 0.216 to 0.312 um              12.95 mV
M7 straps 0.544 to 1.088 um                      grid not built (PDN-0179)
M6 0.864 and mesh 0.46 um                        11.21 mV   10.65 mV
the same, M7 0.288 um every 2.7 um a net         11.67 mV   9.34 mV
the same, M7 0.544 um every 2.7 um a net         10.54 mV   8.59 mV
===============================================  =========  =========

Moving the bumps alone traded one net against the other, as R011 had
found: each net's worst pins lie in the value store, and its bumps
alternate with the other net's along each row and column.

3. Layouts
----------

Six layouts were run through the flow, each with ``make top-gds`` and
``signoff run signoff/fpr.toml --only power,ir`` (with the tile's report
for its power), or with the whole ``make signoff`` (E and F); D needed no
new layout.

======  ===============================================  ==========  ==========  ==========
Layout  Change against R016                              VDD         VSS         Routing
======  ===============================================  ==========  ==========  ==========
A       mesh 0.46 um; M6 0.864 um over the value store   1.640%      1.426%      clean
        and previous-value store SRAMs
B       A, and M7 0.544 um every 2.7 um a net            --          --          not closed
C       A, and the value store 25 sites (1.35 um) east   2.030%      1.495%      clean
D       A with the bump columns 10 um east               1.521% *    1.443% *    (A's)
E       D with M6 0.576 um (M6.W.2, section 4)           1.639%      1.549%      clean
E1      E, and a second M7 strap of each net over the    1.637%      1.451%      clean
        value store, drawn by pdngen macro grids
F       E, and the second M7 straps drawn after pdngen   1.561%      1.512%      clean
======  ===============================================  ==========  ==========  ==========

The figures marked * are the solver's on A's layout (section 2's method);
the others are the sign-off's. F is the released layout; its figures are
those of the clean-checkout run of section 5.

- A: VDD 11.5 mV at ``clkbuf_sram_11`` (113.184, 197.91), in the pin gap
  between RAM 2 and RAM 0; VSS 9.98 mV at ``max_length21261``. Setup at SS
  +5.9 ps and hold at FF +15.1 ps in the flow's own report (func).
- B: global routing found 7% of the die over what detailed routing can
  fill (131% near (86.6, 98.0) um); detailed routing stood at 169 to 271
  markers from its 12th to its 20th iteration and was stopped. Twice the
  M7 straps also double the via stacks from M2, which take the same share
  of M3 to M6.
- C: VDD 14.2 mV at ``clkbuf_sram_7`` (128.574, 198.45). The macros keep
  2.16 um of halo, so each 5.4 um pin gap holds 1.08 um of rows and the
  spine 6.5 um. At R016's place the spine's rows held two VDD straps and
  one VSS strap, and the pin gaps one VSS strap; moved 1.35 um, the spine
  kept one strap of each net, and its clock buffers lost their VDD strap.
  The pin gaps' clock buffers are where A's worst VDD pin lies too.
- D: the bumps are feed points only, so a shift of whole microns moves no
  wire: the M9 straps' offset is the same, and A's layout stands. The
  middle column moves from 130.8 um, over the spine's west half, to
  140.8 um, the centre of the value-store row's current (103 to 181 um).
  On A's layout the solver gave VDD 10.65 mV (1.521%) and VSS 10.10 mV
  (1.443%), against 11.39 and 9.98 mV with centred columns (the solver
  reads about 0.1 mV under the sign-off). Shifts of 5 um west and east and
  of 3 and 6 um north were solved too; none gave both nets as much margin.
- E: the whole ``make signoff`` on a clean checkout of commit afa66b9
  passed every check but the goal: VDD 1.6391% (11.5 mV at
  ``u_values.u_ram_3.u_macro``), VSS 1.5489% (10.8 mV at ``_20457_`` in
  the spine). The value store's macros read 11.47 (RAM 3), 11.27 (RAM 0)
  and 11.19 mV (RAM 1), and the spine's cells up to 10.9 mV. With the
  mesh at the deck's minimum gap and the bumps at their best offset, what
  was left to cut lay between the mesh and the macros: the M7 straps, the
  M6 to M7 cuts and the M6 straps took 1.10, 0.46 and 1.00 mV of R016's
  drop (section 1). B had shown that twice the M7 straps over the whole
  die leave too few M7 tracks. Over the value store the top's signals
  take 5,264 um of M7 in the row's 79 by 28 um, about 15% of its tracks,
  so a second strap of each net there leaves room.
- E1: a pdngen macro grid for each of the five macros, with M7 straps at
  the core's places and 1.35 um east of them. A macro grid with M7 of its
  own takes the core's M7 out of its area, the core's straps that overlap
  a macro's edge too: the VDD strap at 110.7 um in the pin gap between
  RAM 2 and RAM 0, and the VSS strap at 135.0 um on the spine's east edge,
  were lost over the row. RAM 3 fell by 0.50 mV, but RAM 0 rose by 0.19
  and RAM 2 by 0.22 mV, and the worst VDD pin stayed at 11.46 mV.
- F: the second straps are drawn by ``flow/top/pdn.tcl`` after pdngen,
  wholly over the macros and 1.35 um east of each of the core's straps,
  with the vias of the core's straps of the same net to the M8 mesh and to
  the value store's M6 moved across; the core's straps run on. Eighteen
  straps were added. On a trial layout of the same grid (built with four
  threads) the sign-off gave VDD 10.92 mV at ``u_values.u_ram_0.u_macro``
  and VSS 10.58 mV in the spine; the flow's report read setup at SS
  +11.8 ps and hold at FF +15.0 ps, with no router marker; and the
  whole-die DRC stage over the value-store row (``--region``, 8 tiles)
  found no violation.

4. Whole-die DRC
----------------

``make top-drc-die`` (``flow/top/drc_die.py``) runs the flow's KLayout
deck, ``platforms/asap7/drc/asap7.lydrc``, the deck that the sign-off runs
on its sample of windows, over the whole final GDS: 99 tiles of 29.1 by
27.8 um, each run in flat mode on one thread with its input clipped to the
tile and 2 um around it, and each marker counted in the tile that holds
its centre. The SRAMs have no layout in the GDS; their LEF pins are drawn
into a copy for the deck. Rules that the sign-off counts as stock are read
from the installed sign-off and listed with their counts, and markers made
by the kit's macro abstract alone (every part on an SRAM pin of its layer)
are listed apart. Any other marker fails the stage.

============================================  =====================================
Layout                                        Markers that the stage judges
============================================  =====================================
R016, SRAMs empty                             48,556 M4.W.3 on the grid's 96 nm pads
                                              over the SRAMs' supply pins
A, SRAM pins drawn                            140 M6.W.2 (M6 wider than 0.64 um, the
                                              0.864 um straps) in 18 windows; 68
                                              M4.S.2 between fakeram7_128x64's own
                                              pins (since listed as macro pins)
F (this run, make signoff)                    none: 0 violations in all 837 windows
                                              (99 tiles, 4,297 s with 8 jobs);
                                              2,065,326 markers in the sign-off's
                                              21 stock rules; 68 M4.S.2 between
                                              fakeram7_128x64's own pins (macro
                                              pins)
============================================  =====================================

None of A's markers lay in a window that a sampled draw had reached. The
M6 straps over the value store were narrowed to 0.576 um, which is layout
E above; F keeps them. The stage ran as part of the clean-checkout
``make signoff`` of section 5, on its final GDS, and passed::

   PASS  drc_die  0 violations, 2065326 stock markers, 99 of 99 tiles, 0 faults

Its summary, with the count of each rule, is in
``runs/reports/drc-die-top-R018.txt``. Together with the sign-off's own
draw on the same GDS (168 windows, clean), every window of the top has
been through the deck with no violation. The stock markers are those of
the rules that the installed sign-off lists as broken by stock blocks too
(its ``drc_stock_markers``); most lie in the rules ``V2.M3.AUX.2`` to
``V7.M8.AUX.2`` (the last alone 1,252,294), which the sign-off's own draw
counts the same way (491,125 in its 168 windows).

5. Clean-checkout sign-off
--------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout
of commit ebd2af8, with ``build/`` and ``HOME`` empty, in 2 hours 13
minutes, 72 of them in the whole-die DRC stage. Both levels passed, the
lock check among them, and every own check passed
(the whole-die DRC stage, flat timing, the four-state reset check, the
combined drop, BIST from the TAP on the routed netlists, the proofs and
the hand-off check)::

   SIGNOFF PASS fpr_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS fpr: 30 passed; not applicable: frozen, antenna, faults, record

The check lines are in ``runs/reports/fpr_tile-signoff-R018.txt``,
``runs/reports/fpr-signoff-R018.txt`` and
``runs/reports/own-checks-R018.txt``. The goals check judged the project's
``ir_drop_pct`` of at most 1.62% and passed with 1.5606%; the ir check
read VDD 1.5606% (10.9 mV at ``u_values.u_ram_0.u_macro``) and VSS
1.5116% (10.6 mV at ``hold27055`` in the spine). ``runs/signoff.csv``
changed only in the top's cell area, hold slack, power and wire length;
every figure of the tile equals R016's.

An earlier run of the same layout, from commit 5c8f7e6, failed only the
top's rebuilt check: the placement and the clock tree had moved with the
grid, so the committed hand-off SDC of the top and its scan-chain document
no longer equalled the built ones. Commit ebd2af8 renews them from that
build, and the run above starts again from nothing. Its routed DEF equals
that of the earlier run.

6. Figures before and after
---------------------------

=========================================  ==========================  ==========================
Figure                                     R016 (release 1.0.1)        R018 (release 1.1)
=========================================  ==========================  ==========================
Top drop, VDD                              1.798% (12.6 mV at          1.561% (10.9 mV at
                                           ``u_values.u_ram_3``)       ``u_values.u_ram_0``)
Top drop, VSS                              1.602% (11.2 mV at          1.512% (10.6 mV at
                                           ``hold29220``, spine)       ``hold27055``, spine)
Both levels at 1.25 times the load         2.62%                       2.326%
Top setup at SS                            0 ps at the borrowing       0 ps at the borrowing
                                           lockup latches              lockup latches
Flat setup at SS beyond the latches        +13.4 ps                    +30.6 ps
Top hold at FF                             +14.9 ps                    +13.7 ps
Flat hold at FF                            +9.1 ps                     +9.1 ps
Tile setup at SS and hold at FF            +22.6 and +7.6 ps           +22.6 and +7.6 ps
Skew across both levels, SS and FF (flat)  49.9 and 38.6 ps            70.0 and 44.3 ps
Top power at TT, workload run              203.9 mW                    204.5 mW
Top placed cells                           38,206                      38,850
Top wire length                            674,291 um                  693,173 um
Top DRC windows through the deck           168 of 837 a draw, 422      837 of 837 (whole-die
                                           over nine draws             stage), and the default draw
=========================================  ==========================  ==========================

Release 1.1 asked for flat setup of at least +10 ps at SS and flat hold of
at least +6 ps at FF, the tile's +22.6 and +7.6 ps kept, and skew across
the levels under 100 ps. The drop maps of VDD before and after, drawn by
``make ir-picture`` from each run's sign-off solution on one scale of 0 to
13 mV, are ``doc/images/fpr_ir_vdd_R016.png`` (R016) and
``doc/images/fpr_ir_vdd_R018.png`` (this run). After the change the worst
VDD drop lies on RAM 0, west of the spine, and in the spine's cells, at
10.8 to 10.9 mV; the value store's row is still the hottest part of the
die, but no longer over 11.3 mV anywhere.

Every timing bar of the release holds: flat setup +30.6 ps at SS beyond the
borrowing latches (at least +10), flat hold +9.1 ps at FF (at least +6),
the tile's +22.6 and +7.6 ps, and the top's own hold +13.7 ps at FF. The
skew across both levels rose from 49.9 to 70.0 ps at SS (53.4 at TT, 44.3
at FF), 30 ps under the limit of 100 ps: the grid moved the placement, and
the top's clock tree now reaches the tiles' ``clk`` pins between 208.1 and
226.9 ps at SS, against 195.8 to 209.8 ps in R014. The tree was not
balanced again for this release. The combined drop of both levels at 1.25
times the load is 2.326% (``make ir-combined``: tile 0.300% and top 1.561%,
the worse net of each), against 2.62% in R016 and the limit of under 3%.

7. Not checked
--------------

The SRAM timing and power views are typical only, so SRAM paths, power and
drop remain estimates, and the SRAMs' insides are black boxes to both DRC
runs. The trials of sections 1 to 3 ran in scratch sessions that are not in
the repository. Only the static drop was solved; no dynamic drop and no
current density (the kit has no current limits).
