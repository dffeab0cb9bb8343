.. ======================================================================
..  interface.rst
..  Ports, packets, registers and ordering rules
.. ======================================================================

=================================
Gadfly-FPR resolver interface
=================================

1. Overview
===========

The resolver ``fpr`` takes host packets on a 128-bit input stream, evaluates
loop and latch groups until they reach a fixpoint, and returns result and
status packets on a 128-bit output stream. All host traffic is synchronous to
``clk``. A test access port on ``tck`` runs the memory BIST and selects test
mode. This document gives everything that is visible at the ports, fully
enough to verify the design from. Bit 0 is the least significant bit of every
field, and reserved bits are sent as 0 and ignored on receipt.

2. Ports of ``fpr``
===================

The top-level ports are listed below. Every input except ``rst_n``,
``trst_n``, ``tck`` and ``clk`` is sampled on the rising edge of its clock.

========================  =====  =========  ====================================================
Port                      Dir    Clock      Function
========================  =====  =========  ====================================================
``clk``                   in     --         core clock, 1.125 GHz (0.8888 ns)
``rst_n``                 in     async      core reset, active low, at least 16 ``clk`` cycles
``host_in_data[127:0]``   in     ``clk``    input beat
``host_in_valid``         in     ``clk``    input beat valid
``host_in_ready``         out    ``clk``    input beat accepted when valid and ready are high
``host_out_data[127:0]``  out    ``clk``    output beat
``host_out_valid``        out    ``clk``    output beat valid
``host_out_ready``        in     ``clk``    output beat taken when valid and ready are high
``tck``                   in     --         test clock, up to 25 MHz, asynchronous to ``clk``
``tms``                   in     ``tck``    TAP mode select, sampled on the rising edge
``tdi``                   in     ``tck``    TAP data in, sampled on the rising edge
``tdo``                   out    ``tck``    TAP data out, changes on the falling edge
``trst_n``                in     async      TAP reset, active low, at least 2 ``tck`` cycles
``scan_en``               in     ``clk``    scan shift enable (test mode only)
``scan_in[63:0]``         in     ``clk``    scan chain inputs
``scan_out[63:0]``        out    ``clk``    scan chain outputs
========================  =====  =========  ====================================================

``host_in_ready`` and ``host_out_valid`` come straight from registers. A beat
is transferred in each ``clk`` cycle in which valid and ready are both high
at the rising edge. A source holds valid, and its data, until the beat is
taken. The host must take output beats without waiting for its own input
beats to be accepted.

3. Host input packets
=====================

Every input packet starts with a header beat whose bits [127:124] give the
packet type. The packet types are listed below.

======  ===================  =====  ==================================================
Type    Packet               Beats  Header fields
======  ===================  =====  ==================================================
4'h1    value write          2      [5:0] instance, [120] part (0 loop nets, 1 boundary inputs)
4'h2    resolve request      1      [5:0] instance, [11:8] program
4'h3    program write        3      [11:8] program, [18:16] macro, [21:20] word
4'h4    register write       1      [7:0] round limit, [8] clear the counters
4'h5    status request       1      none
other   unknown              1      none
======  ===================  =====  ==================================================

3.1 Value write
---------------

The data beat carries 128 values, net *n* in bit *n*. With part 0 it replaces
loop nets 0 to 127 of the instance, which are window bits 0 to 127. With part
1 it replaces boundary inputs 0 to 127, which are window bits 128 to 255.

3.2 Resolve request
-------------------

The request runs the instance on the program until it converges or reaches
the round limit, and then returns one result packet (section 4.1). The round
limit in force when the request is accepted is stored with it and used until
the instance retires. A later register write changes neither queued nor
running requests.

3.3 Program write
-----------------

The two data beats carry one 256-bit word of the program store: bits [127:0]
first, then bits [255:128]. A program occupies words 4 *p* to 4 *p* + 3 of
each of the six program macros. Macro values 6 and 7 are malformed (section
3.6).

A program is an image of 6,144 bits, 48 bits for each of the 128 lanes. Lane
*L* evaluates loop net *L*, and its configuration is image bits [48 *L* + 47 :
48 *L*]:

===========  ======================================================
Bits         Field
===========  ======================================================
[15:0]       truth table, output for operand values {x3, x2, x1, x0}
[23:16]      operand 0 select, a window bit 0 to 255
[31:24]      operand 1 select
[39:32]      operand 2 select
[47:40]      operand 3 select
===========  ======================================================

The new value of lane *L* is bit {x3, x2, x1, x0} of its truth table, where
x *j* is the window bit that select *j* names. The image is cut into 48 beats
of 128 bits. Tile *t* holds lanes 16 *t* to 16 *t* + 15, which are image bits
[768 *t* + 767 : 768 *t*], as its beats 0 to 5 (beat *b* is tile bits [128 *b*
+ 127 : 128 *b*]). Word *w* of macro *m* holds two beats. With *j* = 4 *m* +
*w*, *k* = *j* div 6 and *b* = *j* mod 6:

* word bits [127:0] are beat *b* of tile W[*k*], with W = (0, 1, 4, 5),
* word bits [255:128] are beat *b* of tile E[*k*], with E = (2, 3, 6, 7).

The loader sends the low half of each word to the west tiles and the high half
to the east tiles, so each word is read once.

3.4 Register write
------------------

A round limit of 1 to 255 replaces the limit. Bit 8 set clears the cycle,
round and oscillation counters (section 4.2). A limit of 0 is malformed: the packet is
dropped whole and counted. The limit is 255 after reset.

3.5 Status request
------------------

The request is answered by one status packet (section 4.2).

3.6 Malformed and unknown packets
---------------------------------

A header with an unknown type is dropped as a one-beat packet. A program write
naming macro 6 or 7 is taken whole, with its two data beats, and dropped. A
register write with a limit of 0 is dropped. Each of these adds one to the
error count, which saturates at 65,535 and is cleared only by reset. A
malformed packet is counted when the parser takes its header, so a program
write that names macro 6 or 7 is counted before its data beats.

4. Host output packets
======================

Every output packet starts with a header beat whose bits [127:124] give the
type. Beats of one packet leave in consecutive transfers, and packets never
interleave.

======  ===========  =====
Type    Packet       Beats
======  ===========  =====
4'h1    result       3
4'h2    status       2
======  ===========  =====

4.1 Result
----------

The result packet carries the following beats.

=====  ========  ==================================================================
Beat   Bits      Field
=====  ========  ==================================================================
0      [5:0]     instance
0      [11:8]    program
0      [23:16]   rounds, 1 to 255
0      [24]      oscillating (1) or converged (0)
0      [25]      previous values were valid
1      [127:0]   values of loop nets 0 to 127 after the deciding round
2      [127:0]   change events
=====  ========  ==================================================================

Bits of beat 0 that the table does not name ([7:6], [15:12] and [123:26])
are sent as 0.

A round evaluates all 128 lanes on the window as it stood at the start of the
round (every lane sees the old values), and then replaces the 128 loop nets.
Round *r* is the deciding round when no loop net changed in it (converged,
rounds = *r*), or else when *r* equals the stored round limit (oscillating,
rounds = limit). Rounds are counted from 1. The values after the deciding
round stay in the value store.

The change events are the values XOR the instance's previous values. If the
instance has no valid previous values, every change bit is 1 and beat 0 bit 25
is 0. A converged result then stores its values as the previous values and
marks them valid. An oscillating result leaves the previous values as they
are.

4.2 Status
----------

Both beats of the status packet show the state in the cycle in which its
header is loaded into the output register, however late the host takes
them. Under output backpressure that cycle can come long before the host
takes the header, and a later packet can change the state meanwhile. The
header is loaded as soon as the packet in progress has left, unless a
waiting result goes first under the order of section 5.3 (release 1.4). The
header is then loaded after that result has left, and both beats show the
state of that later cycle.

