SMC design plan
===============

The shutdown mask compiler (SMC) turns the O-RAN control plane of one 100 MHz carrier into per-symbol activity
masks for 32 transmit ports. A radio unit with four carriers has four SMCs, whose masks are ORed at the top. C-plane
sections are parsed, expanded into 320-bit PRB rows and merged by read-modify-write OR into a grid of 8 eAxCs by 14
symbols for each slot. Shortly before a slot's air time the builder reduces each row to one activity bit, and each
mask then maps eAxCs to ports with a one-symbol PA ramp guard. What is seen at the ports and registers is specified
in the SMC interface specification. This document gives the structure, the sizes and the budgets behind it.

The block is implemented flat in ASAP7 as one level, ``smc``, with eleven ``fakeregfile_128x64`` two-port SRAMs.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Ingress writer
     - ``smc_ing_write``
     - mac_clk
     - Stream slave, synchronized MAC reset, abort word, discard after a flush, write pointer in Gray code
   * - Ingress FIFO
     - ``smc_fifo``
     - both
     - One SRAM of 128 words, end and abort flags in flops, pointer synchronizers, flush handshake
   * - Parser
     - ``smc_parse``
     - core_clk
     - eCPRI and C-plane parsing, eAxC lookup, sequence check, configuration accesses
   * - Expander
     - ``smc_expand``
     - core_clk
     - Section to 320-bit PRB mask, one row per symbol, window judgment at take-up
   * - Merge issue
     - ``smc_issue``
     - core_clk
     - Slot set and row address, hit compare, read-port arbitration, compile point
   * - Merge lane
     - ``smc_lane`` (one per 64 PRBs)
     - core_clk
     - Two grid SRAMs, forwarding, OR, write-back, conflict count, row reduction
   * - Mask builder
     - ``smc_build``
     - core_clk
     - Strobe tracking, restart and clear, hand-off pass, activity tables, masks
   * - Registers
     - ``smc_regs``
     - core_clk
     - Configuration, counters, readback on the status stream
   * - Wrappers
     - ``smc_ram``, ``smc_clock_gate``, ``smc_sync``, ``smc_reset_sync``
     -
     - SRAM with access clock gates, clock gate, synchronizer, reset synchronizer

LANES sets the number of 64-PRB lanes. Five lanes cover 320 PRBs, of which 273 are used by a 100 MHz carrier at
30 kHz. Four lanes (256 PRBs) serve a 90 MHz carrier (245 PRBs). The block is built with LANES = 5.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Count
     - Use
   * - ``u_fifo.u_ram``
     - 1
     - Ingress words, written on mac_clk and read on core_clk
   * - ``g_lane[k].u_lane.g_grid[s].u_ram``
     - 2 x LANES
     - Slot set s of PRBs 64k to 64k + 63

A grid row address is {eAxC, symbol}, so 112 of the 128 rows are used. The SRAM Liberty is typical only, so timing
takes a 10% derate on it, and figures that rest on it are estimates. Each clock edge costs 1.345 pJ in the SRAM's
Liberty, so ``smc_ram`` gates its read clock by the read enable and its write clock by the write enable. Those
gates take the lane's enable into their own, which keeps one gate between any SRAM clock pin and the root.

Pipeline and the merge loop
---------------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - The FIFO read data presents the section's last word
   * - 1
     - The parser registers the word
   * - 2
     - The parser registers the section descriptor
   * - 3
     - The descriptor enters the expander queue, and the window judgment is registered
   * - 4
     - The expander decodes the ranges and the extension 6 groups, laid out from startPrbc, into the PRB mask
   * - 5
     - The first row and its address are registered
   * - 6
     - The grid SRAM reads the row
   * - 7
     - The lane merges the row into ``merge_q``
   * - 8
     - The SRAM writes it

Eight edges stay within the nine that the window allows. The read address and enable reach the SRAM from the row
register through the two-gate mux by which the builder wins the port, so the read needs no register of its own. A lane merges with

    merged = (hit1 ? merge_q : hit2 ? wb_q : read_data) | new_row

where ``merge_q`` holds the update of the previous cycle and ``wb_q`` the update of two cycles back, whose write
lands on the same edge as the current read. The hit signals compare the full row address {set, eAxC, symbol}. They
are computed one cycle early from registered addresses and registered in every lane, so the select fans out over
64 bits and not 320. Conflicts are ``popcount(old & new_row)`` of the forwarded value, counted after the loop.

