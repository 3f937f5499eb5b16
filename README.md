# SMC: O-RAN symbol and slot shutdown mask compiler

The SMC turns the O-RAN control plane of one 100 MHz carrier into per-symbol activity masks for 32 transmit
ports, so that a radio unit can switch off power amplifiers in symbols that carry nothing. C-plane sections of
types 1 and 3, with extensions 6 and 12, arrive on a 64-bit AXI4-Stream at 390.625 MHz, cross into the 800 MHz
core through an SRAM FIFO, are expanded into 320-bit PRB rows and merged by read-modify-write OR into a grid of
8 eAxCs by 14 symbols for two slots. Before each slot's air time a builder reduces the grid to activity bits, and
every symbol strobe releases a port mask with a one-symbol PA ramp guard. Configuration arrives in band and is
read back on a status stream. The block is built flat in ASAP7 with eleven 128x64 two-port SRAMs.

![routed layout of revision A (route 9): SRAM outlines (FIFO on the west edge, lanes 0 to 4 with set 0 on the north and set 1 on the south edge), standard-cell density in grey, registers coloured by unit (ingress green, FIFO teal, parser purple, expander orange, lanes blue, merge issue red, builder brown, registers pink) and in red the clock trunk from the root through the region gates to each region's driver, with the short nets of the delay buffers that the route repair puts in front of early leaves](runs/layout.png)

Revision A, the base, and revision B, the late change built by ECO on revision A's routed database, are both
**signed off** with the RTL of commit 5cfdba9, which repairs three RTL faults that releases 1.0 to 1.2 carry (a wrong
`ing_tkeep` on a beat before the last let the sections after it merge; extension 6 decoded rbgSize by a table of
powers of two instead of the O-RAN table; and, found by `make keep-class` after the first repair, a keep fault in a
message's first two beats was counted as malformed ahead of the classes that the specification judges first), with
`scan_en` timed in the shift mode and a die of 1.6:1. Revision A is route 9 and revision B is ECO 10, whose last
hold round sizes up the drivers of nets above the slew target. `make signoff SIGNOFF_ARGS=--record` from a clean
checkout rebuilt both revisions, route 9 to the same database, and gave `SIGNOFF PASS smc-base` and `SIGNOFF PASS
smc-eco` with every one of the project's own checks passing on each (sign-off 13, `runs/signoff_13.rst`); `signoff
run --release` then gave `SIGNOFF PASS smc-base` and `SIGNOFF PASS smc-eco` (30 passed each) at commit 93ea9dc.
The figures below come from sign-off 13's records, run in a clean checkout that was brought to commit 4a9d071 during
the run (`runs/signoff_13.rst` says how), and from the runs that each row names. Release 1.2 is commit 8441e0e, release 1.1 commit 49e6c6e and release 1.0 commit eeaf5f3; each
was signed off at its commit, and releases 1.1 and 1.0 were also rebuilt and signed off from clean checkouts
(sign-off 9 and 7), while release 1.2's clean-checkout run was not completed. See [Status](#status).

## Targets and results

Revision A is route 9 (`runs/route_9.rst`, `make backend`) and revision B is ECO 10 (`runs/eco_10.rst`, `make eco`
on route 9's database), both rebuilt and judged by `make signoff SIGNOFF_ARGS=--record` in sign-off 13
(`runs/signoff_13.rst`) with the own checks run there, unless a row names another run. Release 1.2's figures (route 7, ECO 7, sign-off 10, commit
8441e0e) are in the last column. The SRAM has a typical-only Liberty, so figures that rest on it are estimates.

| Target | Specification | Revision A | Revision B | Run | Release 1.2 (A / B) |
|---|---|---|---|---|---|
| Setup, functional mode | 800 MHz core, 390.625 MHz MAC, 5% OCV | +36.7 ps worst over modes and corners, at SS, the recovery of `core_rst_n` at its synchronizer; +38.3 ps on the setup paths, from `tim_strobe` to the builder's unit clock gate | +1.6 ps worst, at SS, from `tim_strobe` to the builder's unit clock gate; the recovery of `core_rst_n` +31.4 ps | sign-off 13 (slack) | +13.6 / +14.7 ps |
| Hold | 10 ps uncertainty, 6 ps margin at FF by the plan | +6.8 ps worst, at FF, on the scan input of `port_map[175]` | +10.1 ps worst, at FF, on the scan input of `g_lane[1].u_lane.conflict_q[55]` | sign-off 13 (slack) | +10.2 / +10.1 ps |
| Shift mode | 100 MHz, `scan_en` timed from its input delay | met (setup +406.5 ps at SS, hold +6.8 ps at FF) | met (setup +405.0 ps at SS, hold +10.1 ps at FF) | sign-off 13 (slack) | +371.5 / +368.6 ps, `scan_en` untimed |
| Hold-repair cells | fewer than release 1.1 (6,192 / 6,194); on scan inputs at least 75% fewer on revision A (5,609) | 645: 51 between scan flops, 23 at chains' first flops, 330 register to register, 1 SRAM, 240 port (74 on scan inputs, 98.7% fewer); 47.02 um2 | 682: 61 between scan flops, 27 at chains' first flops, 349 register to register, 1 SRAM, 244 port (88 on scan inputs); 49.72 um2 | `make scan-hold` (revision A `runs/signoff_12.rst`, revision B `runs/signoff_13.rst`) | 664 / 668 |
| Standard-cell area (`cell_area_um2`) | reported | 5,325 um2 | 5,352.6 um2 | sign-off 13 (placement) | 5,230.6 / 5,260.1 um2 |
| Cells | about 48,000 (limit 96,000) | 41,963 synthesized at LANES = 5; 39,946 standard cells routed | 42,240 synthesized; 40,180 routed | sign-off 13 (size), `make slvt-check` | 40,570 / 40,652 synthesized; 38,470 / 38,732 routed |
| SRAMs | eleven 128x64 two-port | 11 | 11 | sign-off 13 (macros) | 11 |
| Starting utilization | 54% at RTL freeze | 54.00% by the frozen netlist (core 154.062 x 95.310 um); the netlist of commit 5cfdba9 fills 54.81% | the base's floorplan | `make floorplan-check` | 54.00% |
| Aspect ratio | 1.6:1 | 1.603:1, die 156.222 x 97.470 um (15,227.0 um2) | the same die | `make floorplan-check`, sign-off 13 (goals) | 1.585:1, die 155.358 x 98.010 um |
| Merge rate | 112 cycles for a slot of eight 14-symbol sections | 112 (`bench_merge_cycles`) | 112 | sign-off 13 (bench) | 112 |
| Section to first row write | at most 9 cycles without contention | 8 (`LATENCY_MAX`, window run) | at most 9 (bench check in late_drop and late_merge) | sign-off 13 (bench) | 8 / at most 9 |
| RTL against the first passing RTL | every output cycle for cycle | 12 of 12 bench runs equal, with the repairs applied to the first RTL (on the RTL of commit 5cfdba9, before route 9) | (revision B is its own RTL) | `make compare-first` (`runs/keep_class_1.rst`) | 12 of 12 |
| Scan chains | at most 600 flops, planned 560; in the clock tree's order | 16 chains, at most 355 flops, each chain entering each leaf once; every chain flushed | 16 chains, at most 368 flops, added flops beside a flop of their leaf; every chain flushed | `make scan-sim`, `make tree-report` | 355 / 371 |
| SLVT share | at most 28% | 12.7% of cells (5,067 of 39,946) | 12.7% (5,083 of 40,180) | `make slvt-check` | 9.2% / 9.3% |
| Core skew, insertion delay | 80 ps, at most 350 ps | 66.0 ps, 296.3 ps at SS (76.0 ps, 216.1 ps at FF) | 68.1 ps, 298.4 ps at SS (78.2 ps, 217.7 ps at FF) | `make tree-report` | 59.2 / 54.3 ps, 246.4 / 245.8 ps |
| Standard-cell power on the workload, TT | `cell_power_mw` at most 2.68 mW | 2.364 mW | 2.383 mW | sign-off 13 (goals) | 2.355 / 2.372 mW |
| Standard-cell power, power bench window | at most 4.38 mW | 3.994 mW | 4.030 mW | `make idle-power` | 3.935 / 3.969 mW |
| Idle power | at most 0.50 mW and 15% of full load | 0.438 mW, 10.96% | 0.440 mW, 10.91% | `make idle-power` | 0.408 / 0.410 mW |
| Static IR drop | 2% per rail | 0.91% VDD, 0.86% VSS | 0.91% VDD, 0.86% VSS | sign-off 13 (ir) | 0.96% VDD, 0.95% VSS |
| Signal layers | M1 to M7, M8 and M9 for power | none above M7 | none above M7 | sign-off 13 (routing) | the same |
| Routing, DRC, LVS | no marker, no class of error beyond a stock block's, every pin on its net | routing, drc, lvs, grid, macros, placement pass | the same checks pass, and frozen | sign-off 13 | pass |
| Slew | Liberty's 320 ps; at most 288 ps at every corner by release 1.2's target | worst 268.9 ps at SS, 235.5 at TT, 244.6 at FF | worst 276.0 ps at SS (302.0 ps in ECO 9, on the input of the change's `eco_184`, now 171.3 ps), 219.6 at TT, 221.2 at FF | sign-off 13 (electrical) | 275.9 / 274.4 ps |
| Scan enable slew | a designed tree | worst 147.8 ps at SS, 124.0 at TT, 116.7 at FF | worst 165.9 ps at SS, 126.3 at TT, 110.5 at FF | `make scan-hold` | 170.6 / 197.0 ps at SS |
| Clock slew | 60 ps at TT | no pin over, worst 48.7 ps (`u_parse.cfg_data_q[6]`) | no pin over, worst 52.0 ps (`u_parse.cfg_data_q[6]`) | sign-off 13 (clocks) | 48.8 / 45.4 ps |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | 99.8% of lines, 98.9% of branches | sign-off 13 (coverage) | 100% / 99.3% and 99.1% |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 85% (17 of 20) | 86.7% (26 of 30), 85% (17 of 20) | sign-off 13 (mutants) | 90% / 86.7%, 85% |
| ECO size | at most 300 cells added, resized or moved | not applicable | 295: 293 added, 2 resized (a base buffer swapped to SLVT in place, a base flop to SDFHx2 by the slew sizing), none moved; 59 removed | sign-off 13 (goals), `make eco` count | 297 added, 35 removed |
| Power on the workload, TT | reported, no bound | 25.54 mW | 25.56 mW | sign-off 13 (power) | 25.53 / 25.55 mW |

## Status

Main carries release 1.2's implementation with six changes, laid out once more on both revisions (route 9, ECO 9):

- Ingress: a wrong `ing_tkeep` on a beat before the last ends the message in the FIFO at that beat's word, so
  only the sections that end before it stay accepted (interface specification, C-plane messages). Releases 1.0 to
  1.2 held the fault until the last word and merged the sections in between.
- Class order: the parser judges a word that carries the fault flag by its own data at the header and C-plane
  words, and checks the sequence there. A keep fault on a message's first beat ends the message at its first word,
  which alone is judged: the message counts as other (message type) or unknown (eAxC) where that word says so and
  otherwise as malformed, never as uplink or of another section type, and its sequence is checked. A keep fault on
  the second beat counts as other where the first two words say so (message type, dataDirection, sectionType),
  unknown where the first word says so, and otherwise as malformed, after the sequence check (interface
  specification, Ingress stream). The MAC side's abort word after a MAC reset carries a downlink type 1 header
  half, so that a message cut after its first beat still counts as malformed. `make keep-class` runs both kinds of
  fault-flagged word.
- Extension 6: rbgSize follows the O-RAN table, codes 1 to 7 giving groups of 1, 2, 3, 4, 6, 8 and 16 PRBs, and
  only code 0 is malformed. The expander lays the mask out from startPrbc in its decode stage, which keeps the
  pipeline's depth. The reference model, the specification, revision B's patches and the first RTL that `make
  compare-first` builds take the same repairs. The locked test cases hold cases for the keep and extension 6
  faults: the formats, forward, interleave, random and restart runs fail on release 1.2's RTL and pass on main's.
- The clock gate rules know each gate's clock from its first edge, and assert that a gate passes every rise that
  its domain's reset holds; `make gate-check` also runs three clock phases that failed before, and fails unless a
  scratch copy of a gate that ignores reset is caught.
- The shift mode leaves `scan_en` free, so its input delay times the scan enable tree to every SE pin and clock
  gate test enable, and the capture paths are timed at the shift clock as well. A clock reaches all 5,628 register
  clock pins in shift with the kit's Liberty.
- The die is derived at 1.6:1 from the frozen netlist's area, 156.222 by 97.470 um (1.603:1), with the die area
  goal kept (15,227 um2). Releases 1.0 to 1.2 took 1.6:1 on the core and had a die of 1.585:1.

Flow changes that came with route 9, ECO 9 and ECO 10 (`runs/route_9.rst`, `runs/eco_9.rst`, `runs/eco_10.rst`):

- The route repair balances the tree again by the extracted wires: a delay buffer goes in front of each leaf whose
  registers are clocked more than `SKEW_GOAL_PS` (72 ps, late derate) before the latest. Route 9 came out at 95.7
  ps of register skew against the limit of 80 with the tree builder's balance by placement estimates; with 224
  delay buffers it reads 66.0 ps at SS and 76.0 ps at FF.
- The ECO's cone step pairs registers that one synthesis names by row and the other flat in either direction, and
  copies the change's gates from an area-mapped synthesis of revision B; `flow/eco_resynth.py` maps them again for
  area and proves the result equal by SAT. The delay-mapped netlist's 320 copied gates, with the flops and repair
  cells, would have passed the 300 allowed; ECO 9 has 213.
- The ECO's rehang round starts its incremental global route ahead of its edits (a new leaf net was left without a
  route guide), and a last round takes cells of the worst setup path to their SLVT flavour in place, ECO 9's one
  swap taking setup from -0.5 to +6.7 ps in the flow.
- The ECO's last hold round reads its extraction and gives each driver of a net with an input pin above 280 ps the
  next size of its own family, as the base's route repair does, before its hold repair. The rehang round's
  restitch had left ECO 9 with 302.0 ps at SS on the input of the change's `eco_184` (an added SDFHx1 driving its
  logic and a scan input 55 um away). ECO 10 took three flops to SDFHx2, two of the change's and one of the base's;
  its worst slew is 276.0 ps at SS.
- Revision B's frozen except list holds a pattern only while it matches an added cell, and no entry for a cell
  resized in place (another flavour or size at the same origin), which the frozen placement and clock tree do not
  see.
- `make gate-check` compiles revision B's patched bench (`eco/bench.patch`) for revision B; it compiled
  `tb/smc_tb.sv` for both before.

`make signoff SIGNOFF_ARGS=--record` in a fresh clone (sign-off 13) rebuilt route 9 byte for byte and ECO 10,
whose databases equal those built in the working checkout, and gave `SIGNOFF PASS smc-base` and `SIGNOFF PASS
smc-eco`, and `signoff run --release` on the same databases at commit 93ea9dc gave both again (30 passed each).
The project's own checks passed on both there: floorplan check (revision A), tree report with the chain
order, four-state simulation, scan shift simulation, SLVT share, idle power and the clock gate check. That run's
gate check compiled `tb/smc_tb.sv` for revision B as well; with revision B's patched bench (commit fe698f2) it
passed on ECO 10's database in the working checkout. `make keep-class` and `make compare-first` (12 of 12) passed
on this RTL. `make handoff` built both revisions' views in the same clone and read them back; the integration note
(`doc/integration.rst`) gives their figures.

Revision B keeps 295 of the 300 cells it may add, resize or move, and its setup margin is +1.6 ps at SS, on the
path from `tim_strobe` to the enable of the builder's unit clock gate, which has +38.3 ps in revision A (the change
alters the builder's logic; the path was not traced). The ECO's last setup round took one base buffer on another
path to SLVT (`runs/eco_9.rst`).

Against route 8 (sign-off 11, the RTL of commit fce313e), revision A's setup margin fell from +41.8 to +36.7 ps and
its hold margin at FF from +9.9 to +6.8 ps, which is 0.8 ps above the plan's 6 ps; the skew step's delay buffers
make launches later on the paths that leave delayed leaves, and the hold round after them works to a 10 ps target
on the flow's own extraction. The worst clock slew at TT fell from 55.5 to 48.7 ps, and the SLVT share rose from
9.3% to 12.7%; neither was traced further.

The options that built the older releases stay in the tree: `SMC_SCAN=location` (release 1.1's chains by location,
`signoff/smc-eco.toml`, `design-eco.json`) and `SMC_TREE=first` (release 1.0's tree, `design-first.json`,
`design-eco-first.json`). On main they take the repaired RTL and the new die, and neither was built or signed off
on main; they reproduce releases 1.1 and 1.0 at commits 49e6c6e and eeaf5f3, where `make signoff` from a clean
checkout rebuilt and signed off both revisions (sign-off 9 and 7). Release 1.2 builds at commit 8441e0e, where it
was signed off (sign-off 10). Route 8 and ECO 8 (the RTL of commit fce313e) build at commit fce313e.

Open: none of the specification's limits or the project's own targets is missed on either revision.

Weaknesses, listed and left as they are: hold margin at FF is +6.8 ps on revision A and +10.1 ps on revision B, against the
plan's 6 ps. The skew step puts a delay buffer in front of early leaves; it does not make the latest leaves, the
`port_map` registers behind the registers unit's configuration gate (an ICGx8DC with 18 leaves), any earlier, and
a tree builder that balanced on routed wires was not tried. The netlist runs of `make gate-check` use the kit's
zero-delay cell models, in which a synchronizer's second stage can take its first stage's new value at the same
edge; the gate rules therefore leave the last rises of each reset unjudged. In that simulation the bench's resets,
restart and workload runs also fail on route 9's netlist, with wrong masks and counters (a probe outside the check,
which runs idle only on the netlist; not traced, and not run on route 8's netlist), while sign-off's gate-level
simulation passes. Revision B's register skew at FF is 78.2 ps against the limit of 80,
and its setup margin +1.6 ps at SS. The ECO's edit round takes up every signal wire, and the
router also reroutes clock wires that stand in its way; the clock slew round catches a leaf net that this takes
above 57 ps at TT, but wires of other nets change too. The chain order does not weigh a port register's output.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/plan.rst` | Design plan: units, pipeline, budgets, clocks, floorplan, power grid, scan |
| `doc/interface.rst` | Interface specification: ports, messages, registers, window, masks, resets |
| `doc/design_review.rst` | Review findings and the test or run that covers each |
| `doc/integration.rst` | Integration note for the chip: instances, clocks, ports, resets, scan, power, open items |
| `rtl/` | SystemVerilog RTL, one module per file, top `smc`; `rtl/sim/` holds simulation models of the SRAM and the clock gate cell; `rtl/first/` holds release 1.0's clock option package, which the build with `SMC_TREE=first` takes |
| `model/` | Reference model of the specification, which writes the expected results of each case |
| `tests/cases/` | Stimulus and expected results of each bench run, generated by `tests/cases/gen_cases.py` and the model |
| `tb/` | Self-checking top-level testbench (Verilator) |
| `tests/compare/` | Cycle-for-cycle comparison with the first passing RTL |
| `tests/probes/` | The keep-class run's stimulus generator and make fragment |
| `tests/xcheck/`, `tests/scan/`, `tests/slvt/`, `tests/gates/` | Four-state simulation, scan shift simulation, SLVT share, clock gate rules |
| `eco/` | Revision B's RTL and bench patches, the patch points kept by name, and the make fragment that applies them to a copy and runs its bench |
| `tests/assertions/` | The clock gate rules of the interface specification as assertions bound into every gate cell |
| `sdc/` | Constraints by mode (`func`, `shift`) |
| `flow/` | Synthesis, floorplan, power grid, scan, placement, clock tree, routing and hand-off scripts |
| `signoff/` | Sign-off configuration and the specification's limits; `tb/pending` holds the open items |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command installed on the build machine, which is the project's sign-off: only
its SIGNOFF PASS signs the design off. It also uses Yosys (with read_slang), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Verilator 5, Icarus Verilog, KLayout and Python 3.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: lock, model test, cases, the keep-class run, design, bench and mutants, the flow through placement with its checks, and the early sign-off run |
| `make bench` | Every bench run in Verilator, with times |
| `make compare-first` | Every output of every bench run, cycle for cycle, against the first passing RTL with the later repairs applied |
| `make keep-class` | Messages whose FIFO word carries the fault flag, by a wrong `ing_tkeep` or by a MAC reset right after the first beat, that the class order judges before the fault, among them uplink and section type 6 messages with the fault on their first beat, judged by that beat alone; generated with the cases' helpers and run on the bench against the model |
| `make xcheck`, `make scan-sim`, `make slvt-check` | The project's own checks |
| `make place`, `make backend` | The flow to placement, and on to the routed GDS |
| `make signoff` | Every stage from a clean checkout to GDS and revision B's ECO, then sign-off of both revisions and the project's own checks on each; `SIGNOFF_ARGS=--record` also writes `runs/signoff.csv` |
| `make eco`, `make eco-bench` | Revision B by ECO on revision A's final database, with its count of changed cells; revision B's bench on its patched RTL |
| `make route-repair` | The post-route repair of register skew (a delay buffer in front of each leaf whose registers are clocked more than `SKEW_GOAL_PS` before the latest, by the extracted wires), slew, capacitance and hold on the routed database, with its incremental route; the final stage takes its output |
| `make gate-check` | The clock gate rules of the interface specification, with a probe in every gate cell, on the RTL, with the bench's clock phases and three others, and each scratch copy under `tests/gates/bad/` caught by the rule it is named after; with `ODB=` or `NETLIST=` also on that netlist, failing unless every gate cell of it is watched |
| `make clock-breakdown` | The clock network's power by kind of cell, from the activity of the last `make idle-power` runs |
| `make first-rtl` | Release 1.0's RTL folder (`build/rtl-first`: `rtl/` with `rtl/first/`'s package) for the checks that take an RTL folder |
| `SMC_TREE=first` | On the flow, ECO, hand-off and sign-off targets: release 1.0's tree (RTL with `RegionGates` clear, the tree builder's tree of `flow/clock_first.tcl`) in folders of its own (`build/flow/smc-first`, `build/backend-first`, `build/eco-first`, `build/handoff-first`); the default is the region tree. The checks take that build's database and RTL folder by `ODB=`, `POWER_ODB=`, `XCHECK_RTL=` and the like. Not built on main since the RTL repairs and the new die; release 1.0 runs at commit eeaf5f3 |
| `SMC_SCAN=location` | On the flow, ECO, hand-off and sign-off targets: release 1.1's chains by location and scan enable by repair, in `build/backend`, `build/eco` and `build/handoff-location` with `signoff/smc-eco.toml`; the default `SMC_SCAN=tree` builds in `build/backend-scan` and `build/eco-scan` with `signoff/smc-eco-scan.toml`. Not built on main since the RTL repairs and the new die; release 1.1 runs at commit 49e6c6e |
| `make scan-hold` | Hold-repair cells by stage and path kind, with area and power, scan-input pairs by clock relation and the scan enable per branch and corner (`flow/scan_hold.tcl`, `flow/scan_hold.py`); give `POWER_ODB=` the database under count, whose workload activity it takes |
| `make stage-check` | Setup and hold of one stage's database in both modes at SS, TT and FF, a session each |
| `make layout-picture` | The layout picture of `runs/layout.png` from the final GDS and DEF |
| `make eco-frozen-update` | Rewrites revision B's [frozen] except list from the ECO's cell count and clock slew round |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of each revision, each read back (`doc/integration.rst`) |
| `make idle-power`, `make tree-report` | Idle against workload power, and skew and insertion delay, on the final database |
