Scan and hold 1: hold-repair cells, scan pairs and the scan enable on route 6
==========================================================================

What was run
------------

``make scan-hold SCAN_HOLD_DIR=build/scan-hold/route6 SCAN_HOLD_POWER_SIGNOFF=build/signoff/base-record/power/instances.tsv``
on route 6's databases as release 1.1 builds them (``build/backend``: ``4_cts``, ``5_1_grt``, ``5_3_repair`` and
``6_final``, with ``6_final.spef`` and ``6_final.def``), after ``make idle-power`` on the same final database
(idle 0.410 mW, workload 3.947 mW, as in sign-off 8). ``flow/scan_hold.tcl`` lists each stage's instances, then
times the final database one corner a session (SS, TT, FF; functional constraints; the scan enable's case analysis
lifted for its slews); ``flow/scan_hold.py`` joins the tables. A hold-repair cell is one named ``hold`` and a number,
as the flow's ``repair_timing`` names them, and is counted at the first stage whose database holds it. Its kind is
read from its worst hold path at FF: the path's start (a register clock pin, an SRAM clock pin or an input port) and
the end, past hold and repair buffers, with the least hold slack (a scan input, a data pin, an SRAM pin or an output
port). Power per cell is sign-off 8's ``power/instances.tsv`` (TT, sign-off's activity) and the workload run of
``make idle-power``: ``flow/instance_power.tcl`` reads the VCD that the workload run leaves
(``build/power/workload.vcd``) with the same database, constraints, extraction and typical Liberty as
``tests/power/run_power.tcl``, which is locked, and writes each instance's power. Every table is in
``runs/scan_hold_1_tables.rst``, written by the script.

The script was seen to fail on bad inputs (``runs/checks_bad_input.rst``): a workload power table without one hold
cell, a hold cell of an unknown kind, a slack that is not a number, a last stage's instance list that lacks the hold
cells, constraints without a hold uncertainty and a missing SPEF.

Hold-repair cells
-----------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Clock tree
     - Global route
     - Route repair
     - Final
     - All
     - Area (um2)
     - Power, sign-off (uW)
     - Power, workload (uW)
   * - scan input between flops
     - 3,851
     - 1,732
     - 0
     - 0
     - 5,583
     - 407.00
     - 13.53
     - 25.16
   * - scan input of a chain's first flop
     - 15
     - 11
     - 0
     - 0
     - 26
     - 1.90
     - 0.00
     - 0.00
   * - functional, register to register
     - 88
     - 141
     - 0
     - 0
     - 229
     - 16.69
     - 0.96
     - 1.82
   * - SRAM
     - 2
     - 0
     - 0
     - 0
     - 2
     - 0.15
     - 0.42
     - 0.81
   * - port
     - 330
     - 22
     - 0
     - 0
     - 352
     - 25.66
     - 3.65
     - 6.67
   * - all
     - 4,286
     - 1,906
     - 0
     - 0
     - 6,192
     - 451.40
     - 18.57
     - 34.46

All 6,192 are BUFx2 in RVT. 5,609 of them (90.6%) are on scan inputs; they hold 8.0% of sign-off 8's standard-cell
area (5,622.27 um2) and 0.8% of its standard-cell power (2.362 mW), 0.9% of the workload's (3.947 mW). No stage
removed a hold cell that an earlier one had inserted.

Scan-input pairs at FF
----------------------

Each scan flop's scan input, with the flop that launches into it, by how much of the clock path the two share.
The skew is the capture clock, less the reconvergence pessimism, after the launch clock; the slack without the
cells takes the path's delay from the launching flop's output to the scan input out of the slack, which leaves out
the few ps of a direct wire.

.. list-table::
   :header-rows: 1

   * - Clock relation
     - Pairs
     - With hold cells
     - Hold cells
     - Skew median / 90% / max (ps)
     - Clock to QN median (ps)
     - Slack without the cells median / 10% / min (ps)
   * - same leaf buffer
     - 2,592
     - 1,644
     - 1,647
     - 0.5 / 1.3 / 5.6
     - 33.7
     - 16.1 / 12.2 / 8.1
   * - same gated branch, other leaf
     - 718
     - 566
     - 610
     - 4.5 / 9.8 / 27.9
     - 33.5
     - 12.8 / 5.2 / -5.4
   * - same region, other branch
     - 1,599
     - 1,447
     - 2,145
     - 9.3 / 19.8 / 42.1
     - 31.6
     - 7.0 / -3.9 / -28.7
   * - other region
     - 696
     - 617
     - 1,274
     - 18.0 / 31.0 / 51.5
     - 32.5
     - 0.1 / -15.8 / -41.6
   * - chain's first flop, from its port
     - 16
     - 9
     - 26
     - 32.4 / 39.5 / 51.3
     - (port)
     - -48.8 / -59.4 / -67.8

