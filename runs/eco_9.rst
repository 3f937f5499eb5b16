ECO 9: revision B on route 9
============================

Session 14, ``make eco`` (``SMC_SCAN=tree``, 8 threads) on route 9's final database (``runs/route_9.rst``), revision
B's patches unchanged. Four starts; the flow changes each needed are below, and the last start ran from the flow of
commit bf0557f.

Cone step
---------

1. As in ECO 8 (delay-mapped synthesis of revision B). The cone step found 71 new and 46 removed registers and
   3,923 new gates: route 9's base synthesis names the expander's ``decode_end_q`` flat (``[0][0..59]``) and
   revision B's by row (``[0..4][0..11]``), the reverse of ECO 8's lane partial sums, which the pairing did not
   take. Stopped in the edit round. ``flattened_pairs`` in ``flow/eco_cones.py`` now pairs either way (102
   registers on route 9).

2. With the pairing: 25 new registers, none removed, 320 new gates (the best of eight attempts, 318 gates of 31
   patches and two endpoints rebuilt whole). With the 25 flops and ECO 8's 27 repair cells that comes to about 372
   against the specification's 300. Stopped by hand in the edit round. A copy of the step with sixteen attempts
   found nothing below 320 in the seven it reached.

   Two changes followed. The step now copies from revision B synthesized with ABC's area script in place of its
   speed script (``$(ECO_WORK)/area``): 284 new gates, 1 endpoint rebuilt whole. And ``flow/eco_resynth.py`` maps
   those gates again as one block (inputs: the database pins and new flop outputs they read; outputs: the nets that
   a rewired pin or new flop takes) with the cells' Liberty functions and ABC (``&dch``/``&nf`` twice, ``mfs2``
   between), and proves the block equal to the copied gates by a SAT miter over all 59 outputs::

      eco_resynth: 284 gates from the cone step, 213 after mapping for area, 194 inputs, 59 outputs, 0 outputs
      joined to other nets; proved equal

   The proof was seen to fail on a bad input: with one AND2x2 of the mapped block turned into an OR2x2, ``sat
   -verify`` found a model (``SAT proof finished - model found: FAIL!``) and Yosys exited 1. Other ABC scripts
   tried on the 320 gates of the second start gave 273 (Yosys's default), 316 to 331 (``map -a`` variants) and
   298 (``amap``); scripts that end in ``mfs2`` return LUTs, not cells, and were dropped.

3. The third start stopped in the rehang round (FLW-0971, a net without a route guide). The round started its
   incremental global route after moving flops onto six new leaf buffers, so the net of a leaf buffer that
   legalization left in place was never marked for routing. ``flow/eco_hold.tcl`` now starts it ahead of the edits.

4. The fourth start ran to the end at -0.5 ps of setup at SS, and the last round below (``flow/eco_setup.tcl``)
   was added and run from the hold round's database.

Rounds of the last start
------------------------

.. list-table:: ``make eco``, flow figures (both corners in one session)
   :header-rows: 1

   * - Round
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Nets routed, markers
     - Time
   * - cones and area mapping
     -
     -
     -
     - 977 s
   * - edit (every signal wire taken up): 213 gates, 25 flops, 48 pins rewired, 25 hold buffers
     - +45.1 before, +19.5 after, on the base's extraction
     - -10.1 before, +10.1 after
     - 1,424 changed or beside a change, then all 38,834 more; 0
     - 1,290 s
   * - repair by its own extraction: 12 wire and slew buffers on 6 nets; setup on the change's cells, 15 of them
       resized (6 up, 9 to another flavour); 4 hold buffers
     - -174.1 before, -4.1 after
     - +8.4 before, +10.2 after
     - 148; 0
     - 575 s
   * - rehang: 21 of the 25 added flops to other leaf nets, 6 new leaf buffers, 21 flops restitched
     - not timed
     - not timed
     - 89; 0
     - 519 s
   * - clock slew round at TT: worst register clock pin 52.0 ps, no leaf net over 57 ps
     - not timed
     - not timed
     - none
     - 21 s
   * - hold by its own extraction, 8 hold buffers
     - -0.5
     - -21.7 before, +10.1 after
     - 56; 0
     - 521 s
   * - setup by SLVT flavours: ``place4096`` (a base BUFx2) from LVT to SLVT
     - -0.5 before, +6.7 after
     - +10.1
     - none (same footprint and pins)
     - 97 s with its extraction
   * - final
     - +6.7
     - +10.1
     -
     - 72 s

The repair round's worst path before sizing (-174.1 ps) ran from ``u_parse.sec_slot_q[2]`` through the change's
area-mapped gates to ``u_expand.g_entry[0].u_entry_gate``'s enable, whose check is at the gate's clock pin, at the
region level; the parser leaf that launches it sits behind two of the base's skew delay buffers
(``latency_skew_108`` and ``latency_skew_196``), 47 ps of launch delay. The change's cells alone could not close it
(-4.1 ps, six RSZ-0075 warnings on the base's drivers).

The rehang round hung 11 added flops, most of them the drop counter's, on ``clkbuf_eco_sink_5`` (fed from
``clknet_balance_regs``), and one flop each on five more new leaf buffers, three of them fed from the base's skew
delay nets (``clknet_latency_skew_67``, ``_173`` and ``_176``); the chains hold
297, 355, 355, 356, 357, 357, 355, 356, 355, 358, 368, 355, 355, 358, 355 and 348 flops.

Count
-----

``make eco``'s count (``flow/eco_count.py`` on the two final DEFs): 293 added, 1 resized, none moved, so 294
against the limit of 300; 59 removed. The added cells are 213 gates and 25 registers of the change, 6 leaf clock
buffers for added flops, 37 hold buffers (25, 4 and 8 in the edit, repair and hold rounds) and 12 wire and slew
buffers; the resized cell is ``place4096``. ``make eco-frozen-update`` first wrote the 59 removed cells and
``place4096`` into revision B's except list beside its patterns, and the first record of sign-off 12 on this
database failed [frozen]::

   fail listed: 2 frozen.except names that match no change: clkbuf_leaf_eco_split_*, place4096

No leaf net was split in ECO 9, and the SLVT swap keeps ``place4096``'s place and pins, so neither changes the frozen
placement or clock tree. ``flow/eco_frozen.py`` now writes each pattern only while it matches an added cell and leaves
out a cell that is only swapped to another flavour in place (the count still takes it); on the old list it fails
with those two entries. The list now holds the 59 removed cells and 8 patterns, and ``make eco`` passes its frozen
comparison.
