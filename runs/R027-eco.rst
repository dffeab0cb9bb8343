==============================================================
R027: release 1.4 ECO through the top's spares, working build
==============================================================

Release 1.4 makes the output order fair and reads IDCODE version 2
(``doc/interface.rst`` sections 5.3 and 7). It is made in metal alone on
release 1.3's routed top, through the spare cells of release 1.3
(``doc/plan.rst`` section 16). This record gives the ECO's layout as the
flow built it in the working build on 25 December, between 08:34 and
11:50, and the checks that were run on it there. It is not the release's
sign-off: the clean-checkout ``make signoff`` and the release run have not
been made.

1. Start
========

``make start-gds THREADS=8`` rebuilt release 1.3's top from the committed
netlist ``eco/release-1.3/fpr.v`` into ``build/fpr_start``, and
``make eco-start`` compared both levels' routed DEFs with run R025's::

   build/fpr_start/final.def  e7c854b8152b4cad5cf1ace123b4c22e0f98ef1c8384e520e202423692bd75ce  OK
   build/fpr_tile/final.def   e95ddb1a51d06ce238fe311918c50b2a7044b769a5383008dfebe32ee3d62d8b  OK

The same comparison passed again after two rebuilds of the start that a
``make`` run with another ``THREADS`` setting had set off (section 6).
Release 1.3 therefore stays buildable from committed files.

2. Logic
========

Synthesis of the new RTL took 5 s. ``eco/spare_map.py cones`` compared it
with the start's routed netlist under 8,192 random patterns, with
``scan_en`` held low and the scan and spare pins left out::

   spare_map: pass 0: 77 failing endpoints
   spare_map: 1 nets or pins to the new logic of _16489_, 3 gates, fixes 1 endpoints
   spare_map: 19 nets or pins to the new logic of _08904_, 0 gates, fixes 71 endpoints
   spare_map: 2 nets or pins to the new logic of _16461_ (negated), 0 gates, fixes 2 endpoints
   spare_map: 1 nets or pins to the new logic of _16262_, 1 gates, fixes 1 endpoints
   spare_map: 1 nets or pins to the new logic of _16265_, 2 gates, fixes 1 endpoints
   spare_map: pass 6: 0 failing endpoints
   spare_map: 25 rewirings, 2 new registers, 11 gates of new logic before mapping, 3 gates left dead

