Mutants: second draw of tests
=============================

The first mutation run (on commit 5df4c45 with the bench of 6929b36) caught 23 of the 30 mutants drawn over all
modules, against 26 needed, and passed the control draw::

   FAIL  mutants      1 of 2 items passed, 1307 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

Each survivor was taken to a test written from the specification:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Test added
     - Result
   * - 1
     - slot-index carry of a strobe with out-of-range fields
     - ``restart``: 37 strobes with out-of-range fields, each followed by a valid strobe
     - caught
   * - 12
     - a configuration read that does not wait for earlier sections
     - ``formats`` and ``forward``: reads right behind sections, with exact counters
     - caught
   * - 109 (control)
     - expander queue entry 2
     - ``ingress``: one-symbol sections queued four deep
     - caught
   * - 6
     - an extension 12 pair flag stuck at 1
     - ``formats``: padding pairs in every position, both word alignments, type 1 and type 3
     - survives
   * - 9
     - the clock of the ``SEQ_GAPS[1]`` counter inverted
     - sequence gaps on entry 1 read back exactly
     - survives
   * - 14
     - the prepared mask refreshed more often
     - row backlog at hand-off for every L, STATUS reads near strobes
     - survives
   * - 21, 22
     - an ingress end flag written without its write enable, or to the entry eight away
     - ``ingress``: the FIFO fills, and every one of the 128 entries holds a last word with each keep value
     - survive

The second run, with the twelve runs of commit b7fb61c, caught 25 of 30::

   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

Survivors 6, 9, 14, 21 and 22 were each simulated, mutated, on all twelve runs and on extra stress stimuli in a
scratch bench, and gave outputs equal to the unmutated design in every cycle. The reasons found are these. Pair
flag 6 only affects a pair after a padding pair, which sets no PRB. Counter 9 changes half a cycle early, and a
read never samples a counter in the cycle of its own event, because the parser runs a read only once its event
flags are clear. Refresh 14 only prepares the mask more often, and the first mask that needs a new column is
released at least 256 cycles after the hand-off, long after the pass has compiled it. Flags 21 and 22 touch an
entry only when it holds no unread word. None of this is a proof, so the five stay survivors, and the item stands
open in ``tb/pending``.
