SMC integration note
====================

The SMC is hardened as one flat block, ``smc``, of 156.222 by 97.470 um in ASAP7, with eleven 128x64 two-port SRAMs
inside. A chip carries four instances, one for each 100 MHz carrier, and ORs their port activity masks into one mask
for its 32 transmit ports. This note gives what the chip needs to place, connect, clock, power, time and test the
block. The behaviour at the ports is specified in the SMC interface specification, and the structure behind it in
the SMC design plan.

Every figure below names the run that made it. This note describes the block as built on main: release 1.2's
region tree (SMC design plan, Clocks, Region tree) and chains in the tree's order (plan, Scan), with the RTL repairs
of the ingress keep fault and of the extension 6 group sizes, on a die of 1.6 to 1. Revision A's figures come from
route 8, revision B's from ECO 8 on route 8's final database, and both from sign-off 11 on those databases and from
their hand-off views. Release 1.2 is described by this note as it stands at commit 6d2f851, release 1.1 as at
commit da46d22, and release 1.0 as at commit eeaf5f3; all three carry the two RTL faults.

Views
-----

``make handoff`` writes the views of revision A from the final database into ``build/handoff/base``, and those of
revision B into ``build/handoff/eco`` once the ECO's final database exists. Each timing model is written in an
OpenROAD session of its own, from the functional constraints without the board's driving cell, since
``write_timing_model`` would otherwise count that cell into every arc. The target then reads every view back: the
abstract and the three models against the database's ports, the GDS against the abstract's outline, the netlist
with the SPEF under the constraints of each mode, and the netlist with supplies for a connection of every cell.
The netlist read-back reads the kit's slow Liberty and fails unless a clock reaches every register clock pin (see
`Timing the netlist in shift mode`_).

.. list-table:: Hand-off views of revision A (route 8, 3 min on 4 threads)
   :header-rows: 1
   :widths: 18 14 68

   * - File
     - Bytes
     - Content
   * - ``smc.gds``
     - 62,489,224
     - Layout, a copy of the final GDS. The SRAM cells ``fakeregfile_128x64`` are empty, because the kit gives the
       SRAM no layout. The memory's own layout must be merged at the top.
   * - ``smc.lef``
     - 40,042
     - Abstract. Signal pins on M4 (west and east edges) and M5 (south and north edges), supply pins on M9, and
       obstructions over the whole block on M1 to M9, so the top routes no wire across it.
   * - ``smc.v``
     - 5,112,119
     - Final netlist with scan, without fill, tap and decap cells.
   * - ``smc_pg.v``
     - 6,317,981
     - The same netlist with VDD and VSS connected on every cell (40,194 cells).
   * - ``smc_ss.lib``, ``smc_tt.lib``, ``smc_ff.lib``
     - 196,428, 196,080, 195,961
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), with the clock tree path of
       each clock port. VDD and VSS appear as inputs of no capacitance.
   * - ``smc.spef``
     - 78,010,328
     - Extracted parasitics. One file serves all three corners, because the kit's extraction rules have one
       corner.
   * - ``smc_func.sdc``, ``smc_shift.sdc``
     - 4,594, 3,695
     - The block's constraints of each mode, as sign-off reads them.
   * - ``clock_latency.txt``
     - 3,823
     - Insertion delay of each clock at each corner (see `Clocks`_).
   * - ``scan_chains.txt``
     - 939
     - Chains traced in the netlist (see `Scan`_).

Read together at SS, the netlist, the SPEF and the functional constraints give a worst setup slack of +41.8 ps
(route 8's views), which equals sign-off 11's worst over modes and corners, the recovery of ``core_rst_n`` at the
core reset synchronizer; the worst register path has +69.0 ps. Under the shift constraints they give +339.2 ps, and
hold +32.7 ps in both modes, as sign-off 11 does at SS; revision B's views give +10.8 ps, +337.2 ps and +33.7 ps (``make handoff``,
sign-off 11).

