SMC integration note
====================

The SMC is hardened as one flat block, ``smc``, of 155.358 by 98.010 um in ASAP7, with eleven 128x64 two-port SRAMs
inside. A chip carries four instances, one for each 100 MHz carrier, and ORs their port activity masks into one mask
for its 32 transmit ports. This note gives what the chip needs to place, connect, clock, power, time and test the
block. The behaviour at the ports is specified in the SMC interface specification, and the structure behind it in
the SMC design plan.

Every figure below names the run that made it. They come from route 4, from sign-off 4 on route 4's final database,
and from the hand-off views of that database. Route 5 rebuilt that database from an empty build folder and repeated
it exactly, and sign-off 5 on it passed, so the figures stand for revision A as signed off.

Views
-----

``make handoff`` writes the views of revision A from the final database into ``build/handoff/base``, and those of
revision B into ``build/handoff/eco`` once the ECO's final database exists. Each timing model is written in an
OpenROAD session of its own, from the functional constraints without the board's driving cell, since
``write_timing_model`` would otherwise count that cell into every arc. The target then reads every view back: the
abstract and the three models against the database's ports, the GDS against the abstract's outline, the netlist
with the SPEF under the constraints of each mode, and the netlist with supplies for a connection of every cell.

.. list-table:: Hand-off views (route 4, 3 min 20 s on 4 threads)
   :header-rows: 1
   :widths: 18 14 68

   * - File
     - Bytes
     - Content
   * - ``smc.gds``
     - 65,891,930
     - Layout, a copy of the final GDS. The SRAM cells ``fakeregfile_128x64`` are empty, because the kit gives the
       SRAM no layout. The memory's own layout must be merged at the top.
   * - ``smc.lef``
     - 40,038
     - Abstract. Signal pins on M4 (west and east edges) and M5 (south and north edges), supply pins on M9, and
       obstructions over the whole block on M1 to M9, so the top routes no wire across it.
   * - ``smc.v``
     - 5,671,515
     - Final netlist with scan, without fill, tap and decap cells.
   * - ``smc_pg.v``
     - 7,047,957
     - The same netlist with VDD and VSS connected on every cell (45,880 cells).
   * - ``smc_ss.lib``, ``smc_tt.lib``, ``smc_ff.lib``
     - 196,527, 196,160, 195,983
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), with the clock tree path of
       each clock port. VDD and VSS appear as inputs of no capacitance.
   * - ``smc.spef``
     - 81,719,574
     - Extracted parasitics. One file serves all three corners, because the kit's extraction rules have one
       corner.
   * - ``smc_func.sdc``, ``smc_shift.sdc``
     - 4,594, 3,641
     - The block's constraints of each mode, as sign-off reads them.
   * - ``clock_latency.txt``
     - 3,826
     - Insertion delay of each clock at each corner (see `Clocks`_).
   * - ``scan_chains.txt``
     - 939
     - Chains traced in the netlist (see `Scan`_).

Read together at SS, the netlist, the SPEF and the functional constraints give a worst setup slack of +8.3 ps,
which equals sign-off 4's worst over modes and corners.

The models hold nominal delays, because ``write_timing_model`` sets the constraints' derates aside. The top applies
its own on-chip variation to them. The 10% derate that the block puts on the SRAM is not in the models. Each output
arc is the latest path to the port, so the models give no shortest clock-to-output, and output hold at the top must
be judged with the netlist and the SPEF.

The constraints take their port budgets from the block's mean register clock arrival through ``at_mean_arrival``,
which they source from the sign-off command's SDC helper. A tool that reads them needs that helper installed.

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
measured at the block's clock port, at SS for setup and clock to output (at 11.5 fF) and at FF for hold.

.. list-table:: Port budgets and model figures (route 4, hand-off views)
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
     - setup at most 444.0, hold at most 68.7
   * - ``ing_tready``
     - out
     - mac_clk
     - west, M4
     - 1,150
     - clock to output 329.2
   * - ``tim_strobe``, ``tim_frame``, ``tim_subframe``, ``tim_slot``, ``tim_symbol``
     - in
     - core_clk
     - south, M5
     - 450
     - setup at most 182.1, hold at most 102.3
   * - ``mask_valid``, ``mask_ports``, ``mask_symbol``, ``mask_slot``
     - out
     - core_clk
     - east, M4
     - 650
     - clock to output 561.2 (``mask_valid``), 474.2 (``mask_ports``)
   * - ``sts_tdata``, ``sts_tvalid``, ``sts_tlast``
     - out
     - core_clk
     - east, M4
     - 500
     - clock to output 504.5
   * - ``sts_tready``
     - in
     - core_clk
     - east, M4
     - 500
     - setup 142.0, hold 105.4
   * - ``core_rst_n``
     - in
     - async
     - south, M5
     - 625, within a maximum delay of 1,000
     - setup -254.0, no hold
   * - ``mac_rst_n``
     - in
     - async
     - west, M4
     - 625, within a maximum delay of 1,000
     - setup -147.1, no hold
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
     - setup -15.6, hold 23.7, clock to output 540.1
   * - ``scan_in[15:1]``, ``scan_out[15:1]``
     - in, out
     - core_clk
     - north, M5
     - 625
     - setup at most -77.4, hold at most 118.4, clock to output 672.6

