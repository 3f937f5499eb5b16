Route 9: revision A with the class-order mend of the parser, and the tree balanced again after routing
======================================================================================================

Session 14, ``make backend`` (``SMC_SCAN=tree``, 8 threads) at the RTL of commit 5cfdba9 (the parser judges a word
that carries the fault flag by its own data; the MAC writer's abort word is a downlink type 1 header half), on the
die of route 8. Synthesis, placement, clock tree, global and detailed route ran once; the route repair and final
stages ran three times, as below. Sign-off's figures are in ``runs/signoff_12.rst``.

Stages
------

.. list-table:: Flow figures, both corners in one session
   :header-rows: 1

   * - Stage
     - Setup WNS, SS / FF (ps)
     - Hold WNS, SS / FF (ps)
     - Design area (um2)
     - Time
   * - synthesis
     - not timed
     - not timed
     - 7,985.1 Liberty, 41,974 cells (route 8: 42,102); 8,047.9 by LEF, 54.81% of the frozen core
     - about 3 min
   * - clock tree
     - +57.4 / +178.6
     - +24.6 / +10.2
     - 8,449
     - 173 s
   * - global route, after repair
     - +45.1 / +179.7
     - +23.2 / +8.5
     - 8,509
     - 305 s, no overflow
   * - detailed route, extracted
     - +62.1 / +186.5
     - +12.1 / +5.3
     - 8,509
     - 1,598 s, 0 markers
   * - route repair, third start (below)
     - +36.2 / +167.6
     - +20.6 / +6.8
     - 
     - 1,036 s for the first repair with the skew step; 0 markers
   * - final
     - +45.1 / +175.5
     - +11.3 / +6.3
     - 8,526
     - 102 s

Hold buffers: 275 and 39 at the clock tree stage (functional paths, then scan inputs), 296 and 23 at global route,
12 in the route repair.

Register skew: three attempts
-----------------------------

``make tree-report`` (run by ``make backend`` on the final database, one corner a session, extracted wires,
arrivals midway between early and late) judges the core register skew against the plan's 80 ps.

1. Route repair as in route 8. The tree report failed at SS::

      earliest register                       200.5  u_build.prepared_ports_q[25]$_SDFF_PP0_/CLK
      latest register                         296.2  port_map[193]$_DFFE_PP_/CLK
      register skew                            95.7  limit 80

   Read from the same database, register by register (a scratch script with the tree report's arrival measure):
   the latest 200 registers are ``port_map`` flops under the registers unit's configuration gate, an ICGx8DC
   driving 18 leaf buffers (55 fF, 78 ps slew at its output, 96 ps through each BUFx8 leaf), at 280 to 296 ps,
   as in route 8 (up to 288.8 ps). The early end moved: the builder's region came out at a mean of 219.6 ps and
   the FIFO's at 217.6 ps, against the registers unit's 247.5 ps, where route 8 had them within 10 ps of each
   other. The tree builder balances regions and leaves by placement estimates (``flow/clock.tcl``), and this
   time it gave the builder one delay buffer where route 8 had two.

2. A skew step added to the route repair (``flow/repair_route.tcl``, ``SMC_SKEW_GOAL_PS``): by the extracted
   wires, each leaf buffer whose earliest register arrives more than the goal before the latest register gets a
   BUFx2 delay buffer in front of it, in up to three rounds, ahead of the repair's hold round and reroute. With a
   goal of 80 ps (late derate, slow corner, in the repair's two-corner session) the step read 79.8 ps after 90
   buffers, and the tree report read 81.4 ps at SS (earliest ``u_regs.g_seq_gaps[4].gaps_q[12]``, 212.9 ps):
   the step's measure is not the tree report's.

3. Goal 72 ps (``SKEW_GOAL_PS`` in ``flow/backend.mk``): 224 delay buffers in front of 149 leaves (75 of them
   with two or three), the step reading 71.9 ps; 7,271 nets rerouted, 0 markers. The tree report passes::

      slow corner: earliest 230.2 (port_map[76]), latest 296.3 (port_map[193]), register skew 66.0, insertion 296.3
      fast corner: earliest 140.1, latest 216.1, register skew 76.0, insertion 216.1

   The delayed leaves by region: expander 37, builder 27, parser 26, lane 3 20, registers 17, lane 4 6, FIFO 5,
   lanes 0 to 2 10, core reset 1. Setup at SS fell from +62.2 to +36.2 ps in the repair (flow), as launches
   from delayed leaves are later; the final stage read +45.1 ps.

The latest registers are unchanged: the configuration gate's leaves are not made earlier. A tree builder that
balanced on global-route wires, or a second configuration gate, would treat the cause; neither was tried, and
the delay buffers add clock cells that toggle with their leaves.

Not checked here: the placement's per-mode timing with ``make stage-check``.