=====  ==========  ==============================================================
Beat   Bits        Field
=====  ==========  ==============================================================
0      [7:0]       round limit
0      [12:8]      queued resolve requests, 0 to 16
0      [25:16]     occupied slots, one bit for each of the ten slots
0      [26]        configuration loader busy
0      [27]        memory BIST requested or running
0      [35:32]     program held by bank 0
0      [36]        bank 0 valid
0      [43:40]     program held by bank 1
0      [44]        bank 1 valid
0      [63:48]     error count
0      [79:64]     oscillation count (release 1.2), saturating at 65,535
0      [123:80]    reserved, sent as 0
1      [31:0]      cycle count, every ``clk`` cycle since reset or clear
1      [63:32]     round count, completed rounds since reset or clear
1      [127:64]    previous values valid, one bit for each instance
=====  ==========  ==============================================================

Each completed round is 128 evaluations, so the evaluation rate over an
interval is 128 times the change in round count over the change in cycle
count. Both counters wrap at 2^32.

Bits of beat 0 that the table does not name ([15:13], [31:28], [39:37] and
[47:45]) are sent as 0, like the reserved field. A bank's program field is
free while its valid bit is 0.

The cycle count is 0 in the cycle after the edge that clears it, which is
the edge at which the core leaves reset or the edge that ends the cycle in
which the clearing register write takes effect (section 4.2.1).

An instance's previous-value valid bit is set once the engine has updated
its previous values, whether or not the result has left: a status header
loaded after the result's last beat is loaded shows it, and one loaded
earlier, also one ahead of the result in the stream, may.

4.2.1 Oscillation count
~~~~~~~~~~~~~~~~~~~~~~~

The oscillation count (beat 0 bits [79:64], from release 1.2) is the number
of result packets with the oscillating bit (beat 0 bit 24) that left on the
output stream ahead of this status packet, since reset or since the last
clear. It stops at 65,535. Its timing, in cycles of ``clk``, where "loaded in
cycle *t*" means loaded into the output register by the edge that ends cycle
*t*:

- A result whose header is loaded in cycle *t* is counted at the edge that
  ends cycle *t* + 1; the count shows it from cycle *t* + 2.
- The beats of a packet leave in consecutive loads, so a status header is
  loaded in cycle *t* + 3 or later after a result header loaded in cycle *t*.
  A status header that is loaded in the next cycle after the result's last
  beat, or later, therefore shows the result counted. A status packet never
  counts a result behind it in the stream: that result's header is loaded
  after the status header.
- A status header shows the count of the cycle in which it is loaded, also
  when the host takes it later (output backpressure); results counted
  meanwhile are shown by the next status packet.
- A register write with bit 8 set clears the count at the edge that ends the
  cycle in which the write takes effect, cycle *c*, as it clears the cycle and
  round counters. A count step that falls at that same edge is lost: a
  result whose header was loaded in cycle *c* - 1 is not counted. Results
  whose headers are loaded from cycle *c* on are counted, also those that
  were queued in the result engine or held by backpressure at the clear.
- A clear between the acceptance of a status request and the loading of its
  header is shown by that status packet, which shows the state of the cycle
  in which its header is loaded.
- Reset clears the count.

5. Ordering and conflicts
=========================

5.1 In-order input
------------------

Input packets take effect in the order in which they are accepted. The input
parser handles one packet at a time. A packet whose effect must wait, as listed
below, holds the parser. The input buffer can still take one more beat after
the held packet's last beat, because ``host_in_ready`` comes from a register,
and ``host_in_ready`` then stays low until the held packet has taken effect.
The buffered beat takes effect after the held packet, in order. A resolve
request therefore sees every value and program write accepted before it, and
none accepted after it. A host that needs to know that a write has landed
sends a status request behind it and waits for the status packet.

An instance is busy from the acceptance of a resolve request naming it until
the result engine has sent the last beat of its result and finished its
previous-value update. Its previous-value valid bit can show in a status
packet before then (section 4.2). The following rules apply.

====================================  =============================================================
Request                               Outcome
====================================  =============================================================
value write, instance busy            held until the instance is no longer busy, then written
value write of loop nets              also waits for the write-back port, which the scheduler frees
                                      by leaving one issue cycle empty (at most one round of ten
                                      cycles once a slot is free)
