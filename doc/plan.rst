.. ======================================================================
..  plan.rst
..  Resolver specification, floorplan and clocking
.. ======================================================================

======================================
Gadfly-FPR resolver specification
======================================

1. Design
=========

The resolver ``fpr`` evaluates compiled loop and latch groups of an emulated
design until no loop net changes. Each group instance holds 128 loop nets and
128 boundary inputs, and runs a program of 128 four-input lookup lanes, one
lane for each loop net. Sixty-four instances live in the value store, and
sixteen programs in the program store. Up to ten instances of one program
circulate on a round wheel through eight identical tiles, and each tile
evaluates sixteen lanes in every cycle. An instance retires when a round
changes no loop net, or with the oscillation flag when it reaches its round
limit. Its values are then compared with its previous converged values, and a
result packet returns them with the change events.

The design is built in the ASAP7 kit at 1.125 GHz (0.8888 ns) and has two
levels. The tile ``fpr_tile`` is hardened once and placed eight times
(``u_tile0`` to ``u_tile7``). The top ``fpr`` holds the tiles, eleven SRAM
macros, the scheduler, the host port, the memory BIST and the TAP. Host
packets, registers and ordering rules are given in the interface
specification (``doc/interface.rst``).

2. Units
========

The top is divided into the units below, each in its own file under ``rtl/``.

=========================  ============================================================
Unit                       Function
=========================  ============================================================
``fpr_host_in``            input parser, holds packets whose effect must wait
``fpr_scheduler``          request queue, round wheel, banks, admission, decision
``fpr_value_store``        four 64x64 register files, window registers, write-back
``fpr_program_store``      six 64x256 macros and the configuration loader
``fpr_result_engine``      result entries, previous-value store, change events
``fpr_host_out``           result and status packets
``fpr_tile``               16 lanes, two configuration banks (hardened)
``fpr_mbist``              March C- on all eleven macros
``fpr_tap``                IEEE 1149.1 TAP with IDCODE, BYPASS, MBIST and SCAN
``fpr_reset_sync``         core reset synchronizer with test-mode bypass
``fpr_sync``               two-stage synchronizer
``fpr_clock_gate``         clock gate on ``ICGx1``
=========================  ============================================================

3. Round pipeline
=================

A wheel of ten slots issues one slot in each cycle. Slot *s* issues in every
cycle whose number is *s* modulo 10, so a lone instance completes a round
every ten cycles and ten instances complete 128 evaluations in every cycle.
The stages of one round are listed below.

=====  ==============================================  =========================
Cycle  Stage                                           Place
=====  ==============================================  =========================
0      slot issue, instance address at the read port   band centre
1      value store read into the window registers      band centre
2      window, tag and bank to the tiles' inputs       band and input channels
3      gather, first stage                             tile
4      gather second stage, truth table, compare       tile
5      values and change bits to the collect register  output channels, band
6      decision, round count, write-back               band centre
7-9    reserve                                         --
=====  ==============================================  =========================

The write-back of cycle 6 lands four cycles before the same instance is read
again, so no bypass is needed. Two instances on the wheel are never the same
instance. The tile's latency of three cycles never varies, and the top takes
the write-back address and the slot from the tag that returns with the
results. The three reserve cycles are kept for repeater registers if routed
timing needs them. The round loop cannot be pipelined further, because a
round needs the previous round's values.

4. Memories
===========

All eleven macros are kit macros behind wrappers that add the BIST
multiplexers and compare. Their Liberty views are typical only, so they carry
a 10% derate, and every figure that rests on them is an estimate.

=======================  =====================  =====  ===============================================
Store                    Macro                  Count  Organisation
=======================  =====================  =====  ===============================================
value store              ``fakeregfile_64x64``  4      word *i* is instance *i*; RAM 0-1 loop nets,
                                                       RAM 2-3 boundary inputs
previous-value store     ``fakeram7_128x64``    1      words 2 *i* and 2 *i* + 1 hold instance *i*
program store            ``fakeram7_64x256``    6      program *p* in words 4 *p* to 4 *p* + 3 of each
=======================  =====================  =====  ===============================================

The value store's read port serves the round issue in every cycle. The write
port of RAM 0 and 1 serves the round write-back and the host's loop-net
writes, for which the scheduler leaves one issue cycle empty. The write port
of RAM 2 and 3 serves the host's boundary writes. The program store's single
port serves host writes and the configuration loader, which reads one word in
each cycle and sends its halves on the west and east configuration buses, so
that a program loads in 24 cycles.

5. Sizing
=========

``LANES`` is 16. A lane's configuration is 48 bits, so a program is 128 x 48 =
6,144 bits and sixteen programs fill the six 64x256 macros exactly. More lanes
would not fit sixteen programs, and fewer would evaluate fewer than the 128
loop nets of an instance and miss 128 evaluations per cycle, so 16 is the
only value in the accepted range (12 to 18) that keeps every target.

