ECO 3: revision B with the drop taken at the issue registers
=============================================================

Session 6. ``make eco`` built revision B from route 5's final database (revision A, unchanged since sign-off 5),
in ``/work/main`` and again in the release checkout, which gave the same counts and slacks at each stage. ECO 2
(``runs/eco_2.rst``) had ended with one route that missed setup by 160.1 ps at SS on the late-row drop test into the
SRAM read clock gates.

Changes before the run
----------------------

RTL (``eco/rtl.patch``, commit 01399bb). A late row now reads the grid and enters the lanes as any row does, and
its drop takes effect at the issue registers after the read (``read_valid_q``, and from it the merge, write and
count stages). Nothing is written or counted for a dropped row but ``LATE_ROWS_DROPPED``, and the compare with the
compile point ends at register inputs instead of at the read and lane clock gates. The interface specification's
revision B section says so (a dropped row reads the grid, its read is discarded and not visible at the ports).
``make eco-bench`` passed 15 of 15 runs.

A probe kept the lanes' own registers from loading a dropped row as well (``merge_valid_q`` and the select in each
lane, from a separate keep signal). The bench passed with and without it, and on reading the lane it is not
observable at the ports: the issue unit samples a lane's conflict count only for merged rows, and its forwarding
selects only rows that were merged, so a dropped row's value in the lane's merge register is never written or
used. That lane change was therefore left out. ``late_drop`` gained a dropped row of eAxC 0 over its on-time row
(PRBs 10 to 29 over 0 to 19), which checks at the port that no conflict is counted for it.

Flow (commits b6f351f, a7b1073, f3f0b74):

* the edit step's route takes up every signal wire and keeps the clock tree's, since with only the changed nets
  taken up the router had stopped three times on an untouched flop's pin (DRT-1231); a round stopped by DRT-1231
  does the same;
* the repair step repairs setup on the change's own cells by the extracted wires, with every base cell and every
  net whose pins are all on base cells held do-not-touch (49,688 cells and 45,969 nets), before hold;
* the cone step keeps the attempt with the fewest new gates. Its first run on this RTL went from 33 patches (224
  gates, one endpoint, ``u_issue.read_valid_q``, still different) at attempts 5 to 7 to 125 patches (423 gates) at
  attempt 8, and the last attempt's patches were taken: 424 gates, over the bound. That run was stopped in its edit
  step. With the cheapest attempt kept, attempt 5's patches and ``read_valid_q`` rebuilt whole gave 225 gates;
* ``make eco-frozen`` compares revision B's ``[frozen]`` except list with the removed cells of the count
  (``flow/eco_frozen.py``, seen failing on a bad report in ``runs/checks_bad_input.rst``);
* two last stages, added after the first sign-off of this ECO (below): rehang and hold (``flow/eco_hold.tcl``).

Cone step and edit
------------------

::

   attempt 5: 33 patches, 224 new gates, 1 endpoints differ, 0 of them broken by a patch: u_issue.read_valid_q$_DFF_P_/D
     candidate of attempt 5: 225 new gates with 1 endpoints rebuilt whole
   attempt 8: 125 patches, 423 new gates, 1 endpoints differ, 0 of them broken by a patch: u_issue.read_valid_q$_DFF_P_/D
     candidate of attempt 8: 424 new gates with 1 endpoints rebuilt whole
   patches of attempt 5 kept
   changed endpoints: 6 clock gate, 639 register
   patched nets: 33
   endpoints rebuilt whole: 1
   new registers: 25
   new gates: 225
   edited netlist equal to the new one at 110 ports and every register, clock gate and macro input

The edit added 250 cells (25 of them registers) and rewired 75 pins, removed 24 cells that then drove nothing,
and a first hold repair on the base's extraction added 4 buffers. Scan chains went from at most 355 to at most 372
flops (limit 600)::

   [INFO FLW-0978] scan chains after the change: 298 355 355 355 359 355 359 372 355 355 355 355 355 355 355 353

Route and repair
----------------

With every signal wire taken up, the edit step's route ended with no marker (5_1_edit 3,804 s in all). The repair
step found 3 slew violations (8 buffers), no setup violation, and 3 hold endpoints (3 buffers), and its reroute
of 85 nets ended with no marker (1,597 s)::

   [INFO FLW-0950] edited and routed, slow: setup WNS 8.6 ps, TNS 0.0 ps, hold WNS 21.2 ps, TNS 0.0 ps
   [INFO FLW-0950] edited and routed, fast: setup WNS 161.2 ps, TNS 0.0 ps, hold WNS 12.4 ps, TNS 0.0 ps
   [INFO RSZ-0098] No setup violations found
   [INFO FLW-0950] hold repaired, fast: setup WNS 161.2 ps, TNS 0.0 ps, hold WNS 12.4 ps, TNS 0.0 ps