The models hold nominal delays, because ``write_timing_model`` sets the constraints' derates aside. The top applies
its own on-chip variation to them. The 10% derate that the block puts on the SRAM is not in the models. Each output
arc is the latest path to the port, so the models give no shortest clock-to-output, and output hold at the top must
be judged with the netlist and the SPEF.

The constraints take their port budgets from the block's mean register clock arrival through ``at_mean_arrival``,
which they source from the sign-off command's SDC helper. A tool that reads them needs that helper installed.

Timing the netlist in shift mode
--------------------------------

The shift constraints leave ``scan_en`` free and time it from its input delay, so OpenSTA passes the clock through
the clock gates and every register behind them is timed in shift mode. In the kit's Liberty the clock gate cells'
CLK to GCLK falling arc has the condition ``(ENA) + (!ENA * SE)``, which OpenSTA evaluates as false once the test
enable is held at 1 by case analysis. A chip whose own shift constraints hold ``scan_en`` at 1 leaves the registers
behind the gates without a clock arrival, and must then drop that condition from the GCLK timing arcs of the
``ICG*`` cells or check that a clock reaches every register. The functional mode is not affected, and neither are
the timing models, which are written in it.

Four instances per chip
-----------------------

Each instance serves one carrier and has its own ingress stream, status stream, configuration and resets. The four
take the same timing strobe and numbers (``tim_*``) and the same mask lead (``CTRL.LEAD``), so their masks refer to
the same air symbol and change in the same core cycle. The chip's mask is then

    mask = mask_ports(0) | mask_ports(1) | mask_ports(2) | mask_ports(3)

and ``mask_valid``, ``mask_symbol`` and ``mask_slot`` are taken from one running instance. An instance that is not
running, or whose slots are not yet live, drives all ones, so the OR keeps every PA on. That is the safe direction,
and no instance can turn a port off that another needs.

``mask_ports`` leaves each instance from a flop. Its output budget is 650 ps of the 1,250 ps core period, so the
block uses at most 600 ps after the clock edge at its registers, and the top has 650 ps for the wires from the four
east edges, the OR and the setup of its capture register. The top balances ``core_clk`` of all four instances so
that the register mean of each (see `Clocks`_) lines up with the capture register, and any difference comes out of
the 650 ps.

The block's M9 supply straps stand on a 10.8 um pitch (see `Power`_). An instance must be placed so that its straps
lie under the chip's bumps of the same rail, with its origin on the placement grid and its pins on the routing
tracks.

Ports
-----

The specification's budgets are input and output delays measured from the mean arrival of the clock at the block's
registers. An input budget is the time after that edge by which the data reaches the port. An output budget is the
time that the block leaves to the receiver before the next edge. Every minimum delay is 0. The model figures are
measured at the block's clock port, at SS for setup and clock to output (at 11.5 fF) and at FF for hold, each the
largest over the rising and falling arcs of the ports in its row. ``flow/port_table.py`` reads them from the
models; on release 1.1's route 6 models it gives the figures that this table held then, number for number.
Against release 1.2's route 7, the setup of ``ing_*`` rose from 443.4 to 557.4 ps, that of ``tim_*`` from 331.6 to
405.0 ps and ``mask_valid``'s clock to output from 385.5 to 476.0 ps, each within its budget (sign-off 11's port
timing passes with them); these paths were not traced.

