Mutants: clock gate rules as design assertions
==============================================

Survivors 9 and 14 of the all-modules draw break the clock gate rules of the SMC interface specification (Power,
Clock gates). Survivor 9 clocks the ``SEQ_GAPS[1]`` counter's gate cell on the inverted core clock, and survivor 14
holds ``u_build.refresh_q`` non-zero, so the builder's unit clock never stops in idle. A probe in the sign-off bench
caught both, but the bench may not reach inside the design (``runs/mutants_4.rst``). The rules are now concurrent
assertions in a source of the design, ``tests/assertions/smc_gate_rules.sv``, which ``design.json`` and
``design-eco.json`` list under ``files``. Synthesis reads only ``rtl/*.sv``, so the netlist does not see the file.

The checker
-----------

The module has no ports and is bound into every ``ICGx1_ASAP7_75t_R`` cell. It names only the cell's pins and the
block's ports (``smc.core_clk``, ``smc.tim_strobe``), because the mutants check simulates the flattened netlist that
Yosys writes, beside the design's files, and in it only cell instances and ports keep the design's names. A first
version was bound into ``smc_clock_gate`` and ``smc`` and named the builder's and registers' signals. It passed all
twelve runs, but the mutants check could not build its bench::

   ERROR mutants      0 of 1 items passed, 60 s
           error run: the bench does not build: %Error: tests/assertions/smc_idle_rules.sv:9:20: Can't find definition of 'u_build' in dotted scope/variable: 'smc.u_build'

A bind into ``smc_clock_gate`` binds nothing there either, since the flattened netlist has no such instance.

Verilator 5.046 was tried on the forms used. It takes a concurrent assertion with ``|->``, ``|=>``, ``$past`` and
``$rose``, but none of ``[*n]``, ``[->n]``, ``throughout``, ``until``, a sequence after ``|->``, ``$past`` with a
gating expression, or a clocking event with ``or``. It evaluates a concurrent assertion with the values after the
clock edge: a check of a gate's output at the rising edge of its own clock saw the output already high. So the
clock rules are sampled at both edges of the core clock, where every simulator sees one settled instant, and the
idle rule keeps its history in three counters of the checker. The ``assert final`` form was dropped because
Verilator treats it as an immediate assertion and because it changed the numbering of Yosys's internal names.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Assertion
     - Sampled
     - Property
   * - ``on_block_clock``
     - both core edges
     - The cell's clock pin carries ``core_clk`` or ``mac_clk``.
   * - ``low_with_clock``
     - both core edges
     - The gated clock is low whenever the cell's clock pin is low.
   * - ``closed_in_idle``
     - rising core edge
     - In idle, the cell's enable is low from cycle 237 after the latest strobe until the next strobe.

The first two together state that a gated clock is low whenever its clock is low. Gates on the MAC clock are
sampled at core edges, which fall in both of its phases.

For ``closed_in_idle`` the block is idle while no beat is offered on the ingress or status port, both resets are
released and ``scan_en`` is low, now and through the last 42 strobes, and the mask released after the latest strobe
was not all ones, which the block sends only while running. Cycle 237 is the first after the latest idle cycle
that the specification gives to any unit, cycle 236 of the builder after a hand-off strobe. The 42 strobes add two
bounds. A message behind at most 127 words in the FIFO arrives within 14 strobes at
the minimum spacing, because each word brings at most 14 rows and the merge takes a cycle for each row, or two
during a pass in revision B. Its slot is then handed off, and its set read, within the next 28 strobes. The rule
holds for every gate, since the builder's 236 is the latest cycle in the idle table.

The specification's rule that a finer gate inside a unit is open only while the unit's enable is asserted,
is not in the file. It relates two gates, and their names survive only as escaped cell names in the flattened
netlist, so no reference compiles against both the RTL and the mutants bench. A version bound into each unit,
sampled at the falling core edge, passed all twelve runs on the RTL and was not kept.

Seen to fail
------------

Three scratch copies under ``/var/cache/smc-gates`` were built with the sign-off bench's Verilator options
(``--timing``, ``--x-initial unique`` and the ICG model that sign-off writes) and the checker. The unchanged RTL passed all twelve
runs with it. These are the first failures:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Fault
     - Run
     - First failure
   * - The clock pin of ``u_regs.g_seq_gaps[1].u_gate.u_cell`` inverted (survivor 9)
     - workload, idle
     - ``[1000] %Error: smc_gate_rules.sv:11: Assertion failed in smc_tb.dut.u_regs.g_seq_gaps[1].u_gate.u_cell.u_rules.on_block_clock``
   * - ``refresh_q`` bit 1 forced to 1 (survivor 14)
     - idle
     - ``[13833000] %Error: smc_gate_rules.sv:51: Assertion failed in smc_tb.dut.u_build.u_unit_gate.u_cell.u_rules.closed_in_idle``
   * - ICG model with the gated clock taken from the latch alone
     - workload
     - ``[1000] %Error: smc_gate_rules.sv:14: Assertion failed in smc_tb.dut.g_lane[0].u_lane.u_unit_gate.u_cell.u_rules.low_with_clock``

The survivor 14 copy passed ten runs and failed ingress as well, at 26,978 ns. In a counting copy the idle
condition held in 757 cycles of the idle run, 471 of ingress and none of the other ten, so only those two runs
check the idle rule.

Result
------

``signoff run signoff/smc.toml --only lock,design,bench,mutants -j 4``, on the working tree of commit 2cbdabf with
the file, drew the same mutants as mutants 3 and 4, with the same numbers and changes for survivors 6, 9, 14, 21 and
22. The all-modules figure met its limit, and the check failed only on the pending row::

   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        16 of 16 items passed, 26 s
   FAIL  mutants      2 of 3 items passed, 1076 s
           fail pending/all: nothing fails under the pending row smc:mutants:all: remove the row
   all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 1 set aside)

Mutant 9 failed ``on_block_clock`` in the config run and mutant 14 failed ``closed_in_idle`` in the ingress run.
No mutant was drawn in the checker, because Yosys reads the gate cell as a black box and does not elaborate what is
bound into it, so no ``[[mutants.keep]]`` entry was added. The row was then removed from ``signoff/pending``, which
is now empty, and the same command was run again::

   PASS  mutants      2 of 2 items passed, 1086 s
   all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF PARTIAL smc-base (not signed off): 4 passed

The second run read the file in its final form. The first run, and the runs of rtl, coverage, equiv and revision B's
design and bench below, read it before two of its comments were reworded.

.. list-table::
   :header-rows: 1

   * - Run
     - Design check
     - All modules (26 needed)
     - Control logic (14 needed)
   * - mutants 4, duty report
     - pass
     - 25 of 30
     - 17 of 20
   * - probe in the sign-off bench
     - fail (bench/inside)
     - 27 of 30
     - 18 of 20
   * - this run, assertions in the design
     - pass
     - 27 of 30
     - 17 of 20

Survivors 6, 21 and 22 stand, as argued in ``runs/mutants_3.rst``. The bench probe also caught control mutant 92,
which ends the hand-off pass a cycle late. The probe held each unit's enable to that unit's own idle cycles, while
the checker holds every gate only to cycle 237, so 92 survives here, with 103 and 112.

Other checks
------------

``signoff run signoff/smc.toml --only rtl,coverage,equiv -j 4`` read the file with the design::

   PASS  equiv        6 of 6 items passed, 26 s
   PASS  coverage     3 of 3 items passed, 30 s
   PASS  rtl          6 of 6 items passed, 656 s

Coverage gave 1,152 of 1,152 lines and 446 of 449 branches, the three misses in ``rtl/``. The rtl check reads the
design three ways. Its Yosys ``read_verilog -sv`` reading stops at the file (``smc_gate_rules.sv:5: ERROR: syntax
error, unexpected '='``, the first ``let``), and reads the design without it. The check passed on its other
readings. ``signoff run signoff/smc-eco.toml --only lock,design,bench`` passed on ``build/eco/src``, and the fifteen
revision B runs that ``make eco-bench`` lists passed with the file in a scratch Verilator build of
``build/eco/src``.

``signoff run signoff/smc.toml --only gatesim -j 4``, whose benches compile the file with each netlist, passed::

   PASS  gatesim      24 of 24 items passed, 271 s

With signoff's own ``read_slang`` script, the RTLIL of the design with and without the file is the same once the
``src`` attributes are removed. Nothing in ``rtl/``, ``flow/``, ``eco/`` or the Makefile changed. Twelve runs of
the scratch bench took 6.4 s against 4.7 s without the file, and the mutants check took 1,076 s against 1,151 s in
mutants 4.

Open items
----------

Mutants were not run on revision B, nor coverage, gatesim, equiv or rtl with ``design-eco.json``. The final
netlist holds 22 ``ICGx5_ASAP7_75t_R`` cells, to which the checker is not bound, so a gate-level run checks the
rules on the other 73 cells only. The idle rule is checked only in the idle and ingress runs, and in cycles 237 to
255 of each quiet strobe interval there. ``make gate-check`` is unchanged and was not run again.

Correction
----------

The open items above assumed that sign-off's gate simulation carries the rules. It does not: it flattens the netlist
and turns every Liberty cell, clock gates included, into an ``always_latch`` and an ``assign``, so a ``bind`` to a
gate cell finds no instance there, for ICGx1 as for ICGx5. The rules act in the RTL bench and in the mutants check,
whose mutated netlist keeps the gate cells. Gate-level runs of the rules are ``make gate-check`` with a netlist or a
database, which binds them into all thirty gate masters of the kit and fails unless every gate cell of the netlist
is watched (``runs/checks_bad_input.rst``, clock gate rules on every gate cell).
