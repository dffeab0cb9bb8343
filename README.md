# Gadfly-FPR loop and latch fixpoint resolver

Gadfly-FPR is the fixpoint resolver of an emulator chip. Each strongly
connected group of an emulated design (a combinational loop or a latch ring)
is compiled into a program of 128 four-input lookup lanes, and the resolver
evaluates it in rounds until no loop net changes, or flags it as oscillating
at its round limit. It holds 64 group instances and 16 programs, runs up to
ten instances of one program at once through eight hardened tiles, and
completes 128 evaluations per cycle at 1.125 GHz in the ASAP7 kit. The block
has a 128-bit host stream each way, production scan, memory BIST for its
eleven SRAMs and an IEEE 1149.1 TAP.

![Routed top level, tiles and macros without wiring](doc/images/fpr_routed.png)

## Status

This repository is not signed off. The table below compares the
specification's targets with the measured results and names the run that
gave each figure (see `runs/`).

The figures come from `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on
commit 99df11f's RTL, recorded as run R008 (`runs/R008-signoff.rst`). The
tile gave **SIGNOFF PASS**. The top gave **SIGNOFF FAIL** on three checks
(ir, drc, lvs), which stand in `signoff/pending` with their figures, so the
design is not signed off.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS (0.63 V, 100 C) | 0.8888 ns | met in all modes: tile +19.3 ps, top 0 ps at lockup latches that borrow, +37.2 ps flat at every other end | R008 |
| Hold at FF | met | tile +9.2 ps, top +10.5 ps, flat +9.1 ps | R008 |
| Modes | func, shift, capture, mbist closed | slack passes in every mode at both levels | R008 |
| Evaluations per cycle | at least 128 | 128.0 | bench `+test=workload` |
| Lone round | at most 10 cycles | 10.0 | bench `+test=lone` |
| Host input / output delay | 355 / 445 ps | met (sign-off sdc and slack) | R008 |
| Core-clock skew across both levels | 100 ps | 42.0 ps at SS, 32.9 ps at FF (flat timing) | R008 |
| Port skew | within the sign-off's bar | top 43.0 ps, tile 5.2 ps | R008 |
| Tile utilization | 52% | 52.05% at the floorplan, 57.5% routed | R001, R008 |
| Channels between tiles | at most 12 um | 11.664 and 11.88 um | R008 |
| SLVT share per level | at most 25% | 0% at both levels | R008 |
| Scan chains | 64, within 2% | 64 of 356-357 flip-flops (0.28%), shift simulation passes | R008 |
| Static IR drop, tile share | 0.5% | 0.359% | R008 |
| Static IR drop, top share | 1.8% | **2.176% VDD** (VSS 1.40%), open | R007, R008 |
| IR drop of both levels at 1.25 times the load | under 3% | **3.17%**, open | R008 |
| DRC, LVS | clean | tile clean; **top: 39 DRC markers, 4 shorts**, open | R008 |
| Instances | about 222,000 (estimate) | 140,391 synthesized, 185,632 placed cells (8 x 18,697 + 36,056) | R008 |
| Coverage | 90% lines and branches | top 99.8% / 99.5%, tile 100% / 100% | R008 |
| Mutants | 85% and 70% | top 28/30 and 16/20, tile 29/30 and 20/20 | R008 |

The RTL is frozen at commit 99df11f. Later RTL changes need a reason from a
report, a review or a failing test.

Known weaknesses, beyond the open items: the tile abstract hides each pin's
own metal within 0.15 um of the pin (the cause of the top's shorts), the
SRAM timing and power views are typical only, so every figure that rests on
them is an estimate, and the DRC deck checks a sample of the top's windows.

## Use

The project needs these installed tools: the `signoff` command (the
project's sign-off), the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, OpenROAD, KLayout, Verilator, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

| Command | Result |
| --- | --- |
| `make ci` | the test command (`scripts/ci.sh`): benches, coverage and mutants of both levels, both levels through global placement, equivalence, the own checks and their failing cases, early sign-off |
| `make tile-place`, `make top-place` | each level through global placement |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` on each, flat timing, the four-state reset check and the combined drop |
| `make handoff-docs` | pin order of both levels, scan chains and TAP map from the routed layouts and the RTL into `build/handoff/`; `make handoff-docs-renew` copies them into `handoff/` |
| `make handoff` | the hand-off views of both levels in `build/handoff/`: database, DEF, GDS, abstract, netlist, and Liberty, SPEF and SDC at each corner, with `MANIFEST.sha256` |
| `make handoff-check` | each hand-off SDC read alone in sta, and its slacks compared with those of the project's constraints |

The hand-off SDC stand alone: the mean clock arrival, which the
constraints take from the sign-off's helper, is written into them as
numbers of the routed layout. They are committed under `handoff/sdc/`
as `flow/handoff/constraints.tcl` writes them, and the sign-off holds them
equal to the built ones. `make handoff-sdc-update` renews them after a
change of the layout or the constraints.

`build/` is a scratch area and is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, packets, registers and ordering rules
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): supplies, bumps, clocks, resets, port budgets, scan and BIST procedures
- [handoff/](handoff/): pin order of both levels, scan chains and TAP instruction map, written by `make handoff-docs`
- [runs/](runs/): the table of runs and a record of each run that decided something
- [signoff/pending](signoff/pending): every open item with its figure
