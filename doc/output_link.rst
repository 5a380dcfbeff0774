Result merger and output link
=============================

This unit takes the accepted records of all four ports and sends them to the
host. The ``merger`` (``clk_core``) serves the ports round-robin, one chunk at
a time, and writes each entry (an 8-byte tag and the chunk) byte by byte into
whole words of the output FIFO. The ``output_fifo`` holds 16 KB of payload in
eight block RAMs and a 16-entry descriptor FIFO, and carries the frames into
``clk_tx``. ``tx_link`` frames them for the output link, computes the CRC-32,
keeps to the host's credit and feeds ``tx_phy`` one slot at a time. The host's
credit stream is read by ``credit_rx`` inside ``tx_link``, and four
``credit_tx`` serializers send the storage ports their limits. ``output_link``
wires these blocks together and can be placed in the top level as it is.

The frame, tag and credit formats are those of *Scan-offload card interface*,
sections "Output link frames", "Record tag" and "Credit streams". The block
signals are those of *Block interfaces*, with the additions listed at the end.

Merger
------

A port is ready when its job is a loss notice, or when the engine named by the
job offers a chunk. The merger picks the first ready port after the one it
served last, looks up the job and the chunk in the next cycle, and then writes
the tag and raises ``co_start``. The tag is filled in from the job as below.

=========================  ==========  ==========  ==============================================
Job kind                   ``length``  Query ID    Flags
=========================  ==========  ==========  ==============================================
0, record                  chunk       job         ``host_evaluate`` and ``malformed`` from
                                                   ``job_flags``
1, oversize record         chunk       job         ``oversize``, and ``last`` on the final chunk
2, loss notice             4           0           ``loss``, followed by ``job_last_seq``
=========================  ==========  ==========  ==============================================

A job is taken (``job_ready``) once its final chunk or its notice is written,
so the port's next entry cannot overtake it. Oversize fragments of different
ports interleave, because the round-robin moves on after every chunk.

The engine's ring can offer the final chunk of an oversize record as a full
4096 bytes when the newline arrived before the merger took the chunk. The
interface asks for an empty last fragment in that case, so the merger sends
such a chunk without ``last`` and then writes an empty tag with ``last`` before
it releases the job.

Tags and record bytes enter a one-beat stage and then a funnel that holds up
to seven bytes. Each beat is shifted up by the bytes already held, and a word
goes to the FIFO whenever eight are ready, so entries are packed with no gap.
Bytes above ``co_count`` in a short beat are cleared on the way in, because
they are stale ring contents of another record.

A frame is closed in these cases:

- before an entry that would take it past 8200 bytes,
- after an entry that brings it to 4096 bytes or more,
- after 180 core cycles (2 µs) with no entry ready.

To close, the merger pads the last word with zeros and commits the descriptor
``{length, byte_count}``. A frame therefore starts on a word boundary and
always holds at least one entry.

Copy-out rate
^^^^^^^^^^^^^

The merger moves one beat of 8 bytes per core cycle, 720 MB/s at 90 MHz. Each
entry also costs a pick cycle, a lookup cycle, the tag cycle and the four
cycles that ``copy_out`` needs from ``co_start`` to its first beat, so an entry
of ``L`` bytes takes ``ceil(L/8) + 7`` cycles. A loss notice takes four.

=============  ==============  ==============  ==============
Record bytes   Cycles/entry    Bytes/cycle     MB/s at 90 MHz
=============  ==============  ==============  ==============
32             11              3.6             327
64             15              4.8             432
128            23              5.9             532
1024           135             7.6             688
8192           1031            8.0             716
=============  ==============  ==============  ==============

The output link carries at least 395.4 MB/s of entries (*Design
specification*, section "Link framing"), so the merger outruns the link for
every record of 58 bytes or more. For shorter records the engines bound the input, because
they spend ``L/2 + C`` cycles on each record. With ``C = 51`` and both engines
of every port busy, the entries that make up half the input need at most
68.5 million merger cycles per second, at records of 105 bytes, which is a
margin of 1.31 on the 90 MHz core clock. Above the half-input point the merger
throttles the ports through their jobs, as intended.

