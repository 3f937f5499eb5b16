Scan 2: chains by the clock tree and a scan enable tree (SMC_SCAN=tree)
=====================================================================

Each attempt ran ``make cts SMC_SCAN=tree`` (``flow/clock.tcl`` with ``flow/scan_enable.tcl`` and
``flow/scan_restitch.tcl``) on the placement that release 1.1 builds (``3_place.odb``, SHA-1 ``ce2863f3``, the same
as the release run's clone), 8 threads, in a folder of its own. It was judged at the clock tree stage with the
placement estimate: ``make scan-hold`` (hold cells by kind, scan pairs, scan enable per corner), ``make
stage-check`` (setup and hold in both modes at SS, TT and FF, one corner a session), ``make tree-report`` (skew,
insertion and the chain order) and ``make idle-power``. Release 1.1's clock tree stage (route 6's ``4_cts.odb``,
rebuilt with the same SHA-1 ``fecc7dcf``) was judged the same way. Standard-cell area is the stage's design area
less the eleven SRAMs (3,089.9 um2 by their LEF).

Attempt 1: leaves of 24 fF within 12 um
---------------------------------------

Scan enable levels {24 fF, 12 um}, {40, 40}, {80, 120}, {80, 1000}; the clock gates' SE pins were clustered with the
flops'. Chains in the tree's order, regions west to east, each latest leaf first. Scan input hold margin 10 ps.

- 557 leaf buffers of about 10 pins, 581 buffers in all. The leaves' slews at SS were 60 ps at the median and 65 ps
  at the 90th percentile, so the leaves were smaller than they needed to be.
- The worst scan enable slew, 201.1 ps at SS, was on a leaf with clock gates: the tree was built before the clock
  tree, which then moved the gates, and the leaf's wire spanned 122.9 um.
- Hold cells at the stage: 461 (19 between flops, 11 at first flops, 95 functional, 6 SRAM, 330 port), against
  4,286 for release 1.1's stage.

Attempt 2: leaves of 36 fF within 15 um, gates hung afterwards
--------------------------------------------------------------

Leaves {36, 15}; the gates' SE pins wait on the top net and are hung on the nearest leaf once the clock tree has
placed the gates; the single top buffer was moved to the first row below the port.

- 295 leaves (238 BUFx6f, 57 BUFx4), 313 buffers.
- The top buffer, a BUFx12f sized for the centre of its 17 loads, then drove them from the north edge over a span
  of 226 um: 712.3 ps of slew at SS, and 15 or 16 slew misses at every corner in ``make stage-check``. Not routed.

Attempt 3: the top at its centre, repeaters from the port, regions turned by cost
---------------------------------------------------------------------------------

Levels {36, 15}, {40, 40}, {60, 60}, {80, 90}, the reach doubled past the list where a level would join nothing. The
top buffer stays at the centre of its loads and the port reaches it through two BUFx6f repeaters over 131.3 um.
Each region's leaf order is kept or reversed, whichever costs less, where a step from one leaf to the next costs its
capture clock's lateness beyond 5 ps (7 of the 11 core regions were reversed).

- 295 leaves, 17, 4 and 1 buffers above them and 2 repeaters: 319 buffers in 4 levels.
- Chain crossings (``make tree-report``, FF): 232 within a branch, latest capture 10.0 ps after its launch; 63
  within a region, 6.9 ps; 11 between regions, 1.4 ps (attempt 1: 41.5 ps between regions). Each chain enters each
  of its leaves once.

.. list-table:: Clock tree stage, placement estimate
   :header-rows: 1

   * - Figure
     - Release 1.1 (route 6)
     - Attempt 1
     - Attempt 2
     - Attempt 3
   * - Hold cells: between flops / first flops / functional / SRAM / port
     - 3,842 / 15 / 97 / 2 / 330
     - 19 / 11 / 95 / 6 / 330
     - 20 / 11 / 95 / 6 / 330
     - 24 / 13 / 96 / 6 / 330
   * - Hold cells, all (area um2)
     - 4,286 (312.45)
     - 461 (33.61)
     - 462 (33.68)
     - 469 (34.19)
   * - Standard-cell area (um2)
     - 5,525
     - 5,275
     - 5,258
     - 5,258
   * - Scan enable buffers; worst slew SS / TT / FF (ps)
     - 81 (repair); 182.6 / 174.7 / 178.0
     - 581; 201.1 / 144.3 / 125.9
     - 313; 712.3 at SS
     - 319; 110.6 / 81.9 / 68.8
   * - Core skew / insertion, SS (ps)
     - 54.5 / 253.7
     - 54.5 / 253.7
     - 54.5 / 253.7
     - 54.5 / 253.7
   * - Setup WNS func SS / TT / FF (ps)
     - 83.1 / 152.3 / 200.6
     - 83.1 / 152.3 / 200.6
     - 83.1 / 152.3 / 200.6
     - 83.1 / 152.3 / 200.6
   * - Setup WNS shift SS / TT / FF (ps)
     - 380.5 / 586.9 / 703.5
     - 382.6 / 591.9 / 710.4
     - 382.6 / 591.9 / 710.4
     - 382.6 / 591.9 / 710.4
   * - Hold WNS SS / TT / FF, both modes (ps)
     - 10.0 / 16.0 / 3.3
     - 3.7 / 11.8 / -2.6
     - 4.0 / 12.1 / -2.0
     - 12.2 / 14.9 / -0.9
   * - ``make idle-power`` idle / workload (mW)
     - 0.407 / 3.917
     - 0.406 / 3.908
     - not run
     - 0.406 / 3.906

