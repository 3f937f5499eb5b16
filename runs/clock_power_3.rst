Clock power 3: route 6, the region build routed
===============================================

Attempt e of runs/clock_power_2.rst, the region build, was routed as route 6 (``make gds SMC_TREE=region``) on 8
threads.

First try: the trunk's non-default rule
---------------------------------------

Global route assigned a double-width, double-spacing rule on M4 to M7 to the 75 trunk nets (the clock pins, the
root and stand-in buffers, the region gates' outputs, the latency buffers and the region drivers). Global route had
no overflow and met timing (+84.5 ps setup at SS, +19.0 ps hold at FF), but detailed routing stalled. From its tenth
iteration to its eighteenth it kept 38 markers, every one on a trunk net::

   violation type: Rect Only
        srcs: net:core_clk
        bbox = (71.9040, 0.0960) - (71.9280, 0.1440) on Layer M5
   violation type: Metal Spacing
        srcs: net:mac_clk net:ing_tlast
        bbox = (0.0360, 82.9680) - (0.1370, 83.0280) on Layer M4

36 were RECTONLY corners of the wide wires at vias on M4 and M5, 2 the MAC clock's wide wire beside the west
pins. The run was stopped in its eighteenth iteration. The rule is now off by default (``CLOCK_TRUNK_NDR``), and
the trunk routes with default width like the rest of the tree. The tree and power figures of the clock tree stage
were estimated without the rule, so they stand.

Second try
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
     - Notes
   * - global route after repair
     - +77.1 / +191.3
     - +38.0 / +17.1
     - no overflow, 789 s
   * - detailed route
     - +52.6 / +203.7
     - +36.6 / +11.1
     - 0 markers after 7 iterations, 339,709 um, 2,548 s
   * - final
     - +52.6 / +203.7
     - +36.6 / +11.1
     - repair found nothing to change

Against the first release's route 5, rebuilt here (runs/clock_power_1.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 5 (first release's tree)
     - Route 6 (region tree)
     - Run
   * - Skew / insertion at SS (ps)
     - 61.8 / 341.3
     - 51.7 / 242.5
     - ``make tree-report``
   * - Skew / insertion at FF (ps)
     - 43.4 / 199.6
     - 47.4 / 164.6
     - ``make tree-report``
   * - SRAM lead on register mean, SS / FF (ps)
     - 50.6 / 28.6
     - 32.0 / 20.6
     - ``make tree-report``
   * - Standard-cell power on the workload, sign-off (mW)
     - 2.976
     - 2.362 (12.341 less 9.979 of SRAM Liberty power)
     - sign-off power check
   * - Clock network, sign-off (mW)
     - 1.596
     - 0.986
     - sign-off ``power/instances.tsv``
   * - Idle / workload, ``make idle-power`` (mW)
     - 0.675 / 4.864 (13.87%)
     - 0.410 / 3.947 (10.38%)
     - ``make idle-power``
   * - SLVT share
     - 7.0%
     - 8.1% (3,549 of 43,695)
     - ``make slvt-check``
   * - Scan shift
     - pass
     - pass
     - ``make scan-sim``

Sign-off's figure split by cell kind (mW)::

   kind                     cells  internal  switching  leakage  total
   clock tree buffers         387    0.328     0.488     0.011   0.827
   clock gates                 95    0.084     0.070     0.005   0.159
   flops                    5,623    1.090     0.018     0.016   1.124
   other cells             37,590    0.072     0.142     0.039   0.253
   standard cells                                              2.362

Against release 1.0, standard-cell power falls 18.9% on the workload's window (4.38 mW allowed) and 20.6% over the
whole workload by sign-off (2.68 mW allowed), and idle falls from 0.675 to 0.410 mW (0.50 mW allowed).

Sign-off of the region build
----------------------------

``signoff run signoff/smc.toml -j 7 -D design_file=design-region.json -D synth=build/flow/smc-region/synth/synth.v
-D backend=build/backend-region -D odb=build/backend-region/6_final.odb`` at commit 7fccc37 ran every check on
route 6::

   SIGNOFF FAIL smc-base (not signed off): 28 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels
   fail pending/cell_power_mw: nothing fails under the pending row smc-base:goals:cell_power_mw: remove the row
   fail setup_slack_ns: 0.052611, recorded as 0.008321 (within 0.025)

Both failures are the region build's own improvements read against the default build's records: the goal passes
(``cell_power_mw`` 2.3619), so its pending row has nothing to cover, and ``runs/signoff.csv`` holds release 1.0's
figures (power 26.155 against 25.541 mW, setup 8.3 against 52.6 ps, cell area, wire length) and no
``cell_power_mw``. Both go once the region tree is the default and is recorded. Slack (+52.6 ps setup, +11.1 ps hold
at FF), clocks, electrical, routing, drc, lvs, ir, power, gatesim, coverage and mutants passed. The project's own
checks on route 6: ``make tree-report`` passes (above), ``make gate-check`` with the region RTL and route 6's
netlist passes all twelve RTL runs and the netlist run with all 95 gate cells watched (52 ICGx3, 17 ICGx5 and 26
ICGx8DC, SLVT), ``make xcheck`` on the region RTL passes, ``make scan-sim`` and ``make slvt-check`` pass.

The region build is not yet the default: revision B has not been derived on it, so the goal stays open in
``signoff/pending`` for the default build.

Revision B was then derived on route 6 (ECO 5, ``runs/eco_5.rst``), the region tree became the default build
(commit e0db5a9), and both revisions were signed off on it (sign-off 8, ``runs/signoff_8.rst``).