The planned sizes are given below with the count of the first synthesis.

=============  ===========  ===============================
Level          Estimate     First synthesis (run)
=============  ===========  ===============================
``fpr_tile``   26,000       15,500 (R001)
``fpr`` own    14,000       16,647 with macros (R002)
all levels     222,000      140,647 (8 x 15,500 + 16,647)
=============  ===========  ===============================

The tile came out at 60% of its estimate, because the 64-to-1 operand
selects map onto complex AO and OA cells. The planned sizes are therefore
corrected to 15,500 for the tile and 17,000 for the top's own logic, about
141,000 before layout. Placement buffers add about 2,500 cells to each tile
and 14,300 to the top, and the clock trees and hold repair add more (section
11). No logic was added to reach the estimate.

6. Clocks
=========

Every register except the TAP's runs on ``clk``. The TAP runs on ``tck``,
which is asynchronous. The start of the BIST crosses from ``tck`` to ``clk``
through a two-stage synchronizer and an edge detector, both reset to 1, so
that only a new rising edge of the start bit starts a run. The BIST status
crosses back as held data, qualified by its done bit after a two-stage
synchronizer in ``tck``. Test mode is a static TAP register.

The top's clock tree starts at the ``clk`` pin on the south edge, runs up the
channel between columns 1 and 2 to the band centre, and branches to the input
channels and the top's registers. Each tile's clock pin is reached earlier
than the top's registers by the tile's own insertion delay, so that the skew
across both levels stays within 100 ps. The SRAM clock pins hang on the
register tree. Port budgets count from the mean clock arrival at the top's
registers, to which the chip's tree is balanced.

7. Resets
=========

``rst_n`` is asserted asynchronously, and its minimum length is 16 cycles of
``clk``. The reset synchronizer clears its two stages asynchronously and
releases them synchronously, and one more register then drives the core
reset, so every register of the core enters and leaves reset at one edge.
This keeps a falling ``rst_n`` from changing a memory's address while its
write enable is still set. The core enters reset within three cycles of the
falling edge and leaves it three cycles after the rising edge. Each tile takes
the reset through one register stage of its own. Sixteen cycles cover the
synchronizer (three), the tile stage (one), the tile pipeline (three) and the
longest packet in the host output register (three), with margin.

``trst_n`` resets the TAP asynchronously, and its minimum length is two cycles
of ``tck``. The effects of each reset alone are given in the interface
specification, section 6.

8. Modes
========

The four modes of the top are listed below. The tile has the first three.

=========  =========  ===============================================================
Mode       ``clk``    Conditions
=========  =========  ===============================================================
func       0.8888 ns  ``scan_en`` 0, test mode 0
shift      5.0 ns     ``scan_en`` 1, test mode 1
capture    0.8888 ns  ``scan_en`` 0, test mode 1
mbist      0.8888 ns  ``scan_en`` 0, test mode 0, BIST owns the macros
=========  =========  ===============================================================

9. Test
=======

There are 64 scan chains. Each tile has eight chains of equal length. Chain
*k* runs from ``scan_in[k]`` through a lockup latch into chain *k* mod 8 of
tile *k* div 8, and from the tile through a second lockup latch into top
segment *k*, which ends at ``scan_out[k]``. Both lockup latches (``DLLx1``)
are placed at the top beside the tile's pins, so every scan port at either
level is driven or received by a flip-flop. The top segments are sized so
that all 64 chains are within 2% of each other. The TAP's registers and the
reset synchronizer stay off the chains. Clock gates take ``scan_en`` on their
test enable.

The memory BIST runs March C- (10 *N*) at the core clock on all eleven macros
in parallel, with one sequencer over 128 addresses. The 64-word macros skip
the upper half.

10. Floorplan
=============

The tile is twice as tall as wide. Its window pins lie along the west edge in
bit order, so each 64-bit quarter enters beside its own band of first-stage
selectors. The configuration pins follow above them. Results leave on the
east edge, and clock, reset, scan and index pins are on the south edge.

The top places the tiles in two rows of four, with a band between them for
the memories and the top's logic. Tile *c* of the north row and tile *c* + 4
of the south row form column *c*.

=============  ====  ====  ====  ====  =====  ====  =====  ====
Tile           0     1     2     3     4      5     6      7
=============  ====  ====  ====  ====  =====  ====  =====  ====
Orientation    MY    R0    MY    R0    R180   MX    R180   MX
=============  ====  ====  ====  ====  =====  ====  =====  ====

Columns 0 and 1 face each other across the west input channel, and columns 2
and 3 across the east one. Each input channel carries its own copy of the
window register and its own configuration bus to four tiles. The results of
columns 1 and 2 leave into the channel between them, which also brings the
test port and ``clk`` up from the south edge. The results of columns 0 and 3
leave into the die's west and east margins. Within the band the value store
sits at the centre with the scheduler and the write-back, three program
macros lie west and three east, and the previous-value store and the result
engine lie east of centre. Host input pins are on the west edge at the band's
height, and output pins on the east edge.

