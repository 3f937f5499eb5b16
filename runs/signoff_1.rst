Sign-off 1: first run on the routed block
=========================================

The routed database of route 1 (``build/backend/6_final.odb`` and ``6_final.gds``, commit fef944e) was judged
by ``signoff run signoff/smc.toml`` in four runs side by side, one for each group of checks, since a single whole
run would not have ended within the session: ``--only timing``, ``--only logic``, ``--only
decks,placement,macros,grid,routing,antenna`` and ``--only power,ir``. The function group (gatesim, coverage,
mutants), the project group and ``make signoff`` were not run on this database. The logic run's ``rtl`` check had
not ended when this record was written, and its result is not known.

Passed
------

::

   PASS  placement    4 of 4 items passed, 20 s
   PASS  grid         7 of 7 items passed, 48 s
   PASS  macros       7 of 7 items passed, 146 s
   PASS  lvs          7 of 7 items passed, 187 s
   PASS  routing      6 of 6 items passed, 536 s
   PASS  drc          3 of 3 items passed, 1210 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  crossings    7 of 7 items passed, 89 s
   PASS  corners      11 of 11 items passed, 320 s
   PASS  constrained  19 of 19 items passed, 503 s
   PASS  exceptions   3 of 3 items passed, 503 s
   PASS  sdc          23 of 23 items passed, 504 s

The DRC deck ran on 36 of the die's 160 windows, drawn by sign-off, and left 27,182 markers in 19 rules that stock
blocks also break unjudged. The SRAMs are black boxes taken as their LEF pins.

In the functional mode, setup and hold are met at every corner with sign-off's own extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - SS
     - +58.6
     - +19.1
   * - TT
     - +156.3
     - +13.6
   * - FF
     - +198.3
     - +5.7

Sign-off reads a mean core clock arrival of 273 ps at SS, a clock skew of 117 ps over all registers and macros, and
a port skew of 96 ps. The project's tree report on the same database gives 73.8 ps of skew over the register sinks
and 316.6 ps of insertion at SS (route 1); the two differ in what they count.

Failed
------

::

   FAIL  parasitics   0 of 3 items passed
         fail SS: 32 of 44046 loaded nets have no or partial parasitics (unrouted or open?): _00067_, _00111_, ...
   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 685 pins over; worst _52412_/B 0.4815 ns (at most 0.32)
         fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[4], scan_in[6]
   FAIL  slack        36 of 42 items passed
         fail recovery/shift/SS: -2.2993 ns (at least 0), core_rst_n to u_core_reset.meta_q$_DFF_PN1_/SETN
         fail setup/shift/SS: -2.283 ns (at least 0), mac_rst_n to u_ing_write.u_reset_sync.meta_q$_DFF_P_/D
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 98.161 ps (at most 60), u_core_reset.sync_q$_DFF_PN1_/CLK; 9 of 5623 pins over
   FAIL  structure    5 of 6 items passed
         fail constant_output: 12 constant outputs not listed under [[allow]] what = "constant_output"
   ERROR power        the parasitics do not fit the layout (instance scan_out_buffer_scan_out\[1\]:A not found)
   ERROR ir           (the same)

Diagnosis and next fixes
------------------------

* Slew: the flow repairs design rules before routing only. The 685 pins at SS lie mostly on nets that detailed
  routing lengthened. The next run adds a ``repair_design`` round on the extracted database with incremental
  routing.
* Shift slack: the shift constraints give every port, the resets included, the tester's 3 ns budget, and the resets
  then time as ordinary inputs of a 10 ns clock. They need the same crossing bound as in the functional mode.
* Clock slew at TT: the core reset synchronizer's flops hang off repair buffers of the tree.
* Port buffers: the scan stitch connects ``scan_in[4]`` and ``scan_in[6]`` straight to a flop.
* Constant outputs: ``mask_slot[5:1]`` and ``sts_tdata[55:49]`` are constant by the specification, which keeps the
  O-RAN field widths. They are now listed under ``[[allow]]``, which this run did not see.
* Power and IR drop: the power run could not match the parasitics to the instances whose names hold a bus index
  (the port buffers that the flow names after their ports). An attempt to rename those instances in
  ``flow/final.tcl`` also caught every instance under a generate block and broke the SPEF, and was taken back. The
  32 nets without full parasitics may have the same cause. Both stay open.

Every failing item stands in ``signoff/pending`` with its figure.
