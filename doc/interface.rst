SMC interface specification
===========================

The SMC receives the O-RAN control plane of one 100 MHz carrier at 30 kHz subcarrier spacing and drives a
per-symbol activity mask for 32 transmit ports. C-plane messages and in-band configuration messages arrive on an
AXI4-Stream in the MAC clock domain. The masks leave on a registered output in the core clock domain, paced by symbol
strobes from the timing unit. Configuration readback leaves on a second AXI4-Stream.

This document is the reference for verification. Every cycle count below is in core clock cycles unless a MAC
cycle is named.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 60

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 800 MHz.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low.
   * - ``mac_clk``
     - in
     - 1
     -
     - MAC clock, 390.625 MHz at most, asynchronous to ``core_clk``.
   * - ``mac_rst_n``
     - in
     - 1
     - async
     - MAC domain reset, active low.
   * - ``ing_tdata``
     - in
     - 64
     - mac_clk
     - Ingress stream data. Byte k of a beat is ``ing_tdata[8k+7:8k]``.
   * - ``ing_tkeep``
     - in
     - 8
     - mac_clk
     - Byte enables. ``8'hFF`` on every beat but the last, which may also carry ``8'h0F``.
   * - ``ing_tlast``
     - in
     - 1
     - mac_clk
     - Last beat of a message.
   * - ``ing_tvalid``
     - in
     - 1
     - mac_clk
     - Beat valid.
   * - ``ing_tready``
     - out
     - 1
     - mac_clk
     - Beat accepted when high together with ``ing_tvalid``. Driven from a flop.
   * - ``tim_strobe``
     - in
     - 1
     - core_clk
     - One-cycle pulse at the start of each air symbol. Pulses are at least 256 cycles apart.
   * - ``tim_frame``
     - in
     - 8
     - core_clk
     - Frame number (0 to 255) of the symbol that starts, valid with the strobe.
   * - ``tim_subframe``
     - in
     - 4
     - core_clk
     - Subframe number (0 to 9).
   * - ``tim_slot``
     - in
     - 6
     - core_clk
     - Slot number within the subframe (0 or 1).
   * - ``tim_symbol``
     - in
     - 4
     - core_clk
     - Symbol number within the slot (0 to 13).
   * - ``mask_valid``
     - out
     - 1
     - core_clk
     - One-cycle pulse when a new mask is presented.
   * - ``mask_ports``
     - out
     - 32
     - core_clk
     - Port activity mask. Bit p high keeps the PA of transmit port p on during the symbol named.
   * - ``mask_symbol``
     - out
     - 4
     - core_clk
     - Air symbol to which ``mask_ports`` applies.
   * - ``mask_slot``
     - out
     - 6
     - core_clk
     - Slot number within the subframe of that air symbol.
   * - ``sts_tdata``
     - out
     - 64
     - core_clk
     - Readback response.
   * - ``sts_tvalid``
     - out
     - 1
     - core_clk
     - Response valid.
   * - ``sts_tlast``
     - out
     - 1
     - core_clk
     - Always high with ``sts_tvalid``: each response is one beat.
   * - ``sts_tready``
     - in
     - 1
     - core_clk
     - Downstream ready. It loads only a skid buffer.
   * - ``scan_en``
     - in
     - 1
     - test
     - Scan shift enable. Held low in functional operation. While it is high, ``core_rst_n`` and ``mac_rst_n`` must be held high.
   * - ``scan_in``
     - in
     - 16
     - test
     - Scan chain inputs. Chain 0 holds the MAC domain flops.
   * - ``scan_out``
     - out
     - 16
     - test
     - Scan chain outputs. Their value outside scan shift is not specified.

All outputs change only after a rising edge of their clock. ``mask_ports`` resets to all ones, ``mask_valid``,
``sts_tvalid`` and ``ing_tready`` reset to 0, and ``mask_symbol``, ``mask_slot``, ``sts_tdata`` and ``sts_tlast``
reset to 0.

Numbering
---------

Frames, subframes, slots and symbols follow numerology 1: 14 symbols per slot, 2 slots per subframe, 10 subframes per
frame and 256 frames. The slot index of a message or strobe is

    slot index = (frame x 10 + subframe) x 2 + slot, modulo 5120.

Slot indices are compared modulo 5120. For two indices a and b, the distance d = (b - a) mod 5120. b is after a when
d is between 1 and 2559, and b is a itself or before it otherwise.

