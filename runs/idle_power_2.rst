Idle power 2: routed database, sustained workload
=================================================

``make idle-power`` was run by ``make signoff`` on the final database of route 3 (``runs/route_3.rst``, commit
e76f214) with its extraction (``read_spef 6_final.spef``), at the typical corner. The method is that of
``runs/idle_power_1.rst``. Two things changed since then. The workload run now ends in six slots of sustained
traffic at a 74% merge duty, and its power window covers those slots alone. The clock tree's root cell, of which the
tree builder also makes its latency-balancing buffers, is a BUFx8 in place of a BUFx16f.

Result
------

::

   idle-power: idle     standard cells 0.755 mW (total 2.959, SRAM macros 2.203), 154328 of 155087 pins annotated (99.5%)
   idle-power: workload standard cells 4.071 mW (total 19.212, SRAM macros 15.141), 154328 of 155087 pins annotated (99.5%)
   idle-power: idle 0.755 mW over workload 4.071 mW is 18.55%, limit 15%: FAIL

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - Idle
     - Workload
   * - Sequential
     - 0.143
     - 1.594
   * - Combinational
     - 0.067
     - 0.365
   * - Clock network
     - 0.545
     - 2.112
   * - Standard cells
     - 0.755
     - 4.071

``tests/power/clock_breakdown.tcl`` splits the clock network by place in the tree. A buffer counts as gated when a
clock gate lies above it.

.. list-table::
   :header-rows: 1

   * - Clock cells (mW)
     - Cells
     - Idle
     - Workload
   * - core_clk tree buffers, ungated
     - 27
     - 0.232
     - 0.232
   * - core_clk latency buffers, ungated
     - 32
     - 0.183
     - 0.183
   * - core_clk tree buffers below clock gates
     - 798
     - 0.052
     - 1.394
   * - Clock gates
     - 95
     - 0.032
     - 0.132
   * - mac_clk tree and latency buffers
     - 13
     - 0.032
     - 0.032
   * - Dummy loads of the tree builder
     - 527
     - 0.014
     - 0.139

Of the 0.755 mW idle figure, 0.415 mW is the ungated core trunk: the top of the tree, and the latency buffers that
the tree builder inserts above the clock gates to balance the gated branches, and above the ungated register tree,
whose root waits behind a chain of seven of them. These buffers are clocked at 800 MHz whether or not anything is
merged.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Stage and estimate
     - Idle trunk or idle figure
     - Cost
     - Outcome
   * - Unit clock gates fixed beside the root during the tree build
     - clock tree, placement wires (earlier session, old workload)
     - not measured
     - insertion 417 ps against 350, setup -65 ps on the reset port
     - dropped
   * - Root and latency buffer cell BUFx16f, BUFx8, BUFx4
     - clock tree, placement wires (earlier session)
     - trunk 0.617, 0.429 and 0.385 mW
     - setup at the tree +1.9, +0.4 and -62 ps
     - BUFx8 taken; routed ratio 18.55%
   * - No latency balancing (``-no_insertion_delay``)
     - clock tree, placement wires, this workload
     - idle 0.633 mW, workload 3.937 mW, 16.1%
     - register skew 187.7 ps at SS against 80
     - dropped

``-delay_buffer_derate 0`` was also tried and changed nothing: the tree came out the same, with the same 37
latency buffers and the same slack. The BUFx8 root on the same
clock-tree database gave 0.763 mW idle and 4.068 mW workload (18.76%), so the routed figure is within 0.2 points
of the estimate.

Open
----

The target is missed by 3.6 points and stays in ``signoff/pending``. Even with no latency buffer at all the ratio
was 16.1%, so closing it needs the ungated trunk itself to shrink. The fix judged next is to move each latency
buffer from above its clock gate to below it, where it is stopped with its branch, which would leave the balance
unchanged and take up to 0.14 mW out of the idle figure; and to look at which ungated registers hold the 27 top
buffers busy. Neither was run.
