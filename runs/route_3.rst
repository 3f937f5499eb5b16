Route 3: BUFx8 tree root, and the first post-route repair that routes clean
=========================================================================

``make signoff`` was started on a fresh clone of commit e76f214 with an empty build folder. It ran every stage to
the GDS on 8 threads, then sign-off (sign-off 3a below) and the project's own checks. The post-route repair stage
was then rebuilt in separate checkouts on copies of the routed database, as described below.

Changes since route 2
---------------------

* The tree builder takes a BUFx8 as its root cell, and so for its latency-balancing buffers, in place of a BUFx16f
  (``runs/idle_power_2.rst``).
* ``repair_design`` runs a second time at global route, after ``repair_timing``.

Results
-------

Synthesis and placement took 15 minutes. The chains are 298 MAC flops and fifteen core chains of 353 to 355. The
tree stage took 131 s, global routing 216 s and detailed routing 3,870 s, with no overflow and no marker::

   [INFO FLW-0950] global route after repair, slow: setup WNS 1.7 ps, TNS 0.0 ps, hold WNS 30.7 ps, TNS 0.0 ps
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Stage (ps)
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - Clock tree, repaired
     - +0.4
     - +162.8
     - +21.7
     - +14.8
   * - Global route, repaired
     - +1.7
     - +158.7
     - +30.7
     - +14.8
   * - Final, extracted
     - +32.3
     - +173.8
     - +20.5
     - +1.4

The worst path at the tree and at global route is again the reset port into the core synchronizer (1 ns bound,
625 ps of it port budget). Cell area is 8,902 um2 (61% of the core), the signal wire 346,926 um with 496,517 vias.

``make tree-report`` on the final database:

.. list-table::
   :header-rows: 1

   * - Item (ps)
     - Slow
     - Fast
   * - Register skew (limit 80)
     - 79.7
     - 44.1
   * - Insertion delay (limit 350)
     - 344.8
     - 193.8
   * - SRAM lead on the register mean
     - 25.6
     - 18.3

The smaller root cell left 0.3 ps of skew margin and 5.2 ps of insertion margin at the slow corner, against 5.7 and
28.6 ps in route 2.

Sign-off 3a
-----------

The full sign-off run on this database passed 23 checks and ended::

   SIGNOFF FAIL smc-base (not signed off): 23 passed; failed: gatesim, record; open: mutants, power, ir, clocks, electrical

* gatesim failed every run on the final netlist, and the power and IR runs stopped on the same fault::

     fail final/test=idle: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle -1 (4.140 ns): a core clock output changed 1.015 ns after the core edge

  The cells have no delay there, and 1.015 and 1.235 ns are MAC clock edges. In the netlist ``scan_out[0]``
  follows the last flop of the MAC chain, which toggles in functional operation, and the bench held ``scan_out``
  to the core edge and to known values. The interface specification leaves ``scan_out`` unspecified outside scan
  shift, so the bench no longer checks it there (commit e09e699). A run of gatesim, power and IR on this database
  with that bench then passed gatesim (24 of 24) and both drop items::

     PASS  gatesim      24 of 24 items passed, 375 s
     drop/VDD: 0.93043 % (at most 2), 6.51 mV at g_lane[2].u_lane.g_grid[1].u_ram.u_macro (81.832, 18.048)
     drop/VSS: 0.92071 % (at most 2), 6.45 mV at g_lane[1].u_lane.g_grid[0].u_ram.u_macro (61.96, 80.328)
     figures: power_mw=25.278

* electrical: 141 pins over the 320 ps slew limit at SS (121 at TT, 130 at FF), worst 525.5 ps::

     fail slew/func/SS: 141 pins over; worst _52041_/A1 0.5255 ns (at most 0.32), _50036_/B2 0.5254 ns (at most 0.32)

  The flow's own extraction gives the same figure (525.53 ps). The worst net, ``net3711``, is a BUFx5 that placement
  buffering made, with 17 loads over 52 by 22 um. The global-route estimate kept it under the 20% repair margin, so
  the second design repair at global route found nothing to do, and the count rose from route 2's 110.

* clocks: 75.8 ps of clock slew at TT on ``u_core_reset.sync_q`` against 60 ps, 2 of 5,623 pins. The flow places
  the core reset synchronizer beside the clock root before the tree is built, and the tree builder hung its two
  flops on leaf buffers of the ungated register tree at 26 to 28 um by 77 to 80 um, about 90 um away.

* record: ``runs/signoff.csv`` did not exist yet.

* mutants: 25 of 30 as before (``runs/mutants_3.rst``).

The project's own checks passed but for idle power: floorplan, tree report, four-state simulation, scan shift
simulation and SLVT share (3,206 of 43,744 cells, 7.3%). Idle power is 18.55% (``runs/idle_power_2.rst``).

Post-route repair
-----------------

The repair stage (``flow/repair_route.tcl``) was run on a copy of this routed database. As in route 2, the router
ran away in its first iteration::

   Completing 30% with 653548 violations.

Route 2's repair had broken the database the same way, with other net lists. What both runs shared was an
extraction in the same session ahead of the repair, and the final stage already writes its database ahead of its
own extraction, because that drops the router's patches. The stage now extracts the routed database in a session
of its own (``5_3_extract``) and the repair session only reads its SPEF. It also compares every net's pins before
and after the repair, reroutes each net whose pins changed, keeps buffer removal, cloning and pin swaps out, and
holds every unchanged cell in place during legalization. With that, the same repair (10 buffers and one resize on
21 nets, 2 hold buffers, 28 nets rerouted) gave::

   [INFO DRT-0199]   Number of violations = 860.

in the first iteration instead of a runaway. The run did not reach an end, though: over the next 24 passes the count
fell to 22 and then wandered between 22 and 45, and the run was stopped.

The stage also gives a register clock pin that the tree hung on a leaf buffer more than 60 um away a BUFx4 of its
own beside it, fed from the leaf buffer's input. On this database that takes the two reset synchronizer flops and
nothing else (at 40 um it also took SRAM clock gates and four other flops, and clock gates are now left out).

A second run (commit 6a903f7, in the route 3 checkout) also rerouted the nets of every cell within 1 um of a new
or changed cell, on the guess that the new pins shorted old vias, which made 1,064 rerouted nets. Its marker count
by pass was::

   6467 1370 1173 139 47 29 28 28 23 23 ... 24 24 22 22 21 21

and after 60 passes 21 remained::

   Viol/Layer          M1     M2     M3     M4
   Metal Spacing        1      0      0      0
   Short                7      5      4      4

The guess was wrong, or not the whole cause. The run was stopped before the router wrote its marker report, so the
nets of these shorts are not known. The final stage therefore still reads the detailed route itself (commit
594b184), and the slew and clock slew misses stand. The next step is to stop the router after about 10 passes,
read the markers' nets from the database, and destroy and reroute those.

Sign-off 3b
-----------

The full sign-off run was repeated on the same final database with the bench of commit e09e699, and with
``--record`` to write ``runs/signoff.csv``. Its result is ``runs/signoff_3.rst``.