Slot index n is held in slot set n mod 2. A strobe is the successor of the previous strobe when it starts symbol s + 1
of the same slot index, where s is the previous strobe's symbol, or, after symbol 13, symbol 0 of the next slot
index. A strobe with a slot number above 1, a subframe above 9 or a symbol above 13 is never a successor.

Ingress stream
--------------

Each message is one packet on the stream, ended by ``ing_tlast``. Bytes are in network order, so byte 0 of a message
is ``ing_tdata[7:0]`` of its first beat and multi-byte fields are big-endian. A message is a whole number of 4-byte
words. Every beat but the last has ``ing_tkeep = 8'hFF``. The last carries ``8'hFF`` or ``8'h0F``. Any other value
makes the message malformed.

eCPRI common header
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Rule
   * - 0
     - revision (bits 7:4), reserved (3:1), concatenation C (0)
     - Revision must be 1 and C must be 0, else the message is malformed.
   * - 1
     - message type
     - 2 is real-time control (C-plane). 192 is the SMC configuration message. Any other type is dropped and
       counted in ``MSG_OTHER``.
   * - 2 to 3
     - payload size
     - Bytes after byte 3. It must equal the message length less 4, else the message is malformed. It is checked
       at the message's last word.

C-plane messages
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Use
   * - 4 to 5
     - ecpriRtcid (eAxC ID)
     - Looked up in the eAxC table. An ID that matches no valid entry drops the message, counted in
       ``MSG_UNKNOWN_EAXC``.
   * - 6
     - sequence ID
     - Checked per eAxC. See `Sequence check`_.
   * - 7
     - E bit and subsequence ID
     - Not used.
   * - 8
     - dataDirection (bit 7), payloadVersion (6:4), filterIndex (3:0)
     - dataDirection 0 (uplink) drops the message, counted in ``MSG_OTHER``. The rest is not used.
   * - 9
     - frameId
     - Slot of every section in the message.
   * - 10 to 11
     - subframeId (bits 15:12), slotId (11:6), startSymbolId (5:0)
     - startSymbolId above 13, subframeId above 9 or slotId above 1 make the message malformed.
   * - 12
     - numberOfSections
     - Must equal the number of sections that follow, else malformed. 0 is malformed.
   * - 13
     - sectionType
     - 1 or 3. Any other type drops the message, counted in ``MSG_OTHER``.

For section type 1, bytes 14 and 15 (udCompHdr, reserved) are not used and sections start at byte 16. For section
type 3, bytes 14 to 15 (timeOffset), 16 (frameStructure), 17 to 18 (cpLength) and 19 (udCompHdr) are not used and
sections start at byte 20.

Each section carries these fields. The byte offsets are from the start of the section.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Use
   * - 0 to 2
     - sectionId (bits 23:12), rb (11), symInc (10), startPrbc (9:0)
     - sectionId and symInc are not used. startPrbc above 272 makes the message malformed.
   * - 3
     - numPrbc
     - PRB count. 0 means every PRB from startPrbc to 272.
   * - 4 to 5
     - reMask (bits 15:4), numSymbol (3:0)
     - reMask is not used. numSymbol 0, or startSymbolId + numSymbol above 14, makes the message malformed.
   * - 6 to 7
     - ef (bit 15), beamId (14:0)
     - ef set means that section extensions follow. beamId is not used.
   * - 8 to 11
     - frequencyOffset (bits 31:8), reserved (7:0)
     - Type 3 only, not used.

A type 1 section is 8 bytes and a type 3 section 12 bytes, each followed by its extensions. Every extension starts
with a byte of ef (bit 7) and extType (6:0) and a byte of extLen, the extension's length in 4-byte words including
these two bytes. ef set means that another extension follows. extLen 0 makes the message malformed.

.. list-table::
   :header-rows: 1

   * - extType
     - Layout after the first two bytes
     - Use
   * - 6
     - byte 2 to 5: repetition (bit 31), rbgSize (30:28), rbgMask (27:0). Byte 6 to 7: priority (15:14),
       symbolMask (13:0). extLen must be 2.
     - RBG mask. rbgSize codes 1 to 7 give groups of 1, 2, 3, 4, 6, 8 and 16 PRBs. Code 0 is malformed.
   * - 12
     - byte 2 to 3: priority (15:14), symbolMask (13:0). Then pairs of offStartPrb (8 bits) and numPrb (8 bits),
       padded with zero bytes to the end of the extension. extLen must be 2 or 3, giving one to four pairs. A pair
       with numPrb 0 is padding, and it ends the list: later pairs are ignored.
     - Further frequency ranges.
   * - other
     - any
     - Skipped by extLen, with no effect.