11. Sizes and margins
=====================

Every figure below names its run in ``runs/``.

11.1 Tile
---------

The tile's die is 50.652 x 101.304 um (5,131.3 um2), twice as tall as wide,
sized so that the scan netlist, port buffers, taps and spare cells fill
52.09% of the core (R022, R025). Until release 1.2 it was 50.436 x 100.872 um
(5,087.6 um2, 52.05%, R001).

Tile utilization is measured at the floorplan, as the area of the
synthesized netlist after the scan flip-flops are swapped in, with its taps,
port buffers, the fan-out trees of the window bits and the spare groups
(section 15), over the core area. The floorplan script sizes the die to the
width that comes nearest 52% among widths of 2 sites more than a multiple
of 4. Such a width makes the die's height an odd number of half M4 pitches
(0.024 um), so the west and east pins of a tile that the top turns upside
down still lie on the top's M4 tracks. The
specification's outline goal (4,990 to 5,190 um2) is this die, with one
point of utilization either way. Placement buffers take the figure to
54.21%, and the routed tile, with its clock tree and the buffers of timing
repair, reaches 57.5% (R014). The routed figure is given for reference and
is not the one the goal bounds. Signals route on M2 to M6, because M1
carries the rails and cell pins, and the supply pins are the M6 straps
(0.288 um every 5.4 um).

The tile's port budgets follow from the top's timing. The top launches the
window and configuration buses from registers in the band, across at most
12 um of channel and about 150 um of wire to four tiles, which takes about
250 ps at SS. The tile is given an input delay of 500 ps, which leaves it
362 ps for a port buffer and the wire to its input register. The top
captures the results in the band about 150 um away, about 200 ps with setup,
so the tile is given an output delay of 470 ps and keeps 392 ps for its
clock to output, a port buffer and the wire. The table lists the budgets.

====================================  ===========  ============
Ports                                 Input (ps)   Output (ps)
====================================  ===========  ============
``win_*``, ``cfg_*``, ``rst_n``,      500          --
``tile_index``
``res_*``                             --           470
``scan_in``, ``scan_out`` (shift)     2,500        2,500
``scan_in``, ``scan_out`` (other)     500          470
====================================  ===========  ============

Every tile input is driven by a ``BUFx4`` in its constraints, and every
output carries 3 fF, a 12 um channel wire of about 2.3 fF and one input of
the top. The routed tile's clock tree has an insertion delay of 231 ps at SS,
162 ps at TT and 123 ps at FF, with at most 11.7 ps of skew (R003).

Each edge pin lies on a track of its layer in every orientation at the
top, and the top's wire ends on it. The end-of-line rules of M4 and M5
(0.025 um of spacing, a keep-out of 0.048 um ahead and 0.024 um aside)
reach past the pin's end and onto the next tracks, so the tile keeps its
own routing clear there. The table gives the sizes (R009).

=========================================  ==============================
Item                                       Value
=========================================  ==============================
Pin depth into the die                     0.180 um west, 0.192 um east
                                           and south
Blocked strip of the pin's layer           0.288 um from the edge
Free stretch of a pin's own track          0.05 um beyond the pin
Opening of the abstract around each pin    0.096 um
=========================================  ==============================

A pin reaches just past the via on the innermost track that crosses it, so
the pin's own net leaves it by a via that lies whole inside the pin. The
abstract covers every routed shape except the pins, and its opening around
a pin stays within the blocked strip.

11.2 Top
--------

The top's die follows from the tile and the band. The table gives the
floorplan of release 1.3's layout (R022 and R025, ``build/fpr/reports/floorplan.rpt``);
release 1.0's (R014) had a tile of 50.436 x 100.872 um and a die of
261.684 x 306.180 um (80,123 um2).

=======================================  ==============================
Item                                     Value
=======================================  ==============================
Tile                                     50.652 x 101.304 um
Channels between tile columns            11.880, 11.664 and 11.880 um
West and east margins                    11.772 and 12.744 um
North and south margins                  2.16 um
Band                                     99.36 um
Die                                      262.548 x 306.720 um (80,529 um2)
Bumps                                    30 (15 VDD, 15 VSS), 50 um
=======================================  ==============================

