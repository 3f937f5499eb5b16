SMC integration note
====================

The SMC is hardened as one flat block, ``smc``, of 156.222 by 97.470 um in ASAP7, with eleven 128x64 two-port SRAMs
inside. A chip carries four instances, one for each 100 MHz carrier, and ORs their port activity masks into one mask
for its 32 transmit ports. This note gives what the chip needs to place, connect, clock, power, time and test the
block. The behaviour at the ports is specified in the SMC interface specification, and the structure behind it in
the SMC design plan.

Every figure below names the run that made it. This note describes the block as built on main: release 1.2's
region tree (SMC design plan, Clocks, Region tree) and chains in the tree's order (plan, Scan), with the RTL repairs
of the ingress keep fault, of its class order and of the extension 6 group sizes, on a die of 1.6 to 1. Revision A's
figures come from route 9 (the RTL of commit 5cfdba9), from sign-off 13 on its final database and from its hand-off
views. Revision B's figures come from ECO 10 on route 9's final database (the same RTL with revision B's patches),
from sign-off 13 on ECO 10's final database and from ECO 10's hand-off views. Sign-off 13 rebuilt both from a clean
checkout (runs/signoff_13.rst); its route 9 is the database of sign-off 12, so figures of revision A that name
sign-off 12 hold for it unchanged. Release 1.2 is described by this note as
it stands at commit 6d2f851, release 1.1 as at commit da46d22, and release 1.0 as at commit eeaf5f3; all three carry
the two RTL faults.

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

.. list-table:: Hand-off views of revision A (route 9, 3 min on 4 threads)
   :header-rows: 1
   :widths: 18 14 68

   * - File
     - Bytes
     - Content
   * - ``smc.gds``
     - 62,155,786
     - Layout, a copy of the final GDS. The SRAM cells ``fakeregfile_128x64`` are empty, because the kit gives the
       SRAM no layout. The memory's own layout must be merged at the top.
   * - ``smc.lef``
     - 40,048
     - Abstract. Signal pins on M4 (west and east edges) and M5 (south and north edges), supply pins on M9, and
       obstructions over the whole block on M1 to M9, so the top routes no wire across it.
   * - ``smc.v``
     - 5,093,773
     - Final netlist with scan, without fill, tap and decap cells.
   * - ``smc_pg.v``
     - 6,292,525
     - The same netlist with VDD and VSS connected on every cell (39,957 cells).
   * - ``smc_ss.lib``, ``smc_tt.lib``, ``smc_ff.lib``
     - 196,481, 196,106, 195,970
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), with the clock tree path of
       each clock port. VDD and VSS appear as inputs of no capacitance.
   * - ``smc.spef``
     - 76,792,361
     - Extracted parasitics. One file serves all three corners, because the kit's extraction rules have one
       corner.
   * - ``smc_func.sdc``, ``smc_shift.sdc``
     - 4,594, 3,695
     - The block's constraints of each mode, as sign-off reads them.
   * - ``clock_latency.txt``
     - 3,768
     - Insertion delay of each clock at each corner (see `Clocks`_).
   * - ``scan_chains.txt``
     - 939
     - Chains traced in the netlist (see `Scan`_).

