=======================================
R029: release run of release 1.4
=======================================

Run R029 is ``signoff run signoff/fpr_tile.toml -j 4 --release`` and then
``signoff run signoff/fpr.toml -j 6 --release``, at commit 607080d (the
sign-off figures of R028 committed) on the build of run R028, in a clean
checkout with ``HOME`` empty. Each wrote into its own folder
(``build/signoff/fpr_tile_release`` and ``build/signoff/fpr_release``), so
that the sign-off folders of R028, whose parasitics and drop the own checks
read, stayed as they were; the two ran while R028's whole-die DRC stage was
running. Both levels passed.

.. code-block:: text

   SIGNOFF PASS fpr_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
   SIGNOFF PASS fpr: 31 passed; not applicable: lock, antenna, faults

The top's run judged ``frozen`` against release 1.3's routed DEF, rebuilt
in the same build (11 of 11 items: base layers, ports, pins, pin order,
outline, clock tree and the layers M8, M9, V7 and V8 unchanged, with the two
spare flip-flops as the only names in its except list). The record check
compared each level's figures with ``runs/signoff.csv`` and passed (17 items
at the tile, 20 at the top), and the goals check passed at both levels (2 of
2 at the tile, 4 of 4 at the top, the project's drop of 1.62% among them).
The tile's run took 10 minutes and the top's 39, on four and six cores
beside R028's whole-die DRC. The lock check was not applicable in the
checkout outside the working tree, as in R028; ``signoff lock`` in the
working tree gave LOCK PASS. The output, without its notes, is excerpted in
``runs/reports/release-R029.txt``.
