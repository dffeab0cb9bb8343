====================================================
R020: release 1.2, the oscillation count by ECO
====================================================

Run R020 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of commit fedbd81, with ``build/`` and ``HOME`` empty, in 113
minutes. It built release 1.1's top from its committed netlist, patched it
with release 1.2's oscillation count by the functional ECO of
``doc/plan.rst`` section 14, and signed off both levels.

1. The change
=============

Status beat 0 bits [79:64] count the oscillating results ahead of the
status packet (interface section 4.2.1). The RTL change adds the pulse
``u_output.oscillating_loaded`` and, in the status unit, the split count
with its two flags and the registered clear: 20 flip-flops. Two RTL
revisions came from layouts of the patch. The first count, with a 16-bit
compare and carry, missed setup at SS by 580 ps; the split count then
missed by 80 ps on the counter clear, whose extra loads also cost the
cycle counter 25 ps. The registered clear closed both, with the same value
at every header load.

2. The start
============

``make eco-start`` compared the rebuilt start with run R018:

.. code-block:: text

   final.def: OK
   eco: build/fpr_start/final.def equals release 1.1's (3854514479cb4645)

3. The ECO's stages and figures
===============================

The following table gives the figures of each stage
(``runs/reports/eco-R020.txt``).

=====================  ==================================================================
Stage                  Result
=====================  ==================================================================
patch                  20 new registers, 16 changed inputs (``host_out_data[79:64]``),
                       136 cells to add, 31 nets taken from the start (26 by function)
apply                  136 cells added, 16 inputs rewired, 32 dead gates removed, largest
                       legalization step 42.2 um, repair of the new cells, 363 touched
                       nets routed anew, 0 router markers after the first call
repair                 hold at FF 6.0 ps on the new scan input behind
                       ``oscillation_count[10]``, raised to 14.5 ps by 12 buffers and one
                       resize of the ECO's own cells; no start cell changed
frozen (sign-off)      11 of 11: cells added 226, removed 32, resized 0, moved 0, nets
                       rerouted 2,075; exceptions for the 20 new clock sinks and the 32
                       removed gates
=====================  ==================================================================

The 20 new flip-flops joined 10 of the top's chains, which now hold 356 to
359 flip-flops (0.84%). The shift simulation passed on all 64 chains
(16,524 bits), and the floorplan and scan check passed on the final
database with the renewed chain file.

4. Timing before and after
==========================

The table compares the start (R018) with the ECO's result (R020).

=========================================  ===============  ===============
Figure                                     R018 (start)     R020 (ECO)
=========================================  ===============  ===============
top setup at SS, sign-off                  0 ps at latches  0 ps at latches
flat setup at SS beyond the latches        +30.6 ps         +30.6 ps
top hold at FF, sign-off                   +13.7 ps         +13.1 ps
flat hold at FF                            +9.1 ps          +9.1 ps
skew across both levels, SS / FF           70.0 / 44.3 ps   69.9 / 44.1 ps
top drop VDD / VSS                         1.561 / 1.512%   1.561 / 1.512%
combined drop at 1.25 times the load       2.326%           2.326%
placed cells of the top                    38,850           39,044
wire length of the top                     693,173 um       699,518 um
power                                      204.5 mW         204.5 mW
=========================================  ===============  ===============

5. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS fpr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS fpr: 30 passed; not applicable: lock, antenna, faults, record

The checkout lay outside the working tree, so the lock check found no
locked copy and was not applicable; ``signoff lock`` in the working tree
gave LOCK PASS. Every own check passed (``runs/reports/own-checks-R020.txt``):
whole-die DRC 0 violations in 99 of 99 tiles, flat timing, the four-state
reset check on the RTL and the routed netlists, the combined drop, BIST
from the TAP on the routed netlists (11 of 11 clean, 11 of 11 planted
faults), ``+test=oscillation``, the mutant proofs, the tile's gate proof,
the hand-off views and their SDC check. Equivalence of the patched netlist
with the new RTL's netlist passed (6 of 6), and the rtl check against the
RTL too. Excerpts: ``runs/reports/fpr-signoff-R020.txt``,
``runs/reports/fpr_tile-signoff-R020.txt``,
``runs/reports/drc-die-top-R020.txt``.

6. Not done or open
===================

The ECO's layout was not compared against a full layout of the new RTL.
The nets taken from the start by values alone rest on the equivalence
check, which passed. The oscillation run stands outside the sign-off's
bench list. The skew across the levels stays near 70 ps at SS, as in
release 1.1.
