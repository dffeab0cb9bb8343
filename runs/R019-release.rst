.. ======================================================================
..  R019-release.rst
..  Release run of both levels for release 1.1
.. ======================================================================

R019 Release 1.1
================

After R018, the clean checkout of R018 was moved to commit 480a823, which
adds to commit ebd2af8 the renewed ``runs/signoff.csv``, the check lines
of R018's sign-off runs and the whole-die DRC stage's summary under
``runs/reports``, and the stage's result in the row ``drc_windows`` of
``signoff/pending``. It changes no RTL, bench, constraint or flow file. On
R018's build, with ``HOME`` empty, ``signoff run signoff/fpr_tile.toml
--release -j 4`` and ``signoff run signoff/fpr.toml --release -j 6`` ran
side by side, each with an output folder of its own. The release bars
admit no open item, and the record check compares the figures with
``runs/signoff.csv`` as R018 wrote it. Both levels passed::

   SIGNOFF PASS fpr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS fpr: 31 passed; not applicable: frozen, antenna, faults

The check lines of both runs are in ``runs/reports/release-R019.txt``. The
tile took 12 minutes and the top 37, while R018's own checks (flat timing,
BIST from the TAP, the proofs and the hand-off check) ran beside them on
the same build. Every figure equals R018's: ``record`` passed with 17
items at the tile and 20 at the top. The lock check passed at both levels
(3 of 3 items each), and the goals check of the top judged the project's
drop of at most 1.62% again (1.5606%).

At commit 480a823 ``signoff/pending`` holds one row, ``drc_windows``,
whose reason starts with "tool:": the sign-off's drc draws a sample of the
top's windows, and the whole-die stage of R018 stands in for the rest. It
names no failing check of the sign-off command, and both release runs
passed with it in place.

The tag v1.0.1 (commit 008024e) was built again on this machine from a
clean clone of the tag (``make top-gds THREADS=8``, both levels to GDS),
and completed without error.
