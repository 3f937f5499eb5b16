ECO 5: revision B re-derived on the region tree
===============================================

``make eco`` with the region tree's build (then ``SMC_TREE=region``, the default since commit e0db5a9), from route
6's final database (``runs/clock_power_3.rst``) with the same patches of ``eco/`` as ECO 4 (``runs/eco_4.rst``) and
the same scripts. The cone step, edit and repair ran in session 8 (commit c02b72a); that session ended during the
rehang stage, and session 9 ran ``make eco`` again, which restarted at the rehang stage from the repaired database
(``5_2_repair.odb``, kept in the build folder) and ran to the end at commit 84bbf5c, on 8 threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - cones
     - 1,025 s
     - 34 patched nets, 62 pins rewired, 1 endpoint rebuilt whole; ``new registers: 25``, ``new gates: 256``
       (ECO 4 on release 1.0's tree: 225); ``edited netlist equal to the new one at 110 ports and every register,
       clock gate and macro input``; changed clock gates: the four expander entry gates, the issue and the
       register unit gates
   * - edit
     - 2,586 s
     - ``281 cells added, 25 of them registers, 62 pins rewired``; chains after the change: at most 371 flops;
       base extraction: setup +52.6 ps at SS, hold +0.9 ps at FF before and +10.1 ps after 6 hold buffers;
       1,379 nets rerouted (522 with changed pins), 0 markers in round 1
   * - extract, repair
     - 76 s, 923 s
     - after the reroute: setup +30.9 ps at SS, hold +11.1 ps at FF; 5 slew and 1 capacitance violations, 9
       buffers in 5 nets, 1 of the change's cells resized; setup repair on the change's cells: +66.5 ps; no hold
       violation; 74 nets rerouted, 0 markers
   * - rehang
     - 1,226 s
     - ``clkbuf_eco_sink_0 (BUFx2_ASAP7_75t_SL) fed from clknet_balance_regs: 15 added flops`` (the drop
       counter ``u_regs.late_rows_dropped_q``, 34 to 41 um from the nearest leaf buffer of its gate);
       ``19 of 25 added flops moved to another leaf net, 1 new leaf buffers``; 16 nets rerouted, 0 markers
   * - extract, hold
     - 80 s, 92 s
     - setup +66.3 ps at SS, hold +11.6 ps at FF; ``hold WNS 11.6 ps is within the margin of 10 ps; the
       database passes unchanged``
   * - final, GDS, models
     - 143 s, 13 s, 51 s and 52 s
     - ``final, slow: setup WNS 66.3 ps``, ``final, fast: ... hold WNS 11.6 ps``
   * - count
     -
     - ``added 297``, resized 0, moved 0, removed 37; ``added, resized or moved 297 (limit 300)``

The 297 added cells: 256 gates of the cone step, 25 registers, 6 hold buffers of the edit stage, 5 slew and 4 wire
buffers of the repair step, and 1 leaf clock buffer. The bound of 300 is met with 3 cells to spare, against 33 in
ECO 4: the cone step needed 31 more gates on the region build's netlist, whose synthesis differs from release
1.0's only in the clock connections of the finer gates, so the difference lies in how the cone step matched the
two netlists; it was not traced further.

``make eco`` then failed at ``eco-frozen``, as it must when the removed cells change: 18 removed cells were not in
revision B's ``[frozen]`` except list and 5 listed cells were no longer removed. ``make eco-frozen-update`` rewrote
the list from the count (37 cells, commit 18aa4af).

Setup after the repair step is better than revision A's (+66.3 against +52.6 ps at SS) on the same path, from
``u_expand.decode_end_q[0][41]`` to ``u_expand.row_bits_q[259]``: the reroute of the edit stage left it at +30.9
ps, and the setup repair on the change's cells, which holds every base cell, improved it through the change's own
cells on that path.

Sign-off
--------

``signoff run signoff/smc-eco.toml --record -j 7`` at commit 18aa4af: ``SIGNOFF PASS smc-eco: 29 passed``
(antenna, rebuilt, levels, faults not applicable; record wrote 16 figures). Figures: setup +66.3 ps at SS, hold
+11.6 ps at FF, ``power_mw`` 25.556, ``cell_power_mw`` 2.377 (goal 2.68), ``eco_cells`` 297, clock slew at most
42.2 ps at TT (an added drop counter flop), port skew 21.5 ps at SS, IR drop 0.96% VDD and 0.95% VSS, frozen: 0
changes outside the except list and no entry of it unused. The worst signal slew is 319.0 ps at FF on
``u_fifo.flag_q[47][1]``'s scan enable pin, against Liberty's 320 ps: a pass by 1 ps. That pin's net
(``net4843``, 81 loads on a BUFx24) is the same in both revisions with the same loads; revision A's worst slew at
FF is 295.8 ps on another pin. It is listed among the weaknesses in the README, with its cause below. The release
run and the own checks are in ``runs/signoff_8.rst``.

Slew on the FIFO's scan enable branch
-------------------------------------

``python3 flow/net_rc.py --pin 'u_fifo.flag_q[47][1]$_SDFFCE_PN0P_:SE' net4843 0.00115 build/backend build/eco``
read both final layouts (DEF for the routed length by layer, SPEF for the tree from the driver), with 1.15 fF for
each scan enable pin, SDFHx1's SE capacitance in the FF Liberty. The net's driver and its 81 loads are the same in
both, but the edit stage's router rerouted it although none of its pins changed (its SPEF after the edit stage
already gives revision B's figures), and about 9 um of its M4 went to M2 and M3, which have more resistance per um
in the platform's layer table. The lengths below are from the corrected script (see the correction below):

.. list-table::
   :header-rows: 1

   * - ``net4843``
     - Revision A (route 6)
     - Revision B (ECO 5)
   * - Routed length M2 / M3 / M4
     - 16.0 / 39.9 / 30.7 um
     - 20.9 / 42.9 / 21.4 um
   * - Wire capacitance
     - 13.37 fF
     - 12.86 fF
   * - Resistance, driver to ``u_fifo.flag_q[47][1]``'s SE
     - 2,237.7 ohm
     - 2,450.3 ohm
   * - Elmore delay to that pin
     - 116.3 ps
     - 128.6 ps (the net's largest)
   * - Slew at that pin, FF (OpenSTA on the final database and SPEF)
     - 290.4 ps
     - 319.0 ps

The pin's slew rose by 9.8% with its Elmore delay (10.6%). The net feeding the BUFx24 ``wire4845``, ``net9492``
(55 loads), was rerouted too (M2 / M3 / M4 14.3 / 29.5 / 17.1 um in revision A, 12.1 / 28.7 / 20.1 um in B); the
buffer's input slew rose from 134.9 to 144.6 ps, which changes its output slew little (22.6 and 20.7 ps). The
margin is small in both revisions because one BUFx24 drives 81 scan enable pins, 85 fF of pin load, through about
86 um of resistive wire; the flow's slew repair leaves such a net once it is under the limit, and the ECO's router
may reroute it. Not changed here: splitting the branch would be one more cell in
revision B (297 of 300) and a new sign-off.

Correction to the lengths
-------------------------

The first version of this record gave ``net4843``'s routed length as 305.4 / 2,349.6 / 511.7 um (revision A) and
924.4 / 1,302.3 / 405.6 um (B), about 3.2 mm, and said that the wiring moved from M3 to M2. ``flow/net_rc.py`` then
read a patch (``RECT ( dx1 dy1 dx2 dy2 )``, offsets from the point before it) as a point of the wire, and added the
jump to it and back. The script now drops patches and virtual points; the lengths above are from the corrected
script on the same two layouts. Resistances, capacitances and Elmore delays come from the SPEF and did not change.
