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

Figures come from commit fef944e (the routed block of `runs/route_1.rst`, judged in `runs/signoff_1.rst`) unless
a row names another run; the Status section gives the newer route 2. "Placement 4" is `runs/place_4.rst`. The SRAM has a typical-only Liberty, so figures that
rest on it are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, functional mode | 800 MHz core, 390.625 MHz MAC, 5% OCV | +58.6 ps at SS, +156.3 at TT, +198.3 at FF | sign-off 1 (timing) |
| Hold, functional mode | 10 ps uncertainty | +19.1 ps at SS, +5.7 ps at FF | sign-off 1 (timing) |
| Shift mode | 100 MHz | hold met; the reset ports miss by 2.3 ns (open) | sign-off 1 (timing) |
| Cells | about 48,000 (limit 96,000) | 40,581 at LANES = 5 (38,916 at LANES = 4) | `runs/synth_lanes.rst` |
| SRAMs | eleven 128x64 two-port | 11 | `runs/synth_lanes.rst` |
| Starting utilization | 54% | 54.00% (core 153.198 x 95.850 um) | placement 4 |
| Aspect ratio | 1.6:1 | 1.598:1 (die 155.358 x 98.010 um) | placement 4 |
| Merge rate | 112 cycles for a slot of eight 14-symbol sections | 112 (`bench_merge_cycles`) | sign-off bench |
| Section to first row write | at most 9 cycles without contention | 8 (`LATENCY_MAX`, window run) | sign-off bench |
| Scan chains | at most 600 flops, planned 560 | 16 chains, at most 355 flops | placement 4 |
| SLVT share | at most 28% | 7.3% of cells (3,184 of 43,763) | `make slvt-check` on the routed database |
| Core skew, insertion delay | 80 ps, at most 350 ps | 73.8 ps, 316.6 ps at SS (register sinks, extracted) | `runs/route_1.rst` |
| Idle power | at most 15% of full load | 58.7% (estimate on the clock-tree database, open) | `runs/idle_power_1.rst` |
| Static IR drop | 2% per rail | not measured: the power run stopped (open) | sign-off 1 |
| Signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7, none on M8 or M9 | `runs/route_1.rst` |
| Routing, DRC, LVS | no marker, no class of error beyond a stock block's, every pin on its net | routing, drc (36 of 160 windows), lvs, grid, macros, placement pass | sign-off 1 |
| Slew | Liberty's 320 ps | 685 pins over at SS, worst 481 ps (open) | sign-off 1 (electrical) |
| Coverage | 90% of lines and branches | 98.8% lines, 97.7% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 85% (17 of 20) | `runs/mutants_2.rst` |

## Status

The RTL is frozen at the content of commit 5df4c45 (`rtl/` has not changed since); later RTL changes need a reason
from a report, a review or a failing test. At the frozen RTL, synthesis gives 7,866.8 um2 of cells (Liberty), of
which 3,089.8 um2 is the eleven SRAMs, and 54% gives a core of 153.198 x 95.850 um and a die of 155.358 x
98.010 um.

The newest figures come from `make signoff` on a clean checkout (route 2, `runs/route_2.rst`, flow stages at
commit 5fea461, final views and sign-off at 6e2e22c): setup +33.2 ps at SS and +178.5 ps at FF, hold +21.1 and
+4.8 ps (flow extraction), register skew 74.3 ps and insertion 321.4 ps at SS. The sign-off run of that
checkout (sign-off 2) had not ended when this was written; its first groups gave:

- passed: lock, placement, grid, size, structure, macros, design, equiv, corners, and every slack item but the
  stale pending row (the shift-mode reset timing now passes), parasitics (the 32 partial nets are gone) and the
  scan port buffers;
- failed: slew, 110 pins over 320 ps at SS (was 685), worst 503 ps;
- not yet seen: timing groups after corners, decks, power and IR drop, the function group and the project's own
  checks.

Open, each in `signoff/pending` with its figure:

- slew on long forwarding nets; the post-route repair stage broke the routed database (`runs/route_2.rst`);
- clock slew at TT on the core reset synchronizer, power and IR drop: not yet re-judged on route 2;
- idle power (58.7% of a light workload in `runs/idle_power_1.rst`); the workload run now holds six slots at a
  sustained 74% merge duty and the power window starts there, but the new ratio was not measured. On the clock
  tree database, 0.617 of the 0.989 mW idle figure is the ungated trunk, mostly 38 latency-balancing buffers that
  the tree builder makes from the root buffer cell (BUFx16f). A BUFx8 root cut the trunk to 0.429 mW with setup
  kept (+0.4 ps at the tree), and was not yet carried through routing. All gates beside the root raised insertion
  to 417 ps and was dropped;
- mutants, 25 of 30 (26 needed); the survivors are argued untestable by legal stimulus, which is not a proof.

The design is **not signed off**, and revision B is not started.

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
| `make signoff` | Every stage from a clean checkout to GDS, then the full sign-off run and the project's own checks |
