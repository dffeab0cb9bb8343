.. ======================================================================
..  R017-release.rst
..  Release run of both levels for release 1.0.1
.. ======================================================================

R017 Release 1.0.1
==================

After R016, the clean checkout was moved to commit 6841120, which adds the
proofs of mutants 17 and 108 to commit be99d3a and changes no RTL, bench,
constraint or flow file. On its build, with ``HOME`` empty, ``make
mutant-proofs mutant-proofs-fails tile-gate-proof tile-gate-proof-fails``
passed: the seven proofs and the tile's cover task gave PASS, and the ten
variants that must fail gave FAIL. Then ``signoff run signoff/fpr_tile.toml
--release -j 8`` and ``signoff run signoff/fpr.toml --release -j 8`` ran,
one after the other. The release bars admit no open item, and the record
check compares the figures with ``runs/signoff.csv`` as R016 wrote it. Both
levels passed::

   SIGNOFF PASS fpr_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
   SIGNOFF PASS fpr: 30 passed; not applicable: lock, frozen, antenna, faults

The check lines of both runs are in ``runs/reports/release-R017.txt``. The
tile took 8 minutes and the top 30, while further DRC draws of the top ran
beside them. Every figure equals R016's, and ``record`` passed with 17 items
at the tile and 20 at the top. As in R016, the lock check had no locked copy
to compare in that checkout and read N/A.

At commit 6841120 ``signoff/pending`` held one row, with the project's own
key ``drc_windows``, for the DRC windows that no draw had checked, as R014
left it. It names no check of the sign-off command, and both release runs
passed with it in place. The row now counts the draws of R016, section 5.
