Runs
====

Each row is one run of the flow on the SMC RTL at five lanes, unless the row says otherwise. Timing is setup at
the slow corner with the placement's wire estimate and ideal clocks; hold is from ideal clocks as well. Overflow is
the global placer's final overflow. Rows from the clock tree on are at the slow and fast corners, slow / fast; the DRC column is the router's marker count. Area is that of cells
and SRAMs by their LEF sizes.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS core / mac (ps)
     - TNS core / mac (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis, 5 lanes
     - netlist
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 7,866.8 (Liberty)
     - synth_lanes
   * - synthesis, 4 lanes
     - netlist
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 7,133.7 (Liberty)
     - synth_lanes
   * - placement 1
     - detailed placement failed (DPL-0033)
     - not timed
     - not timed
     - not timed
     - not read
     - none
     - not read
     - place_1
   * - placement 2
     - detailed placement failed (DPL-0033), timed after a soft-region retry
     - -1079.1 / -1035.5
     - -5,387,150 / -300,711
     - +5.4 / -22.3
     - not read
     - none
     - 8,193
     - place_2
   * - placement 3
     - placed, supply check failed
     - +243.5 / -161.9
     - 0 / -161.9
     - +10.5 / -22.3
     - not read
     - none
     - 8,193
     - place_3
   * - placement 4
     - placed, all flow checks pass
     - +255.2 / +785.6
     - 0 / 0
     - +8.5 / -22.3
     - 0.194
     - none
     - 8,193
     - place_4
   * - flow checks on a turned SRAM and a misnamed constraint
     - both checks fail as intended
     - none
     - none
     - none
     - none
     - none
     - none
     - checks_bad_input
   * - clock tree 1
     - clock tree, repaired (placement estimate)
     - +62.4 / +192.5 (core, slow / fast)
     - 0
     - +27.0 / +14.8
     - none
     - none
     - 8,910
     - cts_1
   * - global route 1
     - global route, repaired
     - +63.0 / +193.0
     - 0
     - +17.7 / +14.5
     - 0
     - none
     - 8,958
     - route_1
   * - detailed route 1
     - routed, extracted, GDS streamed
     - +58.6 / +205.8
     - 0
     - +19.1 / +5.7
     - 0
     - 0 markers, 0 antenna
     - 8,958
     - route_1
   * - route 2, clean checkout
     - routed, extracted, GDS streamed; post-route repair broke the database and was dropped
     - +33.2 / +178.5
     - 0
     - +21.1 / +4.8
     - 0
     - 0 markers, 0 antenna
     - 8,992
     - route_2
   * - route 3, clean checkout, BUFx8 tree root
     - routed, extracted, GDS streamed; sign-off OPEN (slew, clock slew, mutants)
     - +32.3 / +173.8
     - 0
     - +20.5 / +1.4
     - 0
     - 0 markers, 0 antenna
     - 8,902
     - route_3
   * - post-route repair on a copy of route 3
     - repair and incremental route
     - see record
     - see record
     - see record
     - 0
     - 860 markers after the first pass, 22 to 45 from the seventh on; stopped after 25 passes
     - see record
     - route_3
   * - post-route repair with neighbours rerouted, route 3 checkout
     - repair and incremental route
     - see record
     - see record
     - see record
     - 0
     - 21 markers after 60 passes; stopped
     - see record
     - route_3
   * - post-route repair, router stopped after ten passes and marker nets rerouted, on route 3's database
     - repair and incremental route
     - +17.0 / +163.2
     - 0
     - +20.3 / +6.1
     - 0
     - 0 markers after the first round
     - see record
     - route_4
   * - clock tree attempts a to d on route 3's placement
     - clock tree, judged with placement wires
     - see record
     - see record
     - see record
     - 0
     - not routed
     - see record
     - idle_power_3
   * - route 4, clean checkout, latency buffers below the gates
     - routed, repaired, extracted, GDS streamed; sign-off OPEN (mutants)
     - +9.3 / +159.9
     - 0
     - +19.1 / +12.2
     - 0
     - 0 markers, 0 antenna
     - 9,091
     - route_4
   * - route 5, empty build folder at commit eadc9d0, inputs of route 4
     - routed, repaired, extracted, GDS streamed; sign-off 5 PASS
     - +9.3 / +159.9
     - 0
     - +19.1 / +12.2
     - 0
     - 0 markers, 0 antenna
     - 9,091
     - signoff_5
   * - ECO 2 attempts 1 and 2, revision B on route 5's database
     - edited; incremental route stopped in its third pass (DRT-1231)
     - +9.3 / +159.9 (base extraction)
     - 0
     - +19.1 / +10.6 (base extraction)
     - 0
     - stopped
     - not measured
     - eco_2
   * - ECO 2 attempt 3, free site beside each changed cell
     - stopped before routing (STA-0127)
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not measured
     - eco_2
   * - ECO 2 attempt 4, padding, a stopped pin's net rerouted
     - route stopped on DRT-1231, then its second round killed for memory
     - +9.3 / +159.9 (base extraction)
     - 0
     - +19.1 / +10.6 (base extraction)
     - 0
     - stopped
     - not measured
     - eco_2
   * - ECO 2 attempt 5, scratch clone, every wire taken up
     - routed, extracted; stopped in the post-route repair
     - -160.1 / +160.1
     - -797.7 / 0
     - +22.8 / +11.4
     - 0
     - 0 markers
     - not measured
     - eco_2
   * - ECO 3, drop at the issue registers, route 5's base (also in the release checkout)
     - routed, repaired, final; sign-off 6 failed hold and clock slew at the added flops
     - +10.3 / +161.5 (final stage)
     - 0 / 0
     - -2.5 / -19.1 (final stage)
     - 0
     - 0 markers
     - not measured
     - eco_3
   * - ECO 3 rehang, second form (flops moved beside their leaf buffers)
     - route stopped with 215 markers after three rounds
     - not measured
     - not measured
     - not measured
     - 0
     - 215 markers
     - not measured
     - eco_3
   * - Revision A rebuilt by make signoff from a clean checkout (sign-off 6)
     - GDS; SIGNOFF PASS smc-base
     - +8.3 (sign-off)
     - 0
     - +12.2 at FF (sign-off)
     - 0
     - 0 markers
     - as route 5
     - signoff_6
   * - ECO 4, rehang with a leaf buffer for the far flops, on ECO 3's repaired database
     - routed, hold round, final; SIGNOFF PASS smc-eco (sign-off 7)
     - +10.0 / +161.3 (final stage); +8.3 at SS (sign-off)
     - 0 / 0
     - +21.0 / +12.1 (final stage); +12.1 at FF (sign-off)
     - 0
     - 0 markers
     - not measured
     - eco_4
   * - Sign-off 7: both revisions in the working checkout, and the release run from a clean checkout
     - SIGNOFF PASS smc-base and smc-eco with --release
     - +8.3 / +8.3 (A / B, sign-off)
     - 0
     - +12.2 / +12.1 at FF (A / B, sign-off)
     - 0
     - 0 markers
     - as route 5 / ECO 4
     - signoff_7
   * - Region tree attempts a to d on the first release's placement, finer gates moved below their unit gate
     - clock tree
     - +70.2 / +187.7 (d, after repair)
     - 0
     - +21.3 / +14.8 (d)
     - none
     - not routed
     - 8,609 (d, Liberty)
     - clock_power_2
   * - Region build (RegionGates set), clock tree e
     - clock tree; global route with no overflow
     - +69.2 / +186.8 (tree), +84.5 / +200.7 (global route)
     - 0
     - +22.9 / +14.4 (tree), +38.8 / +19.0 (global route)
     - none
     - routing
     - 8,615 (Liberty)
     - clock_power_2
   * - Route 5 rebuilt (first release's tree, commit 87385f0's content)
     - GDS; sign-off power 26.155 mW
     - +8.3 (route 5's sign-off)
     - 0
     - as route 5
     - none
     - 0 markers
     - as route 5
     - clock_power_1
   * - Route 6 first try, region build with the trunk's double-width rule
     - detailed route stopped at 38 markers, all on trunk nets
     - +84.5 / +200.7 (global route)
     - 0
     - +38.8 / +19.0 (global route)
     - none
     - 38 markers
     - 8,615 (Liberty, tree)
     - clock_power_3
   * - Route 6, region build
     - GDS; signoff run 28 passed, goals and record failed on the default build's records
     - +52.6 / +203.7 (final stage); +52.6 at SS (sign-off)
     - 0
     - +36.6 / +11.1 (final stage); +11.1 at FF (sign-off)
     - none
     - 0 markers
     - 5,622.3 (sign-off cell area)
     - clock_power_3
   * - ECO 5, revision B on the region tree (route 6's database)
     - routed, hold round, final; 297 cells added; SIGNOFF PASS smc-eco (sign-off 8)
     - +66.3 / +205.8 (final stage); +66.3 at SS (sign-off)
     - 0 / 0
     - +35.0 / +11.6 (final stage); +11.6 at FF (sign-off)
     - none
     - 0 markers
     - 5,651.5 (sign-off cell area)
     - eco_5
   * - Sign-off 8: both revisions of the region tree in the working checkout
     - SIGNOFF PASS smc-base and smc-eco with --record, then --release
     - +52.6 / +66.3 (A / B, sign-off)
     - 0
     - +11.1 / +11.6 at FF (A / B, sign-off)
     - none
     - 0 markers
     - as route 6 / ECO 5
     - signoff_8
   * - Hand-off read-back 1: both revisions' netlists with the clock gates timed in shift mode
     - ``make handoff``; every register clock pin reached in both modes
     - func +52.6 / +66.3, shift +412.1 / +411.2 (A / B, read-back at SS)
     - 0
     - +36.6 / +35.0 at SS (A / B, read-back)
     - none
     - not run
     - as route 6 / ECO 5
     - handoff_1
   * - Sign-off 9: release run, ``make signoff`` from a clean checkout of 49e6c6e
     - both revisions rebuilt to the same databases (SHA-1); SIGNOFF PASS smc-base and smc-eco; every own check passes
     - +52.6 / +66.3 (A / B, sign-off)
     - 0
     - +11.1 / +11.6 at FF (A / B, sign-off)
     - none
     - 0 markers
     - as route 6 / ECO 5
     - signoff_9
   * - Scan 2 attempt 1: chains by the tree, scan enable leaves of 24 fF and 12 um (``SMC_SCAN=tree``)
     - clock tree stage
     - +83.1 / +200.6 (SS / FF, one corner a session)
     - 0
     - +3.7 / -2.6 (SS / FF; the FF miss on scan-in ports)
     - none
     - not routed
     - 5,275 standard cells; 461 hold cells
     - scan_2
   * - Scan 2 attempt 2: leaves of 36 fF and 15 um, the top buffer at the port
     - clock tree stage; the top net 712.3 ps of slew at SS, not routed
     - +83.1 / +200.6
     - 0
     - +4.0 / -2.0
     - none
     - not routed
     - 5,258; 462 hold cells
     - scan_2
   * - Scan 2 attempt 3: the top at its centre with repeaters from the port, regions turned by cost
     - clock tree stage
     - +83.1 / +200.6
     - 0
     - +12.2 / -0.9
     - none
     - not routed
     - 5,258; 469 hold cells
     - scan_2
   * - Route 7: scan 2 attempt 3 routed (``build/backend-scan``)
     - final database and GDS
     - +13.6 / +208.6 (flow, after route repair)
     - 0
     - +27.2 / +10.2 (flow)
     - none
     - 0 markers
     - 8,432 design area (8,824 for route 6); 664 hold cells
     - scan_2
   * - Sign-off of route 7 (``signoff run -D backend=build/backend-scan``), not recorded
     - every check passed but record, which compares with release 1.1's figures
     - +13.6 (SS, sign-off)
     - 0
     - +10.2 at FF (sign-off)
     - none
     - 0 markers
     - 5,230.6 (sign-off cell area)
     - scan_2
   * - ECO 6: revision B on route 7 (``make eco SMC_SCAN=tree``)
     - final database and GDS; 297 added, 35 removed; the chain-order check of ``make tree-report`` fails
     - +14.9 (SS, flow)
     - 0
     - +10.1 at FF (flow)
     - none
     - 0 markers
     - as route 7 with the change
     - eco_6
   * - ECO 7: ECO 6 with the rehang round's restitch and the clock slew round (``make eco SMC_SCAN=tree``)
     - final database and GDS; 297 added, 35 removed; ``make tree-report`` passes its chain order
     - +14.7 (SS, flow)
     - 0
     - +10.1 at FF (flow)
     - none
     - 0 markers
     - as route 7 with the change; one leaf net split (``clkbuf_leaf_eco_split_0``)
     - eco_7
   * - Sign-off 10: route 7 and ECO 7, ``signoff run --record`` and then ``--release`` at 8441e0e (release 1.2)
     - ``SIGNOFF PASS smc-base`` and ``SIGNOFF PASS smc-eco`` in both runs; every own check passed on both
     - +13.6 / +14.7 (SS, sign-off)
     - 0
     - +10.2 / +10.1 at FF (sign-off)
     - none
     - 0 markers
     - 5,230.6 / 5,260.1 (sign-off cell area); 664 / 668 hold cells
     - signoff_10
   * - Synthesis of the repaired RTL (ingress keep fault, extension 6 groups), 5 lanes
     - netlist
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 8,020.1 (Liberty); 8,082.9 by LEF, 55.05% of the frozen core
     - route_8
   * - Route 8: the repaired RTL on the 1.6:1 die (``make backend``, empty build folder)
     - final database and GDS; the route repair's first start stopped on DRT-1231, the second passed
     - +41.8 (SS, sign-off); +60.4 / +183.6 (flow)
     - 0
     - +9.9 at FF (sign-off)
     - none
     - 0 markers
     - 5,387.0 (sign-off cell area); 714 hold cells
     - route_8
   * - ECO 8: revision B on route 8 (``make eco``)
     - final database and GDS; 292 added, 39 removed; the first start stopped in the edit round (ODB-0372), the second ran with the cone step's register pairing
     - +10.8 (SS, sign-off and flow)
     - 0
     - +10.1 at FF (sign-off and flow)
     - none
     - 0 markers
     - as route 8 with the change; three added leaf buffers (two for added flops, one split)
     - eco_8
   * - Sign-off 11: route 8 and ECO 8, ``signoff run --record`` and then ``--release`` at fce313e
     - ``SIGNOFF PASS smc-base`` and ``SIGNOFF PASS smc-eco``; every own check passed on both
     - +41.8 / +10.8 (SS, sign-off)
     - 0
     - +9.9 / +10.1 at FF (sign-off)
     - none
     - 0 markers
     - 5,387.0 / 5,416.0 (sign-off cell area); 714 / 719 hold cells
     - signoff_11
   * - Keep class 1: the class order of a keep fault in the first two beats (``make keep-class``, bench only)
     - fails on the RTL of fce313e (route 8, ECO 8); passes on the parser fix at the head of main, which is not laid
       out
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not synthesized
     - keep_class_1
   * - Synthesis of the class-order mend (commit 5cfdba9), 5 lanes
     - netlist
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 7,985.1 (Liberty), 41,974 cells; 8,047.9 by LEF, 54.81% of the frozen core
     - route_9
   * - Route 9: the class-order mend on route 8's die (``make backend``); route repair and final stages run three times
     - final database and GDS; register skew 95.7 ps, then 81.4 ps with the new skew step at a goal of 80 ps, then 66.0 ps at SS (76.0 at FF) at a goal of 72 ps
     - +36.7 (SS, sign-off); +45.1 / +175.5 (flow)
     - 0
     - +6.8 at FF (sign-off)
     - none
     - 0 markers
     - 5,325 (sign-off cell area); 224 delay buffers in front of 149 leaves
     - route_9
   * - ECO 9: revision B on route 9 (``make eco``), four starts
     - final database and GDS; 293 added, 1 resized, 59 removed; the cone step copies from an area-mapped synthesis and maps the gates again for area (320, 284, then 213 gates); a last round swaps one base buffer to SLVT
     - +1.6 (SS, sign-off); +6.7 (flow)
     - 0
     - +10.1 at FF (sign-off and flow)
     - none
     - 0 markers
     - as route 9 with the change; six added leaf buffers
     - eco_9
   * - Sign-off 12: route 9 and ECO 9, ``signoff run --record`` at 748c8cc and 477d74a, ``--release`` at d20f7c5 (revision A) and 1d25091 (revision B)
     - ``SIGNOFF PASS smc-base`` and ``SIGNOFF PASS smc-eco``; every own check passed on both
     - +36.7 / +1.6 (SS, sign-off)
     - 0
     - +6.8 / +10.1 at FF (sign-off)
     - none
     - 0 markers
     - 5,325 / 5,352.6 (sign-off cell area); 645 / 682 hold cells
     - signoff_12
   * - Keep class 2: a keep fault on the first beat, judged by that beat alone (``make keep-class``, model and bench only)
     - two added messages fail against the old model (``MSG_OTHER`` 2, expected 4); pass on both revisions' RTL once the model judges such a message by its first word
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not synthesized
     - keep_class_2
   * - ECO 10: revision B on route 9, ECO 9's rounds to the clock round, then a hold round that sizes up drivers above the slew target (``make eco``)
     - final database and GDS; 293 added, 2 resized (three flops to SDFHx2, one of them the base's), 59 removed
     - +1.6 (SS, sign-off); +6.7 (flow)
     - 0
     - +10.1 at FF (sign-off and flow)
     - none
     - 0 markers
     - 5,352.6 (sign-off cell area); worst signal slew 276.0 ps at SS (302.0 in ECO 9)
     - eco_10
   * - Sign-off 13: ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout (commit 4a9d071), route 9 and ECO 10 rebuilt; ``--release`` at 93ea9dc
     - ``SIGNOFF PASS smc-base`` and ``SIGNOFF PASS smc-eco`` in both; every own check passed on both; route 9's and ECO 10's databases equal the working checkout's
     - +36.7 / +1.6 (SS, sign-off)
     - 0
     - +6.8 / +10.1 at FF (sign-off)
     - none
     - 0 markers
     - 5,325 / 5,352.6 (sign-off cell area)
     - signoff_13
