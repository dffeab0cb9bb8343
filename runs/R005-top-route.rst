.. ======================================================================
..  R005-top-route.rst
..  Top scan, clock tree, routing and GDS merge
.. ======================================================================

R005 Top routing
================

The top went from placement through the scan swap and stitch, the clock
tree, global and detailed routing, fill and the GDS merge with the tile
(commit 5dde2b3, ``make top-gds THREADS=6``, about 2.5 minutes).

The first detailed route stopped on 3,562 macro pins without an access
point, because the macros sat off the M4 and M5 track grid. Macro rows now
start on a 2.16 um grid, and each tile column steps back until its pins land
on tracks, which narrows the channels to 11.88, 11.664 and 11.88 um. The next
route stalled at 8,827 markers at the mouths of the west and east channels,
where program RAMs 1 and 4 had their pin edges. Turning them (R0 and MY) put
their bodies, not their pins, over the channel mouths, and the route closed.

=====================  =============  ============  =======================
Stage (func)           Setup at SS    Hold at FF    Skew across levels, SS
=====================  =============  ============  =======================
After the clock tree   +12.9 ps       +10.0 ps      26.8 ps
Global route           +36.3 ps       +8.3 ps       30.2 ps
Routed, extracted      +54.4 ps       +15.0 ps      31.3 ps
=====================  =============  ============  =======================

Global routing left no gcell edge over capacity, and the router no marker.
The 64 chains hold 356 or 357 flip-flops each (0.28% spread) with 128
lockup latches beside the tile pins, and the shift simulation passed on all
64 chains of the routed netlist. Top register insertion is 433.2 ps at SS,
and the tiles' clock pins are reached at 205 to 215 ps, so that tile
registers land 2.5 to 12 ps after the top's mean.
