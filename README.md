# SMC: O-RAN symbol and slot shutdown mask compiler

The SMC turns the O-RAN control plane of one 100 MHz carrier into per-symbol activity masks for 32 transmit
ports, so that a radio unit can switch off power amplifiers in symbols that carry nothing. C-plane sections of
types 1 and 3, with extensions 6 and 12, arrive on a 64-bit AXI4-Stream at 390.625 MHz, cross into the 800 MHz
core through an SRAM FIFO, are expanded into 320-bit PRB rows and merged by read-modify-write OR into a grid of
8 eAxCs by 14 symbols for two slots. Before each slot's air time a builder reduces the grid to activity bits, and
every symbol strobe releases a port mask with a one-symbol PA ramp guard. Configuration arrives in band and is
read back on a status stream. The block is built flat in ASAP7 with eleven 128x64 two-port SRAMs.

![routed layout](runs/layout.png)

The design is **not signed off**. See [Status](#status).

## Targets and results

Figures come from route 3 (`runs/route_3.rst`): `make signoff` on a clean checkout of commit e76f214, whose
sign-off was repeated with the bench of commit e09e699 (`runs/signoff_3.rst`), unless a row names another run.
The SRAM has a typical-only Liberty, so figures that rest on it are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, functional mode | 800 MHz core, 390.625 MHz MAC, 5% OCV | +27.5 ps worst over modes and corners (flow: +32.3 ps at SS, +173.8 at FF) | sign-off 3 (slack) |
| Hold | 10 ps uncertainty | +1.4 ps worst, at FF (flow: +20.5 ps at SS) | sign-off 3 (slack) |
| Shift mode | 100 MHz | met, resets held released | sign-off 3 (slack) |
| Cells | about 48,000 (limit 96,000) | 40,570 synthesized at LANES = 5 | sign-off 3 (size) |
| SRAMs | eleven 128x64 two-port | 11 | sign-off 3 (macros) |
| Starting utilization | 54% | 54.00% (core 153.198 x 95.850 um); 61% after routing | `runs/place_4.rst`, route 3 |
| Aspect ratio | 1.6:1 | 1.598:1 (die 155.358 x 98.010 um) | `runs/place_4.rst` |
| Merge rate | 112 cycles for a slot of eight 14-symbol sections | 112 (`bench_merge_cycles`) | sign-off bench |
| Section to first row write | at most 9 cycles without contention | 8 (`LATENCY_MAX`, window run) | sign-off bench |
| Scan chains | at most 600 flops, planned 560 | 16 chains, at most 355 flops; every chain flushed | `make scan-sim`, route 3 |
| SLVT share | at most 28% | 7.3% of cells (3,206 of 43,744) | `make slvt-check`, route 3 |
| Core skew, insertion delay | 80 ps, at most 350 ps | 79.7 ps, 344.8 ps at SS (register sinks, extracted) | `make tree-report`, route 3 |
| Idle power | at most 15% of full load | 18.55% (0.755 of 4.071 mW), open | `runs/idle_power_2.rst` |
| Static IR drop | 2% per rail | 0.93% VDD, 0.92% VSS | sign-off 3 (ir) |
| Signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7, none on M8 or M9 | route 3 |
| Routing, DRC, LVS | no marker, no class of error beyond a stock block's, every pin on its net | routing, drc (36 of 160 windows), lvs, grid, macros, placement pass | sign-off 3 |
| Slew | Liberty's 320 ps | 141 pins over at SS, worst 526 ps (open) | sign-off 3 (electrical) |
| Clock slew | 60 ps at TT | 76 ps on 2 of 5,623 clock pins (open) | sign-off 3 (clocks) |
| Coverage | 90% of lines and branches | passed (sign-off coverage) | sign-off 3 |
| Mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 85% (17 of 20), open | `runs/mutants_3.rst` |

## Status

The RTL is frozen at the content of commit 5df4c45 (`rtl/` has not changed since); later RTL changes need a reason
from a report, a review or a failing test. At the frozen RTL, synthesis gives 7,866.8 um2 of cells (Liberty), of
which 3,089.8 um2 is the eleven SRAMs, and 54% gives a core of 153.198 x 95.850 um and a die of 155.358 x
98.010 um.

`make signoff` rebuilds every stage from a clean checkout and runs sign-off and the project's own checks. Its last
run (route 3) is described in `runs/route_3.rst` and `runs/signoff_3.rst`: sign-off gave `SIGNOFF OPEN` (26 checks
passed; open: mutants, clocks, electrical), and of the project's own checks only idle power failed. Its figures
are in `runs/signoff.csv`.

Closed: lock, placement, grid, size, structure, design, crossings, macros, parasitics, equivalence, slack in both
modes at every corner, corners, LVS, routing, constraints, exceptions, SDC, bench, coverage, DRC, gate-level
simulation of both netlists, power and IR drop, RTL comparison, goals and faults; of the own checks, floorplan,
tree report, four-state simulation, scan shift simulation and SLVT share.

Open, each in `signoff/pending` with its figure:

- slew, 141 pins over 320 ps at SS on nets that placement buffering made, which the global-route estimate kept
  under its margin. The post-route repair stage (`make route-repair`) fixes them and the clock slew below, but its
  incremental route still held 21 shorts after 60 passes, so the final stage does not take it;
- clock slew on the two flops of the core reset synchronizer, which the tree builder hung on leaf buffers 90 um
  away;
- idle power at 18.55% of the sustained workload against 15%. Most of the idle figure is the ungated top of the
  core tree and the latency buffers above the clock gates; three changes to the tree missed
  (`runs/idle_power_2.rst`);
- mutants, 25 of 30 (26 needed); the five survivors are argued unobservable (`runs/mutants_3.rst`), which is not a
  proof.

The skew and insertion figures meet their limits by 0.3 and 5.2 ps at SS, and hold at FF by 1.4 ps. The unit clock
gates are not beside the root as the plan states, because the tree builder moves them towards their sinks. The
design is **not signed off**, and revision B is not started.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/plan.rst` | Design plan: units, pipeline, budgets, clocks, floorplan, power grid, scan |
| `doc/interface.rst` | Interface specification: ports, messages, registers, window, masks, resets |
| `doc/design_review.rst` | Review findings and the test or run that covers each |
| `rtl/` | SystemVerilog RTL, one module per file, top `smc`; `rtl/sim/` holds simulation models of the SRAM and the clock gate cell |
| `model/` | Reference model of the specification, which writes the expected results of each case |
| `tests/cases/` | Stimulus and expected results of each bench run, generated by `tests/cases/gen_cases.py` and the model |
| `tb/` | Self-checking top-level testbench (Verilator) |
| `tests/compare/` | Cycle-for-cycle comparison with the first passing RTL |
| `tests/xcheck/`, `tests/scan/`, `tests/slvt/` | Four-state simulation, scan shift simulation, SLVT share |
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
| `make signoff` | Every stage from a clean checkout to GDS, then the full sign-off run and the project's own checks; `SIGNOFF_ARGS=--record` also writes `runs/signoff.csv` |
| `make route-repair` | The post-route repair of slew, capacitance and far clock sinks on the routed database, outside the chain |
| `make idle-power`, `make tree-report` | Idle against workload power, and skew and insertion delay, on the final database |
