SMC integration note
====================

The SMC is hardened as one flat block, ``smc``, of 155.358 by 98.010 um in ASAP7, with eleven 128x64 two-port SRAMs
inside. A chip carries four instances, one for each 100 MHz carrier, and ORs their port activity masks into one mask
for its 32 transmit ports. This note gives what the chip needs to place, connect, clock, power, time and test the
block. The behaviour at the ports is specified in the SMC interface specification, and the structure behind it in
the SMC design plan.

Every figure below names the run that made it. This note describes release 1.2, whose core clock runs through the
region tree of the SMC design plan (Clocks, Region tree) and whose scan chains follow that tree (plan, Scan).
Revision A's figures come from route 7, revision B's from ECO 7 on route 7's final database, and both from
sign-off 10 on those databases and from their hand-off views. Release 1.1, with chains by location, is described
by this note as it stands at commit da46d22, and release 1.0, with the tree builder's clock tree, as it stands at
commit eeaf5f3.

Views
-----

``make handoff`` writes the views of revision A from the final database into ``build/handoff/base``, and those of
revision B into ``build/handoff/eco`` once the ECO's final database exists. Each timing model is written in an
OpenROAD session of its own, from the functional constraints without the board's driving cell, since
``write_timing_model`` would otherwise count that cell into every arc. The target then reads every view back: the
abstract and the three models against the database's ports, the GDS against the abstract's outline, the netlist
with the SPEF under the constraints of each mode, and the netlist with supplies for a connection of every cell.
The netlist read-back fails unless a clock reaches every register clock pin, and it reads the kit's slow
sequential Liberty with one arc condition of the clock gate cells dropped, for the reason given under `Timing the
netlist in shift mode`_ (hand-off read-back 1, ``runs/handoff_1.rst``).

.. list-table:: Hand-off views of revision A (route 7, 6 min on 4 threads)
   :header-rows: 1
   :widths: 18 14 68

   * - File
     - Bytes
     - Content
   * - ``smc.gds``
     - 60,979,642
     - Layout, a copy of the final GDS. The SRAM cells ``fakeregfile_128x64`` are empty, because the kit gives the
       SRAM no layout. The memory's own layout must be merged at the top.
   * - ``smc.lef``
     - 40,039
     - Abstract. Signal pins on M4 (west and east edges) and M5 (south and north edges), supply pins on M9, and
       obstructions over the whole block on M1 to M9, so the top routes no wire across it.
   * - ``smc.v``
     - 4,919,947
     - Final netlist with scan, without fill, tap and decap cells.
   * - ``smc_pg.v``
     - 6,074,419
     - The same netlist with VDD and VSS connected on every cell (38,481 cells).
   * - ``smc_ss.lib``, ``smc_tt.lib``, ``smc_ff.lib``
     - 196,337, 196,076, 195,957
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), with the clock tree path of
       each clock port. VDD and VSS appear as inputs of no capacitance.
   * - ``smc.spef``
     - 76,056,460
     - Extracted parasitics. One file serves all three corners, because the kit's extraction rules have one
       corner.
   * - ``smc_func.sdc``, ``smc_shift.sdc``
     - 4,594, 3,641
     - The block's constraints of each mode, as sign-off reads them.
   * - ``clock_latency.txt``
     - 3,847
     - Insertion delay of each clock at each corner (see `Clocks`_).
   * - ``scan_chains.txt``
     - 939
     - Chains traced in the netlist (see `Scan`_).