The 71 endpoints of the third pass are the header select of
``host_out_data``, ``packet``, ``status_pending`` and the oscillation
pulse: the 19 load pins on which the start reads ``status_pending`` (or its
complement) for those endpoints now read ``pick_status``. Synthesis mapped
the 11 gates onto the spare kinds for delay (23 cells). The assignment
folded one NAND2 pair into an AOI22, merged a duplicate NAND2, buffered
the two wide outputs through BUFx4 spares and the new flip-flops' outputs
through a BUFx2, and placed 25 spares. The three gates left dead are
``_28144_`` (OA331x1), ``_28147_`` (OA222x2) and ``_28148_`` (INVx1) of the
IDCODE capture, whose outputs are open (``build/fpr/eco/assign.rpt`` lists
their inputs' nets).

====================================  ============  =======================
Figure                                Release 1.3   Release 1.4 (R027)
====================================  ============  =======================
Cells added, removed, moved, resized  --            0, 0, 0, 0
Spares used                           0 of 715      25 (groups 17 to 20,
                                                    27 to 29, 38)
New registers on spare flip-flops     --            ``last_status`` on
                                                    ``spare_g29_dff``,
                                                    ``result_waited`` on
                                                    ``spare_g38_dff``
Nets that the change connects         --            67
Nets routed                           --            67, none beyond
Router markers                        0             0 (one round, 7.2 s)
Scan chains                           64, 356-357   64, 356-358
====================================  ============  =======================

The spares used, with the wire that each adds to the nets that it joins
(``build/fpr/eco/assign.rpt``), are the following: the output unit's logic
in g28, g29 and g38 (1 to 69 um each), the IDCODE bits' logic in g17 to g20
and g27 (37 to 235 um each, on the ``tck`` side). ``spare_g29_dff`` is
clocked from ``clknet_leaf_143_clk`` and ``spare_g38_dff`` from
``clknet_leaf_158_clk``, both leaves of ``clk`` without a gate, and both
are spliced into chains next to a register of ``u_output``.

3. Shapes by layer
==================

``eco/layer_diff.py`` compared the final DEF with the start's. COMPONENTS,
PINS, every other section and every via definition are identical, and the
67 routed nets are the only ones whose wiring changed::

   Layer   Wires +  Wires -  Vias +  Vias -  Landings +  Landings -  In pins +  In pins -  Mask
   M1            0        0                           0           0        142        123  kept
   V1                           142     123                                                changed
   M2          360      223                         564         296          6          5  changed
   V2                           428     178                                                changed
   M3          380      182                         613         246          0          0  changed
   V3                           185      68                                                changed
   M4          195       59                         336          87          0          0  changed
   V4                           151      19                                                changed
   M5          289       32                         285          29          0          0  changed
   V5                           134      10                                                changed
   M6          118       15                         226          25          0          0  changed
   V6                            92      15                                                changed
   M7           52       10                          92          15          0          0  changed
   V7 M8 V8 M9 V9 Pad           0        0        0       0                                kept
   Masks changed                   12: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

A fab would remake those twelve masks: V1, M2 to M7 and V2 to V6. The base
layers and M1, the supply mesh's V7, M8, V8 and M9, and V9 and the pads
stay.

4. Timing
=========

The following table gives the ECO's finish report (functional mode,
extracted wires) against the start's, which is R025's layout.

======  =================  =================  ===============  ===============
Corner  Setup, start (ps)  Setup, R027 (ps)   Hold, start (ps) Hold, R027 (ps)
======  =================  =================  ===============  ===============
SS      +14.7              +14.2              28.3             28.2
TT      +161.2             +161.3             24.2             24.2
FF      +218.9             +218.9             15.2             15.2
======  =================  =================  ===============  ===============

The worst setup at SS runs from ``host_out_ready`` through the start's
``advance`` term and the spare logic of ``status_pending``. Plan section
16.3 gives the steps that took the first layout's -407 ps (and -587 ps
with the late copy of the waiting result) to +14.2 ps. The sign-off's
``slack`` check (section 5) read setup 0 at the borrowing latches in every
mode and corner and hold +14.0 ps at FF. Flat timing across both levels
(``make flat-timing``) passed in every mode and corner.

=========================================  ===============  ===============
Flat timing, both levels                   R025             R027
=========================================  ===============  ===============
Setup at SS beyond the borrowing latches   +27.1 ps         +26.6 ps
Hold at FF, every mode                     +8.9 ps          +8.9 ps
Skew across the levels, SS / TT / FF       70.4 / 58.8 /    70.0 / 58.5 /
                                           51.9 ps          51.6 ps
=========================================  ===============  ===============


5. Checks run
=============