.. list-table:: Port budgets and model figures (route 8, hand-off views, ``flow/port_table.py``)
   :header-rows: 1
   :widths: 26 6 10 12 12 34

   * - Ports
     - Dir
     - Clock
     - Edge, layer
     - Budget (ps)
     - Model (ps)
   * - ``ing_tdata``, ``ing_tkeep``, ``ing_tlast``, ``ing_tvalid``
     - in
     - mac_clk
     - west, M4
     - 1,100
     - setup at most 557.4, hold at most 46.2
   * - ``ing_tready``
     - out
     - mac_clk
     - west, M4
     - 1,150
     - clock to output 288.6
   * - ``tim_strobe``, ``tim_frame``, ``tim_subframe``, ``tim_slot``, ``tim_symbol``
     - in
     - core_clk
     - south, M5
     - 450
     - setup at most 405.0, hold at most 78.3
   * - ``mask_valid``, ``mask_ports``, ``mask_symbol``, ``mask_slot``
     - out
     - core_clk
     - east, M4
     - 650
     - clock to output 476.0 (``mask_valid``), 404.7 (``mask_ports``), 417.5 (``mask_symbol``, ``mask_slot``)
   * - ``sts_tdata``, ``sts_tvalid``, ``sts_tlast``
     - out
     - core_clk
     - east, M4
     - 500
     - clock to output 424.1
   * - ``sts_tready``
     - in
     - core_clk
     - east, M4
     - 500
     - setup 262.9, hold 71.2
   * - ``core_rst_n``
     - in
     - async
     - south, M5
     - 625, within a maximum delay of 1,000
     - setup -156.0, no hold
   * - ``mac_rst_n``
     - in
     - async
     - west, M4
     - 625, within a maximum delay of 1,000
     - setup -109.4, no hold
   * - ``scan_en``
     - in
     - core_clk
     - north, M5
     - 625
     - held at 0 in the functional mode; timed in shift (see `Scan`_)
   * - ``scan_in[0]``, ``scan_out[0]``
     - in, out
     - mac_clk
     - north, M5
     - 625
     - setup 30.1, hold -3.3, clock to output 283.8
   * - ``scan_in[15:1]``, ``scan_out[15:1]``
     - in, out
     - core_clk
     - north, M5
     - 625
     - setup at most -16.0, hold at most 95.7, clock to output 640.0

``core_clk`` and ``core_rst_n`` enter in the middle of the south edge (x = 72.3 and 73.2 um), and ``mac_clk`` and
``mac_rst_n`` on the west edge (y = 86.3 and 79.2 um in the abstract). ``mask_slot[5:1]`` and
``sts_tdata[55:49]`` are constant 0. In the shift mode every port has a budget of 3,000 ps of the tester's 10 ns
period.

Clocks
------

``core_clk`` (800 MHz) and ``mac_clk`` (390.625 MHz) are asynchronous to each other, and the block needs no phase
relation between them. Each has its own tree inside the block. The core tree is the region tree of the SMC design
plan, in which every core register clock pin passes the same levels below the root buffer (see `Clock gating`_).
The table gives the insertion delay from the clock port, with the port driven ideally, extracted wires and no
derate. The earliest sink of ``core_clk`` is an SRAM clock pin, which the tree clocks ahead of the registers to
cover the SRAM's hold. The register mean is the reference of every port budget, and the top should balance the
registers that exchange data with the block to it.

.. list-table:: Insertion delay at the block's clock ports in ps (route 8, hand-off views)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest sink
     - Register mean
     - Latest sink
     - Port capacitance (fF)
   * - core_clk
     - SS
     - 154.5
     - 219.6
     - 275.2
     - 10.5
   * - core_clk
     - TT
     - 119.2
     - 171.4
     - 223.9
     - 10.7
   * - core_clk
     - FF
     - 100.3
     - 146.1
     - 200.3
     - 11.0
   * - mac_clk
     - SS
     - 128.8
     - 145.1
     - 160.5
     - 3.1
   * - mac_clk
     - TT
     - 97.8
     - 109.2
     - 122.1
     - 3.3
   * - mac_clk
     - FF
     - 80.4
     - 89.3
     - 101.2
     - 3.6

