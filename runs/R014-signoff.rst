.. ======================================================================
..  R014-signoff.rst
..  Whole sign-off of both levels from a clean checkout
.. ======================================================================

R014 Sign-off of both levels
============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout
of commit b8542bc, with an empty ``build/`` and an empty home folder. It
synthesized and laid out both levels, ran the ECO stage and finish, wrote
the hand-off views, ran the sign-off command on each level and then the
project's own checks. The call ended with exit 0 after about 55 minutes.
Both levels gave **SIGNOFF PASS**::

   SIGNOFF PASS fpr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS fpr: 29 passed; not applicable: lock, frozen, antenna, faults, record

Excerpts are in ``runs/reports/fpr_tile-signoff-R014.txt``,
``runs/reports/fpr-signoff-R014.txt`` and
``runs/reports/own-checks-R014.txt``, and the figures in
``runs/signoff.csv``. The lock check has nothing to compare in a checkout
outside the project's working folder, so it reads N/A there. It was run in
the working folder on the same commit (``--only lock``) and passed at both
levels.

1. Changes since R008
---------------------

The layouts differ from R008 in the tile abstract and pin room (R009), the
top's DRC fixes (R010), the bump rows and value-store spine (R011), the
ECO stage (R012), the BIST ownership held in the ``mbist`` mode's
constraints, and the hand-off views and documents that sign-off now holds
equal to the committed copies (15 items at the top, 10 at the tile). The
RTL is unchanged since commit 99df11f.

The ECO stage found no violation at either level and passed both routed
databases through unchanged. The layouts of this run are byte-equal to
those built in the working folder from the same commit (``final.def`` of
both levels), so the committed hand-off files, written there, matched.

2. Results
----------

The figures of both levels are listed below.

=============================  ====================  ====================
Figure                         Tile                  Top
=============================  ====================  ====================
Verdict                        PASS, 27 checks       PASS, 29 checks
Setup slack at SS              +22.6 ps              0 ps at borrowing
                                                     latches
Hold slack at FF               +7.6 ps               +14.9 ps
Static drop VDD / VSS          0.269% / 0.300%       1.798% / 1.602%
Power at TT (estimate)         10.01 mW              203.9 mW
Die                            5,087.6 um2           80,122 um2
Placed cells                   18,585                38,206
Utilization                    52.05% floorplan,     --
                               57.5% routed
Wire length                    140,640 um            674,291 um
DRC markers (default draw)     0                     0
LVS shorts and opens           0                     0
=============================  ====================  ====================

The project's own checks on the same layouts all passed. Flat timing of
both netlists with their parasitics passed in every mode and corner, with
setup +13.4 ps at SS beyond the borrowing latches, hold +9.1 ps at FF and a
clock skew across both levels of 49.9 ps at SS and 38.6 ps at FF against
100 ps. The four-state reset check passed on the RTL and the routed
netlists. The combined drop is 2.62% at 1.25 times the load against under
3%. BIST from the TAP on the routed netlists passed, with all eleven
planted faults caught at their macro and address (R013). The scan shift
simulation passed on all 64 chains (16,416 bits), and the floorplan and
scan checks of both levels passed.

The top's VDD drop is 1.798% against 1.8%, which leaves 0.002 points. The
same layout read 1.703% in a run with ``--only ir``, whose activity is not
the bench's power workload, so only the whole run's figure counts. A change
of the SRAM power estimate or the workload can take it over the limit.

3. Windows of the sampled DRC
-----------------------------

The deck checks a sample of windows in each draw, 36 of the tile's 66 and
168 of the top's 837, and the draw follows the layout. Further draws were
run on the layouts of this run, built in the working folder, with
``signoff run ... --only drc --seed N``, and ``scripts/drc_windows.py``
counted the windows that the draws checked together. Every draw passed,
with no marker.

=======  ======================  ================  ================
Level    Draws                   Windows checked   Never checked
=======  ======================  ================  ================
Tile     default, seeds 1 to 8   65 of 66          1
Top      default, seeds 1 to 6   389 of 837        448
=======  ======================  ================  ================

The tile's window (5, 0), at (42.03, 0.00) to (50.44, 9.17) um, was in no
draw. The top's draws added 61, 42, 42, 34, 28 and 14 new windows in turn,
so further seeds would take many more runs of about 25 minutes each to reach
every window. They favour the band: of the 297 windows in rows 10 to 20,
which span the band, 74 were never checked, against 374 of the 540 over
the tiles. The tile's own metal in those windows is the layout that the
tile's draws cover. The top's M7 straps and vias, the M8 and M9 mesh and
the top's signal wires over the tiles are not checked there. The count
stands as the project row ``drc_windows`` in ``signoff/pending``.

4. Not checked
--------------

The SRAM timing and power views are typical only, so SRAM paths, power and
drop are estimates. The DRC deck did not check every window of either level
(section 3). LVS traces metal and vias to the cells' pins and extracts no
device, and the SRAMs are checked as their LEF pins.

The mutant check passed at both levels above the specification's bars, but
mutants survive. The tile's bench catches 29 of 30 and 20 of 20 control
mutants. The survivor inverts the clock at the ``CLK`` pin of one of a
bank's clock gates. The top's benches catch 28 of 30 and 16 of 20. Its
survivors are listed below, and no bench run yet shows them.

=======  ============================  ==============================================
Mutant   Place                         Change
=======  ============================  ==============================================
15       ``fpr_value_store.sv:64``     bit 0 of ``boundary_word`` stuck at 0
17       ``fpr_sync.sv:31``            the BIST start synchronizer's reset held off
90       ``fpr_program_store.sv:313``  ``west_cfg_valid`` reset to 1
92       ``fpr.sv:43``                 ``tile_reset_n_q[0]`` stuck at 1
95       ``fpr_mbist.sv:110``          the BIST drain counter's reset held off
108      ``fpr_mbist.sv:151``          bit 1 of the march element inverted at start
=======  ============================  ==============================================
