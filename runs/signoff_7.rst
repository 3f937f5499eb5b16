Sign-off 7: both revisions, and release 1.0
=============================================

Session 7. Two sets of runs: the sign-off command and the project's own checks on the working checkout's
databases (revision A: route 5's final database; revision B: ECO 4's, ``runs/eco_4.rst``), and the release run,
``make signoff SIGNOFF_ARGS=--record`` from a clean checkout.

Working checkout
----------------

Commit eeaf5f3 (the corrected bench) for every run below; records and documents were committed beside them.

Revision B, ``signoff run signoff/smc-eco.toml --record -j 5``::

   figures: bench_merge_cycles=112 synth_cells=40652 die_area_um2=15227 core_area_um2=14684 cell_area_um2=5917
   wire_length_um=3.5319e+05 power_mw=26.173 period_ns=1.25 setup_slack_ns=0.008262 hold_slack_ns=0.012129
   timed_endpoints=24765 exceptions=17 excepted_endpoints=86 max_delays_ns=1 eco_cells=267
   SIGNOFF PASS smc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote revision B's rows of ``runs/signoff.csv`` (commit 1465101). Among the checks: frozen (26 clock tree and 24
placement changes allowed by the except list), clocks (clock slew 47.5 ps, skew 63.1 ps, port skew 49.5 ps), slack
(hold +21.0 ps at SS, +19.1 ps at TT, +12.1 ps at FF; setup +8.3 ps at SS, +107.9 ps at TT, +161.0 ps at FF),
electrical (worst slew 295.3 ps at FF), ir (0.97%), coverage (100% of lines, 99.1% of branches), mutants (86.7%,
85% in control), gatesim (24 of 24).

Revision B's own checks, each run by ``make CHECK`` with the arguments that ``make signoff`` gives revision B
(``ECO_CHECK_ARGS``): tree-report pass (register mean 314.0 ps, latest register 343.1 ps, skew 62.3 ps at SS; 176.1,
199.6 and 42.5 ps at FF), xcheck pass (95 clock gates, 1,898 rising edges in reset, none closed), scan-sim pass (16
chains, at most 372 flops), slvt-check pass (3,281 of 46,112, 7.1%), idle-power pass (0.678 of 4.896 mW, 13.84%),
gate-check pass.

Revision A, ``signoff run signoff/smc.toml --release -j 5``::

   figures: bench_merge_cycles=112 synth_cells=40570 die_area_um2=15227 core_area_um2=14684 cell_area_um2=5889.3
   wire_length_um=3.4933e+05 power_mw=26.155 period_ns=1.25 setup_slack_ns=0.008321 hold_slack_ns=0.012238
   timed_endpoints=24665 exceptions=17 excepted_endpoints=86 max_delays_ns=1
   SIGNOFF PASS smc-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with ``record`` (16 of 16 figures within bounds of ``runs/signoff.csv``) and ``faults`` (1 of 1) passed. Its figures
equal sign-off 5's and sign-off 6's. Its own checks stand from sign-off 5 on the same database content.

Revision B, ``signoff run signoff/smc-eco.toml --release -j 6``, after its record was committed::

   SIGNOFF PASS smc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``record`` (17 of 17) passed and the same figures as the recording run.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit eeaf5f3, with its build folder a link to an
empty folder, started at 18:35. It rebuilt revision A to GDS by 20:00, then ran ``make eco``: cones 424 s, edit
3,955 s, repair 1,854 s, rehang 1,725 s (the same leaf buffer, ``clkbuf_eco_sink_0`` with 15 added flops, and 20
of 25 flops moved), and the hold round's repair read the same figures as ECO 4's (hold +1.5 ps at FF before, one
hold buffer, +11.6 ps after), final and count (267 added, none resized or moved, 24 removed). Then both
sign-offs, with ``--record``::

   SIGNOFF PASS smc-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS smc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the same figures as the working checkout's runs above (the ``runs/signoff.csv`` it wrote equals the committed
one), and every own check of both revisions passed::

   floorplan-check pass, tree-report pass, xcheck pass, scan-sim pass, slvt-check pass, idle-power pass,
   gate-check pass
   revision B: tree-report pass, xcheck pass, scan-sim pass, slvt-check pass, idle-power pass, gate-check pass

The run ended at about 00:00. Release 1.0 is commit eeaf5f3: one ``make signoff`` from its clean checkout rebuilt
and signed off both revisions, and ``signoff run --release`` passed on each at that commit's content.
