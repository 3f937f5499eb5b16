Flow checks on bad inputs
=========================

Floorplan check on a turned SRAM
--------------------------------

The floorplan check (``flow/check_floorplan.tcl``, run by ``make floorplan-check``) was run once on a copy of the
placed database in which one north SRAM, lane 2's set 0, was mirrored only (MY) in place of being turned R180,
which is the orientation that the plan rejects because its clock pins then face away from the band. The copy was
made in the build folder with ``place_macro -orientation MY -exact -allow_overlap`` at the macro's own corner.

The check failed on that macro and exited with status 1::

   check macro          FAIL  g_lane\[2\].u_lane.g_grid\[0\].u_ram.u_macro MY orientation MY, expected R180, clock pin away from the band, pins off the M4 tracks
   check result: 1 failed

On the database as placed, every item passed (placement 4). An earlier trial on placement 3's database, with the
same SRAM set to R0 and its corner left where it was, also failed the keep-out and spacing items, because the
turned macro then covered placed cells.

.. list-table::
   :header-rows: 1

   * - Database
     - Items failed
     - Exit status
   * - Placement 4 as placed
     - 0
     - 0
   * - Lane 2 set 0 mirrored MY
     - 1 (macro)
     - 1

Flow check on a misnamed constraint
-----------------------------------

The constraint check of ``make flow-check`` was run once with a copy of the functional constraints in which the
end-of-message flag registers were misnamed (``u_fifo.flags_q*`` for ``u_fifo.flag_q*``). The OpenROAD session
itself finished cleanly, because ``check_setup`` reports nothing for an exception whose objects are missing, but
the log scan that ``flow-check`` applies after it found the pattern::

   [WARNING STA-0349] instance 'u_fifo.flags_q*' not found.
   [WARNING STA-0471] no valid objects specified for -from.

and ``flow-check`` fails on such a line. This is why the target scans the log rather than trusting the session's
exit status.

Scan shift simulation on broken chains
--------------------------------------

``tests/scan/scan_sim.sh`` was run twice on copies of the netlist that ``make scan-sim`` wrote from route 3's
final database (before the post-route repair), each with one chain broken by hand in the copy. With the scan
input of the middle flop of the netlist tied low, the chain trace stopped and the check failed::

   scan trace: chain 2 after 193 flops reaches net '1'b0' driven by nothing

With the scan enable of ``u_expand.decode_low_q[0][24]`` tied low, so that the chain still traces but that flop
captures its functional input in shift, the simulation found the wrong bits at the chain's output::

   SCAN chain 3: 355 flops, 200 bits checked, 94 wrong
   SCAN FAIL: 94 wrong bits
   scan-sim: FAIL (exit 0, log /tmp/scanbad_run2/scan.log)

On the netlist as written, every chain passed (``SCAN PASS``). The "exit 0" is the simulator's own status. The
script fails unless the log's last line is ``SCAN PASS``.

Revision B's frozen except list
-------------------------------

``flow/eco_frozen.py`` (``make eco-frozen``, part of ``make eco``) was run on three hand-made cell count
reports against a copy of ``signoff/smc-eco.toml``, in session 6 before ECO 3. With a report that lists exactly the
56 cell names of the configuration's except list, it passed::

   eco_frozen: the except list names the 56 removed cells

With one name swapped (``_36318_`` left out, ``_99999_`` added), it failed with exit 1::

   eco_frozen: the except list of /tmp/t.toml does not match the removed cells of /tmp/cnt_bad.txt
     removed but not listed (1): _99999_
     listed but not removed (1): _36318_

``--write`` then rewrote the copy's list (the register patterns kept), after which the same report passed, and
``signoff validate`` read the rewritten copy. A report with no count of removed cells failed with ``no count of
removed cells``.

Bench: ing_tready held low through a core reset
-----------------------------------------------

Session 7. In revision B's first sign-off of ECO 4 (``runs/eco_4.rst``), gate simulation of the final netlist
failed every run of initial seed 2 at 5.42 ns, in the power-up reset: ``ing_tready rose again while core_rst_n was
low``. Both resets are low from the first edge there, and until the MAC reset has passed its synchronizer the MAC
side's registers hold their power-up values; the interface specification (Resets, MAC reset alone) lets
``ing_tready`` fall only two to three MAC cycles after ``mac_rst_n`` falls. The bench armed the check on the first low
``ing_tready`` it saw, so a power-up value that fell and rose before the MAC reset acted failed it. The bench now
arms the check only once ``mac_rst_n`` has been low for ``MacResetEdges`` MAC edges (``mac_side_reset``), which first
happens in the power-up reset; the mid-traffic resets are judged as before.

With that bench, ``signoff run --only gatesim,bench`` passed on both revisions' final databases (24 of 24 gate runs
each). The check was then run once on a bad design: a copy of the RTL whose ``ready_next`` in ``smc_ing_write`` no
longer holds ``ing_tready`` low during the flush request (``~flush_request &`` removed), with run ``resets``::

   resets       FAIL    0.35 s  BENCH FAIL cycle 29846 (37348.140 ns): ing_tready rose again while core_rst_n was low
   0 of 1 runs pass in .353545995 s