Output FIFO
-----------

The payload RAM is 2048 words of 8 bytes, written in ``clk_core`` and read in
``clk_tx`` with a registered read, which yosys maps to eight DP16KD. A frame's
words are all written before its descriptor is committed. The descriptors
(length and byte_count) are kept in LUT RAM.

Only the descriptor pointers cross. The write pointer goes to ``clk_tx`` and
the transmit side's published free pointer comes back, both as 5-bit Gray
counts through ``gray_sync``. The core keeps the word count of each committed
frame, and when the free pointer passes a frame it returns that many words of
space. Space therefore comes back only at frame ends.

The merger decides on a word one cycle before the FIFO writes it, and the
``space`` flag is one cycle behind the used count. ``space`` drops at 2046
words used, so at most 2047 are ever filled. Two frames of 8200 bytes
(2050 words) do not fit together, and the second waits for the first to be
freed before its last words go in, as the design specification expects.
The descriptor FIFO stops taking commits at 15 held, for the same reason.

Output framer
-------------

``tx_link`` keeps the next slot in ``slot_data`` and ``slot_k``, which are
registers. ``tx_phy`` samples them on the ``clk_tx`` edge that ends a cycle
with ``slot_ready`` high, and the framer loads the slot after it on the same
edge. This gives the framer two or three cycles to prepare every slot.

Between frames the framer sends idle slots, and every sixteenth of them is
/A/. After a transmit reset it sends at least 64 idle slots before any frame.
A data frame starts when a committed frame is waiting and
``credit_limit - byte_count``, taken modulo 2**32, is at least the frame's
length and below 2**31. We apply the 2**31 bound of the storage ports here
too, so that a limit behind the card's count is never read as 4 GB of credit.

When the framer has had no credit for 10 µs it sends a sync frame, with the
``frame_number`` and ``byte_count`` of the next data frame. No credit means no
valid limit, a waiting frame that the credit does not cover, or a credit of
zero with nothing waiting.

The credit figures are registered and trail the framer state by three
cycles. Every input that could withdraw a start changes only when /T/ is
loaded, and the framer lets the figures catch up before the next /S/. Under
load this still leaves exactly one idle slot between frames, the overhead that
the design specification assumes for the output link.

The payload is fetched three words ahead from the RAM. The CRC-32 is updated
in the cycle after each header or payload word is loaded, with every CRC bit
written as one XOR over its taps so that it fits in a 165 MHz cycle.

Publishing and transmit reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every frame is sent from a working copy of the framer state (descriptor
pointer, payload word, ``frame_number``, ``byte_count``). Five slots after a
data frame's /T/ has been loaded, when /T/ has left the serializer, the frame
is published. The published copy moves the free pointer seen by the core and
is on the data-path reset alone. A transmit reset clears the working copy,
which reloads from the published one, so a frame cut by the reset is sent
again with the same ``frame_number``, ``byte_count`` and bytes. A frame that
had ended on the wire but was not yet published is sent again too, and the
host drops the copy by its number.

The credit receiver is on the transmit reset, so no data frame starts after
the reset until a fresh credit message has arrived.

========================  ==============  ==========================================
State                     Reset           Contents
========================  ==============  ==========================================
Published copy            data path       free pointer, payload word,
                                          ``frame_number``, ``byte_count``
Working copy, sequencer   transmit        state of the frame being sent, prefetch,
                                          CRC, idle count, sync timer
Host credit               transmit        last good ``credit_limit`` and its valid
                                          flag (``tx_credit_seen``)
Output FIFO, merger       data path       payload, descriptors, pointers
========================  ==============  ==========================================

Counter events
^^^^^^^^^^^^^^

=================  ==============================================================
Signal             Pulse
=================  ==============================================================
``ev_tx_frame``    a data frame is published, once per frame
``ev_tx_bytes``    its length, with ``ev_tx_frame``
``ev_tx_stall``    every cycle a frame waits for credit
``ev_tx_resent``   a data frame starts that has been started before
=================  ==============================================================

