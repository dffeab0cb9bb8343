.. ======================================================================
..  design_review.rst
..  Review findings against the plan and their coverage
.. ======================================================================

=======================
Design review findings
=======================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below gives the failing case, its severity, the fix
now in the specification, and the test or run that covers it. Test names are
runs of the top testbench (``tb/fpr_tb.sv``, ``+test=NAME``) or of the tile
testbench (``tb/fpr_tile_tb.sv``). The status column gives the result of the
last run of that test on the frozen RTL (commit 99df11f).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - The tile is hardened once, so no copy knows which 16 loop nets it
       evaluates or which configuration beats are its own. Seven copies
       compare against the wrong nets.
     - high
     - ``tile_index[2:0]`` on the south edge, tied off per copy, selects the
       current values and matches the beat's tile number.
     - tile ``+test=indices``, top ``+test=programs``
     - passes
   * - R2
     - A resolve right after a loop-net write of the same idle instance is
       admitted into a free slot and reads the old values.
     - high
     - The input parser holds the write until it has landed, and a resolve
       sees every write accepted before it.
     - ``+test=write_resolve``
     - passes
   * - R3
     - Instances that retire into a full result queue repeat rounds, so
       rounds and verdicts depend on output backpressure.
     - high
     - One result entry per slot, written once in the deciding round. The
       slot takes no new instance until the entry is taken.
     - ``+test=backpressure``
     - passes
   * - R4
     - The first resolve after reset, or after a fast drain, is admitted
       before its program has loaded and runs on unknown truth tables.
     - high
     - A request is admitted only into a bank that holds its program valid
       with the load finished.
     - ``+test=programs``
     - passes
   * - R5
     - A program write during its own load or run leaves a mixed or stale
       bank marked valid, or clears a bank still in use.
     - high
     - Banks keep a program tag, a valid bit and their slots. A program
       write is held while its program is queued, loading or in a slot, and
       then clears the valid bit of any bank that holds it.
     - ``+test=rewrite``
     - passes
   * - R6
     - An oscillating result overwrites the previous values, so the next
       converged result reports false change events.
     - medium
     - Only a converged result updates the previous-value store.
     - ``+test=lone``
     - passes
   * - R7
     - A BIST run leaves valid bits that vouch for erased memories.
     - medium
     - An accepted BIST start clears the previous-value and bank valid bits.
     - ``+test=bist``
     - passes
   * - R8
     - A lockup latch driving ``scan_out`` misses the shift budget at either
       level.
     - medium
     - Both lockup latches sit at the top beside the tile pins, and every
       chain ends on a rising-edge flip-flop of the top.
     - chain check in CI, shift simulation, shift-mode timing
     - passes
   * - R9
     - Fewer than 16 lanes breaks the memory map and the throughput.
     - medium
     - ``LANES`` stays 16, and the first synthesis corrects the planned size.
     - first synthesis, cell counts in the plan, section 11
     - done (R001)
   * - R10
     - The IR-drop split reaches the limit exactly and misses the drop along
       the tile's straps between the top's vias.
     - low
     - Top 1.8% and tile 0.5%, and the tile is fed at the top's via sites.
     - drop check at both levels and the combined figure
     - done (R011, R014): top 1.798%, tile 0.300%, both 2.62% at 1.25 times the load
   * - R11
     - Counted from the ``clk`` pin, the top's insertion delay exceeds the
       host output budget.
     - not a fault
     - Port budgets count from the mean clock arrival at the top's
       registers. The port registers stay within the port-skew limit.
     - port slack and port skew at sign-off in func, capture and mbist
     - passes
   * - C1
     - An instance whose result waits under output backpressure is resolved
       again, and the second result is served first, so the host and the
       previous-value store end with stale values.
     - high
     - An instance stays busy until its result is sent and its
       previous-value update is done, and results leave in decision order.
     - ``+test=backpressure``
     - passes
   * - C2
     - A round-limit write changes the limit of queued and running resolves,
       giving false oscillation flags or runs past the limit.
     - medium
     - Each request stores the limit in force when it is accepted.
     - ``+test=lone``
     - passes
   * - C3
     - A core reset alone, shorter than one ``tck`` period, sees the TAP's
       start bit still at 1 as a new start and erases the memories.
     - high
     - The start synchronizer and edge detector reset to 1, so only a new
       rising edge starts a run. The outcome of each reset alone during a run
       is specified.
     - ``+test=bist``, ``+test=resets``
     - passes
   * - C4
     - An asynchronous reset assertion during a memory write changes the
       address inside the setup window and corrupts another word that is
       still trusted.
     - medium
     - The core enters reset at one clock edge through the synchronizer's
       extra register, every memory-driving register is reset synchronously,
       and the surviving contents are specified.
     - ``+test=resets``
     - passes

