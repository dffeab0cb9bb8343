.. ======================================================================
..  R013-netlist-bist.rst
..  Memory BIST from the TAP on the routed netlists
.. ======================================================================

R013 BIST from the TAP on the routed netlists
=============================================

``make netlist-bist`` ran the top bench's ``test=macro_faults`` run on the
routed netlists of both levels, the top's ``build/fpr/final.v`` with the
tile's ``build/fpr_tile/final.v`` in all eight tile instances (SHA-256
``05e4a420731a`` and ``7a4db9197b2f``). The kit's gate models were those of
the four-state reset check, and the SRAM models were the project's own
(``tb/fake*.sv``). The simulator ran in four states from an unknown start,
with zero delay and the specify blocks off. ``scan_en`` and ``scan_in`` were
held at 0 and test mode stayed off, because the run loads only IDCODE and
MBIST. The same run on the RTL came first in the same call.

The run starts the BIST from the TAP once with no fault and reads the MBIST
register. It then plants one stuck bit in one macro, runs the BIST from the
TAP again and reads the register, for each of the eleven macros in turn. Both
designs passed every check and ended ``BENCH PASS``::

   rtl: BIST from the TAP PASS in 3 s, see build/fpr/netlist_bist/rtl.log
   netlist: BIST from the TAP PASS in 32 s, see build/fpr/netlist_bist/netlist.log
   11 of 11 macros caught at the planted address
   port held 1285 cycles a run, 1290 to 1291 cycles from the start update to the end
   12 runs in 241734 cycles, 214.7 us simulated

The table below is the netlist's, from ``build/fpr/netlist_bist/netlist.table``.
The RTL gave the same table. "No fault" is the macro's status in the clean
run, "fail" and "reported" are its fail bit and first failing address in the
run with its own fault, and "others" says whether the ten other macros read
done and passing in that run.

=====  ================================  ========  =======  ===  =====  ====  ========  ======  =======
Macro  Instance                          No fault  Planted  Bit  Stuck  Fail  Reported  Others  Verdict
=====  ================================  ========  =======  ===  =====  ====  ========  ======  =======
0      ``u_values.u_ram_0.u_macro``      pass      0        0    1      1     0         pass    PASS
1      ``u_values.u_ram_1.u_macro``      pass      63       63   0      1     63        pass    PASS
2      ``u_values.u_ram_2.u_macro``      pass      21       17   1      1     21        pass    PASS
3      ``u_values.u_ram_3.u_macro``      pass      42       40   0      1     42        pass    PASS
4      ``u_results.u_previous.u_macro``  pass      127      31   1      1     127       pass    PASS
5      ``u_programs.u_ram_0.u_macro``    pass      5        255  1      1     5         pass    PASS
6      ``u_programs.u_ram_1.u_macro``    pass      33       128  0      1     33        pass    PASS
7      ``u_programs.u_ram_2.u_macro``    pass      58       127  1      1     58        pass    PASS
8      ``u_programs.u_ram_3.u_macro``    pass      12       200  0      1     12        pass    PASS
9      ``u_programs.u_ram_4.u_macro``    pass      47       64   1      1     47        pass    PASS
10     ``u_programs.u_ram_5.u_macro``    pass      30       3    0      1     30        pass    PASS
=====  ================================  ========  =======  ===  =====  ====  ========  ======  =======

The length of a run is given below. The march takes 10 *N* = 1,280 cycles
over the sequencer's 128 addresses, and ``host_in_ready`` stays low for 1,285.
The start bit crosses from ``tck`` into ``clk`` through a synchronizer, so the
count from Update-DR to the end of the run moves by one cycle with the phase
of the two clocks. A read of the status takes one instruction scan and one
99-bit data scan, 114 ``tck`` cycles in the bench, and so lasts four times as
long as the run itself.

=====================================  ============  ============
Figure                                 RTL           Netlist
=====================================  ============  ============
Start Update-DR to end of run          1,290 cycles  1,290-1,291
Host port held                         1,285 cycles  1,285 cycles
Run time at 0.8888 ns                  1.15 us       1.15 us
Status read at 25 MHz (114 ``tck``)    4.56 us       4.56 us
Simulated, all 12 runs                 214.7 us      214.7 us
Wall time                              3 s           32 s
=====================================  ============  ============

``make netlist-bist-fails`` runs the same test on a copy of the routed top
netlist in which ``tests/cases/bist_fail_bit_tied.sh`` ties the data input of
the fail register of macro 6 to 0. It ended ``BENCH FAIL`` with one error, on
that macro's row alone (33 s)::

   ERROR: cycle 159572: BIST macro 6 fail 0, expected 1
   macro_faults:     6  u_programs.u_ram_1.u_macro    pass           33  128      0     0        33  pass    FAIL

The bench's ``test=bist`` and ``test=faults`` runs were also run on the same
netlists with the same file list, and both ended ``BENCH PASS`` (11 s and
8 s).

The following was not checked. The simulation has no delays, so it shows the
netlist's function and not its timing, which the sign-off's slack check
covers in the mbist mode. The SRAM models are behavioural, and the only
fault planted is a bit stuck on the read data. Coupling, transition and
address faults, faults on the write path and two faults in one macro were not
planted. Each run met one phase of ``tck`` against ``clk``, and the run used
seed 1 only. The netlists were not run from random two-state starts, nor in
test mode or with ``scan_en`` high. The sign-off command's own gate
simulation, which runs the twelve listed runs and not this one, was not run
here.

Final netlists
--------------

``make signoff`` of run R014 ran the same target on the final routed
netlists (top ``fe2a7581b0c5``, tile ``41ab8a44e2de``), with the same
result: both designs ended ``BENCH PASS``, and all eleven planted faults
were caught at their macro and first failing address::

   netlist: BIST from the TAP PASS in 27 s, see build/fpr/netlist_bist/netlist.log
   11 of 11 macros caught at the planted address
   port held 1285 cycles a run, 1290 to 1291 cycles from the start update to the end

The failing case (``make netlist-bist-fails``) was run again on the final
top netlist, and failed on macro 6's row alone, as it must.