The tree itself is the same in every attempt, so skew and insertion do not change. The hold misses at FF in the
attempts are scan-in ports into their chain's first flop (for attempt 3, one path of -0.9 ps): the port's hold
budget starts at the mean clock arrival. The clock tree stage, with both corners in one session, read +9.8 ps of
hold at FF and repaired none of them; timed one corner a session, as sign-off does, they miss.

Attempt 3 met the stage's targets and was routed (``build/backend-scan``). In the three attempts the scan enable
tree's buffers were dont_touch as well as its nets; global route's ``global_connect`` then skipped their supply pins
(ODB-0383 for each), so the first global route was stopped, the buffers left free (the nets stay dont_touch) and the
clock tree stage built again, with the same figures as attempt 3.

Route 7: attempt 3 routed
-------------------------

``make gds SMC_SCAN=tree`` from the clock tree stage (``build/backend-scan``; 4_cts 299 s, global route 449 s,
detailed route 2,571 s, extraction and route repair 1,503 s, final 127 s, 8 threads).

- Global route: setup +33.2 ps at SS and hold -3.9 ps at FF before repair; the functional repair inserted 164 hold
  cells and the scan inputs' pass 20; then +79.8 ps setup at SS, +10.1 ps hold at FF, no slew or capacitance miss.
  Route 6's global route read -63.2 ps before repair and took 1,906 hold cells there.
- Detailed route: 0 markers.
- Route repair, by the extracted wires: 11 hold cells; one pin above the 280 ps slew target
  (``place3625``'s net, 280.7 ps), whose BUFx2 became a BUFx3; 614 nets rerouted, 0 markers.
- Final, in the flow's two-corner session: setup +13.6 ps at SS, hold +10.2 ps at FF. 664 hold cells in all
  (route 6: 6,192); design area 8,432 um2 with the SRAMs (route 6: 8,824).

Setup is 39 ps lower than route 6's +52.6 ps on the same path, the expander's row path into
``u_expand.row_bits_q[259]``, with the same placement. In route 6 the global route's estimate read -63.2 ps before
repair, and the setup repair there sized ``_49076_`` up from INVx1 to INVx2 and ``_49077_`` from AO21x1 to AO21x2;
route 7's estimate read +33.2 ps, so nothing on the path was sized, and its routed wires cost more than the
estimate. The flow repairs setup to a margin of 0 (``SETUP_SLACK_MARGIN``), so nothing holds that margin.

Sign-off of route 7
-------------------

``signoff run signoff/smc.toml -D backend=build/backend-scan -j 7 --out build/signoff/scan-base`` (05:59 to 07:12;
a first run at 05:59 was stopped at its lock failure, see below). Every check passed but ``record``:
``SIGNOFF FAIL smc-base (not signed off): 29 passed; failed: record``. The record check compares the figures with
``runs/signoff.csv``, which holds release 1.1's: cell area 5,230.6 against 5,622.3 um2, setup +13.6 against
+52.6 ps and wire length 349,193 against 339,710 um are outside its tolerances. ``runs/signoff.csv`` stays release
1.1's while release 1.1 is the default build, since ``make signoff`` on it must pass; route 7 is recorded once
release 1.2 becomes the default. The first run failed ``lock`` as well: ``tests/power/run_power.tcl``, which is
locked, had been given a per-instance table; it was put back and the table moved to ``flow/instance_power.tcl``.

.. list-table:: Route 7 against route 6 (sign-off 8), figures of sign-off unless named
   :header-rows: 1

   * - Figure
     - Route 6 (release 1.1)
     - Route 7
   * - Hold cells on scan inputs (``make scan-hold``)
     - 5,609
     - 68 (45 between flops, 23 at first flops), 98.8% fewer
   * - Hold cells in all; their area
     - 6,192; 451.40 um2
     - 664; 48.41 um2
   * - ``cell_area_um2``
     - 5,622.3
     - 5,230.6
   * - ``cell_power_mw``
     - 2.362
     - 2.355
   * - ``make idle-power`` workload / idle (mW)
     - 3.947 / 0.410
     - 3.935 / 0.408
   * - Worst signal slew SS / TT / FF (ps)
     - 303.6 / 283.1 / 295.8
     - 275.9 / 235.8 / 234.9
   * - Scan enable's worst slew SS / TT / FF (``make scan-hold``)
     - 284.1 / 283.1 / 295.8
     - 170.6 / 132.5 / 117.0
   * - Setup, func / shift at SS (ps)
     - +52.6 / +412.1
     - +13.6 / +371.5
   * - Hold at FF, both modes (ps)
     - +11.1
     - +10.2
   * - Core skew / latency at SS (ps)
     - 51.7 / 242.5
     - 59.2 / 215.1
   * - Clock slew at TT (ps)
     - 41.5
     - 48.8
   * - IR drop
     - 0.96%
     - 0.96%
   * - Wire length (um)
     - 339,710
     - 349,193
   * - ``bench_merge_cycles``
     - 112
     - 112

Own checks on route 7: ``make tree-report SMC_SCAN=tree`` passed at both corners (register skew 59.2 / 49.6 ps,
insertion 246.4 / 168.4 ps at SS / FF by the flow's extraction; each chain enters each of its leaves once; 232
crossings within a branch, 63 within a region and 11 between regions, whose latest capture comes 7.0 ps after its
launch at SS and 1.8 ps at FF); ``make scan-sim`` passed on every chain; ``make slvt-check``: 9.2% SLVT against 28%.
The floorplan check, the four-state simulation and the clock gate check were not run on route 7; its placement is
release 1.1's.

At FF the scan pairs on one leaf (5,299) carry 7 hold cells, with 0.5 ps of skew at the median and 16.9 ps of
slack without cells; the 306 crossings carry 38, and the 16 first flops 23 (``runs/scan_2_tables.rst``). Setup fell to
+13.6 ps, as at route 7's route repair (above); it is met, with less margin than release 1.1.
