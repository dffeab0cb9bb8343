.. ======================================================================
..  integration.rst
..  Integration notes for the resolver and its tile
.. ======================================================================

=====================================
Gadfly-FPR resolver integration notes
=====================================

1. Design
=========

The resolver ``fpr`` is a hardened block for the emulator chip. It holds
eight copies of the hardened tile ``fpr_tile``, eleven SRAM macros and its
own logic, and runs from one supply, one core clock ``clk`` and one test
clock ``tck``. Its ports, packets and registers are specified in the
interface specification (``doc/interface.rst``), and its floorplan and
clocking in the plan (``doc/plan.rst``). These notes give what the chip
needs to place, supply, clock, reset and test it.

The hand-off files below are written from the routed layouts and the RTL
by the project's own scripts (``make handoff-docs``). The sign-off holds
each committed copy under ``handoff/`` equal to the one just built.

===============================  ================================  ==========================================
File                             Contents                          Written by, from
===============================  ================================  ==========================================
``handoff/fpr.pins.csv``         pin order of the top              ``scripts/pin_order.py``, routed DEF
``handoff/fpr_tile.pins.csv``    pin order of the tile             ``scripts/pin_order.py``, routed DEF
``handoff/fpr.chains.rst``       all 64 scan chains, cell order    ``scripts/scan_chains.py``, chain files
                                                                   traced through both routed netlists
``handoff/fpr.tap.rst``          TAP instruction map               ``scripts/tap_map.py``, RTL, checked
                                                                   against the top testbench
``handoff/fpr.spares.csv``       spare cells of the top            ``scripts/spare_list.tcl``, final database
``handoff/fpr_tile.spares.csv``  spare cells of the tile           ``scripts/spare_list.tcl``, final database
===============================  ================================  ==========================================

Every figure in these notes names the run in ``runs/`` that gave it. The
SRAM timing and power views are typical only, so every figure that rests on
them (SRAM paths, power, drop) is an estimate.

2. Figures of the layouts
=========================

The figures that follow from the routed layouts of release 1.4 are
collected here, and the later sections refer to them. Release 1.4 changes
the top in metal alone through its spare cells (section 12), and its
figures come from R028, the ``make signoff`` of a clean checkout, which
rebuilt release 1.3's layouts, made the change, signed off both levels
(SIGNOFF PASS at each) and passed every own check of the project on the
same layouts, the whole-die DRC of the top among them; the release run
R029 passed at both levels. The tile's layout and the top's cells are
those of release 1.3 (R025), which laid out both levels anew with their
spare cells (section 10), and whose tile is that of R022 byte for byte.

2.1 Top
-------

The top's figures are listed below. Its slack is the sign-off's, with the
tiles timed by their own timing views.

==========================================  ============================================  =====
Figure                                      Value                                         Run
==========================================  ============================================  =====
Die                                         262.548 x 306.720 um                          R028
Signal pins                                 396 (west 130, east 130, south 136)           R028
Bumps                                       30 (15 VDD, 15 VSS) at 50 um pitch            R028
First bump centre (VSS, south-west)         (41.274, 8.000) um                            R028
Placed cells of its own, spares included    37,173                                        R028
Spare groups of its own                     55 of 13 cells                                R028
Power at TT, workload run (estimate)        203.5 mW                                      R028
Static drop at the peak load, VDD           1.550% (10.8 mV), limit 1.8%, project 1.62%   R028
Static drop at the peak load, VSS           1.472% (10.3 mV), limit 1.8%, project 1.62%   R028
Setup slack at SS                           0.0 ps at the lockup latches, which borrow    R028
Hold slack at FF                            +14.0 ps                                      R028
Setup and hold slack, flat across levels    +26.6 ps at SS beyond the latches, +8.9 ps     R028
                                            at FF
DRC violations                              0 in the sign-off's 168 windows; 0 in the     R028
                                            whole-die stage's 837