resolve, queue full                   held until an entry frees (16 entries)
resolve of a busy instance            queued; it is admitted only after the earlier result is done,
                                      so two results of one instance leave in request order
program write, program queued,        held until the program is neither queued nor in a slot
loading or in a slot                  and the loader is idle, then written; it clears the valid
                                      bit of any bank that holds the program
program write, loader busy            held until the loader is idle
register write                        immediate; queued and running requests keep their limits
status request, status pending        held until the pending status packet has started, which can
                                      be after one result that goes first (section 5.3)
====================================  =============================================================

5.2 Admission and rounds
------------------------

Queued requests are admitted in order into the ten slots of the round wheel.
Slot *s* issues a round in every cycle whose number is *s* modulo 10. The
request at the head is admitted when all of the following hold:

* its instance is not in a slot,
* a configuration bank holds its program, valid and completely loaded,
* no instance of another program is in a slot,
* a slot is free (not holding an instance, and not holding an undelivered result).

When the head request's program is in neither bank, the loader fills the bank
that no occupied slot uses, in 24 cycles, and marks it valid with the program
number. When no occupied slot uses either bank, it fills a bank that is not
valid, bank 0 first, and otherwise the bank that the last admission did not
use. A program change therefore costs the longer of the drain of the old
program and the load. With ten instances of one program in the slots, 128
evaluations complete in every cycle. A lone instance completes one round every
ten cycles.

5.3 Output
----------

Results leave in the order in which their instances decided. Output
backpressure stalls only the output: instances keep running, and a slot that
has decided holds its result until it is sent.

The next packet is chosen at a packet boundary, in the cycle in which its
header is loaded into the output register. For this choice a result waits
from the cycle after the result engine offers it until its header is loaded,
so that the engine's ready signal, which settles late in the cycle, stays out
of the header select. At an idle output with no status packet pending, a
result's header is loaded in the cycle in which the engine offers it. A
status packet pending in that cycle goes first, whatever the last header,
so at an idle output the last header never decides: it decides only behind
a packet in progress or a stalled output. From release 1.4 a pending status
packet and a waiting result take turns, as the table below gives. The last header is that of the packet whose header was loaded
last before the boundary, however long the output has been idle since.

==============  ==============  ==============================  ===========
Status pending  Result waiting  Last header                     Next packet
==============  ==============  ==============================  ===========
no              no              any                             none
no              yes             any                             result
yes             no              any                             status
yes             yes             result, or none since reset     status
yes             yes             status                          result
==============  ==============  ==============================  ===========

While both kinds wait they alternate, a status packet and then a result. A
status packet therefore waits for at most the packet in progress and one
result, and a waiting result for at most the packet in progress and one
status packet. The engine offers a result four cycles after the last beat
of the result ahead of it is loaded, at the earliest, so while a status
packet is always pending and the host takes every beat, two status packets
can leave between two results. In release 1.3 and earlier a pending status
packet went ahead of every result that had not started, so a host that
always kept a status request pending received no result.

The following cases are fixed as well.

* Reset clears the last header to none, so after reset a pending status
  packet goes first. A counter clear (section 3.4) and a BIST run
  (section 5.4) leave the last header as it is.
* Under output backpressure the choice is made in the cycle in which the
  header is loaded, not when the boundary is reached, so it can change while
  ``host_out_ready`` is low. When the last header was a status header, a
  result offered during the wait goes ahead of a status packet that was
  pending before it.
* A result that goes first is ahead of the status packet in the stream. The
  status header is loaded at least three cycles after that result's header,
  so the packet's oscillation count (section 4.2.1) includes the result.

5.4 Memory BIST and traffic
---------------------------

A BIST start (section 7) stops the input parser, waits until the core is
idle (no queued request, no occupied slot, loader and result engine idle, no
status packet pending, output packet finished), and then runs. The run falls after the last packet that the parser has taken
when the request reaches it. Packets still in the input buffer, and a
packet whose remaining beats could not be accepted before ``host_in_ready``
fell, take effect after the run, whole. A status packet pending at the start
therefore leaves before the run, in the order of section 5.3.
``host_in_ready`` is low from the start request until the run has ended. The start clears the previous-value valid
bits and both banks' valid bits. After a clean run every memory word is 0.
The round limit, the error count and the counters are kept. A start that
arrives while a run is requested or in progress is ignored.