A section with both extension 6 and extension 12, or with either twice, is malformed.

PRB rule
~~~~~~~~

A section sets PRB p (0 to 272) in the rows of its symbols when p lies in one of its ranges and passes its filters.
With LANES = 4, PRBs 256 to 272 are accepted and not stored.

* The first range is startPrbc to startPrbc + numPrbc - 1, or to 272 when numPrbc is 0. PRBs above 272 are ignored.
* With rb = 1, only PRBs at an even distance from startPrbc are set, in every range.
* With extension 6, PRB p is set only if bit floor((p - startPrbc) / G) of rbgMask is set, where G is the RBG size
  and bit 0 is the least significant. Groups beyond bit 27 are never set.
* With extension 12, each non-padding pair k (k = 1 to 4, in order) adds a range of numPrb(k) PRBs that starts at
  last(k - 1) + 1 + offStartPrb(k), where last(k - 1) is the last PRB of the range before it, taken before clipping
  (272 for a first range with numPrbc 0). Ranges are clipped at 272.

The section's symbols are startSymbolId to startSymbolId + numSymbol - 1 of its slot. With extension 6 or 12,
symbol s is written only if bit s of symbolMask is set. A symbol whose row would be all zeros is still written, and
counts as a row update.

Each message counts at most once in ``MSG_OTHER``, ``MSG_UNKNOWN_EAXC`` or ``MSG_MALFORMED``, in the first
class that applies in this order: a wrong revision or C bit (malformed), a message type other than 2 and 192
(other), an unknown eAxC (unknown), uplink or another section type (other), and then any other fault (malformed).
A message with a wrong ``ing_tkeep`` on its first beat is judged by that beat alone, so it is never counted as uplink
or of another section type.
A fault found after the message has been counted adds nothing.

A section's fields are complete once its last byte, including its extensions, is read. Its arrival is the core cycle
in which the FIFO word holding that last byte is read. A fault found later in the same message, such as a payload
size or section count mismatch, does not withdraw sections that arrived before it. The message then counts once in
``MSG_MALFORMED`` and its remaining sections are dropped. A section that ends in the word in which a fault is found
is dropped. A wrong ``ing_tkeep`` on a beat before the last is found in the word of that beat.

Sequence check
~~~~~~~~~~~~~~

Each eAxC table entry keeps the sequence ID of its last C-plane message. A C-plane message with a known eAxC and a
sequence ID that is not the previous one plus 1 (modulo 256) counts one in that entry's ``SEQ_GAPS`` counter. The
first message of an entry after a core reset, or after the entry is written, sets the reference and counts nothing.
When two valid entries hold the same ID, the lower entry is used.
The check is made on the header, before the message is judged malformed, uplink or of another section type. A
message with a wrong revision or C bit is not checked.

Configuration message
~~~~~~~~~~~~~~~~~~~~~

Message type 192 carries one register access in 16 bytes (payload size 12).

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 4 to 5
     - register address
   * - 6
     - opcode: 1 write, 2 read
   * - 7
     - tag, returned in the read response
   * - 8 to 15
     - write data, big-endian. Bytes 12 to 15 are the 32-bit register value and bytes 8 to 11 are ignored.

Any other length or opcode is malformed. A write to an address that is not writable has no effect. Messages are
executed in stream order, so a write takes effect before the next message is parsed. A read waits until every
earlier section has been merged and counted, so it returns the state after every earlier message in the stream,
hand-off figures aside: ``MERGE_CYCLES`` changes at hand-off, which the stream does not order.

Readback stream
~~~~~~~~~~~~~~~

Each read produces one beat on the status stream, with ``sts_tlast`` high.

.. list-table::
   :header-rows: 1

   * - Bits of ``sts_tdata``
     - Field
   * - 63:56
     - tag of the request
   * - 55:48
     - status: 0 for a register, 1 for an address that maps to none (data 0)
   * - 47:32
     - register address
   * - 31:0
     - register value

Responses leave in request order. Four responses can wait while ``sts_tready`` is low, the oldest of them
presented on the port. A read that finds all four places taken is dropped and counted in ``READ_DROPPED``, so
readback never stalls the ingress stream. ``sts_tvalid`` stays high until
``sts_tready`` accepts the beat.

Registers
---------

Registers are 32 bits wide. Bits that a register does not define read 0 and ignore writes. Counters are 32-bit, wrap at 2^32 and are cleared only by a core reset. A read samples
a counter before any increment of the same cycle, so an event that coincides with a read is seen by the next read.