Scan chains                                 64 of 356 to 358 flip-flops                   R028
BIST run, ``host_in_ready`` low             1,285 ``clk`` cycles                          R028
==========================================  ============================================  =====

The placed cells are the standard cells of the routed DEF, without fillers,
tap cells and macros. Paths that touch an SRAM are estimates, since the
SRAMs' timing views are typical only.

2.2 Tile
--------

The tile's figures are listed below.

==========================================  ======================================  =====
Figure                                      Value                                   Run
==========================================  ======================================  =====
Die                                         50.652 x 101.304 um                     R028
Signal pins                                 470 (west 404, east 44, south 22)       R028
Placed cells, spares included               18,838                                  R028
Spare groups                                16 of 13 cells                          R028
Power at TT, workload run                   9.89 mW                                 R028
Static drop at the peak load, VDD and VSS   0.289% and 0.309%, limit 0.5%           R028
Setup and hold slack                        +23.7 ps at SS, +8.8 ps at FF           R028
Port skew                                   4.6 ps at SS, 3.8 ps at FF              R028
Scan chains                                 8 of 287 to 288 flip-flops              R028
==========================================  ======================================  =====

The tile's pin order is that of the earlier releases, and only the pins'
positions moved with the larger die. The drop is analysed fed at the sites
of the top's M7 vias over the tile (section 9).

2.3 Clock at each corner
------------------------

The clock figures of both levels are listed below in ps, from the edge at
the ``clk`` pin of the top. The top's insertion delay is the sign-off's mean
arrival at the top's registers, from which the port budgets count. The
tile rows come from the flow's own clock reports, on the flow's extraction.
The top's report gives its flip-flops alone a mean 0.8 ps earlier at SS
(432.5 ps), and the hand-off constraints, written on the same extraction,
count from a mean of 432.0 ps at SS.

===============================================  ===============  ===============  ===============  =====
Figure                                           SS               TT               FF               Run
===============================================  ===============  ===============  ===============  =====
Top insertion delay, mean arrival at registers   433.3            311.6            242.4            R028
Tile ``clk`` pin arrival, earliest to latest     207.3 to 224.2   149.2 to 164.9   117.3 to 132.4   R028
Tile insertion delay, pin to its registers       213.0            149.2            113.7            R028
Tile registers against the top's flip-flops      -12.1 to +4.8    -11.7 to +3.9    -10.0 to +5.0    R028
Skew across both levels (flat timing)            70.0             58.5             51.6             R028
Port skew of the top                             19.6             19.0             18.1             R028
``tck`` mean arrival at the TAP                  146.1            104.7            80.9             R028
===============================================  ===============  ===============  ===============  =====

The flow's clock report puts the skew across the registers of the top and
of all tiles at 48.1 ps at SS, 44.8 ps at TT and 42.7 ps at FF (R028).

3. Supplies and bumps
=====================

The block has one supply domain, ``VDD`` and ``VSS``. It is timed at the
three corners below.

======  =======  ===========
Corner  Supply   Temperature
======  =======  ===========
SS      0.63 V   100 C
TT      0.70 V   25 C
FF      0.77 V   0 C
======  =======  ===========

Bumps of 16 um stand at a 50 um pitch. The columns stand 10 um east of
centred on the die, so that the middle one runs over the centre of the
value-store row's current, and the rows start from its south edge, with
the first row's centres 8 um from it, so that the value store lies between
the rows at 158 and 208 um.
``VDD`` and ``VSS`` alternate along rows and columns, with ``VSS`` on the
south-west site. Each bump lands on the M9 straps of its own net, which are
the top's supply pins. The bump map below is seen from above, north at the
top, with the centres in um.

=========  ======  ======  =======  =======  =======
y \\ x     41.274  91.274  141.274  191.274  241.274
=========  ======  ======  =======  =======  =======
258.000    VDD     VSS     VDD      VSS      VDD
208.000    VSS     VDD     VSS      VDD      VSS
158.000    VDD     VSS     VDD      VSS      VDD
108.000    VSS     VDD     VSS      VDD      VSS
58.000     VDD     VSS     VDD      VSS      VDD
8.000      VSS     VDD     VSS      VDD      VSS
=========  ======  ======  =======  =======  =======