From south to north the band holds a strip of 40 rows under the program
macros (11.45 um to the south tiles), the row of program macros
(46.8 um), a strip of logic (11.52 um), the row of value-store register
files (28.0 um) and a gap of 2.24 um to the north tiles. The strip under the
program row carries the outer macros' buses towards the loader, because
only M6 runs east and west over the macros. It was widened from 24 to 40
rows once the tile abstract covered all the tile's metal (R010). The
program macros sit flush with the die's west and east edges with a 39.65 um
gap at the centre for the loader. The register files face a 10.8 um spine
whose centre lies 3 sites east of the VSS M7 strap nearest to 20 sites west
of the die's centre, so that the spine's rows hold two VDD and one VSS M7
strap (R011), and the previous-value store lies east of it. The straps
count from the die's west edge, so the spine is placed by them and not by
the centre: placed 20 sites west of the centre of release 1.3's wider die,
the value store stood 0.432 um off the straps, and RAM 3's macro grid met
the M7 vias in 16 M6.W.3 markers at its west edge. The rows in the gap
between RAM 3 and the previous-value store, and in the pocket above the
latter, are cut out, so that they hold no cells: RAM 3's clock buffers had
stood there at the end of rows fed from one side, where the die's worst
drop lay.
The outline goal of the specification is at most 80,600 um2.

The host input budget of 355 ps and output budget of 445 ps count from the
mean clock arrival at the top's registers. The input stream is driven by a
``BUFx4`` from the router beside the west edge, and the output stream carries
12 fF across a channel to the router on the far side.

The top's last repair stage (``flow/top/eco.tcl``) repairs its ports
against budgets 30 ps (setup) and 18 ps (hold) tighter than the
specification's, which is about the amount by which flat timing reads the
ports tighter than the top alone, since the tiles' views are written
without the clock port's driving cell. The same stage swaps the 64 entry
lockup latches to ``DLLx1`` in LVT, on the same footprint: the path that
borrows through them into the tiles' scan inputs was 6.4 ps short at SS in
release 1.3's first layout, and gained 13 ps.

11.3 Round loop
---------------

The round loop takes seven of its ten cycles (section 3). At placement the
window bus had 322 ps of slack, the configuration bus 135 ps and the result
bus 266 ps (R002), so the three reserve cycles are not needed.

12. Power
=========

Bumps at 50 um pitch, alternating VDD and VSS, cover the die and land on M9.
The columns stand 10 um east of centred, so that the middle one runs over
the centre of the value-store row's current (R018), and the rows start from
the south edge, with VSS on the south-west site, so that the value store,
the band's densest current, lies between a VDD bump to its south and a VSS
bump to its north (R011).
M9 and M8 form the mesh under them, of 0.46 um straps at 1 um for each net,
M7 straps run over the tiles and the band, and each tile's grid ends in M6
straps that the top reaches with M7 vias. Over the SRAMs, M5 and M6 straps
join the macros' M4 pins to the M7 straps; over the value store and the
previous-value store the M6 straps are twice as wide as over the program
store, whose M6 carries its buses, and each net has a second M7 strap
1.35 um east of each of the core's, so two in 5.4 um (R018).
Tiles route signals on M1 to M6 and the top on M2 to M7.

The static drop must stay under 3% per rail at 1.25 times the peak load,
which is 2.4% at the peak load of the power workload (every tile evaluating
in each cycle, half the window toggling, each SRAM at 5 mW). The drops of the
levels add, so the top is given 1.8% and the tile 0.5%, 2.3% in all, or
2.875% at 1.25 times the load. From release 1.1 the sign-off holds the top
to 1.62%, 10% under its share, so that an ECO or a changed estimate keeps
it within the share. The tile's analysis is fed at the sites of the
top's M7 vias, so that the drop along its straps between vias is counted.

13. RTL freeze
==============

The RTL is frozen at commit 99df11f, after the first full pass through
routing and sign-off at both levels. Later RTL changes need a reason from a
report, a review or a failing test. Coverage of lines and branches joined the
checks of every landing at the freeze. The freeze ends for release 1.2's
oscillation count alone (section 14), which changes only the status unit,
the output packetizer's pulse that marks an oscillating result, and their
wiring. It ends again for release 1.4 (section 16), which changes the output
packetizer's choice of the next packet (register ``last_status`` and term
``pick_status``) and the IDCODE version in the TAP.

14. Release 1.2 by functional ECO
=================================

Release 1.2 adds the oscillation count of the status packet
(interface section 4.2.1). The tile does not change. The top is not laid
out again: release 1.1's routed top is patched with the new logic, and
the sign-off's frozen check holds everything that the change does not
need.

From release 1.3 the top is laid out by its full flow again (section 15),
and the ECO's own scripts and make targets stay at commit ``333e7f4`` (release 1.2, run R021), where
``make eco-start top-gds`` rebuilds release 1.2. The logic patch
(``eco/patch.py``) and its failing cases remain in the project for the
next change.

14.1 Logic
----------

The output packetizer registers ``oscillating_loaded`` one cycle after it
loads the header of a result whose bit 24 is set. The status unit counts
these pulses in a 16-bit register split into two bytes, with the high
byte's step and the stop at 65,535 each decided by a flag registered one
count ahead. The counter clear comes from the input parser late in the
cycle, so the status unit registers it, shows 0 while the registered
clear is high, and restarts the count from the pulse of that cycle. The
value that a status header loads is then the one that section 4.2.1
gives. The change adds 20 flip-flops, and the 16 data register bits
``host_out_data[79:64]`` get a new input cone.

