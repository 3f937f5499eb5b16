Clock tree 1: root, SRAM gates and the scan enable
==================================================

``make cts`` built the tree on the base placement (``3_place.odb`` of placement 4) with ``flow/clock.tcl``. Clock
wires were estimated on M5, the tree used BUFx8 and BUFx12 with a BUFx16f root, and timing was repaired at the slow
and fast corners with a hold margin of 15 ps. Five tries were needed before the tree had the planned shape. Tree
figures below come from ``flow/tree_report.tcl`` on the placement's wire estimate, so they are estimates until the
routed database is extracted.

Root buffer
-----------

A root buffer inserted ahead of the tree builder made it skip both the port net and the root net::

   [WARNING CTS-0105] Net "core_clk" already has clock buffer clock_root. Skipping...
   [WARNING CTS-0105] Net "core_clk_root" already has clock buffer clock_root. Skipping...

One BUFx16f then drove 93 gates and 56 flops across the die, and latency reached 808 ps. The builder now makes
its own root (``clkbuf_0_core_clk``), which it put about 6 um from the band centre, and the script moves it onto the
centre of the band between the SRAM rows (77.68, 49.00 um). The ten unit gates (``*u_unit_gate*``) are placed
beside it before the tree is built.

SRAM clock gates
----------------

With the SRAM clock pins disconnected, each SRAM gate was an empty branch, and the latency balancer padded those
branches with delay buffers up to the register branches. SRAM clocks then arrived up to 741 ps after the edge. The
SRAM gates' own clock inputs are now taken off the tree instead and hung on their lane's branch afterwards.

Hung beside the lane's merge gate, the SRAM clock still came late, because each SRAM gate is an ICGx1 and an SRAM
clock pin loads it with about 30 fF::

   1   32.7  508.1  238.9  474.1 ^ g_lane[1].u_lane.g_grid[0].u_ram.u_write_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
                             -135.1   slack (VIOLATED)

The 22 SRAM gates are swapped to ICGx5 before the tree. On the merge gate's own net the SRAMs then led the
register mean by 1 ps only, so they now hang one buffer above it, which gives the planned lead.

Scan enable
-----------

``scan_en`` reached the tree step as one net of 5,716 loads with 43.9 ns of slew, since the functional constraints
hold it by case analysis and repair passes it by. Buffered and repaired after the tree, it was still skipped. Ahead
of the tree, with the case analysis lifted for that one repair, ``repair_design`` split it::

   [INFO RSZ-0038] Inserted 71 buffers in 1 nets.

Results
-------

A hold margin of 20 ps took 7,506 hold buffers; 15 ps took 5,434, most of them on scan inputs between
neighbouring flops of different gated branches. The run took 288 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - Item
     - First try
     - Clock tree 1
   * - Core latency, slow corner (ps)
     - 127 to 808
     - 258 to 331 (registers), 245 to 307 (SRAMs)
   * - Register skew, slow / fast (ps)
     - 681
     - 72.5 / 47.3
   * - SRAM lead on the register mean, slow (ps)
     - none
     - 19.0
   * - Setup WNS slow / fast (ps)
     - not repaired
     - +62.4 / +192.5
   * - Hold WNS slow / fast (ps)
     - not repaired
     - +27.0 / +14.8
   * - scan_en slew, slow (ps)
     - 43,923
     - 304 worst slew in the design (limit 320)
   * - Cell area (um2)
     - 8,193 (placed)
     - 8,910, 61% of the core

The register skew of 72.5 ps leaves 7.5 ps to the specification's 80 ps, and the latest register (a merge register of
lane 2, 330.7 ps) sets the insertion delay. Arrivals are taken midway between early and late, so the 5% derates of
the constraints do not count twice. With late arrivals alone the same tree read 78.0 ps of skew and 358.3 ps of
insertion.
