Sign-off 8: both revisions on the region tree, release 1.1
==========================================================

Session 9, in the working checkout. Revision A is route 6's final database (``runs/clock_power_3.rst``), revision
B is ECO 5's (``runs/eco_5.rst``). Before these runs the region tree became the default build (commit e0db5a9):
the package in ``rtl/`` sets ``RegionGates``, release 1.0's package moved to ``rtl/first/`` with its build behind
``SMC_TREE=first``, and the power goal's pending rows were removed. The build folders were renamed to match
(``backend-region`` to ``backend``, ``flow/smc-region`` to ``flow/smc``, ``eco-region`` to ``eco``, release
1.0's to ``*-first``). The new ``rtl/smc_tree_pkg.sv`` differs from the region build's package only in comments,
so it was given that file's date and no stage was rebuilt; ``make -n eco`` (with ``MAKE=true``) then showed only
the cell count and the frozen list as out of date. On the default RTL, ``signoff run --only lock,design,bench``
passed (16 of 16 bench items, ``bench_merge_cycles`` 112) before the switch landed.

Records, then release
---------------------

Revision A, ``signoff run signoff/smc.toml --record -j 7`` and revision B, ``signoff run signoff/smc-eco.toml
--record -j 7``, side by side at commit 18aa4af (revision B's frozen list regenerated from ECO 5's count)::

   figures: bench_merge_cycles=112 synth_cells=40570 die_area_um2=15227 core_area_um2=14684 cell_area_um2=5622.3
   wire_length_um=3.3971e+05 power_mw=25.541 period_ns=1.25 setup_slack_ns=0.052611 hold_slack_ns=0.011142
   timed_endpoints=24665 exceptions=17 excepted_endpoints=86 max_delays_ns=1 cell_power_mw=2.3619
   SIGNOFF PASS smc-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   figures: bench_merge_cycles=112 synth_cells=40652 die_area_um2=15227 core_area_um2=14684 cell_area_um2=5651.5
   wire_length_um=3.4444e+05 power_mw=25.556 period_ns=1.25 setup_slack_ns=0.066326 hold_slack_ns=0.0116
   timed_endpoints=24765 exceptions=17 excepted_endpoints=86 max_delays_ns=1 cell_power_mw=2.3773 eco_cells=297
   SIGNOFF PASS smc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both ran in about 42 minutes, mutants and the RTL checks being the longest. ``runs/signoff.csv`` took their
figures (commit 49e6c6e). Then ``--release`` for both at commit 49e6c6e, side by side::

   SIGNOFF PASS smc-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS smc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the same figures. Among the checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - slack
     - setup +52.6 ps at SS, on ``u_expand.decode_end_q[0][41]`` to ``u_expand.row_bits_q[259]``; hold +36.6,
       +22.9 and +11.1 ps at SS, TT and FF; shift setup +412.1 ps at SS
     - setup +66.3 ps at SS on the same path; hold +35.0, +22.6 and +11.6 ps; shift setup +411.2 ps
   * - clocks
     - clock slew at most 41.5 ps at TT; port skew 21.1 ps (``core_clk``) and 12.3 ps (``mac_clk``) at SS
     - 42.2 ps (an added drop counter flop); 21.5 and 12.6 ps
   * - electrical
     - worst slew 303.6 ps at SS (``place3565/A``), 295.8 ps at FF; no pin over
     - worst slew 319.0 ps at FF (``u_fifo.flag_q[47][1]/SE``); no pin over
   * - goals
     - ``cell_power_mw`` 2.3619 (at most 2.68), ``bench_merge_cycles`` 112
     - ``cell_power_mw`` 2.3773, ``eco_cells`` 297 (at most 300)
   * - ir
     - 0.956% VDD, 0.946% VSS
     - 0.956% VDD, 0.946% VSS
   * - frozen
     - not applicable
     - 0 changes outside the except list, no entry unused
   * - coverage, mutants
     - 100% of lines, 99.3% of branches; 90% (27 of 30), 85% in control
     - 100% of lines, 99.1% of branches; 86.7% (26 of 30), 85% in control
   * - gatesim, bench
     - 24 of 24, 16 of 16
     - 24 of 24, 16 of 16

Own checks
----------

Each run as ``make signoff`` runs it (revision A with ``ODB=`` of its final database, revision B with
``ECO_CHECK_ARGS``), on the databases above:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - floorplan-check
     - pass (utilization 0.5400, aspect 1.598)
     - not run (the base's floorplan)
   * - tree-report
     - pass: register mean 215.5 ps, latest 242.5 ps, skew 51.7 ps at SS; 136.1, 164.6 and 47.4 ps at FF
     - pass: 216.0, 240.6 and 48.7 ps at SS; 136.7, 163.1 and 45.3 ps at FF
   * - xcheck
     - pass (95 clock gates, 1,898 rising edges in reset, none closed; traffic with no unknown)
     - pass (the same)
   * - scan-sim
     - pass (16 chains, at most 355 flops)
     - pass (16 chains, at most 371 flops, chain 7)
   * - slvt-check
     - pass (3,549 of 43,695, 8.1%)
     - pass (3,625 of 43,955, 8.2%)
   * - idle-power
     - pass: idle 0.410 mW, workload 3.947 mW (SRAMs 18.063 mW aside), 10.38%
     - pass: idle 0.411 mW, workload 3.977 mW, 10.34%
   * - gate-check
     - pass: the rules in all twelve RTL runs, and the netlist idle run with 95 of 95 gate cells watched (52 ICGx3, 17 ICGx5, 26 ICGx8DC, SLVT)
     - pass: the rules in fifteen runs of revision B's patched RTL (its ten kept and five late cases), and the netlist idle run with 95 of 95 watched

``make compare-first`` on the default RTL matched the first passing RTL in all twelve runs, cycle for cycle.
``make handoff`` built the views of both revisions (``doc/integration.rst``).

Revision B's tree report reads 1.9 ps less insertion than revision A's on the same latest register
(``u_build.handed_q[6]``), although the ECO leaves the tree unchanged above the added leaf buffer. Its extraction
differs from revision A's where the edit stage rerouted 1,379 signal nets; the cause of the difference was not
traced further.

Gate enable checks
------------------

Read from the timing facts that sign-off 8 wrote for the functional mode at each corner (``sta.tsv`` in each
corner's timing folder of the ``--release`` runs): every one of the 95 gate cells has a setup and a hold check at
its enable pin (``ENA``), at SS, TT and FF, in both revisions, so sign-off's slack includes the gating checks of
the region gates and of every finer gate.

.. list-table::
   :header-rows: 1

   * - Worst enable check
     - Revision A
     - Revision B
   * - Setup at SS
     - +180.3 ps, ``u_build.u_unit_gate`` (region gate) from ``tim_strobe``
     - +181.7 ps, the same gate
   * - Hold at FF
     - +71.6 ps, ``u_regs.g_counter[3].u_gate``
     - +86.5 ps, ``u_regs.g_counter[3].u_gate``

Fresh clone
-----------

``.ci/run`` with an empty ``HOME`` in a fresh clone of commit 442de8a, its build folder a link to an empty folder,
passed: cases, model test, design, bench, coverage and mutants, the flow through placement with its checks, and
the early sign-off run. The lock check had nothing to compare there. The clone's placed database (``3_place.odb``)
has the same SHA-1 as route 6's, so the default build reproduces route 6's placement from committed files.

``make backend`` then ran on in that clone (8 threads, about 75 minutes from the placed database). Its clock tree,
global route, detailed route, repaired and final databases and its DEF have the same SHA-1 as route 6's; its SPEF
differs only in the ``*DATE`` line, and its GDS, read record by record, only in the dates of the library and
structure headers. Revision A of release 1.1 is therefore rebuilt exactly from committed files. Revision B and the
sign-off runs were not run in the clone.

Not run
-------

``make signoff`` from a clean checkout of commit 49e6c6e, which rebuilds both revisions from the RTL (about five
and a half hours on this machine, sign-off 7), was not run in this session.
