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
**signed off** on release 1.1's clock tree, the region tree of the plan's Clocks section: `signoff run --release`
gave `SIGNOFF PASS smc-base` and `SIGNOFF PASS smc-eco` at commit 49e6c6e (sign-off 8, `runs/signoff_8.rst`),
and every one of the project's own checks passed on each. The region tree cut the standard cells' power on the
workload from 2.976 to 2.362 mW by sign-off, within the specification's goal of 2.68 mW. **Release 1.1 is
commit 49e6c6e**: `make signoff` from a clean checkout of it rebuilt both revisions exactly (same databases as
route 6 and ECO 5 by SHA-1) and gave `SIGNOFF PASS` on both, every own check passing (sign-off 9,
`runs/signoff_9.rst`). Release 1.0 is commit eeaf5f3. See [Status](#status).

## Targets and results

Revision A's figures come from route 6's final database (`runs/clock_power_3.rst`, built at commit 7fccc37 with
the region tree, then chosen by `SMC_TREE=region`), and revision B's from ECO 5's (`runs/eco_5.rst`, `make eco`
on route 6's database at commit 84bbf5c), both judged by `signoff run --record` and `--release` in sign-off 8 at
commit 49e6c6e, with the own checks run there, unless a row names another run. Commits after 49e6c6e change
records, documents and the layout picture, the hand-off's netlist read-back (`flow/handoff.mk`,
`flow/check_handoff.tcl`, `flow/icg_clock_arc.awk`, commit 214cdd2) and add an analysis script (`flow/net_rc.py`);
none changes the RTL, the constraints, sign-off's inputs or the hand-off views. From commit 598df09 the flow
scripts also hold release 1.2's scan order behind `SMC_SCAN=tree` (open, see [Status](#status)); the default
`SMC_SCAN=location` runs release 1.1's commands, and its clock tree stage rebuilt route 6's `4_cts.odb` with the
same SHA-1 on this machine. The SRAM has a typical-only Liberty, so figures
that rest on it are estimates. Release 1.0's figures (route 5, ECO 4, sign-off 7) are in the last column.

| Target | Specification | Revision A | Revision B | Run | Release 1.0 (A / B) |
|---|---|---|---|---|---|
| Setup, functional mode | 800 MHz core, 390.625 MHz MAC, 5% OCV | +52.6 ps worst over modes and corners, at SS in the expander's row path | +66.3 ps, on the same path | sign-off 8 (slack) | +8.3 / +8.3 ps |
| Hold | 10 ps uncertainty, 6 ps margin at FF by the plan | +11.1 ps worst, at FF | +11.6 ps worst, at FF | sign-off 8 (slack) | +12.2 / +12.1 ps |
| Shift mode | 100 MHz | met (setup +412.1 ps at SS) | met (setup +411.2 ps at SS) | sign-off 8 (slack) | met |
| Cells | about 48,000 (limit 96,000) | 40,570 synthesized at LANES = 5; 43,695 standard cells routed | 40,652 synthesized; 43,955 routed | sign-off 8 (size), `make slvt-check` | 40,570 / 40,652 synthesized |
| SRAMs | eleven 128x64 two-port | 11 | 11 | sign-off 8 (macros) | 11 |
| Starting utilization | 54% | 54.00% (core 153.198 x 95.850 um) | the base's floorplan | `make floorplan-check` in sign-off 8 | 54.00% |
| Aspect ratio | 1.6:1 | 1.598:1 (die 155.358 x 98.010 um) | the same die | `make floorplan-check` in sign-off 8 | 1.598:1 |
| Merge rate | 112 cycles for a slot of eight 14-symbol sections | 112 (`bench_merge_cycles`) | 112 | sign-off 8 (bench) | 112 |
| Section to first row write | at most 9 cycles without contention | 8 (`LATENCY_MAX`, window run) | at most 9 (bench check in late_drop and late_merge) | sign-off 8 (bench) | 8 / at most 9 |
| Scan chains | at most 600 flops, planned 560 | 16 chains, at most 355 flops; every chain flushed | 16 chains, at most 371 flops; every chain flushed | `make scan-sim` in sign-off 8 | 355 / 372 |
| SLVT share | at most 28% | 8.1% of cells (3,549 of 43,695) | 8.2% (3,625 of 43,955) | `make slvt-check` in sign-off 8 | 7.0% / 7.1% |
| Core skew, insertion delay | 80 ps, at most 350 ps; 75 and 345 ps by the plan | 51.7 ps, 242.5 ps at SS | 48.7 ps, 240.6 ps at SS | `make tree-report` in sign-off 8 | 61.8 / 62.3 ps, 341.3 / 343.1 ps |
| Standard-cell power on the workload, TT | `cell_power_mw` at most 2.68 mW | 2.362 mW | 2.377 mW | sign-off 8 (goals) | 2.976 mW (A; the goal was not yet in the limits) |
| Standard-cell power, power bench window | at most 4.38 mW (release 1.0 less 10%) | 3.947 mW | 3.977 mW | `make idle-power` in sign-off 8 | 4.864 / 4.896 mW |
| Idle power | at most 0.50 mW, and at most 15% of full load | 0.410 mW, 10.38% | 0.411 mW, 10.34% | `make idle-power` in sign-off 8 | 0.675 mW, 13.87% / 0.678 mW, 13.84% |
| Static IR drop | 2% per rail | 0.96% VDD, 0.95% VSS | 0.96% VDD, 0.95% VSS | sign-off 8 (ir) | 0.97% |
| Signal layers | M1 to M7, M8 and M9 for power | none above M7 | none above M7 | sign-off 8 (routing) | the same |
| Routing, DRC, LVS | no marker, no class of error beyond a stock block's, every pin on its net | routing, drc, lvs, grid, macros, placement pass | the same checks pass, and frozen | sign-off 8 | pass |
| Slew | Liberty's 320 ps | no pin over, worst 303.6 ps at SS | no pin over, worst 319.0 ps at FF | sign-off 8 (electrical) | 297.5 / 295.3 ps |
| Clock slew | 60 ps at TT | no pin over, worst 41.5 ps | no pin over, worst 42.2 ps | sign-off 8 (clocks) | 47.8 / 47.5 ps |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | 100% of lines, 99.1% of branches | sign-off 8 (coverage) | the same |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 85% (17 of 20) | 86.7% (26 of 30), 85% (17 of 20) | sign-off 8 (mutants) | the same |
| ECO size | at most 300 cells added, resized or moved | not applicable | 297 added, none resized or moved, 37 removed | sign-off 8 (goals), `make eco` count | 267 added, 24 removed |
| Power on the workload, TT | reported, no bound | 25.54 mW | 25.56 mW | sign-off 8 (power) | 26.16 / 26.17 mW |

## Status

Release 1.1 changes the clocking and nothing else of the design. `rtl/` differs from release 1.0 in the clock
option package (`smc_tree_pkg`, `RegionGates` set), by which every finer clock gate of a unit and each SRAM port
gate of a lane takes its unit gate's output in place of the free clock. The unit gates become region gates beside
the root, so the trunk stops with its regions in idle. The flow builds the designed tree of `flow/clock.tcl`
(plan, Clocks). Both builds match the first passing RTL cycle for cycle in all twelve bench runs (`make
compare-first`, sign-off 8 for release 1.1). The clock gate rules of the interface specification are assertions in
`tests/assertions/`, bound into every gate master of the kit, and `make gate-check` runs them on the RTL and on the
final netlist with every gate cell watched. The bench (`tb/`, `tests/cases/`) and the power bench and measurement
in `tests/power/` (except `clock_breakdown.tcl`) are locked with the limits, as released in 1.0.

Revision A is route 6 (`runs/clock_power_3.rst`): the region tree at the clock tree stage (`runs/clock_power_2.rst`,
attempt e, after four recorded attempts), routed with 0 markers once the trunk's double-width rule was dropped.
`signoff run --release` at commit 49e6c6e gave `SIGNOFF PASS smc-base: 30 passed` (frozen, antenna, rebuilt and
levels not applicable). Its own checks passed in sign-off 8: floorplan, tree report, four-state simulation, scan
shift simulation, SLVT share, idle power and the clock gate check. Margins: skew 23.3 ps and insertion 102.5 ps
below the plan's 75 and 345 ps at SS, hold 11.1 ps at FF, setup 52.6 ps.

Revision B is specified in the interface specification's revision B section and modelled (`model/smc_model.py
--revision b`). Its RTL and bench changes are patches in `eco/`, and `make eco-bench` passes its fifteen runs.
`make eco` builds it from revision A's final database: cone step, edit and route, repair of slew, of setup on the
change's own cells and of hold, rehang (added flops on the nearest leaf net of their clock gate, three a leaf, and
flops farther than 25 um from every leaf buffer on a leaf buffer of their own), a hold round by the final wires,
fill and stream. ECO 5 (`runs/eco_5.rst`) re-derived it on the region tree: 256 cone gates and 25 registers (225
and 25 on release 1.0's tree), a clean route, and 297 cells added against the bound of 300. `signoff run
--record`, then `--release`, gave `SIGNOFF PASS smc-eco: 30 passed` in sign-off 8, and its own checks (tree
report, four-state simulation, scan shift, SLVT share, idle power, clock gate check) all passed.

`make handoff` builds the views of both revisions (`doc/integration.rst`, which gives the insertion delays, the
clock gating, the power figures and revision B's changes). Its netlist read-back in shift mode timed only 98 of
the 5,634 registers up to release 1.1's commit, because the kit's clock gate cells carry an arc condition that
stops the clock under the shift mode's case analysis, and it read +849.0 ps where sign-off reads +412.1 ps. The
read-back now drops that condition in its own copy of the slow Liberty and fails unless a clock reaches every
register; on both revisions it then equals sign-off 8 in both modes (hand-off read-back 1, `runs/handoff_1.rst`).
The views are unchanged by it.

Weaknesses, listed and left as they are: revision B's count of 297 leaves 3 cells of room below the bound of
300 (33 on release 1.0's tree). Revision B's worst signal slew is 319.0 ps at FF against Liberty's 320 ps, on a
scan enable pin in the FIFO (`u_fifo.flag_q[47][1]`). That pin's net has the same driver and loads in both
revisions, and revision A's worst slew at FF is 295.8 ps; ECO 5's edit stage rerouted the net with less of it on
M4 and more on M2 and M3, and the resistance to that pin rose from 2,238 to 2,450 ohm (`runs/eco_5.rst`, Slew on
the FIFO's scan enable branch).

Release 1.1 is commit 49e6c6e, signed off in the working checkout in sign-off 8. `make signoff` from a clean
checkout of it rebuilt both revisions from the RTL to the same databases, signed both off (`SIGNOFF PASS smc-base`
and `smc-eco`, 28 passed each, lock not applicable in a clone without a lock to compare) with the same figures
and `runs/signoff.csv`, 297 cells changed, and every own check of both passed (sign-off 9, `runs/signoff_9.rst`). Release 1.0 is commit eeaf5f3:
`make signoff` from a clean checkout of it rebuilt both revisions and signed both off (sign-off 7,
`runs/signoff_7.rst`), against the limits of that commit, which held no power goal; on main, release 1.0's tree
is still built by `SMC_TREE=first` (`rtl/first/`, `flow/clock_first.tcl`), and it misses the power goal that
the limits now hold (2.976 mW against 2.68). The items listed in the integration note's open items (SRAM layout,
hold margin at the top) are for the chip.

**Open: release 1.2**, chains in the clock tree's order and a designed scan enable tree, chosen by `SMC_SCAN=tree`
while the default build stays release 1.1's (plan, Scan; `build/backend-scan`, `build/eco-scan`,
`signoff/smc-eco-scan.toml`). Measured first on route 6 (`runs/scan_hold_1.rst`, `make scan-hold`): 6,192 hold
cells, 5,609 of them on scan inputs, from chains that cross 3,013 times between leaves and from a hold margin
above what a same-leaf pair needs; scan enable branches of about 80 pins gave 295.8 ps of slew at FF. Route 7
(`runs/scan_2.rst`, the third attempt at the clock tree stage, commit 4347932 for its flow) has 664 hold cells, 68
on scan inputs, standard-cell area 5,230.6 against 5,622.3 um2, `cell_power_mw` 2.355 against 2.362, the workload
3.935 against 3.947 mW and idle 0.408 against 0.410 mW, worst signal slew 275.9 ps at SS (scan enable 170.6 ps),
setup +13.6 ps (against +52.6) and hold +10.2 ps at FF. Its sign-off run passed every check but the record, which
compares with release 1.1's `runs/signoff.csv`; it is not signed off. Revision B on it (ECO 6, `runs/eco_6.rst`): the
cone step gives ECO 5's 256 gates, the count is 297 of 300 as before, and the 31 gates that the region netlist
needs beyond release 1.0's are traced to the patch of the registers' read data. ECO 6 fails the chain-order check
of `make tree-report`: the rehang stage moves 18 added flops to other leaves without moving them in the chains, so
it needs a fix in that stage and a new run; a partial sign-off run of it also found clock slew 62.7 ps at TT
against 60 ps on 11 clock pins. Not yet done: that fix, revision B's sign-off, the record and release
runs, the hand-off, the integration note, the regenerated layout picture (`flow/layout_picture.py` now draws cell
density, registers by unit and the clock trunk) and the README's table for 1.2.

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
