Sign-off 12: both revisions with the class-order mend, route 9 and ECO 9
=========================================================================

Session 14, in the working checkout. Revision A is route 9's final database (``build/backend-scan``,
``runs/route_9.rst``), revision B is ECO 9's (``build/eco-scan``, ``runs/eco_9.rst``). Both were built in this
session; route 9 from the stages of the RTL of commit 5cfdba9, ECO 9 on route 9's final database.

Records
-------

Revision A, ``signoff run signoff/smc.toml -j 5 --record --out build/signoff/base-record`` at commit 748c8cc (the
flow of route 9; the gate rules were changed after it, in commit 9649269)::

   figures: bench_merge_cycles=112 synth_cells=41963 die_area_um2=15227 core_area_um2=14684 cell_area_um2=5325
   wire_length_um=3.5112e+05 power_mw=25.544 period_ns=1.25 setup_slack_ns=0.036734 hold_slack_ns=0.006831
   timed_endpoints=30351 exceptions=16 excepted_endpoints=86 max_delays_ns=1 cell_power_mw=2.3642
   SIGNOFF PASS smc-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Revision B, ``signoff run signoff/smc-eco-scan.toml -j 8 --record --out build/signoff/eco-record`` once ECO 9 and
``make eco-frozen-update`` had ended, at commit 477d74a (the except list committed there). A first record at
commit bf0557f was stopped after its [frozen] check failed on two except entries that match no change (see
``runs/eco_9.rst``)::

   figures: bench_merge_cycles=112 synth_cells=42240 die_area_um2=15227 core_area_um2=14684 cell_area_um2=5352.6
   wire_length_um=3.5992e+05 power_mw=25.563 period_ns=1.25 setup_slack_ns=0.001626 hold_slack_ns=0.010056
   timed_endpoints=30476 exceptions=16 excepted_endpoints=86 max_delays_ns=1 cell_power_mw=2.3831 eco_cells=294
   SIGNOFF PASS smc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` took both records' figures. Then ``signoff run signoff/smc.toml -j 4 --release --out
build/signoff/base-release`` at commit d20f7c5 gave the same figures and::

   SIGNOFF PASS smc-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and ``signoff run signoff/smc-eco-scan.toml -j 12 --release --out build/signoff/eco-release`` at commit 1d25091::

   SIGNOFF PASS smc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record check passing (17 and 18 items).

.. list-table:: Sign-off figures against route 8 and ECO 8 (sign-off 11)
   :header-rows: 1

   * - Figure
     - Revision A, route 9
     - Revision B, ECO 9
     - Route 8 / ECO 8
   * - Setup, func at SS (worst over modes and corners)
     - +36.7 ps, recovery of ``core_rst_n`` at ``u_core_reset.sync_q``; +38.3 ps on setup paths (``tim_strobe`` to
       the builder's unit clock gate enable)
     - +1.6 ps, ``tim_strobe`` to the builder's unit clock gate enable; recovery of ``core_rst_n`` +31.4 ps
     - +41.8 / +10.8 ps
   * - Setup, shift at SS
     - +406.5 ps, ``u_fifo.flag_q[120][0]`` to ``u_fifo.fifo_flag_q[0]`` (a capture path under its 1 ns bound)
     - +405.0 ps, the same path as revision A
     - +339.2 / +337.2 ps
   * - Hold at FF, both modes
     - +6.8 ps, ``u_regs.g_seq_gaps[7].gaps_q[28]`` to ``port_map[175]``'s scan input
     - +10.1 ps, ``g_lane[1].u_lane.writeback_q[8]`` to ``g_lane[1].u_lane.conflict_q[55]``'s scan input
     - +9.9 / +10.1 ps
   * - ``cell_area_um2``
     - 5,325
     - 5,352.6
     - 5,387.0 / 5,416.0
   * - ``cell_power_mw``
     - 2.364
     - 2.383
     - 2.376 / 2.397
   * - Worst signal slew, SS / TT / FF
     - 268.9 / 235.5 / 244.6 ps
     - 302.0 / 219.6 / 221.2 ps (at SS on ``eco_184``'s input, over the 288 ps target)
     - 278.7 / 279.3 ps at SS
   * - Clock slew at TT
     - 48.7 ps, ``u_parse.cfg_data_q[6]``
     - 52.0 ps, ``u_parse.cfg_data_q[6]``
     - 55.5 / 55.9 ps
   * - Static IR drop, VDD / VSS
     - 0.91% / 0.86%
     - 0.91% / 0.86%
     - 0.91% / 0.87%
   * - Mutants, all / control
     - 90% (27 of 30) / 85% (17 of 20); survivors 6, 21, 22 and 92, 103, 112 as in sign-off 11
     - 86.7% (26 of 30) / 85% (17 of 20)
     - 90% / 86.7%, 85%

Own checks
----------

Revision A, with ``ODB`` and ``POWER_ODB`` naming route 9's final database, in the order of ``make signoff``:

* ``make floorplan-check``: pass; utilization 0.5400 of the 14,684 um2 core by the frozen netlist, aspect 1.6028.
* ``make tree-report``: pass; register skew 66.0 ps and insertion delay 296.3 ps at SS, 76.0 and 216.1 ps at FF;
  16 chains from the ports hold 5,615 scan flops, each entering each of its leaves once.
* ``make xcheck``: pass. ``make scan-sim``: pass, every chain flushed.
* ``make slvt-check``: pass; 5,067 of 39,946 standard cells are SLVT, 12.7%.
* ``make idle-power``: pass; 0.438 mW in idle against 3.994 mW on the workload, 10.96% (limit 15%).
* ``make gate-check``: the first run, at commit 748c8cc's gate rules, passed every RTL run and the bad-gate copy and
  failed the netlist run::

     gate-check netlist idle: FAIL, [43000] %Error: smc_gate_rules.sv:122: Assertion failed in
     smc_gate_tb.bench.dut.u_issue.u_unit_gate.u_cell.u_rules.open_in_reset: 'assert' failed.

  A probe with ``$display`` in a scratch copy of the rules showed the gate's enable low ahead of the second core rise
  after the reset's release on the netlist, one rise before the RTL: in the kit's zero-delay models the core reset
  synchronizer's second stage takes the first stage's new value at the same edge. With the flop output delay kept on
  DFFASRHQNx1 only, the core side passed and the MAC side's rule failed the same way. The rules now judge only the
  rises that a synchronizer of any depth holds in reset (commit 9649269); the second run passed: 15 RTL runs, the
  bad-gate copy caught by ``open_in_reset``, and the netlist run with all 95 gate cells watched.

``make scan-hold`` (``POWER_ODB`` naming route 9's final database, sign-off 12's power): 645 hold cells (51 between
scan flops, 23 at chains' first flops, 330 register to register, 1 SRAM, 240 port; 74 on scan inputs), 47.02 um2,
9.14 uW of the workload's power; worst scan enable slew 147.8 ps at SS, 124.0 at TT, 116.7 at FF.

Revision B, with ``ECO_CHECK_ARGS`` as ``make signoff`` passes them (``tree-report xcheck scan-sim slvt-check
idle-power gate-check``): all passed.

* ``make tree-report``: register skew 68.1 ps and insertion delay 298.4 ps at SS, 78.2 and 217.7 ps at FF; 16 chains
  from the ports, each entering each of its leaves once; crossings 244 within a branch, 63 within a region and 11
  between regions.
* ``make xcheck`` and ``make scan-sim``: pass, every chain flushed.
* ``make slvt-check``: 5,083 of 40,180 standard cells are SLVT, 12.7%.
* ``make idle-power``: 0.440 mW in idle against 4.030 mW on the workload, 10.91%.
* ``make gate-check``: every bench run of revision B, the three clock phases, the bad-gate copy caught, and the
  netlist run with all 95 gate cells watched. A first pass of these checks ran beside a stale one in the same
  folders and its idle-power build failed on the shared object folder; both were stopped and idle-power and
  gate-check run again alone.

``make scan-hold`` on ECO 9 (``SCAN_HOLD_DIR=build/scan-hold/eco9``, route 9's stages with ECO 9's final database as
the last, revision B's sign-off power, ``POWER_DIR=build/power-eco``): 682 hold cells (61 between scan flops, 27 at
chains' first flops, 349 register to register, 1 SRAM, 244 port; 88 on scan inputs), 49.72 um2, 9.63 uW of the
workload's power; worst scan enable slew 165.0 ps at SS, 125.5 at TT, 109.6 at FF.

Hand-off
--------

``make handoff-revision HANDOFF_REVISION=base`` wrote and read back revision A's views: the netlist with the SPEF
gives setup +36.7 ps and hold +8.6 ps at SS in functional mode, setup +406.5 ps and hold +8.6 ps in shift, with a
clock at all 5,628 register clock pins in both modes.

``make handoff-revision HANDOFF_REVISION=eco`` did the same for revision B: setup +1.6 ps and hold +33.2 ps at SS in
functional mode, setup +405.0 ps and hold +33.2 ps in shift, a clock at all 5,653 register clock pins.

Not run: ``make signoff`` from a clean checkout.
