# SMC: O-RAN symbol and slot shutdown mask compiler

The SMC turns the O-RAN control plane of one 100 MHz carrier into per-symbol activity masks for 32 transmit
ports, so that a radio unit can switch off power amplifiers in symbols that carry nothing. C-plane sections of
types 1 and 3, with extensions 6 and 12, arrive on a 64-bit AXI4-Stream at 390.625 MHz, cross into the 800 MHz
core through an SRAM FIFO, are expanded into 320-bit PRB rows and merged by read-modify-write OR into a grid of
8 eAxCs by 14 symbols for two slots. Before each slot's air time a builder reduces the grid to activity bits, and
every symbol strobe releases a port mask with a one-symbol PA ramp guard. Configuration arrives in band and is
read back on a status stream. The block is built flat in ASAP7 with eleven 128x64 two-port SRAMs.

![routed layout: the FIFO SRAM on the west edge, lanes 0 to 4 each with a set-0 SRAM on the north edge and a set-1 SRAM on the south edge](runs/layout.png)

Revision A, the base, and revision B, the late change built by ECO on revision A's routed database, are both
**signed off**: `signoff run --release` gave `SIGNOFF PASS smc-base` and `SIGNOFF PASS smc-eco` (sign-off 7, `runs/signoff_7.rst`),
and every one of the project's own checks passed on each (revision A's in sign-off 5 on the same database content,
revision B's in sign-off 7). **Release 1.0 is commit eeaf5f3**: `make signoff` from a clean checkout of it rebuilt both revisions from the RTL
and signed both off with every own check passing (sign-off 7's release run). See [Status](#status).

## Targets and results

Revision A's figures come from route 5's final database (built at commit eadc9d0, rebuilt with the same figures by
`make signoff` from clean checkouts of a7b1073 in sign-off 6), judged by `signoff run --release` in sign-off 7 at
commit eeaf5f3, unless a row names another run. Revision B's come from ECO 4's final database (`runs/eco_4.rst`,
`make eco` at commit 46495bb) and its sign-off 7 runs at commit eeaf5f3 (`signoff run --record`, then
`--release`), and from its own checks there. Commits after eeaf5f3 up to the README's change only records and
documents. The SRAM has a typical-only Liberty, so figures that rest on it are estimates.

| Target | Specification | Revision A | Revision B | Run |
|---|---|---|---|---|
| Setup, functional mode | 800 MHz core, 390.625 MHz MAC, 5% OCV | +8.3 ps worst over modes and corners, on the core reset port's path | +8.3 ps, on the same path | sign-off 7 (slack) |
| Hold | 10 ps uncertainty | +12.2 ps worst, at FF | +12.1 ps worst, at FF | sign-off 7 (slack) |
| Shift mode | 100 MHz | met, resets held released | met (setup +339.2 ps at SS) | sign-off 7 (slack) |
| Cells | about 48,000 (limit 96,000) | 40,570 synthesized at LANES = 5; 45,869 placed | 40,652 synthesized; 46,112 placed | sign-off 7 (size, placement) |
| SRAMs | eleven 128x64 two-port | 11 | 11 | sign-off 7 (macros) |
| Starting utilization | 54% | 54.00% (core 153.198 x 95.850 um); 61.9% after routing | the base's floorplan; 62.1% after routing | `make floorplan-check` on route 5; sign-off 7 (placement) |
| Aspect ratio | 1.6:1 | 1.598:1 (die 155.358 x 98.010 um) | the same die | `make floorplan-check` on route 5 |
| Merge rate | 112 cycles for a slot of eight 14-symbol sections | 112 (`bench_merge_cycles`) | 112 | sign-off 7 (bench) |
| Section to first row write | at most 9 cycles without contention | 8 (`LATENCY_MAX`, window run) | at most 9 (bench check in late_drop and late_merge) | sign-off 7 (bench) |
| Scan chains | at most 600 flops, planned 560 | 16 chains, at most 355 flops; every chain flushed | 16 chains, at most 372 flops; every chain flushed | `make scan-sim`: route 5 (A), sign-off 7 (B) |
| SLVT share | at most 28% | 7.0% of cells (3,212 of 45,869) | 7.1% (3,281 of 46,112) | `make slvt-check`: route 5 (A), sign-off 7 (B) |
| Core skew, insertion delay | 80 ps, at most 350 ps | 61.8 ps, 341.3 ps at SS | 62.3 ps, 343.1 ps at SS | `make tree-report`: route 5 (A), sign-off 7 (B) |
| Idle power | at most 15% of full load | 13.87% (0.675 of 4.864 mW, workload at 72% merge duty) | 13.84% (0.678 of 4.896 mW) | `make idle-power`: route 5 (A), sign-off 7 (B) |
| Static IR drop | 2% per rail | 0.97% VDD, 0.95% VSS | 0.97% | sign-off 7 (ir) |
| Signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7, none on M8 or M9 | routed on M2 to M7, none on M8 or M9 | route 5; sign-off 7 (routing figures) |
| Routing, DRC, LVS | no marker, no class of error beyond a stock block's, every pin on its net | routing, drc (36 of 160 windows), lvs, grid, macros, placement pass | the same checks pass, and frozen | sign-off 7 |
| Slew | Liberty's 320 ps | no pin over, worst 297.5 ps at FF | no pin over, worst 295.3 ps at FF | sign-off 7 (electrical) |
| Clock slew | 60 ps at TT | no pin over, worst 47.8 ps | no pin over, worst 47.5 ps | sign-off 7 (clocks) |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | 100% of lines, 99.1% of branches | sign-off 7 (coverage) |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 85% (17 of 20) | 86.7% (26 of 30), 85% (17 of 20) | sign-off 7 (mutants) |
| ECO size | at most 300 cells added, resized or moved | not applicable | 267 added, none resized or moved, 24 removed | sign-off 7 (goals), `make eco` count |
| Power on the workload, TT | reported, no bound | 26.16 mW | 26.17 mW | sign-off 7 (power) |

## Status

The first release's RTL is the content of commit 5df4c45. Since then `rtl/` has gained only the clock option
package (`smc_tree_pkg`), whose default keeps the first release's clocking: the default build synthesizes to the
same netlist, connection for connection (40,581 cells), and matches the first passing RTL cycle for cycle in all
twelve bench runs. At that RTL, synthesis gives 7,866.8 um2 of cells (Liberty), of which 3,089.8 um2 is the eleven
SRAMs, and 54% gives a core of 153.198 x 95.850 um and a die of 155.358 x 98.010 um. The clock gate rules of the
interface specification are assertions in `tests/assertions/`, bound into every gate master of the kit, a source
of the design that synthesis does not read. The bench (`tb/`, `tests/cases/`) and the power bench and measurement
in `tests/power/` (except `clock_breakdown.tcl`) are locked with the limits, as released in 1.0.

The specification's limits now hold a power goal, `cell_power_mw` (standard-cell power on the workload,
`power_mw - macro_power_mw`, at most 2.68 mW), which release 1.0's tree misses at 2.976 mW. It stands open in
`signoff/pending` for both revisions, so that `signoff run` on the default build gives SIGNOFF OPEN on that goal
alone. Release 1.0 was signed off against the limits of its commit, before the goal existed.

