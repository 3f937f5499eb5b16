ECO 10: revision B on route 9, with slew sizing in the last hold round
======================================================================

Session 15, ``make eco`` (``SMC_SCAN=tree``, 8 threads) in the working checkout, from ECO 9's database after its
clock slew round (``5_3_clock.odb``, ``runs/eco_9.rst``): the cone, edit, repair, rehang and clock rounds were not
run again, since nothing they read had changed. The hold, setup and final rounds ran with the flow of commit
8087278.

Why
---

Sign-off 12 read revision B's worst signal slew as 302.0 ps at SS on the input of the change's ``eco_184``, over the
plan's 288 ps (Liberty's 320 ps held). The flow's own extraction of ECO 9's final database gives the same 302.0 ps.
The net is ``eco_net_10``, driven by the QN of the added flop ``u_regs.late_rows_dropped_q[10]`` (an SDFHx1,
23.8 fF of load): four of the change's gates, and the scan input of ``u_regs.queue_q[0][107]`` 55 um away, which the
rehang round's restitch put there after the repair round had judged slew.

Change
------

The last hold round (``flow/eco_hold.tcl``, step hold) now reads its extraction, lists the drivers of signal nets
with an input pin above ``ECO_SLEW_TARGET_PS`` (the base route repair's 280 ps) at either corner, and gives each the
next size of its own family and flavour, in up to three rounds, before its hold repair; legalization and the
incremental route then take the resized cells with the hold buffers. The resizer's do-not-use list bars the SDFH
family, which the flow places itself, so a driver of a barred family may take that family's sizes. A base cell so
sized counts as resized against the change's bound. A first start compared slews in seconds against a target in
picoseconds and was stopped in its first minute.

Rounds
------

.. list-table:: ``make eco`` from the hold round on, flow figures (both corners in one session)
   :header-rows: 1

   * - Round
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Nets routed, markers
     - Time
   * - hold by its own extraction: 3 drivers above 280 ps sized up (``u_regs.late_rows_dropped_q[10]`` 301.9 ps,
       ``[5]`` 290.8 ps, both added flops, and the base's ``u_expand.row_set_q`` 282.5 ps, each SDFHx1 to SDFHx2);
       none left above the target after one round; 8 hold buffers
     - -0.5
     - -21.7 before, +10.1 after
     - 80 (28 with changed pins); 0
     - 691 s
   * - setup by SLVT flavours: ``place4096`` (a base BUFx2) from LVT to SLVT, as in ECO 9
     - -0.5 before, +6.7 after
     - +10.1
     - none
     - 106 s with its extraction
   * - final
     - +6.7
     - +10.1
     -
     - 82 s

``make eco``'s count: 293 added, 2 resized (``place4096`` in place to SLVT, ``u_expand.row_set_q`` to SDFHx2 at the
same origin), none moved, 59 removed: 295 against the limit of 300.

Sign-off
--------

``signoff run signoff/smc-eco-scan.toml`` (no record) on this database at commit 8087278, in the working checkout:
every check passed but [frozen]::

   fail listed: 1 frozen.except names that match no change: u_expand.row_set_q$_SDFFE_PP0P_

Sign-off's [frozen] sees no change in a cell resized at its own origin, as it saw none in ECO 9's in-place SLVT
swap. ``flow/eco_frozen.py`` now leaves every base cell resized in place out of the except list (commit 4a9d071);
on the earlier list it fails with that entry, and with the rewritten list ``signoff run --only frozen`` passes.
Figures of that run: worst signal slew 276.0 ps at SS (``_55997_/B``), 219.6 at TT and 221.2 at FF; setup +1.6 ps
at SS (functional), hold +10.1 ps at FF; cell area 5,352.6 um2; cell power 2.383 mW; register skew 78.2 ps; clock
slew 52.0 ps at TT; IR drop 0.91%; ``eco_cells`` 295. The eco_184 input now reads 171.3 ps at SS by the flow's
extraction.

The cone to clock rounds were reused from ECO 9 here. Sign-off 13 ran the whole ECO again from a clean checkout
(``runs/signoff_13.rst``): its databases after the edit and clock rounds are byte for byte ECO 9's, and its final
database and DEF are this ECO's. The own checks and the hand-off views of this database were run there. In the
working checkout, ``make gate-check`` with revision B's patched bench (commit fe698f2) passed on it: every bench
run, the three clock phases, the bad-gate copy, and the netlist idle run with all 95 gate cells watched.