``frames`` and ``bytes`` of the output link therefore count every frame once,
whatever the resends.

Credit streams
--------------

``credit_rx`` synchronizes the host credit pin and samples it eight times a
bit. A character starts on a falling edge, is sampled in the middle of each
bit, and is dropped when its start or stop bit is wrong. A message is taken
when its first byte is ``0xA5`` and its CRC-8 matches. A counter runs from
each stop bit while the line is idle inside a message and drops the partial
message after 91 ``clk_tx`` cycles. G idle bits give 8G + 3 cycles, within five
either way for jitter and the synchronizer, so a gap of 10 bits keeps a message
and one of 12 drops it. ``credit_tx`` loads its
port's limit at the start of each message and sends 62 bits, the six
characters and two idle bits, for as long as ``limit_valid`` is high. Its line
stays high until the first valid limit after a reset.

The limit and its CRC-8 are registered in ``credit_tx`` one cycle before the
load, together with ``limit_valid``, so a loaded message always carries the
check of its own limit and a new limit starts one ``clk_tx`` cycle later than
before. The fixed bits of the message are not registered, because such
registers hold constants and synthesis merged them across the four
serializers into one flip-flop with loads at both edges of the die. Each bit of the CRC-8 is the parity of a fixed set
of limit bits, because the CRC is linear with an initial value of 0, and the
masks are computed by a constant function. Synthesis then builds plain XOR
trees instead of the chain of ten LUT levels that the byte-wise loop gave.
That chain, from the crossing's held word to the shift register, was the
slowest ``clk_tx`` path on every routed seed of release 2.0 (131 to 137 MHz
against 125 MHz, run record *Router1 stalls of release 2.0*).

Clock crossings
---------------

==========  ==========  ============================  =========================================
From        To          Signal                        Method
==========  ==========  ============================  =========================================
core        tx          payload words                 block RAM, written before the frame's
                                                      descriptor is committed
core        tx          descriptors                   LUT RAM, written with the pointer step,
                                                      seen two tx cycles after it
core        tx          descriptor write pointer      ``gray_sync``, 5 bits
tx          core        published free pointer        ``gray_sync``, 5 bits
pin         tx          host credit line              ``sync_bit``, eight samples per bit
==========  ==========  ============================  =========================================

The out-of-context run below reports 0.92 ns for the longest path of each
Gray crossing. The bounds in the placed card are not checked yet.

Ports added to the block interfaces
-----------------------------------

=====================  =====  ===================================================
Signal                 Width  Meaning
=====================  =====  ===================================================
``rst_tx_path``        1      data-path reset released in ``clk_tx``, for the
                              published copy and the pointer crossings
``tx_credit``          1      host credit pin, synchronized in ``credit_rx``
``tx_credit_seen``     1      level for ``STATUS`` bit 4 in ``reg_port``
``rx_credit_limit``    128    limit of each storage port, in ``clk_tx``
``rx_credit_valid``    4      the limit is valid
``rx_credit``          4      storage port credit lines
=====================  =====  ===================================================

``co_length`` is 14 bits wide here, as in the engine, because a record chunk
can hold 8192 bytes. The limit that ``credit_tx`` sends is formed outside this
unit, from the port's credit account and its freed credits.

Verification
------------

``make merge-smoke`` runs a designer's smoke test in Icarus. For the first
50 µs the host gives no credit and only port 3 has work, eighteen single loss
notices 2.5 µs apart, so each closes a frame on the 2 µs rule and the
descriptor FIFO fills. Then stub engines offer records of 1 to 300 bytes, a
record of 8192 bytes, complete oversize records of 9000 and 12288 bytes, one
cut after its first fragment, and loss notices on all four ports, with random
gaps between beats. The host allows 20000 bytes until the card stalls on it,
then sends three bad credit messages with a large limit (a wrong CRC-8, a
wrong first byte and a low stop bit), and 20 µs later allows 1 MB. A transmit
reset of 2 µs hits a data frame.

