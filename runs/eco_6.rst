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