.. list-table::
   :header-rows: 1
   :widths: 12 24 8 56

   * - Address
     - Name
     - Access
     - Function
   * - 0x0000
     - ``ID``
     - RO
     - 0x534D4301.
   * - 0x0001
     - ``CTRL``
     - RW
     - Bit 0 ENABLE. Bits 2:1 LEAD, the mask lead L less one (L from 1 to 4). Reset 0.
   * - 0x0002
     - ``STATUS``
     - RO
     - Bit 0 RUNNING, bit 1 CLEARING, bit 2 LIVE (the last mask used grid data).
   * - 0x0010 + e
     - ``EAXC_ID[e]``
     - RW
     - e from 0 to 7. Bits 15:0 the eAxC ID, bit 16 VALID. Reset 0.
   * - 0x0020 + e
     - ``PORT_MAP[e]``
     - RW
     - e from 0 to 7. Bit p maps eAxC e to transmit port p. Reset 0.
   * - 0x0040
     - ``SECTIONS_ACCEPTED``
     - RO
     - Sections accepted into a slot set.
   * - 0x0041
     - ``SECTIONS_LATE``
     - RO
     - Sections that arrived after their slot's hand-off.
   * - 0x0042
     - ``SECTIONS_EARLY``
     - RO
     - Sections for a slot beyond the two open slots.
   * - 0x0043
     - ``SECTIONS_STOPPED``
     - RO
     - Sections that arrived while the block was not running or was clearing.
   * - 0x0044
     - ``MSG_OTHER``
     - RO
     - Messages of another eCPRI type, uplink C-plane messages and other section types.
   * - 0x0045
     - ``MSG_UNKNOWN_EAXC``
     - RO
     - C-plane messages whose eAxC ID is in no valid entry.
   * - 0x0046
     - ``MSG_MALFORMED``
     - RO
     - Malformed messages, including those ended by a MAC reset.
   * - 0x0047
     - ``CONFLICT_PRBS``
     - RO
     - PRBs that a row update found already set.
   * - 0x0048
     - ``ROW_UPDATES``
     - RO
     - Row updates merged into the grid.
   * - 0x0049
     - ``STROBE_JUMPS``
     - RO
     - Strobes that were not the successor of the previous one while running.
   * - 0x004A
     - ``READ_DROPPED``
     - RO
     - Reads dropped at a full response FIFO.
   * - 0x004B
     - ``CFG_REFUSED``
     - RO
     - Writes to ``CTRL.LEAD`` or ``PORT_MAP`` refused while ENABLE was 1.
   * - 0x004C
     - ``MERGE_CYCLES``
     - RO
     - For the slot last handed off, the cycles from its first to its last row write, both counted. 0 for a
       slot with no rows.
   * - 0x004D
     - ``LATENCY_MAX``
     - RO
     - Largest count, since reset, of core clock edges from the edge at which the FIFO presents a section's last
       word to the edge that writes its first row. At most 9 without contention.
   * - 0x004E
     - reserved
     - RO
     - Reads 0.
   * - 0x0050 + e
     - ``SEQ_GAPS[e]``
     - RO
     - Sequence gaps of eAxC entry e.

Every other address reads 0 with status 1.

``CTRL.LEAD`` and ``PORT_MAP`` can be changed only while ENABLE is 0. A write that would change either of them while
ENABLE is 1 leaves both unchanged (ENABLE itself is still written) and counts in ``CFG_REFUSED``. A write of the
whole ``CTRL`` register that clears ENABLE and changes LEAD in one access is refused for LEAD, since ENABLE was 1
when it arrived. ``EAXC_ID`` can be written at any time and applies from the next message.

Slots, hand-off and the window
------------------------------

The grid holds two slot sets of 8 eAxCs by 14 symbols by 320 PRBs. A section of slot n is merged into set n mod 2.

Hand-off
~~~~~~~~

While running, slot n + 1 is handed off at the strobe of symbol 12 - L of slot n, which is L + 2 symbols before its
symbol 0. From that strobe on, sections of slot n + 1 are late. The builder then makes one pass over set (n + 1)
mod 2. It starts once no accepted row of slot n + 1 remains in the pipeline, reads the rows in symbol-major order
(symbol 0, eAxC 0 to 7, then symbol 1), one row every other cycle, and writes zero back to each row it reads. The
symbol being read is the compile point. When the last clear write has landed, the set opens for slot n + 3.

