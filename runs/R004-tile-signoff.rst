.. ======================================================================
..  R004-tile-signoff.rst
..  Whole sign-off of the tile
.. ======================================================================

R004 Tile sign-off
==================

The first whole run on R003's layout (``signoff run signoff/fpr_tile.toml
-j 6``, 6 min 44 s) failed two checks.

::

   FAIL  sdc  20 of 29 items passed
     fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
     fail driver/func: clk, scan_in[0] ... no [[timing.port]] gives its driver
   ERROR record  runs/signoff.csv has no row for fpr_tile

The port table of the configuration gave the scan ports a budget only in
shift, and no driver for ``clk``. Entries for both were added, with the
budgets the SDC already had. The run was then repeated with ``--record``
(6 min 53 s) and ended ``SIGNOFF PASS fpr_tile: 26 passed``. The excerpt is in
``runs/reports/fpr_tile-signoff-R004.txt``.

=======================  ============  ============
Figure                   First run     With record
=======================  ============  ============
Checks failed            2             0
Setup slack              +19.3 ps      +19.3 ps
Hold slack               +9.2 ps       +9.2 ps
IR drop, VDD             0.463%        0.463%
Power (indices run)      9.89 mW       9.89 mW
=======================  ============  ============

The mutant check passed with three survivors (a lost reset on
``load_valid``, an inverted bank gate clock, and one window bit stuck in one
lane's select), which need better tests. The IR margin is small. The power
comes from the tile bench's indices run, which presents a window in 94% of
cycles, so it is slightly below the specification's workload.
