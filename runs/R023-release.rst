=======================================
R023: release run of release 1.3
=======================================

Run R023 is ``signoff run signoff/fpr_tile.toml -j 8 --release`` and then
``signoff run signoff/fpr.toml -j 6 --release``, at commit 4318b43 (the
record of R022 committed) on the build of run R022, in the clean checkout
with ``HOME`` empty. Each wrote into its own folder
(``build/release/fpr_tile`` and ``build/release/fpr``), so that the
sign-off folders of R022, whose parasitics and drop the own checks read,
stayed as they were; the two ran while R022's own checks were still
running. Both levels passed.

.. code-block:: text

   SIGNOFF PASS fpr_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
   SIGNOFF PASS fpr: 30 passed; not applicable: lock, frozen, antenna, faults

The record check compared the figures of each level with
``runs/signoff.csv`` and passed (17 items at the tile, 20 at the top), and
the goals check passed at the top (4 of 4; the project's drop of 1.62% is
one of its goals). The tile's run took from 23:41 to 23:53 on 24 December
and the top's from 23:58 to 01:00 (3,721 s), on seven cores beside R022's
whole-die DRC. The lock check was not applicable in the checkout outside
the working tree, as in R022; ``signoff lock`` in the working tree gave
LOCK PASS. The full output, without its notes, is excerpted in
``runs/reports/release-R023.txt``.