The static drop of the two levels adds, and the specification's limit is
under 3% at 1.25 times the peak load of the power workload, in which every
tile evaluates in each cycle, half the window toggles and each SRAM draws
an estimated 5 mW. The drop of each level is given in section 2. On
``VDD`` they add to 1.839% at the peak load, which is 2.298% at 1.25 times
the load, and on ``VSS`` to 1.781% and 2.227% (R028). The combined drop
(``scripts/ir_combined.py``, as ``make ir-combined`` runs it) adds the
worse net of each level (0.309% and 1.550%) and gives 2.324% at 1.25 times
the load, under the limit (R028). The power workload draws 203.5 mW at TT,
about 0.29 A at 0.70 V (an estimate, R028).

4. Clocks
=========

``clk`` runs at 1.125 GHz (0.8888 ns) in functional, capture and BIST
operation and at up to 200 MHz (5.0 ns) in scan shift. It enters on the
south edge and is expected from a ``BUFx8``. ``tck`` runs at up to 25 MHz
(40 ns), asynchronous to ``clk``, and enters on the south edge from a
``BUFx2``.

The chip's clock tree must be balanced to the top's insertion delay
(section 2.3), so that the resolver's registers see the chip's clock edge at
the same time as the registers of the blocks that it talks to. The port
budgets of section 6 count from that mean arrival, and the top's port
registers stay within the port skew of it. The top's own tree reaches each
tile's ``clk`` pin earlier than its own registers by the tile's insertion
delay, so the tiles' registers lie within the skew across both levels.

5. Resets
=========

The resets are listed below. Both are active low and asserted
asynchronously.

==========  =====================  =============================================================
Reset       Minimum length         Effect
==========  =====================  =============================================================
``rst_n``   16 ``clk`` cycles      core reset through a two-stage synchronizer and one more
                                   register, so the core enters reset within three cycles of
                                   the falling edge and leaves it three cycles after the rising
                                   edge. Each tile takes it one register stage later.
``trst_n``  2 ``tck`` cycles       TAP to Test-Logic-Reset, IDCODE selected, test mode and the
                                   BIST start bit cleared. The core is not affected.
==========  =====================  =============================================================

Test mode, a TAP register, selects the source of the core reset. At power-up
``trst_n`` must therefore be asserted, or the TAP taken to
Test-Logic-Reset with ``tms`` high for five ``tck`` cycles, before
``rst_n`` is released. In test mode ``rst_n`` drives the core reset
directly, without the synchronizer, and may change only while ``clk`` is
stopped. ``rst_n`` is timed from the port to the synchronizer within one
``clk`` period and ``trst_n`` within 20 ns, with no clock latency.

6. Port budgets
===============

6.1 Top
-------

The budgets of the top are listed below. Input delays are the latest
arrival after the mean clock arrival at the registers, output delays the
time that the receiver needs before the next one, and ``tdo`` counts from
the falling edge of ``tck``. The drivers and loads are those that the
constraints and the sign-off assume.

=========================================  =======================  ========  =========  ==========  ======
Ports                                      Modes                    Input     Output     Driver      Load
=========================================  =======================  ========  =========  ==========  ======
``host_in_data*``, ``host_in_valid``       all                      355 ps    --         ``BUFx4``   --
``host_out_ready``                         all                      355 ps    --         ``BUFx8``   10 fF
``host_in_ready``                          all                      --        445 ps     --          3 fF
``host_out_data*``, ``host_out_valid``     all                      --        445 ps     --          12 fF
``scan_in*``                               shift                    2.5 ns    --         ``BUFx2``   --
``scan_in*``                               func, capture, mbist     355 ps    --         ``BUFx2``   --
``scan_out*``                              shift                    --        2.5 ns     --          10 fF
``scan_out*``                              func, capture, mbist     --        445 ps     --          10 fF
``tms``, ``tdi``                           all                      20 ns     --         ``BUFx2``   --
``tdo``                                    all                      --        20 ns      --          10 fF
``scan_en``                                held in each mode        --        --         ``BUFx2``   --
=========================================  =======================  ========  =========  ==========  ======

