Hold and scan enable tables of route 6
======================================

Written by ``flow/scan_hold.py`` (``make scan-hold SCAN_HOLD_DIR=build/scan-hold/route6`` with sign-off 8's
``power/instances.tsv``) on route 6's databases as release 1.1 builds them; the record is ``runs/scan_hold_1.rst``.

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
     - 3851
     - 1732
     - 0
     - 0
     - 5583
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
     - 4286
     - 1906
     - 0
     - 0
     - 6192
     - 451.40
     - 18.57
     - 34.46


Hold cells on scan inputs: 5609 of 6192. Hold cells that a stage inserted and a later stage removed: cts 0, grt 0, repair 0.

Cells: 6192 BUFx2_ASAP7_75t_R.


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
     - 2592
     - 1644
     - 1647
     - 0.5 / 1.3 / 5.6
     - 6.9
     - 33.7
     - 16.1 / 12.2 / 8.1
   * - same gated branch, other leaf
     - 718
     - 566
     - 610
     - 4.5 / 9.8 / 27.9
     - 6.9
     - 33.5
     - 12.8 / 5.2 / -5.4
   * - same region, other branch
     - 1599
     - 1447
     - 2145
     - 9.3 / 19.8 / 42.1
     - 7.0
     - 31.6
     - 7.0 / -3.9 / -28.7
   * - other region
     - 696
     - 617
     - 1274
     - 18.0 / 31.0 / 51.5
     - 6.9
     - 32.5
     - 0.1 / -15.8 / -41.6
   * - chain's first flop, from its port
     - 16
     - 9
     - 26
     - 32.4 / 39.5 / 51.3
     - 6.5
     - 0.0
     - -48.8 / -59.4 / -67.8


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
     - 19.8
     - 13.4
     - 10.1
   * - 1
     - 1
     - 1 BUFx24_ASAP7_75t_L
     - 0 / 0 / 1
     - 12.8
     - 8.6
     - 7.0
   * - 2
     - 1
     - 1 BUFx24_ASAP7_75t_R
     - 69 / 0 / 2
     - 154.0
     - 144.6
     - 147.8
   * - 3
     - 2
     - 2 BUFx24_ASAP7_75t_R
     - 121 / 0 / 4
     - 210.6
     - 205.8
     - 214.5
   * - 4
     - 4
     - 4 BUFx24_ASAP7_75t_R
     - 140 / 2 / 5
     - 223.0
     - 218.2
     - 227.4
   * - 5
     - 5
     - 5 BUFx24_ASAP7_75t_R
     - 306 / 0 / 6
     - 210.7
     - 206.6
     - 216.0
   * - 6
     - 6
     - 2 BUFx16f_ASAP7_75t_R, 4 BUFx24_ASAP7_75t_R
     - 248 / 7 / 6
     - 187.9
     - 177.3
     - 180.5
   * - 7
     - 6
     - 1 BUFx16f_ASAP7_75t_R, 5 BUFx24_ASAP7_75t_R
     - 334 / 4 / 6
     - 219.6
     - 218.8
     - 228.7
   * - 8
     - 6
     - 2 BUFx16f_ASAP7_75t_R, 4 BUFx24_ASAP7_75t_R
     - 243 / 2 / 7
     - 222.6
     - 220.2
     - 227.8
   * - 9
     - 7
     - 7 BUFx24_ASAP7_75t_R
     - 365 / 12 / 10
     - 256.7
     - 254.7
     - 266.2
   * - 10
     - 10
     - 2 BUFx16f_ASAP7_75t_R, 8 BUFx24_ASAP7_75t_R
     - 460 / 7 / 9
     - 278.8
     - 278.6
     - 292.1
   * - 11
     - 9
     - 1 BUFx16f_ASAP7_75t_R, 8 BUFx24_ASAP7_75t_R
     - 393 / 17 / 9
     - 210.6
     - 202.3
     - 207.6
   * - 12
     - 9
     - 9 BUFx24_ASAP7_75t_R
     - 428 / 5 / 6
     - 261.9
     - 257.9
     - 267.9
   * - 13
     - 6
     - 1 BUFx16f_ASAP7_75t_R, 5 BUFx24_ASAP7_75t_R
     - 266 / 6 / 5
     - 261.3
     - 258.8
     - 270.3
   * - 14
     - 5
     - 5 BUFx24_ASAP7_75t_R
     - 189 / 7 / 5
     - 185.1
     - 182.0
     - 189.0
   * - 15
     - 5
     - 5 BUFx24_ASAP7_75t_R
     - 282 / 9 / 7
     - 252.3
     - 251.5
     - 263.6
   * - 16
     - 7
     - 7 BUFx24_ASAP7_75t_R
     - 385 / 1 / 6
     - 284.1
     - 283.1
     - 295.8
   * - 17
     - 6
     - 1 BUFx16f_ASAP7_75t_R, 5 BUFx24_ASAP7_75t_R
     - 315 / 2 / 6
     - 283.4
     - 282.3
     - 295.6
   * - 18
     - 6
     - 2 BUFx16f_ASAP7_75t_R, 4 BUFx24_ASAP7_75t_R
     - 308 / 1 / 4
     - 246.9
     - 244.1
     - 255.0
   * - 19
     - 4
     - 4 BUFx24_ASAP7_75t_R
     - 228 / 3 / 4
     - 216.0
     - 212.3
     - 221.4
   * - 20
     - 4
     - 2 BUFx16f_ASAP7_75t_R, 2 BUFx24_ASAP7_75t_R
     - 176 / 8 / 4
     - 196.6
     - 188.5
     - 193.2
   * - 21
     - 4
     - 4 BUFx24_ASAP7_75t_R
     - 168 / 1 / 3
     - 144.3
     - 138.3
     - 142.2
   * - 22
     - 3
     - 3 BUFx24_ASAP7_75t_R
     - 197 / 1 / 0
     - 210.2
     - 206.1
     - 214.5


