=======================================
R026: release run of release 1.3
=======================================

Run R026 is ``signoff run signoff/fpr_tile.toml -j 7 --release`` and then
``signoff run signoff/fpr.toml -j 6 --release``, at commit dedabb8 (the
sign-off figures of R025 committed) on the build of run R025, in a clean
checkout with ``HOME`` empty. Each wrote into its own folder
(``build/release/fpr_tile`` and ``build/release/fpr``), so that the
sign-off folders of R025, whose parasitics and drop the own checks read,
stayed as they were; the two ran while R025's whole-die DRC stage was
running. Both levels passed.

.. code-block:: text

   SIGNOFF PASS fpr_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
   SIGNOFF PASS fpr: 30 passed; not applicable: lock, frozen, antenna, faults

The record check compared the figures of each level with
``runs/signoff.csv`` and passed (17 items at the tile, 20 at the top), and
the goals check passed at both levels (2 of 2 at the tile, 4 of 4 at the
top; the project's drop of 1.62% is one of the top's goals). The tile's
run took from 04:48 to 04:59 on 25 December and the top's from 04:59 to
05:56, on seven and six cores beside R025's whole-die DRC. The lock check
was not applicable in the checkout outside the working tree, as in R025;
``signoff lock`` in the working tree gave LOCK PASS. The output, without
its notes, is excerpted in ``runs/reports/release-R026.txt``.
