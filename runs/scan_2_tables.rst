Hold and scan enable tables of route 7
======================================

Written by ``flow/scan_hold.py`` (``make scan-hold SMC_SCAN=tree SCAN_HOLD_DIR=build/scan-hold/route7``, with the
route 7 sign-off run's ``power/instances.tsv`` and ``flow/instance_power.tcl`` on route 7's ``make idle-power`` workload
VCD) on route 7's databases; the record is ``runs/scan_2.rst``.

Hold-repair cells by stage and kind
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Kind
     - cts
     - grt
     - repair
     - final
     - All
     - Area (um2)
     - Power, sign-off (uW)
     - Power, workload (uW)
   * - scan input between flops
     - 24
     - 12
     - 9
     - 0
     - 45
     - 3.28
     - 0.10
     - 0.16
   * - scan input of a chain's first flop
     - 13
     - 8
     - 2
     - 0
     - 23
     - 1.68
     - 0.00
     - 0.00
   * - functional, register to register
     - 96
     - 139
     - 0
     - 0
     - 235
     - 17.13
     - 1.46
     - 2.76
   * - SRAM
     - 6
     - 0
     - 0
     - 0
     - 6
     - 0.44
     - 1.09
     - 2.02
   * - port
     - 330
     - 25
     - 0
     - 0
     - 355
     - 25.88
     - 3.60
     - 6.55
   * - no timed path through the cell
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.00
     - 0.00
     - 0.00
   * - all
     - 469
     - 184
     - 11
     - 0
     - 664
     - 48.41
     - 6.25
     - 11.50


Hold cells on scan inputs: 68 of 664. Hold cells that a stage inserted and a later stage removed: cts 0, grt 0, repair 0.

Cells: 664 BUFx2_ASAP7_75t_R.


Scan-input pairs at FF
------------------------

.. list-table::
   :header-rows: 1

   * - Clock relation
     - Pairs
     - Pairs with hold cells
     - Hold cells
     - Skew median / 90% / max (ps)
     - Hold time median (ps)
     - Clock to QN median (ps)
     - Slack without the cells median / 10% / min (ps)
   * - same leaf buffer
     - 5299
     - 7
     - 7
     - 0.5 / 1.2 / 8.4
     - 6.6
     - 34.0
     - 16.9 / 13.0 / 5.0
   * - same gated branch, other leaf
     - 232
     - 27
     - 27
     - 4.9 / 11.2 / 20.6
     - 6.4
     - 40.4
     - 18.9 / 8.2 / -0.6
   * - same region, other branch
     - 63
     - 10
     - 10
     - 8.0 / 12.6 / 17.8
     - 6.4
     - 40.9
     - 16.9 / 6.3 / 0.5
   * - other region
     - 11
     - 1
     - 1
     - 8.1 / 17.2 / 18.2
     - 4.7
     - 46.8
     - 26.2 / 19.2 / -0.0
   * - chain's first flop, from its port
     - 16
     - 9
     - 23
     - 28.0 / 35.5 / 38.5
     - 6.2
     - 0.0
     - -44.4 / -51.4 / -54.1


Scan enable network
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Drivers
     - Cells
     - Scan flop / gate / buffer loads
     - Worst slew SS (ps)
     - Worst slew TT (ps)
     - Worst slew FF (ps)
   * - 0
     - 1
     - 1 port
     - 0 / 0 / 1
     - 40.6
     - 29.6
     - 24.3
   * - 1
     - 1
     - 1 BUFx6f_ASAP7_75t_R
     - 0 / 0 / 1
     - 35.3
     - 27.2
     - 23.6
   * - 2
     - 1
     - 1 BUFx6f_ASAP7_75t_R
     - 0 / 0 / 1
     - 38.1
     - 29.7
     - 26.1
   * - 3
     - 1
     - 1 BUFx6f_ASAP7_75t_R
     - 0 / 0 / 4
     - 122.3
     - 87.8
     - 71.7
   * - 4
     - 4
     - 4 BUFx4_ASAP7_75t_R
     - 0 / 0 / 17
     - 157.6
     - 120.8
     - 104.8
   * - 5
     - 17
     - 2 BUFx4_ASAP7_75t_R, 15 BUFx6f_ASAP7_75t_R
     - 0 / 0 / 295
     - 170.6
     - 132.5
     - 117.0
   * - 6
     - 295
     - 57 BUFx4_ASAP7_75t_R, 238 BUFx6f_ASAP7_75t_R
     - 5621 / 95 / 0
     - 93.1
     - 67.8
     - 58.2


Worst scan enable slew at SS: 170.6 ps at ``scan_en_0_137/A``, driven by ``scan_en_1_7`` (BUFx4_ASAP7_75t_R).


Worst scan enable slew at TT: 132.5 ps at ``scan_en_0_137/A``, driven by ``scan_en_1_7`` (BUFx4_ASAP7_75t_R).


Worst scan enable slew at FF: 117.0 ps at ``scan_en_0_137/A``, driven by ``scan_en_1_7`` (BUFx4_ASAP7_75t_R).


Every branch, by worst slew at FF:


