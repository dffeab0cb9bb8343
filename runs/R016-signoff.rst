.. ======================================================================
..  R016-signoff.rst
..  Mutant survivors, DRC windows and the clean-checkout run
.. ======================================================================

R016 Release 1.0.1
==================

Release 1.0 (R014, R015) left seven mutants that no bench run caught, six
at the top and one in the tile, and one window of the tile's DRC that no
draw had checked. This run answers each survivor with a test or a proof,
draws the tile's last window, and signs off both levels again from a clean
checkout. The RTL, constraints, flow and layout scripts are those of
release 1.0, and the routed DEF of both levels is identical to R014's
(SHA-256 ``d0e5d764`` for the top, ``952eaf61`` for the tile).

1. Survivors
------------

Each survivor was read against the interface specification. None of them
changes a behaviour that the specification fixes, so the mutant check still
counts all seven. Each is now listed in ``tb/README.rst`` section 5 with the
state that masks it and a proof, which ``make mutant-proofs`` and ``make
tile-gate-proof`` run. Every proof is unbounded (property-directed
reachability), and each has a variant that must fail, run by the targets
ending in ``-fails``.

=======  ============================  ===========================================  ==============================
Mutant   Place                         Masked by                                    Proof
=======  ============================  ===========================================  ==============================
15       ``fpr_value_store.sv:64``     the register file reads its write address    miter of the top, 1 s
                                       only in the cycle of a write, when the
                                       address has just been loaded in full
17       ``fpr_sync.sv:31``            the core reset reaches the BIST at two       BIST miter, 17 s
                                       edges or more, so the unreset second stage
                                       is cleared by the first
90       ``fpr_program_store.sv:313``  the west tiles' own reset drops the beat     miter of the top, 18 s
                                       that the set valid presents
92       ``fpr.sv:43``                 tile 0's reset clears only valid bits that   miter of the top, 13 s
                                       no port reads, and its load valid is
                                       cleared by the program store
95       ``fpr_mbist.sv:110``          the drain clears in three reset edges, and   BIST miter, 33 s, status only
                                       the status it sets in reset is read only     while ``bist_done`` is 1
                                       while the TAP's done copy is 1
108      ``fpr_mbist.sv:151``          every march element lasts an even number     BIST miter with a
                                       of cycles, so the element's bit 1 is back    strengthening, 50 s
                                       in step at each element's end
tile     ``u_bank0.g_beat[1]`` gate    the loading rule keeps a bank's beats off    tile miter under the rule,
         clock inverted                its windows, and the early capture is seen   44 s
                                       only by a window on that bank
=======  ============================  ===========================================  ==============================

The times are those of the working folder. Two limits of the proofs are
worth stating. Mutant 95 is masked only for core resets of the specified
length: a pulse of ``rst_n`` between two clock edges lets the mutant raise
``bist_done`` (task ``no_reset_length``), and the step through the TAP's
done synchronizer is argued, not proved. The tile's proof covers functional
mode, and the variant with all twelve gate clocks inverted was left
undecided after 20 minutes. Every proof starts from zeros.

2. New bench cases
------------------

The BIST cases were first written from the survivors' descriptions in R014,
before the sign-off's exact wording of each mutant was read, and they
target variants that do reach the ports. They check what the specification
now states and catch those variants, but not the drawn mutants 17 and 108.
Each variant was applied by hand to a copy of the RTL outside the
repository.

================  =======================================  ================================================
Run               Case                                     Variant caught
================  =======================================  ================================================
``tap_crossing``  core reset released in each ``clk``      both stages of the start synchronizer unreset:
                  cycle from two before the start's        "BIST run from a start 1 cycles before the core
                  Update-DR to six after it, and from 17   left reset"
                  to 27 after it
``faults``        two stuck bits in each of three macros   march started at element 2 at a run start:
                                                           "first failing address 21, expected 13"
