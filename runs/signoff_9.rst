Sign-off 9: release run of release 1.1
======================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 49e6c6e (the release commit), with its build
folder a link to an empty folder, started at 20:16 and ended at about 02:01, 8 threads a stage, the two sign-off runs side by
side with ``-j 7``.

Revision A
----------

Synthesis, floorplan, scan, placement, clock tree (440 s), global route (1,149 s), detailed route (2,563 s),
repair (235 s) and final. The clock tree, global route, detailed route, repaired and final databases and the final
DEF have the same SHA-1 as route 6's in the working checkout; the SPEF differs only in its ``*DATE`` line.

Revision B
----------

``make eco``: cones 1,193 s, edit 2,703 s, repair 1,218 s, rehang 1,109 s, hold 89 s, final 134 s. Its
``edits.txt`` is byte for byte ECO 5's, and the edit, repair, rehang, hold and final databases and the final DEF
have the same SHA-1 as ECO 5's. Count: 297 added, 0 resized, 0 moved, 37 removed (limit 300); the except list
names the 37 removed cells.

Sign-off
--------

::

   figures: bench_merge_cycles=112 synth_cells=40570 die_area_um2=15227 core_area_um2=14684 cell_area_um2=5622.3
   wire_length_um=3.3971e+05 power_mw=25.541 period_ns=1.25 setup_slack_ns=0.052611 hold_slack_ns=0.011142
   timed_endpoints=24665 exceptions=17 excepted_endpoints=86 max_delays_ns=1 cell_power_mw=2.3619
   SIGNOFF PASS smc-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

   figures: bench_merge_cycles=112 synth_cells=40652 die_area_um2=15227 core_area_um2=14684 cell_area_um2=5651.5
   wire_length_um=3.4444e+05 power_mw=25.556 period_ns=1.25 setup_slack_ns=0.066326 hold_slack_ns=0.0116
   timed_endpoints=24765 exceptions=17 excepted_endpoints=86 max_delays_ns=1 cell_power_mw=2.3773 eco_cells=297
   SIGNOFF PASS smc-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The figures equal sign-off 8's. The ``runs/signoff.csv`` that the two runs wrote in the clone equals the one
committed at 49e6c6e. ``lock`` was not applicable in the clone, which has no lock to compare against ("there is
no ../shared/lock, so nothing was compared"); it passed in sign-off 8's ``--release`` runs in the working checkout.
The clone's layout picture (``runs/layout.png``, written by the flow) differs in bytes from the committed one; it
was not compared further.

Own checks
----------

``build/signoff/own_checks.txt`` in the clone::

   floorplan-check pass, tree-report pass, xcheck pass, scan-sim pass, slvt-check pass, idle-power pass,
   gate-check pass
   revision B: tree-report pass, xcheck pass, scan-sim pass, slvt-check pass, idle-power pass, gate-check pass

Idle power read 0.410 of 3.947 mW (10.38%) on revision A and 0.411 of 3.977 mW (10.34%) on revision B, as in
sign-off 8.

Release 1.1 is commit 49e6c6e: one ``make signoff`` from its clean checkout rebuilt both revisions exactly and
signed both off.