The hold budget of every port is 0. ``scan_en`` is held constant in every
timing mode, so its changes are not timed and must be made while ``clk``
is stopped. ``scan_en`` and ``scan_in`` must be 0 in functional operation.

6.2 Tile
--------

The budgets of the tile are listed below, against the tile's own mean
clock arrival. Every input is driven by a ``BUFx4`` and every output
carries 3 fF. They follow from the top's timing (the plan, section 11.1).

=======================================================  ====================  ========  =========
Ports                                                    Modes                 Input     Output
=======================================================  ====================  ========  =========
``win_*``, ``cfg_*``, ``rst_n``, ``tile_index*``         all                   500 ps    --
``res_*``                                                all                   --        470 ps
``scan_in*``, ``scan_out*``                              shift                 2.5 ns    2.5 ns
``scan_in*``, ``scan_out*``                              func, capture         500 ps    470 ps
=======================================================  ====================  ========  =========

7. Scan test
============

The 64 chains, their lockup latches and their cells in shift order are
given in ``handoff/fpr.chains.rst``. Every flip-flop on them is clocked on
the rising edge of ``clk``, and the lockup latches are transparent while
``clk`` is low. The TAP's registers and the reset synchronizer are not on
the chains. A test runs as follows.

1. Assert ``trst_n``, or take the TAP to Test-Logic-Reset, and take it to
   Run-Test/Idle.