The loop path runs from the SRAM clock pin (218 ps clock to output, 240 ps with the derate) through a two-level
select and an OR into ``merge_q``. Its registers and both SRAM clock pins of a lane hang on that lane's one gated
branch, so their skew is small against the 1,250 ps period.

Throughput
----------

The merge takes one row update per cycle. A slot of eight 14-symbol sections, one per eAxC, therefore merges in 112
cycles (the ``MERGE_CYCLES`` register). A single-section type 1 message is three words, 7.68 ns at the MAC rate, or
6.1 core cycles, and gives up to 14 rows. Sections therefore queue in the expander and in the FIFO during a burst.
The parser reads at least one word every two cycles, 400 M words/s against the MAC's 390.6 M.

FIFO depth and backlog
~~~~~~~~~~~~~~~~~~~~~~

The FIFO holds 128 words, one reserved for the abort word. A burst of eight single-section messages (24 words)
arrives in 49 cycles and merges in 112. After 49 cycles about three sections are merged and the expander holds two,
so about three messages (9 words) wait in the FIFO. The FIFO only fills when the DU sends over 40 sections without a
pause, which a slot of 8 eAxCs does not need.

Window and hand-off pass
------------------------

Slot n + 1 is handed off at the strobe of symbol 12 - L of slot n. The pass starts when the pipeline holds no
accepted row of the slot. The expander queue holds four sections, and the parser reads a word that ends a section
only while three entries are free, so the wait is at most 4 x 14 + 9 = 65 cycles after the strobe. The pass reads
one row every other cycle, which leaves every other read cycle of the set free for the late-row merge of the next
revision. With four cycles to settle, 224 cycles of reads and 3 cycles to the last clear write, it ends at most
296 cycles after the strobe, and about 235 cycles after it when nothing is queued.

The next mask that needs the slot is released at the following strobe, at least 256 cycles later, and needs only
its symbol 0 (for the ramp guard of air symbol 13 of slot n), which is compiled 16 cycles into the pass. Later
symbols are needed one strobe apart while the pass compiles one every 16 cycles, so the pass never falls behind the
masks. Both activity tables are kept, so the guard at a slot boundary reads the previous slot's symbol 13 after the
next slot's pass has begun.

Each mask is prepared one strobe ahead from the activity tables and the port map, and prepared again whenever the
pass changes a table, so it holds the columns that the pass has compiled. It leaves two cycles after the strobe,
which gives a lead of L symbols less 2.5 ns.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty setup/hold
     - Mode
   * - core_clk
     - ``core_clk``
     - 1.25 ns
     - 40/10 ps
     - func
   * - mac_clk
     - ``mac_clk``
     - 2.56 ns
     - 75/10 ps
     - func
   * - scan shift
     - ``core_clk``, ``mac_clk``
     - 10 ns
     - 75/10 ps
     - shift

The clocks are asynchronous. The crossings are the FIFO pointers in Gray code through two-flop synchronizers, the
end and abort flags (read through the pointer-qualified read), the flush request and acknowledge, and the MAC reset
request. Each is bounded by ``set_max_delay -ignore_clock_latency`` of 1.0 ns with ``set_false_path -hold``. The
read pointer can step every core cycle, and launch skew of up to 80 ps lies outside the bound, so 1.0 ns and not
one period keeps two steps from mixing at the MAC side.

The core tree starts at one root buffer at the centre of the band between the SRAM rows, fed from the south pin.
Two trees can be built on the same netlist. The region tree below is the design. The first release's tree, in
which the tree builder clusters the sinks and places the gates, stays buildable for comparison and is described
at the end of this section.

Region tree
~~~~~~~~~~~

Each unit (parser, expander, merge issue, each lane, builder, registers) has one region gate, which is the unit's
clock gate and stands beside the root. Every finer gate of the unit, its SRAM port gates included, is clocked by the
region gate's output, so a register clock pin has two gates between it and the root. A finer gate takes the unit
enable into its own enable, and an SRAM port is accessed only in cycles in which its unit is enabled, so the unit
enable is the OR of every enable in the region and the region gate never stops a clock that a finer gate would
pass. The FIFO's read side (54 flops and the read port gate of the FIFO SRAM) and the core reset synchronizer (2
flops) stay on the ungated trunk. In idle the trunk therefore runs from the root to the twelve cells beside it
(ten region gates and two stand-in buffers) and on to the FIFO's read side and the reset synchronizer, and each
region's wires stop with its gate.