Window
~~~~~~

Let h be the slot index last handed off. When a section of slot n arrives, with d = (n - h) mod 5120:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
     - Counter
   * - not running, or clearing after a restart
     - dropped
     - ``SECTIONS_STOPPED``
   * - d = 0, or d from 2560 to 5119
     - dropped, late
     - ``SECTIONS_LATE``
   * - d = 1
     - accepted
     - ``SECTIONS_ACCEPTED``
   * - d = 2 and set n mod 2 has opened for slot n
     - accepted
     - ``SECTIONS_ACCEPTED``
   * - d = 2 before that set has opened, or d from 3 to 2559
     - dropped, early
     - ``SECTIONS_EARLY``

Revision B takes up late sections with d = 0 and merges part of their rows (see `Revision B: late sections`_).

A section that arrives in the cycle after the one in which ``tim_strobe`` is high, or later, is judged against the
new h. An
accepted section is merged in full, whatever happens to its slot afterwards. The pass of a slot starts within 9
cycles of the last accepted section's last row leaving the expander.

The bench cannot see the arrival cycle. A section whose last beat is accepted on the ingress port at least 40 core
cycles before the hand-off strobe, with no backlog in the ingress FIFO, is accepted. One whose last beat is
accepted on the port after the hand-off strobe is late.

Merge
~~~~~

Each row update ORs the section's PRB bits into the row {set, eAxC, symbol}. PRBs already set in the row count in
``CONFLICT_PRBS``. Row updates are issued at up to one per cycle, in section order and, within a section, in symbol
order. Two updates of the same row in consecutive cycles, or two cycles apart, see each other, so the grid holds the
OR of every accepted section. The order of updates to different rows is free.

Masks
-----

Activity
~~~~~~~~

At hand-off the builder reduces each row of the slot to one activity bit, set when any PRB of the row is set. It
keeps the activity of the two slots most recently handed off, one 8 by 14 table for each slot set.

Release
~~~~~~~

Every strobe releases one mask. When ``tim_strobe`` is high in cycle c, ``mask_valid`` is high in cycle c + 2 and
``mask_ports``, ``mask_symbol`` and ``mask_slot`` hold their new value from cycle c + 2 until the next release. The
mask is for air symbol j = s + L of the strobe's slot, where s is the strobe's symbol, counted on into the next slot
when s + L is above 13, so it leads the start of air symbol j by L symbols less two cycles. ``mask_symbol`` is j mod
14 and ``mask_slot`` is the slot number (0 or 1) of the slot that holds j.

Mask value
~~~~~~~~~~

Port p of the mask for air symbol j of slot m is 1 when any eAxC e with bit p of ``PORT_MAP[e]`` set is active in
symbol j - 1, j or j + 1, counted across slot boundaries into slots m - 1 and m + 1. This is the one-symbol ramp
guard.

The mask is all ones when any of these holds:

* the block is not running, or the strobe was not the successor of the previous strobe;
* symbol j - 1, j or j + 1 lies in a slot that is not live.

A slot is live when its set was opened by the end of a hand-off pass, not by the clear of a restart, and no
restart has happened since. The two slots that follow a restart are therefore not live,
since sections for them may have been sent before the restart, and their symbols get all ones. The first live slot
is the third slot handed off after a restart.

Running, restart and strobe jumps
---------------------------------

The block runs while ENABLE is 1 and the strobes follow each other. It stops on any of these:

* a core reset;
* ENABLE written to 0;
* a strobe that is not the successor of the previous strobe, which also counts in ``STROBE_JUMPS``.

A restart follows at the first strobe seen while ENABLE is 1 and the block is stopped, including the strobe of a
jump itself. A strobe with a slot number above 1, a subframe above 9 or a symbol above 13 restarts the block like any
other, with the slot index of the formula. At a restart, slot tracking starts from the strobe's slot index and symbol, the two activity tables
are marked not live, and both slot sets are cleared by 112 writes each (CLEARING is 1 meanwhile). The last slot
handed off is taken as the slot whose hand-off strobe is the latest at or before the restart strobe. Masks are all
ones until the first live slot's symbols. ENABLE written 0 ends a clear in progress, and CLEARING with it. The next
restart clears both sets again.

Late change provisions
----------------------

The builder reads a row only every other cycle during its pass, so the other cycles of each set's read port are free
for the late-row merge of the next revision. The issue control receives the compile point. The row interface from
the expander to the issue control is valid and ready. The counter address 0x004E is reserved.