The library hold time on SI is 6.5 to 7.0 ps at the median in every row.

Two causes show:

- The chain order. Stitched by location over 5 um columns, 3,013 of the 5,605 pairs between flops cross from one
  leaf to another, 2,295 of them into another gated branch or region, where the capture clock comes up to 51.5 ps
  after the launch at FF. Those pairs carry 4,029 of the scan hold cells.
- The flow's hold margin. Pairs on one leaf have 0.5 ps of skew at the median and 8.1 ps of slack at the least
  without any cell, more than sign-off's hold limit of 6 ps, yet 1,644 of the 2,592 took a cell. Their slack is
  about the clock-to-QN delay less the hold time and the 10 ps hold uncertainty, 16 ps at the median, which is
  below the margins that the flow repairs to (15 ps at the clock tree stage, 20 ps at global route, on top of the
  uncertainty). The margins were set from the worst paths' estimate error (``runs/route_4.rst``).

The estimate error of scan pairs was read from the same script on the clock tree stage's database (placement
estimate, FF) against the final one, for the pairs whose launching flop and hold cell count did not change: the
final slack less the clock tree stage's is -0.1 ps at the median and -3.0 ps at the 1st percentile on one leaf
(1,765 pairs; one outlier at -31.6 ps), -2.9 / -4.2 ps within a branch, -3.1 / -5.8 ps within a region and
-6.2 / -9.8 ps between regions (5th / 1st percentile).

The 352 port cells sit on paths from the inputs, whose hold budget starts at the mean clock arrival, to registers
clocked later; they come from the interface budget, not from scan, and stay.

Scan enable network
-------------------

Port buffering and repair passed ``scan_en`` by, since the functional constraints hold it at 0, and the clock tree
stage buffered it with one BUFx12f and one ``repair_design`` with the case analysis lifted. The result is 116
buffers (101 BUFx24 and 14 BUFx16f in RVT behind one BUFx24 in LVT) in chains up to 22
buffers deep, each driving up to 87 SE pins and the next buffer. The worst slews:

.. list-table::
   :header-rows: 1

   * - Driver
     - Loads (scan flop / gate / buffer)
     - Routed wire (um)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``wire4810`` (BUFx24, 16 buffers below the port)
     - 79 / 0 / 1
     - 73.6
     - 284.1
     - 283.1
     - 295.8
   * - ``wire4809`` (BUFx24, 17 deep)
     - 80 / 0 / 2
     - 66.5
     - 283.4
     - 282.3
     - 295.6
   * - ``wire4845`` (BUFx24, 10 deep)
     - 79 / 1 / 1
     - 86.7
     - 278.8
     - 278.6
     - 292.1

These equal sign-off 8's worst signal slews at TT and FF (283.1 and 295.8 ps on
``u_expand.g_entry[2].stored_q[72]``'s SE). Each such branch is one wide buffer with about 80 SE pins (84 fF at
1.05 fF each) behind 70 to 90 um of M2 to M4: the wire's resistance, not the buffer, sets the slew (for
``net4843``, the branch of ``wire4845``, 2,238 ohm to its farthest pin; ``runs/eco_5.rst``). Sign-off 8's worst at
SS, 303.6 ps, is not on the scan enable: it is on ``place3565/A``, on the net of an AND3x1 (``_48448_``). The route
repair's ``repair_design`` (a 10% margin, so 288 ps) reported one slew violation and changed no cell, and the flow's
own timing of the final database reads the same 303.6 ps on that pin.

What follows
------------

- Chains in the clock tree's order, so that consecutive flops share a leaf and a crossing between leaves is placed
  where the skew is known and small (plan, Scan).
- Scan inputs repaired to a hold margin of their own, after the functional paths: 10 ps at the clock tree and global
  route stages, which covers the estimate error above (at most 9.8 ps at the 1st percentile between regions,
  3.0 ps on one leaf), while functional paths keep 15 and 20 ps.
- A scan enable tree designed by load and reach, in RVT, whose leaves hold about 20 SE pins within 15 um.
- A driver up-size after the route repair for any pin left above the slew target.

The attempts are in ``runs/scan_2.rst``.