The port capacitance is mostly the port net's wire. ``mac_clk``'s port net runs 95 um to the root buffer beside the
port, against 281 um over M2 to M6 in release 1.0's tree, where it was 8.5 fF at SS. ``core_clk``'s is 10.5 fF at
SS on route 8 against 9.5 fF on route 7 and 8.9 fF on release 1.1's route 6; the port nets are routed by the flow
each time, and which wires beside them change their extraction was not traced.

The top's own driver adds its delay to these figures. With the board's BUFx4 on the port, as the block's
constraints have it, ``make tree-report`` on route 8 gave a register mean of 244.9 ps and a latest register of
288.8 ps at SS (limit 350), and 155.5 and 201.1 ps at FF, with a register skew of 70.7 ps at SS (limit 80). The
latest register, ``port_map[74]``, also has the worst clock slew at TT, 55.5 ps against the limit of 60 (sign-off 11).

The models carry the earliest and latest sink as the minimum and maximum clock tree path of each clock port. Note
that OpenROAD's ``clock_tree_synthesis -insertion_delay`` balances on the mean of the rising and falling maximum,
281.5 ps for ``core_clk`` at SS in route 8's model, which lies 61.9 ps above the register mean. A top that balances
on the register mean must set that target itself.

Clock gating
~~~~~~~~~~~~

The block gates its own clocks. Each core unit (parser, expander, merge issue, each of the five lanes, builder and
registers) has one region gate beside the root buffer, which is the unit's clock gate. The unit's finer gates, and
a lane's SRAM port gates, are clocked by its output, as the SMC interface specification describes under Power,
Clock gates. Leaves are clustered by load and reach, with no dummy loads, and the branches are balanced by delay
below their region gates. The FIFO's read side and the core reset synchronizer stay on the ungated trunk, and the
MAC tree has no region gate.

In idle (strobes running, no sections) the parser, expander and register regions stop, and the builder, merge
issue and lane regions run only in the cycles after a strobe that the specification lists. The core clock then
runs from the port through the root buffer to the cells beside it, and on to the FIFO's read side and the reset
synchronizer. ``scan_en`` is the test enable of every gate (see `Scan`_), so all gates are open in shift, and every
gate is open while its domain is in reset.

Nothing at the ports changes. The block has no gate enable or clock control pin, and the pins, budgets and reset
and configuration sequence are those of release 1.0.

``make idle-power`` in sign-off 11 gave route 8 a standard-cell power of 0.416 mW in idle against 4.021 mW on the
workload (10.35%, limit 15%), where release 1.2's route 7 gave 0.408 and 3.935 mW, release 1.1's route 6 0.410 and
3.947 mW and release 1.0's tree 0.675 and 4.864 mW (13.87%, route 5). With chains in the tree's order, few
hold-repair cells sit on scan inputs, where they would toggle with their flops' outputs in functional mode: all 714
hold cells of route 8, 64 of them on scan inputs, take 11.8 uW of the workload's power, against 34.5 uW for release
1.1's 6,192 (``make scan-hold``).

Reset and configuration
-----------------------

Configuration arrives in band, as configuration messages on the ingress stream, and reads return on the status
stream. After power-up each instance is brought up as follows:

1. Run both clocks, hold ``scan_en`` low and hold ``core_rst_n`` and ``mac_rst_n`` low for at least 8 cycles of
   their own clock. The resets may be released in either order.
2. Wait for ``ing_tready``. It rises within 4 MAC cycles after ``mac_rst_n`` rises, and within 40 core cycles after
   ``core_rst_n`` rises, once the FIFO flush has completed.
3. Write ``EAXC_ID[e]`` (the eAxC ID and VALID) and ``PORT_MAP[e]`` for each eAxC in use, and write ``CTRL`` with
   LEAD and ENABLE set in one access. LEAD and the port map are refused while ENABLE is 1, so they are set before
   or with it. The same LEAD is written to all four instances.
4. Optionally read ``ID`` (0x534D4301) back on the status stream. Keep ``sts_tready`` high, or reads beyond four
   waiting responses are dropped.