14.2 Start
----------

The start is release 1.1's routed top. It is rebuilt by the top's own
layout stages, unchanged since release 1.1, from release 1.1's
synthesized netlist of the top, which is committed as a generated file
(``eco/release-1.1/fpr.v``, the netlist of run R018). The netlist rather
than release 1.1's RTL is kept, so that the start does not depend on the
synthesis tool giving the same netlist again. ``make eco-start`` compares
the SHA-256 of the rebuilt ``build/fpr_start/final.def`` with that of
run R018 (``eco/release-1.1/final.def.sha256``) and fails on a
difference.

14.3 Stages
-----------

The following table lists the ECO's stages, in the order in which
``make top-gds`` runs them.

========================  =================================================================
Stage                     Result
========================  =================================================================
synthesis                 ``build/fpr/synth.v`` from the new RTL, the sign-off's
                          ``files.synth``
``eco/patch.py``          new registers, and registers of the start whose inputs changed,
                          found by simulating both netlists under the same 8,192 random
                          patterns at registers, blocks and ports; the fan-in cones of
                          those inputs back to registers, blocks and ports, with the
                          synthesized register names. A cone's net whose gates, or whose
                          support and values, equal those of a net of the start is taken
                          from the start.
``eco/apply.tcl``         on release 1.1's final database: fill out, cells and nets in,
                          changed inputs rewired, gates left dead removed; new registers
                          as scan flip-flops at the mean place of their unit's registers,
                          gates at the mean place of their connections, legalized into
                          free sites with every start cell held; repair of the new cells
                          only; each new flip-flop on the clock leaf of the nearest start
                          register of its clock, and into the chain where it adds least
                          wire, no chain longer than the start's longest plus two; the
                          touched signal nets routed anew, clock nets extended
``eco/repair.tcl``        repair of the ECO's own cells on extracted wires in every mode
                          and corner, start cells held
finish                    fill, final database, DEF, netlist, GDS and parasitics, as for
                          the start (``flow/top/finish.tcl``)
========================  =================================================================

The spares lie 31 um apart across and 51 um up the die, and a group has
one NAND2, one NOR2 and two inverters, so the patch's gates spread over
several groups, each hop driven by the smallest drive in the kit. The
assignment therefore works on timing as well as wire. Synthesis maps the
patch for delay against the arrival and required times of its ports in
the start's routed layout (``eco/patch_timing.tcl``). The assignment folds
a NAND2 that reads a NAND2 of two inverted signals into one AOI22 with its
first input on both pairs, drives an output that takes over eight loads or
more through a spare BUFx4, drives the outputs of the spare flip-flops
through a spare BUFx2 where they feed two gates, merges gates of one kind
on the same inputs, and weighs each net's wire by its slack as the ports'
times and 50 ps a level estimate it, up to sixteen times for a net short of
250 ps. The following table gives the worst setup slack at SS in
functional mode after each step, from the ECO's finish in the working
build.

=======================================================  ===============
Step                                                     Setup at SS
=======================================================  ===============
``result_waiting`` in the term, gates mapped for area    -407 ps
``result_waited`` in the term, gates by wire alone       -587 ps
moves and swaps on the whole wire                        -101 ps
AOI22 fold, BUFx4 on the two wide outputs                -102 ps
BUFx2 on the spare flip-flops' outputs                   -25 ps
wide outputs' buffers also drive the patch's readers     -128 ps
nets between spares counted three times                  -105 ps
nets weighed by estimated slack, reach 300 um            -44 ps
gates of one kind on the same inputs merged              -16 ps
slack weight steeper (sixteen times below 250 ps)        +14.2 ps
=======================================================  ===============

Each stage fails on what it cannot do: a new register without a cone, a
start register or block missing from the new netlist, a changed output
port or clock, a start cell moved by legalization or resized by repair,
or router markers left after five calls. ``make eco-patch-fails`` runs the
patch on a new netlist with one new register's cone cut, and on two equal
netlists, and both must fail.

14.4 Sign-off of the ECO
------------------------

The top's sign-off judges the ECO's result. Its equivalence checks compare
the patched netlist with the new RTL's netlist and with the RTL. Its frozen
table names ``build/fpr_start/final.def`` as the start and keeps the
ports, pins, pin order, outline, the place of every start cell and the
clock tree, and the layers of the power mesh above the signals (M8, M9,
V7 and V8). Fill cells are not counted by the frozen check.

15. Spare cells
===============

From release 1.3 both levels carry spare cells in their base layers, so
that a late fix can be made by changing metal alone. Release 1.3 lays out
both levels anew from release 1.2's RTL with the spares in place. The top
is laid out by its full flow again, not patched (section 14).

