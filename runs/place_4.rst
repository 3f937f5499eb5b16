Placement 4: the base placement
===============================

``make flow-ci`` ran synthesis, floorplan, scan swap, placement with scan stitching and the flow's checks on the
five-lane RTL from an empty build folder, and ``make flow-timing`` then read the placed database at the slow
corner. The results lie in ``build/flow/smc``.

Floorplan and placement
-----------------------

The floorplan script found 7,929.5 um2 of cells and SRAMs in the netlist (by their LEF sizes) and made a core of
153.198 by 95.850 um, 54.00% utilization at 1.598:1, inside a die of 155.358 by 98.010 um::

   [INFO FLW-0900] netlist area 7929.5 um2, core 153.198 x 95.850 um, utilization 0.5400
   [INFO FLW-0911] scan flops: 5621 swapped, 2 without a scan twin
   [INFO FLW-0930] core_clk at x 71.916, die centre 77.679
   [INFO FLW-0942] scan chains: 298 355 355 355 355 355 355 355 355 355 355 355 355 355 355 353
   [INFO FLW-0923] issue density region 44.65 6.75 56.95 19.17 for 104 cells of 37.8 um2

The two flops without a scan twin are the core reset synchronizer's, whose flops have an asynchronous set. Global
placement ended at an overflow of 0.194, with 3.65% of the routing tiles over capacity in its estimate. The scan
swap took the cell area from 7,929.5 to 8,305 um2, and placement ended at 8,193 um2 (56% of the core), after the
timing-driven placer had removed synthesis buffers and repair had added 39.

Timing
------

Timing was read with the functional constraints at the slow corner (SS, 0.63 V, 100 C), with the placement's
wire estimate, ideal clocks, 5% derates on cells and nets and 10% on the SRAM, and the specification's
uncertainties.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Failing endpoints
     - Hold WNS, ideal clocks (ps)
   * - core_clk
     - +255.2
     - 0
     - 0
     - +8.5
   * - mac_clk
     - +785.6
     - 0
     - 0
     - -22.3

The worst core path runs from the builder's read register through the expander's entry select to a stored row
bit, 925.5 ps of arrival::

   Startpoint: u_build.read_q$_SDFF_PP0_
   Endpoint: u_expand.g_entry[0].stored_q[123]$_SDFF_PP0_
                             255.2   slack (MET)

The worst MAC path is the ingress handshake into the end-of-message flags, from the 1,100 ps input budget::

   Startpoint: ing_tvalid (input port clocked by mac_clk)
   Endpoint: u_fifo.flag_q[48][1]$_SDFFCE_PN0P_
                             785.6   slack (MET)

The merge loop is not the limit here: the worst path into a lane's ``merge_q`` has 413.9 ps of slack, the
worst SRAM read path (239.8 ps from rclk to rdata_out, derate included) 645.6 ps, and the worst path to an SRAM
read address 617.6 ps. No path needs an RTL change at this stage. Hold on mac_clk is read before the clock tree, from ideal clocks, and
is left to hold repair after it.

Checks
------

``flow-check`` passed ``check_setup`` in the functional mode, ``check_placement`` and ``check_power_grid`` on VDD
and VSS, with no constraint in either mode matching nothing. ``floorplan-check`` passed all 38 items (utilization,
aspect, every SRAM's place and orientation, keep-out, SLVT share of 7.5%, the issue region at a density of 0.24,
pin sides, the core clock's gap, sixteen domain-pure chains of at most 355 flops, and the routing layers).

``signoff run signoff/smc.toml --early`` on this database gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 7 s
   PASS  constrained  19 of 19 items passed, 68 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, mac_rst_n
   PASS  exceptions   3 of 3 items passed, 68 s
   PASS  sdc          23 of 23 items passed, 68 s
   SIGNOFF PARTIAL smc-base (not signed off): 5 passed

A configuration with the crossing entries proposed for ``signoff/smc.toml`` and this database in place of the
final one passed ``--only crossings`` (7 of 7 items).

Not run
-------

Clock tree, routing and everything after them were not run here, so there is no DRC count, extracted timing, fast
corner figure or propagated hold. From an empty build folder, ``make flow-ci`` took about 13.5 minutes on 8
threads: synthesis 2.7, floorplan with the scan swap 2.0, global placement 4.0 and the other placement steps 3.0,
and the checks the rest. The stages' metric reports were switched off for this run (``SKIP_REPORT_METRICS``),
which took the flow from 20 minutes to this without changing the placement (global placement ended at the same
wire length, 227,561,599).
