.. ======================================================================
..  R011-top-ir.rst
..  Bump array and value store spine placed for the drop
.. ======================================================================

R011 Top drop at the value store
================================

The top's share of the static drop is 1.8% (12.6 mV) at the power
workload, the tile's 0.5%, and both together must stay under 3% at 1.25
times the load. R008 left the top at 2.176% on VDD. A repeat on the same
layout gave 2.10% on VDD and 1.33% on VSS (``signoff run signoff/fpr.toml
--only ir -j 4 --out build/signoff/power_ir_before``), the difference coming
from the power run.

1. Current map
--------------

The power report (``power/instances.tsv``, summed in 10 um squares)
puts the heaviest current in the value store. Its four macros draw 6.3 to
6.4 mW each by their Liberty view and 5 mW each by the SRAM estimate, about
46 mW in 55 by 28 um, against 124 mW for the whole top outside the tiles.
The six program store macros follow with 8.2 mW each, spread over the
width of the die. The drop map of the solver (``ir/VDD.voltage.csv``) had
10 to 15 mV over the value store and its spine, and under 5 mV 30 um away.

2. Bump array
-------------

The bump array had its rows centred on the die, which put a VSS bump at
(130.8, 175.9) um, over the value store. Only the feed points depend on the
rows and on which net takes which site, because the M9 straps run the die's
whole height and each bump's straps of both nets are there at every site.
So these trials needed no new layout. Each was judged by the ir check with
the feed points written for it.

=====================================================  ======  ======
Array (rows, net on the south-west site)               VDD     VSS
=====================================================  ======  ======
Centred rows, VDD (R008 layout)                        2.10%   1.33%
Rows from the south edge (158 and 208 um), VDD         1.93%   1.98%
Rows from the south edge, VSS                          1.78%   1.86%
As the last two, columns 22 um west, VDD               1.88%   1.94%
As the last two, columns 22 um west, VSS               1.82%   1.91%
=====================================================  ======  ======

Rows from the south edge put the value store between two rows, and with
VSS on the south-west site a VDD bump stands south of it and a VSS bump
north of it, 25 um from its centre. Moving the columns, so that the value
store lies between two columns too, did worse, because the spine, which
held the worst cells, then lay 22 to 28 um from the nearest column.

3. Spine of the value store
---------------------------

With the new array the worst cells on both nets were the row ends of the
value store's spine: VSS 13.0 mV at (133.8, 173.9) um and VDD 12.5 mV at
(128.0, 194.1) um. The spine's rows ran from 127.6 to 134.1 um, and the M7
straps (5.4 um pitch for each net) put only one strap of each net on them,
at 132.3 (VDD) and 129.6 um (VSS), so each row end drew its current 4.5 um
along the M2 rails. No grid was added. The value store and the spine were
moved 20 sites (1.08 um) west, so that the rows (126.5 to 133.0 um) hold
VDD straps at 126.9 and 132.3 um and the VSS strap at 129.6 um.

Moving the M7 straps instead (offset 3.8 um in place of 2.7 um) did the
same for the spine, but put a fifth strap into the channel of the test
port's M7 pins, and the router left a V4 spacing marker between scan_in[53]
and scan_out[48] at (133.42, 0.08) um that three reroutes did not remove.

4. Results
----------

The final layout was built with ``make top-gds top-bumps THREADS=4`` and
judged with ``signoff run signoff/fpr.toml --only ir -j 4 --out
build/signoff/power_ir``::

   PASS  drop/VDD  1.6447 % (at most 1.8), 11.5 mV at u_values.u_ram_3.u_macro (153.112, 182.4)
   PASS  drop/VSS  1.6513 % (at most 1.8), 11.6 mV at clkbuf_10_0__f_clk (127.062, 186.3)

The following table gives the figures before and after.

==========================  ==============  ==============  ===========
Figure                      R008            This run        Limit
==========================  ==============  ==============  ===========
Top drop, VDD               2.176%          1.645%          1.8%
Top drop, VSS               1.40%           1.651%          1.8%
Tile drop                   0.359%          0.359%          0.5%
Both levels at 1.25 times   3.17%           2.513%          under 3%
Setup slack, top            0 ps (latch)    0 ps (latch)    0 ps
Hold slack, top             +10.5 ps        +12.3 ps        0 ps
Die area                    78,992 um2      78,992 um2      80,600 um2
==========================  ==============  ==============  ===========

The tile's figure comes from ``make tile-feed-points`` and ``signoff run
signoff/fpr_tile.toml --only ir -j 4 --out build/signoff/power_tile_ir``.
The top's M7 straps did not move, so the tile's feed points are those of
R008. The combined figure is ``python3 scripts/ir_combined.py
build/signoff/power_tile_ir/report.json build/signoff/power_ir/report.json``
(``make ir-combined`` reads the default sign-off folders). The timing
figures are from ``signoff run signoff/fpr.toml --only
slack,electrical,routing -j 4 --out build/signoff/power_timing``, in which
slack and routing passed and electrical failed (section 5). ``make
top-check`` passed every item.

5. Final layout
---------------

The trial layout above carried the top-side keep-outs of R010, which were
later replaced by the tile's own abstract (R009), with the strip under the
program row widened by 4.32 um. That shifts the band and the value store
4.32 um north, still between the bump rows at 158 and 208 um. On the layout
of commit b8542bc, ``signoff run signoff/fpr.toml --only
lvs,routing,slack,electrical,ir -j 6 --out build/signoff/int_top`` gave::

   PASS  drop/VDD  1.7031 % (at most 1.8), 11.9 mV at u_values.u_ram_3.u_macro (153.112, 186.72)
   PASS  drop/VSS  1.5523 % (at most 1.8), 10.9 mV at hold29220 (126.819, 187.92)

The whole sign-off of that layout, with the combined drop, is R014.

6. Not checked
--------------

The SRAM figures rest on the 5 mW estimate and a typical-only model, so
every drop here is an estimate. Only the static drop was solved, and no
dynamic drop or current density was checked, since the kit gives no
current limits.
