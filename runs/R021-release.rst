=======================================
R021: release run of release 1.2
=======================================

Run R021 is ``signoff run signoff/fpr_tile.toml -j 8 --release`` and then
``signoff run signoff/fpr.toml -j 8 --release``, at commit 333e7f4 (the
record of R020 committed) on the build of run R020, in the clean checkout
with ``HOME`` empty. Both levels passed.

.. code-block:: text

   SIGNOFF PASS fpr_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
   SIGNOFF PASS fpr: 31 passed; not applicable: lock, antenna, faults

The frozen check passed again (11 of 11), and the record check compared the
figures with ``runs/signoff.csv`` and passed. The lock check was not
applicable in the checkout outside the working tree, as in R020; ``signoff
lock`` in the working tree gave LOCK PASS. The full output is excerpted in
``runs/reports/release-R021.txt``.
