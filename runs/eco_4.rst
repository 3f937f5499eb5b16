ECO 4: the far added flops on a leaf buffer of their own
=========================================================

Session 7, in ``/work/main``. ECO 3 (``runs/eco_3.rst``) had ended with no final database after its rehang and hold
stages. ECO 4 reran ``make eco`` from the rehang stage on ECO 3's repaired database (``5_2_repair.odb``, the same
cone step, edit and repair as ECO 3), with the rehang stage changed as below (commit 46495bb).

Why the rehang stage changed
----------------------------

Before running the hold stage again, the clock slew at the added flops was measured on ECO 3's rehang database
(first form: each added flop on the nearest leaf net of its gate, three a leaf) with that stage's own extraction,
read by OpenSTA at TT (``slew_max`` of every register clock pin; a probe script, not kept)::

   u_regs.late_rows_dropped_q[9]$_SDFF_PP0_/CLK   70.4 ps
   u_regs.late_rows_dropped_q[7]$_SDFF_PP0_/CLK   70.4 ps
   u_regs.late_rows_dropped_q[8]$_SDFF_PP0_/CLK   70.3 ps
   u_regs.late_rows_dropped_q[6]$_SDFF_PP0_/CLK   58.3 ps

against the specification's 60 ps. The cone step places the drop counter by its logic, at about x 81 to 88 um,
y 46 to 51 um, and every leaf buffer of ``u_regs``'s unit gate lies at x 140 to 152 um, except one at (72.9, 12.2):
each of those fifteen flops is 46 to 53 um from the nearest. Spreading them three a leaf shortens no wire.

The rehang stage now gives an added flop with no leaf buffer of its gate within 25 um (``SMC_ECO_SINK_REACH_UM``) a
leaf buffer of its own: flops are grouped by the nearest leaf buffer's input net and by place (within 20 um of a
group's first flop, sixteen a group), and each group gets a buffer of that leaf buffer's master, fed from the same
net, at the group's centre, legalized with every other cell held. This is what the base's repair step does for a
far register clock pin (``clkbuf_sink_*``). The other added flops go to the nearest leaf with room, three a leaf,
as before. Revision B's ``[frozen]`` except list names the new buffers (``clkbuf_eco_sink_*``); on the rehang's
placed database, before routing, ``signoff run --only frozen`` failed on ``clkbuf_eco_sink_0 (added)`` without
that entry and passed with it.

By placement estimate (``estimate_parasitics -placement``, M5 for clock wires) the added flops then left the list
of the worst clock slews; on the routed rehang database with its extraction, read the same way, the worst clock
pins are the base's (an SRAM read clock at 57.7 ps, a FIFO flop at 47.5 ps) and no added flop is among the 26
worst.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - rehang
     - 1,487 s
     - ``clkbuf_eco_sink_0 (BUFx8_ASAP7_75t_L) fed from clknet_1_0__leaf_u_regs.u_unit_gate.gated_clk: 15 added
       flops``; ``20 of 25 added flops moved to another leaf net, 1 new leaf buffers``; ``late_rows_dropped_q[15]``
       on ``clknet_leaf_22`` (18.6 um); 16 nets rerouted, 0 markers in round 1
   * - extract
     - 34 s
     - SPEF of the rehang database
   * - hold
     - 1,731 s
     - before: setup +9.9 ps at SS, hold +1.5 ps at FF (flow); 1 endpoint, 1 hold buffer; after: hold +11.6 ps
       at FF; 8 nets rerouted, 0 markers
   * - final, GDS, models
     - 81 s, 11 s, 60 s
     - ``final, slow: setup WNS 10.0 ps``, ``final, fast: ... hold WNS 12.1 ps``
   * - count
     -
     - ``added 267``, resized 0, moved 0, removed 24; ``added, resized or moved 267 (limit 300)``;
       ``eco_frozen: the except list names the 24 removed cells``

The 267 added cells: 225 gates of the cone step, 25 registers, 1 leaf clock buffer, 8 hold buffers, and 8 slew
and wire buffers of the repair step.

Sign-off of that database
-------------------------

``signoff run signoff/smc-eco.toml -j 7`` on it (at commit 46495bb) gave ``SIGNOFF FAIL smc-eco: 28 passed;
failed: gatesim, record``. Every other check passed: slack (setup +8.3 ps at SS on the core reset port's path, as
revision A, hold +12.1 ps at FF), clocks (worst clock slew 47.5 ps, skew 63.1 ps, port skew 49.5 ps), frozen (26
clock tree and 24 placement changes allowed by the except list), lvs, drc, routing, ir (0.97%), power (26.173 mW),
equiv, bench, coverage (100% of lines, 99.1% of branches), mutants (86.7%, 85% in control), goals
(``eco_cells`` 267). ``record`` failed because ``runs/signoff.csv`` had no row for ``smc-eco`` yet.

``gatesim`` failed 12 of 24 items: every run of initial seed 2 on the final netlist, at 5.42 ns in the power-up
reset, ``ing_tready rose again while core_rst_n was low``. That was the bench judging a power-up value of the MAC
side before the MAC reset had reached it, which the interface specification leaves open; the bench was corrected
(commit eeaf5f3, ``runs/checks_bad_input.rst``). With it, ``signoff run --only gatesim,bench`` passed 24 of 24
gate runs and 16 of 16 bench items on revision B, and the same on revision A.

The full sign-off of both revisions at that commit is the release run, ``runs/signoff_7.rst``.
