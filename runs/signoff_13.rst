Sign-off 13: both revisions rebuilt from a clean checkout, route 9 and ECO 10
==============================================================================

Session 15. ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of main with an empty ``build/`` (8 threads for
the flow, ``SIGNOFF_JOBS`` 7 for each of the two sign-off runs side by side, then the project's own checks on each
revision).

How the checkout moved during the run
-------------------------------------

The clone was made at commit 2dc1e1c and ran ``make backend`` there (synthesis to route 9's GDS, 64 minutes). It was
then fast-forwarded to commit 8087278, which changed only revision B's flow (the slew sizing of the ECO's last hold
round), and ``make signoff`` started: it found the backend up to date (``make -n`` listed only the tree report) and
ran ``make eco`` from the cone step. During the ECO's edit round the clone was fast-forwarded again, to commit 4a9d071,
which changed only ``flow/eco_frozen.py`` and the except list of ``signoff/smc-eco-scan.toml``; both are read only at
the end of ``make eco`` and by the sign-off run, after the fast-forward. Every file that the run read was therefore
that of commit 4a9d071, and the records name that commit.

Rebuilt results
---------------

* Route 9: ``6_final.odb`` and ``6_final.def`` are byte for byte those of the working checkout's route 9 (session 14,
  ``runs/route_9.rst``), and so is ``4_cts.odb``; the GDS differs only in its stream header. Flow figures as route 9:
  setup +45.1 ps at SS, hold +6.3 ps at FF. Times: clock tree 141 s, global route 207 s, detailed route 1,398 s,
  route repair 973 s, final 75 s.
* ECO 10 from the cone step: 284 gates from the cone step, 213 after mapping for area, proved equal; the databases
  after the edit round and after the clock round are byte for byte ECO 9's, and ``6_final.odb`` and ``6_final.def``
  are those of ECO 10 in the working checkout (``runs/eco_10.rst``). Times: cones 816 s, edit 1,310 s, repair 559 s,
  rehang 519 s, hold 577 s, setup 48 s, final 70 s. ``make eco``'s count: 293 added, 2 resized, none moved, 59
  removed (295 of 300); its frozen comparison passed with the list of commit 4a9d071.

Records
-------