15.1 Group
----------

Spares come in groups of 13 cells, each group a complete small kit for a
fix of a few gates and a register. The following table lists one group.
All cells are RVT, the flavour of 94% of the design's cells, so that a
spare behaves like the logic that it joins and leaks no more than it.

=========  =======================  =====  ==================================  ==========
Kind       Cell                     Count  Inputs tied                         Area (um2)
=========  =======================  =====  ==================================  ==========
``dff``    ``SDFHx1_ASAP7_75t_R``   1      ``D``, ``SI``, ``SE``, ``CLK`` low  0.3645
``icg``    ``ICGx1_ASAP7_75t_R``    1      ``ENA``, ``SE``, ``CLK`` low        0.2624
``nand2``  ``NAND2x1_ASAP7_75t_R``  1      ``A``, ``B`` low                    0.0875
``nor2``   ``NOR2x1_ASAP7_75t_R``   1      ``A``, ``B`` high                   0.0875
``aoi22``  ``AOI22x1_ASAP7_75t_R``  1      all four low                        0.1458
``oai22``  ``OAI22x1_ASAP7_75t_R``  1      all four high                       0.1458
``xnor2``  ``XNOR2x1_ASAP7_75t_R``  1      ``A``, ``B`` low                    0.1750
``inv``    ``INVx2_ASAP7_75t_R``    2      ``A`` low                           0.1166
``buf2``   ``BUFx2_ASAP7_75t_R``    1      ``A`` low                           0.0729
``buf4``   ``BUFx4_ASAP7_75t_R``    1      ``A`` low                           0.1021
``tiehi``  ``TIEHIx1_ASAP7_75t_R``  1      --                                  0.0437
``tielo``  ``TIELOx1_ASAP7_75t_R``  1      --                                  0.0437
Group                               13                                         1.6475
=========  =======================  =====  ==================================  ==========

The mix follows the fixes that this design is likely to need. Its logic is
mostly wide selection, compare and count (AND-OR and OR-AND trees, equality
and increment), which the AOI22, OAI22, NAND2, NOR2 and XNOR2 rebuild, as in
release 1.2's count. The flip-flop is the kit's scan flip-flop, the cell of
every register of the design, so that a spare register can join a chain. The
clock gate holds an added register still in the cycles that it must keep. The
inverters give either polarity, and the two buffers restore a slow or long
net. The drives are the smallest that the design's own cells use, since the
flow bars the ``xp`` sizes.

15.2 Tie-offs and names
-----------------------

Each group has its own tie-high and tie-low cell, and every spare input is
tied to the value that holds its output constant whatever one other input
does: the controlling value of a NAND, NOR, AOI or OAI gate, low elsewhere.
The clock pins of the flip-flop and of the clock gate are tied low, so they
are not on the clock tree and never toggle. Outputs are left unconnected. A
metal-only change then takes its constants from its own group and disturbs
no other.

Every spare and tie cell is named ``spare_g<NN>_<kind>`` (``spare_g07_inv1``,
``spare_g07_tielo``), and the group's tie nets ``spare_g<NN>_high`` and
``spare_g<NN>_low``. Groups are numbered from the south-west corner, row by
row. The names are the same at both levels, and inside a tile instance they
gain its name (``u_tile3/spare_g05_dff``).

15.3 Placement
--------------

The groups lie on a regular grid over each level's standard-cell area.
They are created after global placement, each group's cells in two rows
(3.62 um by 0.54 um) centred on its grid point, and legalized by the same
detailed placement as the logic. They are then fixed, and the cells and tie
nets are set dont-touch, so that timing repair, resizing and buffering
neither use nor move them. The scan stitch takes no ``spare_`` flip-flop.
The flow writes each spare's master, place and orientation at this step
(``reports/spares_placed.txt``), and the spare check compares the final
database with it.

The tile has no macros and its pins lie on the west, east and south edges.
Its grid divides the core into 2 columns and 8 rows and puts a group at the
centre of each part, so the groups lie 24.2 um apart across and 12.4 um
apart up the die, and no point of the core is more than 13.6 um from a
group's centre. The outer groups are 13.2 um from the west and east edges
and 7.2 um from the south and north edges, clear of the pins, which reach
0.19 um into the die.

The top's standard-cell area is the band between the tile rows, the
channels between tile columns, and the margins at the die's edges. Its grid
has columns at the centre of every channel and margin and of every tile
column (31.3 um apart, half the tile pitch), and 7 rows from the south to the
north edge (50.8 um apart). A grid point whose group would come within
a macro's halo (2.16 um across, 1.08 um up), within 1.08 um of a tile or
within 2 um of a top-level pin moves to the nearest place within 12 um that
is clear of all three, and is dropped where there is none. The points inside
the tiles are dropped in this way, so the top's groups lie in the channels,
the margins and the band.