Worst scan enable slew at SS: 284.1 ps at ``u_expand.g_entry[2].stored_q[72]$_SDFF_PP0_/SE``, driven by ``wire4810`` (BUFx24_ASAP7_75t_R).


Worst scan enable slew at TT: 283.1 ps at ``u_expand.g_entry[2].stored_q[72]$_SDFF_PP0_/SE``, driven by ``wire4810`` (BUFx24_ASAP7_75t_R).


Worst scan enable slew at FF: 295.8 ps at ``u_expand.g_entry[2].stored_q[72]$_SDFF_PP0_/SE``, driven by ``wire4810`` (BUFx24_ASAP7_75t_R).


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
   * - ``wire4810``
     - BUFx24_ASAP7_75t_R
     - 16
     - 79 / 0 / 1
     - 29.9
     - 73.6
     - 284.1
     - 283.1
     - 295.8
   * - ``wire4809``
     - BUFx24_ASAP7_75t_R
     - 17
     - 80 / 0 / 2
     - 30.5
     - 66.5
     - 283.4
     - 282.3
     - 295.6
   * - ``wire4845``
     - BUFx24_ASAP7_75t_R
     - 10
     - 79 / 1 / 1
     - 37.0
     - 86.7
     - 278.8
     - 278.6
     - 292.1
   * - ``wire4778``
     - BUFx24_ASAP7_75t_R
     - 13
     - 86 / 0 / 1
     - 25.1
     - 63.4
     - 261.3
     - 258.8
     - 270.3
   * - ``wire4806``
     - BUFx24_ASAP7_75t_R
     - 12
     - 87 / 0 / 1
     - 30.0
     - 81.2
     - 261.9
     - 257.9
     - 267.9
   * - ``load_slew4799``
     - BUFx24_ASAP7_75t_R
     - 16
     - 78 / 0 / 2
     - 27.6
     - 77.0
     - 257.8
     - 255.2
     - 266.3
   * - ``load_slew4815``
     - BUFx24_ASAP7_75t_R
     - 9
     - 68 / 3 / 4
     - 52.3
     - 102.9
     - 256.7
     - 254.7
     - 266.2
   * - ``wire4802``
     - BUFx24_ASAP7_75t_R
     - 15
     - 70 / 0 / 3
     - 31.9
     - 71.2
     - 252.3
     - 251.5
     - 263.6
   * - ``load_slew4775``
     - BUFx24_ASAP7_75t_R
     - 18
     - 72 / 1 / 0
     - 61.8
     - 94.1
     - 246.9
     - 244.1
     - 255.0
   * - ``wire4797``
     - BUFx24_ASAP7_75t_R
     - 17
     - 86 / 0 / 0
     - 24.5
     - 70.2
     - 231.3
     - 226.1
     - 234.4
   * - ``load_slew4831``
     - BUFx24_ASAP7_75t_R
     - 10
     - 75 / 0 / 0
     - 27.1
     - 63.7
     - 227.3
     - 223.8
     - 233.5
   * - ``load_slew4822``
     - BUFx24_ASAP7_75t_R
     - 9
     - 54 / 1 / 1
     - 38.8
     - 66.0
     - 221.1
     - 220.5
     - 230.2
   * - ``load_slew4824``
     - BUFx24_ASAP7_75t_R
     - 7
     - 60 / 0 / 1
     - 35.6
     - 62.5
     - 219.6
     - 218.8
     - 228.7
   * - ``load_slew4833``
     - BUFx24_ASAP7_75t_R
     - 8
     - 67 / 0 / 1
     - 29.8
     - 60.9
     - 222.6
     - 220.2
     - 227.8
   * - ``load_slew4773``
     - BUFx24_ASAP7_75t_R
     - 4
     - 74 / 2 / 0
     - 32.0
     - 67.0
     - 223.0
     - 218.2
     - 227.4
   * - ``wire4829``
     - BUFx24_ASAP7_75t_R
     - 10
     - 70 / 0 / 1
     - 33.8
     - 58.8
     - 216.2
     - 213.9
     - 221.8
   * - ``wire4832``
     - BUFx24_ASAP7_75t_R
     - 9
     - 73 / 0 / 1
     - 34.1
     - 54.9
     - 217.2
     - 214.1
     - 221.4
   * - ``wire4795``
     - BUFx24_ASAP7_75t_R
     - 19
     - 71 / 1 / 1
     - 87.1
     - 105.6
     - 216.0
     - 212.3
     - 221.4
   * - ``load_slew4783``
     - BUFx24_ASAP7_75t_R
     - 12
     - 60 / 0 / 0
     - 30.8
     - 51.3
     - 210.9
     - 210.1
     - 219.7
   * - ``load_slew4837``
     - BUFx24_ASAP7_75t_R
     - 5
     - 75 / 0 / 1
     - 24.0
     - 48.7
     - 210.7
     - 206.6
     - 216.0
   * - ``wire4839``
     - BUFx24_ASAP7_75t_R
     - 3
     - 69 / 0 / 2
     - 34.2
     - 69.6
     - 210.6
     - 205.8
     - 214.5
   * - ``wire4788``
     - BUFx24_ASAP7_75t_R
     - 22
     - 82 / 0 / 0
     - 22.8
     - 61.1
     - 210.2
     - 206.1
     - 214.5
   * - ``wire4826``
     - BUFx24_ASAP7_75t_R
     - 11
     - 81 / 6 / 1
     - 44.3
     - 109.3
     - 210.6
     - 202.3
     - 207.6
   * - ``wire4803``
     - BUFx24_ASAP7_75t_R
     - 16
     - 75 / 1 / 0
     - 27.5
     - 60.1
     - 204.1
     - 198.0
     - 205.5
   * - ``wire4834``
     - BUFx24_ASAP7_75t_R
     - 7
     - 79 / 0 / 2
     - 31.1
     - 87.1
     - 203.8
     - 197.0
     - 203.5
   * - ``load_slew4821``
     - BUFx16f_ASAP7_75t_R
     - 10
     - 49 / 5 / 1
     - 41.5
     - 78.8
     - 201.8
     - 195.6
     - 201.2
   * - ``wire9201``
     - BUFx24_ASAP7_75t_R
     - 17
     - 53 / 1 / 1
     - 47.7
     - 72.3
     - 193.3
     - 191.2
     - 198.4
   * - ``load_slew4827``
     - BUFx24_ASAP7_75t_R
     - 10
     - 87 / 0 / 1
     - 28.2
     - 75.1
     - 196.4
     - 188.6
     - 194.1
   * - ``load_slew4794``
     - BUFx16f_ASAP7_75t_R
     - 20
     - 53 / 1 / 1
     - 111.3
     - 127.1
     - 196.6
     - 188.5
     - 193.2
   * - ``load_slew4823``
     - BUFx16f_ASAP7_75t_R
     - 8
     - 49 / 0 / 1
     - 35.8
     - 57.9
     - 190.6
     - 184.6
     - 189.7
   * - ``load_slew4825``
     - BUFx24_ASAP7_75t_R
     - 12
     - 70 / 3 / 0
     - 32.4
     - 66.2
     - 190.8
     - 185.3
     - 189.5
   * - ``wire9473``
     - BUFx16f_ASAP7_75t_R
     - 11
     - 41 / 2 / 0
     - 42.4
     - 69.9
     - 188.8
     - 184.2
     - 189.2
   * - ``load_slew4781``
     - BUFx24_ASAP7_75t_R
     - 14
     - 55 / 2 / 1
     - 54.7
     - 88.7
     - 185.1
     - 182.0
     - 189.0
   * - ``wire9314``
     - BUFx24_ASAP7_75t_R
     - 15
     - 58 / 0 / 1
     - 29.7
     - 71.8
     - 185.7
     - 182.3
     - 188.7
   * - ``load_slew4828``
     - BUFx24_ASAP7_75t_R
     - 11
     - 72 / 1 / 0
     - 27.2
     - 68.4
     - 188.6
     - 183.2
     - 187.4
   * - ``load_slew4792``
     - BUFx24_ASAP7_75t_R
     - 19
     - 62 / 1 / 1
     - 92.2
     - 117.3
     - 185.3
     - 180.4
     - 185.2
   * - ``load_slew9173``
     - BUFx16f_ASAP7_75t_R
     - 20
     - 45 / 2 / 1
     - 27.7
     - 55.8
     - 182.3
     - 177.8
     - 183.7
   * - ``load_slew9251``
     - BUFx24_ASAP7_75t_R
     - 15
     - 67 / 2 / 1
     - 25.5
     - 71.0
     - 183.5
     - 178.3
     - 183.1
   * - ``load_slew4818``
     - BUFx24_ASAP7_75t_R
     - 6
     - 85 / 7 / 1
     - 38.6
     - 95.3
     - 187.9
     - 177.3
     - 180.5
   * - ``load_slew9262``
     - BUFx24_ASAP7_75t_R
     - 12
     - 54 / 0 / 0
     - 30.6
     - 47.1
     - 173.8
     - 172.2
     - 179.8
   * - ``load_slew4851``
     - BUFx24_ASAP7_75t_R
     - 3
     - 52 / 0 / 2
     - 43.3
     - 64.6
     - 172.5
     - 170.0
     - 176.9
   * - ``load_slew4801``
     - BUFx24_ASAP7_75t_R
     - 16
     - 67 / 0 / 1
     - 25.3
     - 60.3
     - 178.3
     - 172.0
     - 175.1
   * - ``wire9457``
     - BUFx16f_ASAP7_75t_R
     - 10
     - 51 / 0 / 0
     - 25.2
     - 49.7
     - 173.2
     - 167.7
     - 172.7
   * - ``load_slew4787``
     - BUFx24_ASAP7_75t_R
     - 20
     - 56 / 4 / 1
     - 99.6
     - 135.7
     - 173.7
     - 167.6
     - 171.4
   * - ``wire9190``
     - BUFx24_ASAP7_75t_R
     - 19
     - 73 / 0 / 0
     - 19.1
     - 57.0
     - 170.3
     - 164.3
     - 168.3
   * - ``load_slew4804``
     - BUFx24_ASAP7_75t_R
     - 15
     - 61 / 3 / 1
     - 43.7
     - 89.5
     - 170.0
     - 164.2
     - 167.9
   * - ``wire9349``
     - BUFx16f_ASAP7_75t_R
     - 13
     - 46 / 2 / 1
     - 38.1
     - 67.3
     - 170.9
     - 163.5
     - 166.9
   * - ``load_slew9156``
     - BUFx24_ASAP7_75t_R
     - 22
     - 53 / 0 / 0
     - 22.2
     - 50.2
     - 157.2
     - 154.6
     - 160.9
   * - ``wire4817``
     - BUFx24_ASAP7_75t_R
     - 7
     - 36 / 2 / 2
     - 61.3
     - 77.3
     - 159.5
     - 156.0
     - 160.4
   * - ``load_slew9182``
     - BUFx24_ASAP7_75t_R
     - 18
     - 57 / 0 / 0
     - 28.7
     - 58.8
     - 157.6
     - 153.8
     - 159.4
   * - ``wire9208``
     - BUFx16f_ASAP7_75t_R
     - 17
     - 49 / 0 / 1
     - 31.4
     - 46.6
     - 156.7
     - 149.7
     - 153.3
   * - ``load_slew9459``
     - BUFx24_ASAP7_75t_R
     - 11
     - 59 / 0 / 2
     - 19.1
     - 44.9
     - 149.6
     - 144.8
     - 149.7
   * - ``load_slew9541``
     - BUFx24_ASAP7_75t_R
     - 5
     - 55 / 0 / 2
     - 25.0
     - 46.6
     - 148.2
     - 144.1
     - 149.5
   * - ``load_slew4841``
     - BUFx24_ASAP7_75t_R
     - 6
     - 62 / 0 / 0
     - 17.2
     - 41.2
     - 149.4
     - 144.6
     - 149.5
   * - ``load_slew9220``
     - BUFx24_ASAP7_75t_R
     - 16
     - 55 / 0 / 0
     - 16.9
     - 49.5
     - 147.2
     - 143.2
     - 148.1
   * - ``wire4852``
     - BUFx24_ASAP7_75t_R
     - 2
     - 69 / 0 / 2
     - 32.0
     - 73.2
     - 154.0
     - 144.6
     - 147.8
   * - ``wire9250``
     - BUFx24_ASAP7_75t_R
     - 13
     - 54 / 1 / 0
     - 34.9
     - 58.8
     - 147.0
     - 142.9
     - 147.7
   * - ``wire9509``
     - BUFx24_ASAP7_75t_R
     - 9
     - 46 / 8 / 0
     - 55.5
     - 100.8
     - 150.4
     - 144.5
     - 147.1
   * - ``wire9458``
     - BUFx24_ASAP7_75t_R
     - 11
     - 51 / 0 / 2
     - 22.1
     - 49.8
     - 144.1
     - 139.8
     - 144.7
   * - ``wire9494``
     - BUFx24_ASAP7_75t_R
     - 9
     - 54 / 0 / 1
     - 28.0
     - 60.9
     - 144.4
     - 139.7
     - 144.3
   * - ``wire9515``
     - BUFx24_ASAP7_75t_R
     - 7
     - 59 / 0 / 0
     - 23.8
     - 44.4
     - 142.9
     - 138.4
     - 143.2
   * - ``load_slew4793``
     - BUFx24_ASAP7_75t_R
     - 21
     - 61 / 0 / 0
     - 27.5
     - 52.1
     - 144.3
     - 138.3
     - 142.2
   * - ``load_slew9150``
     - BUFx24_ASAP7_75t_R
     - 22
     - 62 / 1 / 0
     - 23.8
     - 53.4
     - 142.0
     - 135.9
     - 139.6
   * - ``load_slew9350``
     - BUFx24_ASAP7_75t_R
     - 12
     - 63 / 0 / 1
     - 22.3
     - 55.0
     - 142.6
     - 135.8
     - 139.1
   * - ``wire9313``
     - BUFx24_ASAP7_75t_R
     - 14
     - 55 / 1 / 0
     - 32.6
     - 54.9
     - 138.3
     - 133.6
     - 137.8
   * - ``wire9183``
     - BUFx24_ASAP7_75t_R
     - 18
     - 59 / 0 / 0
     - 17.7
     - 44.5
     - 138.9
     - 133.5
     - 137.4
   * - ``wire9472``
     - BUFx24_ASAP7_75t_R
     - 11
     - 55 / 5 / 0
     - 69.0
     - 101.2
     - 144.3
     - 136.0
     - 137.0
   * - ``load_slew4808``
     - BUFx16f_ASAP7_75t_R
     - 18
     - 52 / 0 / 0
     - 24.7
     - 43.9
     - 144.5
     - 134.2
     - 135.1
   * - ``wire9399``
     - BUFx24_ASAP7_75t_R
     - 12
     - 53 / 1 / 1
     - 34.2
     - 63.2
     - 134.2
     - 128.3
     - 131.2
   * - ``wire9400``
     - BUFx24_ASAP7_75t_R
     - 13
     - 52 / 3 / 1
     - 41.4
     - 62.5
     - 135.0
     - 128.4
     - 130.8
   * - ``wire9155``
     - BUFx24_ASAP7_75t_R
     - 21
     - 57 / 0 / 0
     - 23.2
     - 46.0
     - 130.4
     - 124.9
     - 128.4
   * - ``load_slew4796``
     - BUFx16f_ASAP7_75t_R
     - 18
     - 49 / 0 / 3
     - 26.1
     - 43.2
     - 136.6
     - 126.2
     - 127.5
   * - ``wire9514``
     - BUFx16f_ASAP7_75t_R
     - 7
     - 38 / 0 / 1
     - 45.4
     - 67.7
     - 132.1
     - 124.7
     - 126.4
   * - ``load_slew4835``
     - BUFx16f_ASAP7_75t_R
     - 6
     - 45 / 0 / 2
     - 29.4
     - 50.5
     - 133.8
     - 124.7
     - 126.0
   * - ``load_slew9516``
     - BUFx16f_ASAP7_75t_R
     - 8
     - 44 / 2 / 1
     - 43.9
     - 71.0
     - 135.0
     - 125.3
     - 125.6
   * - ``wire4848``
     - BUFx24_ASAP7_75t_R
     - 5
     - 63 / 0 / 2
     - 32.7
     - 46.1
     - 128.5
     - 120.8
     - 123.2
   * - ``load_slew9495``
     - BUFx24_ASAP7_75t_R
     - 9
     - 50 / 0 / 2
     - 22.0
     - 46.9
     - 121.7
     - 115.9
     - 118.8
   * - ``wire9263``
     - BUFx24_ASAP7_75t_R
     - 14
     - 54 / 4 / 2
     - 33.9
     - 63.5
     - 122.7
     - 114.3
     - 115.3
   * - ``load_slew9540``
     - BUFx24_ASAP7_75t_R
     - 5
     - 58 / 0 / 1
     - 25.3
     - 50.6
     - 115.1
     - 106.7
     - 107.9
   * - ``wire9542``
     - BUFx24_ASAP7_75t_R
     - 5
     - 55 / 0 / 0
     - 19.4
     - 46.0
     - 113.1
     - 105.9
     - 107.5
   * - ``wire9539``
     - BUFx24_ASAP7_75t_R
     - 7
     - 62 / 2 / 0
     - 18.2
     - 49.9
     - 109.2
     - 98.9
     - 98.6
   * - ``wire4830``
     - BUFx24_ASAP7_75t_R
     - 8
     - 35 / 0 / 1
     - 22.2
     - 41.1
     - 96.7
     - 90.3
     - 91.2
   * - ``load_slew4791``
     - BUFx24_ASAP7_75t_R
     - 19
     - 22 / 1 / 2
     - 111.4
     - 115.8
     - 92.1
     - 82.6
     - 78.7
   * - ``wire4780``
     - BUFx24_ASAP7_75t_R
     - 15
     - 26 / 4 / 1
     - 53.8
     - 63.0
     - 74.3
     - 66.0
     - 63.4
   * - ``wire4789``
     - BUFx24_ASAP7_75t_R
     - 21
     - 34 / 0 / 2
     - 16.1
     - 33.0
     - 69.7
     - 59.6
     - 58.2
   * - ``load_slew4816``
     - BUFx24_ASAP7_75t_R
     - 8
     - 24 / 0 / 1
     - 16.8
     - 24.4
     - 60.2
     - 53.9
     - 53.0
   * - ``wire4785``
     - BUFx24_ASAP7_75t_R
     - 17
     - 31 / 0 / 1
     - 13.5
     - 22.3
     - 63.4
     - 54.7
     - 52.5
   * - ``wire4838``
     - BUFx24_ASAP7_75t_R
     - 4
     - 24 / 0 / 2
     - 19.2
     - 23.6
     - 57.4
     - 50.8
     - 50.1
   * - ``wire4840``
     - BUFx24_ASAP7_75t_R
     - 6
     - 29 / 0 / 1
     - 15.2
     - 25.4
     - 58.9
     - 51.0
     - 49.0
   * - ``wire4842``
     - BUFx24_ASAP7_75t_R
     - 9
     - 20 / 0 / 1
     - 12.3
     - 22.3
     - 49.2
     - 44.2
     - 43.8
   * - ``wire4805``
     - BUFx24_ASAP7_75t_R
     - 13
     - 18 / 0 / 1
     - 13.6
     - 17.3
     - 51.4
     - 44.1
     - 42.2
   * - ``wire4790``
     - BUFx24_ASAP7_75t_R
     - 20
     - 22 / 1 / 1
     - 21.7
     - 27.9
     - 49.0
     - 42.3
     - 40.7
   * - ``wire4849``
     - BUFx24_ASAP7_75t_R
     - 4
     - 23 / 0 / 2
     - 25.9
     - 35.1
     - 51.7
     - 43.1
     - 40.2
   * - ``load_slew4850``
     - BUFx24_ASAP7_75t_R
     - 4
     - 19 / 0 / 1
     - 13.1
     - 18.1
     - 46.7
     - 40.7
     - 39.2
   * - ``load_slew4774``
     - BUFx24_ASAP7_75t_R
     - 10
     - 18 / 0 / 1
     - 12.0
     - 17.2
     - 44.9
     - 37.9
     - 35.8
   * - ``load_slew4786``
     - BUFx24_ASAP7_75t_R
     - 21
     - 16 / 1 / 1
     - 32.3
     - 38.1
     - 44.7
     - 37.7
     - 35.5
   * - ``wire4846``
     - BUFx24_ASAP7_75t_R
     - 8
     - 24 / 0 / 2
     - 12.7
     - 23.4
     - 46.9
     - 38.3
     - 35.1
   * - ``wire4776``
     - BUFx24_ASAP7_75t_R
     - 16
     - 18 / 0 / 1
     - 12.2
     - 16.1
     - 43.0
     - 36.0
     - 33.8
   * - ``load_slew4807``
     - BUFx24_ASAP7_75t_R
     - 18
     - 19 / 0 / 1
     - 10.7
     - 16.6
     - 44.9
     - 36.4
     - 33.3
   * - ``wire4813``
     - BUFx24_ASAP7_75t_R
     - 10
     - 11 / 0 / 1
     - 14.7
     - 16.4
     - 41.6
     - 35.3
     - 33.2
   * - ``wire4812``
     - BUFx24_ASAP7_75t_R
     - 12
     - 13 / 0 / 1
     - 16.6
     - 23.4
     - 39.0
     - 33.1
     - 31.3
   * - ``wire4798``
     - BUFx24_ASAP7_75t_R
     - 17
     - 16 / 1 / 1
     - 12.4
     - 17.0
     - 41.7
     - 33.2
     - 29.9
   * - ``wire4820``
     - BUFx24_ASAP7_75t_R
     - 11
     - 7 / 3 / 2
     - 79.7
     - 84.3
     - 43.5
     - 34.1
     - 29.8
   * - ``load_slew4800``
     - BUFx24_ASAP7_75t_R
     - 16
     - 13 / 0 / 1
     - 13.3
     - 16.6
     - 38.3
     - 31.3
     - 28.9
   * - ``wire4836``
     - BUFx24_ASAP7_75t_R
     - 6
     - 18 / 0 / 1
     - 9.8
     - 11.4
     - 39.3
     - 31.4
     - 28.3
   * - ``wire4784``
     - BUFx24_ASAP7_75t_R
     - 10
     - 11 / 0 / 2
     - 10.0
     - 10.6
     - 37.0
     - 30.2
     - 27.8
   * - ``wire4779``
     - BUFx24_ASAP7_75t_R
     - 11
     - 15 / 0 / 1
     - 11.1
     - 13.0
     - 32.7
     - 27.2
     - 25.5
   * - ``load_slew4844``
     - BUFx24_ASAP7_75t_R
     - 11
     - 12 / 0 / 1
     - 9.0
     - 9.4
     - 33.9
     - 27.4
     - 25.0
   * - ``load_slew4782``
     - BUFx24_ASAP7_75t_R
     - 12
     - 17 / 0 / 1
     - 9.1
     - 12.6
     - 35.3
     - 28.0
     - 25.0
   * - ``load_slew4814``
     - BUFx24_ASAP7_75t_R
     - 10
     - 9 / 1 / 1
     - 47.0
     - 49.6
     - 34.6
     - 27.4
     - 24.6
   * - ``load_slew4819``
     - BUFx24_ASAP7_75t_R
     - 12
     - 11 / 1 / 1
     - 31.7
     - 33.2
     - 31.1
     - 25.4
     - 23.5
   * - ``load_slew4777``
     - BUFx24_ASAP7_75t_R
     - 14
     - 11 / 0 / 1
     - 7.6
     - 8.7
     - 34.1
     - 26.5
     - 23.2
   * - ``load_slew4811``
     - BUFx24_ASAP7_75t_R
     - 14
     - 14 / 0 / 1
     - 8.4
     - 12.2
     - 33.2
     - 26.1
     - 23.2
   * - ``load_slew4843``
     - BUFx24_ASAP7_75t_R
     - 13
     - 10 / 0 / 1
     - 11.5
     - 15.4
     - 29.4
     - 23.6
     - 21.3
   * - ``wire4847``
     - BUFx16f_ASAP7_75t_R
     - 6
     - 9 / 0 / 1
     - 20.4
     - 21.1
     - 28.3
     - 21.7
     - 19.3
   * - ``port``
     - port
     - 0
     - 0 / 0 / 1
     - 0.0
     - 2.2
     - 19.8
     - 13.4
     - 10.1
   * - ``scan_en_root``
     - BUFx24_ASAP7_75t_L
     - 1
     - 0 / 0 / 1
     - 1.7
     - 1.4
     - 12.8
     - 8.6
     - 7.0
