Design review
=============

The plan was reviewed against the requirements before design work, for faults in normal operation, at limits, on
errors and at mode changes, and against its budgets. Each finding was shown with a concrete case. A second review of
the plan added six cases (R1 to R6). Bench runs are named by their ``+test`` argument. The status column says what has
been run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR1
     - A builder that compiled one symbol per strobe kept a slot set busy for the whole slot, so sections for slot n + 2
       sent while slot n + 1 accumulated were dropped as early.
     - high
     - One hand-off pass over the set, an activity table, and clear-on-read, so the set reopens about 230 cycles after
       the hand-off.
     - ``interleave``
   * - DR2
     - Judging sections at expander entry dropped the last three of eight 3-word messages sent 20 cycles before
       hand-off.
     - high
     - A section arrives when its last word is read from the FIFO, an accepted section is merged in full, and the pass
       waits for the slot's rows.
     - ``window`` (sections sent 1, 9 and 20 cycles before hand-off and after it, ``LATENCY_MAX`` at most 9)
   * - DR3
     - The forwarding compare left out the slot set, so the same row of slot n and n + 1 in consecutive cycles mixed
       data and counted false conflicts.
     - medium
     - hit1 and hit2 compare {set, eAxC, symbol}, and a set opens only after its last clear write.
     - ``forward``
   * - DR4
     - Changing L while running, or a jump in the strobe numbering, skipped or repeated compiles.
     - high
     - L and the port map are refused while enabled, and a jump forces all-ones masks and a restart with both sets
       cleared.
     - ``restart``
   * - DR5
     - A MAC reset alone discarded complete messages, and a reset Gray pointer could be sampled as a wrong value.
     - high
     - A MAC reset ends only the open message, and a core reset flushes the FIFO by a request and acknowledge
       handshake.
     - ``resets``
   * - DR6
     - ``ing_tready`` stayed high while the logic behind it was in reset.
     - medium
     - ``ing_tready`` falls before the MAC side logic enters reset, and stays low through a flush. The fix of R4
       replaces the asynchronous gate of the plan.
     - ``resets`` (tvalid held high through each reset assertion)
   * - DR7
     - The next revision's late rows and the wait for in-flight rows conflicted with a per-symbol builder.
     - high
     - The hand-off pass of DR1. A late row must be at least two symbols (32 pass cycles) past the compile point.
     - Late change runs at the compile point plus 1 and plus 2 (next revision)
   * - DR8
     - Unit clock gates kept idle units out of their synchronous reset, so ``mask_ports`` came up random.
     - high
     - Every clock gate opens while its domain is in reset.
     - Four-state simulation with no strobes and no traffic
   * - DR9
     - SRAM power was counted far below the 1.2 mW per SRAM that sign-off adds, so the 2% IR drop failed.
     - high
     - SRAM clocks gated by access, M8 and M9 straps over both SRAM rows, feeds under each bump pad.
     - Sign-off power and ir on ``workload``
   * - DR10
     - A south root, north SRAMs mirrored only and two gate levels gave about 360 ps of insertion delay.
     - medium
     - Root and unit gates at the centre of the band, north SRAMs turned R180, one gate level per clock pin.
     - The project's tree report of insertion and skew
   * - DR11
     - Dividing the area after scan and repair by 0.54 gave 48.5% at floorplan.
     - medium
     - The die is derived from the first synthesized netlist at 54%.
     - The floorplan check in CI
   * - DR12
     - The cell limit of 96,000 allows a netlist far above the planned 48,000 cells.
     - medium
     - None to the limit, which is a ceiling. The first synthesis count is reported for LANES 4 and 5.
     - First synthesis cell count
   * - DR13
     - A 1.25 ns bound on the Gray read pointer, with 80 ps of launch skew outside it, could mix two steps.
     - medium
     - Crossings are bounded at 1.0 ns.
     - Sign-off ``sdc`` and ``constrained``
   * - DR14
     - With L = 1 and a mask released 12 to 32 cycles after a strobe, the lead was under one symbol.
     - medium
     - Masks leave two cycles after the strobe of symbol j - L.
     - ``lead`` (release cycle and values for L from 1 to 4)
   * - R1
     - After a strobe jump, enable or core reset, both sets were cleared and the next two slots were compiled from
       empty grids, switching PAs off in scheduled symbols.
     - high
     - The two slots after a restart are not live and get all-ones masks. Grid data is used from the first slot whose
       set opened at the end of a pass.
     - ``restart``
   * - R2
     - A pass that read the set every cycle left the next revision's late rows no read cycle before their symbol was
       compiled.
     - high
     - The pass reads every other cycle (224 cycles), which still compiles each symbol before its mask is needed.
     - ``interleave`` (pass with traffic for the other set); late change runs in the next revision
   * - R3
     - A single activity table was overwritten by the next slot's pass while the guard at the slot boundary still
       needed the previous slot's symbol 13.
     - high
     - One activity table for each slot set.
     - ``lead`` (an eAxC active only in symbol 13 of a slot)
   * - R4
     - An asynchronously gated ``ing_tready`` could fall inside the source's setup window and half-update the
       retained write pointer.
     - high
     - The MAC reset is synchronized before it acts, ``ing_tready`` falls at a MAC edge, and the MAC side logic
       resets one edge later.
     - ``resets`` (ready falls only at a MAC edge)
   * - R5
     - After a core reset alone in mid-message, the rest of the interrupted message was parsed as a new message.
     - high
     - The writer keeps its message-in-progress flag through a flush and discards beats up to ``ing_tlast``.
     - ``resets``
   * - R6
     - The word added after a MAC reset completed a truncated message, which then passed the size check.
     - high
     - The added word carries an abort flag, and the parser drops the message without decoding it.
     - ``resets``