In the working build, at commit 3ed1711 and then 98468a6 (which changes
only the finish's dont-touch flags, plan and integration notes):

* ``signoff run signoff/fpr.toml --only equiv,rtl,frozen,rebuilt,slack,electrical,clocks -j 4``:
  all 7 passed. ``frozen`` passed 11 of 11 items, ``base_layers`` among
  them, with the two spare flip-flops as the clock tree's allowed changes.
  ``clocks`` 32 of 32. ``equiv`` compares the changed netlist with the
  new RTL's netlist, ``rtl`` with the RTL.
* ``signoff run signoff/fpr.toml --only lock,design,bench -j 4`` on the
  final RTL: 16 of 16 bench runs passed.
* ``make top-scan-sim``: ``scan_shift: PASS, 64 chains of 356 to 358
  flip-flops, 16458 bits checked``.
* ``make top-check-final``: every item passed, ``scan_chains`` 64 chains
  of 356 to 358 (spread 0.56%), SLVT 0.0%.
* ``make spares-check`` with the use list: every item of both levels
  passed, ``used_as_listed`` 25 listed spares with 78 pins on their listed
  nets. The first run failed ``fixed`` on all 825 spares of the top, since
  the finish read the routed DEF, which carries no dont-touch flag; the
  finish now sets it again on the spares and their tie nets.
* ``make eco-map-fails``: both failing cases fail as they must.
* The bench's status-starvation case fails on release 1.3's RTL
  (``tb/README.rst`` section 8.1).

* ``signoff run signoff/fpr.toml -j 8 --out build/signoff/fpr``, 11:44 to
  12:54: 30 checks passed, ``levels`` and ``record`` failed, ``antenna``
  and ``faults`` not applicable. ``drc`` passed on its draw (0
  violations), and so did ``frozen`` (cells added, removed, resized and
  moved 0, nets rerouted 67), ``equiv``, ``rtl``, ``gatesim``, ``slack``,
  ``electrical``, ``clocks``, ``ir``, ``goals``, ``bench``,
  ``coverage`` (99.8% of lines, 99.6% of branches) and ``mutants`` (28 of
  30, 16 of 20 of the control logic). The two failures come from the
  working build, not the layout:

  - ``levels``: "fpr_tile: no run of its own has judged this GDS". The
    tile's own sign-off was not run in this build, whose tile is R025's
    byte for byte; a clean ``make signoff`` runs it first.
  - ``record``: "excepted_endpoints: 5332, recorded as 5328" (the two
    spare flip-flops' scan and data ends) and "power_mw: 124.35, recorded
    as 203.49". Without the tile's own run the top's power leaves out the
    eight tiles' 79 mW, and its drop (1.48%) is low for the same reason.
    The recorded figures are release 1.3's, which ``--record`` renews.

* ``make flat-timing``: every mode and corner passed (section 4).
* ``make xcheck``: RTL and netlist, control outputs 0 in reset and known
  for 200 cycles after it.
* ``make netlist-bist``: BIST from the TAP on the RTL and on the routed
  netlists, 11 of 11 macros pass and 11 planted faults caught.
* ``make bist-timing``: RTL and routed netlists pass; the bench reads the
  IDCODE after reset and expects 32'h2FB1_0001.
* ``make top-oscillation-test``: PASS.
* ``make mutant-proofs``, ``make tile-gate-proof``: every proof passed.
* ``make ir-combined``: 2.239% at 1.25 times the load (limit under 3%),
  with the top's drop read without the tiles' power (above).
* ``make handoff-check``: both spare lists equal their databases.

The whole-die DRC stage (``flow/top/drc_die.py``, 6 jobs) was started at
11:47 on this build's GDS, at low priority beside the sign-off and CI, and
a second copy on the northern 36 tiles (``--region 0,196,262.548,306.72``)
at 13:13. Both were stopped at 13:50, when the first had run tiles 0 to 60
and the second 14 of its 36. The stage sorts the markers into the
sign-off's stock rules, macro pins and violations only after its last
tile, so these runs gave no verdict (section 7).

6. What went wrong
==================

Two ``make`` calls with ``THREADS=4`` and one with ``THREADS=6`` reran the
tile's ECO stage, whose stamp holds the thread count, and one of them the
start's layout stages after it. Each was stopped or undone by a call with
``THREADS=8``, after which both routed DEFs again equalled R025's
(section 1). Only the working build was touched.

7. Not run
==========

* ``make signoff`` on a clean checkout, and ``signoff run ... --release``.
* The whole-die DRC stage over all 99 tiles of the top's GDS.
* The tile's own sign-off in this build (R025's stands for its layout).
* A proof that the hand edit leaving ``last_status`` unreset is masked. The
  edit passes the bench since ``result_waited`` was added (``tb/README.rst``
  section 8 gives the argument).