2. Release 1.2: oscillation count
=================================

The oscillation count of release 1.2 (interface specification, section
4.2.1) was worked through in the same way, by the cases below, in which a
count step, a clear and a status header load meet. Each case states the rule
that the specification now fixes and the run that checks it. The status
column gives the result on the RTL of commit d650b0b. The run
``+test=oscillation`` is not among the twelve runs of ``design.json``,
whose list is full. The sign-off configuration names it as an extra bench,
so the sign-off's coverage and mutant checks run it (``tb/README.rst``,
sections 3 and 5). Its bench check and a release run leave it out, so
``make top-oscillation-test`` also runs it on its own in ``make signoff``
and in CI.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - O1
     - A clear and the count step of a result fall at one edge. If the step
       wins, a result loaded before the clear is counted after it, and if
       the clear also drops the next step, a result loaded after it is lost.
     - medium
     - The step at the clear's edge is lost, and every result whose header
       is loaded in the clear's cycle or later is counted.
     - ``+test=oscillation``: a directed sweep of 21 clear positions around
       one result's count step, with the clear's cycle read from the cycle
       count behind it. The result must count when its header was loaded
       in the clear's cycle or later, and the sweep must meet the step
       itself and the cycles on both sides of it.
     - passes
   * - O2
     - A 16-bit count wraps to 0 after 65,535 oscillating results and
       reports a quiet design.
     - medium
     - The count stops at 65,535 and is cleared only by a clear or a reset.
     - ``+test=oscillation``: 65,538 oscillating results, status packets
       showing every count from 256 to 65,471, then exactly 65,533 and
       65,534, and 65,535 four times, then a clear at saturation
     - passes
   * - O3
     - A status header waits at the held output while results are counted.
       A count read when the host takes the header includes results behind
       it, and a result held at the port across a clear is counted after
       the clear.
     - medium
     - A status header shows the count of the cycle in which it is loaded,
       and a result counts from the load of its header, held or not.
     - ``+test=oscillation``: a status header held 250 cycles behind a
       result counted at the held port, with nine results waiting behind
       it. The model compares every status packet of every run.
     - passes
   * - O4
     - A clear is accepted after a status request and before its header is
       loaded, so the packet could show either count.
     - low
     - The packet shows the state of its load cycle, so it shows the clear.
     - ``+test=oscillation``: a second status requested and a clear
       accepted while the first status header is held. The bench checks
       that the clear came between that request and its header load, and
       that the packet shows 0. A directed sweep of 13 clear positions
       around a status header load, which must show 0 when loaded after
       the clear's cycle and the count before the clear otherwise, and must
       meet the clear's cycle and the two after it.
     - passes
   * - O5
     - A status packet overtakes results that have not started. A count
       taken from the decision of a result includes results behind the
       status packet.
     - medium
     - The count follows the output stream. A result is counted one cycle
       after its header is loaded, and a status header is loaded at least
       three cycles after the header of any result ahead of it.
     - ``+test=oscillation``, ``+test=random``, ``+test=resets``,
       ``+test=write_resolve``: the model's exact count
     - passes

