==============================================================
R024: trial layout of the top with the grown tile abstract
==============================================================

R022's whole-die DRC stage found one M3.S.6 marker, a corner-to-corner
spacing of 19.7 nm against 20 nm between a via of the top's net
``net8748`` and the end of an M3 wire of ``u_tile1``, which the tile's
merged abstract hid from the router (``runs/R022-spares.rst`` section
7.1). Commit aa39abf grows the merged obstructions of M2 to M7 in the
abstract by 2 nm on every side (``flow/tile/views.tcl``): a top wire on
the track next to an obstruction would then stand 16 nm from it, under
the parallel spacing of 18 nm, so the router keeps a track away from any
straight obstruction edge, and so from a wire end that the edge may hide.
The pin openings are cut after the growth, so the pins are reached as
before.

Run R024 is a trial of that change, not a sign-off. On 25 December from
01:24 to 01:38, ``make top-gds THREADS=8`` ran in a checkout of commit
cc23edb with ``flow/tile/views.tcl`` as committed in aa39abf, on a copy
of R022's build: the tile's layout was reused, its views were written
again, and the whole top was laid out again. ``flow/top/drc_die.py`` then
ran the kit's deck with ``--region 62,203,76,305``, over the 4 of its 99
tiles that hold the channel between ``u_tile0`` and ``u_tile1`` and both
tiles' facing edges, the place of R022's marker included. From 02:06 to
02:46 it ran again on three more regions, which hold the channels between
the tile columns and their facing edges over the die's height (regions
``120,0,140,306``, ``180,0,200,306`` and ``62,0,76,195``): 33 of the 99
tiles in all (``runs/reports/abstract-trial-R024.txt``).

========================================  ================  ================
Figure (the flow's own reports)           R022              R024
========================================  ================  ================
Router's markers after detailed routing   0                 0
Setup at SS, func, routed                 +18.3 ps          +14.7 ps
Hold at SS / TT / FF, func, routed        35.1 / 23.4 /     28.3 / 24.2 /
                                          15.0 ps           15.2 ps
Setup at TT / FF, func, routed            168.9 / 215.4 ps  161.2 / 218.9 ps
Mean ``clk`` arrival at the top, SS       416.8 ps          431.5 ps
Whole-die DRC, 4 tiles at the marker      1 (M3.S.6)        0 violations
Whole-die DRC, 33 tiles of the channels   1 (M3.S.6)        0 violations
========================================  ================  ================

Commit c4136b8 renewed the top's hand-off SDC, chain document and spare
list from R024's build, so that a ``make signoff`` of the current commit
meets committed files that agree with its layout. The tile's layout and
files did not change.

Not done: the sign-off of this layout, the whole-die DRC over the other 66
tiles (the die's outer edges and the tiles' inner parts among them), flat
timing, the drop and every other own check. The top's mean clock arrival
rose by 14.7 ps, so its skew against the tiles must be measured again.
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
the current commit is the next run of release 1.3.
The layout picture and the figures of the README stay those of R022.

Run R025 (``runs/R025-signoff.rst``) then ran ``make signoff`` on a clean
checkout of bdeab87 and gave a top whose routed DEF equals R024's byte for
byte; its whole-die DRC over all 99 tiles found 0 violations.
