ECO 6: revision B on route 7 (SMC_SCAN=tree)
============================================

``make eco SMC_SCAN=tree`` re-derives revision B on route 7's final database (``build/backend-scan``) with the
same patches of ``eco/`` and the same scripts as ECO 5, in ``build/eco-scan``; its sign-off configuration is
``signoff/smc-eco-scan.toml``, which differs from ``signoff/smc-eco.toml`` in these two folders and in its [frozen]
except list.

Cone step
---------

The cone step on route 7 gave what it gave on route 6: 256 new gates, 34 patched nets, 62 pins rewired, 25 new
registers, one endpoint rebuilt whole, and the edited netlist equal to the new one at every port, register, clock
gate and macro input. Its edit list has the same 14 clusters of new gates as ECO 5's, gate for gate, by the
registers that feed each. The new base changes no gate of the cone step: the step reads the logic of the database's
netlist, and route 7 differs from route 6 in clock, scan enable, scan chain and repair buffers only.

The 31 gates that the region netlist needs beyond release 1.0's
--------------------------------------------------------------

``make build/eco-first/edits.txt SMC_TREE=first`` rebuilt release 1.0's cone step on release 1.0's final database
(``build/backend-first``, still on this machine) for the comparison: 225 new gates, 33 patched nets, 75 pins
rewired, 25 registers, as ECO 4 recorded. Both runs reach the same attempt structure; they part at the third
attempt, where the patches of kept nets are built (44 patches and 255 gates on the region netlist, 45 and 241 on
release 1.0's). Grouping each edit list's new gates into connected clusters and matching the clusters by the
registers that feed them (a script in the build folder, not kept), 12 of the 14 clusters are equal and two differ:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Region netlist
     - Release 1.0's
     - Registers feeding it
   * - the registers unit's read data
     - 149 gates
     - 119 gates
     - the same 6, and on the region netlist also ``u_regs.g_counter[6].count_q[0]`` and ``u_regs.latency_max_q[0]``
   * - the builder's read address
     - 80 gates
     - 79 gates
     - the same

So 30 of the 31 gates are in the patch of the registers' read data, whose cut on the region netlist reaches down
to two more register outputs of bit 0 (20 against 16 AND3, 6 against 2 OR4, 4 against 1 OA211, 8 against 3 AO21,
and so on). The two base netlists come from RTL that differs only in the clock option package
(``smc_tree_pkg``), which changes the enables of the registers unit's finer clock gates; synthesis shaped the
unit's read path differently around them. On release 1.0's netlist the patch stops at existing logic for those
two register bits; on the region netlist it rebuilds that part from the register outputs. Which synthesis step made
the difference, and which existing net release 1.0's patch reuses, were not traced.

Result
------

``make eco SMC_SCAN=tree`` (cone step 1,156 s, edit 2,606 s, repair 1,005 s, rehang 1,002 s, hold 70 s, final 112 s,
8 threads): 297 cells added (256 cone gates, 25 registers, 1 leaf buffer of its own for added flops, 7 hold cells,
6 repair buffers and 2 slew buffers), 0 resized, 0 moved, 35 removed; ECO 5 on route 6 added 297 as well and removed
37. The new base does not change the count. The first ``make eco`` failed its [frozen] check, as it must on a new
base: the except list named route 6's removed hold cells (``hold10658``, ``hold10659``, ``hold6077``, ``hold6078``)
where this ECO removed ``hold5094`` and ``hold5095``; ``make eco-frozen-update SMC_SCAN=tree`` rewrote the list of
``signoff/smc-eco-scan.toml`` and ``make eco`` then passed. Flow figures of the final database: setup +14.9 ps at
SS, hold +10.1 ps at FF.

Own checks run on it: ``make scan-sim`` passed on every chain. ``make tree-report SMC_SCAN=tree`` passed its skew and
insertion (54.3 / 245.7 ps at SS by the flow's extraction) and FAILED its chain order: chains re-enter leaves (3
re-entries on the chain that starts at ``g_lane[0].u_lane.conflict_q[52]`` and others). The edit stage stitches each
added flop just ahead of a flop on the leaf net where it hangs, but the rehang stage then moves 18 of the 25 added
flops to another leaf net of their clock gate (and 15 of them onto a leaf buffer of their own) without moving them
in the chain, so those flops no longer share a leaf with their chain neighbours; the worst crossing within a branch
is then 24.6 ps, into ``u_regs.late_rows_dropped_q[9]``. The fix belongs in the rehang stage (restitch each moved
flop beside a neighbour on its new leaf) and needs a new ECO run; it was not made in this session.

``signoff run signoff/smc-eco-scan.toml -j 12 --out build/signoff/scan-eco`` was started on this database and
stopped after 28 checks, so there is no verdict. All passed (frozen among them: the except list allows 26 clock
tree and 35 placement changes) but ``clocks``: clock slew at TT is 62.7 ps against 60 ps, at
``g_lane[0].u_lane.writeback_q[1]``'s clock pin, 11 of 5,648 clock pins over, in both modes. Which leaf net the
rehang stage overloaded there was not read; the fix of the rehang stage above must cover it.
