Keep class 1: the class order of a keep fault in a message's first two beats
============================================================================

Session 13, after sign-off 11, on the bench (Verilator) only.

The repair of the ingress keep fault (commit 02efec5) writes the word of a beat with a wrong ``ing_tkeep`` with the
fault flag (11), which the parser already used for the abort word that the MAC side adds at a MAC reset. The parser
judged such a word as an abort word, whose data it does not decode: at the header word it counted the message as
malformed without looking at its type or eAxC, skipped the sequence check, and at the C-plane word it did not look
at the direction or section type. The interface specification's class order (Ingress stream) puts a keep fault
last, as any other fault, so such a message must count as other or unknown where its header says so, and the
sequence check still counts a gap. Release 1.2's RTL held a keep fault on a beat before the last until the last
word and so classified these messages as the model does.

``tests/probes/keep_class.py`` writes four such messages with the cases' helpers, the model writes the expected
results, and ``make keep-class`` runs them on the bench. On the RTL of commit fce313e (route 8 and ECO 8)::

   BENCH FAIL cycle 5347 (6725.000 ns): readback 7: tag 19 status 00 address 0044 data 00000000, expected 19 00 0044 00000002
   BENCH FAIL cycle 5353 (6732.500 ns): readback 8: tag 1a status 00 address 0045 data 00000000, expected 1a 00 0045 00000001
   BENCH FAIL keep_class: 3 errors

Release 1.2's RTL passes it. The parser now judges a word with the fault flag by its own data at the header and
C-plane words, and checks the sequence there; the fault stays in the word's fault, so the message counts as
malformed when no earlier class applies, and a section ending in that word is still dropped. An abort word is never
a message's first word, and the MAC side now writes it as a downlink type 1 header half
(``64'h0000_0100_0000_0080``), so a message cut after its first word still counts as malformed. With that RTL:
``make keep-class`` passes, ``make bench`` 12 of 12, ``make eco-bench`` 15 of 15, and ``make compare-first`` 12 of 12
with the repair added to ``tests/compare/first_repairs.patch``.

Not run on it: synthesis, layout and sign-off. Route 8 and ECO 8 hold the RTL of commit fce313e, so both revisions
must be laid out and signed off again. No bench run cuts a message with a MAC reset right after its first beat,
which is where the abort word's new data is read as a header half; that case rests on the reasoning above.
