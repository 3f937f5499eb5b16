Hand-off read-back 1: shift mode with the clock gates timed
============================================================

``make handoff`` reads the netlist back with the SPEF under each mode's constraints at SS (``flow/check_handoff.tcl``,
netlist step). Until this run, in shift mode it gave setup +849.0 ps and hold +46.1 ps on route 6's views, where
sign-off 8 gives +412.1 ps and +36.6 ps; in the functional mode both agreed.

Cause
-----

The read-back used the kit's slow Liberty as it stands. In each clock gate cell (``ICG*``) the CLK to GCLK
falling arc carries the condition ``(ENA) + (!ENA * SE)``. The shift constraints hold ``scan_en``, the test enable
of every gate, at 1 by case analysis, and OpenSTA then passes no clock edge through the gate. A probe on route 6's
views, with the same libraries and ``smc_shift.sdc``, found 5,536 of the 5,634 register clock pins without a clock
arrival (the ``arrival_max_rise`` pin property reads ``-INF``); only 98 were timed.
The worst path was then a Gray pointer into the MAC synchronizer (+849.0 ps), and the end-of-message flag crossing,
sign-off's worst in shift (+412.1 ps, from ``u_fifo.flag_q[123][0]`` behind the FIFO flag gate
``u_fifo.u_flag_gate``), was not reported at all. In the functional mode the case analysis holds ``scan_en`` at 0,
the condition reduces to ``ENA``, and every register was timed.

Change
------

* ``flow/icg_clock_arc.awk`` drops that one condition from the GCLK timing arcs of each clock gate cell, and keeps
  the other conditions (the gate's internal power and its pulse width checks).
* ``flow/handoff.mk`` writes copies of the three slow sequential Liberty files with it into the revision's
  ``logs/liberty`` folder and fails unless each file holds clock gate cells and has one arc changed for each
  (10 of 10 in each). The netlist read-back of both modes reads those copies in place of the kit's.
* ``flow/check_handoff.tcl`` counts the register clock pins without a clock arrival after reading the constraints,
  and fails if there is any, so that a slack is never reported over a part of the registers.

The views themselves are unchanged: the timing models are written in the functional mode, and the netlist, SPEF
and constraints are copies.

Results
-------

``make handoff`` on route 6's and ECO 5's final databases (4 threads, 4 min 38 s for the steps that reran):

.. list-table::
   :header-rows: 1

   * - Read-back at SS
     - Revision A (route 6)
     - Revision B (ECO 5)
     - Sign-off 8, A / B
   * - Functional mode
     - setup +52.6 ps, hold +36.6 ps, 5,634 of 5,634 clock pins reached
     - setup +66.3 ps, hold +35.0 ps, 5,659 of 5,659 reached
     - setup +52.6 / +66.3 ps (worst over modes and corners), hold at SS +36.6 / +35.0 ps
   * - Shift mode
     - setup +412.1 ps, hold +36.6 ps, 5,634 of 5,634 reached
     - setup +411.2 ps, hold +35.0 ps, 5,659 of 5,659 reached
     - setup +412.1 / +411.2 ps, hold +36.6 / +35.0 ps

Both modes now equal sign-off 8's slow-corner figures on both revisions. Sign-off 8's shift setup of revision B is
0.411245 ns in its report; earlier project documents gave it as +411.3 ps, a rounding slip, now +411.2 ps.

Checks on bad inputs
--------------------

* The netlist step on route 6's views in shift mode with the kit's unchanged slow Liberty failed with exit status 1:
  ``handoff: shift mode: 5536 of 5634 register clock pins have no clock arrival``.
* The Liberty step with a copy of the LVT sequential file whose condition was written ``(ENA) + (SE * !ENA)``
  failed: ``0 clock gate arcs changed for 10 clock gate cells``.
* The Liberty step with no sequential file among the slow libraries failed: ``no sequential Liberty among the slow
  files``.

Not done
--------

Release 1.0's views (``SMC_TREE=first``, ``build/handoff-first``) were not built again with the change. The fast
and typical models were not read back in shift mode; the read-back times the slow corner only, as before.