5. Start the strobes. The first strobe with ENABLE set restarts the block, which clears both slot sets (CLEARING in
   ``STATUS``). Masks are all ones until the third slot handed off after the restart, the first live one.

A core reset alone clears the configuration, which must then be written again. A MAC reset alone keeps it.

Scan
----

Each instance has 16 full-scan chains. Chain 0 holds the MAC domain flops and shifts on ``mac_clk``, chains 1 to 15
the core flops on ``core_clk``. ASAP7's scan flop has only an inverted output, so a chain with an odd number of
flops inverts. The two flops of the core reset synchronizer have an asynchronous reset and no scan twin, so they
are on no chain. The clock gates take ``scan_en`` as their test enable.

.. list-table:: Scan chains (route 8, ``scan_chains.txt`` traced in the hand-off netlist)
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Output
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - mac_clk
     - 297
     - inverted
   * - 1 to 14
     - ``scan_in[k]``, ``scan_out[k]``
     - core_clk
     - 355 each
     - inverted
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - core_clk
     - 348
     - true

Release 1.2 orders the chains from the built clock tree (SMC design plan, Scan): the flops of one leaf buffer stand
together, the leaves of one gated branch together, and the branches of a region together; the regions follow from
west to east. A chain therefore crosses from one leaf to another only where the two clocks share most of their
path. ``make tree-report`` traces each chain from its port and checks that it enters each of its leaves once; on
route 8 it lists 251 crossings within a gated branch, 63 within a region and 11 between regions, the latest capture
clock arriving 17.9, 14.1 and 12.7 ps after its launch clock at SS. No lock-up latch is used: every chain stays within
one clock, and every crossing met hold with the flow's own repair. That order took the hold-repair cells on scan
inputs from 5,609 (release 1.1, chains by location) to 68 on route 7 and 64 on route 8 (``make scan-hold``).

``scan_en`` is distributed as a buffer tree of its own, built before the clock tree and held from later repair: from
the port through three BUFx6f repeaters to 4, then 17, then 288 leaf buffers (BUFx4 and BUFx6f, RVT) on route 8,
each leaf driving the SE pins of at most 36 fF within 15 um, and the clock gates' SE pins on the nearest leaf. Its
worst slew on route 8 is 140.3 ps at SS, 112.1 ps at TT and 102.1 ps at FF (``make scan-hold``), against release
1.1's 295.8 ps at FF. The shift mode times it from its input delay: on route 8 the flow's extraction gives +6,205 ps
of setup at SS and +99.1 ps of hold at FF from the port to the SE pins.

In shift, the tester holds ``scan_en`` high and both resets high (released), and clocks ``core_clk`` and
``mac_clk`` at 100 MHz. The shift mode's constraints time the chains at that clock, and ``scan_en`` from its input
delay of 0 to 3 ns through the scan enable tree to every SE pin and clock gate test enable, so the capture paths
are timed at the shift clock as well. Capture cycles at speed, with ``scan_en`` low, fall under the functional
mode. The chains hold at most 355 flops against the limit of 600, which leaves room for the
flops of revision B. The chip may concatenate the chains of its four instances or bring them out separately
(64 chains).

Power
-----

VDD and VSS enter on M9 only, as straps 1.6 um wide that run the full height of the block (y = 1.071 to
96.399 um) on a 10.8 um pitch. The left edges of the 15 VSS straps lie at x = 2.28 + 10.8k um for k = 0 to 14, and
those of the 14 VDD straps at x = 4.68 + 10.8k um for k = 0 to 13. The top connects its bumps or its M9 grid to these straps and draws
no other supply pin.

Sign-off 11 judged the block's own static IR drop with the chip's bump sites as sources: 16 um pads on a 50 um pitch
for each rail, VSS half a pitch off VDD in both directions, each fed as points on the M9 straps under the pad. At a
block power of 25.55 mW on route 8 (TT, with 1.2 mW added for each SRAM) it gave:

.. list-table:: Static IR drop and what is left for the chip (sign-off 11, route 8, 0.70 V)
   :header-rows: 1

   * - Rail
     - Block's own drop
     - Limit
     - Left for the chip
   * - VDD
     - 0.91% (6.38 mV)
     - 2%
     - 1.09% (7.62 mV)
   * - VSS
     - 0.87% (6.07 mV)
     - 2%
     - 1.13% (7.93 mV)

The drops of the levels add, so the chip's package, bumps and grid down to the block's M9 straps must stay within
what is left. Bumps that do not sit over the straps as assumed change the block's own drop, which must then be
judged again. Four instances draw about 102 mW at full load (sign-off 11).

Estimates
---------

The SRAM has a typical Liberty only, which every corner takes. These figures rest on it and are estimates:

* setup and hold of every path that starts or ends at an SRAM, including the merge loop, at SS and FF, and so the
  model arcs of ``ing_tdata``, which writes the FIFO's SRAM through hold buffers alone;
* the SRAM clock pins' load on the tree, and so the earliest sink of ``core_clk`` at SS and FF;
* the block's power (25.55 mW), the IR drop figures above and the power of four instances;
* idle power against the workload, 10.35% for revision A and 10.29% for revision B (``make idle-power`` in
  sign-off 11).

Revisions A and B
-----------------

Revision A is the base described above. Revision B adds the merge of late sections and is described in the
revision B section of the SMC interface specification. At the ports the two revisions have the same pins, budgets
and reset and configuration sequence. What differs:

* register 0x004E reads ``LATE_ROWS_DROPPED`` (16 bits, saturating) in revision B and 0 in revision A, and late
  sections of the slot last handed off merge their rows from the compile point plus two;
* the scan chains: revision B adds 25 registers to chains 2 to 5, 8 and 12, which then hold 356, 357, 357, 356, 358
  and 371 flops (traced in ECO 8's hand-off netlist), so the longest holds 371 against 355 in revision A, and chains
  2, 5 and 8 no longer invert; chain ports and clocks are unchanged. Each added register stands in its chain beside a register of its own leaf, so the chains keep
  revision A's order by the clock tree;
* the cells: 292 added against the limit of 300 (240 gates and 25 registers of the change, two leaf clock buffers
  for added flops, one leaf clock buffer that splits a leaf, 5 hold buffers, and 15 wire and 4 slew buffers of the
  repair), 39 removed, none of the base's cells moved or resized (``make eco``'s count, ECO 8, ``runs/eco_8.rst``);
* the clock tree: three added leaf buffers. ``clkbuf_eco_sink_1`` carries the drop counter's 16 flops and
  ``clkbuf_eco_sink_0`` the expander's ``row_late_q``, each fed like the leaf buffers beside it.
  ``clkbuf_leaf_eco_split_0`` takes ``u_expand.row_eaxc_q[1]`` from the two-flop leaf ``clknet_leaf_expand_77``,
  whose clock slew the ECO's route had taken to 58.0 ps at TT (9.5 and 7.2 ps on the two nets after the split).
  The insertion delays are in the table below. ECO 8's models differ from route 8's by at most 9.3 ps in any
  figure of the port table (``sts_t*`` clock to output, 433.4 against 424.1 ps; ``flow/port_table.py``), and revision B's budgets are those of revision A.

.. list-table:: Revision B's insertion delays, in ps (``clock_latency.txt`` of its hand-off views, ECO 8)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest sink
     - Register mean
     - Latest sink
   * - core_clk
     - SS
     - 155.0
     - 221.4
     - 276.9
   * - mac_clk
     - SS
     - 129.4
     - 146.2
     - 161.9
   * - core_clk
     - TT
     - 119.4
     - 172.7
     - 225.2
   * - mac_clk
     - TT
     - 98.2
     - 109.9
     - 123.0
   * - core_clk
     - FF
     - 100.3
     - 147.1
     - 201.4
   * - mac_clk
     - FF
     - 80.7
     - 89.8
     - 101.9