Revision A, ``signoff run signoff/smc.toml -j 7 --record``::

   figures: bench_merge_cycles=112 synth_cells=41963 die_area_um2=15227 core_area_um2=14684 cell_area_um2=5325
   wire_length_um=3.5112e+05 power_mw=25.544 period_ns=1.25 setup_slack_ns=0.036734 hold_slack_ns=0.006831
   timed_endpoints=30351 exceptions=16 excepted_endpoints=86 max_delays_ns=1 cell_power_mw=2.3642
   SIGNOFF PASS smc-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Revision B, ``signoff run signoff/smc-eco-scan.toml -j 7 --record``::

   figures: bench_merge_cycles=112 synth_cells=42240 die_area_um2=15227 core_area_um2=14684 cell_area_um2=5352.6
   wire_length_um=3.5992e+05 power_mw=25.563 period_ns=1.25 setup_slack_ns=0.001624 hold_slack_ns=0.01011
   timed_endpoints=30476 exceptions=16 excepted_endpoints=86 max_delays_ns=1 cell_power_mw=2.383 eco_cells=295
   SIGNOFF PASS smc-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` took both records' figures; revision A's are unchanged from sign-off 12, and revision B's
differ in ``eco_cells`` (295), in hold (+10.11 against +10.06 ps), setup (+1.624 against +1.626 ps) and the last
digits of area, power and wire length. The lock check reads N/A in these records: the clone had no copy of the
locked files beside it to compare with. It passed in the working checkout's run on ECO 10 (``runs/eco_10.rst``) and
in sign-off 12.

.. list-table:: Sign-off figures against sign-off 12
   :header-rows: 1

   * - Figure
     - Revision A, route 9
     - Revision B, ECO 10
     - Sign-off 12 (route 9 / ECO 9)
   * - Setup, func at SS
     - +36.7 ps (recovery of ``core_rst_n``); +38.3 ps on setup paths
     - +1.6 ps, ``tim_strobe`` to the builder's unit clock gate enable
     - +36.7 / +1.6 ps
   * - Setup, shift at SS
     - +406.5 ps
     - +405.0 ps
     - +406.5 / +405.0 ps
   * - Hold at FF, both modes
     - +6.8 ps
     - +10.1 ps
     - +6.8 / +10.1 ps
   * - Worst signal slew, SS / TT / FF
     - 268.9 / 235.5 / 244.6 ps
     - 276.0 / 219.6 / 221.2 ps (SS on ``_55997_/B``)
     - 268.9 / 302.0 ps at SS
   * - Clock slew at TT
     - 48.7 ps
     - 52.0 ps
     - 48.7 / 52.0 ps
   * - Clock skew (sign-off), port skew
     - 76.0 ps, 57.5 ps
     - 78.2 ps, 57.8 ps
     - the same
   * - ``cell_area_um2``, ``cell_power_mw``
     - 5,325, 2.364 mW
     - 5,352.6, 2.383 mW
     - the same
   * - Static IR drop
     - 0.91%
     - 0.91%
     - the same
   * - Coverage, mutants (all / control)
     - 99.8% lines, 99.1% branches; 90%, 85%
     - 99.8% lines, 98.9% branches; 86.7%, 85%
     - the same
   * - ECO cells
     - not applicable
     - 295 (293 added, 2 resized, none moved), 59 removed
     - 294

Own checks
----------

``make signoff``'s own checks, in the clone at commit 4a9d071 (``build/signoff/own_checks.txt``):

* Revision A: floorplan-check, tree-report (register skew 66.0 ps and insertion 296.3 ps at SS, 76.0 and 216.1 at
  FF), xcheck, scan-sim, slvt-check (5,067 of 39,946 cells SLVT, 12.7%), idle-power (0.438 mW against 3.994 mW,
  10.96%) and gate-check (every RTL run, the clock phases and the bad-gate copy; the netlist run with 95 gate cells
  watched): all pass.
* Revision B: tree-report (68.1 and 298.4 ps at SS, 78.2 and 217.7 at FF; crossings 244 within a branch, 63 within a
  region, 11 between regions), xcheck, scan-sim, slvt-check (5,083 of 40,180, 12.7%), idle-power (0.440 mW
  against 4.030 mW, 10.91%) and gate-check: all pass. ``make signoff`` exited 0.

Revision B's gate-check in this run compiled ``tb/smc_tb.sv``, as ``tests/gates/gate_check.sh`` then did for both
revisions. Commit fe698f2 makes it compile revision B's patched bench; that version ran on ECO 10's database in the
working checkout (the same database, above) and passed: every bench run of revision B, the three clock phases, the
bad-gate copy caught by ``open_in_reset``, and the netlist idle run with all 95 gate cells watched.

After the run, in the same clone
--------------------------------

``make handoff`` wrote and read back both revisions' views. Revision A: setup +36.7 ps and hold +8.6 ps at SS in
functional mode, setup +406.5 ps and hold +8.6 ps in shift, a clock at all 5,628 register clock pins. Revision B:
setup +1.6 ps and hold +33.2 ps at SS in functional mode, +405.0 ps and +33.2 ps in shift, a clock at all 5,653
register clock pins. Revision B's insertion delays (``clock_latency.txt``) and traced chains equal ECO 9's; of the
port table's model figures (``flow/port_table.py``) only the setup of ``core_rst_n`` moved, from -148.7 to -148.8 ps.

``make scan-hold`` on ECO 10 (``SCAN_HOLD_DIR=build/scan-hold/eco10``, route 9's stages with ECO 10's final
database as the last, revision B's sign-off power, ``POWER_DIR=build/power-eco``): 682 hold cells (61 between scan
flops, 27 at chains' first flops, 349 register to register, 1 SRAM, 244 port; 88 on scan inputs), 49.72 um2, 9.63 uW
of the workload's power, as on ECO 9; worst scan enable slew 165.9 ps at SS, 126.3 at TT and 110.5 at FF, at the SE
pin of the added ``u_regs.late_rows_dropped_q[14]`` (165.0, 125.5 and 109.6 ps on ECO 9). Revision A's database is
sign-off 12's, whose scan-hold figures stand.

Release
-------

In the same clone at commit 93ea9dc (the records committed), with the locked files beside it for the lock check:
``signoff run signoff/smc.toml -j 7 --release`` and ``signoff run signoff/smc-eco-scan.toml -j 7 --release``, side by
side, gave the records' figures and::

   SIGNOFF PASS smc-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS smc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record check passing (17 and 18 items).

