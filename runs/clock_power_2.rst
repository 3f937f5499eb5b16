Clock power 2: the region tree at the clock tree stage
=====================================================

The region tree of the plan (Clocks, Region tree) was built by ``flow/clock.tcl`` with ``SMC_TREE=region`` and
judged at the clock tree stage, before any routing, against the first release's tree on the same stage. Each tree
database was judged with placement wires (``estimate_parasitics -placement``, clock wires on M5): skew and insertion
by ``flow/tree_report.tcl`` at SS and FF, timing by the stage's own report after its repair, power by ``make
idle-power`` at TT and its split by ``make clock-breakdown``. Sign-off's power check was tried on the tree
database of attempt d and stopped with ``error run: extraction found no routed net``: it judges routed wires only,
so its figure is taken on the routed database.

Attempts a to d ran on the first release's placement (commit 87385f0's RTL rebuilt here), in which a netlist edit
moved the 82 finer gates and SRAM port gates of the core units below their unit gate, the connection that the
region build's RTL makes. Attempt e is the region build itself: RTL with ``smc_tree_pkg::RegionGates`` set,
synthesized, placed and given attempt d's tree (``make cts SMC_TREE=region``).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Skew / insertion SS (ps)
     - Skew / insertion FF (ps)
     - Setup / hold after repair, SS (ps)
     - Hold buffers
     - Idle / workload (mW)
     - Outcome
   * - First release's tree (baseline)
     - 71.1 / 364.8
     - 44.8 / 207.9
     - +0.1 / +21.5
     - 5,279
     - 0.679 / 4.842 (14.03%)
     -
   * - a: regions, leaves 24 fF and 12 um, no balance
     - 103.9 / 249.5
     - 67.2 / 156.9
     - not repaired
     - none
     - not measured
     - dropped: skew
   * - b: as a, leaves reach 20 um
     - 91.3 / 237.1
     - 61.4 / 151.2
     - not repaired
     - none
     - not measured
     - dropped: skew
   * - c: as b, regions balanced to the latest mean, target moving each pass
     - 68.6 / 275.5
     - 53.2 / 178.7
     - +48.4 / +31.8
     - 4,318
     - 0.418 / 3.913 (10.67%)
     - dropped: regions overshot and insertion grew
   * - d: as c with the target fixed, branches and leaves balanced
     - 45.7 / 241.1
     - 40.1 / 157.2
     - +70.2 / +21.3
     - 4,202
     - 0.406 / 3.870 (10.48%)
     - taken
   * - e: the region build with d's tree
     - 54.5 / 253.7
     - 51.8 / 172.5
     - +69.2 / +22.9
     - 4,286
     - 0.407 / 3.918 (10.38%)
     - routed (route 6)

Attempts a and b showed where the spread came from. The lanes, near the root and lightly loaded, arrived 50 to 70
ps before the registers unit and the expander, whose region wires run 60 to 85 um and whose large branches (the
expander's row and decode gates, 31 and 41 leaves) load their gates with 50 to 70 fF of wire. The core reset
synchronizer, two flops on their own ungated branch, came 100 ps early. Balancing adds latency buffers between a
region gate and its driver, so they stop with the region, a buffer below a branch's gate for a branch more than 24
ps early, and one size step on each leaf towards the 95th percentile of leaf arrivals. In attempt c each pass
balanced to the latest mean of that pass, which a delayed region could itself have raised, so regions overshot. In
attempt d the target is the latest region's mean before any delay is added. Leaves closed at 20 um gave 339 leaves
on the first release's placement against 484 at 12 um, with less skew.

Attempt e's worst setup at SS is the core reset port's path to its synchronizer, whose input delay counts from the
mean clock arrival, as in the first release. Clock gating checks at the ten region gates beside the root keep at
least 223.9 ps of setup at SS in attempt e (the builder's), so the unit enables reach the root with room (design
review C5).

Clock network of attempt e against the baseline (``make clock-breakdown``, mW)::

   kind                                          first release         region tree
                                               cells  idle  workload  cells  idle  workload
   core_clk tree buffers, ungated                 11  0.104  0.104       7  0.037  0.037
   core_clk latency buffers, ungated              11  0.065  0.065       6  0.023  0.023
   core_clk leaf buffers, ungated                 18  0.170  0.170       3  0.024  0.024
   core_clk tree buffers, below clock gates      531  0.031  1.347      20  0.020  0.269
   core_clk latency buffers, below clock gates    67  0.006  0.179      33  0.005  0.057
   core_clk leaf buffers, below clock gates      267  0.022  0.364     296  0.041  0.877
   clock gates (region gates and FIFO gates)      95  0.029  0.105      13  0.009  0.038
   clock gates, below clock gates                  -      -      -      82  0.015  0.245
   mac_clk buffers, all kinds                     13  0.031  0.031      22  0.027  0.035
   tree dummy loads                              527  0.014  0.166       -      -      -
   total                                        1,540  0.471  2.530     482  0.200  1.604

The region tree takes 0.93 mW less on the workload and 0.27 mW less in idle. Most of the saving is the
first release's 531 buffers between the gates and their leaves, which the designed leaves replace, and its 527
dummy loads. The ungated part falls from 0.34 to 0.08 mW of core clock, because the trunk now ends at the region
gates beside the root. The finer gates cost more (0.245 mW), since each now drives its leaves directly and is
sized for them. Idle at 0.407 mW is below the 0.50 mW target, and workload at 3.918 mW below 4.38 mW, on placement
wires. Both are judged again on the routed database with extracted wires, where the first release's tree measured
0.675 and 4.864 mW (runs/clock_power_1.rst).