Every core register clock pin sees the same levels: the root buffer, its region gate, the region's driver, a branch
cell (a finer gate, or a balance buffer for the registers that the unit gate alone clocks), a leaf buffer and the
pin. Ungated registers take a buffer beside the root in place of the region gate. An SRAM clock pin is driven by its port gate at the branch level, without a leaf buffer, so it leads its lane's registers by
one leaf stage, which covers the SRAM's hold. Any delay that balances one branch against another is added below its
region gate, where it stops with the branch.

Leaves are clustered per branch from the sinks' places. A cluster is halved along its longer side until its pin
and wire load is at most 24 fF and no sink lies more than 20 um (Manhattan) from its centre, and its leaf buffer
stands at the centre. Each buffer of the tree is sized by its estimated load (BUFx2 up to 6 fF, BUFx4 up to 12 fF,
BUFx8 up to 26 fF, BUFx12f up to 45 fF, else BUFx16f, all SLVT), and gate cells alike (ICGx3, ICGx5, ICGx8DC). No
dummy loads are used. Regions are then balanced to the latest region by latency buffers between the region gate and
the region driver, a branch more than 24 ps early takes one below its gate, and each leaf is sized a step towards
the latest leaves. These are placement estimates, so the route repair balances the tree again by the extracted
wires: a leaf buffer whose earliest register arrives more than 72 ps (slow corner, late derate) before the latest
register takes a BUFx2 delay buffer in front of it, in up to three rounds (route 9: 224 buffers in front of 149
leaves, register skew from 95.7 to 66.0 ps at SS; runs/route_9.rst). The tree is routed on M4 to M7 with the router's default rule for clock nets. A double-width,
double-spacing rule on the trunk, from the pins through the region gates to the region drivers' nets, left 38
markers on trunk nets in detailed routing (runs/clock_power_3.rst), so it is off (``CLOCK_TRUNK_NDR``) and the
trunk's delay is held by its short wires and strong cells instead.

The region gates cost insertion delay and skew that the merge loop and the ports need. The table compares the
latest register's clock path of each tree at the clock tree stage, at SS with placement wires (runs/clock_power_2.rst),
the first release's tree on the release's placement and the region tree on its own.

.. list-table::
   :header-rows: 1

   * - Level
     - First release (ps)
     - Region tree (ps)
   * - Pin to root buffer output
     - 73 (BUFx8 LVT)
     - 60 (BUFx16f SLVT)
   * - Trunk above the gates
     - 205 (a level-one buffer, two latency buffers and a leaf, BUFx8 LVT)
     - none
   * - Region gate, and delay below it
     - none
     - 54 (ICGx5 SLVT and one latency buffer)
   * - Region driver
     - none
     - 31 (BUFx12f SLVT)
   * - Finer gate or balance buffer
     - 30 (ICGx1 RVT) and 27 of latency below it
     - 41 (BUFx16f SLVT)
   * - Levels below
     - two, 55
     - one leaf, 88, most of it the wire from the balance buffer
   * - Register clock pin (latest)
     - 390
     - 273

The region gate is paid for by removing the trunk's buffer levels and by stronger and faster cells in the tree.
Regions and branches are balanced to the latest by delay below their gates, so insertion is set by the region
farthest from the root and by its largest branch. Skew within a region comes from leaf load and wire, and between
regions from what the balance leaves. The merge loop stays within one lane's region. Paths between regions
(issue to lane, builder to lane, expander to issue, parser to FIFO) share only the root buffer, so the 5% derates
of the constraints apply to about 190 ps of uncommon clock path on each side, as they did to the first release's
trunk below its level-one buffers. About 340 tree cells in SLVT add under 1% to the share.

First release's tree
~~~~~~~~~~~~~~~~~~~~

