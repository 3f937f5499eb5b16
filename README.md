# SMC: O-RAN symbol and slot shutdown mask compiler

The SMC turns the O-RAN control plane of one 100 MHz carrier into per-symbol activity masks for 32 transmit
ports, so that a radio unit can switch off power amplifiers in symbols that carry nothing. C-plane sections of
types 1 and 3, with extensions 6 and 12, arrive on a 64-bit AXI4-Stream at 390.625 MHz, cross into the 800 MHz
core through an SRAM FIFO, are expanded into 320-bit PRB rows and merged by read-modify-write OR into a grid of
8 eAxCs by 14 symbols for two slots. Before each slot's air time a builder reduces the grid to activity bits, and
every symbol strobe releases a port mask with a one-symbol PA ramp guard. Configuration arrives in band and is
read back on a status stream. The block is built flat in ASAP7 with eleven 128x64 two-port SRAMs.

![routed layout of revision A (route 8): SRAM outlines (FIFO on the west edge, lanes 0 to 4 with set 0 on the north and set 1 on the south edge), standard-cell density in grey, registers coloured by unit (ingress green, FIFO teal, parser purple, expander orange, lanes blue, merge issue red, builder brown, registers pink) and the clock trunk in red from the root through the region gates to each region's driver](runs/layout.png)

**Main's RTL is ahead of its layout.** After sign-off 11, a test written from the specification's class order
(`make keep-class`) found that the keep repair counted a message with a wrong `ing_tkeep` on its first or second beat
as malformed even where its type, eAxC or direction put it in another class first. The RTL at the head of main
mends that (the parser judges a keep-faulty word's own data, and the abort word after a MAC reset carries a
downlink type 1 header half), and passes every bench run and `make keep-class`, but it has not been laid out or
signed off: both revisions must be built and signed off again (open). The layout, figures and views below are those
of the RTL at commit fce313e.

Revision A, the base, and revision B, the late change built by ECO on revision A's routed database, are both
**signed off** at commit fce313e with the repairs of two RTL faults that releases 1.0 to 1.2 carry (a wrong `ing_tkeep` on a
beat before the last let the sections after it merge, and extension 6 decoded rbgSize by a table of powers of two
instead of the O-RAN table), with `scan_en` timed in the shift mode and a die of 1.6:1. `signoff run --record` and
then `signoff run --release` gave `SIGNOFF PASS smc-base` and `SIGNOFF PASS smc-eco` (sign-off 11,
`runs/signoff_11.rst`) on route 8 and ECO 8, run in
the working checkout at commit 718465d (revision B with the [frozen] except list committed with its record), and
every one of the project's own checks passed on each.
`make signoff` from a clean checkout of main has not been run (open). Release 1.2 is commit 8441e0e, release 1.1
commit 49e6c6e and release 1.0 commit eeaf5f3; each was signed off at its commit, and releases 1.1 and 1.0 were
also rebuilt and signed off from clean checkouts (sign-off 9 and 7), while release 1.2's clean-checkout run was not
completed. See
[Status](#status).

## Targets and results

Revision A is route 8 (`runs/route_8.rst`, `make backend` from an empty build folder) and revision B is ECO 8
(`runs/eco_8.rst`, `make eco` on route 8's database), both judged by `signoff run --record` in sign-off 11 with the
own checks run there, unless a row names another run. Release 1.2's figures (route 7, ECO 7, sign-off 10, commit
8441e0e) are in the last column. The SRAM has a typical-only Liberty, so figures that rest on it are estimates.

| Target | Specification | Revision A | Revision B | Run | Release 1.2 (A / B) |
|---|---|---|---|---|---|
| Setup, functional mode | 800 MHz core, 390.625 MHz MAC, 5% OCV | +41.8 ps worst over modes and corners, at SS, the recovery of `core_rst_n` at its synchronizer; +69.0 ps on register paths | +10.8 ps, at SS, from `u_parse.cfg_address_q[1]` into the registers unit | sign-off 11 (slack) | +13.6 / +14.7 ps |
| Hold | 10 ps uncertainty, 6 ps margin at FF by the plan | +9.9 ps worst, at FF, on a scan input in lane 4 | +10.1 ps worst, at FF, on a scan input | sign-off 11 (slack) | +10.2 / +10.1 ps |
| Shift mode | 100 MHz, `scan_en` timed from its input delay | met (setup +339.2 ps at SS, hold +9.9 ps at FF) | met (setup +337.2 ps at SS, hold +10.1 ps at FF) | sign-off 11 (slack) | +371.5 / +368.6 ps, `scan_en` untimed |
| Hold-repair cells | fewer than release 1.1 (6,192 / 6,194); on scan inputs at least 75% fewer on revision A (5,609) | 714: 38 between scan flops, 26 at chains' first flops, 289 register to register, 5 SRAM, 356 port (64 on scan inputs, 98.9% fewer); 52.05 um2 | 719: 41 between scan flops, 26 at chains' first flops, 291 register to register, 5 SRAM, 356 port (67 on scan inputs); 52.42 um2 | `make scan-hold` (`runs/signoff_11.rst`) | 664 / 668 |
| Standard-cell area (`cell_area_um2`) | reported | 5,387.0 um2 | 5,416 um2 | sign-off 11 (placement) | 5,230.6 / 5,260.1 um2 |
| Cells | about 48,000 (limit 96,000) | 42,102 synthesized at LANES = 5; 40,183 standard cells routed | 42,110 synthesized; 40,436 routed | sign-off 11 (size), `make slvt-check` | 40,570 / 40,652 synthesized; 38,470 / 38,732 routed |
| SRAMs | eleven 128x64 two-port | 11 | 11 | sign-off 11 (macros) | 11 |
| Starting utilization | 54% at RTL freeze | 54.00% by the frozen netlist (core 154.062 x 95.310 um); the repaired netlist fills 55.05% | the base's floorplan | `make floorplan-check` | 54.00% |
| Aspect ratio | 1.6:1 | 1.603:1, die 156.222 x 97.470 um (15,227.0 um2) | the same die | `make floorplan-check`, sign-off 11 (goals) | 1.585:1, die 155.358 x 98.010 um |
| Merge rate | 112 cycles for a slot of eight 14-symbol sections | 112 (`bench_merge_cycles`) | 112 | sign-off 11 (bench) | 112 |
| Section to first row write | at most 9 cycles without contention | 8 (`LATENCY_MAX`, window run) | at most 9 (bench check in late_drop and late_merge) | sign-off 11 (bench) | 8 / at most 9 |
| RTL against the first passing RTL | every output cycle for cycle | 12 of 12 bench runs equal, with the two repairs applied to the first RTL | (revision B is its own RTL) | `make compare-first` | 12 of 12 |
| Scan chains | at most 600 flops, planned 560; in the clock tree's order | 16 chains, at most 355 flops, each chain entering each leaf once; every chain flushed | 16 chains, at most 371 flops, added flops beside a flop of their leaf; every chain flushed | `make scan-sim`, `make tree-report` | 355 / 371 |
| SLVT share | at most 28% | 9.3% of cells (3,721 of 40,183) | 9.3% (3,769 of 40,436) | `make slvt-check` | 9.2% / 9.3% |
| Core skew, insertion delay | 80 ps, at most 350 ps; 75 and 345 ps by the plan | 70.7 ps, 288.8 ps at SS | 71.6 ps, 290.4 ps at SS | `make tree-report` | 59.2 / 54.3 ps, 246.4 / 245.8 ps |
| Standard-cell power on the workload, TT | `cell_power_mw` at most 2.68 mW | 2.376 mW | 2.397 mW | sign-off 11 (goals) | 2.355 / 2.372 mW |
| Standard-cell power, power bench window | at most 4.38 mW | 4.021 mW | 4.062 mW | `make idle-power` | 3.935 / 3.969 mW |
| Idle power | at most 0.50 mW and 15% of full load | 0.416 mW, 10.35% | 0.418 mW, 10.29% | `make idle-power` | 0.408 / 0.410 mW |
| Static IR drop | 2% per rail | 0.91% VDD, 0.87% VSS | 0.91% VDD, 0.87% VSS | sign-off 11 (ir) | 0.96% VDD, 0.95% VSS |
| Signal layers | M1 to M7, M8 and M9 for power | none above M7 | none above M7 | sign-off 11 (routing) | the same |
| Routing, DRC, LVS | no marker, no class of error beyond a stock block's, every pin on its net | routing, drc, lvs, grid, macros, placement pass | the same checks pass, and frozen | sign-off 11 | pass |
| Slew | Liberty's 320 ps; at most 288 ps at every corner by release 1.2's target | worst 278.7 ps at SS, 259.5 at TT, 263.7 at FF | worst 279.3 ps at SS, 252.5 at TT, 256.8 at FF | sign-off 11 (electrical) | 275.9 / 274.4 ps |
| Scan enable slew | a designed tree | worst 140.3 ps at SS, 112.1 at TT, 102.1 at FF | worst 191.4 ps at SS, 141.0 at TT, 121.2 at FF, on an added flop | `make scan-hold` | 170.6 / 197.0 ps at SS |
| Clock slew | 60 ps at TT | no pin over, worst 55.5 ps (`port_map[74]`) | no pin over, worst 55.9 ps (`port_map[74]`) | sign-off 11 (clocks) | 48.8 / 45.4 ps |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | 99.8% of lines, 98.9% of branches | sign-off 11 (coverage) | 100% / 99.3% and 99.1% |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 85% (17 of 20) | 86.7% (26 of 30), 85% (17 of 20) | sign-off 11 (mutants) | 90% / 86.7%, 85% |
| ECO size | at most 300 cells added, resized or moved | not applicable | 292 added, none resized or moved, 39 removed | sign-off 11 (goals), `make eco` count | 297 added, 35 removed |
| Power on the workload, TT | reported, no bound | 25.55 mW | 25.58 mW | sign-off 11 (power) | 25.53 / 25.55 mW |

## Status

Main carries release 1.2's implementation with five changes, laid out once on both revisions (route 8, ECO 8):

- Ingress: a wrong `ing_tkeep` on a beat before the last now ends the message in the FIFO at that beat's word, so
  only the sections that end before it stay accepted (interface specification, C-plane messages). Releases 1.0 to
  1.2 held the fault until the last word and merged the sections in between.
- Extension 6: rbgSize follows the O-RAN table, codes 1 to 7 giving groups of 1, 2, 3, 4, 6, 8 and 16 PRBs, and
  only code 0 is malformed. The expander lays the mask out from startPrbc in its decode stage, which keeps the
  pipeline's depth and met 800 MHz (+69.0 ps on register paths); synthesis grew from 40,570 to 42,102 cells.
  The reference model, the specification, revision B's patches and the first RTL that `make compare-first` builds
  take the same repairs. The locked test cases hold cases for both faults: the formats, forward, interleave,
  random and restart runs fail on release 1.2's RTL and pass on main's.
- The clock gate rules know each gate's clock from its first edge; `make gate-check` also runs three clock phases
  that failed before, and still fails on scratch copies of bad gates.
- The shift mode leaves `scan_en` free, so its input delay times the scan enable tree to every SE pin and clock
  gate test enable, and the capture paths are timed at the shift clock as well. The hand-off read-back then needs
  no changed Liberty: a clock reaches all 5,628 register clock pins in shift.
- The die is derived at 1.6:1 from the frozen netlist's area, 156.222 by 97.470 um (1.603:1), with the die area
  goal kept (15,227 um2). Releases 1.0 to 1.2 took 1.6:1 on the core and had a die of 1.585:1.

Two flow changes were needed on the new layout. The route repair's incremental route stopped on a pin without an
access point (DRT-1231); it now lists that pin's net and starts again with the net taken up. Revision B's synthesis
named each lane's partial sums flat where the base named them by row; the ECO's cone step now pairs such registers,
which left the change at 240 gates and 25 registers (`runs/route_8.rst`, `runs/eco_8.rst`).

`signoff run --record` and then `--release` gave `SIGNOFF PASS smc-base` and `SIGNOFF PASS smc-eco` (sign-off 11),
on the RTL of commit fce313e. The project's own
checks passed on both: floorplan check (revision A), tree report with the chain order, four-state simulation,
scan shift simulation, SLVT share, idle power and the clock gate check; `make compare-first` passed 12 of 12.
`make handoff` built both revisions' views and read them back; the integration note (`doc/integration.rst`) gives
their figures. `make signoff` from a clean checkout has not been run and is open (the stages of this session
took about four hours of runs).

Against release 1.2, revision A's setup margin rose from +13.6 to +41.8 ps, and route 7's worst path (the
expander's row stage) is no longer the worst; the cell area rose by 156 um2, the insertion delay by 42 ps and the
clock slew by 6.7 ps at TT. These were not traced stage by stage against route 7. Revision B's setup margin is
+10.8 ps, on the path from `u_parse.cfg_address_q[1]` into the registers unit, which the change touches: the ECO's
route left it at -6.1 ps and the repair round's sizing on the change's cells took it positive (`runs/eco_8.rst`).
Revision B counts 292 cells of the 300 allowed.

The options that built the older releases stay in the tree: `SMC_SCAN=location` (release 1.1's chains by location,
`signoff/smc-eco.toml`, `design-eco.json`) and `SMC_TREE=first` (release 1.0's tree, `design-first.json`,
`design-eco-first.json`). On main they now take the repaired RTL and the new die, and neither was built or signed off
on main; they reproduce releases 1.1 and 1.0 at commits 49e6c6e and eeaf5f3, where `make signoff` from a clean
checkout rebuilt and signed off both revisions (sign-off 9 and 7). Release 1.2 builds at commit 8441e0e, where it
was signed off (sign-off 10).

Open, beyond the clean-checkout run: the class order of a keep fault in a message's first two beats. Sign-off 11's
layout (RTL of commit fce313e) counts such a message as malformed; the parser then judged a word with the fault flag
as an abort word, whose data it does not decode. The RTL at the head of main judges the word's own data first and
makes the abort word's data classify as malformed, which `make keep-class` checks (it fails on fce313e's RTL:
`MSG_OTHER` 0 against 2, `MSG_UNKNOWN_EAXC` 0 against 1), with every bench run, revision B's bench and `make
compare-first` passing. A new layout of both revisions and their sign-off are needed (`runs/keep_class_1.rst`).

Weaknesses, listed and left as they are: revision B's setup margin is +10.8 ps at SS. Hold margin at FF is +9.9 ps
on revision A and +10.1 ps on revision B, 4 ps above the plan's 6 ps. The clock slew of `port_map[74]`, 55.5 ps at TT, leaves 4.5 ps to the limit. The ECO's edit round takes up every signal
wire, and the router also reroutes clock wires that stand in its way; the clock slew round catches a leaf net that
this takes above 57 ps at TT, but wires of other nets change too. The port models' setup of `ing_*` and `tim_*`
rose by 114 and 73 ps against route 7 (within their budgets), which was not traced. The chain order does not weigh
a port register's output.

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
| `make keep-class` | Messages whose FIFO word carries the fault flag, by a wrong `ing_tkeep` or by a MAC reset right after the first beat, that the class order judges before the fault; generated with the cases' helpers and run on the bench against the model |
| `make xcheck`, `make scan-sim`, `make slvt-check` | The project's own checks |
| `make place`, `make backend` | The flow to placement, and on to the routed GDS |
| `make signoff` | Every stage from a clean checkout to GDS and revision B's ECO, then sign-off of both revisions and the project's own checks on each; `SIGNOFF_ARGS=--record` also writes `runs/signoff.csv` |
| `make eco`, `make eco-bench` | Revision B by ECO on revision A's final database, with its count of changed cells; revision B's bench on its patched RTL |
| `make route-repair` | The post-route repair of slew, capacitance and hold on the routed database, with its incremental route; the final stage takes its output |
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