2. Load the instruction SCAN (4'b1001). Test mode is set in Update-IR and
   holds while SCAN is the current instruction. It hands the core reset to
   ``rst_n``.
3. Hold ``rst_n`` high, raise ``scan_en`` with ``clk`` stopped and shift
   as many cycles as the longest chain in the chain description (358) at
   up to 200 MHz, with ``scan_in`` within its 2.5 ns budget.
   ``scan_en`` selects the scan input of every flip-flop and opens every
   clock gate.
   A bit leaves ``scan_out[k]`` after as many rising edges as the chain is
   long, inverted on the chains of odd length.
4. Stop ``clk``, lower ``scan_en`` and apply the capture edges at up to
   1.125 GHz. Capture timing is closed at that rate.
5. Raise ``scan_en`` again and shift the response out while the next load
   shifts in.
6. Leave test mode by loading another instruction or by ``trst_n``, and
   then reset the core with ``rst_n`` for at least 16 cycles, because the
   shifted state is no valid functional state.

The SRAM macros are not on the chains. Their enables come from flip-flops
that shift and capture change, so their contents are lost after a scan
test.

8. Memory BIST
==============

The memory BIST runs a March C- at the core clock on all eleven macros at
once, with one sequencer over 128 addresses. The 64-word macros skip
addresses 64 to 127. The run takes 10 x 128 = 1,280 cycles of memory
operations. A start is accepted only when the core is idle, and
``host_in_ready`` stays low from the start request until the run has ended.
The TAP instruction map is given in ``handoff/fpr.tap.rst``. A run from the
TAP goes as follows.

1. With ``clk`` running at its functional rate and ``rst_n`` released,
   load the instruction MBIST (4'b1000).
2. Scan 99 bits into the MBIST register with bit 0 set. The start bit is
   loaded in Update-DR, and its rising edge requests a run. If the start
   bit is already 1, scan a 0 first.
3. Wait at least 1,290 ``clk`` cycles and two ``tck`` cycles from the
   falling edge of ``tck`` in Update-DR to the rising edge that ends
   Capture-DR. At 1.125 GHz and 25 MHz that is 28 rising edges of ``tck``
   with ``tms`` low after the edge that enters Run-Test/Idle, so the
   controller stays in Run-Test/Idle for 29 ``tck`` cycles. Traffic that
   is still in the core delays the start until the core is idle.
4. Scan the MBIST register again. Its status reads 0 until the run has
   ended.
5. Read the status of each macro *m* (section 8.1).

The 1,290 cycles follow from the RTL. The start crosses into ``clk``
through a two-stage synchronizer and an edge register, and
``host_in_ready`` is low from the fourth rising edge of ``clk`` after the
falling edge of ``tck`` in Update-DR (the fifth if the synchronizer
resolves late). The march takes 1,280 cycles and the compare pipeline
drains in two more. The done bit then crosses into ``tck`` through two
stages. ``make bist-timing`` runs this procedure on the RTL and on the
routed netlists, and on those of R025 and R028 both show
``host_in_ready`` low for 1,285 cycles, from the fourth to the 1,289th
rising edge of ``clk`` after that falling edge of ``tck`` (the bench
prints the first edges that sample it low and high, 5 and 1,290), and a
clean status after 28 rising edges of ``tck`` with ``tms`` low in
Run-Test/Idle. After 27 such edges the status
still reads 0 (``make bist-timing-fails``, R025 and R028).

8.1 Status
----------

The status of macro *m* lies in bits 9 *m* to 9 *m* + 8 of the MBIST
register, laid out as below.

=======================  =================================================
Bits                     Field
=======================  =================================================
9 *m*                    done, the run has ended
9 *m* + 1                fail, some read returned a wrong word
9 *m* + 8 : 9 *m* + 2    first failing address, in the order of the run
=======================  =================================================

A macro has passed when its done bit is 1 and its fail bit 0. A clean run of
all eleven macros reads 99'h0040201008040201008040201. The macros are
numbered 0 to 3 for the value store, 4 for the previous-value store and 5 to
10 for the program store, as ``handoff/fpr.tap.rst`` lists with their
instances.

A start clears the previous-value valid bits and both configuration
banks, and a clean run leaves every memory word at 0, so programs and
values must be written again. A core reset during a run ends it, and the status then reads not
done. ``trst_n`` does not stop a run.

9. The tile as a hardened block
===============================

The tile is placed eight times by the top, and its views can serve another
parent. Its pins are given in ``handoff/fpr_tile.pins.csv``: the window and
configuration pins on the west edge on M4, the results on the east edge on
M4, and clock, reset, scan and index pins on the south edge on M5. A parent
must keep the following rules.

* Route over the tile on M7 and above. The tile uses M1 to M6.
* Supply the tile's M6 straps (0.288 um wide, 5.4 um pitch) from M7 straps
  at the top's sites (0.544 um wide, 5.4 um pitch). The tile's drop of
  section 2.2 is analysed fed at those vias alone, and its share of the
  drop limit is 0.5%.
* Reach the tile's ``clk`` pin earlier than the parent's registers by the
  tile's insertion delay (section 2.3).
* Drive ``rst_n`` from a register of the parent's core reset near the pin.
  The tile takes it as a synchronous reset.
* Tie ``tile_index[2:0]`` to the copy's number. Each tile takes only the
  configuration beats whose tile number matches it.
* Drive each ``scan_in[k]`` through a lockup latch and take each
  ``scan_out[k]`` into one, beside the pins, as the top does. Hold
  ``scan_in`` at 0 in functional operation.
* Keep the port budgets of section 6.2, which the tile's timing views
  (SS, TT and FF, from the routed layout) carry.

The results appear exactly three cycles after their window, and a
configuration bank must not be loaded while a window that uses it is in
the tile.

10. Spare cells
===============

From release 1.3 both levels carry groups of spare cells in their base
layers, so that a later fix of a few gates and a register can be made by
changing metal alone. The tile holds 16 groups, which each of its eight
copies carries, and the top 55 groups of its own, 183 groups in all. No
spare takes part in function, scan or timing. Every input is tied, every
output but a tie cell's is left without a net, and the cells and their tie
nets are fixed and dont-touch.

10.1 Groups and names
---------------------

Every group holds the 13 RVT cells listed below, with its own tie-high and
tie-low cell. Each input is tied to the value that holds the output
constant whatever one other input does, and the clock pins of the
flip-flop and the clock gate are tied low, so neither is on the clock tree.

=========  =======================  ===================================  =============================
Kind       Cell                     Inputs and their tie                 Output
=========  =======================  ===================================  =============================
``dff``    ``SDFHx1_ASAP7_75t_R``   ``D``, ``SI``, ``SE``, ``CLK`` low   ``QN``
``icg``    ``ICGx1_ASAP7_75t_R``    ``ENA``, ``SE``, ``CLK`` low         ``GCLK``
``nand2``  ``NAND2x1_ASAP7_75t_R``  ``A``, ``B`` low                     ``Y``
``nor2``   ``NOR2x1_ASAP7_75t_R``   ``A``, ``B`` high                    ``Y``
``xnor2``  ``XNOR2x1_ASAP7_75t_R``  ``A``, ``B`` low                     ``Y``
``aoi22``  ``AOI22x1_ASAP7_75t_R``  ``A1``, ``A2``, ``B1``, ``B2`` low   ``Y``
``oai22``  ``OAI22x1_ASAP7_75t_R``  ``A1``, ``A2``, ``B1``, ``B2`` high  ``Y``
``inv0``   ``INVx2_ASAP7_75t_R``    ``A`` low                            ``Y``
``inv1``   ``INVx2_ASAP7_75t_R``    ``A`` low                            ``Y``
``buf2``   ``BUFx2_ASAP7_75t_R``    ``A`` low                            ``Y``
``buf4``   ``BUFx4_ASAP7_75t_R``    ``A`` low                            ``Y``
``tiehi``  ``TIEHIx1_ASAP7_75t_R``  --                                   ``H`` on ``spare_g<NN>_high``
``tielo``  ``TIELOx1_ASAP7_75t_R``  --                                   ``L`` on ``spare_g<NN>_low``
=========  =======================  ===================================  =============================

Each cell is named ``spare_g<NN>_<kind>``, where *NN* is the group's number
in two digits, and the group's tie nets are ``spare_g<NN>_high`` and
``spare_g<NN>_low``. Groups are numbered from 00 at the south-west corner,
west to east along each row and then row by row to the north. The tile and
the top use the same names, so a spare inside a tile copy carries the
copy's instance name in front (``u_tile3/spare_g05_dff``).

10.2 Places
-----------

The groups lie on a regular grid over each level's standard-cell area. The
tile's 16 groups stand in 2 columns 24.2 um apart and 8 rows 12.4 um
apart. The top's 55 groups stand in 7 rows about 50.8 um apart, in the
channels, the margins and the band, 9 to a row where a row crosses the
band or the die's south or north margin and 5 where it crosses a tile row.
The spare check (``make spares-check``) measures them on the final
databases, with the figures below. The share is the spares' area over
that of all standard cells of the level, spares included and taps, fill,
tiles and macros left out. The reach is the distance from the centre of
the farthest placed cell of the level's own logic to the centre of its
nearest group.

=================================  =========================  =========================  =====
Figure                             Tile                       Top's own                  Run
=================================  =========================  =========================  =====
Groups and cells                   16 and 208                 55 and 715                 R028
Spare area                         26.36 um2                  90.61 um2                  R028
Share of the standard-cell area    0.967%, bar 0.8 to 1.2%    1.855%, bar 1.5 to 2.0%    R028
Reach                              13.54 um, bar 20 um        28.85 um, bar 30 um        R028
Spare signal pins                  608, each with an access   2,012 of the unused        R028
                                   point                      spares, each with an
                                                              access point; 25 used
=================================  =========================  =========================  =====

10.3 Spare lists
----------------

The spares of the tile are listed in ``handoff/fpr_tile.spares.csv`` (208
rows) and those of the top in ``handoff/fpr.spares.csv`` (715 rows), one
row a cell, in the order of their group and then of their kind as in
section 10.1. The lists' columns are given below.

===============  ============================================================
Column           Contents
===============  ============================================================
``instance``     name of the cell in its level, ``spare_g<NN>_<kind>``
``master``       the cell of the kit
``group``        the group, ``g<NN>``
``kind``         the cell's kind in the group (section 10.1)
``x_um``         west edge of the placed cell, in um from the die's origin
``y_um``         south edge of the placed cell, in um from the die's origin
``orientation``  ``R0`` or ``MX``
``ties``         the net of each input, as ``pin=net`` with a semicolon
                 between inputs, empty for the tie cells
``use``          the function that a metal-only change gave the spare, as
                 the use list ``eco/spares_used.csv`` names it, empty for
                 a spare that no change uses
===============  ============================================================

The tile's places are in the tile's own coordinates, and a copy's spares
lie where the copy's place and orientation in the top put them.
``scripts/spare_list.tcl`` writes each list from its level's final
database (``make handoff-docs``). The sign-off's rebuilt check and
``make handoff-check`` compare each committed list with the one that the
database gives, and fail on any changed, missing, added or reordered row.

10.4 Metal-only change
----------------------

A later release can make its fix through the spares and leave the base
layers as release 1.3 built them. The change is made on release 1.3's
final database of each level that it touches, in the steps below.

1. Take the spares from the group nearest to the logic that the fix joins.
   The spare list gives their places, and every placed cell lies within
   the reach of section 10.2 of a group's centre.
2. Move each input that the fix uses from its group's tie net onto its
   logic net, and drive the net that the fix needs from the spare's
   output. A constant input is taken from the spare's own group's tie net,
   never from another group's, so that no other group changes. Inputs
   that the fix does not use stay on their ties.
3. For a new register, move the spare flip-flop's ``CLK`` from its tie
   onto the nearest leaf net of the clock tree, and splice its ``SI`` and
   ``QN`` into the nearest scan chain, next to a register of the same tile
   or unit. The chain grows by one flip-flop and inverts its data once
   more.
4. Route the changed nets. Wires and vias may be removed and added on V1
   and M2 to M6 in the tile, and on V1 and M2 to M7 at the top. Cells, M1,
   the rails, the power straps and the fill stay as they are, and a spare
   that is not used keeps its ties.
5. Write the spare list again from the changed database and commit it, and
   run ``make spares-check``, which must pass.

The spares and their tie nets are dont-touch, which bars any change of
their connections, so the flag is cleared on the cells and tie nets that
the change rewires. The sign-off judges the result with its frozen check,
whose table names release 1.3's final database of the level as the start
and keeps its base layers, the same cells in the same places with the
fill. A change inside the tile changes all eight copies alike, since the
top places one tile layout eight times, and the top is then signed off
again with the new tile. The change writes a use list
(``eco/spares_used.csv``) with each used spare's instance, function and the
net of every signal pin. The spare check holds each listed spare to its
row (every pin on its listed net, no input floating or on another group's
tie, each output driving its own net with a load), fails on a spare that
left its tie state without a row and on a row whose spare is still tied,
and holds every other spare to its ties as before.

11. Known limits and open items
===============================

The limits below apply to the layouts of R028 (release 1.4), whose tile
and top cells are those of R025 (release 1.3).

* The SRAM timing and power views are typical only. Their paths carry a 10%
  derate and their power is the specification's estimate of 5 mW each, so
  power, drop and the timing of SRAM paths are estimates. Only the static
  drop is analysed.
* The sign-off's DRC deck checks a sample of the windows in each draw, 168
  of the top's 837 and 36 of the tile's 66. The whole-die stage
  ``make top-drc-die`` runs the same deck over every window of the top's
  GDS with the eight tiles merged in, and found no violation on R025's
  layout or on R028's. On R022's it had found one, which the sign-off's draw had
  passed: an M3 corner-to-corner spacing of 19.7 nm against 20 nm
  (M3.S.6) between a via of the top and the end of an M3 wire under
  ``u_tile1``'s pin ``win_data[23]``, which the tile's abstract had merged
  into one obstruction and hidden from the router
  (``runs/R022-spares.rst`` section 7.1). The abstract's merged
  obstructions are now grown by 2 nm, so that the top keeps a track away
  from them (commit aa39abf), and R025 laid the top out with it. The
  abstract still shows the tile's shapes as merged obstructions; a top
  laid out against the abstract of another tile layout must pass the
  whole-die stage again.
* The SRAM macros are checked in DRC and LVS as their LEF pins only. The
  kit has no LVS deck, so LVS traces the layout's metal and vias to the
  cells' pins and extracts no device.
* The mutant check leaves seven survivors, one in the tile (the clock at the
  ``CLK`` pin of one of a bank's clock gates inverted) and six at the top
  (R025). None changes a behaviour that the interface specification fixes,
  and each is proved masked under the specified use (``tb/README.rst``
  section 5). The proof of the BIST drain mutant holds for core resets of
  the specified length only, and the tile's for functional mode.
* The TAP has no boundary-scan register. The IDCODE manufacturer field is
  0 and is replaced by chip integration. ``tdo`` drives 0 outside Shift-IR
  and Shift-DR and has no output enable.
* Every item of the spare check is seen to fail once on a bad input in
  ``make spares-check-fails``, which CI runs on the placed databases. The
  ``pin_access`` item fails only where a group's tie nets are made
  special: obstructions of M1 to M3, special wires or an overlapping cell
  over one spare left the router's access points in place, which it takes
  once for each kind of cell rather than for each instance.
* The spare check measures pin access by giving each open spare pin a
  temporary net in its own session and running the router's pin access.
  A pin that the final routing blocks would not be flagged.
* The top's reach is 28.85 um against its bar of 30 um (section 10.2), so
  a fix at the top's farthest cells has little margin of wire.
* The spare check compares a used spare's nets with its row of the use
  list by name only. That a used flip-flop is clocked from a leaf of the
  clock tree and sits in the right chain is checked by the top's scan
  check and the shift simulation, not by the spare check.

12. Release 1.4
===============

Release 1.4 is made in metal alone on release 1.3's routed top, through
the top's spare cells, and is signed off (runs R028 and R029). The tile
and the top's base layers are release 1.3's, so a part of either release has the same cells in the same
places, the same ports, pins, outline, supplies and clock tree, and takes
the same sockets. The table below lists what a 1.3 part and a 1.4 part
differ in.

====================  ===============================  ================================
Item                  Release 1.3                      Release 1.4
====================  ===============================  ================================
Output order          a pending status packet goes     a pending status packet and a
                      ahead of every result that has   waiting result take turns
                      not started                      (interface section 5.3)
IDCODE                32'h1FB1_0001 (version 1)        32'h2FB1_0001 (version 2)
Spares used           none                             25 of the top's 715
                                                       (``eco/spares_used.csv``)
Scan chains           64 of 356 to 357 flip-flops      64 of 356 to 358; two spare
                                                       flip-flops spliced in
                                                       (``handoff/fpr.chains.rst``)
Masks                 --                               V1, M2 to M7 and V2 to V6
                                                       differ; base layers, M1, V7,
                                                       M8, V8, M9 and above are equal
====================  ===============================  ================================

A tester tells the two apart by the IDCODE's version field. The hand-off
files under ``handoff/`` follow the release 1.4 layout of R028 (equal to
that of R027, in which they were written): the
chain document, the spare lists with their ``use`` column, the TAP map and
the top's standalone SDC. The pin orders and the tile's files are
release 1.3's and unchanged.
