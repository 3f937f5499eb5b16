Sign-off 3: route 3 with every check
====================================

``make signoff SIGNOFF_ARGS=--record`` was run in the route 3 checkout at commit 594b184, on the final database that
the same checkout had built at commit e76f214 (``runs/route_3.rst``). Between those commits the stages up to the
final database did not change, so make rebuilt none of them. The bench is that of commit e09e699, which no longer
holds ``scan_out`` to the core edge. Sign-off ran every check in both modes at every corner on 8 jobs, and then the
project's own checks.

Result
------

::

   SIGNOFF OPEN smc-base (not signed off): 26 passed; open: mutants, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
     - Result
   * - Layout
     - placement, grid, size, structure, macros, routing, drc (36 of 160 windows), lvs
     - pass
   * - Timing
     - parasitics, slack (39 items), corners, constrained, exceptions, sdc, crossings, equiv
     - pass
   * - Electrical
     - slew at SS, TT and FF in both modes
     - open: 141 pins over at SS
   * - Clocks
     - clock slew at TT in both modes
     - open: 2 pins over
   * - Function
     - design, bench, coverage, gatesim (24 of 24), rtl
     - pass
   * - Function
     - mutants
     - open: 25 of 30 caught (26 needed); control 17 of 20
   * - Power
     - power, ir
     - pass
   * - Project
     - goals, faults, record
     - goals and faults pass; record wrote 14 figures, not compared (first row)

The figures of the run (``--record`` wrote them to ``runs/signoff.csv``)::

   figures: bench_merge_cycles=112 synth_cells=40570 die_area_um2=15227 core_area_um2=14684 cell_area_um2=5700.8
   wire_length_um=3.4693e+05 power_mw=25.278 period_ns=1.25 setup_slack_ns=0.027528 hold_slack_ns=0.001409
   timed_endpoints=24665 exceptions=17 excepted_endpoints=86 max_delays_ns=1

Failing classes
---------------

Slew. The tool's lines::

   fail slew/func/SS: 141 pins over; worst _52041_/A1 0.5255 ns (at most 0.32), _50036_/B2 0.5254 ns (at most 0.32)
   fail slew/func/TT: 121 pins over; worst _52041_/A1 0.5083 ns (at most 0.32), _50036_/B2 0.5081 ns (at most 0.32)
   fail slew/func/FF: 130 pins over; worst _52041_/A1 0.5048 ns (at most 0.32), _50036_/B2 0.5046 ns (at most 0.32)

The shift mode gives the same pins. The flow's own extraction gives the same worst slew, and its 149 pins lie on
21 nets, all from placement buffering, each with up to 17 loads over about 50 by 20 um. The global-route estimate
held them under the 20% margin of the repair there. The post-route repair fixes them with 10 buffers and one
resize, but its incremental route has not yet ended clean (``runs/route_3.rst``). Next fix: stop the router after
about ten passes, read the nets of its markers, and destroy and reroute those.

Clock slew::

   fail slew/func/TT: 75.805 ps (at most 60), u_core_reset.sync_q$_DFF_PN1_/CLK; 2 of 5623 pins over

The core reset synchronizer is placed beside the clock root, and the tree builder hung its two flops on two leaf
buffers of the ungated register tree about 90 um away. The post-route repair gives them a BUFx4 of their own, so
the same next fix closes this one.

Mutants: 25 of 30 as in ``runs/mutants_3.rst``. No legal stimulus was found that exposes survivors 6, 9, 14, 21
or 22.

Own checks
----------

The floorplan check, tree report (79.7 ps skew and 344.8 ps insertion at SS), four-state simulation, scan shift
simulation (16 chains) and SLVT share (7.3%) passed::

   floorplan-check pass
   tree-report pass
   xcheck pass
   scan-sim pass
   slvt-check pass

Idle power failed, with the same figures as in ``runs/idle_power_2.rst``::

   idle-power: idle 0.755 mW over workload 4.071 mW is 18.55%, limit 15%: FAIL

Not run
-------

The deck ran on 36 of the die's 160 windows, as sign-off draws them. The SRAM's timing and power views are typical
only, so paths through it and the power and drop figures are estimates.