``core_clk`` and ``core_rst_n`` enter in the middle of the south edge (x = 71.9 and 72.9 um), and ``mac_clk`` and
``mac_rst_n`` on the west edge (y = 83.1 and 80.3 um). ``mask_slot[5:1]`` and ``sts_tdata[55:49]`` are constant 0.
In the shift mode every port has a budget of 3,000 ps of the tester's 10 ns period.

Clocks
------

``core_clk`` (800 MHz) and ``mac_clk`` (390.625 MHz) are asynchronous to each other, and the block needs no phase
relation between them. Each has its own tree inside the block. The table gives the insertion delay from the clock
port, with the port driven ideally, extracted wires and no derate. The earliest sink of ``core_clk`` is an SRAM
clock pin, which the tree clocks ahead of the registers to cover the SRAM's hold. The register mean is the reference
of every port budget, and the top should balance the registers that exchange data with the block to it.

.. list-table:: Insertion delay at the block's clock ports in ps (route 4, hand-off views)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest sink
     - Register mean
     - Latest sink
     - Port capacitance (fF)
   * - core_clk
     - SS
     - 194.0
     - 286.4
     - 322.8
     - 8.1
   * - core_clk
     - TT
     - 142.5
     - 209.1
     - 237.0
     - 8.3
   * - core_clk
     - FF
     - 112.6
     - 165.1
     - 192.9
     - 8.4
   * - mac_clk
     - SS
     - 184.9
     - 201.5
     - 259.1
     - 8.5
   * - mac_clk
     - TT
     - 134.2
     - 147.0
     - 195.6
     - 8.6
   * - mac_clk
     - FF
     - 105.5
     - 116.4
     - 159.6
     - 8.8

The top's own driver adds its delay to these figures. With the board's BUFx4 on the port, as the block's
constraints have it, ``make tree-report`` on route 4 gave a register mean of 311.7 ps and a latest register of
341.3 ps at SS (limit 350), and 174.8 and 199.6 ps at FF, with a register skew of 61.8 ps at SS (limit 80).

The models carry the earliest and latest sink as the minimum and maximum clock tree path of each clock port. Note
that OpenROAD's ``clock_tree_synthesis -insertion_delay`` balances on the mean of the rising and falling maximum,
335.0 ps for ``core_clk`` at SS, which lies 49 ps above the register mean. A top that balances on the register
mean must set that target itself.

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

.. list-table:: Scan chains (route 4, traced in the hand-off netlist)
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

In shift, ``scan_en`` is held high and both resets are held high (released), and the tester clocks ``core_clk``
and ``mac_clk`` at 100 MHz. The shift mode's constraints time that. Capture cycles, with ``scan_en`` low, fall
under the functional mode. The chains hold at most 355 flops against the limit of 600, which leaves room for the
flops of revision B. The chip may concatenate the chains of its four instances or bring them out separately
(64 chains).

Power
-----

VDD and VSS enter on M9 only. Each has 14 straps 1.6 um wide that run the full height of the block (y = 1.071 to
96.939 um), on a 10.8 um pitch. The left edges of the VSS straps lie at x = 2.28 + 10.8k um and those of the VDD
straps at x = 4.68 + 10.8k um, for k = 0 to 13. The top connects its bumps or its M9 grid to these straps and draws
no other supply pin.

Sign-off 4 judged the block's own static IR drop with the chip's bump sites as sources: 16 um pads on a 50 um pitch
for each rail, VSS half a pitch off VDD in both directions, each fed as points on the M9 straps under the pad. At a
block power of 26.2 mW (TT, with 1.2 mW added for each SRAM) it gave:

.. list-table:: Static IR drop and what is left for the chip (sign-off 4, 0.70 V)
   :header-rows: 1

   * - Rail
     - Block's own drop
     - Limit
     - Left for the chip
   * - VDD
     - 0.97% (6.76 mV)
     - 2%
     - 1.03% (7.24 mV)
   * - VSS
     - 0.95% (6.64 mV)
     - 2%
     - 1.05% (7.36 mV)

