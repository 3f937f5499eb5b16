Comparison with the first passing RTL
=====================================

Commit 5df4c45 is the first RTL on which every bench run passed. ``make compare-first`` builds the bench twice,
once with that RTL and once with the current one, runs every bench case with ``+trace`` and compares
``mask_valid``, ``mask_ports``, ``mask_symbol``, ``mask_slot``, the status stream and ``ing_tready`` in every core
cycle.

On commit 0f37a40 every run matched::

   compare workload: 27956 cycles equal
   compare idle: 28448 cycles equal
   ...
   compare random: 34114 cycles equal

The check was then run against a copy of the RTL in which the configuration access leaves the parser one cycle
later (``tests/faults/late_config_valid.patch``). Every bench run still passed on that copy, and the comparison
failed at the first readback::

   compare config: outputs differ
   < TRACE 463 0 ffffffff 0 00 1 01000000534d4301 1 1
   > TRACE 463 0 ffffffff 0 00 0 0000000000000000 0 1

A second altered copy, which asked for four free expander queue entries instead of three before the parser reads
a section's last word, matched in workload and forward, because no run fills the queue that far. It was not kept
as a test.

Session 7, commit e0b294a (the bench's reset check changed in eeaf5f3; the RTL is unchanged): ``make
compare-first`` matched on all twelve runs again, for example::

   compare resets: 31184 cycles equal
   compare ingress: 24372 cycles equal
