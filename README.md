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

![Placed cells of the top level, coloured by unit, with the tiles, macros and spare groups](doc/images/fpr_placement.png)

The picture shows the top's 37,173 placed cells of run R025 without
wires, drawn by `make picture` (`flow/top/picture.py`). The eight tiles are
dark grey, with their pins in yellow, and the SRAMs are blue, with their
pins in cyan. Registers and named cells take their unit's colour: value
store orange, result engine green, scheduler magenta, host input red, host
output light blue, program store violet, collector yellow, and TAP, BIST,
status and reset pink. Synthesized logic is light grey, timing-repair
buffers slate, hold buffers teal and the clock tree white. The top's 55
spare groups are bright green, each ringed: in the channels, along the die's
edges and in the band. The tiles' own spares lie inside the grey boxes.

## Status

Release 1.4 is signed off. It makes the output order fair, so that a host
that keeps a status request pending still receives every result, and reads
IDCODE version 2 (32'h2FB1_0001). It is made in metal alone on release
1.3's routed top, through the top's spare cells: the base layers stay as
release 1.3 built them, 25 spares are used (two of them flip-flops for the
new registers `last_status` and `result_waited`), and V1 and M2 to M7
change ([doc/plan.rst](doc/plan.rst) section 16). `make signoff THREADS=8
SIGNOFF_FLAGS=--record` on a clean checkout of commit c746f5a, with
`build/` and `HOME` empty, rebuilt release 1.3's top as the start, made the
ECO and gave **SIGNOFF PASS** for the tile (`fpr_tile`) and the top (`fpr`):
`frozen` passed 11 of 11 items against release 1.3's routed DEF (0 cells
added, removed, moved or resized; 67 nets rerouted), and every own check
of the project that it runs passed, the whole-die DRC stage among them
with 0 violations in the top's 837 windows (run R028,
`runs/R028-signoff.rst`). `signoff run ... --release` then passed at both
levels on that build at commit 607080d (run R029,
`runs/R029-release.rst`). The clean checkout lay outside the project's
working tree, where the sign-off's lock check had nothing to compare and
was not applicable; `signoff lock` in the working tree gave LOCK PASS. The
working build's run R027 (`runs/R027-eco.rst`) gives the ECO's steps in
detail.

Release 1.3 stays buildable: the top's layout stages rebuild it from its
committed netlist (`eco/release-1.3/fpr.v`) into `build/fpr_start`, and
`make eco-start` checks that both levels' routed DEFs equal run R025's.

![Spares used by the release 1.4 ECO around the output unit, and the nets that it routed](doc/images/fpr_eco_spares.png)

The picture, drawn by `make eco-picture` (`eco/picture.py`) from R027's
layout, whose ECO stages gave the same layer table and timing as R028's,
shows the band around the output unit (its cells lavender) with the spare
groups that the change uses framed in red and each used spare labelled, and the wiring of the 67 routed nets by layer. The TAP's two
IDCODE bits take the groups along the south edge of the band.