The unit gates and every finer gate hang on the trunk side by side, so a clock pin has one gate. The tree builder
relocates the gates towards their sinks, and its trunk reaches them through two level-one buffers and 17 leaf
buffers. The builder balances the gated branches with chains of latency buffers between a leaf and a gate. The flow
moves each chain below its gate, copied for each gate that shared it, so that it stops with its branch
(runs/idle_power_3.rst). SRAM gates are taken out of the tree build and hung on their lane's branch one buffer above
the lane's merge gate. A register clock pin more than 60 um from its leaf buffer gets a BUFx4 of its own beside it,
fed from the leaf's input. The builder's leaves hold about seven sinks each, with 527 dummy loads.

Idle
~~~~

In idle 56 core flops run without a gate: the FIFO's read side (54), which must see a message's write pointer,
and the core reset synchronizer (2). The 42 MAC flops of the ingress writer and the FIFO's write side run too.
Every other flop sits behind a gate that is closed in idle apart from the builder's, the issue control's and the
lanes' gates, in the cycles that the interface specification lists. In the first release's tree idle power is
then set mostly by the ungated trunk to the 95 gates. In the region tree it is set by the root, the region gates'
clock pins, the FIFO read side and the MAC tree.

The merge loop needs skew and the ports need insertion delay within the targets, and revision B and the chip
take some of both. Revision B's added flops hang on existing leaf buffers of the frozen tree, a few fF on a leaf
of about 30 fF, which moves those leaves by up to 2 ps. The chip's flat timing reads hold inside a block 4 to 6 ps
worse than the block alone. The base therefore closes with at least 6 ps of hold at FF, 5 ps of skew below 80 ps
and 5 ps of insertion below 350 ps. Global route repairs hold with a 20 ps margin, since route 3's hold at FF fell
13 ps from global route to the extracted wires, and the post-route repair takes what is left.

Resets
------

``core_rst_n`` is asserted asynchronously and released through a reset synchronizer. ``mac_rst_n`` passes through
a plain two-flop synchronizer, so its assertion reaches the MAC side at a clock edge and ``ing_tready`` never falls
inside the source's setup window. Every other flop has a synchronous reset, so every flop can be a scan flop, and
every clock gate opens while its domain is in reset so that the reset reaches idle units.

Floorplan
---------

The die is derived from the first synthesized netlist at 54% utilization, cells and SRAMs over the core, with an
aspect ratio of 1.6 to 1 on the die. The estimate is 48,000 cells of about 0.13 um2 (6,240 um2) and eleven SRAMs of
8.36 by 33.6 um (3,090 um2), so 17,300 um2 of core, about 166 by 104 um. The first synthesized netlist at five lanes
holds 40,581 cells and 7,929.5 um2 of cells and SRAMs by their LEF sizes (runs/synth_lanes.rst, runs/place_4.rst),
so the core needs 14,684 um2. With four rows (1.08 um) of margin all round and both edges on the site grid, the die
is 156.222 by 97.470 um (1.603 to 1, 15,227.0 um2) and the core 154.062 by 95.310 um. The die is fixed at RTL
freeze: ``flow/floorplan.tcl`` derives it from the frozen netlist's area (``SMC_FROZEN_AREA``), so later RTL
changes keep the outline and change only the utilization. Scan, the tree and repair then add 15 to 25% of cell
area, and the halos and the free area for the late change come out of what remains.

Data flows west to east. The FIFO SRAM stands at the west edge at mid-height with its pins facing east, the MAC
side writer and the core side reader just east of it, and then the parser and expander. The lanes take the middle of
the die as five columns. Each lane has its set-0 SRAM flush with the north edge, turned R180, and its set-1 SRAM
flush with the south edge, mirrored MY, so both face east into the lane's logic column with their clock and address
pins toward the band between the SRAM rows. With a core 95.3 um high, SRAMs 33.6 um tall and 2 um halos, the
band is about 24.1 um high and carries the 320-bit row bus east. The builder, registers and status port lie along the east edge. The issue
control keeps 25% free area for the late change.

Ports follow the data: ``ing_`` and the MAC clock and reset on the west edge, ``tim_`` on the south, ``mask_`` and
``sts_`` on the east, and ``scan_`` on the north. ``core_clk`` and ``core_rst_n`` enter on the south edge in the gap
between the middle lane's SRAM and its neighbour, closest to the die centre.

Power grid
----------

