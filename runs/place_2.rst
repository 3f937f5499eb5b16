Placement 2: the density region and the scan enable
===================================================

With the issue region created after the tap cells, on whole rows, detailed placement failed again, now on every
end cap inside the region::

   [WARNING DPL-0004] Placed in rows check failed (56).
    PHY_EDGE_ROW_222_4_Left_665
   ...
   [ERROR DPL-0033] detailed placement checks failed.

The legalizer treats a blockage with a density limit as a hard blockage, and the tap inserter had done the same in
placement 1. So the region steers global placement only, and it is marked soft before legalization
(``flow/issue_release.tcl``). Legalizing the resized database with the region soft gave no violation.

The issue registers fan out to every lane and moved about 45 um between the placement without pins and the main one, so
a region fixed ahead of the main placement held 0.16 of cells and none of the issue registers. The region is
now drawn around the median of the issue registers after global placement and held by the floorplan check.

Timing read at the slow corner after this run was dominated by the scan enable::

   Startpoint: scan_en (input port clocked by mac_clk)
   Endpoint: u_build.activity_q[54]$_DFFE_PP_
   ...
   -1079.1   slack (VIOLATED)

The functional constraints gave ``scan_en`` an input delay on both clocks, so every core flop's SE pin was timed
from the mac_clk edge 10 ps before a core edge. In functional operation the enable is low, so the functional mode
now holds it at 0 by case analysis, and the shift mode holds it at 1. The scan flops' SI checks carry no condition
in the Liberty, so the functional mode still times the shift paths for hold.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After (placement 3)
   * - End caps outside rows
     - 56
     - 0
   * - core_clk setup WNS / TNS (ps)
     - -1079.1 / -5,387,150
     - +243.5 / 0
   * - mac_clk setup WNS / TNS (ps)
     - -1035.5 / -300,711
     - -161.9 / -161.9
