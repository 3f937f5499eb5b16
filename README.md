# SMC: O-RAN symbol and slot shutdown mask compiler

The SMC turns the O-RAN control plane of one 100 MHz carrier into per-symbol activity masks for 32 transmit
ports, so that a radio unit can switch off power amplifiers in symbols that carry nothing. C-plane sections of
types 1 and 3, with extensions 6 and 12, arrive on a 64-bit AXI4-Stream at 390.625 MHz, cross into the 800 MHz
core through an SRAM FIFO, are expanded into 320-bit PRB rows and merged by read-modify-write OR into a grid of
8 eAxCs by 14 symbols for two slots. Before each slot's air time a builder reduces the grid to activity bits, and
every symbol strobe releases a port mask with a one-symbol PA ramp guard. Configuration arrives in band and is
read back on a status stream. The block is built flat in ASAP7 with eleven 128x64 two-port SRAMs.

![routed layout: the FIFO SRAM on the west edge, lanes 0 to 4 each with a set-0 SRAM on the north edge and a set-1 SRAM on the south edge](runs/layout.png)

Revision A, the base, is **signed off**: sign-off 5 gave `SIGNOFF PASS smc-base` with every one of the project's own
checks passing (`runs/signoff_5.rst`), and `make signoff` from a clean checkout of commit a7b1073 rebuilt it and
passed again (sign-off 6, `runs/signoff_6.rst`). Revision B, the late change built by ECO on revision A's routed
database, is **not signed off**, and release 1.0 is **not made**. See [Status](#status).

## Targets and results

Revision B has no signed-off database. Its column holds what ECO 3 (`runs/eco_3.rst`, commits 01399bb to the
README's) measured with the flow's own reports, its first sign-off where that ran, and RTL-level figures, each
marked. Revision A's figures come from route 5, a rebuild of route 4 from an empty build folder at commit eadc9d0 that
repeated route 4 exactly, and from sign-off 5 on it at commit a437930 (`runs/signoff_5.rst`), unless a row names
another run; sign-off 6 at a7b1073 repeated sign-off 5's figures. The SRAM has a typical-only Liberty, so figures
that rest on it are estimates.

| Target | Specification | Revision A | Revision B | Run (revision A) |
|---|---|---|---|---|
| Setup, functional mode | 800 MHz core, 390.625 MHz MAC, 5% OCV | +8.3 ps worst over modes and corners, on the core reset port's path | +9.9 ps at SS in ECO 3's last hold round's repair (flow extraction, not sign-off; its route did not end) | sign-off 5 (slack) |
| Hold | 10 ps uncertainty | +12.2 ps worst, at FF | +10.9 ps at FF after the hold round (flow); the database before rehang and hold rounds failed sign-off by -19.1 ps (sign-off 6) | sign-off 5 (slack) |
| Shift mode | 100 MHz | met, resets held released | not measured | sign-off 5 (slack) |
| Cells | about 48,000 (limit 96,000) | 40,570 synthesized at LANES = 5 | 40,453 in synthesis's own statistics (revision A: 40,581 there) | sign-off 5 (size) |
| SRAMs | eleven 128x64 two-port | 11 | 11 | sign-off 5 (macros) |
| Starting utilization | 54% | 54.00% (core 153.198 x 95.850 um); 62% after routing | not measured | `make floorplan-check`, route 5 |
| Aspect ratio | 1.6:1 | 1.598:1 (die 155.358 x 98.010 um) | not measured | `make floorplan-check`, route 5 |
| Merge rate | 112 cycles for a slot of eight 14-symbol sections | 112 (`bench_merge_cycles`) | 112 (`bench_merge_cycles`), RTL-level sign-off of ECO 2's RTL; `make eco-bench` 15 of 15 on ECO 3's | sign-off 5 (bench) |
| Section to first row write | at most 9 cycles without contention | 8 (`LATENCY_MAX`, window run) | at most 9 (bench check in late_drop and late_merge) | sign-off 5 (bench) |
| Scan chains | at most 600 flops, planned 560 | 16 chains, at most 355 flops; every chain flushed | 16 chains, at most 372 flops (ECO 3 edit step) | `make scan-sim`, route 5 |
| SLVT share | at most 28% | 7.0% of cells (3,212 of 45,869) | not measured | `make slvt-check`, route 5 |
| Core skew, insertion delay | 80 ps, at most 350 ps | 61.8 ps, 341.3 ps at SS (sign-off's port skew 23.6 ps) | not measured; before the rehang stage sign-off 6 failed clock slew at the added flops (68.5 ps at TT, limit 60) | `make tree-report`, route 5 |
| Idle power | at most 15% of full load | 13.87% (0.675 of 4.864 mW, workload at 72% merge duty) | not measured | `make idle-power`, route 5 |
| Static IR drop | 2% per rail | 0.97% VDD, 0.95% VSS | ir passed on ECO 3 before its last two stages (sign-off 6); figure not kept | sign-off 5 (ir) |
| Signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7, none on M8 or M9 | not measured | route 5 |
| Routing, DRC, LVS | no marker, no class of error beyond a stock block's, every pin on its net | routing, drc (36 of 160 windows), lvs, grid, macros, placement pass | routing, drc, lvs, frozen pass on ECO 3 before its last two stages (sign-off 6); not judged after them | sign-off 5 |
| Slew | Liberty's 320 ps | no pin over, worst 283.6 ps at SS | not measured | sign-off 5 (electrical) |
| Clock slew | 60 ps at TT | no pin over, worst 47.8 ps | not measured | sign-off 5 (clocks) |
| Coverage | 90% of lines and branches | 1,152 of 1,152 lines | 1,177 of 1,177 lines on ECO 2's RTL; coverage passed in sign-off 6 on ECO 3's (figure not kept: the run was killed) | sign-off 5 (coverage) |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 85% (17 of 20) | 86.7% (26 of 30), 85% (17 of 20) on ECO 2's RTL; not rerun on ECO 3's | sign-off 5 (mutants), `runs/mutants_5.rst` |
| ECO size | at most 300 cells added, resized or moved | not applicable | 269 added (250 by the cone step and edit, 19 repair and hold buffers), none resized or moved, 24 removed (ECO 3, flow count) | |

## Status

The RTL is frozen at the content of commit 5df4c45 (`rtl/` has not changed since). At the frozen RTL, synthesis
gives 7,866.8 um2 of cells (Liberty), of which 3,089.8 um2 is the eleven SRAMs, and 54% gives a core of 153.198 x
95.850 um and a die of 155.358 x 98.010 um. The clock gate rules of the interface specification are assertions
in `tests/assertions/`, a source of the design that synthesis does not read.

Revision A is signed off. Sign-off 5 passed every check, and every one of the project's own checks passed: floorplan,
tree report, four-state simulation, scan shift simulation, SLVT share, idle power and the clock gate check.
`signoff/pending` is empty. Margins at sign-off: skew 18.2 ps and insertion 8.7 ps below their limits at SS, hold
12.2 ps at FF, setup 8.3 ps on the reset port's path, whose input delay counts from the mean clock arrival.

Sign-off 5 was not one `make signoff` call. Its stages and checks ran one by one in one checkout whose build folder
started empty, as `runs/signoff_5.rst` describes.

Revision B (the late change) is specified in the interface specification's revision B section and modelled
(`model/smc_model.py --revision b`). Its RTL and bench changes are patches in `eco/`, and `make eco-bench` passes
its fifteen runs on the patched RTL. In ECO 3 a late row's drop takes effect at the issue registers after its grid
read, so the merge rule's compare no longer ends at the SRAM read clock gates (ECO 2 missed setup there by 160 ps).
`make eco` builds revision B from revision A's final database: cone step (225 gates, 25 registers, 24 cells
removed), edit and route with every signal wire taken up, repair of slew, of setup on the change's own cells and of
hold, then two last stages, rehang (the added flops spread over their clock gate's leaf nets) and a hold round by
the final wires. Before those two stages existed, sign-off 6 judged ECO 3's database: hold failed by 19.1 ps at
FF and clock slew by 8.5 ps at TT, both at the drop counter's flops, which the edit had put on one leaf net;
frozen, LVS, DRC, routing, IR, power, equivalence, bench, coverage and gate simulation passed. With the two stages
the flow's repair reads setup +9.9 ps at SS and hold +10.9 ps at FF, and 269 cells added against the bound of 300,
but the hold round's route was killed before it ended (`runs/eco_3.rst`), so no final database with those stages
exists. Revision B is open, and it has no hand-off views from a final database.

Release 1.0 is not made: it waits for revision B's sign-off, `signoff run --release` on both revisions and one
`make signoff` from a clean checkout that ends in one piece (sign-off 6 was killed after revision A's pass,
`runs/signoff_6.rst`).

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/plan.rst` | Design plan: units, pipeline, budgets, clocks, floorplan, power grid, scan |
| `doc/interface.rst` | Interface specification: ports, messages, registers, window, masks, resets |
| `doc/design_review.rst` | Review findings and the test or run that covers each |
| `doc/integration.rst` | Integration note for the chip: instances, clocks, ports, resets, scan, power, open items |
| `rtl/` | SystemVerilog RTL, one module per file, top `smc`; `rtl/sim/` holds simulation models of the SRAM and the clock gate cell |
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
| `make gate-check` | The clock gate rules of the interface specification, with a probe in every gate cell, on the RTL |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of each revision, each read back (`doc/integration.rst`) |
| `make idle-power`, `make tree-report` | Idle against workload power, and skew and insertion delay, on the final database |
