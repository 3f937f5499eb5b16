Placement 1: end caps at the issue region and a mixed scan chain
================================================================

The first placement of the five-lane netlist (``make place``) stopped in detailed placement::

   [WARNING DPL-0004] Placed in rows check failed (2).
    PHY_EDGE_ROW_131_2_Right_1682
    PHY_EDGE_ROW_222_2_Right_1064
   [ERROR DPL-0033] detailed placement checks failed.

Both end caps stood at the right end of the rows just above the south SRAMs' halo and just below the north SRAMs'
halo, west of lane 0. That was the edge of the 75% density region for the issue control, which was then made with
the macros and ran from halo to halo, so its top and bottom edges grazed those two rows by 0.016 and 0.002 um.
The tap inserter cut the rows at the region and left an end cap outside every row.

The scan stitcher had also reported ``scan chains: 11 374 374 ...``. Chain 0 held only the eleven MAC-domain flops
whose names have no bus index, because the stitcher compared the timer's names (``write_gray_q[3]``) with the
database's (``write_gray_q\[3\]``). The floorplan check, run on the failed database, found the rest of the MAC
flops spread over core chains::

   check chain_0        pass  11 flops on mac_clk
   check chain_1        FAIL  374 flops on core_clk clocks core_clk mac_clk

Fixes
-----

The stitcher maps each register from the timer to its database instance (``sta::sta_to_db_inst``), so names are
no longer compared. The issue region was moved out of the floorplan into the placement stage and snapped to whole
rows (next record).

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After (placement 2)
   * - Chain 0 (mac_clk flops)
     - 11
     - 298
   * - Core chains
     - 374 each, six with MAC flops
     - 355 each, domain-pure
   * - End caps outside rows
     - 2
     - 56 (next record)
