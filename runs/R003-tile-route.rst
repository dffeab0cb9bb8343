.. ======================================================================
..  R003-tile-route.rst
..  Tile clock tree, routing and finish
.. ======================================================================

R003 Tile routing
=================

The tile went from R001's placement through the clock tree, hold and setup
repair, routing on M2 to M6, fill and GDS (commit 4d5c9cd, 6 threads, about
40 s for all stages).

With one clock gate for each 128 bank registers, the gate was clocked 145 ps
before its registers and the path from ``tile_index`` to the gate's enable
missed setup. The tree builder was allowed to copy the gates (22 in all), and
the ``DC`` gate sizes, which want about 80 ps of enable setup at SS against
45 ps for the others, were barred. About 1,300 hold buffers went onto the SI
pins and the input ports.

=========  ==========  ======  ====================
Corner     Insertion   Skew    Setup / hold WNS
=========  ==========  ======  ====================
SS         231.0 ps    11.7    +16.4 / +24.8 ps
TT         161.8 ps    7.6     +116.1 / +17.4 ps
FF         123.0 ps    7.4     +173.3 / +9.7 ps
=========  ==========  ======  ====================

The router left no violation and no wiring fault. The top balances its tree
against the insertion delays above.