Resets
------

Both resets are active low. Each can be asserted alone at any time, with the other clock running. Each clock must
run for at least 8 of its cycles while its reset is low.

Core reset alone
~~~~~~~~~~~~~~~~

Every core domain register returns to its reset value, counters and configuration included, and the block stops.
The ingress FIFO is flushed: the core side raises a flush request to the MAC side, which drops ``ing_tready`` at a
MAC clock edge, clears its write pointer and acknowledges. Neither side uses the other's pointer until the handshake
has completed. ``ing_tready`` falls within 5 MAC cycles after ``core_rst_n`` falls, stays low while
``core_rst_n`` is low, and rises again only after the flush has completed, within 40 core cycles after
``core_rst_n`` rises with ``mac_clk`` at 390.625 MHz. Every message in the FIFO is lost uncounted, since the
counters were reset too. A strobe while ``core_rst_n`` is low, or within 8 core cycles after it rises, may be ignored
and release no mask.

If the MAC side was in the middle of a message when the flush was requested, it keeps accepting beats of that
message after the flush and discards them up to and including its ``ing_tlast``, so the remainder is never parsed as
a new message.

After the core reset ends, both slot sets are cleared before any slot is accepted, as at a restart, and the
configuration must be written again.

MAC reset alone
~~~~~~~~~~~~~~~

The MAC reset is synchronized to ``mac_clk`` before it acts, so ``ing_tready`` falls at a MAC clock edge, two to
three MAC cycles after ``mac_rst_n`` falls, and the MAC side logic is reset one cycle later. Beats accepted before
``ing_tready`` falls belong to the message in progress. If a message was in progress, the MAC side ends it with one
added FIFO word that carries an abort flag. The parser drops the message and counts it in ``MSG_MALFORMED``, unless
the message has already been counted. Sections of that message that arrived before the abort stay accepted. Complete
messages in the FIFO are kept and parsed normally. One FIFO entry is reserved for the abort word. ``ing_tready`` rises again
within 4 MAC cycles after ``mac_rst_n`` rises, and a beat offered in the first cycle in which it is high is accepted
as the first beat of a new message.

Both resets
~~~~~~~~~~~

With both resets asserted, both sides reset, the FIFO is flushed and the abort word is not written.

Ingress FIFO and flow control
-----------------------------

The FIFO holds 128 words of 64 bits, one of them reserved for the abort word. ``ing_tready`` is high while the FIFO
has room, outside reset and outside a flush. The core side reads at most one word per cycle and keeps up with the
MAC rate on sustained C-plane traffic. The time from the last beat of a message on the port to its arrival is at
most 10 core cycles with an empty FIFO.

Power
-----

The idle power target compares two operating points, both with the block running and strobes at their minimum
spacing of 256 cycles. Standard-cell power in idle must be at most 15% of that at full load.

Full load
~~~~~~~~~

Full load is the highest section traffic that the block accepts without end: a row update in every core cycle,
800 M row updates/s. The merge sets this bound, and the stages before it keep up with it when each section has
enough symbols.

* The ingress port carries one 64-bit word per MAC cycle, 0.488 words per core cycle. A message with one type 1
  section is three words (6.1 core cycles on the port), so a section of 7 or more symbols brings a row per cycle.
  Each further type 1 section of a message adds one word, so 3 symbols suffice there. A type 3 section alone is four
  words and each further one a word and a half, which needs 9 and 4 symbols.
* The expander issues the first row of a section in the cycle after the last row of the one before it, and the
  issue control takes a row in every cycle. A builder read takes the read port only of the set being handed off,
  whose sections are already late.
* At any time an open slot is handed off at least a slot (3,584 cycles) later, so sections that will be accepted
  can always wait in the ingress FIFO behind the merge.

With fewer symbols per section the ingress sets the bound, at 0.488 words per core cycle.

Clock gates
~~~~~~~~~~~