.. list-table::
   :header-rows: 1

   * - Driver
     - Cell
     - Level
     - Flop / gate / buffer loads
     - Span (um)
     - Routed wire (um)
     - Slew SS (ps)
     - Slew TT (ps)
     - Slew FF (ps)
   * - ``scan_en_1_7``
     - BUFx4_ASAP7_75t_R
     - 5
     - 0 / 0 / 9
     - 66.2
     - 126.9
     - 170.6
     - 132.5
     - 117.0
   * - ``scan_en_2_1``
     - BUFx4_ASAP7_75t_R
     - 4
     - 0 / 0 / 4
     - 87.4
     - 134.7
     - 157.6
     - 120.8
     - 104.8
   * - ``scan_en_1_2``
     - BUFx6f_ASAP7_75t_R
     - 5
     - 0 / 0 / 18
     - 56.6
     - 107.2
     - 114.2
     - 91.2
     - 83.2
   * - ``scan_en_1_6``
     - BUFx6f_ASAP7_75t_R
     - 5
     - 0 / 0 / 18
     - 59.8
     - 101.1
     - 125.6
     - 92.6
     - 78.7
   * - ``scan_en_1_3``
     - BUFx6f_ASAP7_75t_R
     - 5
     - 0 / 0 / 19
     - 54.0
     - 93.2
     - 100.7
     - 80.1
     - 72.4
   * - ``scan_en_3_0``
     - BUFx6f_ASAP7_75t_R
     - 3
     - 0 / 0 / 4
     - 144.0
     - 199.6
     - 122.3
     - 87.8
     - 71.7
   * - ``scan_en_1_15``
     - BUFx6f_ASAP7_75t_R
     - 5
     - 0 / 0 / 18
     - 43.1
     - 107.0
     - 114.7
     - 82.0
     - 67.3
   * - ``scan_en_1_9``
     - BUFx6f_ASAP7_75t_R
     - 5
     - 0 / 0 / 18
     - 64.3
     - 101.6
     - 107.7
     - 78.5
     - 66.2
   * - ``scan_en_1_10``
     - BUFx6f_ASAP7_75t_R
     - 5
     - 0 / 0 / 19
     - 64.8
     - 113.5
     - 105.8
     - 77.1
     - 65.0
   * - ``scan_en_1_13``
     - BUFx6f_ASAP7_75t_R
     - 5
     - 0 / 0 / 18
     - 55.5
     - 98.2
     - 108.3
     - 75.7
     - 61.0
   * - ``scan_en_1_5``
     - BUFx6f_ASAP7_75t_R
     - 5
     - 0 / 0 / 19
     - 56.6
     - 94.6
     - 98.2
     - 71.4
     - 59.7
   * - ``scan_en_1_12``
     - BUFx6f_ASAP7_75t_R
     - 5
     - 0 / 0 / 19
     - 44.7
     - 101.6
     - 107.1
     - 74.2
     - 59.2
   * - ``scan_en_1_16``
     - BUFx6f_ASAP7_75t_R
     - 5
     - 0 / 0 / 19
     - 45.1
     - 105.5
     - 110.3
     - 75.0
     - 58.3
   * - ``scan_en_0_28``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 3 / 0
     - 11.3
     - 24.4
     - 91.6
     - 67.8
     - 58.2
   * - ``scan_en_0_252``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 25.2
     - 36.8
     - 92.8
     - 67.5
     - 56.8
   * - ``scan_en_1_1``
     - BUFx6f_ASAP7_75t_R
     - 5
     - 0 / 0 / 18
     - 45.7
     - 91.8
     - 101.1
     - 69.6
     - 55.1
   * - ``scan_en_0_72``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 3 / 0
     - 23.6
     - 33.2
     - 91.8
     - 65.2
     - 53.2
   * - ``scan_en_1_4``
     - BUFx6f_ASAP7_75t_R
     - 5
     - 0 / 0 / 18
     - 36.9
     - 87.0
     - 97.9
     - 67.2
     - 52.7
   * - ``scan_en_1_11``
     - BUFx6f_ASAP7_75t_R
     - 5
     - 0 / 0 / 18
     - 39.7
     - 99.5
     - 98.6
     - 67.3
     - 52.6
   * - ``scan_en_1_14``
     - BUFx6f_ASAP7_75t_R
     - 5
     - 0 / 0 / 19
     - 58.5
     - 103.1
     - 96.3
     - 66.5
     - 52.3
   * - ``scan_en_1_0``
     - BUFx6f_ASAP7_75t_R
     - 5
     - 0 / 0 / 18
     - 39.6
     - 87.5
     - 94.4
     - 64.8
     - 50.6
   * - ``scan_en_0_115``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 10.7
     - 24.4
     - 84.0
     - 60.2
     - 49.5
   * - ``scan_en_0_134``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 30.4
     - 43.4
     - 91.9
     - 63.3
     - 49.5
   * - ``scan_en_0_146``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 22.4
     - 34.1
     - 89.1
     - 62.1
     - 49.5
   * - ``scan_en_1_8``
     - BUFx4_ASAP7_75t_R
     - 5
     - 0 / 0 / 10
     - 61.5
     - 77.3
     - 94.9
     - 64.4
     - 49.2
   * - ``scan_en_0_147``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 2 / 0
     - 34.5
     - 42.0
     - 93.1
     - 63.3
     - 48.6
   * - ``scan_en_0_2``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 10.3
     - 22.4
     - 81.5
     - 58.5
     - 48.6
   * - ``scan_en_0_198``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.0
     - 19.0
     - 79.4
     - 57.1
     - 47.5
   * - ``scan_en_0_228``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 2 / 0
     - 18.5
     - 35.4
     - 89.2
     - 61.0
     - 47.4
   * - ``scan_en_0_50``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 2 / 0
     - 24.4
     - 36.3
     - 87.4
     - 59.9
     - 46.9
   * - ``scan_en_0_261``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 29.5
     - 39.4
     - 85.3
     - 58.5
     - 45.8
   * - ``scan_en_0_119``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 14.2
     - 23.8
     - 80.3
     - 56.6
     - 45.7
   * - ``scan_en_0_141``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 13.8
     - 27.5
     - 83.1
     - 57.7
     - 45.5
   * - ``scan_en_0_279``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 8.9
     - 20.1
     - 79.7
     - 56.0
     - 45.0
   * - ``scan_en_0_294``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 12.1
     - 28.4
     - 80.9
     - 56.3
     - 44.9
   * - ``scan_en_0_8``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.2
     - 20.6
     - 78.0
     - 55.3
     - 44.8
   * - ``scan_en_0_229``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 16.2
     - 29.6
     - 80.9
     - 56.2
     - 44.6
   * - ``scan_en_0_140``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 25.1
     - 37.1
     - 85.1
     - 57.7
     - 44.4
   * - ``scan_en_0_266``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 13.4
     - 30.1
     - 82.9
     - 56.8
     - 44.4
   * - ``scan_en_0_192``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 2 / 0
     - 13.7
     - 28.4
     - 83.6
     - 57.0
     - 44.3
   * - ``scan_en_0_223``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.9
     - 20.3
     - 77.8
     - 54.8
     - 44.2
   * - ``scan_en_0_35``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.0
     - 17.0
     - 77.0
     - 54.5
     - 44.1
   * - ``scan_en_0_124``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 7 / 0
     - 8.7
     - 18.9
     - 83.0
     - 56.6
     - 43.9
   * - ``scan_en_0_288``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 14.0
     - 24.8
     - 79.7
     - 55.3
     - 43.9
   * - ``scan_en_0_186``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 3 / 0
     - 16.1
     - 29.6
     - 83.2
     - 56.5
     - 43.5
   * - ``scan_en_0_177``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 2 / 0
     - 20.6
     - 24.0
     - 81.1
     - 55.5
     - 43.3
   * - ``scan_en_0_259``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.1
     - 21.7
     - 78.7
     - 54.6
     - 43.2
   * - ``scan_en_0_19``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 13.5
     - 24.1
     - 79.5
     - 54.7
     - 43.1
   * - ``scan_en_0_290``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 13.3
     - 25.6
     - 79.6
     - 55.0
     - 43.1
   * - ``scan_en_2_3``
     - BUFx4_ASAP7_75t_R
     - 4
     - 0 / 0 / 5
     - 96.7
     - 117.8
     - 86.9
     - 57.4
     - 43.0
   * - ``scan_en_0_117``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 14.5
     - 26.5
     - 82.5
     - 55.8
     - 42.9
   * - ``scan_en_0_193``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 12.0
     - 26.3
     - 80.2
     - 54.8
     - 42.6
   * - ``scan_en_0_286``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 14.0
     - 29.7
     - 80.5
     - 54.7
     - 42.3
   * - ``scan_en_0_7``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.4
     - 19.4
     - 76.0
     - 52.9
     - 42.3
   * - ``scan_en_0_181``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 10.1
     - 19.8
     - 78.0
     - 53.7
     - 42.2
   * - ``scan_en_0_161``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 23.9
     - 34.4
     - 81.2
     - 54.8
     - 42.1
   * - ``scan_en_0_255``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 18.5
     - 23.3
     - 77.8
     - 53.5
     - 42.1
   * - ``scan_en_0_131``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 17.4
     - 28.1
     - 80.3
     - 54.5
     - 42.0
   * - ``scan_en_0_24``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.9
     - 17.3
     - 76.5
     - 52.9
     - 42.0
   * - ``scan_en_0_263``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 21 / 1 / 0
     - 12.7
     - 28.7
     - 78.8
     - 53.9
     - 42.0
   * - ``scan_en_0_274``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.2
     - 19.5
     - 76.5
     - 53.0
     - 42.0
   * - ``scan_en_0_292``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 12.6
     - 24.3
     - 77.8
     - 53.4
     - 41.9
   * - ``scan_en_0_90``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.0
     - 19.9
     - 77.1
     - 53.1
     - 41.9
   * - ``scan_en_0_120``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 17.3
     - 26.3
     - 79.7
     - 54.2
     - 41.8
   * - ``scan_en_0_105``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.4
     - 19.1
     - 75.7
     - 52.6
     - 41.7
   * - ``scan_en_0_121``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 9.7
     - 21.7
     - 79.8
     - 54.0
     - 41.6
   * - ``scan_en_0_144``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.0
     - 20.4
     - 77.1
     - 52.9
     - 41.5
   * - ``scan_en_0_51``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 15.7
     - 25.2
     - 80.2
     - 54.1
     - 41.4
   * - ``scan_en_0_133``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 13.9
     - 22.7
     - 79.0
     - 53.5
     - 41.3
   * - ``scan_en_0_200``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 4 / 0
     - 10.6
     - 22.3
     - 79.2
     - 53.6
     - 41.3
   * - ``scan_en_0_291``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 2 / 0
     - 14.1
     - 24.4
     - 79.5
     - 53.7
     - 41.2
   * - ``scan_en_0_254``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 4 / 0
     - 15.9
     - 23.4
     - 80.9
     - 54.1
     - 41.1
   * - ``scan_en_0_64``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 14.6
     - 22.6
     - 77.1
     - 52.6
     - 41.1
   * - ``scan_en_0_189``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 14.6
     - 26.1
     - 78.2
     - 53.1
     - 41.0
   * - ``scan_en_0_233``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.8
     - 17.0
     - 75.4
     - 52.0
     - 41.0
   * - ``scan_en_0_271``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 12.5
     - 24.0
     - 77.9
     - 52.9
     - 40.9
   * - ``scan_en_0_93``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.2
     - 16.8
     - 75.5
     - 51.9
     - 40.8
   * - ``scan_en_0_211``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 2 / 0
     - 10.9
     - 19.5
     - 77.2
     - 52.6
     - 40.7
   * - ``scan_en_0_275``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 11.2
     - 23.9
     - 79.0
     - 53.3
     - 40.7
   * - ``scan_en_0_4``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.9
     - 21.2
     - 75.8
     - 52.0
     - 40.7
   * - ``scan_en_0_23``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.7
     - 17.5
     - 74.8
     - 51.5
     - 40.6
   * - ``scan_en_0_241``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 13.5
     - 29.1
     - 79.9
     - 53.5
     - 40.6
   * - ``scan_en_0_118``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 12.6
     - 26.3
     - 79.3
     - 53.2
     - 40.5
   * - ``scan_en_0_204``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.3
     - 19.6
     - 75.8
     - 51.9
     - 40.5
   * - ``scan_en_0_191``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 16.2
     - 27.8
     - 77.8
     - 52.6
     - 40.4
   * - ``scan_en_0_9``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.2
     - 18.0
     - 74.9
     - 51.4
     - 40.4
   * - ``scan_en_0_116``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 8.7
     - 20.7
     - 78.2
     - 52.6
     - 40.3
   * - ``scan_en_0_168``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 4 / 0
     - 10.0
     - 22.1
     - 78.5
     - 52.7
     - 40.3
   * - ``scan_en_0_108``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.1
     - 21.8
     - 75.6
     - 51.6
     - 40.2
   * - ``scan_en_0_265``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.8
     - 21.3
     - 76.7
     - 52.1
     - 40.2
   * - ``scan_en_0_268``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.0
     - 13.9
     - 73.5
     - 50.9
     - 40.2
   * - ``scan_en_0_128``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.3
     - 20.0
     - 76.7
     - 52.0
     - 40.1
   * - ``scan_en_0_145``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.4
     - 19.9
     - 76.7
     - 51.9
     - 40.1
   * - ``scan_en_0_165``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 3 / 0
     - 14.7
     - 22.0
     - 78.3
     - 52.6
     - 40.1
   * - ``scan_en_0_203``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 2 / 0
     - 11.4
     - 23.7
     - 78.6
     - 52.7
     - 40.1
   * - ``scan_en_0_230``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.6
     - 16.8
     - 74.5
     - 51.1
     - 40.1
   * - ``scan_en_0_293``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.3
     - 21.7
     - 75.9
     - 51.7
     - 40.1
   * - ``scan_en_0_220``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.7
     - 23.2
     - 76.8
     - 52.0
     - 40.0
   * - ``scan_en_0_5``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.5
     - 19.4
     - 75.4
     - 51.4
     - 40.0
   * - ``scan_en_0_180``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 10.2
     - 20.5
     - 77.9
     - 52.3
     - 39.9
   * - ``scan_en_0_208``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.9
     - 23.6
     - 76.6
     - 51.8
     - 39.9
   * - ``scan_en_0_219``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.4
     - 20.5
     - 75.9
     - 51.6
     - 39.9
   * - ``scan_en_0_289``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 14.0
     - 25.1
     - 76.3
     - 51.7
     - 39.9
   * - ``scan_en_0_70``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 13.1
     - 22.3
     - 76.7
     - 52.0
     - 39.9
   * - ``scan_en_0_73``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 14.3
     - 23.2
     - 77.4
     - 52.2
     - 39.9
   * - ``scan_en_0_212``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.4
     - 19.7
     - 75.2
     - 51.2
     - 39.8
   * - ``scan_en_0_221``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 12.4
     - 24.7
     - 77.5
     - 52.1
     - 39.7
   * - ``scan_en_0_232``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.0
     - 19.6
     - 74.9
     - 51.1
     - 39.7
   * - ``scan_en_0_142``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 12.9
     - 17.4
     - 76.2
     - 51.5
     - 39.6
   * - ``scan_en_0_234``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 12.7
     - 22.8
     - 76.7
     - 51.7
     - 39.6
   * - ``scan_en_0_267``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.0
     - 20.8
     - 75.8
     - 51.4
     - 39.6
   * - ``scan_en_0_281``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 9.0
     - 17.7
     - 75.3
     - 51.2
     - 39.6
   * - ``scan_en_0_76``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 10.4
     - 20.4
     - 76.4
     - 51.6
     - 39.6
   * - ``scan_en_0_107``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.4
     - 21.1
     - 75.5
     - 51.2
     - 39.5
   * - ``scan_en_0_122``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.1
     - 20.3
     - 75.7
     - 51.3
     - 39.5
   * - ``scan_en_0_159``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.4
     - 16.2
     - 74.6
     - 50.8
     - 39.5
   * - ``scan_en_0_31``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 9.3
     - 19.6
     - 75.9
     - 51.3
     - 39.5
   * - ``scan_en_0_112``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.5
     - 22.0
     - 75.5
     - 51.2
     - 39.4
   * - ``scan_en_0_143``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 12.2
     - 23.5
     - 77.1
     - 51.7
     - 39.4
   * - ``scan_en_0_283``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 9.8
     - 18.1
     - 74.5
     - 50.7
     - 39.4
   * - ``scan_en_0_39``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 14.5
     - 18.3
     - 74.4
     - 50.7
     - 39.4
   * - ``scan_en_0_171``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 13.4
     - 24.5
     - 76.9
     - 51.6
     - 39.3
   * - ``scan_en_0_206``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 10.6
     - 19.6
     - 75.6
     - 51.1
     - 39.3
   * - ``scan_en_0_222``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.7
     - 21.0
     - 75.8
     - 51.2
     - 39.3
   * - ``scan_en_0_262``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 14.6
     - 21.7
     - 75.6
     - 51.1
     - 39.3
   * - ``scan_en_0_29``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.5
     - 23.1
     - 76.3
     - 51.3
     - 39.3
   * - ``scan_en_0_17``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.8
     - 23.0
     - 75.8
     - 51.1
     - 39.2
   * - ``scan_en_0_132``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 7.8
     - 12.2
     - 74.1
     - 50.4
     - 39.1
   * - ``scan_en_0_82``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.9
     - 15.0
     - 74.1
     - 50.4
     - 39.1
   * - ``scan_en_0_99``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.7
     - 17.4
     - 74.7
     - 50.7
     - 39.1
   * - ``scan_en_0_106``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.3
     - 20.2
     - 74.0
     - 50.3
     - 39.0
   * - ``scan_en_0_196``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.5
     - 17.0
     - 73.0
     - 49.9
     - 39.0
   * - ``scan_en_0_22``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.6
     - 22.0
     - 76.2
     - 51.1
     - 39.0
   * - ``scan_en_0_273``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 8.8
     - 17.3
     - 74.9
     - 50.7
     - 39.0
   * - ``scan_en_0_277``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 10.8
     - 21.2
     - 74.9
     - 50.6
     - 39.0
   * - ``scan_en_0_127``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.6
     - 17.0
     - 73.7
     - 50.2
     - 38.9
   * - ``scan_en_0_160``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 13.8
     - 21.1
     - 75.4
     - 50.7
     - 38.9
   * - ``scan_en_0_227``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.3
     - 16.0
     - 73.8
     - 50.2
     - 38.9
   * - ``scan_en_0_97``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.4
     - 18.3
     - 73.3
     - 50.0
     - 38.9
   * - ``scan_en_0_30``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.8
     - 22.5
     - 76.3
     - 51.1
     - 38.8
   * - ``scan_en_0_77``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.1
     - 19.3
     - 75.2
     - 50.8
     - 38.8
   * - ``scan_en_0_123``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.0
     - 16.8
     - 74.2
     - 50.2
     - 38.7
   * - ``scan_en_0_129``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 7.6
     - 17.9
     - 75.9
     - 50.8
     - 38.7
   * - ``scan_en_0_13``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.2
     - 19.9
     - 74.1
     - 50.2
     - 38.7
   * - ``scan_en_0_170``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 12.8
     - 22.9
     - 75.7
     - 50.8
     - 38.7
   * - ``scan_en_0_224``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.6
     - 22.1
     - 75.5
     - 50.7
     - 38.7
   * - ``scan_en_0_269``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.0
     - 22.8
     - 75.9
     - 50.9
     - 38.7
   * - ``scan_en_0_92``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.6
     - 18.3
     - 74.6
     - 50.4
     - 38.7
   * - ``scan_en_0_109``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.5
     - 23.0
     - 74.9
     - 50.3
     - 38.6
   * - ``scan_en_0_11``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 12.9
     - 20.6
     - 74.3
     - 50.2
     - 38.6
   * - ``scan_en_0_125``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.5
     - 17.4
     - 73.8
     - 50.1
     - 38.6
   * - ``scan_en_0_44``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.8
     - 18.0
     - 74.2
     - 50.1
     - 38.6
   * - ``scan_en_0_75``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.6
     - 19.8
     - 75.2
     - 50.6
     - 38.6
   * - ``scan_en_0_179``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.3
     - 16.3
     - 74.5
     - 50.3
     - 38.5
   * - ``scan_en_0_210``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.4
     - 23.2
     - 75.2
     - 50.5
     - 38.5
   * - ``scan_en_0_46``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.2
     - 16.4
     - 73.3
     - 49.8
     - 38.5
   * - ``scan_en_0_20``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 13.1
     - 21.3
     - 74.3
     - 50.1
     - 38.4
   * - ``scan_en_0_216``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.9
     - 19.9
     - 74.6
     - 50.2
     - 38.4
   * - ``scan_en_0_84``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.3
     - 21.0
     - 75.2
     - 50.4
     - 38.4
   * - ``scan_en_0_14``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.9
     - 21.3
     - 74.9
     - 50.3
     - 38.3
   * - ``scan_en_0_32``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 21 / 0 / 0
     - 10.4
     - 20.0
     - 72.1
     - 49.2
     - 38.3
   * - ``scan_en_0_88``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 12.4
     - 20.7
     - 74.7
     - 50.2
     - 38.3
   * - ``scan_en_0_95``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.8
     - 16.5
     - 73.4
     - 49.8
     - 38.3
   * - ``scan_en_0_178``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 21 / 3 / 0
     - 10.0
     - 19.1
     - 75.6
     - 50.5
     - 38.2
   * - ``scan_en_0_201``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.9
     - 19.3
     - 73.8
     - 49.8
     - 38.2
   * - ``scan_en_0_213``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.1
     - 22.1
     - 74.7
     - 50.1
     - 38.2
   * - ``scan_en_0_238``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.0
     - 23.4
     - 74.6
     - 50.1
     - 38.2
   * - ``scan_en_0_55``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 15.6
     - 19.2
     - 73.8
     - 49.8
     - 38.1
   * - ``scan_en_0_80``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.5
     - 21.9
     - 74.8
     - 50.2
     - 38.1
   * - ``scan_en_0_12``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.6
     - 22.0
     - 74.7
     - 50.0
     - 38.0
   * - ``scan_en_0_158``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 13.4
     - 16.9
     - 73.0
     - 49.4
     - 38.0
   * - ``scan_en_0_182``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.9
     - 18.1
     - 73.2
     - 49.5
     - 38.0
   * - ``scan_en_0_245``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 15.3
     - 18.0
     - 73.7
     - 49.6
     - 38.0
   * - ``scan_en_0_25``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.0
     - 18.7
     - 74.0
     - 49.7
     - 38.0
   * - ``scan_en_0_49``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 13.3
     - 20.4
     - 74.2
     - 49.8
     - 38.0
   * - ``scan_en_0_89``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 13.5
     - 23.1
     - 75.4
     - 50.3
     - 38.0
   * - ``scan_en_0_98``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.0
     - 15.6
     - 73.2
     - 49.5
     - 38.0
   * - ``scan_en_0_100``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 2 / 0
     - 15.5
     - 19.4
     - 72.5
     - 49.1
     - 37.9
   * - ``scan_en_0_154``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.4
     - 22.0
     - 75.4
     - 50.2
     - 37.9
   * - ``scan_en_0_18``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.9
     - 20.6
     - 74.1
     - 49.7
     - 37.9
   * - ``scan_en_0_188``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 10.0
     - 18.7
     - 74.5
     - 49.9
     - 37.9
   * - ``scan_en_0_27``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.3
     - 18.2
     - 73.1
     - 49.3
     - 37.9
   * - ``scan_en_0_272``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 12.3
     - 22.6
     - 75.5
     - 50.3
     - 37.9
   * - ``scan_en_0_278``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.8
     - 21.1
     - 73.4
     - 49.5
     - 37.9
   * - ``scan_en_0_47``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.1
     - 16.1
     - 73.2
     - 49.4
     - 37.9
   * - ``scan_en_0_85``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.7
     - 17.5
     - 73.4
     - 49.4
     - 37.9
   * - ``scan_en_0_214``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.9
     - 20.3
     - 74.4
     - 49.8
     - 37.8
   * - ``scan_en_0_126``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 9.0
     - 18.7
     - 74.4
     - 49.7
     - 37.7
   * - ``scan_en_0_187``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.4
     - 19.4
     - 73.4
     - 49.4
     - 37.7
   * - ``scan_en_0_52``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 11.7
     - 17.6
     - 73.8
     - 49.6
     - 37.7
   * - ``scan_en_0_110``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.2
     - 22.7
     - 74.2
     - 49.6
     - 37.6
   * - ``scan_en_0_111``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.9
     - 22.3
     - 74.2
     - 49.5
     - 37.6
   * - ``scan_en_0_167``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 1 / 0
     - 25.3
     - 28.9
     - 74.8
     - 49.8
     - 37.6
   * - ``scan_en_0_185``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 7.1
     - 14.1
     - 71.5
     - 48.6
     - 37.6
   * - ``scan_en_0_202``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 11.1
     - 18.9
     - 74.3
     - 49.6
     - 37.6
   * - ``scan_en_0_169``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.8
     - 19.6
     - 73.5
     - 49.2
     - 37.5
   * - ``scan_en_0_218``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.8
     - 23.7
     - 74.7
     - 49.8
     - 37.5
   * - ``scan_en_0_235``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 13.4
     - 24.5
     - 74.3
     - 49.6
     - 37.5
   * - ``scan_en_0_236``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.5
     - 18.6
     - 73.8
     - 49.4
     - 37.5
   * - ``scan_en_0_239``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.3
     - 19.7
     - 74.6
     - 49.7
     - 37.5
   * - ``scan_en_0_253``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.2
     - 15.8
     - 73.0
     - 49.1
     - 37.5
   * - ``scan_en_0_21``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 10.6
     - 13.2
     - 72.5
     - 48.8
     - 37.4
   * - ``scan_en_0_45``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.9
     - 19.3
     - 73.5
     - 49.2
     - 37.4
   * - ``scan_en_0_96``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.8
     - 20.7
     - 73.2
     - 49.1
     - 37.4
   * - ``scan_en_2_2``
     - BUFx4_ASAP7_75t_R
     - 4
     - 0 / 0 / 4
     - 72.4
     - 75.5
     - 75.0
     - 49.8
     - 37.2
   * - ``scan_en_0_113``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 21 / 1 / 0
     - 8.6
     - 16.8
     - 71.9
     - 48.5
     - 37.2
   * - ``scan_en_0_15``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.0
     - 17.2
     - 72.6
     - 48.7
     - 37.2
   * - ``scan_en_0_225``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.9
     - 18.4
     - 72.9
     - 48.9
     - 37.2
   * - ``scan_en_0_264``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.3
     - 19.7
     - 74.4
     - 49.5
     - 37.2
   * - ``scan_en_0_83``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.0
     - 17.1
     - 73.1
     - 48.9
     - 37.2
   * - ``scan_en_0_114``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.6
     - 18.7
     - 73.3
     - 49.0
     - 37.1
   * - ``scan_en_0_130``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.2
     - 13.8
     - 72.9
     - 48.8
     - 37.1
   * - ``scan_en_0_226``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 21 / 0 / 0
     - 10.2
     - 18.4
     - 71.9
     - 48.4
     - 37.0
   * - ``scan_en_0_87``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.0
     - 18.5
     - 73.3
     - 48.9
     - 37.0
   * - ``scan_en_0_91``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.2
     - 15.5
     - 72.3
     - 48.5
     - 37.0
   * - ``scan_en_0_153``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 21 / 0 / 0
     - 9.1
     - 15.5
     - 70.2
     - 47.7
     - 36.9
   * - ``scan_en_0_190``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.8
     - 19.8
     - 73.0
     - 48.8
     - 36.9
   * - ``scan_en_0_195``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.0
     - 19.3
     - 72.6
     - 48.6
     - 36.9
   * - ``scan_en_0_26``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.5
     - 15.7
     - 72.8
     - 48.7
     - 36.9
   * - ``scan_en_0_197``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.7
     - 20.2
     - 72.7
     - 48.5
     - 36.8
   * - ``scan_en_0_237``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.5
     - 17.2
     - 72.3
     - 48.4
     - 36.8
   * - ``scan_en_0_34``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.4
     - 18.7
     - 72.2
     - 48.4
     - 36.8
   * - ``scan_en_0_36``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.0
     - 16.6
     - 71.8
     - 48.1
     - 36.8
   * - ``scan_en_2_0``
     - BUFx4_ASAP7_75t_R
     - 4
     - 0 / 0 / 4
     - 71.1
     - 74.0
     - 72.2
     - 48.3
     - 36.7
   * - ``scan_en_0_183``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 9.4
     - 16.7
     - 72.6
     - 48.5
     - 36.7
   * - ``scan_en_0_205``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.9
     - 20.2
     - 72.9
     - 48.5
     - 36.7
   * - ``scan_en_0_215``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.2
     - 17.7
     - 72.1
     - 48.2
     - 36.7
   * - ``scan_en_0_231``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.0
     - 20.0
     - 73.0
     - 48.8
     - 36.7
   * - ``scan_en_0_270``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.2
     - 13.1
     - 71.2
     - 48.0
     - 36.7
   * - ``scan_en_0_207``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.2
     - 18.3
     - 72.3
     - 48.3
     - 36.6
   * - ``scan_en_0_284``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.2
     - 20.1
     - 72.9
     - 48.6
     - 36.6
   * - ``scan_en_0_285``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.8
     - 17.4
     - 71.7
     - 48.1
     - 36.6
   * - ``scan_en_0_0``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 21 / 0 / 0
     - 9.1
     - 17.4
     - 70.0
     - 47.3
     - 36.5
   * - ``scan_en_0_184``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 1 / 0
     - 8.0
     - 18.6
     - 73.2
     - 48.8
     - 36.5
   * - ``scan_en_0_217``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.0
     - 16.8
     - 71.7
     - 48.0
     - 36.5
   * - ``scan_en_0_248``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 1 / 0
     - 23.0
     - 29.0
     - 72.7
     - 48.4
     - 36.5
   * - ``scan_en_0_16``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 21 / 1 / 0
     - 11.8
     - 20.8
     - 71.6
     - 47.9
     - 36.4
   * - ``scan_en_0_240``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.8
     - 18.7
     - 72.1
     - 48.1
     - 36.4
   * - ``scan_en_0_74``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.3
     - 16.4
     - 72.3
     - 48.2
     - 36.4
   * - ``scan_en_0_33``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.5
     - 17.8
     - 72.0
     - 48.0
     - 36.3
   * - ``scan_en_0_10``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.5
     - 15.0
     - 70.5
     - 47.3
     - 36.1
   * - ``scan_en_0_194``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 21 / 0 / 0
     - 9.7
     - 19.1
     - 70.1
     - 47.2
     - 36.1
   * - ``scan_en_0_199``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.3
     - 16.6
     - 71.0
     - 47.5
     - 36.1
   * - ``scan_en_0_209``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.2
     - 16.8
     - 71.3
     - 47.7
     - 36.1
   * - ``scan_en_0_6``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.5
     - 17.9
     - 71.7
     - 47.9
     - 36.1
   * - ``scan_en_0_71``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.0
     - 15.0
     - 71.0
     - 47.6
     - 36.0
   * - ``scan_en_0_81``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.7
     - 14.4
     - 71.3
     - 47.6
     - 36.0
   * - ``scan_en_0_94``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 21 / 0 / 0
     - 13.7
     - 23.1
     - 70.5
     - 47.3
     - 36.0
   * - ``scan_en_0_260``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.3
     - 15.8
     - 71.1
     - 47.4
     - 35.9
   * - ``scan_en_0_3``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.5
     - 17.0
     - 71.6
     - 47.7
     - 35.9
   * - ``scan_en_0_251``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.3
     - 12.6
     - 69.9
     - 46.9
     - 35.8
   * - ``scan_en_0_282``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 7.9
     - 15.9
     - 71.4
     - 47.5
     - 35.8
   * - ``scan_en_0_287``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.4
     - 13.6
     - 71.0
     - 47.3
     - 35.7
   * - ``scan_en_0_1``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 7.9
     - 13.3
     - 69.9
     - 46.8
     - 35.5
   * - ``scan_en_0_250``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.3
     - 16.6
     - 70.6
     - 47.0
     - 35.4
   * - ``scan_en_0_79``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 7.9
     - 15.6
     - 70.9
     - 47.2
     - 35.4
   * - ``scan_en_0_249``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 7.1
     - 12.6
     - 69.3
     - 46.4
     - 35.3
   * - ``scan_en_0_276``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.9
     - 12.4
     - 69.9
     - 46.7
     - 35.3
   * - ``scan_en_0_280``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 8.2
     - 15.9
     - 70.5
     - 47.1
     - 35.3
   * - ``scan_en_0_86``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 7.6
     - 14.8
     - 70.6
     - 47.1
     - 35.3
   * - ``scan_en_0_152``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 0 / 0
     - 19.4
     - 21.6
     - 69.7
     - 46.5
     - 35.2
   * - ``scan_en_0_60``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 11.3
     - 13.7
     - 69.7
     - 46.5
     - 35.2
   * - ``scan_en_0_139``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 0 / 0
     - 23.6
     - 25.6
     - 69.8
     - 46.5
     - 35.1
   * - ``scan_en_0_48``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 9.2
     - 11.8
     - 69.6
     - 46.4
     - 35.1
   * - ``scan_en_0_78``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 21 / 0 / 0
     - 8.9
     - 18.1
     - 69.3
     - 46.2
     - 34.9
   * - ``scan_en_0_246``
     - BUFx6f_ASAP7_75t_R
     - 6
     - 22 / 0 / 0
     - 10.9
     - 13.6
     - 68.7
     - 45.9
     - 34.5
   * - ``scan_en_0_53``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 0 / 0
     - 22.3
     - 29.6
     - 67.7
     - 45.0
     - 33.8
   * - ``scan_en_0_37``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 0 / 0
     - 22.4
     - 23.0
     - 64.0
     - 43.2
     - 33.1
   * - ``scan_en_0_166``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 0 / 0
     - 11.6
     - 12.9
     - 61.0
     - 40.8
     - 31.0
   * - ``scan_en_0_101``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 0 / 0
     - 15.7
     - 17.0
     - 61.7
     - 41.2
     - 30.9
   * - ``scan_en_0_258``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 0 / 0
     - 11.3
     - 11.5
     - 61.4
     - 41.0
     - 30.9
   * - ``scan_en_0_38``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 1 / 0
     - 9.4
     - 10.5
     - 60.6
     - 40.7
     - 30.8
   * - ``scan_en_0_56``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 0 / 0
     - 9.3
     - 9.4
     - 59.4
     - 40.0
     - 30.6
   * - ``scan_en_0_242``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 0 / 0
     - 14.0
     - 16.3
     - 61.3
     - 40.8
     - 30.5
   * - ``scan_en_0_151``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 0 / 0
     - 6.4
     - 11.0
     - 60.0
     - 40.1
     - 30.1
   * - ``scan_en_0_155``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 0 / 0
     - 12.6
     - 12.8
     - 59.8
     - 40.0
     - 30.1
   * - ``scan_en_0_65``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 0 / 0
     - 12.0
     - 12.5
     - 60.0
     - 40.0
     - 29.9
   * - ``scan_en_0_162``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 0 / 0
     - 11.1
     - 11.3
     - 60.3
     - 39.8
     - 29.7
   * - ``scan_en_0_40``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 0 / 0
     - 13.1
     - 14.4
     - 59.9
     - 39.7
     - 29.6
   * - ``scan_en_0_61``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 0 / 0
     - 11.7
     - 11.3
     - 58.9
     - 39.3
     - 29.6
   * - ``scan_en_0_176``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 0 / 0
     - 6.5
     - 6.6
     - 57.9
     - 38.6
     - 29.0
   * - ``scan_en_0_54``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 0 / 0
     - 9.2
     - 9.3
     - 57.7
     - 38.6
     - 29.0
   * - ``scan_en_0_247``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 0 / 0
     - 8.0
     - 7.8
     - 57.3
     - 38.2
     - 28.5
   * - ``scan_en_0_102``
     - BUFx4_ASAP7_75t_R
     - 6
     - 11 / 0 / 0
     - 5.7
     - 7.6
     - 57.0
     - 37.5
     - 28.0
   * - ``scan_en_port_2``
     - BUFx6f_ASAP7_75t_R
     - 2
     - 0 / 0 / 1
     - 44.1
     - 44.6
     - 38.1
     - 29.7
     - 26.1
   * - ``port``
     - port
     - 0
     - 0 / 0 / 1
     - 0.0
     - 44.2
     - 40.6
     - 29.6
     - 24.3
   * - ``scan_en_0_257``
     - BUFx4_ASAP7_75t_R
     - 6
     - 6 / 2 / 0
     - 10.7
     - 12.8
     - 48.2
     - 32.3
     - 24.2
   * - ``scan_en_0_256``
     - BUFx4_ASAP7_75t_R
     - 6
     - 5 / 0 / 0
     - 23.5
     - 24.6
     - 48.3
     - 32.2
     - 24.1
   * - ``scan_en_0_244``
     - BUFx4_ASAP7_75t_R
     - 6
     - 6 / 0 / 0
     - 24.4
     - 24.9
     - 48.4
     - 32.3
     - 24.0
   * - ``scan_en_port_1``
     - BUFx6f_ASAP7_75t_R
     - 1
     - 0 / 0 / 1
     - 45.0
     - 45.2
     - 35.3
     - 27.2
     - 23.6
   * - ``scan_en_0_157``
     - BUFx4_ASAP7_75t_R
     - 6
     - 6 / 0 / 0
     - 22.8
     - 23.6
     - 46.5
     - 31.0
     - 23.1
   * - ``scan_en_0_104``
     - BUFx4_ASAP7_75t_R
     - 6
     - 6 / 0 / 0
     - 18.9
     - 19.5
     - 45.3
     - 30.1
     - 22.4
   * - ``scan_en_0_63``
     - BUFx4_ASAP7_75t_R
     - 6
     - 6 / 0 / 0
     - 23.1
     - 22.7
     - 44.9
     - 29.9
     - 22.3
   * - ``scan_en_0_43``
     - BUFx4_ASAP7_75t_R
     - 6
     - 6 / 0 / 0
     - 12.9
     - 13.9
     - 43.2
     - 29.2
     - 22.2
   * - ``scan_en_0_148``
     - BUFx4_ASAP7_75t_R
     - 6
     - 5 / 0 / 0
     - 15.2
     - 16.2
     - 44.4
     - 29.5
     - 22.0
   * - ``scan_en_0_163``
     - BUFx4_ASAP7_75t_R
     - 6
     - 5 / 0 / 0
     - 20.2
     - 19.8
     - 43.5
     - 28.9
     - 21.5
   * - ``scan_en_0_59``
     - BUFx4_ASAP7_75t_R
     - 6
     - 6 / 0 / 0
     - 12.8
     - 13.6
     - 43.5
     - 28.9
     - 21.5
   * - ``scan_en_0_138``
     - BUFx4_ASAP7_75t_R
     - 6
     - 6 / 1 / 0
     - 5.9
     - 7.2
     - 41.1
     - 27.6
     - 21.0
   * - ``scan_en_0_172``
     - BUFx4_ASAP7_75t_R
     - 6
     - 5 / 0 / 0
     - 16.8
     - 16.3
     - 42.5
     - 28.2
     - 20.9
   * - ``scan_en_0_164``
     - BUFx4_ASAP7_75t_R
     - 6
     - 6 / 0 / 0
     - 5.7
     - 5.7
     - 38.7
     - 25.6
     - 19.1
   * - ``scan_en_0_156``
     - BUFx4_ASAP7_75t_R
     - 6
     - 5 / 0 / 0
     - 9.3
     - 9.7
     - 37.7
     - 24.9
     - 18.7
   * - ``scan_en_0_243``
     - BUFx4_ASAP7_75t_R
     - 6
     - 5 / 2 / 0
     - 3.2
     - 2.8
     - 36.6
     - 24.3
     - 18.2
   * - ``scan_en_0_149``
     - BUFx4_ASAP7_75t_R
     - 6
     - 3 / 0 / 0
     - 16.9
     - 16.6
     - 37.2
     - 24.6
     - 18.1
   * - ``scan_en_0_42``
     - BUFx4_ASAP7_75t_R
     - 6
     - 3 / 0 / 0
     - 23.7
     - 23.6
     - 37.0
     - 24.4
     - 18.1
   * - ``scan_en_0_62``
     - BUFx4_ASAP7_75t_R
     - 6
     - 5 / 0 / 0
     - 5.8
     - 5.8
     - 34.6
     - 23.1
     - 17.4
   * - ``scan_en_0_66``
     - BUFx4_ASAP7_75t_R
     - 6
     - 5 / 0 / 0
     - 9.6
     - 9.4
     - 34.9
     - 23.1
     - 17.4
   * - ``scan_en_0_57``
     - BUFx4_ASAP7_75t_R
     - 6
     - 2 / 0 / 0
     - 28.0
     - 27.4
     - 33.5
     - 22.0
     - 16.2
   * - ``scan_en_0_103``
     - BUFx4_ASAP7_75t_R
     - 6
     - 5 / 0 / 0
     - 2.6
     - 3.3
     - 32.5
     - 21.4
     - 15.9
   * - ``scan_en_0_69``
     - BUFx4_ASAP7_75t_R
     - 6
     - 2 / 0 / 0
     - 23.5
     - 22.9
     - 31.9
     - 20.9
     - 15.3
   * - ``scan_en_0_150``
     - BUFx4_ASAP7_75t_R
     - 6
     - 3 / 0 / 0
     - 17.1
     - 16.5
     - 30.8
     - 20.2
     - 14.9
   * - ``scan_en_0_137``
     - BUFx4_ASAP7_75t_R
     - 6
     - 3 / 0 / 0
     - 1.8
     - 1.3
     - 29.1
     - 19.3
     - 14.6
   * - ``scan_en_0_58``
     - BUFx4_ASAP7_75t_R
     - 6
     - 3 / 0 / 0
     - 9.7
     - 10.0
     - 30.2
     - 19.7
     - 14.5
   * - ``scan_en_0_173``
     - BUFx4_ASAP7_75t_R
     - 6
     - 3 / 0 / 0
     - 9.2
     - 10.1
     - 28.8
     - 18.9
     - 14.0
   * - ``scan_en_0_67``
     - BUFx4_ASAP7_75t_R
     - 6
     - 3 / 0 / 0
     - 5.4
     - 4.9
     - 26.6
     - 17.6
     - 13.1
   * - ``scan_en_0_135``
     - BUFx4_ASAP7_75t_R
     - 6
     - 1 / 2 / 0
     - 6.5
     - 6.4
     - 27.4
     - 17.6
     - 12.8
   * - ``scan_en_0_175``
     - BUFx4_ASAP7_75t_R
     - 6
     - 2 / 0 / 0
     - 2.8
     - 2.7
     - 23.0
     - 15.1
     - 11.2
   * - ``scan_en_0_41``
     - BUFx4_ASAP7_75t_R
     - 6
     - 2 / 0 / 0
     - 1.7
     - 1.6
     - 21.5
     - 13.9
     - 10.2
   * - ``scan_en_0_174``
     - BUFx4_ASAP7_75t_R
     - 6
     - 1 / 0 / 0
     - 0.3
     - 0.1
     - 18.4
     - 11.9
     - 8.8
   * - ``scan_en_0_68``
     - BUFx4_ASAP7_75t_R
     - 6
     - 1 / 0 / 0
     - 0.7
     - 0.4
     - 17.8
     - 11.7
     - 8.8
   * - ``scan_en_0_136``
     - BUFx4_ASAP7_75t_R
     - 6
     - 1 / 0 / 0
     - 0.3
     - 0.1
     - 18.0
     - 11.7
     - 8.6