3. Release 1.3: spare cells
===========================

The spare-cell plan of release 1.3 (plan, section 15) was worked through by
the cases below, in which a flow step or a later metal-only change meets a
spare. The project's spare check (``make spares-check``) reads each level's
final database, and its failing cases run in CI. The status column gives the
result of run R025 (R022 where so marked).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Check or run
     - Status
   * - S1
     - A spare input is left floating after an optimization drops its tie
       net, so the cell leaks and its output is unknown.
     - medium
     - Every spare input is tied within its group, and the tie nets are
       set dont-touch.
     - spare check, every input tied; failing case with one input left
       floating
     - passes
   * - S2
     - Timing repair resizes or buffers a spare, or removes it as a cell
       without loads, so the next release finds another cell or none.
     - high
     - Spares are fixed and dont-touch from the step that places them.
     - spare check, each spare's master, place and orientation equal to
       those written when it was placed; failing case with a group
       removed
     - passes
   * - S3
     - The scan stitch takes a spare flip-flop, whose clock is tied, into a
       chain, so the chain no longer shifts.
     - high
     - The stitch takes no ``spare_`` flip-flop.
     - spare check, no spare in a chain; scan shift simulation of the
       routed top
     - passes
   * - S4
     - The tree builder hangs a spare flip-flop or clock gate on the clock
       tree, so it toggles and loads the tree.
     - medium
     - Clock pins of spares are tied low before the tree is built.
     - spare check, no spare on a clock net; failing case with a spare
       on the clock tree
     - passes
   * - S5
     - A group lies under a macro's halo, beside a tile pin or on a tap,
       so a later change cannot reach its pins.
     - medium
     - Grid points move clear of halos, tiles and pins, and the detailed
       placement moves cells off taps.
     - spare check, clearances and pin access; router and whole-die DRC
       on the final layout
     - passes (R025): the spare check and the whole-die DRC with 0
       violations; R022's layout had one marker, at a tile pin and not
       at a spare (R022 section 7.1), which the grown tile abstract
       removed
   * - S6
     - The spares enlarge the tile, so the top's outline passes
       80,600 um2.
     - high
     - The tile's groups are sized so that the top still fits.
     - floorplan reports; sign-off outline limits
     - passes
   * - S7
     - Two groups share a tie cell, so a change that takes a constant from
       one group moves the other's ties too.
     - low
     - Each group has its own tie-high and tie-low cell and nets.
     - spare check, ties per group; failing case with an input on another
       group's tie
     - passes
   * - S8
     - A fix is needed far from every group, so its wire exceeds a cycle.
     - medium
     - Groups on a grid, 20 um reach in the tile and 30 um at the top.
     - spare check, reach on the final database
     - passes
   * - S9
     - The hand-off list of spares differs from the database that it
       describes.
     - medium
     - The list is written from the final database.
     - hand-off check, spare list against the database
     - passes

4. Release 1.4: output order and IDCODE
=======================================