M1 and M2 carry the rails, M5 and M6 straps run over the core and over each SRAM to join its M4 supply pins, and an
M8 and M9 mesh carries power alone, with straps over both SRAM rows. Signals route on M1 to M7. Sign-off feeds the
grid at the chip's bump sites, on a 50 um pitch for each rail, staggered between VDD and VSS, each as the M9 straps
under a 16 um pad. Static IR drop is held to 2% per rail with 1.2 mW for each SRAM added to its Liberty power, which
makes the SRAMs most of the load.

Scan
----

Full scan with at most 600 flops a chain, sized at no more than 560 so that the late change can add flops. The MAC
domain flops form chain 0 and the core flops chains 1 to 15, sixteen chains in all, each between ``scan_in[i]`` and
``scan_out[i]`` on the north edge. ASAP7 scan flops have only QN, so a chain inverts. Flops are swapped after the
floorplan. The clock gates' test enable is ``scan_en``. The scan ports stand in the RTL with their outputs tied low.

Release 1.1 (``SMC_SCAN=location``; release 1.2's ``SMC_SCAN=tree`` is the default) stitches the chains by location
over 5 um columns after global placement, and buffers ``scan_en`` by repair at the clock tree stage. On route 6 that
gave 6,192 hold cells, 5,609 of them on scan inputs, and scan enable branches of about 80 pins behind 70 to 90 um of
wire with slews up to 295.8 ps at FF (runs/scan_hold_1.rst). Release 1.2 (``SMC_SCAN=tree``) keeps the placement's
chains only as a start and orders them from the clock tree, and builds the scan enable as a tree of its own.

Chain order. The chains are stitched again at the clock tree stage, once the region tree is built and balanced and
before any repair, because the order is taken from the tree's leaves, which do not exist before it. The flops of one
leaf buffer stand together, in a nearest-neighbour walk from where the chain enters the leaf; the leaves of one
gated branch (clock gate or balance buffer) stand together, latest arrival first, and the branches of a region
likewise. Regions follow from west to east, each in that order or reversed, whichever costs less: a step from one
leaf to the next costs its capture clock's lateness on its launch clock beyond 5 ps, which a scan input between
neighbours meets without a hold cell (a same-leaf pair has about 16 ps of hold slack at FF with no cell). The core
order is then cut into 15 chains of equal length (355, the last 353) and the MAC domain's 298 flops form chain 0;
no chain ends on a synchronizer's first stage. ``make tree-report`` traces each chain from its port and fails if a
chain enters one of its leaves twice; it lists every crossing between leaves by the clock path that the two flops
share, with the latest capture after its launch. No lock-up latch is used: every crossing stays within one clock.

Hold margins. Functional paths are repaired to 15 ps above the hold uncertainty at the clock tree stage and 20 ps at
global route, which cover the placement and global route estimates' error on the worst paths. Scan inputs are
repaired after them, with their checks set aside until then, to 10 ps: between flops that share a leaf the clock
path is common up to the leaf, and the estimate error of scan pairs from the clock tree stage to the routed database
was at most 3.0 ps on one leaf and 9.8 ps between regions at the 1st percentile (runs/scan_hold_1.rst). The route
repair takes every path to 10 ps by the extracted wires, as before.

Scan enable tree. ``scan_en`` is constant in functional operation, so only the tree's leakage counts there, and it
is timed in the shift mode from its input delay (100 MHz). Its buffers are RVT. The tree is built at the start of the
clock tree stage, ahead of the clock tree and of every repair, and its nets are then marked dont_touch so that no
repair rebuilds them; revision B's added flops join their neighbour's leaf. The SE pins of the scan flops (1.05 fF
each at SS) are clustered by halving along the longer side until a group fits its load and reach, each buffer at
the centre of its pins, level by level:

.. list-table::
   :header-rows: 1

   * - Level
     - Load, reach
     - Cell by load
     - Derivation
   * - leaves
     - 36 fF, 15 um
     - BUFx4 to 24 fF, BUFx6f to 40 fF
     - BUFx6f's SS transition at 40 ps input slew is 61 ps at 23 fF and 116 ps at 46 fF (about 92 ps at 36 fF).
       Within 15 um of the centre a pin sees at most about 25 um of wire at 32 to 46 ohm per um (M2 and M3),
       0.8 to 1.2 kohm; with half the load beyond it that adds about 15 ps of Elmore delay, some 35 ps of slew.
       About 20 pins a leaf; revision B adds at most a few flops to one leaf, 1 fF each.
   * - second
     - 40 fF, 40 um
     - as above
     - Up to about 20 leaf inputs (0.5 fF for BUFx4, 1.1 fF for BUFx6f) and 100 um of wire on M3 and M4.
   * - third
     - 60 fF, 60 um
     - as above, BUFx12f to 80 fF
     - A few second-level buffers per quarter of the die.
   * - top and beyond
     - 80 fF, 90 um
     - as above
     - Repeated, with the reach doubled where a level would join nothing, until one buffer is left.

The top buffer stays at the centre of what it drives, and the port reaches it through BUFx6f repeaters, one for
each 50 um on the line between them. Release 1.1's branches held about 80 pins behind 70 to 90 um of resistive
wire: 2.2 kohm to the farthest pin and 116 ps of Elmore delay gave 290 ps of slew. The clock gates' SE pins are hung
on the nearest leaf once the clock tree has placed the gates.

Signal slew. The plan's bound for release 1.2 is 288 ps, 10% below Liberty's 320 ps, at every corner. After the
route repair, a pin still above 280 ps at either corner gets its driver one size up in its own family and threshold
voltage (up to three rounds), which leaves 8 ps for the router's change of the resized cells' nets. The ECO's last
hold round does the same on its own extraction, after the rehang round has restitched the moved flops, and there a
scan flop may take a larger SDFH size (runs/eco_10.rst).

Late change
-----------

The next revision lets a late section merge rows at least two symbols past the compile point. The builder then wins
the read port of the passed set and issue stalls a cycle, and earlier rows are dropped and counted. This revision
provides the compile point at the issue control, the valid and ready row interface, the free read cycles of the
pass, the free area around the issue control, spare room in every chain and a reserved counter address.

The change is made as an ECO on the routed database of revision A. Revision B's RTL is synthesized as revision A's
is, and once more with ABC's area script for the cone step, whose copied gates are then mapped again for area as one
block and proved equal by SAT (route 9: 320 gates from the delay-mapped netlist, 213 this way; runs/eco_9.rst); the
nets where the change enters are kept by name in both RTLs (the expander's push and entry writes, the
issue control's take, read enables and merge take, the registers' read data and response, and the unit enables).
SAT sweeping of the database's netlist against revision B's finds each changed endpoint, and each kept net whose
function changed is patched in place before any other patch is tried. The added flops hang on the leaf net of the
nearest flop behind the same clock gate and join that flop's scan chain just ahead of it. Changed cells are
legalized with every other cell locked and a free site at each side. On route 5's database this adds 231 gates and
25 flops, removes 56 cells left driving nothing and adds 7 hold buffers, within the 300 cells that the
requirements allow.

With release 1.2's chains (``SMC_SCAN=tree``) two rounds follow the rehang round, which spreads the added flops over
the leaf nets of their clock gate (at most three a leaf, and a leaf buffer of their own for flops beyond 25 um of
every leaf buffer). First, each flop that the rehang round moved leaves its chain, which closes behind it, and
enters a chain just ahead of the nearest flop on its new leaf; a flop on a new leaf buffer whose leaf holds no
chained flop yet enters ahead of the first flop of the nearest leaf run under the same feed net, so that every
chain still enters each of its leaves once. Second, the register clock pins are timed at TT, where the
specification bounds their slew at 60 ps, by the rehang round's extraction: the edit round's route takes up every
signal wire and keeps the clock tree's, but the router still reroutes clock wires that stand in its way, and on ECO
6 that raised one leaf net's resistance to its far pins by a quarter (62.7 ps). Neither routing that net again nor
a larger driver brought it under 60 ps once routed (runs/eco_7.rst), so a leaf net with a pin above 57 ps is split:
the later half of its flops in chain order moves to a new leaf buffer of the same cell at their centre, fed from the
same net, which keeps each chain entering each leaf once. The changed nets are routed again, and the round fails if
an extraction of the result still reads a pin of a split net above 57 ps. The base flops that move are written out
for revision B's [frozen] except list. Both rounds come before the last hold round, which times what they changed.
A last setup round then takes the slowest cell of the worst path to its SLVT flavour of the same footprint while the
slack at SS is under 3 ps, the change's cells first, at most six, undoing a swap that takes hold at FF under 9 ps; no
cell moves and no wire changes.
