.. ======================================================================
..  R012-eco.rst
..  ECO stage between routing and finish on both levels
.. ======================================================================

R012 ECO stage
==============

Each level now has an ECO stage between detailed routing and finish
(``flow/tile/eco.tcl``, ``flow/top/eco.tcl``, with the shared procedures in
``flow/common/eco.tcl``). It reads ``5_route.odb``, extracts the routed
wires and times every mode at SS, TT and FF in one session, with a scene for
each mode and corner (the tile's func, shift and capture, and the top's
func, shift, capture and mbist, each from its own SDC). It also counts slew,
capacitance and fanout violations and runs the router's check. A clean layout
is copied to ``5_eco.odb`` byte for byte. Otherwise the stage repairs with
``repair_design`` where a limit is broken, ``repair_timing -setup`` restricted
to sizing, threshold swaps and buffering, and ``repair_timing -hold`` on the
endpoints that miss. The clock tree is marked dont_touch for the repair.
Cells that did not change are locked while the new and resized ones are
legalized. The wires of every net whose pins changed, and of every net at a
router marker, are destroyed and routed again inside an incremental global
route. The stage then extracts and times every scene again and writes
``reports/eco.rpt``, which gives the findings before, each cell resized,
inserted or reconnected, each net rerouted, and the findings after. Finish
reads ``5_eco.odb``.

The tiles and SRAMs are blocks at the top, so no repair can size them, and
the tile's own cells are not in the top's database.

Routed layouts of the flow
--------------------------

``make tile-finish THREADS=4`` and ``make top-finish THREADS=4`` ran the
stage on the current routed layouts of both levels. Neither had a violation,
so both databases passed unchanged. The tile's ``final.odb``, ``final.def``,
``final.v``, ``final.gds`` and ``final.spef`` and the top's ``final.odb``,
``final.def``, ``final.v``, ``final.spef`` and ``top_only.gds`` were
byte-identical to the files before the stage was added. The stage took 7 s
on the tile and 29 s on the top. These lines are from the top's report::

   mode     corner   setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
   func     SS            37.0        0.0        0       21.1        0.0        0
   shift    SS          2003.2        0.0        0       21.1        0.0        0
   mbist    FF           221.8        0.0        0       15.0        0.0        0
   violations in all        0
   No violation: nothing changed, build/fpr/5_eco.odb is a copy of build/fpr/5_route.odb.

The top's worst setup figure leaves out endpoints with a slack of exactly 0,
because the entry lockup latches borrow time and end there. A latch that
misses would still be counted. ``signoff run ... --only
slack,electrical,routing -j 4`` then passed on the output of both levels.
Sign-off read hold at FF 0.5 ps worse than the stage on the tile (+9.2
against +9.7 ps) and 4.5 ps worse on the top (+10.5 against +15.0 ps), and
tile setup at SS 2.9 ps better (+19.3 against +16.4 ps).

Damaged copies
--------------

Because both layouts were already closed, ``tests/cases/eco_damage.tcl``
makes a damaged routed copy of each level (``make tile-eco-case`` and
``make top-eco-case``). It gives every driver on the 40 worst functional
setup paths at SS the narrowest cell of its kind and removes the first 60
hold buffers by name. The nets of the changed cells are then routed again,
so the copy has no open and misses on timing alone. It narrowed 42 drivers
on the tile and 196 on the top. The make targets fail unless the stage finds
violations and leaves none.

On the tile the stage found setup misses at SS in func and capture and hold
misses in every mode and corner, 329 failing endpoint checks summed over the
nine scenes. It resized 25 cells, inserted 54 hold buffers and rerouted 131
nets in 10 s.

On the top it found 14 setup misses at SS in each of func, capture and mbist
and one hold miss at FF (a value store write data pin). It resized 176
cells, inserted 29 buffers, 8 of them for hold, and rerouted 266 nets in
58 s. No clock tree cell changed, and the router left no marker on either.
Finish ran on each repaired copy, and the same sign-off checks were run on
its output with a scratch copy of the level's configuration that names the
copy's DEF and GDS.

The table below gives the worst slack of each case as the stage read it and
as the sign-off command read it after finish. The top's sign-off setup
figure is that of the borrowing latches, as on the flow's own layout.

=====================  ================  ================  ===============  ===============
Figure                 Tile, damaged     Tile, repaired    Top, damaged     Top, repaired
=====================  ================  ================  ===============  ===============
Setup WNS at SS        -58.1 ps          +5.1 ps           -92.8 ps         +9.1 ps
Setup TNS at SS        -676.1 ps         0                 -557.9 ps        0
Hold WNS at FF         -21.7 ps          +6.4 ps           -1.0 ps          +8.3 ps
Failing checks         329               0                 46               0
Router markers         0                 0                 0                0
Sign-off setup         not run           +10.0 ps          not run          0 ps (latch)
Sign-off hold          not run           +4.4 ps           not run          +4.4 ps
Sign-off checks        not run           3 of 3 passed     not run          3 of 3 passed
=====================  ================  ================  ===============  ===============

The first version of the stage ran hold repair without
``-hold_missed_only``. The repair then padded endpoints that met the margin
as well, back to about the routing stage's figures. With a margin of 8 ps it
put 626 hold buffers into the damaged top for nine endpoints under the
margin, most of them on scan inputs that met hold by more than 8 ps. With the option only the endpoints under the margin are
repaired. The top's hold margin is 8 ps, not the 15 ps of the routing
stage, because unchanged nets keep their extracted wires in this session.

Repeated runs at THREADS=4 gave byte-identical ``5_eco.odb`` files and
reports on both damaged copies. THREADS is hashed into the stage's stamp at
both levels.

Not checked
-----------

In every case the modes shared their worst paths, apart from shift setup, so
no run shows a miss that only one mode has being repaired. The damaged
copies were judged by slack, electrical and routing only. Their antenna,
DRC, LVS, drop and equivalence were not run, and neither was the flat timing
across both levels. The stage was not run inside a whole ``make signoff``.