The output order of release 1.4 (interface specification, section 5.3) and
its IDCODE version (section 7) were worked through by the cases below, in
which a status request, a waiting result, a header load and the events
around them meet. Each case states the rule that the specification now fixes
and the runs that check it. The change is made on release 1.3's routed top
through its spare cells. The bench's runs check the RTL against each rule,
and the sign-off's equivalence checks (``equiv`` and ``rtl``) compare the
ECO's netlist with that RTL. The status column gives the state on the
release 1.4 RTL and on the ECO's layout of run R028, the clean-checkout
sign-off of commit c746f5a.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - A1
     - A host sends its next status request as soon as each status packet
       starts, so a status packet is always pending. It goes ahead of every
       result that has not started, no result leaves, the slots fill with
       undelivered results and admission stops.
     - high
     - At a packet boundary with a status packet pending and a result
       waiting, the status packet goes first unless the last header loaded
       was a status header. The two kinds alternate, and each waits for at
       most the packet in progress and one packet of the other kind.
     - the bench's status-starvation case; sign-off ``equiv`` and ``rtl``
     - passed (bench, R028 equiv and rtl)
   * - A2
     - A boundary held by output backpressure lasts many cycles, and a
       result is offered during it while a status packet is pending. A
       choice fixed when the boundary is reached and one made when the
       header is loaded send the two packets in different orders.
     - medium
     - The choice is made in the cycle in which the header is loaded, so it
       can change while ``host_out_ready`` is low.
     - the bench's status-starvation case
     - passed (bench)
   * - A3
     - The kind of the last header survives a core reset, or is changed by
       a counter clear or a BIST run, so the first choice after these
       depends on traffic that came before them.
     - low
     - Reset clears the last header, so a pending status packet goes first
       after reset. A counter clear and a BIST run leave it as it is.
     - the bench's status-starvation case; sign-off ``equiv`` and ``rtl``
     - passed (bench, R028 equiv and rtl)
   * - A4
     - A result that goes ahead of a pending status packet is counted one
       cycle after its header is loaded. A status header loaded before the
       count steps would miss an oscillating result ahead of it.
     - medium
     - A result has three beats, so the status header is loaded at least
       three cycles after the result's header, a cycle after the count
       shows it. The count includes every result ahead in the stream.
     - the bench's status-starvation case
     - passed (bench)
   * - A5
     - A status packet passed over by a result shows in its second beat the
       state of the boundary at which it was passed over, not that of its
       own header load.
     - low
     - Both status beats show the state of the cycle in which the status
       header is loaded, also when a result went first.
     - the bench's status-starvation case
     - passed (bench)
   * - A6
     - The pending status clears at every header load, as in release 1.3.
       A status packet passed over by a result is then dropped, and the
       request held behind it is taken in its place, so one status request
       is never answered.
     - high
     - The pending status clears only when a status header is loaded. A
       status request accepted while a status packet is pending is held
       until that packet has started, which can be one result packet later
       than before.
     - the bench's status-starvation case; sign-off ``equiv`` and ``rtl``
     - passed (bench, R028 equiv and rtl)
   * - A7
     - A BIST start arrives while a status packet is pending behind a
       result that goes first. A run that started once the results had
       drained would leave the status packet to be sent during the run.
     - low
     - The start still waits until the output is idle with no status packet
       pending, so the status packet leaves before the run.
     - the bench's status-starvation case; sign-off ``equiv`` and ``rtl``
     - passed (bench, R028 equiv and rtl)
   * - A8
     - The engine's ready settles about 780 ps into the cycle at SS. Read
       by the choice, it reaches the header select of the 128 data
       register bits late, and the first ECO layout missed setup at SS by
       407 ps.
     - medium
     - The choice counts a result as waiting from the cycle after the
       engine offers it (register ``result_waited``), so the select reads
       registers only. Right after a result packet the copy can still show
       the result just sent, but ``last_status`` is then 0 and the copy is
       not read.
     - the bench's status-starvation case; sign-off ``equiv``, ``rtl`` and
       ``slack``
     - passed (bench, R028 equiv, rtl and slack)
   * - I1
     - Release 1.4 is made in metal alone and would keep release 1.3's
       IDCODE, so a tester cannot tell which output order a part follows.
     - medium
     - The version field is 2 from release 1.4 (32'h2FB1_0001), and the
       part number and manufacturer field are kept. A part of release 1.3
       reads 32'h1FB1_0001.
     - ``+test=bist`` (IDCODE after each TAP reset); ``make bist-timing``
       (IDCODE read on the RTL and the routed netlists); ``make
       netlist-bist`` (BIST from the TAP on the routed netlists); sign-off
       ``equiv`` and ``rtl``
     - passed on the RTL (``+test=bist``), in R028's equiv and rtl, and
       by ``make netlist-bist`` and ``make bist-timing`` (IDCODE
       2FB10001 on the RTL and the routed netlists) on R028's build