Release 1.3 was signed off before it. `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
on a clean checkout of commit bdeab87, with `build/` and `HOME` empty, gave
**SIGNOFF PASS** for the tile (`fpr_tile`) and the top (`fpr`), and every
own check of the project that it runs passed, the whole-die DRC stage
among them with 0 violations in the top's 837 windows (run R025,
`runs/R025-signoff.rst`). `signoff run ... --release` then passed at both
levels on that build at commit dedabb8 (run R026, `runs/R026-release.rst`).
The clean checkout lay outside the project's working tree, where the
sign-off's lock check had nothing to compare and was not applicable;
`signoff lock` in the working tree gave LOCK PASS.

The first full run of release 1.3 (R022, commit f83d8e5,
`runs/R022-spares.rst`) signed off both levels too, but its whole-die DRC
stage found one violation: an M3 corner-to-corner spacing of 19.7 nm
against the kit's 20 nm (M3.S.6) between a via of the top and the end of
an M3 wire of tile `u_tile1`, which the tile's abstract had merged into
one obstruction and so hidden from the router. Commit aa39abf grows the
abstract's merged obstructions of M2 to M7 by 2 nm, so that the top keeps
a track away from any obstruction edge that may hide a wire end. The
trial R024 and then R025 laid the top out again with it; the tile's
layout is R022's byte for byte.

Release 1.3 adds spare cells to the base layers of both levels, so that a
later fix can be made by changing metal alone ([doc/plan.rst](doc/plan.rst)
section 15). A group holds 13 RVT cells: a scan flip-flop, a clock gate,
NAND2, NOR2, XNOR2, AOI22, OAI22, two inverters, two buffers and its own
tie-high and tie-low cells, with every input tied so that the output holds
and the clock pins tied low. Groups are named `spare_gNN_<kind>`, placed on
a grid after global placement, fixed and dont-touch, and kept off the clock
tree and the scan chains. The tile carries 16 groups (0.97% of its
standard-cell area) and the top 55 (1.86%). The spare check (`make
spares-check`) measures both levels on their final databases, and the
hand-off lists `handoff/fpr_tile.spares.csv` and `handoff/fpr.spares.csv`
give every spare's place and ties
([doc/integration.rst](doc/integration.rst) names how a metal-only change
uses them). The RTL is release 1.2's. The top is laid out by its full flow
again, not by the ECO of release 1.2, and the tile and top were both laid
out anew. To keep the top's outline under 80,600 um2 with the larger tile,
the tile's width now steps so that its mirrored pins stay on the top's
tracks (plan section 11.1). Rows are cut out of the gap between value store
RAM 3 and the previous-value store and the pocket above the latter, where
RAM 3's clock buffers had taken the die's worst drop, and the top's ECO
stage repairs its ports against budgets 30 ps (setup) and 18 ps (hold)
tighter than the specification's, the amount by which flat timing reads
them tighter than the top alone.

![Placed cells of the tile with its 16 spare groups ringed and numbered](doc/images/fpr_tile_spares.png)

The tile's picture, drawn by `make tile-picture` (`flow/tile/picture.py`)
from run R025's layout (R022's, byte for byte) at 0.1 um a pixel, shows its 18,838 placed
cells. Registers of configuration bank 0 are orange and bank 1 violet, lane
registers light blue, window and gather registers red, configuration load
yellow and result tags pink. Other logic is grey, repair buffers dark
grey-blue, hold buffers teal and the clock tree white. The 16 spare groups
are bright green, ringed and numbered from the south-west corner on a grid
of 2 columns and 8 rows, and the signal pins are drawn in yellow on the
west, east and south edges.

The table of releases gives each release's commit and sign-off runs.
Release 1.2 is rebuilt at its commit 333e7f4 by `make eco-start top-gds`;
on 24 December, beside run R022, that rebuild gave release 1.1's routed
DEF and run R020's (section 6 of R022's record).

| Release | Change | Commit signed off | Sign-off run | Release run (commit) |
| --- | --- | --- | --- | --- |
| 1.0 | first sign-off of both levels | b8542bc | R014 | R015 (b8542bc) |
| 1.0.1 | mutant proofs and further DRC draws | be99d3a | R016 | R017 (6841120) |
| 1.1 | margin on the top's drop, whole-die DRC | ebd2af8 | R018 | R019 (480a823) |
| 1.2 | oscillation count, by functional ECO | fedbd81 | R020 | R021 (333e7f4) |
| 1.3 | spare cells at both levels, both levels laid out anew; tile abstract with grown obstructions | bdeab87 | R025 | R026 (dedabb8) |
| 1.4 | fair output order and IDCODE version 2, by metal-only ECO through the top's spares | c746f5a | R028 (working-build trial R027) | R029 (607080d) |

The table compares the specification's targets with the results of R028,
release 1.4's sign-off. The tile's layout and the top's cells are release
1.3's (R025), so the floorplan's figures are the same in both runs.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS (0.63 V, 100 C) | 0.8888 ns | tile +23.7 ps; top 0 ps at the lockup latches that borrow, +26.6 ps flat beyond them | R028 |
| Hold at FF | met | tile +8.8 ps, top +14.0 ps, flat +8.9 ps | R028 |
| Modes | func, shift, capture, mbist closed | slack passes in every mode and corner at both levels and flat | R028 |
| Evaluations per cycle | at least 128 | 128.0 | R028 (`+test=workload`) |
| Lone round | at most 10 cycles | 10.0 | R028 (`+test=lone`) |
| Host input / output delay | 355 / 445 ps | met | R028 |
| Core-clock skew across both levels | 100 ps | 70.0 ps at SS, 51.6 ps at FF (flat timing); 49.9 ps in release 1.0, 69.9 ps in release 1.2 and 70.4 ps in release 1.3, which R025 section 6 traces to the top's own spread of 47.8 ps at SS | R028 |
| Tile utilization | 52% | 52.09% at the floorplan with the spares (57.3% routed); die 5,131.3 um2 against 4,990 to 5,190 | R025, R028 |
| Top outline | at most 80,600 um2 | 80,529 um2 (262.548 x 306.720 um) | R028 |
| Channels between tiles | at most 12 um | 11.664 and 11.880 um | R028 |
| SLVT share per level | at most 25% | 0% at both levels | R028 |
| Scan chains | 64, lengths within 2% | 64 of 356 to 358 flip-flops (0.56%), shift simulation passes | R028 |
| Spare cells | about 1% of the tile, 1.5 to 2% of the top | tile 16 groups, 0.97%, every cell within 13.5 um of a group (20 asked); top 55 groups, 1.86%, within 28.9 um (30 asked); release 1.4 uses 25 of the top's | R028 |
| Metal-only change (release 1.4) | base layers of release 1.3 kept | the sign-off's frozen check passes 11 of 11 items against release 1.3's routed DEF: 0 cells added, removed, moved or resized, 67 nets rerouted; V1, M2 to M7 and V2 to V6 change | R028 |
| Static IR drop, tile | at most 0.5% | VDD 0.289%, VSS 0.309% | R028 |
| Static IR drop, top | at most 1.8% (the project holds it to 1.62%) | VDD 1.550%, VSS 1.472% | R028 |
| IR drop of both levels at 1.25 times the load | under 3% | 2.324% | R028 |
| DRC, LVS | clean | the sign-off's DRC and LVS pass at both levels; the whole-die stage finds 0 violations in the top's 837 windows (R022's layout had 1, M3.S.6) | R028 |
| Memory BIST from the TAP, routed netlists | every macro passes | 11 of 11 pass; 11 of 11 planted faults caught at their address; IDCODE 32'h2FB1_0001 | R028 |
| Instances | about 222,000 (estimate) | 187,877 placed cells (8 x 18,838 + 37,173), 140,425 synthesized from release 1.4's RTL | R028 |
| Coverage | 90% lines and branches | top 99.8% / 99.6%, tile 100% / 100% | R028 |
| Oscillation count | saturates at 65,535, clears with the counters | `+test=oscillation` passes (R028), and fails on a count that wraps (CI) | R028 |
| Mutants | 85% and 70% | top 28/30 and 16/20, tile 29/30 and 20/20; the seven survivors are proved equivalent under the specified use | R028 |

The maps of the top's VDD drop at the power workload's peak, before
(R016) and after (R018), drawn by `make ir-picture` from the sign-off's
solution on one scale of 0 to 13 mV, with the VDD bumps as squares:

| R016, 1.798% | R018, 1.561% |
| --- | --- |
| ![VDD drop map of R016](doc/images/fpr_ir_vdd_R016.png) | ![VDD drop map of R018](doc/images/fpr_ir_vdd_R018.png) |

Open and known limits:

- The sign-off's own DRC runs its deck on a sample of the top's windows in
  each draw (168 of the top's 837 in the default draw), and signoff 1.6d
  offers no draw of every window. The whole-die stage `make top-drc-die`
  runs the same deck over every window and stands in for the rest: on
  R025's and R028's layouts it found 0 violations, and on R022's it found
  the M3.S.6 marker above, which the sign-off's draw had passed. The
  sign-off's help was read again for release 1.4 and still offers no draw
  of every window. `signoff/pending` keeps the row `drc_windows` with that
  reason, which starts with "tool:".
- The tile's abstract still merges the tile's shapes into obstructions;
  grown by 2 nm, they keep the top a track away from any wire end that
  they hide, which the whole-die DRC of R025 and R028 bears out for these
  layouts. A top
  laid out against an abstract of another tile layout is judged again by
  that stage.
- The sign-off refuses `ir_drop_pct` in the `[limits]` of the project's
  configuration, since the locked limits file that it includes sets the
  same key ("limits.ir_drop_pct is already set, to another value, by an
  included file"), and did so again when tried for releases 1.3 and 1.4
  (signoff 1.6d). The project's 1.62% stands there as a `[[goal]]`, which
  the sign-off judges in its goals check.
- The SRAM timing and power views are typical only, so every figure that
  rests on them (SRAM paths, power, drop) is an estimate.
- Seven drawn mutants survive the benches, because none changes a
  behaviour that the specification fixes. Each is proved equivalent in
  `make mutant-proofs` or `make tile-gate-proof`. The proof of the BIST
  drain mutant holds only for core resets of the specified length, and
  its step through the TAP is argued (`tb/README.rst` section 5, R016
  section 1).
- The bench's run `+test=oscillation` cannot join design.json's twelve
  runs, whose list is full, so `signoff/fpr.toml` names it as an extra
  bench of `fpr_tb`, and the sign-off's coverage and mutant checks run it.
  The bench check and a release run leave it out, so
  `make top-oscillation-test` still runs it in `make signoff` and in CI,
  and `make top-oscillation-test-fails` runs it on a count that wraps.
  With the run added the draw did not change (top 28/30 and 16/20 mutants,
  99.8% and 99.6% coverage). The draw places no mutant in the count, so
  seven hand edits of it are caught only by this run (`tb/README.rst`
  sections 5 and 7).
- Every item of the spare check is seen to fail once on a bad input
  (`make spares-check-fails`, 39 cases, in CI), and the check reads the
  ECO's use list (`eco/spares_used.csv`). Pin access is measured by the
  router's pin access with a temporary net on each open pin, so a pin
  that a routed wire blocks would not be flagged, and its failing case
  works only by making a group's tie nets special. The top's reach,
  28.85 um against 30 um (R025), has little margin.
- The bench's reset step of the status-starvation case was written for
  the rule that counts a result from the cycle in which it is offered.
  With `result_waited`, a hand edit that leaves `last_status` unreset
  passes the bench, and by the argument in `tb/README.rst` section 8 it
  cannot be seen at the ports; no proof of that has been run.

## Use

The project needs these installed tools: the `signoff` command (the
project's sign-off), the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, OpenROAD, KLayout, Verilator, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

| Command | Result |
| --- | --- |
| `make ci` | the test command (`scripts/ci.sh`): benches, coverage and mutants of both levels, both levels through global placement, equivalence, the own checks and their failing cases, early sign-off |
| `make tile-place`, `make top-place` | each level through global placement |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` on each, the whole-die DRC of the top, flat timing, the four-state reset check, the combined drop, BIST from the TAP on the routed netlists, the oscillation run, the spare check, the mutant proofs and the hand-off views with their check |
| `make start-gds` | release 1.3's top, the ECO's start, rebuilt from its committed netlist into `build/fpr_start`; `make eco-start` checks both levels' routed DEFs against run R025's |
| `make top-gds` | release 1.4's top: synthesis of the new RTL, the metal-only ECO on the start through the spares (`eco/spare_map.py`, `eco/spare_apply.tcl`, `flow/top/eco_route.tcl`, `eco/finish.tcl`), the GDS with the tile merged in, the shapes changed by layer and the use list's check; `make eco-map-fails` runs the spare mapping's failing cases |
| `make spares-check` | the spare groups of both levels on their final databases (`scripts/check_spares.tcl`): groups, cells, area share, reach, ties, open outputs, clock and scan, place against the placement record, clearances and pin access; `make spares-check-placed` runs it on the placed databases and `make spares-check-fails` on damaged copies, each of which must fail |
| `make top-oscillation-test` | the bench's oscillation count run on the RTL; `make top-oscillation-test-fails` runs it on a count that wraps |
| `make top-drc-die` | the flow's KLayout deck over the whole final GDS of the top in 99 tiles (`flow/top/drc_die.py`), with the SRAMs' LEF pins drawn in; it lists the sign-off's stock rules and markers of the kit's macro abstract apart, and fails on any other marker; `make top-drc-die-fails` runs its failing cases |
| `make ir-picture` | the map of the top's VDD drop from the sign-off's solution (`scripts/ir_map.py`) as `doc/images/fpr_ir_vdd_$(IR_RUN).png` |
| `make mutant-proofs`, `make tile-gate-proof` | the proofs that the surviving mutants of both levels are masked (`tb/README.rst` section 5); the targets ending in `-fails` run the variants that must fail |
| `make handoff-docs` | pin order of both levels, scan chains, TAP map and spare lists from the routed layouts and the RTL into `build/handoff/`; `make handoff-docs-renew` copies them into `handoff/` |
| `make handoff` | the hand-off views of both levels in `build/handoff/`: database, DEF, GDS, abstract, netlist, and Liberty, SPEF and SDC at each corner, with `MANIFEST.sha256` |
| `make handoff-check` | each hand-off SDC read alone in sta, and its slacks compared with those of the project's constraints; each committed spare list compared with its final database |
| `make picture`, `make tile-picture` | the placement pictures of the top and the tile with the spare groups marked |
| `make eco-picture` | the band around the output unit with the spares that the ECO uses and the nets that it routed (`eco/picture.py`) |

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
- [handoff/](handoff/): pin order of both levels, scan chains, TAP instruction map and spare lists, written by `make handoff-docs`
- [runs/](runs/): the table of runs and a record of each run that decided something
- [signoff/pending](signoff/pending): every open item with its figure