Read together at SS, the netlist, the SPEF and the functional constraints give a worst setup slack of +36.7 ps
(route 9's views), which equals sign-off 12's worst over modes and corners, the recovery of ``core_rst_n`` at the
core reset synchronizer. In sign-off 12 the worst setup path from another input has +38.3 ps (``tim_strobe`` to the
enable of the builder's unit clock gate), and the worst from a register +58.3 ps (``u_parse.sec_symbol_q[1]`` to the
enable of an expander entry's clock gate). Under the shift constraints the views give +406.5 ps, and hold +8.6 ps in
both modes, as sign-off 12 does at SS. Revision B's views (``make handoff`` on ECO 10) give a functional setup slack
of +1.6 ps, +405.0 ps in shift and hold +33.2 ps in both modes, again equal to sign-off 13 at SS. Revision B's worst
setup path is the one from ``tim_strobe`` to the enable of the builder's unit clock gate, and its recovery of
``core_rst_n`` has +31.4 ps.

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
Against route 8's models, the setup of ``ing_*`` fell from 557.4 to 506.3 ps and ``mask_valid``'s clock to output
from 476.0 to 399.3 ps, while the setup of ``tim_*`` rose from 405.0 to 442.4 ps and the clock to output of
``mask_ports`` from 404.7 to 432.6 ps and of ``sts_t*`` from 424.1 to 440.7 ps. Sign-off 12's port timing passes
with them. Its worst ``tim_*`` path, from ``tim_strobe`` to the enable of the builder's unit clock gate, has +38.3 ps
at SS, and the other paths were not traced.

.. list-table:: Port budgets and model figures (route 9, hand-off views, ``flow/port_table.py``)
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
     - setup at most 506.3, hold at most 46.3
   * - ``ing_tready``
     - out
     - mac_clk
     - west, M4
     - 1,150
     - clock to output 262.5
   * - ``tim_strobe``, ``tim_frame``, ``tim_subframe``, ``tim_slot``, ``tim_symbol``
     - in
     - core_clk
     - south, M5
     - 450
     - setup at most 442.4, hold at most 103.1
   * - ``mask_valid``, ``mask_ports``, ``mask_symbol``, ``mask_slot``
     - out
     - core_clk
     - east, M4
     - 650
     - clock to output 399.3 (``mask_valid``), 432.6 (``mask_ports``), 388.5 (``mask_symbol``, ``mask_slot``)
   * - ``sts_tdata``, ``sts_tvalid``, ``sts_tlast``
     - out
     - core_clk
     - east, M4
     - 500
     - clock to output 440.7
   * - ``sts_tready``
     - in
     - core_clk
     - east, M4
     - 500
     - setup 297.9, hold 66.4
   * - ``core_rst_n``
     - in
     - async
     - south, M5
     - 625, within a maximum delay of 1,000
     - setup -153.4, no hold
   * - ``mac_rst_n``
     - in
     - async
     - west, M4
     - 625, within a maximum delay of 1,000
     - setup -92.5, no hold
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
     - setup -7.3, hold 37.7, clock to output 358.4
   * - ``scan_in[15:1]``, ``scan_out[15:1]``
     - in, out
     - core_clk
     - north, M5
     - 625
     - setup at most 26.9, hold at most 106.6, clock to output 651.6

``core_clk`` and ``core_rst_n`` enter in the middle of the south edge (x = 72.3 and 73.2 um), and ``mac_clk`` and
``mac_rst_n`` on the west edge (y = 83.9 and 81.8 um in the abstract). ``mask_slot[5:1]`` and
``sts_tdata[55:49]`` are constant 0. In the shift mode every port has a budget of 3,000 ps of the tester's 10 ns
period.

Clocks
------

``core_clk`` (800 MHz) and ``mac_clk`` (390.625 MHz) are asynchronous to each other, and the block needs no phase
relation between them. Each has its own tree inside the block. The core tree is the region tree of the SMC design
plan, in which every core register clock pin passes the same levels below the root buffer, apart from the delay
buffers that the route repair puts in front of early leaves (see `Clock gating`_).
The table gives the insertion delay from the clock port, with the port driven ideally, extracted wires and no
derate. The earliest sink of ``core_clk`` is an SRAM clock pin, which the tree clocks ahead of the registers to
cover the SRAM's hold. The register mean is the reference of every port budget, and the top should balance the
registers that exchange data with the block to it.

.. list-table:: Insertion delay at the block's clock ports in ps (route 9, hand-off views)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest sink
     - Register mean
     - Latest sink
     - Port capacitance (fF)
   * - core_clk
     - SS
     - 153.4
     - 222.9
     - 283.0
     - 10.3
   * - core_clk
     - TT
     - 118.4
     - 174.8
     - 237.1
     - 10.5
   * - core_clk
     - FF
     - 99.4
     - 149.6
     - 215.8
     - 10.8
   * - mac_clk
     - SS
     - 128.5
     - 139.9
     - 153.3
     - 4.0
   * - mac_clk
     - TT
     - 98.3
     - 105.5
     - 116.6
     - 4.2
   * - mac_clk
     - FF
     - 81.6
     - 86.7
     - 96.6
     - 4.5

The port capacitance is the port net's wire and the input of the root buffer, a BUFx16f of 2.3 fF at SS. On route
9, ``core_clk``'s port net runs 54 um from the south pin to the root buffer at the centre of the band and has 8.0 fF
of wire, and ``mac_clk``'s runs 11 um to the root buffer beside the port and has 1.7 fF (route 9's DEF and SPEF),
against 281 um over M2 to M6 and 8.5 fF at SS in release 1.0's tree. Against route 8, the port capacitance of
``core_clk`` fell from 10.5 to 10.3 fF at SS and that of ``mac_clk`` rose from 3.1 to 4.0 fF. The port nets are
routed by the flow each time, and what changed their extraction was not traced.

The top's own driver adds its delay to these figures. With the board's BUFx4 on the port, as the block's
constraints have it, ``make tree-report`` on route 9 gave a register mean of 247.3 ps and a latest register of
296.3 ps at SS (limit 350), and 158.6 and 216.1 ps at FF, with a register skew of 66.0 ps at SS and 76.0 ps at FF
(limit 80). The latest register at every corner is ``port_map[193]``, one of the ``port_map`` flops behind the
registers unit's configuration gate. Route 9's repair met the skew limit by delaying early leaves towards them
and made them no earlier (``runs/route_9.rst``). The worst clock slew at TT is 48.7 ps, at
``u_parse.cfg_data_q[6]``'s clock pin, against the limit of 60 (sign-off 12).

The models carry the earliest and latest sink as the minimum and maximum clock tree path of each clock port. Note
that OpenROAD's ``clock_tree_synthesis -insertion_delay`` balances on the mean of the rising and falling maximum,
292.8 ps for ``core_clk`` at SS in route 9's model, which lies 69.9 ps above the register mean. A top that balances
on the register mean must set that target itself.

Clock gating
~~~~~~~~~~~~

The block gates its own clocks. Each core unit (parser, expander, merge issue, each of the five lanes, builder and
registers) has one region gate beside the root buffer, which is the unit's clock gate. The unit's finer gates, and
a lane's SRAM port gates, are clocked by its output, as the SMC interface specification describes under Power,
Clock gates. Leaves are clustered by load and reach, with no dummy loads, and the branches are balanced by delay
below their region gates. After routing, the route repair puts BUFx2 delay buffers in front of leaves whose
registers are clocked early against the latest, 224 of them in front of 149 leaves on route 9
(``runs/route_9.rst``). The FIFO's read side and the core reset synchronizer stay on the ungated trunk, and the
MAC tree has no region gate.

In idle (strobes running, no sections) the parser, expander and register regions stop, and the builder, merge
issue and lane regions run only in the cycles after a strobe that the specification lists. The core clock then
runs from the port through the root buffer to the cells beside it, and on to the FIFO's read side and the reset
synchronizer. ``scan_en`` is the test enable of every gate (see `Scan`_), so all gates are open in shift, and every
gate is open while its domain is in reset.

Nothing at the ports changes. The block has no gate enable or clock control pin, and the pins, budgets and reset
and configuration sequence are those of release 1.0.

``make idle-power`` in sign-off 12 gave route 9 a standard-cell power of 0.438 mW in idle against 3.994 mW on the
workload (10.96%, limit 15%), where route 8 gave 0.416 and 4.021 mW (sign-off 11), release 1.2's route 7 0.408 and
3.935 mW, release 1.1's route 6 0.410 and 3.947 mW and release 1.0's tree 0.675 and 4.864 mW (13.87%, route 5). With
chains in the tree's order, few hold-repair cells sit on scan inputs, where they would toggle with their flops'
outputs in functional mode: all 645 hold cells of route 9, 74 of them on scan inputs, take 9.1 uW of the workload's
power, against 34.5 uW for release 1.1's 6,192 (``make scan-hold``).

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

.. list-table:: Scan chains (route 9, ``scan_chains.txt`` traced in the hand-off netlist)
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
route 9 it lists 238 crossings within a gated branch, 63 within a region and 11 between regions, the latest capture
clock arriving 28.4, 16.4 and 12.6 ps after its launch clock at SS. No lock-up latch is used: every chain stays within
one clock, and every crossing met hold with the flow's own repair. That order took the hold-repair cells on scan
inputs from 5,609 (release 1.1, chains by location) to 68 on route 7, 64 on route 8 and 74 on route 9 (``make
scan-hold``).

``scan_en`` is distributed as a buffer tree of its own, built before the clock tree and held from later repair: from
the port through three BUFx6f repeaters to 4, then 17, then 287 leaf buffers (BUFx4 and BUFx6f, RVT) on route 9,
each leaf driving the SE pins of at most 36 fF within 15 um, and the clock gates' SE pins on the nearest leaf. Its
worst slew on route 9 is 147.8 ps at SS, 124.0 ps at TT and 116.7 ps at FF, at the input of a leaf buffer (``make
scan-hold``), against release 1.1's 295.8 ps at FF. The shift mode times it from its input delay: in sign-off 12 the
paths from the port to the SE pins have +6,151 ps of setup at SS and +90.7 ps of hold at FF.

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

Sign-off 12 judged the block's own static IR drop with the chip's bump sites as sources: 16 um pads on a 50 um pitch
for each rail, VSS half a pitch off VDD in both directions, each fed as points on the M9 straps under the pad. At a
block power of 25.54 mW on route 9 (TT, with 1.2 mW added for each SRAM) it gave:

.. list-table:: Static IR drop and what is left for the chip (sign-off 12, route 9, 0.70 V)
   :header-rows: 1

   * - Rail
     - Block's own drop
     - Limit
     - Left for the chip
   * - VDD
     - 0.91% (6.35 mV)
     - 2%
     - 1.09% (7.65 mV)
   * - VSS
     - 0.86% (6.05 mV)
     - 2%
     - 1.14% (7.95 mV)

The drops of the levels add, so the chip's package, bumps and grid down to the block's M9 straps must stay within
what is left. Bumps that do not sit over the straps as assumed change the block's own drop, which must then be
judged again. Four instances draw about 102 mW at full load (sign-off 12).

Estimates
---------

The SRAM has a typical Liberty only, which every corner takes. These figures rest on it and are estimates:

* setup and hold of every path that starts or ends at an SRAM, including the merge loop, at SS and FF, and so the
  model arcs of ``ing_tdata``, which writes the FIFO's SRAM through hold buffers alone;
* the SRAM clock pins' load on the tree, and so the earliest sink of ``core_clk`` at SS and FF;
* the block's power (25.54 mW), the IR drop figures above and the power of four instances;
* idle power against the workload, 10.96% for revision A and 10.91% for revision B (``make idle-power`` on route 9
  and on ECO 10 in sign-off 13).

Revisions A and B
-----------------

Revision A is the base described above. Revision B adds the merge of late sections and is described in the
revision B section of the SMC interface specification. At the ports the two revisions have the same pins, budgets
and reset and configuration sequence. What differs:

* register 0x004E reads ``LATE_ROWS_DROPPED`` (16 bits, saturating) in revision B and 0 in revision A, and late
  sections of the slot last handed off merge their rows from the compile point plus two;
* the scan chains: revision B adds 25 registers to chains 3, 4, 5, 7, 9, 10 and 13, which then hold 356, 357, 357,
  356, 358, 368 and 358 flops (traced in ECO 10's hand-off netlist), so the longest holds 368 against 355 in revision
  A (route 9), and chains 3, 7, 9, 10 and 13 no longer invert. Chain ports and clocks are unchanged. ``make
  tree-report`` on ECO 10 finds every chain entering each of its leaves once, so the chains keep revision A's order
  by the clock tree;
* the cells: 293 added and 2 resized, which is 295 against the limit of 300, with 59 removed and none moved (``make
  eco``'s count, ECO 10, ``runs/eco_9.rst`` and ``runs/eco_10.rst``). The added cells are 213 gates and 25 registers of the change, 6 leaf
  clock buffers for added flops, 37 hold buffers and 12 wire and slew buffers. The change's gates are copied from
  revision B synthesized for area and then mapped again for area as one block, which took them from 284 to 213
  with a SAT proof that the two are equal. The resized cells are ``place4096``, a BUFx2 of the base that the ECO's
  last setup round swapped from LVT to SLVT in place, keeping its site and pins, and ``u_expand.row_set_q``, a flop
  of the base that the last hold round took from SDFHx1 to SDFHx2 at the same origin for the slew of its net, as it
  took two of the change's flops (``u_regs.late_rows_dropped_q[5]`` and ``[10]``);
* the clock tree: six added leaf buffers, which carry added flops only, and no leaf net is split
  (``runs/eco_9.rst``). ``clkbuf_eco_sink_5`` carries 11 of the drop counter's 16 flops and is fed from
  ``clknet_balance_regs``. ``clkbuf_eco_sink_0`` to ``clkbuf_eco_sink_4`` carry one flop each and are fed from the
  expander's ``decode_clk`` and ``row_clk`` and from three of the delay nets that route 9's repair put in front of
  early leaves (the ECO's rehang round). The ECO's clock slew round left no register clock pin above 52.0 ps at TT.
  The insertion delays are in the table below;
* the models: ECO 10's differ from route 9's by at most 34.9 ps in any figure of the port table, in the setup of
  ``tim_*`` (477.3 against 442.4 ps; ``flow/port_table.py``), and why it rose was not traced. The model's setup is
  taken at the clock port and the 450 ps budget from the register mean, so the two do not compare directly (see
  `Ports`_). Sign-off 13's port timing of revision B passes, with its worst ``tim_*`` path, from ``tim_strobe`` to
  the enable of the builder's unit clock gate, at +1.6 ps at SS. Revision B's budgets are those of revision A.

.. list-table:: Revision B's insertion delays, in ps (``clock_latency.txt`` of its hand-off views, ECO 10)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest sink
     - Register mean
     - Latest sink
   * - core_clk
     - SS
     - 153.7
     - 224.7
     - 284.8
   * - mac_clk
     - SS
     - 128.4
     - 139.5
     - 152.3
   * - core_clk
     - TT
     - 118.4
     - 176.2
     - 238.7
   * - mac_clk
     - TT
     - 98.3
     - 105.2
     - 115.9
   * - core_clk
     - FF
     - 99.5
     - 150.8
     - 217.3
   * - mac_clk
     - FF
     - 81.5
     - 86.5
     - 96.1

.. list-table:: Revision B's figures on ECO 10's final database
   :header-rows: 1
   :widths: 28 50 22

   * - Figure
     - Revision B
     - Run
   * - Setup at SS, functional
     - +1.6 ps, ``tim_strobe`` to the enable of the builder's unit clock gate; recovery of ``core_rst_n`` +31.4 ps
     - sign-off 13
   * - Setup at SS, shift
     - +405.0 ps
     - sign-off 13
   * - Hold at FF, both modes
     - +10.1 ps, ``g_lane[1].u_lane.writeback_q[8]`` to the scan input of ``g_lane[1].u_lane.conflict_q[55]``
     - sign-off 13
   * - Signal slew
     - 276.0 ps at SS (``_55997_/B``), 219.6 ps at TT and 221.2 ps at FF, within the plan's 288 ps
     - sign-off 13
   * - Clock slew at TT
     - 52.0 ps at ``u_parse.cfg_data_q[6]``'s clock pin (limit 60)
     - sign-off 13
   * - Block power at TT
     - 25.56 mW, with 1.2 mW added for each SRAM
     - sign-off 13
   * - Static IR drop, VDD / VSS
     - 0.91% / 0.86%, which leaves 1.09% and 1.14% for the chip
     - sign-off 13
   * - Register clock at SS, board's BUFx4 on the port
     - mean 249.4 ps, latest 298.4 ps (limit 350), skew 68.1 ps (limit 80)
     - ``make tree-report``
   * - Register clock at FF
     - mean 159.9 ps, latest 217.7 ps, skew 78.2 ps
     - ``make tree-report``
   * - Idle power
     - 0.440 mW in idle against 4.030 mW on the workload, 10.91% (limit 15%)
     - ``make idle-power``
   * - SLVT share
     - 5,083 of 40,180 standard cells, 12.7% (limit 28%)
     - ``make slvt-check``
   * - Hold-repair cells
     - 682, of which 88 on scan inputs
     - ``make scan-hold``
   * - Scan enable slew, SS / TT / FF
     - 165.9 / 126.3 / 110.5 ps, at the SE pin of the added ``u_regs.late_rows_dropped_q[14]``
     - ``make scan-hold``

On ECO 10 the chains cross 244 times within a gated branch, 63 times within a region and 11 times between regions,
the latest capture clock arriving 29.4, 30.2 and 13.0 ps after its launch clock at SS (``make tree-report``). The
hand-off netlist read with its SPEF has a clock at all 5,653 register clock pins in both modes. ``make handoff``
builds revision B's views into ``build/handoff/eco`` from the ECO's final database, which took about 3 min on 4
threads for ECO 9 and ECO 10.

Open items
----------

Revision A is signed off with the RTL of commit 5cfdba9, and revision B with the same RTL and revision B's patches.
``make signoff SIGNOFF_ARGS=--record``, run in a clean checkout brought to commit 4a9d071 (sign-off 13,
``runs/signoff_13.rst``), rebuilt route 9 to the same database as the working checkout's and ECO 10 from the cone
step, and gave ``SIGNOFF PASS smc-base`` and ``SIGNOFF PASS smc-eco``; ``signoff run --release`` on the same
databases at commit 93ea9dc gave both again (30 passed each). The project's own checks passed on both there:
the floorplan check (revision A), the tree report with its chain order, four-state simulation, scan shift
simulation, SLVT share (12.7% on each), idle power and the clock gate check (on the bench runs, at three more clock
phases and on the final netlist, with all 95 gate cells watched). Revision B's clock gate check with its own patched
bench (commit fe698f2) passed on the same database in the working checkout. Route 9 was signed off before in sign-off
12 (``SIGNOFF PASS smc-base`` with ``--record`` at commit 748c8cc and ``--release`` at commit d20f7c5).

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Item
     - Figure (run)
     - Effect on integration
   * - Hold margin
     - +6.8 ps at FF inside the block in revision A and +10.1 ps in revision B (sign-off 13), against the plan's
       6 ps; the worst hold paths are scan inputs.
     - Flat timing at the top can read hold inside a block a few ps worse than the block alone, so the chip's flat
       analysis must cover the block's hold paths.
   * - Setup margin
     - +36.7 ps at SS in revision A (the recovery of ``core_rst_n``; +38.3 ps from ``tim_strobe`` to the builder's
       unit clock gate, +58.3 ps on register paths) and +1.6 ps in revision B (``tim_strobe`` to the same gate's
       enable; +31.4 ps on the recovery of ``core_rst_n``), both in sign-off 13.
     - The worst paths of both revisions start at the ports ``core_rst_n`` and ``tim_strobe``, and their margins
       hold only while the top meets those inputs' budgets. Revision B's ``tim_strobe`` path has 1.6 ps to spare
       at SS, so the top must meet the 450 ps budget of ``tim_*`` in full.
   * - Clock slew
     - 48.7 ps at TT at ``u_parse.cfg_data_q[6]``'s clock pin in revision A against the limit of 60 ps (sign-off
       12).
     - None at the ports.
   * - Signal slew
     - 276.0 ps at SS in revision B and 268.9 ps in revision A, within the plan's 288 ps and Liberty's 320 ps
       (sign-off 13).
     - None at the ports.
   * - SRAM layout
     - The GDS holds empty ``fakeregfile_128x64`` cells.
     - The memory's layout must be merged at the top before DRC and LVS there.
   * - Releases 1.2, 1.1 and 1.0
     - Commits 8441e0e, 49e6c6e and eeaf5f3, each signed off at its commit (sign-off 10, 8 and 9, 7). They carry
       the ingress keep fault and the old extension 6 table (interface specification, C-plane messages and
       extensions) and a die of 1.585 to 1.
     - Their views are built by ``make handoff`` at those commits. On main, ``SMC_SCAN=location`` and
       ``SMC_TREE=first`` take the repaired RTL and the new die and were not built.
