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

![Placed cells of the top level, coloured by unit, with the tiles and macros](doc/images/fpr_placement.png)

The picture shows the top's 38,850 placed cells of run R018 without wires,
drawn by `make picture` (`flow/top/picture.py`). The eight tiles are dark
grey, with their pins in yellow, and the SRAMs are blue, with their pins in
cyan. Registers and named cells take their unit's colour: value store orange
(west of its four SRAMs and along the spine between them), result
engine green, scheduler magenta, host input red, host output light blue,
program store violet, collector yellow, and TAP, BIST, status and reset pink.
Synthesized logic is light grey, timing-repair buffers slate, hold buffers
teal and the clock tree white.

## Status

Release 1.2. Both levels are signed off: `make signoff THREADS=8
SIGNOFF_FLAGS=--record` on a clean checkout of commit fedbd81, with
`build/` and `HOME` empty, gave **SIGNOFF PASS** for the tile (`fpr_tile`)
and the top (`fpr`), and the project's own checks passed on the same
layouts (run R020, `runs/R020-eco.rst`). The clean checkout lay outside
the project's working tree, where the sign-off's lock check had nothing to
compare and was not applicable; `signoff lock` in the working tree gave
LOCK PASS. `signoff run ... --release` then passed at both levels on that
build, at commit 333e7f4 (run R021, `runs/R021-release.rst`). Later
commits change only documents and run records.

Release 1.2 adds an oscillation count to the status packet (beat 0 bits
[79:64], [doc/interface.rst](doc/interface.rst) section 4.2.1). It was
made as a functional ECO on release 1.1's routed top, which is rebuilt
from release 1.1's committed netlist and equals run R018's routed DEF
([doc/plan.rst](doc/plan.rst) section 14). The patch added 226 cells,
removed 32 gates left dead and moved or resized no cell of the start, and
the sign-off's frozen check held the ports, pins, outline, placement,
clock tree and the mesh layers M8, M9, V7 and V8 to the start. The tile
did not change: each figure of its sign-off equals that of release 1.1.

