Route 8: revision A with the ingress keep and extension 6 repairs, on the 1.6:1 die
===================================================================================

Session 13, ``make backend`` (``SMC_SCAN=tree``, 8 threads) from an empty build folder, at the flow of commit
4de525e with the route repair's restart of commit 2eb1b68 (below). It is revision A after the RTL repairs of the
ingress keep fault and of the extension 6 group sizes, and the first layout on the die of 156.222 by 97.470 um.
The shift mode's constraints changed as well, but the flow repairs with the functional ones.

Cause and change
----------------

- The writer on the MAC side held a wrong ``ing_tkeep`` on a beat before the last until the message's last word,
  so the sections completed in between merged. It now ends the message in the FIFO at the faulty word.
- rbgSize followed a table of powers of two (codes 1 to 5). The expander now lays out the rbgMask for the O-RAN
  sizes (1, 2, 3, 4, 6, 8 and 16 PRBs) from startPrbc in its decode stage and shifts it to startPrbc, so the row
  stage reads one bit per PRB. Synthesis went from 40,570 to 42,113 cells.
- The floorplan took 1.6:1 on the core and then added four rows all round (die 1.585:1). It now derives the die
  at 1.6:1 from the frozen netlist's 7,929.5 um2, so the outline no longer follows the RTL::

     [INFO FLW-0900] netlist area 8082.9 um2, die 156.222 x 97.470 um (1.6028), core 154.062 x 95.310 um, utilization 0.5505

Stages
------

.. list-table:: Flow figures, both corners in one session (sign-off's are in ``runs/signoff_11.rst``)
   :header-rows: 1

   * - Stage
     - Setup WNS, SS / FF (ps)
     - Hold WNS, SS / FF (ps)
     - Design area (um2)
     - Time
   * - placement (ideal clocks, ``make flow-timing``)
     - +224.9 core, +632.3 MAC
     - +21.9 core, -22.3 MAC
     - 6,701 placement area
     - about 10 min with synthesis
   * - clock tree
     - +43.5 / +168.9
     - +24.3 / +10.1
     - 8,503
     - 150 s
   * - global route, after repair
     - +25.4 / +180.5 (-38.0 before)
     - +20.5 / +9.8
     - 8,587
     - 254 s
   * - detailed route, extracted
     - +60.4 / +183.6
     - +3.0 / +4.8
     - 8,587
     - 1,117 s, 0 markers
   * - route repair (second start) and final
     - +60.4 / +183.6
     - +29.2 / +9.9
     - 8,588
     - 512 s stopped, 593 s, 68 s

Global route had no overflow on any layer (M2 45.5%, M3 47.7% used). Hold buffers: 460 and 42 at the clock tree
stage (functional paths, then scan inputs), 190 at global route, 11 in the route repair. The tree report on the
final database gives 70.7 ps of register skew (limit 80) and 288.8 ps of insertion (limit 350) at SS, against
route 7's 59.2 and 246.4 ps; the latest register is ``port_map[74]``. Each of the 16 chains enters each of its
leaves once.

The first start of the route repair stopped with DRT-1231::

   [ERROR DRT-1231] Pin u_expand.g_entry\[0\].stored_q\[118\]$_SDFF_PP0_/D does not have access point

The incremental router finds access points only for the nets that it routes, and a marker made it take up net
``_13863_``, which the repair had not changed. A retry in the same session with that net's wire taken up ran two
more rounds with the same 100 markers on the same 56 nets (shorts to VDD on M3 among them), and was stopped. The
stage now lists such a net and exits, and the make rule starts it again with the net taken up from the start. The
second start rerouted 795 nets and ended with no marker.

Not checked here: the placement's per-mode timing with ``make stage-check`` and the hold cells by kind before
sign-off.