Release 1.1, the region tree (plan, Clocks), is built with `SMC_TREE=region` and is not yet the default. Its
revision A is routed (route 6, `runs/clock_power_3.rst`, at commit 7fccc37). On it `signoff run` passed 28 checks
and failed only goals and record, both on the region build's improvements read against the default build's
records: the goal passes at 2.362 mW (release 1.0: 2.976), so its pending row covers nothing, and `runs/signoff.csv`
holds release 1.0's figures. `make idle-power` gives 0.410 mW idle and 3.947 mW on the workload (release 1.0: 0.675
and 4.864), and skew and insertion are 51.7 ps and 242.5 ps at SS (61.8 and 341.3). The project's own checks pass
on it. Revision B has not yet been derived on the region tree, so the default stays release 1.0's tree, the goal
stays open for the default build, and release 1.1 is not named yet.

Revision A is signed off. `signoff run --release` on route 5's database at commit eeaf5f3 gave `SIGNOFF PASS
smc-base: 30 passed` (frozen, antenna, rebuilt and levels not applicable), with record and faults among the passed.
Its own checks passed on the same database content in sign-off 5: floorplan, tree report, four-state simulation,
scan shift simulation, SLVT share, idle power and the clock gate check. Margins: skew 18.2 ps and insertion 8.7 ps
below their limits at SS, hold 12.2 ps at FF, setup 8.3 ps on the reset port's path, whose input delay counts from
the mean clock arrival.

Revision B is specified in the interface specification's revision B section and modelled (`model/smc_model.py
--revision b`). Its RTL and bench changes are patches in `eco/`, and `make eco-bench` passes its fifteen runs.
`make eco` builds it from revision A's final database: cone step (225 gates, 25 registers, 24 cells removed), edit
and route with every signal wire taken up, repair of slew, of setup on the change's own cells and of hold, rehang
(added flops on the nearest leaf net of their clock gate, three a leaf, and flops farther than 25 um from every leaf
buffer on a leaf buffer of their own), a hold round by the final wires, fill and stream. ECO 4 (`runs/eco_4.rst`)
gave a clean route, 267 cells added against the bound of 300, and on its database `signoff run --record` gave
`SIGNOFF PASS smc-eco: 29 passed`, then `signoff run --release` passed too (sign-off 7); revision B's own checks
(tree report, four-state simulation, scan shift, SLVT share, idle power, clock gate check) all passed. Its first
sign-off had failed gate simulation at power-up on a bench fault, which was corrected (`runs/checks_bad_input.rst`).

`make handoff` builds the views of both revisions (`doc/integration.rst`, which gives revision B's insertion delays
and chains).

Release 1.0 is commit eeaf5f3. Sign-off 7's release run, `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of it, rebuilt revision A to GDS and revision B by `make eco` (267 cells added, the same at every stage as
ECO 4), gave `SIGNOFF PASS smc-base` and `SIGNOFF PASS smc-eco`, and passed every own check of both revisions
(`runs/signoff_7.rst`), each against the limits of its commit. Open on main: the power goal in `signoff/pending`; the items listed in the integration note's open items
(SRAM layout, hold margin at the top) are for the chip.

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
| `tests/xcheck/`, `tests/scan/`, `tests/slvt/`, `tests/gates/` | Four-state simulation, scan shift simulation, SLVT share, clock gate rules |
| `eco/` | Revision B's RTL and bench patches, the patch points kept by name, and the make fragment that applies them to a copy and runs its bench |
| `tests/assertions/` | The clock gate rules of the interface specification as assertions bound into every gate cell |
| `sdc/` | Constraints by mode (`func`, `shift`) |
| `flow/` | Synthesis, floorplan, power grid, scan, placement, clock tree, routing and hand-off scripts |
| `signoff/` | Sign-off configuration, the specification's limits and the open items |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command installed on the build machine, which is the project's sign-off: only
its SIGNOFF PASS signs the design off. It also uses Yosys (with read_slang), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Verilator 5, Icarus Verilog, KLayout and Python 3.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: lock, model test, cases, design, bench and mutants, the flow through placement with its checks, and the early sign-off run |
| `make bench` | Every bench run in Verilator, with times |
| `make compare-first` | Every output of every bench run, cycle for cycle, against the first passing RTL |
| `make xcheck`, `make scan-sim`, `make slvt-check` | The project's own checks |
| `make place`, `make backend` | The flow to placement, and on to the routed GDS |
| `make signoff` | Every stage from a clean checkout to GDS and revision B's ECO, then sign-off of both revisions and the project's own checks on each; `SIGNOFF_ARGS=--record` also writes `runs/signoff.csv` |
| `make eco`, `make eco-bench` | Revision B by ECO on revision A's final database, with its count of changed cells; revision B's bench on its patched RTL |
| `make route-repair` | The post-route repair of slew, capacitance and hold on the routed database, with its incremental route; the final stage takes its output |
| `make gate-check` | The clock gate rules of the interface specification, with a probe in every gate cell, on the RTL; with `ODB=` or `NETLIST=` also on that netlist, failing unless every gate cell of it is watched |
| `make clock-breakdown` | The clock network's power by kind of cell, from the activity of the last `make idle-power` runs |
| `make first-rtl` | Release 1.0's RTL folder (`build/rtl-first`: `rtl/` with `rtl/first/`'s package) for the checks that take an RTL folder |
| `SMC_TREE=first` | On the flow, ECO, hand-off and sign-off targets: release 1.0's tree (RTL with `RegionGates` clear, the tree builder's tree of `flow/clock_first.tcl`) in folders of its own (`build/flow/smc-first`, `build/backend-first`, `build/eco-first`, `build/handoff-first`); the default is the region tree. The checks take that build's database and RTL folder by `ODB=`, `POWER_ODB=`, `XCHECK_RTL=` and the like |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of each revision, each read back (`doc/integration.rst`) |
| `make idle-power`, `make tree-report` | Idle against workload power, and skew and insertion delay, on the final database |