6. Resets
=========

6.1 Core reset ``rst_n``
------------------------

``rst_n`` is asserted asynchronously and must stay low for at least 16 ``clk``
cycles. The core enters reset within three cycles of the falling edge and
leaves it three cycles after the rising edge. While the core is in reset,
``host_in_ready`` and ``host_out_valid`` are low. ``host_in_ready`` rises at
the fourth rising edge of ``clk`` after ``rst_n`` rises, so the first input
beat can be taken at the fifth. Reset clears the queue, the slots, the busy instances, both banks' valid bits, the previous-value valid
bits, the counters, the error count and the output's last header
(section 5.3), and sets the round limit to 255.

The contents of the value store and the program store survive a core reset,
because every register that drives a memory is reset synchronously, all at
the same edge. A write whose last beat was accepted at least 16 cycles before
``rst_n`` fell has landed. A later one, or one held under section 5.1, may be
lost, but a word is written whole or not at all, and no other word changes.
Packets not complete when the core enters reset are discarded, and so are
undelivered results.

A core reset during a BIST run ends the run. The BIST status then reads not
done, the memory contents are undefined, and the host port resumes after the
reset. The TAP is not affected, and a start bit left at 1 does not start a
new run: only a new rising edge of the start bit does.

A core reset also clears the done bits of a run that had ended. A Capture-DR
three or more ``tck`` cycles after the core enters reset reads 0 until a new
run has ended. The start bit is synchronized to ``clk`` in two stages. An
Update-DR that raises it before the core leaves reset (the third rising edge
of ``clk`` after ``rst_n`` rises) starts no run, and one more than a cycle
after that edge starts a run. An Update-DR within the cycle after that edge
may or may not start a run.

6.2 TAP reset ``trst_n``
------------------------

``trst_n`` is asserted asynchronously and must stay low for at least two
``tck`` cycles (or ``tms`` high for five ``tck`` cycles). It puts the TAP
into Test-Logic-Reset with IDCODE in the instruction register, clears the
start bit and test mode, and leaves the core alone. A BIST run in progress
completes, and its status can be read afterwards. A start bit that
``trst_n`` clears within a ``clk`` cycle of its Update-DR may or may not
start a run. A run once requested completes.

7. Test access port
===================

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
4'b0101. The instructions are listed below. Every code not listed selects
BYPASS. The TAP has no boundary-scan register, because the resolver is a block
inside a chip, so EXTEST and SAMPLE/PRELOAD are not provided.

=======  ========  =========  ===========================================================
Code     Name      DR length  Function
=======  ========  =========  ===========================================================
4'b0001  IDCODE    32         32'h2FB1_0001; loaded at Test-Logic-Reset
4'b1000  MBIST     99         BIST start (update) and status (capture)
4'b1001  SCAN      1          sets test mode while it is the current instruction
4'b1111  BYPASS    1          bypass register, captures 0
=======  ========  =========  ===========================================================

The IDCODE holds version 2, part number 16'hFB10 and a manufacturer field of
0, which chip integration replaces, and bit 0 is 1. The version is 2 from
release 1.4 and 1 before it, so a part of release 1.3 reads 32'h1FB1_0001. A
revision made in metal alone keeps the part number and is told apart by the
version field. Data shift in LSB first, and ``tdo`` changes on the falling
edge of ``tck``.

MBIST data register. Update-DR loads bit 0 into the start bit. A rising edge
of the start bit requests a run. Capture-DR loads the status of each macro *m*
into bits [9 *m* + 8 : 9 *m*], and the other bits are ignored on update.

==========================  ===========================================
Bits                        Field
==========================  ===========================================
9 *m*                       done
9 *m* + 1                   fail
9 *m* + 8 : 9 *m* + 2       first failing address
==========================  ===========================================

