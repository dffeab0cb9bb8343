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

=============================  ================================  ==========================================
File                           Contents                          Written by, from
=============================  ================================  ==========================================
``handoff/fpr.pins.csv``       pin order of the top              ``scripts/pin_order.py``, routed DEF
``handoff/fpr_tile.pins.csv``  pin order of the tile             ``scripts/pin_order.py``, routed DEF
``handoff/fpr.chains.rst``     all 64 scan chains, cell order    ``scripts/scan_chains.py``, chain files
                                                                 traced through both routed netlists
``handoff/fpr.tap.rst``        TAP instruction map               ``scripts/tap_map.py``, RTL, checked
                                                                 against the top testbench
=============================  ================================  ==========================================

Every figure in these notes names the run in ``runs/`` that gave it. The
SRAM timing and power views are typical only, so every figure that rests on
them (SRAM paths, power, drop) is an estimate.

2. Figures of the layouts
=========================

The figures that follow from the routed layouts are collected here, and the
later sections refer to them.

2.1 Top
-------

The top's figures are listed below. Its slack is the sign-off's, with the
tiles timed by their own timing views.

==========================================  ============================================  =====
Figure                                      Value                                         Run
==========================================  ============================================  =====
Die                                         261.684 x 306.180 um                          R014
Signal pins                                 396 (west 130, east 130, south 136)           R014
Bumps                                       30 (15 VDD, 15 VSS) at 50 um pitch            R014
First bump centre (VSS, south-west)         (40.842, 8.000) um                            R018
Placed cells of its own                     38,850                                        R018
Power at TT, workload run (estimate)        204.5 mW                                      R018
Static drop at the peak load, VDD           1.561% (10.9 mV), limit 1.8%, project 1.62%   R018
Static drop at the peak load, VSS           1.512% (10.6 mV), limit 1.8%, project 1.62%   R018
Setup slack at SS                           0 ps at the entry lockup latches, which       R018
                                            borrow, and +11.8 ps beyond them (the
                                            flow's final report)
Hold slack at FF                            +13.7 ps                                      R018
Setup and hold slack, flat across levels    +30.6 ps at SS beyond the latches, +9.1 ps    R018
                                            at FF
Scan chains                                 64 of 356 to 357 flip-flops                   R014
BIST run, ``host_in_ready`` low             1,285 ``clk`` cycles                          R014
==========================================  ============================================  =====

The placed cells are the standard cells of the routed DEF, without fillers,
tap cells and macros. The worst flat setup path beyond the lockup latches
ends at ``u_programs.east_cfg_data[105]`` (R018). Paths that touch an SRAM
are estimates, since the SRAMs' timing views are typical only.

2.2 Tile
--------

The tile's figures are listed below.

==========================================  ======================================  =====
Figure                                      Value                                   Run
==========================================  ======================================  =====
Die                                         50.436 x 100.872 um                     R014
Signal pins                                 470 (west 404, east 44, south 22)       R014
Placed cells                                18,585                                  R014
Power at TT, workload run                   10.01 mW                                R014
Static drop at the peak load, VDD and VSS   0.269% and 0.300%, limit 0.5%           R014
Setup and hold slack                        +22.6 ps at SS, +7.6 ps at FF           R014
Port skew                                   4.9 ps at SS, 5.2 ps at FF              R014
Scan chains                                 8 of 287 to 288 flip-flops              R014
==========================================  ======================================  =====

2.3 Clock at each corner
------------------------

The clock figures of both levels are listed below in ps, from the edge at
the ``clk`` pin of the top. The top's insertion delay is the sign-off's mean
arrival at the top's registers, from which the port budgets count. The
tile rows come from the flow's own clock reports, on the flow's extraction.
The top's report gives its flip-flops alone a mean 3.6 ps earlier at SS
(430.4 ps), and the hand-off constraints, written on the same extraction,
count from a mean of 429.8 ps at SS.

===============================================  ===============  ===============  ===============  =====
Figure                                           SS               TT               FF               Run
===============================================  ===============  ===============  ===============  =====
Top insertion delay, mean arrival at registers   434.0            311.2            241.7            R018
Tile ``clk`` pin arrival, earliest to latest     208.1 to 226.9   154.7 to 171.0   124.0 to 138.5   R018
Tile insertion delay, pin to its registers       216.2            151.3            115.1            R014
Tile registers against the top's flip-flops      -6.1 to +12.8    -1.4 to +14.9    +1.1 to +15.5    R018
Skew across both levels (flat timing)            70.0             53.4             44.3             R018
Port skew of the top                             17.9             23.8             24.3             R018
``tck`` mean arrival at the TAP                  159.7            115.4            89.7             R018
===============================================  ===============  ===============  ===============  =====

The flow's clock report puts the skew across the registers of the top and
of all tiles at 53.9 ps at SS, 46.1 ps at TT and 41.2 ps at FF (R018).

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
y \\ x     40.842  90.842  140.842  190.842  240.842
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
``VDD`` they add to 1.83% at the peak load, which is 2.29% at 1.25 times
the load, and on ``VSS`` to 1.81% and 2.27% (R018). ``make ir-combined``
adds the worse net of each level (0.300% and 1.561%) and gives 2.326% at
1.25 times the load, under the limit. The power workload draws 204.5 mW
at TT, about 0.29 A at 0.70 V (an estimate, R018).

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
   357 cycles at up to 200 MHz, with ``scan_in`` within its 2.5 ns budget.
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
3. Wait at least 1,290 ``clk`` cycles and two ``tck`` cycles from that
   Update-DR to the next Capture-DR. At 1.125 GHz and 25 MHz, 28 ``tck``
   cycles in Run-Test/Idle before Select-DR-Scan are enough. Traffic that
   is still in the core delays the start until the core is idle.
4. Scan the MBIST register again. Its status reads 0 until the run has
   ended.
5. Read the status of each macro *m* (section 8.1).

The 1,290 cycles follow from the RTL. The start crosses into ``clk``
through a two-stage synchronizer and an edge register, and
``host_in_ready`` falls five cycles after Update-DR. The march takes 1,280
cycles and the compare pipeline drains in two more. The done bit then
crosses into ``tck`` through two stages. ``make bist-timing`` runs this
procedure on the RTL and on the routed netlists of R014, and both show
``host_in_ready`` low from 5 to 1,290 cycles after Update-DR (1,285
cycles) and a clean status after 28 ``tck`` cycles in Run-Test/Idle. After
27 cycles the status still reads 0 (``make bist-timing-fails``, R014).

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

10. Known limits and open items
===============================

The limits below apply to the layouts of R018 (release 1.1).

* The SRAM timing and power views are typical only. Their paths carry a 10%
  derate and their power is the specification's estimate of 5 mW each, so
  power, drop and the timing of SRAM paths are estimates. Only the static
  drop is analysed.
* The sign-off's DRC deck checks a sample of the windows in each draw, 168
  of the top's 837 and 36 of the tile's 66. Every window of the tile has
  been checked over further draws (R016). The whole-die stage
  ``make top-drc-die`` runs the same deck over all 837 windows of the top
  (R018, section 4).
* The SRAM macros are checked in DRC and LVS as their LEF pins only. The
  kit has no LVS deck, so LVS traces the layout's metal and vias to the
  cells' pins and extracts no device.
* The mutant check leaves seven survivors, one in the tile (the clock at the
  ``CLK`` pin of one of a bank's clock gates inverted) and six at the top.
  None changes a behaviour that the interface specification fixes, and each
  is proved masked under the specified use (``tb/README.rst`` section 5).
  The proof of the BIST drain mutant holds for core resets of the specified
  length only, and the tile's for functional mode.
* The TAP has no boundary-scan register. The IDCODE manufacturer field is
  0 and is replaced by chip integration. ``tdo`` drives 0 outside Shift-IR
  and Shift-DR and has no output enable.
