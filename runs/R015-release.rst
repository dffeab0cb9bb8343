.. ======================================================================
..  R015-release.rst
..  Release run of both levels
.. ======================================================================

R015 Release 1.0
================

After R014, ``signoff run signoff/fpr_tile.toml --release -j 8`` and
``signoff run signoff/fpr.toml --release -j 8`` ran on the same clean
checkout of commit b8542bc and its build. The release bars admit no open
item, and the record check compares the figures with ``runs/signoff.csv``
as R014 wrote it. Both levels passed::

   SIGNOFF PASS fpr_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
   SIGNOFF PASS fpr: 30 passed; not applicable: lock, frozen, antenna, faults

The check lines of both runs are in ``runs/reports/release-R015.txt``. The
tile took about 9 minutes and the top about 24, while further DRC draws
ran beside them. Every figure equals R014's, and ``record`` passed with 17
items at the tile and 20 at the top. As in R014, the lock check had no
locked copy to compare in that checkout and read N/A. It passed in the
working folder on the same commit.

At commit b8542bc ``signoff/pending`` was empty. The file now holds one
row, with the project's own key ``drc_windows``, for the DRC windows that
no draw has checked yet (R014 section 3). It names no check of the
sign-off command, and no run was made with it in place.

The hand-off of the release is ``make handoff`` on that build:
``build/handoff`` with ``MANIFEST.sha256``, 47 files. It holds both levels'
databases, DEF, GDS (the top merged with the tile), abstracts, netlists,
Liberty, SPEF and SDC at each corner, and the pin order, chain description
and TAP instruction map. The committed copies under ``handoff/`` equal the
built ones (rebuilt check, 10 items at the tile and 15 at the top).
