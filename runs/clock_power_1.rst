Clock power 1: where the first release's power goes, measured twice
=================================================================

Release 1.0's revision A was rebuilt here from the RTL of commit 87385f0 (the release's content) to route 5's final
database, which repeated route 5's figures: sign-off power 26.155 mW, skew 61.8 ps and insertion 341.3 ps at SS
(``make tree-report``). Its power at TT was then measured in the two ways the project uses.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make idle-power``
     - Sign-off power check
   * - Run
     - workload run's power window, and the idle run
     - the whole workload run (``workload_ns`` 64,740.7)
   * - Standard cells, workload (mW)
     - 4.864
     - 2.976 (``power_mw`` 26.155 less ``macro_power_mw`` 23.179)
   * - Standard cells, idle (mW)
     - 0.675
     - not measured
   * - SRAMs (mW)
     - 18.063 (Liberty)
     - 23.179 (9.979 from Liberty and 11 x 1.2 from the specification)
   * - Clock network (mW)
     - 2.508 (``make clock-breakdown``)
     - 1.596 (``clock_power_mw``)

What each counts
----------------

Both run the bench's workload on the final netlist with zero cell delay, so neither counts glitches, and both take
the activity of every pin, clock pins included, so gating and stopped clocks count. Both use the TT Liberty and the
constraints' loads and drivers.

- Activity window. Sign-off averages over the whole run, 51,760 cycles from reset through configuration, the restart
  and its clear, the first slots and the sustained slots to the end. ``make idle-power`` dumps activity from the
  first strobe after cycle 29,760 to the end of the run, the sustained slots, in which the merge runs at 72% duty.
- SRAMs. Sign-off adds the specification's 1.2 mW to each of the eleven SRAMs (``[power] macro_mw``) on top of their
  Liberty power, and ``make idle-power`` reports Liberty alone. Neither figure of the SRAMs enters a target here.
- Parasitics. Sign-off extracts the final layout itself, and ``make idle-power`` reads the flow's extraction
  (``6_final.spef``) of the same layout.

Sign-off's figure split by cell kind, from its ``power/instances.tsv`` (mW)::

   kind                     cells  internal  switching  leakage  total
   clock tree buffers         918    0.692     0.732     0.004   1.427
   tree dummy loads           527    0.096     0.000     0.003   0.099
   clock gates                 95    0.046     0.024     0.000   0.070
   flops                    5,623    1.085     0.017     0.016   1.118
   other cells             38,706    0.076     0.147     0.039   0.263
   standard cells                                              2.976
   SRAMs (Liberty)             11    8.556     0.006     1.418   9.979

The clock network (tree buffers, dummy loads and gates) is sign-off's ``clock_power_mw`` exactly, and the flops its
``sequential_power_mw``.

Reconciling them
----------------

The window explains the difference. The power bench's binary of ``make idle-power`` was run once more on the
workload without its window, so that it dumped activity from the first strobe after configuration to the end of the
run, and ``tests/power/run_power.tcl`` read that activity with the flow's extraction. It gave 2.986 mW of standard
cells and 9.999 mW of SRAM Liberty power, against sign-off's 2.976 and 9.979 mW. The remaining 0.3% is the reset
and configuration cycles before the first strobe, which sign-off counts and this run does not, and the two
extractions. The locked bench and measurement were not changed for this run, and it is not a check::

   idle-power: whole    standard cells 2.986 mW (total 12.985, SRAM macros 9.999), 158578 of 159337 pins annotated (99.5%)

The sustained slots of the window run the merge, the builder and the lanes far more than the first 29,760 cycles
do, so the window's standard-cell power is 1.63 times the run's average and its SRAM power 1.81 times. Clock power is
about half of the standard cells in both: 2.508 of 4.864 mW in the window, 1.596 of 2.976 mW over the run. No
difference is left unexplained.

Clock network on the window (``make clock-breakdown``, mW)::

   kind                                          cells   idle    workload
   core_clk tree buffers, ungated                   11   0.103   0.103
   core_clk latency buffers, ungated                11   0.061   0.061
   core_clk leaf buffers, ungated                   18   0.168   0.168
   core_clk tree buffers, below clock gates        531   0.030   1.332
   core_clk latency buffers, below clock gates      67   0.006   0.178
   core_clk leaf buffers, below clock gates        267   0.022   0.364
   clock gates                                      95   0.029   0.104
   mac_clk tree and latency buffers                 13   0.032   0.032
   tree dummy loads                                527   0.014   0.167
   total                                         1,540   0.465   2.508

The ungated trunk and its leaves (0.332 mW) run in idle and in load alike and are half of the idle figure. The 798
buffers below the gates take 1.70 mW of the workload's, and the dummy loads 0.17 mW.

Targets
-------

Release 1.1's targets are judged as follows. The workload target of at most 4.38 mW and the idle target of at most
0.50 mW, with idle at most 15% of full load, are ``make idle-power``'s, on the final database with its extraction.
The locked goal ``cell_power_mw`` of at most 2.68 mW is sign-off's, ``power_mw - macro_power_mw`` over the whole
workload run. The goal stands in ``signoff/pending`` for both revisions until a revision built on the region tree
meets it.