The count was 265 added, none resized or moved, 24 removed (limit 300), and ``eco-frozen`` passed.

First sign-off of this ECO
--------------------------

The release checkout's ``make signoff`` at commit a7b1073 (below) signed this database off as revision B, and
two groups failed::

   FAIL  slack        33 of 39 items passed, 124 s
     fail hold/func/FF: -0.019056 ns (at least 0), u_core_reset.sync_q$_DFF_PN1_/QN to u_regs.late_rows_dropped_q[11]$_SDFF_PP0_/D; 14 of 12249 endpoints miss, by 0.1216 ns in all
   FAIL  clocks       14 of 16 items passed, 391 s
     fail slew/func/TT: 68.515 ps (at most 60), u_regs.late_rows_dropped_q[4]$_SDFF_PP0_/CLK; 15 of 5648 pins over

The final stage's own report had shown the same hold miss (-19.1 ps at FF), which the repair step, judging on the
extraction made before its own reroute, had not. An OpenROAD report of the final database put the cause on the
clock side: the edit hangs each added flop on the leaf net of the nearest flop of its gate, and all sixteen flops
of the drop counter went to one leaf of ``u_regs``'s unit gate, which grew from 5 to 21 sinks, with the flops
about 50 um from its buffer. Their clock arrived at 226.5 ps with a slew of 65 ps and 20.5 ps of wire, against
166 ps at the reset synchronizer that launches the path (an AND gate and 61 ps of data).

Rehang and hold
---------------

Two forms of the rehang stage were run (commit f3f0b74 holds the second; the first is the stage as it stands now):

* First form: each added flop goes to the leaf net of its gate whose buffer is nearest, three added flops a leaf at
  most. 18 of the 25 flops changed leaf; the drop counter's flops now lie 48 to 75 um from their leaf buffers
  (``FLW-0993`` lines), spread over seven leaves of ``u_regs``'s unit gate. Its route ended with no marker (1,412
  s). The hold stage's extraction of that result then read::

     [INFO FLW-0950] repaired and routed, slow: setup WNS 9.9 ps, TNS 0.0 ps, hold WNS 11.6 ps, TNS 0.0 ps
     [INFO FLW-0950] repaired and routed, fast: setup WNS 161.2 ps, TNS 0.0 ps, hold WNS -6.8 ps, TNS -10.1 ps
     [INFO RSZ-0046] Found 15 endpoints with hold violations.
     [INFO RSZ-0032] Inserted 4 hold buffers.
     [INFO FLW-0950] hold repaired by the final wires, fast: setup WNS 161.2 ps, TNS 0.0 ps, hold WNS 10.9 ps, TNS 0.0 ps

  That first hold round was stopped in its route to try the second form. The first form's own log was
  overwritten by the second's; its database was kept and reused.
* Second form: as the first, and a flop more than 15 um from its leaf buffer moved beside it (added cells only).
  17 flops moved. The route stopped in round 1 on an untouched flop's pin (DRT-1231 on
  ``g_lane[1].u_lane.new_q[52]/SI``), took up every signal wire, and after three rounds still had 215 markers on
  178 nets (``FLW-0985``), in ``/work/main`` and in the release checkout alike. It was taken out.

The hold stage was then run again on the first form's database, and its repair gave the same figures as above
(4 hold buffers, hold +10.9 ps at FF by the flow). Its route was then killed in its first pass (150 violations at
70%), by a ``pkill -f "make eco"`` meant for the release checkout's run, which matched this run's make as well.
There was no time left in the session to run it again and sign it off.

Result
------

Revision B has no final database with the rehang and hold stages and is not signed off. The last ECO 3 database
that has a final stage (before those stages) failed sign-off on hold and clock slew at the added counter flops and
passed frozen, LVS, DRC, routing, IR, power, equivalence, bench, coverage and gate simulation (sign-off 6). By the
flow's own reports the stages bring hold to +10.9 ps at FF with setup +9.9 ps at SS and 269 cells added; the clock
slew at the added flops after rehang was not measured. Next: run ``make eco`` from the rehang stage on (about 30
minutes), sign off ``smc-eco`` with the own checks, then ``make handoff`` and the release runs.
