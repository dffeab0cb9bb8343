.. ======================================================================
..  R007-top-grid.rst
..  Three grids of the top against its share of the drop
.. ======================================================================

R007 Top power grid
===================

The top's share of the static drop is 1.8% of the 0.7 V supply at the power
workload, 12.6 mV, with each SRAM counted at 5 mW. Three grids were tried,
each judged with ``signoff run signoff/fpr.toml --only power,ir`` (201 mW).

==========================================================  =========  =========
Grid                                                        VDD        VSS
==========================================================  =========  =========
1. M7 every 10.8 um, M8/M9 1.6 um every 10 um (R006)        6.91%      22.89%
2. M7 every 5.4 um, SRAM grid doubled, M8/M9 1.44 um        2.79%      1.77%
   every 5 um, five feed points on each strap under a bump
3. As 2, M8/M9 0.44 um every 1.0 um (88% cover)             2.11%      1.40%
==========================================================  =========  =========

In the first grid two value-store register files had no VSS strap over them,
and each one's 16 mA went through a single M6 strap, which gave 160 mV. The
denser M7 pitch put straps of both nets over every macro. Solver runs with
one layer's resistance cut tenfold at a time (from 19.6 mV on grid 2: M9 9.7,
M8 10.7, M7 12.9, vias 17.9 mV) showed that most of the rest lies in M8 and
M9 between the value store and the nearest VDD bumps, 32 to 68 um away,
because a VSS bump sits at the band's centre. The third grid is close to the
densest mesh that the technology LEF allows.

The VDD target is not met after three grids. The best figure is 2.11%
(14.8 mV at 127.9, 173.1 um). What limits it is the value store's place
under a VSS bump. A larger VDD share of the M8/M9 straps over the band, or a
value store split between a VDD and a VSS bump, are the next steps.

The same runs closed the routing check. The tile's abstract had merged its
edge pins into one M4 obstruction, and the top's wire ends broke the
end-of-line keep-out against it (114 markers on M4, 194 on M5). The abstract
now shows the tile's real shapes near each pin, and ``--only routing`` found
no marker. Because the abstract leaves each pin's own metal within 0.15 um of
the pin out, a top wire of another net could cross it unseen by the routing
check. The merged GDS is held to the DRC deck, which samples windows, so
this is listed as a weakness.