The drops of the levels add, so the chip's package, bumps and grid down to the block's M9 straps must stay within
what is left. Bumps that do not sit over the straps as assumed change the block's own drop, which must then be
judged again. Four instances draw about 105 mW at full load.

Estimates
---------

The SRAM has a typical Liberty only, which every corner takes. These figures rest on it and are estimates:

* setup and hold of every path that starts or ends at an SRAM, including the merge loop, at SS and FF, and so the
  model arcs of ``ing_tdata``, which writes the FIFO's SRAM through hold buffers alone;
* the SRAM clock pins' load on the tree, and so the earliest sink of ``core_clk`` at SS and FF;
* the block's power (26.2 mW), the IR drop figures above and the power of four instances;
* idle power against the workload, 13.87% on route 4.

Revisions A and B
-----------------

Revision A is the base described above. Revision B adds the merge of late sections and is described in the
revision B section of the SMC interface specification. At the ports the two revisions have the same pins, budgets
and reset and configuration sequence. What differs:

* register 0x004E reads ``LATE_ROWS_DROPPED`` (16 bits, saturating) in revision B and 0 in revision A, and late
  sections of the slot last handed off merge their rows from the compile point plus two;
* the scan chains: revision B adds 25 registers to existing chains, which then hold at most 372 flops (chain 7,
  which no longer inverts), against 355 in revision A; chain ports and clocks are unchanged;
* the cells: 267 added (225 gates and 25 registers of the change, one leaf clock buffer for the drop counter's
  flops, and 16 repair and hold buffers), 24 removed, none of the base's cells moved or resized (``make eco``'s
  count, ECO 4, ``runs/eco_4.rst``);
* the clock tree: one added leaf buffer, ``clkbuf_eco_sink_0``, on the same branch of ``u_regs``'s clock gate
  as the leaf buffers beside it. The insertion delays move by at most 3.2 ps (table below), and the block's port
  timing and its budgets are those of revision A.

.. list-table:: Revision B's insertion delays, in ps (``clock_latency.txt`` of its hand-off views, ECO 4)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest sink
     - Register mean
     - Latest sink
   * - core_clk
     - SS
     - 194.6
     - 288.6
     - 324.5
   * - mac_clk
     - SS
     - 185.0
     - 201.5
     - 255.9
   * - core_clk
     - TT
     - 143.0
     - 210.6
     - 239.0
   * - mac_clk
     - TT
     - 134.6
     - 147.0
     - 192.7
   * - core_clk
     - FF
     - 113.1
     - 166.4
     - 194.6
   * - mac_clk
     - FF
     - 105.8
     - 116.4
     - 157.0

Revision B's figures from its own sign-off (ECO 4's database, ``runs/eco_4.rst``): setup +8.3 ps at SS on the core
reset port's path, as revision A; hold +12.1 ps at FF; clock slew at most 47.5 ps at TT; block power 26.17 mW;
static IR drop 0.97% on VDD, so what is left for the chip is about revision A's. With the board's BUFx4 on the clock
port, ``make tree-report`` gave a register mean of 314.0 ps, a latest register of 343.1 ps (limit 350) and a
register skew of 62.3 ps at SS. The hand-off netlist read with its SPEF gave setup +8.3 ps and hold +21.0 ps at SS
in functional mode. ``make handoff`` builds revision B's views into ``build/handoff/eco`` from the ECO's final
database.

Open items
----------

Both revisions are signed off. ``signoff run --release`` gave ``SIGNOFF PASS`` on revision A (route 5's database)
and on revision B (ECO 4's database) in sign-off 7 (``runs/signoff_7.rst``), and every one of the project's own
checks passed on each (revision A's in sign-off 5 on the same database content, revision B's in sign-off 7).

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Item
     - Figure (run)
     - Effect on integration
   * - Hold margin
     - +12.2 ps at FF inside the block in revision A, +12.1 ps in revision B (sign-off 7).
     - Flat timing at the top can read hold inside a block a few ps worse than the block alone, so the chip's flat
       analysis must cover the block's hold paths.
   * - SRAM layout
     - The GDS holds empty ``fakeregfile_128x64`` cells.
     - The memory's layout must be merged at the top before DRC and LVS there.
   * - Release 1.0
     - Commit eeaf5f3: ``make signoff`` from its clean checkout rebuilt and signed off both revisions, every own
       check passing (sign-off 7).
     - The views of each revision are built by ``make handoff`` from its signed-off final database.