Read together at SS, the netlist, the SPEF and the functional constraints give a worst setup slack of +13.6 ps
(route 7's views), which equals sign-off 10's worst over modes and corners, on the expander's path from
``u_expand.decode_end_q[0][41]`` to ``u_expand.row_bits_q[259]``. Under the shift constraints they give
+371.5 ps, and hold +33.9 ps in both modes, as sign-off 10 does at SS; revision B's views give +14.7 ps, +368.6 ps
and +32.9 ps (``make handoff``, sign-off 10).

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
Against release 1.1, ``mask_ports``' clock to output rose from 370.7 to 420.9 ps and ``scan_out[15:1]``'s from
539.2 to 604.0 ps, both within their budgets. The chains' new order changes which scan input each port register's
output also drives: ``mask_ports[0]``'s register (the slowest bit, 420.9 against 350.9 ps) drives the scan input of
``u_build.restart_symbol_q[1]`` about 60 um away on route 7, where on route 6 a hold buffer beside it took that
load (read from the two final databases). ``scan_out[15:1]``'s rise was not traced.

.. list-table:: Port budgets and model figures (route 7, hand-off views, ``flow/port_table.py``)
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
     - setup at most 443.4, hold at most 51.7
   * - ``ing_tready``
     - out
     - mac_clk
     - west, M4
     - 1,150
     - clock to output 297.2
   * - ``tim_strobe``, ``tim_frame``, ``tim_subframe``, ``tim_slot``, ``tim_symbol``
     - in
     - core_clk
     - south, M5
     - 450
     - setup at most 331.6, hold at most 62.2
   * - ``mask_valid``, ``mask_ports``, ``mask_symbol``, ``mask_slot``
     - out
     - core_clk
     - east, M4
     - 650
     - clock to output 385.5 (``mask_valid``), 420.9 (``mask_ports``)
   * - ``sts_tdata``, ``sts_tvalid``, ``sts_tlast``
     - out
     - core_clk
     - east, M4
     - 500
     - clock to output 419.9
   * - ``sts_tready``
     - in
     - core_clk
     - east, M4
     - 500
     - setup 286.4, hold 59.1
   * - ``core_rst_n``
     - in
     - async
     - south, M5
     - 625, within a maximum delay of 1,000
     - setup -152.3, no hold
   * - ``mac_rst_n``
     - in
     - async
     - west, M4
     - 625, within a maximum delay of 1,000
     - setup -110.6, no hold
   * - ``scan_en``
     - in
     - core_clk
     - north, M5
     - 625
     - held at 0 in the functional mode
   * - ``scan_in[0]``, ``scan_out[0]``
     - in, out
     - mac_clk
     - north, M5
     - 625
     - setup 32.1, hold 2.6, clock to output 282.0
   * - ``scan_in[15:1]``, ``scan_out[15:1]``
     - in, out
     - core_clk
     - north, M5
     - 625
     - setup at most 0.4, hold at most 80.0, clock to output 604.0

``core_clk`` and ``core_rst_n`` enter in the middle of the south edge (x = 71.9 and 72.9 um), and ``mac_clk`` and
``mac_rst_n`` on the west edge (y = 83.1 and 78.9 um in the abstract). ``mask_slot[5:1]`` and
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

.. list-table:: Insertion delay at the block's clock ports in ps (route 7, hand-off views)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest sink
     - Register mean
     - Latest sink
     - Port capacitance (fF)
   * - core_clk
     - SS
     - 146.1
     - 191.8
     - 229.6
     - 9.5
   * - core_clk
     - TT
     - 112.1
     - 149.1
     - 186.2
     - 9.7
   * - core_clk
     - FF
     - 93.5
     - 126.6
     - 164.0
     - 10.0
   * - mac_clk
     - SS
     - 132.2
     - 148.1
     - 161.1
     - 3.1
   * - mac_clk
     - TT
     - 100.2
     - 111.6
     - 121.4
     - 3.3
   * - mac_clk
     - FF
     - 82.2
     - 91.4
     - 100.4
     - 3.6

The port capacitance is mostly the port net's wire. ``mac_clk``'s port net runs 95 um to the root buffer beside the
port, against 281 um over M2 to M6 in release 1.0's tree, where it was 8.5 fF at SS. ``core_clk``'s is 9.5 fF at SS
on route 7 against 8.9 fF on release 1.1's route 6 and 9.9 fF on revision B; the port nets are routed by the flow
each time, and which wires beside them change their extraction was not traced.

The top's own driver adds its delay to these figures. With the board's BUFx4 on the port, as the block's
constraints have it, ``make tree-report`` in sign-off 10 gave for route 7 a register mean of 215.1 ps and a latest
register of 246.4 ps at SS (limit 350), and 135.3 and 168.4 ps at FF, with a register skew of 59.2 ps at SS
(limit 80).

The models carry the earliest and latest sink as the minimum and maximum clock tree path of each clock port. Note
that OpenROAD's ``clock_tree_synthesis -insertion_delay`` balances on the mean of the rising and falling maximum,
237.1 ps for ``core_clk`` at SS in route 7's model, which lies 45.3 ps above the register mean. A top that balances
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

``make idle-power`` in sign-off 10 gave route 7 a standard-cell power of 0.408 mW in idle against 3.935 mW on the
workload (10.38%, limit 15%), where release 1.1's route 6 gave 0.410 and 3.947 mW and release 1.0's tree 0.675 and
4.864 mW (13.87%, route 5). Release 1.2's hold-repair cells on scan inputs, 68 against 5,609, no longer toggle with
their flops' outputs in functional mode: all 664 hold cells of route 7 take 11.5 uW of the workload's power, against
34.5 uW for release 1.1's 6,192 (``make scan-hold``).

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

.. list-table:: Scan chains (route 7, ``scan_chains.txt`` traced in the hand-off netlist)
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Output
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - mac_clk
     - 298
     - true
   * - 1 to 14
     - ``scan_in[k]``, ``scan_out[k]``
     - core_clk
     - 355 each
     - inverted
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - core_clk
     - 353
     - inverted

Release 1.2 orders the chains from the built clock tree (SMC design plan, Scan): the flops of one leaf buffer stand
together, the leaves of one gated branch together, and the branches of a region together; the regions follow from
west to east. A chain therefore crosses from one leaf to another only where the two clocks share most of their
path. ``make tree-report`` traces each chain from its port and checks that it enters each of its leaves once; on
route 7 it lists 232 crossings within a gated branch, 63 within a region and 11 between regions, the latest capture
clock arriving 14.3, 10.2 and 7.0 ps after its launch clock at SS. No lock-up latch is used: every chain stays within
one clock, and every crossing met hold with the flow's own repair. That order took the hold-repair cells on scan
inputs from 5,609 (release 1.1, chains by location) to 68 (``make scan-hold``, runs/scan_2.rst).

``scan_en`` is distributed as a buffer tree of its own, built before the clock tree and held from later repair: from
the port through three BUFx6f repeaters to 4, then 17, then 295 leaf buffers (BUFx4 and BUFx6f, RVT), each leaf
driving the SE pins of at most 36 fF within 15 um, and the clock gates' SE pins on the nearest leaf. Its worst slew
on route 7 is 170.6 ps at SS, 132.5 ps at TT and 117.0 ps at FF (``make scan-hold``), against release 1.1's 295.8 ps
at FF. The shift mode times it from its input delay.

In shift, the tester holds ``scan_en`` high and both resets high (released), and clocks ``core_clk`` and
``mac_clk`` at 100 MHz. The shift mode's constraints time the chains at that clock, and ``scan_en`` from its input
delay of 0 to 3 ns through the scan enable tree to every SE pin and clock gate test enable, so the capture paths
are timed at the shift clock as well. Capture cycles at speed, with ``scan_en`` low, fall under the functional
mode. The chains hold at most 355 flops against the limit of 600, which leaves room for the
flops of revision B. The chip may concatenate the chains of its four instances or bring them out separately
(64 chains).

Power
-----

VDD and VSS enter on M9 only. Each has 14 straps 1.6 um wide that run the full height of the block (y = 1.071 to
96.939 um), on a 10.8 um pitch. The left edges of the VSS straps lie at x = 2.28 + 10.8k um and those of the VDD
straps at x = 4.68 + 10.8k um, for k = 0 to 13. The top connects its bumps or its M9 grid to these straps and draws
no other supply pin.

Sign-off 10 judged the block's own static IR drop with the chip's bump sites as sources: 16 um pads on a 50 um pitch
for each rail, VSS half a pitch off VDD in both directions, each fed as points on the M9 straps under the pad. At a
block power of 25.53 mW on route 7 (TT, with 1.2 mW added for each SRAM) it gave:

.. list-table:: Static IR drop and what is left for the chip (sign-off 10, route 7, 0.70 V)
   :header-rows: 1

   * - Rail
     - Block's own drop
     - Limit
     - Left for the chip
   * - VDD
     - 0.96% (6.69 mV)
     - 2%
     - 1.04% (7.31 mV)
   * - VSS
     - 0.95% (6.62 mV)
     - 2%
     - 1.05% (7.38 mV)

The drops of the levels add, so the chip's package, bumps and grid down to the block's M9 straps must stay within
what is left. Bumps that do not sit over the straps as assumed change the block's own drop, which must then be
judged again. Four instances draw about 102 mW at full load (sign-off 10).

Estimates
---------

The SRAM has a typical Liberty only, which every corner takes. These figures rest on it and are estimates:

* setup and hold of every path that starts or ends at an SRAM, including the merge loop, at SS and FF, and so the
  model arcs of ``ing_tdata``, which writes the FIFO's SRAM through hold buffers alone;
* the SRAM clock pins' load on the tree, and so the earliest sink of ``core_clk`` at SS and FF;
* the block's power (25.53 mW), the IR drop figures above and the power of four instances;
* idle power against the workload, 10.38% for revision A and 10.34% for revision B (``make idle-power`` in
  sign-off 10).

Revisions A and B
-----------------

Revision A is the base described above. Revision B adds the merge of late sections and is described in the
revision B section of the SMC interface specification. At the ports the two revisions have the same pins, budgets
and reset and configuration sequence. What differs:

* register 0x004E reads ``LATE_ROWS_DROPPED`` (16 bits, saturating) in revision B and 0 in revision A, and late
  sections of the slot last handed off merge their rows from the compile point plus two;
* the scan chains: revision B adds 25 registers to chains 3, 5, 6, 7 and 12, which then hold 358, 357, 356, 358
  and 371 flops (traced in ECO 7's hand-off netlist), so the longest holds 371 against 355 in revision A, and chains
  3, 6 and 7 no longer invert; chain ports and clocks are unchanged. Each added register stands in its chain beside
  a register of its own leaf, so the chains keep revision A's order by the clock tree;
* the cells: 297 added against the limit of 300 (256 gates and 25 registers of the change, the leaf clock buffer of
  the drop counter's flops, one leaf clock buffer that splits a leaf, 6 hold buffers, and 6 wire and 2 slew buffers
  of the repair), 35 removed, none of the base's cells moved or resized (``make eco``'s count, ECO 7,
  ``runs/eco_7.rst``);
* the clock tree: two added leaf buffers. ``clkbuf_eco_sink_0`` carries the drop counter's 15 far flops, fed like
  the leaf buffers beside it from the balance buffer below the registers unit's region gate;
  ``clkbuf_leaf_eco_split_0`` takes 16 of the 32 writeback flops of lane 0's leaf ``clkbuf_leaf_lane0_3``, fed from
  the same gate, because the ECO's route had rerouted that leaf net and its far pins' clock slew had risen to
  62.7 ps at TT (26.8 and 21.6 ps on the two nets after the split). The insertion delays move by at most 1.6 ps
  (table below). ECO 7's models differ from route 7's by at most 5.3 ps in any figure of the port table
  (``sts_tready`` setup, 281.1 against 286.4 ps; ``flow/port_table.py``), and revision B's budgets are those of
  revision A.

.. list-table:: Revision B's insertion delays, in ps (``clock_latency.txt`` of its hand-off views, ECO 7)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest sink
     - Register mean
     - Latest sink
   * - core_clk
     - SS
     - 147.3
     - 193.4
     - 228.5
   * - mac_clk
     - SS
     - 132.4
     - 147.8
     - 161.0
   * - core_clk
     - TT
     - 113.0
     - 150.3
     - 184.9
   * - mac_clk
     - TT
     - 100.3
     - 111.4
     - 121.3
   * - core_clk
     - FF
     - 94.3
     - 127.7
     - 162.6
   * - mac_clk
     - FF
     - 82.2
     - 91.3
     - 100.5

Revision B's figures from sign-off 10 on ECO 7's database (``runs/signoff_10.rst``): setup +14.7 ps at SS on the
same expander path as revision A; hold +10.1 ps at FF; worst signal slew 274.4 ps at SS; clock slew at most 45.4 ps
at TT; block power 25.55 mW; static IR drop 0.96% on VDD and 0.95% on VSS, so what is left for the chip is revision
A's. With the board's BUFx4 on the clock port, ``make tree-report`` gave a register mean of 217.2 ps, a latest
register of 245.8 ps (limit 350) and a register skew of 54.3 ps at SS. The hand-off netlist read with its SPEF gave
setup +14.7 ps and hold +32.9 ps at SS in functional mode. ``make handoff`` builds revision B's views into
``build/handoff/eco`` from the ECO's final database, which took about 6 min on 4 threads for ECO 7. ``make
idle-power`` gave revision B 0.410 mW in idle against 3.969 mW on the workload (10.34%).

Open items
----------

Both revisions of release 1.2 are signed off. ``signoff run --record`` and then ``signoff run --release`` gave
``SIGNOFF PASS`` on revision A (route 7's database) and on revision B (ECO 7's database) in sign-off 10
(``runs/signoff_10.rst``), run in the working checkout at commit 8441e0e. The project's own checks passed on each
there: the tree report with its chain order, four-state simulation, scan shift simulation, SLVT share, idle power
and clock gate check (on the bench runs and on the final netlist, with all 95 gate cells watched), and on revision A
the floorplan check, whose floorplan revision B keeps.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Item
     - Figure (run)
     - Effect on integration
   * - Hold margin
     - +10.2 ps at FF inside the block in revision A, +10.1 ps in revision B (sign-off 10), against the plan's 6 ps.
       Release 1.2 repairs scan inputs to their own 10 ps margin; the worst hold path of revision B is a scan input
       in the registers unit (``u_regs.queue_q[0][93]``).
     - Flat timing at the top can read hold inside a block a few ps worse than the block alone, so the chip's flat
       analysis must cover the block's hold paths.
   * - Setup margin
     - +13.6 ps at SS in revision A and +14.7 ps in revision B, on the expander's row path (sign-off 10), against
       +52.6 and +66.3 ps in release 1.1, with the same placement: route 7's global route estimate left that path
       unsized (``runs/scan_2.rst``).
     - None at the ports; the path is inside the block.
   * - SRAM layout
     - The GDS holds empty ``fakeregfile_128x64`` cells.
     - The memory's layout must be merged at the top before DRC and LVS there.
   * - Release 1.1
     - Commit 49e6c6e, signed off in sign-off 8; ``make signoff`` from a clean checkout of it rebuilt both revisions
       to the same databases (SHA-1) and signed both off (sign-off 9). Its scan enable left 1 ps of slew margin on
       one pin of revision B (319.0 ps at FF), which release 1.2's tree removes (274.4 ps at SS is revision B's
       worst).
     - Its views are built by ``make handoff`` at that commit, or on main with ``SMC_SCAN=location`` into
       ``build/handoff-location``; this note describes it as it stands at commit da46d22.
   * - Release 1.0
     - Commit eeaf5f3: ``make signoff`` from its clean checkout rebuilt and signed off both revisions, every own
       check passing (sign-off 7). It stays buildable at that commit, and on main with ``SMC_TREE=first``, where
       the limits now hold a power goal that its tree misses (2.976 mW against 2.68 mW, clock power 1).
     - Its views are built by ``make handoff`` at that commit, or with ``SMC_TREE=first`` into
       ``build/handoff-first``.
