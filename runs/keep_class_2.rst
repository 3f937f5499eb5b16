Keep class 2: a keep fault on a message's first beat, judged by that beat alone
===============================================================================

Session 15, after sign-off 12, on the reference model and the bench (Verilator) only.

The keep fault repair ends a message in the FIFO at the word of a beat with a wrong ``ing_tkeep``, so with the fault
on the first beat the second word, which holds dataDirection (byte 8) and sectionType (byte 13), is never parsed.
Revision, message type, eAxC and the sequence check are judged from the first word; no further class applies and
the message counts as malformed. The reference model read every word's data for the class order and counted an
uplink message, or one of another section type, with a known eAxC and this fault as other. No section is accepted
either way. The interface specification (Ingress stream, C-plane class order) now says that such a message is judged
by its first beat alone and is never counted as uplink or of another section type; the model ends the message's
data at its first word when the first beat carries the fault.

``tests/probes/keep_class.py`` adds two messages of entry 0's eAxC with two sections and ``ing_tkeep = 8'h7F`` on
the first beat: one uplink, one downlink of section type 6. With the model as it stood, ``make keep-class`` on the
RTL of main (commit 5cfdba9's RTL, route 9 and ECO 9)::

   keep_class   FAIL    0.05 s  BENCH FAIL cycle 5327 (6700.000 ns): readback 0: tag 12 status 00 address 0044 data 00000002, expected 12 00 0044 00000004

``MSG_OTHER`` (0x0044) read 2 where the model expected 4. With the model's change: ``make model-test`` passes (it
now also asserts that such a message's header is incomplete, and fails on the old model), ``make cases-check``
passes with every locked case's stimulus and expected results unchanged, and ``make keep-class`` passes. The same
stimulus with revision B's expected results (``model/smc_model.py --revision b``) passes on revision B's RTL
(``make eco-src`` with the bench built from its copy).

Not run: a bench with LANES = 4 (the bench has no such build), synthesis, layout and sign-off. No RTL, constraint
or layout changed, so route 9, ECO 9 and sign-off 12 stand.
