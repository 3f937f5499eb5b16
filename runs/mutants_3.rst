Mutants: third look at the five survivors
=========================================

The mutants check was run again on commit e76f214 with the bench unchanged
(``signoff run signoff/smc.toml --only lock,design,bench,mutants -j 4``). It drew the same mutants and gave the
same result, shown as OPEN only because the pending row covers it::

   PASS  bench        16 of 16 items passed, 12 s
   OPEN  mutants      1 of 2 items passed, 1100 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
           note: survivor 6 (all): rtl/smc_parse.sv:525: 'unit_value[1][7:0] != 8'd0' stuck at 1, in the logic of u_parse.pair_keep_hi
           note: survivor 9 (all): rtl/smc_clock_gate.sv:14: g_lane[0].u_lane.g_grid[0].u_ram.u_read_gate.clk inverted at pin CLK of u_regs.g_seq_gaps[1].u_gate.u_cell
           note: survivor 14 (all): rtl/smc_build.sv:531: u_build.refresh_q[1] stuck at 1 (Yosys's $dff, pin Q, bit 1 of 3)
           note: survivor 21 (all): rtl/smc_fifo.sv:69: u_fifo.u_ram.write_enable stuck at 1 in 'write_enable && write_address == 7'(i)', in the logic of u_fifo.flag_q
           note: survivor 22 (all): bit 3 of a constant inverted in 'memwr_v2', in the logic of u_fifo.flag_q (Yosys's $memwr_v2, pin ADDR, bit 3 of 7)

The report gives the control draw as passed::

   control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 1 set aside)

The net named for survivor 9 is ``core_clk`` after flattening, so the change is the clock of the ``SEQ_GAPS[1]`` gate
inverted. Survivor 22 moves the flush clear of flag entry 74 to entry 66.

Method
------

Each survivor was written by hand into a scratch copy of the RTL, matching the change in the check's mutated
netlist, and simulated in Verilator beside the unmutated RTL. Every output that ``make compare-first`` traces was
compared in every core cycle, on the twelve bench runs and on scratch stimulus aimed at the change. Probes on
internal signals recorded how close each run came to the condition under which the change could reach an output.
No run gave a difference. The scratch stimulus and probes were not kept, because none of them catches a mutant.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Scratch stimulus
     - Closest approach seen
   * - 6
     - 140 sections with extension 12 and a padding pair with offStartPrb from 1 to 255 in every position, type 1
       and type 3, with and without a leading extension of another type
     - 34 section descriptors differed in ``sec_range_offset``, and every row leaving the expander was equal
   * - 9
     - gap messages on entry 1 (header word alone, uplink, section type 5, normal), each followed at once by two
       reads of ``SEQ_GAPS[1]``, with and without a backlog of 448 rows
     - a read accepted 2 cycles after a gap event
   * - 14
     - ENABLE cleared, ``PORT_MAP`` changed and ENABLE set again between two strobes, 8 to 230 cycles after the
       strobe, with live masks before
     - up to 233 edges on which the prepared port mask differed from its input with no refresh due
   * - 21
     - 86 runs with the FIFO filled behind 448 rows and a MAC reset in mid-message, with 43 lengths of leading
       traffic to move the write pointer
     - 124 unread words behind the SRAM output at a stray flag edge, stray edges on entry 18 in one run
   * - 22
     - 6 runs with a core reset while entry 74 held a last word, then traffic past entry 74
     - every later read of entry 74 followed its rewrite

Why no output changes
---------------------

The following are arguments from the RTL, not proofs. The check proved none of the five equivalent.

Survivor 6 drops the numPrb test from ``pair_keep_hi[1]``, the flag of the second pair in the high unit. When that
pair's numPrb is non-zero the flag is unchanged. When it is zero, the numPrb byte passes as zero in both designs and
only the offStartPrb byte now passes where it was zeroed. So the only signal that changes is the offStartPrb byte of
a padding pair (pair 2 or pair 4 of ``sec_range_offset``). In the expander that byte enters only ``low_sum[k]``,
whose bound ``low_bound[k + 1]`` is replaced by 12'hfff because ``pair_padding[k]`` is set by the same pair's zero
numPrb, so the range stays empty. Range ends use the size bytes alone, and later pairs are zero in both designs.

Survivor 9 clocks ``gaps_q`` of ``SEQ_GAPS[1]`` at the falling edge of the cycle in which ``ev_seq_gap`` is high for
entry 1, half a cycle before the unmutated edge, and the count is the same from the next rising edge on. The counter
reaches an output only through ``read_value``, which the response queue takes at a rising edge in a cycle with a
read accepted. The parser raises ``cfg_valid`` for a read one edge after ``drained``, which requires
``seq_check_q`` low, and ``ev_seq_gap`` follows ``seq_check_q`` by one edge, so no read is accepted in a gap cycle.
A core reset clears the counter in both designs.

Survivor 14 reads ``refresh_q`` as non-zero at all times, so the four prepared-mask registers load on every edge and
the builder's unit clock never stops. Of their inputs, the activity tables change only at a table write, the column
pointers one edge after ``strobe_q``, ``table_live_q`` at a hand-off or restart, and ``PORT_MAP`` at a write. Each
of the first three starts a refresh of four edges on the same edge or one before, so both designs hold the same
values from then on. A ``PORT_MAP`` write is taken only while ENABLE is 0, so ``running_q`` has fallen. Running then
resumes only through a restart, which clears ``table_live_q``, and masks stay all ones, with STATUS.LIVE low, until
the third hand-off, long after the next refresh. The extra unit clock edges reload only registers that hold their
value or are refreshed before use (``busy_q`` is sampled in DRAIN after four SETTLE edges).

Survivor 21 writes ``write_flag`` into flag entry 18 on any flag clock edge with the write pointer at 18 and no
clear. Without a write enable the flag clock runs only while ``mac_reset`` is high, or with ``scan_en``, which is
held low. Each stored word writes its own flag, so a stray flag at the write pointer is overwritten before it is
read, unless that entry still holds a word whose flag the core side has not taken. The core side takes the flag when
it reads the word into the SRAM output, and it keeps that output filled while it sees a word, outside a flush. The
MAC side stops at 127 words against the synchronized pop pointer and the abort word adds one, so at most 127 words
wait behind the output. The entry at the write pointer then holds the word at the output or one already popped, and
its flag is already in ``fifo_flag_q``. A core reset during the MAC reset ends in a flush, which clears every flag
before the core side reads again.

Survivor 22 leaves flag entry 74 uncleared at a flush. After a flush both pointers start at 0, and the core side
reads entry 74 only after the MAC side has written a word there, together with its flag, so the stale flag is never
read. This holds from power-on as well, where the flush is the first use of the FIFO.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All modules (26 needed)
     - Control logic (14 needed)
   * - second run of the second draw
     - twelve runs of commit b7fb61c
     - 25 of 30
     - 17 of 20
   * - this run
     - unchanged
     - 25 of 30
     - 17 of 20

No test was added, since no legal stimulus was found that changes an output under any of the five. The bench is
unchanged and takes 3.7 s for its twelve runs (``make bench``).

Open items
----------

The all-modules draw stays at 25 of 30 and the row in the pending list stands. The arguments above are not proofs.

Stimulus with ``scan_en`` high was not used for a test. It is not functional operation, and in the netlist the same
input shifts the scan chains. One scratch run with ``scan_en`` high across the reads of survivor 9 gave no difference
either, since with every gate open the parser's address register is reloaded while a read waits, and the reads
returned ``ID``.

Only the ``formats`` run produces gap events (five), and it reads ``SEQ_GAPS`` no sooner than 10,793 cycles after
one. Because the parser waits for ``drained`` before a read, a read and a gap event never meet in one cycle, so the
specification's rule for a read that coincides with an increment cannot be exercised for ``SEQ_GAPS``.
