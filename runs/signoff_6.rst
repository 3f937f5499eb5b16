Sign-off 6: make signoff from a clean checkout
==============================================

Session 6. ``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit a7b1073 (``/work/release``), with
its build folder a link to an empty folder. It rebuilt revision A from the RTL (synthesis to GDS; route 2,934 s in
route 5, 3,096 s here beside ECO 3's route), then ran ``make eco`` (ECO 3 without its last two stages, see
``runs/eco_3.rst``), then started both sign-offs.

Revision A
----------

``SIGNOFF PASS smc-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``. The figures equal
sign-off 5's (route 5)::

   figures: bench_merge_cycles=112 synth_cells=40570 die_area_um2=15227 core_area_um2=14684 cell_area_um2=5889.3
   wire_length_um=3.4933e+05 power_mw=26.155 period_ns=1.25 setup_slack_ns=0.008321 hold_slack_ns=0.012238
   timed_endpoints=24665 exceptions=17 excepted_endpoints=86 max_delays_ns=1

So revision A rebuilt from a clean checkout repeats route 5 and passes sign-off.

Revision B, and how the run ended
---------------------------------

Revision B's sign-off of that ECO 3 database failed hold (-19.1 ps at FF, 14 endpoints, the drop counter's
registers) and clock slew (68.5 ps at TT against 60, 15 pins), as ``runs/eco_3.rst`` shows; ``frozen``, ``lvs``,
``drc``, ``routing``, ``ir``, ``power``, ``equiv``, ``bench``, ``coverage`` and ``gatesim`` had passed by then.
That run and the recipe around it were then killed by a ``pkill -f`` whose pattern, meant for a second revision B
sign-off started by hand in ``/work/main``, also matched the recipe's shell. So the run ended before the rest of
revision B's groups and before the project's own checks of either revision; ``runs/signoff.csv`` was not written.
The own checks of revision A stand from sign-off 5 on the same database content.

Not done: ``signoff run --release`` on either revision, and a ``make signoff`` that ends in one piece on a
commit where revision B passes.
