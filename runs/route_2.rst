Route 2: the whole flow from a clean checkout
=============================================

``make signoff`` was started on a fresh clone of commit 5fea461 with an empty build folder and ran synthesis,
floorplan, placement, the clock tree, global and detailed routing on 8 threads. The post-route repair stage
(``flow/repair_route.tcl``) then failed, as described below. Commit 6e2e22c took that stage out of the chain and
changed only the bench cases, the power harness and ``flow/backend.mk``, none of which the stages up to detailed
routing read, so ``make signoff`` was run again in the same checkout at 6e2e22c and went on from the routed
database to the final views, the GDS and sign-off (sign-off 2).

Changes since route 1
---------------------

* The scan stitch names its port buffers ``scan_in_buffer_N`` and ``scan_out_buffer_N``, without a bus index, and
  gives a buffer to a scan input that port buffering skipped.
* The core reset synchronizer is placed beside the clock root before the tree is built.
* ``repair_design`` keeps 20% slew and capacitance margins at placement, after the tree and at global route.
* The shift constraints hold both resets released by case analysis.

Results
-------

Synthesis gave the same netlist as before (40,581 cells, 7,866.8 um2). The chains are 298 MAC flops and fifteen
core chains of 353 to 355. Global routing ended without overflow::

   Total          1883883        597780           31.73%             0 /  0 /  0

The router took 6,056 s with other jobs on the machine, and its marker count fell to none::

   [INFO DRT-0199]   Number of violations = 18855.   (first iteration)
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
     - +1.9
     - +159.3
     - +29.7
     - +14.7
   * - Global route, repaired
     - +6.1
     - +163.1
     - +29.6
     - +9.2
   * - Final, extracted
     - +33.2
     - +178.5
     - +21.1
     - +4.8

The worst setup path at the tree and at global route is now the reset port into the core synchronizer, which the
move to the root lengthened (``core_rst_n`` to ``u_core_reset.meta_q``, a 1 ns bound that includes the 625 ps
port budget). The worst register path had 100.6 ps at global route. Cell area is 8,992 um2 (61% of the core), and
the signal wire 347,835 um with 499,268 vias.

``make tree-report`` on the final database and its extraction:

.. list-table::
   :header-rows: 1

   * - Item (ps)
     - Slow
     - Fast
   * - Register skew (limit 80)
     - 74.3
     - 58.0
   * - Insertion delay (limit 350)
     - 321.4
     - 202.2
   * - SRAM lead on the register mean
     - 27.0
     - 18.4

Post-route repair
-----------------

On the extracted routing, ``repair_design`` found 30 nets over the slew limit with its 10% margin and inserted 13
buffers; hold repair added one buffer. After ``global_route -end_incremental`` the detailed router started from
the 63 changed nets, but its marker count grew to 1,733,127 and the session stopped::

   Completing 30% with 657345 violations.
   Completing 100% with 1733127 violations.
   Error: checkConnectivity break, net scan_in[0]
   Segmentation fault

The cause was not found in this session. The final stage therefore reads the detailed route itself, and the slew
that the repair was meant to remove remains: the flow's own extraction has about 160 pins over 320 ps at the slow
corner, the worst 503 ps on net ``net3976`` (a BUFx6f driving 18 loads over 54 fF of wire). Such nets carry the
merge forwarding across the lanes, and their wire was longer after routing than in the placement estimate.

Not run
-------

No ECO round was completed. The core reset synchronizer beside the root left only 6 ps on its port path at global
route, which the final extraction should be checked against in sign-off.