Revision B's figures from sign-off 11 on ECO 8's database (``runs/signoff_11.rst``): setup +10.8 ps at SS, from
``u_parse.cfg_address_q[1]`` into the registers unit; hold +10.1 ps at FF; worst signal slew 279.3 ps at SS; clock
slew at most 55.9 ps at TT; block power 25.58 mW; static IR drop 0.91% on VDD and 0.87% on VSS, so what is left for
the chip is revision A's. With the board's BUFx4 on the clock port, ``make tree-report`` gave a register mean of
246.7 ps, a latest register of 290.4 ps (limit 350) and a register skew of 71.6 ps at SS. The hand-off netlist read
with its SPEF gave setup +10.8 ps and hold +33.7 ps at SS in functional mode. ``make handoff`` builds revision B's
views into ``build/handoff/eco`` from the ECO's final database, which took about 3 min on 4 threads for ECO 8.
``make idle-power`` gave revision B 0.418 mW in idle against 4.062 mW on the workload (10.29%).

Open items
----------

Both revisions are signed off with the RTL of commit fce313e. ``signoff run --record`` and then ``signoff run
--release`` gave ``SIGNOFF PASS`` on revision A (route 8's database) and on revision B (ECO 8's database) in
sign-off 11 (``runs/signoff_11.rst``), run in the working checkout. The project's own checks passed on each there: the tree report with its chain order, four-state
simulation, scan shift simulation, SLVT share, idle power and clock gate check (on the bench runs, at three more
clock phases, and on the final netlist, with all 95 gate cells watched), and on revision A the floorplan check,
whose floorplan revision B keeps. ``make signoff`` from a clean checkout was not run on these databases.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Item
     - Figure (run)
     - Effect on integration
   * - Hold margin
     - +9.9 ps at FF inside the block in revision A, +10.1 ps in revision B (sign-off 11), against the plan's
       6 ps; the worst hold paths are scan inputs.
     - Flat timing at the top can read hold inside a block a few ps worse than the block alone, so the chip's flat
       analysis must cover the block's hold paths.
   * - Setup margin
     - +41.8 ps at SS in revision A (the recovery of ``core_rst_n``; +69.0 ps on register paths) and +10.8 ps
       in revision B (``u_parse.cfg_address_q[1]`` into the registers unit, which the change touches)
       in revision B (sign-off 11).
     - None at the ports; the paths are inside the block.
   * - Clock slew
     - 55.5 ps at TT at ``port_map[74]``'s clock pin in revision A against the limit of 60 ps (sign-off 11).
     - None at the ports.
   * - Keep fault class order
     - The views hold the RTL of commit fce313e, which counts a message with a wrong ``ing_tkeep`` on its first or
       second beat as malformed even where its type, eAxC or direction puts it in another class first
       (``runs/keep_class_1.rst``). The RTL at the head of main mends that and is not laid out yet.
     - ``MSG_OTHER``, ``MSG_UNKNOWN_EAXC`` and ``SEQ_GAPS`` can read low for such messages until new views are
       built; nothing else at the ports changes.
   * - SRAM layout
     - The GDS holds empty ``fakeregfile_128x64`` cells.
     - The memory's layout must be merged at the top before DRC and LVS there.
   * - Releases 1.2, 1.1 and 1.0
     - Commits 8441e0e, 49e6c6e and eeaf5f3, each signed off at its commit (sign-off 10, 8 and 9, 7). They carry
       the ingress keep fault and the old extension 6 table (interface specification, C-plane messages and
       extensions) and a die of 1.585 to 1.
     - Their views are built by ``make handoff`` at those commits. On main, ``SMC_SCAN=location`` and
       ``SMC_TREE=first`` take the repaired RTL and the new die and were not built.