``bist``          exact run length with the core idle      the same variant: "BIST held the idle port for
                                                           773 cycles, expected 1285"
``resets``        ``rst_n`` falling in each of the last    none: the drain mutant passes, as section 1
                  seven cycles of a run and the first two  explains
                  after it
================  =======================================  ================================================

The interface specification left the run length and the done and start
bits across a core reset free, and the tile's loading rule was given in
words that allowed two readings in cycles. Section 6.1 now states the done
bits after a reset and the start's window around the reset's release,
section 7 the run length (1,280 cycles of march, ``host_in_ready`` low for
1,285 cycles), and section 9 the loading rule in edges and the tile's
result fields outside ``res_valid``. The fault models of the bench now
clean their instance path once, so the faults run takes 1.3 s instead of
3.3 s. The twelve top runs took 9.1 s at v1.0 and 10.1 s at commit be99d3a,
built with Verilator in the working folder.

3. Mutant check
---------------

The sign-off's mutant check gave the same figures and survivors before and
after, as expected, since no drawn survivor is port-visible.

=======  ========================  ========================
Level    R014 (all, control)       R016 (all, control)
=======  ========================  ========================
Tile     29 of 30, 20 of 20        29 of 30, 20 of 20
Top      28 of 30, 16 of 20        28 of 30, 16 of 20
=======  ========================  ========================

The report lines of the top read::

   PASS  mutants      2 of 2 items passed, 1582 s
           note: survivor 17 (all): rtl/fpr_sync.sv:31: u_mbist.u_start_sync.reset_n stuck at 1 as the condition of 'if (!reset_n) begin', in the logic of u_mbist.u_start_sync.second_stage
           note: survivor 108 (control): rtl/fpr_mbist.sv:151: bit 1 of the value after 'end else if (run_start) begin' inverted, in the logic of u_mbist.element (Yosys's $mux, pin Y, bit 1 of 3)

No new case found a bug in the design.

4. Clean-checkout sign-off
--------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout
of commit be99d3a, with ``build/`` and ``HOME`` empty, in 55 minutes. Both
levels passed, and every own check passed (flat timing, the four-state
reset check, the combined drop, BIST from the TAP on the routed netlists,
the proofs of that commit and the hand-off check)::

   SIGNOFF PASS fpr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS fpr: 29 passed; not applicable: lock, frozen, antenna, faults, record

The check lines are in ``runs/reports/fpr_tile-signoff-R016.txt``,
``runs/reports/fpr-signoff-R016.txt`` and
``runs/reports/own-checks-R016.txt``. ``runs/signoff.csv`` came out
unchanged, and every figure equals R014's. The lock check had no locked
copy in that checkout and read N/A. The proofs of mutants 17 and 108 were
added after be99d3a. They changed no bench, RTL or flow file, and ran with
the release run R017.

5. DRC windows
--------------

Further draws of the DRC deck ran on the layouts built in the working
folder, with ``signoff run ... --only drc --seed N``, and
``scripts/drc_windows.py`` counted the windows checked over all draws.
Seed 9 of the tile drew window (5, 0), so every window of the tile is now
checked (``runs/reports/drc-windows-tile-R016.txt``). The top's draws
repeated R014's counts through seed 6 (389 windows), and seeds 7 and 8 added
17 and 16 new windows (``runs/reports/drc-windows-top-R016.txt``). Every
draw passed, with no marker.

=======  ======================  ================  ================
Level    Draws                   Windows checked   Never checked
=======  ======================  ================  ================
Tile     default, seeds 1 to 9   66 of 66          0
Top      default, seeds 1 to 8   422 of 837        415
=======  ======================  ================  ================

6. Not checked
--------------

The SRAM timing and power views are typical only, so SRAM paths, power and
drop remain estimates. 415 windows of the top's DRC were in no draw.
The proofs cut the modules that they do not need and start from zeros, and
the random start of the bench was argued for mutant 92, not proved.