Taps, straps and pins are kept apart as follows. The detailed placement
moves a group's cells off the taps. The supply straps lie on M5 and M6 in
the tile and on M2 rails, M5 to M9 at the top, and cover no cell pin below
M2, so every spare pin (on M1) is reached by the router from M2, through
M6 in the tile and M7 at the top.

15.4 Amount and outline
-----------------------

The tile carries 16 groups (26.4 um2, about 1% of its standard-cell
area), and the top about 55 groups (about 1.8% of the top's own
standard-cell area). The share is the spares' area over that of all
standard cells of the level on its final database, spares included,
without taps, fill, decap cells, tiles and macros. Every placed standard
cell of the tile must lie within 20 um of a group's centre, and every placed
standard cell of the top's own logic within 30 um, measured from the cell's
centre to the centre of the box round the group's cells. The tile needs at
least 8 groups.

The spares are counted in the tile's utilization at the floorplan. The
floorplan script adds the area of the tile's groups before it sizes the
die, so the die is still the one whose width comes nearest 52%
(section 11.1). With 16 groups that width is 938 sites (50.652 um, 52.09%).
The tile's die sets the top's (section 11.2), which is then
262.548 x 306.720 um (80,529 um2) against the limit of 80,600 um2, with
channels of 11.664 and 11.880 um. The next tile width that keeps the pins on
the top's tracks is 942 sites, which would make the top 80,795 um2, so 16
groups (0.97% of the tile's cells) is the most that the outline allows,
and the figure that was chosen. The top's 55 groups follow from its grid,
whose pitch the 30 um reach sets, and take 1.8% of its own cells, within the
1.5 to 2% asked.

15.5 Metal-only change
----------------------

The next release makes its functional change through these spares,
judged by the sign-off's frozen check with ``base_layers`` kept. The change
makes three kinds of connection. A spare's input is moved from its group's
tie net to a logic net, and a spare's output drives the net that the fix
needs. A spare flip-flop's clock is moved from its tie to the nearest leaf
net of the clock tree, and its scan input and output are spliced into the
nearest chain, next to a register of the same tile or unit. The change may
remove and add wires and vias on V1 and M2 to M6 in the tile and on V1 and
M2 to M7 at the top. Cells, M1, the rails, the power straps and the fill
stay as they are, and a spare that is not used keeps its ties.

Every spare pin must have an access point for the router. The spare check
gives each open pin a temporary net in its own session, as the change would,
and runs the router's pin access on the final database.

The flow writes a spare-cell list for each level from the final database
(``handoff/fpr_tile.spares.csv``, ``handoff/fpr.spares.csv``), with each
cell's instance, master, group, place, orientation and tie nets, and the
hand-off check compares it with the database.

16. Release 1.4 by metal-only ECO
=================================

Release 1.4 makes the output order fair (interface section 5.3) and reads
IDCODE version 2 (interface section 7). The tile does not change. The top's
base layers stay exactly as release 1.3 built them: the change is made in
metal through the spare cells of section 15, and no cell is added, removed,
moved or resized.

16.1 Logic
----------

The output packetizer gains two registers. ``last_status`` records whether
the last header loaded was a status header, and ``result_waited`` holds
``result_waiting`` of the cycle before. The term
``pick_status = status_pending & !(last_status & result_waited)`` takes the
place of ``status_pending`` in the header select of the first beat, in the
packet's next state and in the oscillation pulse, and the pending flag
clears only when a status header loads. In the TAP, bits 28 and 29 of the
IDCODE capture change from 1 and 0 to 0 and 1.

The choice reads the waiting result one cycle late because the engine's
ready settles about 780 ps into the cycle at SS, and the header select,
which fans out to the 128 data register bits through release 1.3's own
logic, must settle by about 910 ps. With ``result_waiting`` in the term,
the first ECO layout missed setup at SS by 407 ps. Right after a result
packet the late copy can still show the result just sent, but
``last_status`` is then 0 and the copy is not read.

16.2 Start
----------

The start is release 1.3's routed top, rebuilt by the top's own layout
stages from release 1.3's synthesized netlist, which is committed as a
generated file (``eco/release-1.3/fpr.v``, the netlist of run R025), as
release 1.2 did with release 1.1's (section 14.2). ``make eco-start``
compares the SHA-256 of the rebuilt ``build/fpr_start/final.def`` and of the
tile's ``build/fpr_tile/final.def`` with those of run R025 and fails on a
difference. The new RTL's top is synthesized into ``build/fpr/synth.v``,
which is the sign-off's ``files.synth``. Its own layout is not the release.

16.3 Stages
-----------

The following table lists the ECO's stages, in the order in which
``make top-gds`` runs them.

==========================  ===============================================================
Stage                       Result
==========================  ===============================================================
``eco/spare_map.py cones``  nets and load pins of the start's routed netlist to rewire, and
                            the new logic that they need, taken from the new netlist. Both
                            netlists are simulated under the same 8,192 random patterns at
                            registers, blocks and ports, with ``scan_en`` held low. A
                            candidate is a net, a load pin, or a signal of the start read
                            on every load pin that leads only to changed endpoints (as
                            ``status_pending`` is read for ``pick_status``), and its
                            required values are those that make every endpoint that it
                            reaches equal to the new netlist's. The candidate that fixes
                            the most endpoints with the fewest copied gates is taken in
                            each pass, until no endpoint differs.
synthesis onto the spares   the new logic mapped with every cell barred but the spare kinds
                            (``tools/tools.mk``, ``map_to_spares``)
``eco/spare_map.py assign`` each gate on a free spare of its kind, chosen by the wire that
                            it adds to the nets that it joins, in four sweeps; each new
                            register on a spare flip-flop, clocked from the leaf net of the
                            nearest register on an ungated clock leaf, and spliced into the
                            chain ahead of the nearest flip-flop of its unit; the
                            connections, the renewed chain file and the use list
                            ``eco/spares_used.csv``
``eco/spare_apply.tcl``     the connections made on release 1.3's final database, and the
                            changed nets' wiring removed
``flow/top/eco_route.tcl``  the changed nets routed on M2 to M7 in a session in which every
                            other net is held as special wires; a marker that two routed
                            nets leave is given room by routing the held nets within half
                            a micron of it again; the routed nets' wiring is spliced into
                            the patched DEF (``eco/splice_def.py``)
``eco/finish.tcl``          router check, final database, DEF, netlist, the top's own GDS,
                            parasitics and timing reports
``eco/layer_diff.py``       shapes changed on each layer against the start, failing on a
                            change on M8, M9, V7 or V8 or outside the routed nets
==========================  ===============================================================

The spares lie 31 um apart across and 51 um up the die, and a group has
one NAND2, one NOR2 and two inverters, so the patch's gates spread over
several groups, each hop driven by the smallest drive in the kit. The
assignment therefore works on timing as well as wire. Synthesis maps the
patch for delay against the arrival and required times of its ports in
the start's routed layout (``eco/patch_timing.tcl``). The assignment folds
a NAND2 that reads a NAND2 of two inverted signals into one AOI22 with its
first input on both pairs, drives an output that takes over eight loads or
more through a spare BUFx4, drives the outputs of the spare flip-flops
through a spare BUFx2 where they feed two gates, merges gates of one kind
on the same inputs, and weighs each net's wire by its slack as the ports'
times and 50 ps a level estimate it, up to sixteen times for a net short of
250 ps. The following table gives the worst setup slack at SS in
functional mode after each step, from the ECO's finish in the working
build.

=======================================================  ===============
Step                                                     Setup at SS
=======================================================  ===============
``result_waiting`` in the term, gates mapped for area    -407 ps
``result_waited`` in the term, gates by wire alone       -587 ps
moves and swaps on the whole wire                        -101 ps
AOI22 fold, BUFx4 on the two wide outputs                -102 ps
BUFx2 on the spare flip-flops' outputs                   -25 ps
wide outputs' buffers also drive the patch's readers     -128 ps
nets between spares counted three times                  -105 ps
nets weighed by estimated slack, reach 300 um            -44 ps
gates of one kind on the same inputs merged              -16 ps
slack weight steeper (sixteen times below 250 ps)        +14.2 ps
=======================================================  ===============

Each stage fails on what it cannot do: a start register or block missing
from the new netlist, a changed port, an endpoint that no rewiring fixes,
a gate whose nearest free spare adds more than 300 um of wire (five pins,
each a group pitch or two away), two
gates on one spare, a changed cell count, or router markers left after
four rounds. ``make eco-map-fails`` runs the mapping on the placed start
with a reach of 5 um and with two gates fixed on one spare, and both must
fail. It needs no layout, so CI runs it.

16.4 Sign-off of the ECO
------------------------

The top's sign-off judges the ECO's result. Its equivalence checks compare
the changed netlist with the new RTL's netlist and with the RTL. Its frozen
table names ``build/fpr_start/final.def`` as the start and keeps the base
layers, ports, pins, pin order, outline and clock tree, and the layers of
the power mesh above the signals (M8, M9, V7 and V8). The spare flip-flops that hold
``last_status`` and ``result_waited`` are new sinks of the clock tree and
are the two names in its except list. The spare check reads the use list:
a spare that it names must be connected exactly as listed, and every other
spare must still be in its tie state.

Run R028, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of c746f5a, rebuilt the start and the ECO from committed files and
signed off both levels (SIGNOFF PASS), with ``frozen`` passing 11 of 11
items and every own check of ``make signoff`` passing, the whole-die DRC
among them (0 violations). Run R029, the release run at both levels on that
build, passed (``runs/R028-signoff.rst``, ``runs/R029-release.rst``).