![Placed cells of the ECO, red, and the gates that it removed, yellow, over release 1.1's top](doc/images/fpr_eco.png)

The picture, drawn by `make eco-picture` (`eco/picture.py`) from run
R020's layouts, shows the start's cells in grey, the SRAMs and tiles in
blue, the ECO's 226 cells in red and the 32 removed gates in yellow, each
ringed so that a single cell shows.

The table of releases gives each release's commit and sign-off runs.

| Release | Change | Commit signed off | Sign-off run | Release run (commit) |
| --- | --- | --- | --- | --- |
| 1.0 | first sign-off of both levels | b8542bc | R014 | R015 (b8542bc) |
| 1.0.1 | mutant proofs and further DRC draws | be99d3a | R016 | R017 (6841120) |
| 1.1 | margin on the top's drop, whole-die DRC | ebd2af8 | R018 | R019 (480a823) |
| 1.2 | oscillation count, by functional ECO | fedbd81 | R020 | R021 (333e7f4) |

The table compares the specification's targets with the results of R020.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS (0.63 V, 100 C) | 0.8888 ns | tile +22.6 ps; top 0 ps at the lockup latches that borrow, +30.6 ps flat beyond them | R020 |
| Hold at FF | met | tile +7.6 ps, top +13.1 ps (R018: +13.7), flat +9.1 ps | R020 |
| Modes | func, shift, capture, mbist closed | slack passes in every mode and corner at both levels and flat | R020 |
| Evaluations per cycle | at least 128 | 128.0 | R020 (`+test=workload`) |
| Lone round | at most 10 cycles | 10.0 | R020 (`+test=lone`) |
| Host input / output delay | 355 / 445 ps | met | R020 |
| Core-clock skew across both levels | 100 ps | 69.9 ps at SS, 44.1 ps at FF (flat timing) | R020 |
| Tile utilization | 52% | 52.05% at the floorplan (57.5% routed); die 5,087.6 um2 against 4,990 to 5,190 | R020 |
| Top outline | at most 80,600 um2 | 80,122 um2 (261.684 x 306.180 um) | R020 |
| Channels between tiles | at most 12 um | 11.664 and 11.880 um | R020 |
| SLVT share per level | at most 25% | 0% at both levels | R020 |
| Scan chains | 64, lengths within 2% | 64 of 356 to 359 flip-flops (0.84%), shift simulation passes | R020 |
| Static IR drop, tile | at most 0.5% | VDD 0.269%, VSS 0.300% | R020 |
| Static IR drop, top | at most 1.8% (the project holds it to 1.62%) | VDD 1.561%, VSS 1.512%, as in R018 | R020 |
| IR drop of both levels at 1.25 times the load | under 3% | 2.33% | R020 |
| DRC, LVS | clean | clean at both levels; every window of the top through the deck in the whole-die stage (0 violations in all 837 windows) | R020 |
| Memory BIST from the TAP, routed netlists | every macro passes | 11 of 11 pass; 11 of 11 planted faults caught at their address | R020 |
| Instances | about 222,000 (estimate) | 187,724 placed cells (8 x 18,585 + 39,044), 140,462 synthesized | R020 |
| Coverage | 90% lines and branches | top 99.8% / 99.6%, tile 100% / 100% | R020 |
| Oscillation count | saturates at 65,535, clears with the counters | `+test=oscillation` passes, and fails on a count that wraps | R020 |
| Mutants | 85% and 70% | top 28/30 and 16/20, tile 29/30 and 20/20; the seven survivors are proved equivalent under the specified use | R020 |

The maps of the top's VDD drop at the power workload's peak, before
(R016) and after (R018), drawn by `make ir-picture` from the sign-off's
solution on one scale of 0 to 13 mV, with the VDD bumps as squares:

| R016, 1.798% | R018, 1.561% |
| --- | --- |
| ![VDD drop map of R016](doc/images/fpr_ir_vdd_R016.png) | ![VDD drop map of R018](doc/images/fpr_ir_vdd_R018.png) |

Open and known limits:

- The sign-off's own DRC runs its deck on a sample of the top's windows in
  each draw (168 of 837 in the default draw, 422 over nine draws). The
  whole-die stage `make top-drc-die` runs the same deck over all 837 and
  stands in for the rest; `signoff/pending` keeps the row `drc_windows`
  with that reason, which starts with "tool:".
- The sign-off refuses `ir_drop_pct` in the `[limits]` of the project's
  configuration, since the locked limits file that it includes sets the
  same key ("limits.ir_drop_pct is already set, to another value, by an
  included file"). The project's 1.62% stands there as a `[[goal]]`,
  which the sign-off judges in its goals check.
- The SRAM timing and power views are typical only, so every figure that
  rests on them (SRAM paths, power, drop) is an estimate.
- Seven drawn mutants survive the benches, because none changes a
  behaviour that the specification fixes. Each is proved equivalent in
  `make mutant-proofs` or `make tile-gate-proof`. The proof of the BIST
  drain mutant holds only for core resets of the specified length, and
  its step through the TAP is argued (`tb/README.rst` section 5, R016
  section 1).

- The patch takes a start net into a new cone where its gates, or its
  support and its values under 8,192 random patterns, equal the cone's
  net. A match by values alone is proved only by the sign-off's
  equivalence check of the patched netlist, which passed in R020.
- The frozen check's exceptions name the 32 removed gates by instance,
  so a changed patch needs a new list. The ECO routed its 363 touched
  signal nets anew, and the router moved start wires beside them: the
  frozen check counts 2,075 nets rerouted.
- The bench's run `+test=oscillation` is not among the sign-off's bench
  runs, whose list is full; `make top-oscillation-test` runs it in
  `make signoff` and in CI. The sign-off's mutant draw has no mutant in
  the count, and seven hand edits of the count fail only this run
  (`tb/README.rst` section 7), so the sign-off alone would not catch them.
  The run's status-load sweep (commit cfbf8c2) came after runs R020 and
  R021; it passes on the RTL, and the sign-off's bench and coverage
  checks still pass at that commit.

## Use

The project needs these installed tools: the `signoff` command (the
project's sign-off), the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, OpenROAD, KLayout, Verilator, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

| Command | Result |
| --- | --- |
| `make ci` | the test command (`scripts/ci.sh`): benches, coverage and mutants of both levels, both levels through global placement, equivalence, the own checks and their failing cases, early sign-off |
| `make tile-place`, `make top-place` | each level through global placement |
| `make signoff` | both levels from a clean checkout to GDS through the ECO stage, then `signoff` on each, the whole-die DRC of the top, flat timing, the four-state reset check, the combined drop, BIST from the TAP on the routed netlists, the mutant proofs and the hand-off views with their check |
| `make start-gds`, `make eco-start` | release 1.1's top from its committed netlist (`eco/release-1.1/fpr.v`) in `build/fpr_start`, and the check that its routed DEF equals run R018's |
| `make top-gds` | the signed-off top: the functional ECO of release 1.1's top (`eco/patch.py`, `eco/apply.tcl`, `eco/repair.tcl`, then the finish); `make eco-patch-fails` runs the patch's failing cases, `make eco-picture` draws the ECO's cells |
| `make top-oscillation-test` | the bench's oscillation count run on the RTL; `make top-oscillation-test-fails` runs it on a count that wraps |
| `make top-drc-die` | the flow's KLayout deck over the whole final GDS of the top in 99 tiles (`flow/top/drc_die.py`), with the SRAMs' LEF pins drawn in; it lists the sign-off's stock rules and markers of the kit's macro abstract apart, and fails on any other marker; `make top-drc-die-fails` runs its failing cases |
| `make ir-picture` | the map of the top's VDD drop from the sign-off's solution (`scripts/ir_map.py`) as `doc/images/fpr_ir_vdd_$(IR_RUN).png` |
| `make mutant-proofs`, `make tile-gate-proof` | the proofs that the surviving mutants of both levels are masked (`tb/README.rst` section 5); the targets ending in `-fails` run the variants that must fail |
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
