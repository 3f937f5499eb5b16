ECO 8: revision B on route 8
============================

Session 13, ``make eco`` (``SMC_SCAN=tree``, 8 threads) on route 8's final database (``runs/route_8.rst``), with
revision B's patches regenerated on the repaired RTL (only the expander hunks' context changed). The flow is ECO 7's
(``runs/eco_7.rst``) with one change in the cone step, at commit 78f92e9.

Cone step
---------

The first start stopped in the edit round::

   [ERROR ODB-0372] Attempt to disconnect iterm g_lane\[0\].u_lane.partial_q\[1\]\[0\]$_SDFF_PP0_/SE of dont_touch net scan_en_net_0_107

Its cone step had found 71 new and 46 removed registers and 503 new gates, against 25, 0 and 256 in ECO 7. The
lanes' RTL is the same in both revisions, but revision B's synthesis named each lane's partial sums
``partial_q[0][0..19]`` (lane 4: ``[0][0..5]``) where the base's named them ``partial_q[0..3][0..4]`` (lane 4:
``[0][0..4]`` and ``[1][0]``), so the step took 45 flops of lanes 0 to 2 and one of lane 4 as removed and added
again, and the edit round tried to remove a flop on the scan enable tree's dont_touch nets. ``flow/eco_cones.py``
now pairs a register ``P[0][k]`` of the new netlist with the base's ``P[k / W][k mod W]`` (W the base's row width)
when the new netlist names the array flat and the base by rows, and fails if the two sets differ. The second start::

   registers: 5617 in the database, 5642 in the new netlist
   new registers: 25
   removed registers: 0
   new gates: 240
   edited netlist equal to the new one at 110 ports and every register, clock gate and macro input

Rounds
------

.. list-table:: ``make eco``, flow figures (both corners in one session)
   :header-rows: 1

   * - Round
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Nets routed, markers
     - Time
   * - cones
     -
     -
     -
     - 465 s
   * - edit (every signal wire taken up, as in ECO 7), 1 hold buffer
     - +58.9 on the base's extraction
     - +10.2
     - 1,289 changed or beside a change, then all 39,401; 0
     - 1,375 s
   * - repair by its own extraction: 19 buffers on 10 nets (15 wire, 4 slew), setup on the change's cells
     - -6.1 before, +5.5 after
     - +10.1
     - 116; 0
     - 619 s
   * - rehang: 20 of the 25 added flops to other leaf nets, 2 new leaf buffers, 20 flops restitched
     - not timed
     - not timed
     - 54; 0
     - 534 s
   * - clock slew round at TT
     - not timed
     - not timed
     - 8; 0
     - 531 s
   * - hold by its own extraction, 4 hold buffers
     - +11.4
     - +6.2 before, +10.1 after
     - 44; 0
     - 531 s
   * - final
     - +10.8
     - +10.1
     -
     - 68 s

The rehang round put the drop counter's 16 flops on ``clkbuf_eco_sink_1`` and ``u_expand.row_late_q`` alone on
``clkbuf_eco_sink_0``, and moved three more flops to existing leaves; each moved flop went ahead of a flop of its
new leaf or leaf run (0.3 to 14.7 um away where the log gives the distance), and the chains hold 297,
355, 356, 357, 357, 356, 355, 355, 358, 355, 355, 355, 371, 355, 355 and 348 flops. The clock slew round found one
leaf net over 57 ps at TT, ``clknet_leaf_expand_77`` (58.0 ps, two flops), and moved ``u_expand.row_eaxc_q[1]`` to
``clkbuf_leaf_eco_split_0`` (9.5 and 7.2 ps on the two nets afterwards).

Setup in revision B is tighter than in the base: the edit round's route left -6.1 ps, which the repair round's
sizing on the change's cells took to +5.5 ps; the path was not traced in the flow's logs (sign-off's worst path is
in ``runs/signoff_11.rst``).

Count
-----

``make eco``'s count (``flow/eco_count.py`` on the two final DEFs): 292 added against the limit of 300, none
resized or moved, 39 removed. The added cells are 240 gates and 25 registers of the change, two leaf clock buffers
for added flops (``clkbuf_eco_sink_0`` with one, ``clkbuf_eco_sink_1`` with 16), the split leaf buffer, 5 hold buffers and 19 wire and slew
buffers of the repair. ``make eco-frozen-update`` wrote the 39 removed cells and the one reclocked flop into
revision B's except list (40 entries, 51 of ECO 7's dropped), and ``make eco`` then passed its frozen comparison.
