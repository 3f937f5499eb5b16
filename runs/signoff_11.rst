Sign-off 11: both revisions with the keep and extension 6 repairs, on the 1.6:1 die
===================================================================================

Session 13, in the working checkout. Revision A is route 8's final database (``build/backend-scan``,
``runs/route_8.rst``), revision B is ECO 8's (``build/eco-scan``, ``runs/eco_8.rst``). Both were built in this
session from an empty build folder.

Records
-------

Revision A, ``signoff run signoff/smc.toml -j 6 --record --out build/signoff/base-record`` at commit 2eb1b68 (while
ECO 8 ran), and then revision B, ``signoff run signoff/smc-eco-scan.toml -j 12 --record --out
build/signoff/eco-record`` once ECO 8 and ``make eco-frozen-update`` had ended, with the except list committed
beside this record::

   figures: bench_merge_cycles=112 synth_cells=42102 die_area_um2=15227 core_area_um2=14684 cell_area_um2=5387
   wire_length_um=3.6554e+05 power_mw=25.555 period_ns=1.25 setup_slack_ns=0.041765 hold_slack_ns=0.00992
   timed_endpoints=30351 exceptions=16 excepted_endpoints=86 max_delays_ns=1 cell_power_mw=2.3756
   SIGNOFF PASS smc-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   figures: bench_merge_cycles=112 synth_cells=42110 die_area_um2=15227 core_area_um2=14684 cell_area_um2=5416
   wire_length_um=3.715e+05 power_mw=25.576 period_ns=1.25 setup_slack_ns=0.01082 hold_slack_ns=0.01007
   timed_endpoints=30476 exceptions=16 excepted_endpoints=86 max_delays_ns=1 cell_power_mw=2.3966 eco_cells=292
   SIGNOFF PASS smc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` took their figures. Then ``signoff run signoff/smc.toml -j 7 --release --out
build/signoff/base-release`` and ``signoff run signoff/smc-eco-scan.toml -j 7 --release --out
build/signoff/eco-release``, side by side at commit fce313e, gave the same figures and::

   SIGNOFF PASS smc-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS smc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record check passing (17 and 18 items).

.. list-table:: Sign-off figures against release 1.2 (sign-off 10)
   :header-rows: 1

   * - Figure
     - Revision A, route 8
     - Revision B, ECO 8
     - Release 1.2 A / B
   * - Setup, func at SS (worst over modes and corners)
     - +41.8 ps, recovery of ``core_rst_n`` at ``u_core_reset.sync_q``; +69.0 ps on register paths
       (``u_parse.cfg_address_q[1]`` to the enable of ``u_regs.g_counter[11]``'s clock gate)
     - +10.8 ps, ``u_parse.cfg_address_q[1]`` to ``u_regs.queue_q[0][2]`` (the registers unit, which the change
       touches); recovery of ``core_rst_n`` +40.5 ps
     - +13.6 / +14.7 ps
   * - Setup, shift at SS
     - +339.2 ps, ``u_fifo.flag_q[100][0]`` to ``u_fifo.fifo_flag_q[0]`` (a capture path under its 1 ns bound)
     - +337.2 ps, the same path as revision A
     - +371.5 / +368.6 ps (chains only)
   * - Hold at FF, both modes
     - +9.9 ps, ``g_lane[4].u_lane.merge_q[10]`` to ``merge_q[14]``'s scan input
     - +10.1 ps, ``port_map[206]`` to ``port_map[174]``'s scan input
     - +10.2 / +10.1 ps
   * - ``cell_area_um2``
     - 5,387.0
     - 5,416.0
     - 5,230.6 / 5,260.1
   * - ``cell_power_mw``
     - 2.376
     - 2.397
     - 2.355 / 2.372
   * - Worst signal slew, SS / TT / FF
     - 278.7 / 259.5 / 263.7 ps
     - 279.3 / 252.5 / 256.8 ps (at SS on ``eco_110``'s input)
     - 275.9 / 274.4 ps at SS
   * - Clock slew at TT
     - 55.5 ps, ``port_map[74]``
     - 55.9 ps, ``port_map[74]``
     - 48.8 / 45.4 ps
   * - Static IR drop, VDD / VSS
     - 0.91% / 0.87%
     - 0.91% / 0.87%
     - 0.96% / 0.95%
   * - Timed endpoints
     - 30,351 (shift mode now times the capture paths)
     - 30,476
     - 24,665 / 24,765

Own checks
----------

Revision A, in the order of ``make signoff`` (``floorplan-check tree-report xcheck scan-sim slvt-check idle-power
gate-check``, with ``ODB`` and ``POWER_ODB`` naming route 8's final database): all passed.

* ``make floorplan-check``: utilization 0.5400 of the 14,684 um2 core by the frozen netlist, aspect 1.6028 of the
  156.222 by 97.470 um die, macros, pins and scan targets pass.
* ``make tree-report``: register skew 70.7 ps and insertion delay 288.8 ps at SS (64.1 and 201.1 ps at FF); 16
  chains from the ports hold 5,615 scan flops, each entering each of its leaves once.
* ``make slvt-check``: 3,721 of 40,183 standard cells are SLVT, 9.3%.
* ``make idle-power``: 0.416 mW in idle against 4.021 mW on the workload, 10.35% (limit 15%).
* ``make gate-check``: 15 of 15 runs, three of them at the clock phases that the gate rules failed before; the
  netlist run watched all 95 gate cells.

Revision B, with ``ECO_CHECK_ARGS`` as ``make signoff`` passes them (``tree-report xcheck scan-sim slvt-check
idle-power gate-check``): all passed.

* ``make tree-report``: register skew 71.6 ps and insertion delay 290.4 ps at SS; 16 chains from the ports hold
  5,640 scan flops, each entering each of its leaves once; crossings 254 within a branch, 63 within a region and
  11 between regions, the latest capture 17.9, 19.8 and 11.2 ps after its launch at SS.
* ``make slvt-check``: 3,769 of 40,436 standard cells are SLVT, 9.3%.
* ``make idle-power``: 0.418 mW in idle against 4.062 mW on the workload, 10.29%.
* ``make gate-check``: every bench run of revision B and the three clock phases on its patched RTL, and the
  netlist run on its final netlist with all 95 gate cells watched.
* Frozen (sign-off): 0 changes of ports, clock tree, placement, pins, pin order and outline beyond the except list,
  and no except entry that matches nothing.

``make scan-hold`` (``POWER_ODB`` naming the final database) on route 8: 714 hold cells (38 between scan flops,
26 at chains' first flops, 289 register to register, 5 SRAM, 356 port; 64 on scan inputs), 52.05 um2; worst scan
enable slew 140.3 ps at SS, 112.1 at TT and 102.1 at FF; the hold cells take 11.75 uW of the workload's power.
A first start without ``POWER_ODB`` rebuilt the power bench's activity on the placed netlist (``make scan-hold``
then also read ``POWER_DIR`` before ``tests/power/power.mk`` set it, which ``flow/scan_hold.mk`` now avoids); the
second start, on the final netlist's activity, gave the same counts and the same 11.75 uW. On ECO 8 (``SCAN_HOLD_DIR=build/scan-hold/eco8``, route 8's stages with
ECO 8's final database as the last, revision B's sign-off power, ``POWER_DIR=build/power-eco``): 719 hold cells (41
between scan flops, 26 at chains' first flops, 291 register to register, 5 SRAM, 356 port; 67 on scan inputs),
52.42 um2, 11.77 uW on the workload. 19 scan pairs, with one hold cell on them, are of unknown clock relation: the
script names leaves by the tree's buffer names and does not place the flops on ECO 8's added leaf buffers. The
worst scan enable slew is 191.4 / 141.0 / 121.2 ps at SS / TT / FF, at ``u_regs.late_rows_dropped_q[6]``'s SE pin,
an added flop hung on its chain neighbour's scan enable leaf.

``make compare-first``: 12 of 12 bench runs cycle for cycle equal with the first RTL repaired.

Hand-off
--------

``make handoff-revision HANDOFF_REVISION=base`` (183 s of steps on 4 threads) wrote and read back revision A's
views: the netlist with the SPEF gives setup +41.8 ps and hold +32.7 ps at SS in functional mode, setup +339.2 ps
and hold +32.7 ps in shift, with a clock at all 5,628 register clock pins in both modes, from the kit's Liberty.
``make handoff-revision HANDOFF_REVISION=eco`` (168 s of steps) did the same for revision B: setup +10.8 ps and hold
+33.7 ps at SS in functional mode, setup +337.2 ps in shift, a clock at all 5,653 register clock pins. Revision B's
models differ from revision A's by at most 9.3 ps in any figure of the port table (``sts_t*`` clock to output).

Not run: ``make signoff`` from a clean checkout.

After this sign-off, ``make keep-class`` found a class-order fault of the keep repair in these databases' RTL
(``runs/keep_class_1.rst``); its mend in the RTL at the head of main is not laid out.