The status reads 0 until the run has ended. The macros are numbered as listed
below.

=====  ===================================  ======================
*m*    Store                                Macro
=====  ===================================  ======================
0-3    value store RAM 0 to 3               ``fakeregfile_64x64``
4      previous-value store                 ``fakeram7_128x64``
5-10   program store macro 0 to 5           ``fakeram7_64x256``
=====  ===================================  ======================

The run is a March C- at the core clock on all eleven macros in parallel,
with solid backgrounds: up (w0), up (r0, w1), up (r1, w0), down (r0, w1),
down (r1, w0), up (r0). The first failing address is that of the first read
in the run that returned a wrong word.

The sequencer steps through the 128 addresses of the largest macro with one
operation in each ``clk`` cycle, and the 64-word macros are idle at addresses
64 to 127. A run is therefore ten operations on each of 128 addresses, or
1,280 cycles. ``host_in_ready`` is low from the fourth rising edge of ``clk``
after the falling edge of ``tck`` in Update-DR (the fifth if the
synchronizer resolves late). When the core is idle at the request, it stays
low for exactly 1,285 cycles, which are the march and five cycles for the
idle check, the read pipeline and the end of the request. A Capture-DR before
``host_in_ready`` rises reads 0, and one three or more ``tck`` cycles after it
rises reads every done bit as 1.

8. Test mode and scan
=====================

The SCAN instruction sets test mode. In test mode the core reset follows
``rst_n`` without the synchronizer: the core's registers take ``rst_n`` at
the next rising edge of ``clk``, and the tiles' registers one edge later.
Clock gates pass the clock while ``scan_en`` is high. There are 64 scan chains from ``scan_in[k]`` to
``scan_out[k]``. The chain description (``handoff/fpr.chains.rst``) lists each
chain's cells in shift order. ``scan_en`` and ``scan_in`` must be 0 in
functional mode.

9. Tile ports
=============

The hardened tile ``fpr_tile`` has the ports below. Every port is registered
inside the tile, and results appear exactly three cycles after their window.
``res_tag``, ``res_bank``, ``res_value`` and ``res_change`` carry a result only
in a cycle with ``res_valid`` high, and their values in other cycles are free.

======================  =====  ======================================================
Port                    Dir    Function
======================  =====  ======================================================
``clk``                 in     core clock
``rst_n``               in     synchronous reset, active low
``tile_index[2:0]``     in     copy number, tied off by the top
``win_valid``           in     window valid
``win_data[255:0]``     in     window: loop nets 0-127, boundary inputs 128-255
``win_tag[9:0]``        in     round tag {slot[3:0], instance[5:0]}
``win_bank``            in     configuration bank for this window
``cfg_valid``           in     configuration beat valid
``cfg_bank``            in     bank to load
``cfg_tile[2:0]``       in     tile number of the beat
``cfg_beat[2:0]``       in     beat number 0 to 5
``cfg_data[127:0]``     in     beat data
``res_valid``           out    result valid
``res_tag[9:0]``        out    round tag of the window
``res_bank``            out    bank of the window
``res_value[15:0]``     out    new values of lanes 0-15
``res_change[15:0]``    out    change bits of lanes 0-15
``scan_en``             in     scan shift enable
``scan_in[7:0]``        in     scan chain inputs
``scan_out[7:0]``       out    scan chain outputs
======================  =====  ======================================================

Lane *k* of the tile with index *t* evaluates loop net 16 *t* + *k* and
compares it with window bit 16 *t* + *k*. A beat with ``cfg_tile`` equal to
the tile's index and ``cfg_beat`` *b* writes bits [128 *b* + 127 : 128 *b*]
of bank ``cfg_bank``. A bank is never loaded while a window that uses it is in
the tile, so a beat that writes a bank is never sampled at the edge that
samples a window on that bank, at the edge before it or at the two edges after
it. A window or beat sampled while ``rst_n`` is low is dropped, and one sampled at
the first edge after ``rst_n`` rises is taken. Reset clears the tile's valid
bits and leaves the banks as they are.
