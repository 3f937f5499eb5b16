Idle power 1: clock tree database
=================================

``make idle-power`` compares the standard-cell power of the bench's idle run (strobes running, no sections) with
that of its workload run (sustained sections), against the specification's limit of 15%. No routed database
existed when it was run, because detailed routing had stopped on the router's options, so it read the clock tree
database ``build/backend/4_cts.odb`` (clock tree 1) with wires estimated from placement
(``estimate_parasitics -placement``). No SPEF was read. The figures are therefore estimates until the check is
repeated on ``6_final.odb`` with its extraction.

Method
------

The netlist was written from that database and simulated in Verilator 5.046 with the kit's cell models at zero
delay, the flops' 10 ps output aside, under the harness ``tests/power/power_tb.sv``. On the netlist both runs
passed every mask and readback check of the bench. Only the check that outputs change exactly at their clock
edge failed, as it must with the models' flop delay and with ``scan_out`` driven from the chain ends::

   SUMMARY idle: strobes 107, masks checked 107, beats sent 88, messages 44 (0 cut by MAC reset), readbacks checked 27, ...
   SUMMARY workload: strobes 105, masks checked 105, beats sent 280, messages 108 (0 cut by MAC reset), readbacks checked 27, ...

Activity was recorded from the first strobe, after configuration, to the end of each run (0.416 to 35.601 us for
idle, 0.441 to 34.986 us for the workload). The design's nets were traced and each net's activity was given to the
pins on it, which annotated 153,745 of 154,517 pins in each run (99.5%). Tracing the cells' ports directly ran
about thirty times slower. Power was then reported in OpenROAD at the typical corner with the functional
constraints (``sdc/smc_func.sdc``) and propagated clocks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - Idle
     - Workload
   * - Sequential
     - 0.144
     - 0.417
   * - Combinational
     - 0.066
     - 0.112
   * - Clock network
     - 0.754
     - 1.112
   * - Standard cells
     - 0.964
     - 1.641
   * - SRAM macros (left out)
     - 2.203
     - 2.946

Idle standard-cell power is 58.73% of the workload's, against a limit of 15%, so the check fails::

   idle-power: idle 0.964 mW over workload 1.641 mW is 58.73%, limit 15%: FAIL

The clock network takes 78% of the idle figure and rises by less than half under the workload, while sequential
power nearly triples. The workload itself is light, because a slot of eight 14-symbol sections merges in 112 of
its 3,584 core cycles, so the merge lanes are idle for most of either run. Which branches carry the idle clock power (the tree above the unit gates, the
ungated registers, or the MAC side) was not broken down.

Bad inputs
----------

Because the check fails on the design, its bad inputs were tried against a limit of 60%, at which the true
activity passes. With the idle run's activity replaced by the workload's, the ratio rose to 100% and the check
failed. With the net trace read as it leaves the simulator, without giving each net's activity to its pins, only
the ports and a few pins were annotated and the check stopped before any ratio. With a database that does not
exist it stopped before the netlist.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - True activity, limit 60%
     - 58.73%, pass
   * - Idle activity replaced by the workload's, limit 60%
     - 100.00%, FAIL
   * - Idle net trace without the pin mapping
     - 2,555 of 154,517 pins annotated (1.7%), FAIL
   * - ``POWER_ODB`` naming a missing ``6_final.odb``
     - no database, FAIL

Not run
-------

The routed database, its extraction and the slow corner were not used. Figures on the routed design will differ
by the clock wires, which the placement estimate takes on M5.
