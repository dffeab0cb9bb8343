.. ======================================================================
..  R006-top-signoff.rst
..  First whole sign-off of the top level
.. ======================================================================

R006 First top sign-off
=======================

The first whole run on R005's layout (``signoff run signoff/fpr.toml -j 8``,
23 min 50 s) passed 23 checks and failed seven::

   FAIL  crossings  1091 crossings with no [[crossing]] entry: rst_n to u_values.west_valid ...
   FAIL  equiv      64 of 5584 macro inputs differ: u_tile7/scan_in[0] ...
   FAIL  rtl        64 of 5584 macro inputs differ from the RTL: u_tile7/scan_in[0] ...
   FAIL  gatesim    synth/test=faults, final/test=faults: BIST macro 1 fail 0, expected 1
   FAIL  routing    rules/Lef58EolKeepOut/M4: 114, rules/Lef58EolKeepOut/M5: 194
   FAIL  ir         drop/VDD: 6.91 %, drop/VSS: 22.885 % (at most 1.8)
   ERROR record     runs/signoff.csv has no row for fpr

The causes and fixes were these.

* Crossings. Synthesis wrote the test-mode reset bypass as an OA222 in
  consensus form, whose extra term kept ``rst_n`` on 873 core registers in a
  structural trace of functional mode. The bypass is now one kit OA22 cell
  in the reset synchronizer's wrapper, and each crossing has an entry. A
  ``--only crossings`` run then passed 11 of 11.
* Equivalence. The stitch drives the tiles' scan inputs, which the RTL ties
  to 0. They are now held at 0 in the comparison, as the tile ignores them
  with ``scan_en`` low. A ``--only equiv`` run then passed 6 of 6.
* Gate simulation. The flattened netlist names each macro as one escaped
  identifier with a prefix, so no planted fault reached a model. The fault
  package now matches such names.
* Routing and drop. See R007.