Each core unit (parser, expander, merge issue, each merge lane, builder and registers) has one clock gate beside the
clock root, and every finer gate inside a unit takes the unit's enable into its own. The SRAM ports and the FIFO's end
flags are gated by their accesses, and a lane's SRAM ports are accessed only in cycles in which the lane's enable is
asserted. The unit's enable is therefore the OR of every enable in the unit. In the region-gated build the unit gate
is a region gate: every finer gate of the unit, and each SRAM port gate of a lane, is clocked by its output, so a
register's clock passes two gates. In the first release's build they take the ungated clock beside the unit gate.
The FIFO's SRAM port gates and end flag gate take the ungated clocks in both builds. A gate's clock pin is therefore
``core_clk``, ``mac_clk`` (the FIFO's write port and flags) or a region gate's output, which is high only while
``core_clk`` is high. A gate passes whole pulses of its clock pin, so its output is low whenever its clock pin is low.
Every gate is open while its domain is in reset.

Idle is the block running, strobes at 256-cycle spacing, no sections, no message in the FIFO or the parser and no
response waiting. In idle the unit enables are asserted in the cycles below and in no others. Cycle 0 is the cycle in
which ``tim_strobe`` is high, and a pass or clear starts at once because no row is queued.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Enable asserted in idle
   * - Builder
     - Cycles 0 to 7 of every strobe. After a hand-off strobe it stays asserted to cycle 236, through the pass and
       the table writes and mask refreshes that follow it, and after a restart strobe to cycle 120, the end of the
       clear.
   * - Merge issue
     - Only within cycles 2 to 234 after a hand-off strobe and cycles 2 to 121 after a restart strobe: while the
       builder reads or clears rows and for one cycle after a change of the running, clearing, hand-off or open-set
       state.
   * - Merge lane, each
     - Cycles 8 to 232 after a hand-off strobe, from the pass's first read to its last clear write, and cycles 9 to
       120 after a restart strobe, the clear writes.
   * - Parser, expander, registers
     - Never.
   * - Ingress FIFO
     - Never.

A finer gate inside a unit is open only in cycles in which the unit's enable is asserted, so a region gate never
stops a clock edge that a gate below it would pass. A finer gate whose enable were asserted for a rising edge of
``core_clk`` that its region gate stops would lose that edge.

Revision B: late sections
-------------------------

Revision B lets a late section of the slot last handed off merge the rows that the hand-off pass has not yet come
near. Rows that the pass has reached or is about to reach are dropped and counted. Everything not stated in this
section is as in revision A, and revision A keeps the register at 0x004E reserved.

Taking up a late section
~~~~~~~~~~~~~~~~~~~~~~~~

A section with d = 0 (its slot is the slot h last handed off) that arrives while the block is running and not
clearing counts in ``SECTIONS_LATE`` as in revision A. It is then taken into the expander in arrival order, like an
accepted section, but does not count in ``SECTIONS_ACCEPTED``. Sections with d from 2560 to 5119 are dropped whole,
as in revision A, and count only in ``SECTIONS_LATE``. Each row of a late section is merged or dropped when it
reaches the grid's read port.

A row is issued in the cycle in which it leaves the row interface for the grid. A merged row presents its read
address and enable to its slot set's grid SRAM in that cycle and is written two cycles later, as in revision A. A
dropped row reads the grid in the same way, but nothing is written or counted for it but ``LATE_ROWS_DROPPED``: the
drop is decided by the issue register after the read, so that the merge rule's compare ends at register inputs and
not at the read clock gates. The read is not visible at the ports.

Compile point
~~~~~~~~~~~~~

Let c be the cycle in which ``tim_strobe`` is high for the hand-off of slot h, and F the cycle of the pass's first
read. The pass reads the row of symbol k and eAxC e in cycle F + 16k + 2e, with no gap, so its last read is in
cycle F + 222. F is c + 8 when no row of a section accepted for slot h is in the expander or on its way to the grid
at the strobe. Otherwise the pass starts by the drain rule of revision A, within 9 cycles of the last such row
leaving the expander.

The compile point in cycle t is the symbol of the pass's latest read before cycle t, and symbol 0 from the hand-off
to the first read.

Merge rule
~~~~~~~~~~

A row of a late section for symbol s that is issued in cycle t is merged when the pass of slot h is running and
s is at least the compile point plus 2. Since a row of set h mod 2 is never issued in a read cycle of the pass, the
rule is the same as

    t < F + 16 x (s - 1),

that is, the row is issued before the pass's first read of symbol s - 1. Every other row of a late section is
dropped. This covers rows of symbols 0 and 1, rows issued once the compile point has reached s - 1, and every row
issued after the pass's last read, after the block has stopped, or while no pass of slot h runs (after a restart,
whose clear stands in for the pass, until the next hand-off).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Outcome
     - Effect
   * - merged
     - An ordinary row update. It ORs into row {h mod 2, eAxC, s}, counts in ``ROW_UPDATES`` and its PRBs already
       set count in ``CONFLICT_PRBS``. Updates of the same row one or two cycles apart see each other.
   * - dropped
     - No grid write (its read is discarded). It counts one in ``LATE_ROWS_DROPPED`` and nothing in
       ``ROW_UPDATES`` or ``CONFLICT_PRBS``.

