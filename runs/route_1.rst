Route 1: global and detailed routing, final views and GDS
=========================================================

``make global-route route final gds tree-report`` ran on the database of clock tree 1 with ``flow/route.tcl`` and
``flow/final.tcl``, 8 threads a session. Signals were routed on M2 to M7 and the tree on M4 to M7, with a
global-route adjustment of 0.25 on every layer. The final timing below comes from the flow's own extraction
(``rcx_patterns.rules``), read with ``read_spef -corner`` at each corner.

Global route
------------

The global router needed extra iterations to clear local overflow and ended with none::

   Total          1883860        599897           31.84%             0 /  0 /  0

Setup had 63 ps to spare at the slow corner, so detailed routing went ahead. Hold at the fast corner read -37.4 ps on
the routed estimate, and repair with the global route held incremental added 140 hold buffers. Antenna repair
found no diode cell, which ASAP7 does not need, and 45,540 filler and decap cells were placed before detailed
routing so that the router saw every cell.

Detailed route
--------------

The router took 1 h 43 min, about half of it in the first iteration, on a machine loaded to 17 on 15 cores::

   violations by iteration: 18380, 3784, 2936, 115, 19, 1, 0
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 0 net violations.

The signal wire length is 347,607 um with 499,117 vias, and no wire lies on M8 or M9.

Final database and views
------------------------

``flow/final.tcl`` wrote the database, DEF, netlist without physical cells, the abstract LEF and the SPEF, and then
one timing model a corner in a session of its own, from a copy of the functional constraints without
``set_driving_cell``. The GDS was streamed with the platform's layer map, the cells kept as instances and the
SRAM left empty as the platform allows::

   [WARNING] LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY.
   [INFO] No orphan cells in the final layout

Extraction raised the slew of 952 pins above the Liberty limit of 320 ps at the slow corner, the worst at 481 ps on
nets such as ``_20489_`` (a NAND2x1 with six loads), which the routed estimate had kept inside the limit. No
capacitance limit is broken. A post-route repair round (``repair_design`` on the extracted database, then
incremental global and detailed routing) is the next step and was not run here.

Clock tree on the routed database
---------------------------------

``make tree-report`` read the final database and its SPEF at each corner. Arrivals are midway between early and late.

.. list-table::
   :header-rows: 1

   * - Item (ps)
     - Slow
     - Fast
   * - Register skew (limit 80)
     - 73.8
     - 48.3
   * - Insertion delay (limit 350)
     - 316.6
     - 188.9
   * - SRAM lead on the register mean
     - 18.2
     - 13.7

The same report with a skew limit of 1 ps (``build/backend/logs/tree_limit_1ps.log``) ended with
``tree_report: FAIL at the slow corner`` and exit status 1, and a missing database ended it with ORD-0007 and
exit status 1.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow / fast (ps)
     - Setup TNS slow (ps)
     - Hold WNS slow / fast (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Time (s)
   * - Clock tree (placement estimate)
     - +62.4 / +192.5
     - 0
     - +27.0 / +14.8
     - none
     - none
     - 8,910
     - 288
   * - Global route (routed estimate, after repair)
     - +63.0 / +193.0
     - 0
     - +17.7 / +14.5
     - 0
     - none
     - 8,958
     - 408
   * - Detailed route and final (extracted)
     - +58.6 / +205.8
     - 0
     - +19.1 / +5.7
     - 0
     - 0 router markers, 0 antenna
     - 8,958
     - 6,156 and 131

Not run: sign-off's own routing, DRC and LVS checks on this GDS, and the post-route slew repair.