The testbench checks that no data frame exceeds the host's limit, starts
before a fresh credit message, or follows a reset within 64 idle slots or a
/T/ with no idle slot. It also checks that the prefetch never runs dry, that
no frame ends while the one before is unpublished, that the descriptor FIFO
filled, that the storage credit messages decode and follow each other 62 bits
apart, and that ports without a limit stay silent. It writes ``tx_gear``'s
lanes as a capture together with the expected entries, and
``scanmodel.check`` of the reference model must pass them. ``make merge-smoke-fault`` flips one record byte in a stub and must see
the checker fail on exactly that record.

At the end the host sends five credit cases: a message cut after two bytes and
followed by a good one (its bytes chosen so that the mixed message has a good
CRC-8), a message with a 12-bit gap inside, the message after it, a message
with 10 idle bits between all its characters, and a limit whose bytes and CRC-8
are ``0xA5``. ``make merge-smoke-gap-fault`` ties the time-out off in a copy of
``credit_rx`` and must see the first two fail.

Run of ``make merge-smoke`` in this checkout:

=========================================  =================================
Result                                     Value
=========================================  =================================
Data frames, sync frames, frames resent    29, 7, 1
Frames holding a single notice             16
Bytes published                            56745
Checker                                    165 passed, 0 failed
Merger words, cycles neither idle nor      7106 words in 9205 cycles
held by a full FIFO                        (6.2 bytes a cycle)
Shortest gap between frames                1 idle slot
=========================================  =================================

Five probes were run on scratch copies of the RTL and are not part of the
make targets. With the CRC-8 comparison, the start byte check or the stop bit
check of ``credit_rx`` removed, the test fails on a data frame beyond the
host's limit. With three idle bits between storage credit messages, it fails
on their spacing. With the split of a full final oversize chunk removed, the
checker fails on the 12288-byte record, whose third fragment then carries
``last``.

The test does not cover a data-path reset in mid-traffic, a ``frame_number``
past 255, glitches on the credit line, a host limit more than 2**31 ahead, or
more than one storage credit stream. The testbench itself is not linted with
Verilator. The unit testbench and the top-level cases are written separately.

Timing
------

``make merge-ooc`` synthesizes ``output_link`` and places and routes it out of
context on the LFE5U-85F-8 with ``clk_core`` at 120 MHz and ``clk_tx`` at
165 MHz, with the static placer (``MERGE_SEED`` selects the seed).

=================  ==========  =============  =============
Clock              Target MHz  Seed 1 MHz     Seed 2 MHz
=================  ==========  =============  =============
``clk_core``       120         149.7          156.7
``clk_tx``         165         178.1          183.4
=================  ==========  =============  =============

The table is from the RTL before the host credit time-out was added. On the
RTL with it, seed 1 gives 152.5 MHz on ``clk_core`` and 173.4 MHz on ``clk_tx``
with 3247 LUT4 and 1676 flip-flops, and the slowest ``clk_tx`` path is in
``tx_link``'s header logic.

The same synthesis gives the cells below. They exclude ``tx_phy``, whose
encoders and gearing belong to the output link too. The requirements estimate
2,500 LUTs and 8 block RAMs for the merger and output link, and we are above
the LUT figure. A synthesis that keeps the hierarchy (``synth_ecp5
-noflatten``, 3443 LUT4 in all) puts 1708 in ``merger``, 1050 in ``tx_link``,
146 in each ``credit_tx``, 51 in ``credit_rx`` and 32 in ``output_fifo``.

=================  =======
Cell               Count
=================  =======
LUT4               3280
CCU2C              204
TRELLIS_FF         1669
TRELLIS_DPR16X4    15
DP16KD             8
=================  =======

The first versions missed both clocks (``clk_tx`` 79 MHz, ``clk_core``
104 MHz). The CRC was then written as one XOR per bit, the port pick was split
from the job lookup, the frame room was kept as a register, and the credit
comparison and the start decision were registered.