A merged row is written at least 16 cycles before the pass reads it, so its activity is in the activity table of
slot h and in every mask that uses symbol s of slot h.

Read port and the issue stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

During the pass the builder reads set h mod 2 in every other cycle and always wins that set's read port. A row for
set h mod 2 (merged or dropped) that is next at issue in a read cycle waits and is issued in the following cycle,
which has no read. Rows are issued in order, so every row behind it waits that cycle too, whatever its set.

* No row is lost, repeated or reordered, and the builder is never delayed. The pass keeps the cycles given under
  `Compile point`_, and the hand-off figures of revision A hold.
* A row waits at most one cycle, so during the pass rows of late sections are issued at most every other cycle.
* Rows of slot h + 1 (set (h + 1) mod 2) never wait for the builder. They lose one cycle for each waiting row
  ahead of them, and otherwise merge at one a cycle as in revision A. A wait changes no merged value.
* The limit of 9 cycles from a section's last FIFO word to its first written row (``LATENCY_MAX``) holds without
  contention. The path takes 8 cycles, and the first row of a late section can wait one cycle. A late section whose
  first row is dropped is not counted in ``LATENCY_MAX``.
* Late sections and their rows never hold back the pass. Its drain waits only for rows of sections accepted for
  slot h.

A configuration read still waits until every earlier section has been merged and counted, and this includes late
sections, whose dropped rows have then been counted.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 24 8 56

   * - Address
     - Name
     - Access
     - Function in revision B
   * - 0x004E
     - ``LATE_ROWS_DROPPED``
     - RO
     - Rows of late sections dropped at issue, in bits 15:0. The count stops at 0xFFFF, and bits 31:16 read 0.
       Revision A reads 0.
   * - 0x0041
     - ``SECTIONS_LATE``
     - RO
     - Unchanged. Every section that arrives after its slot's hand-off, taken up or dropped whole.
   * - 0x0047, 0x0048
     - ``CONFLICT_PRBS``, ``ROW_UPDATES``
     - RO
     - Include merged rows of late sections.
   * - 0x004C
     - ``MERGE_CYCLES``
     - RO
     - Writes of late rows are left out, so the figure of slot h, and that of slot h + 2 in the same set, are as in
       revision A. Late rows and waits that fall inside the merge of slot h + 1 lengthen its span like any other
       traffic.

Mask lead
~~~~~~~~~

The rule does not depend on L. The late window runs from the hand-off strobe to the pass's last read, within 296
cycles of the strobe with the drain wait. A late row has s of at least 2, so the first mask that can show it is the
mask of air symbol 1 of slot h, released three strobes after the hand-off and at least 768 cycles after it.

.. list-table::
   :header-rows: 1

   * - L
     - Hand-off strobe
     - Release of the mask for air symbol 1 of slot h
   * - 1
     - symbol 11 of slot h - 1
     - symbol 0 of slot h
   * - 2
     - symbol 10 of slot h - 1
     - symbol 13 of slot h - 1
   * - 3
     - symbol 9 of slot h - 1
     - symbol 12 of slot h - 1
   * - 4
     - symbol 8 of slot h - 1
     - symbol 11 of slot h - 1

Resets in revision B
~~~~~~~~~~~~~~~~~~~~

Core reset alone
  As in revision A. ``LATE_ROWS_DROPPED`` returns to 0, and rows of late sections still in the pipeline are lost
  uncounted. No section is late until the clear after the next restart has ended, since sections count in
  ``SECTIONS_STOPPED`` until then. After that restart no pass runs for the slot taken as last handed off, so every
  row of a late section for it is dropped and counted.

MAC reset alone
  As in revision A. Sections of a message cut by the reset that arrived before the abort word stay taken up, late
  ones included, and their rows follow the merge rule.

Both resets
  As in revision A.

If the block stops during a pass (ENABLE written 0, or a strobe jump), the pass ends there, and every later row of
a late section is dropped and counted.

The rule is chosen to fit a small change. A late flag travels with each queued section and each row in flight, the
compile point from the builder is compared at issue, the stall is the read-port rule that revision A already has,
and the counter takes the reserved address. The counter is 16 bits wide and saturates, unlike the 32-bit counters of
revision A, because its flops and incrementer are part of the change and 65,535 drops already mark a broken
schedule.
