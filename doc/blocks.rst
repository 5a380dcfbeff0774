Block interfaces
================

The card is split into blocks that meet on the interfaces below. Every signal
is active high and every interface is synchronous to the clock named in its
heading. A ``valid``/``ready`` pair transfers on a cycle where both are high,
and ``valid`` never waits for ``ready``.

Hierarchy
---------

==========================  ==================  ===============================================
Module                      File                Contents
==========================  ==================  ===============================================
``scan_card``               rtl/top             pins, clocking, resets, every block below
``card_clocks``             rtl/top             two EHXPLLL, transmit edge clock and divider
``rx_phy``                  rtl/io              capture, gearing, comma alignment, deskew, 8b/10b
                                                decode; ``STYLE`` 0 for IDDRX2F, 1 for IDDRX1F
``tx_phy``                  rtl/io              8b/10b encode, gearing, ODDRX2F, forwarded clock
``dec8b10b``                rtl/io              one 8b/10b code group (``code``, ``rd_in``) to
                                                ``data``, ``k``, ``rd_out`` and ``error``
``enc8b10b``                rtl/io              ``data`` and ``k`` with ``rd_in`` to one code
                                                group (``code``, ``rd_out``); in both, ``code[0]``
                                                is bit a, the first bit on the line, and ``rd``
                                                1 is RD+
``rx_port``                 rtl/rx              framing, CRC, receive FIFO, credit account,
                                                dispatcher, order FIFO, verdict collector
``engine_pair``             rtl/engine          two engines and their shared key store
``engine``                  rtl/engine          record ring, indexer, descriptors, copy-out,
                                                verdict port, query bank
``parser``                  rtl/engine          tokenizer, path matcher, key lookup, skip
                                                controller
``value_unit``              rtl/engine          value extractor, comparator bank, predicate
``merger``                  rtl/merge           copy-out arbiter, tags, output FIFO (core side)
``tx_link``                 rtl/merge           output FIFO read side, output framing, credits
``credit_tx``               rtl/merge           credit stream serializer
``credit_rx``               rtl/merge           credit stream receiver
``reg_port``                rtl/reg             SPI slave, register map, counters, link monitors
``query_state``             rtl/reg             committed bank and query ID, commit tracking
``sync_bit``                rtl/lib             two-flop synchronizer
``reset_sync``              rtl/lib             reset synchronizer
``cdc_word``                rtl/lib             held word with request and acknowledge
==========================  ==================  ===============================================

Clocks and resets
-----------------

==============  =========  ==================================================
Clock           Frequency  Reset
==============  =========  ==================================================
``clk_rx[p]``   125 MHz    ``rst_rx[p]``: port reset or data-path reset
``clk_cap[p]``  250 MHz    ports 2 and 3 only, same reset as ``clk_rx[p]``
``clk_tx``      125 MHz    ``rst_tx``: transmit reset or data-path reset
``clk_core``    90 MHz     ``rst_core``: data-path reset
``clk_ctrl``    50 MHz     ``rst_ctrl``: power-on and PLL lock only
==============  =========  ==================================================

Every reset is asserted asynchronously and released synchronously to its own
clock by ``reset_sync``. The data-path reset comes from ``RESET`` bit 0 and from
power-on. It is also applied to every port and to the transmit side, so both
sides of each crossing clear together. A few registers must survive a port or
transmit reset, and those are named in the blocks below. Registers that survive
a core reset live in ``query_state`` and use only the power-on reset.

rx_phy to rx_port (clk_rx)
--------------------------

One slot every 2.5 cycles on average.

================  =====  ========================================================
Signal            Width  Meaning
================  =====  ========================================================
``slot_valid``    1      a slot is present
``slot_data``     32     byte ``k`` from lane ``k``
``slot_k``        4      lane ``k`` carries a K symbol
``slot_error``    1      a lane had a code or disparity error in this slot
``aligned``       1      all lanes are symbol aligned and deskewed
================  =====  ========================================================

``slot_valid`` is low while ``aligned`` is low.

rx_port to engine (clk_core), record write
------------------------------------------

==============  =====  ========================================================
Signal          Width  Meaning
==============  =====  ========================================================
``wr_valid``    1
``wr_ready``    1      from the engine
``wr_kind``     2      0 data, 1 epoch mark, 2 abort
``wr_data``     32     byte 0 in bits 7:0
``wr_count``    3      valid bytes, 0 to 4, from byte 0 up
``wr_last``     1      last beat of the record
``wr_seq``      32     sequence number, held through the record
==============  =====  ========================================================

A record is written from its first byte in byte 0, four bytes a beat. Only its
last beat may carry fewer than four bytes, and an empty record is one beat with
a count of 0. The newline is not written. An epoch mark and an abort are single
beats with a count of 0 and ``wr_last`` set. An abort ends the record that is
open in that engine, which is then dropped, or ends an oversize record.

engine to rx_port (clk_core), verdict
-------------------------------------

Verdicts come in the order the engine's records were written.

==================  =====  ========================================================
Signal              Width  Meaning
==================  =====  ========================================================
``vd_valid``        1
``vd_ready``        1      from the verdict collector
``vd_kind``         3      0 reject, 1 accept, 2 host evaluate, 3 oversize, 4 aborted
``vd_malformed``    1      with kind 2
``vd_seq``          32
``vd_length``       14     record length, 0 to 8192
``vd_query_id``     4
==================  =====  ========================================================

A reject or abort frees the record's ring space when taken. Kinds 1 to 3 keep it
until copy-out. An oversize verdict is given as soon as the engine's oldest
record passes 8192 bytes, before the record ends.

engine to merger (clk_core), copy-out
-------------------------------------

The engine offers its oldest record that has a verdict of kind 1 to 3, in
chunks. A normal record is one chunk. An oversize record is chunks of 4096
bytes, given as the bytes arrive, and a final chunk holding the rest, which can
be empty after an abort.

===============  =====  ========================================================
Signal           Width  Meaning
===============  =====  ========================================================
``co_avail``     1      a chunk can start
``co_length``    13     chunk length in bytes, 0 to 4096 or the record length
``co_final``     1      last chunk of the record
``co_start``     1      from the merger: take this chunk
``co_valid``     1      data beat
``co_ready``     1      from the merger
``co_data``      64     byte 0 in bits 7:0
``co_count``     4      valid bytes, 1 to 8; only the chunk's last beat is short
``co_last``      1      last beat of the chunk
===============  =====  ========================================================

A normal record's ``co_length`` is its full length, up to 8192. A chunk of
length 0 has no data beats and ends when ``co_start`` is taken. Ring space is
freed as beats leave.

rx_port to merger (clk_core), jobs
----------------------------------

The verdict collector passes one job for each entry of its port, in port order.

==================  =====  ========================================================
Signal              Width  Meaning
==================  =====  ========================================================
``job_valid``       1
``job_ready``       1      from the merger
``job_kind``        2      0 record, 1 oversize record, 2 loss notice
``job_engine``      1      engine of the pair that holds the record
``job_seq``         32     record, or first lost record
``job_last_seq``    32     last lost record, with kind 2
``job_flags``       2      bit 0 host evaluate, bit 1 malformed
``job_query_id``    4
==================  =====  ========================================================

For kinds 0 and 1 the merger takes chunks from ``job_engine`` of the port's pair
until ``co_final``, writing a tag before each chunk. A port's next job waits
for the end of the current one.

merger to tx_link, output FIFO (clk_core to clk_tx)
---------------------------------------------------

The output FIFO is 16 KB of 8-byte words with a frame descriptor FIFO beside
it. The merger commits a frame by writing its descriptor ``{length, byte_count}``
and moving the descriptor write pointer, which steps by one and is Gray coded.
``tx_link`` frees a frame by moving the descriptor read pointer only once the
frame has gone out whole, and this pointer and the payload read position
survive a transmit reset.

Table bus and query switch (clk_core)
-------------------------------------

=====================  =====  ========================================================
Signal                 Width  Meaning
=====================  =====  ========================================================
``tbl_we``             1      one-cycle write into every engine's shadow bank
``tbl_addr``           16     register address, 0x1000 to 0x2FFF
``tbl_wdata``          32
``commit_bank``        1      bank that holds the committed query
``commit_query_id``    4      its query ID
``epoch_req``          1      one-cycle pulse to every dispatcher after a commit
``engine_bank``        8      each engine's active bank
=====================  =====  ========================================================

``commit_bank`` and ``commit_query_id`` are held in ``query_state`` and survive a
core reset. The shadow bank is ``~commit_bank``. An engine takes
``commit_bank`` and ``commit_query_id`` when it reaches an epoch mark and when
``rst_core`` is released. A switch is pending while any ``engine_bank`` differs
from ``commit_bank``.

Port events (clk_core)
----------------------

Each ``rx_port`` gives one-cycle pulses to the counters in ``reg_port``:
``ev_record``, ``ev_accepted``, ``ev_host_evaluate``, ``ev_rejected``,
``ev_oversize``, ``ev_frame``, ``ev_frame_error``, ``ev_stall``, with
``ev_lost`` and ``ev_lost_count`` (32 bits) and ``ev_bytes`` (10 bits, with
``ev_frame``). ``tx_link`` gives ``ev_tx_frame``, ``ev_tx_bytes`` (14 bits),
``ev_tx_stall`` and ``ev_tx_resent`` in ``clk_tx``.

Port down (clk_ctrl and clk_core)
---------------------------------

The link monitor in ``reg_port`` watches ``rx_alive[p]``, a toggle at an eighth
of ``clk_rx[p]``, and ``aligned`` of each port. When the clock stops for 1 us,
or alignment is lost for 1 us, it raises ``down_req[p]``. ``rx_port`` latches
its committed descriptor pointer as seen in ``clk_core`` and raises
``down_ack[p]``. The monitor then holds the port reset for 16 ``clk_ctrl``
cycles, releases it and drops ``down_req[p]``, and ``rx_port`` drops
``down_ack[p]``. The dispatcher treats the latched pointer as a gap when its
read pointer reaches it.

engine to value_unit (clk_core), value events
----------------------------------------------

The tokenizer reports values on complete paths to the value unit, which owns the
comparator bank and the predicate.

=====================  =====  ========================================================
Signal                 Width  Meaning
=====================  =====  ========================================================
``ev_valid``           1
``ev_ready``           1      from the value unit
``ev_kind``            3      0 record start, 1 value start, 2 value bytes, 3 value end,
                              4 record end
``ev_bank``            1      with record start, the bank the record is evaluated under
``ev_paths``           16     with value start, the paths this value belongs to
``ev_vtype``           3      with value start: 0 string, 1 number, 2 true, 3 false,
                              4 null, 5 object, 6 array, 7 unknown
``ev_data``            16     with value bytes, byte 0 in bits 7:0
``ev_count``           2      with value bytes, 1 or 2 bytes from byte 0 up
``ev_malformed``       1      with record end, the record is malformed
``ev_blank``           1      with record end, the record is blank
``vu_valid``           1      verdict of the last record that ended
``vu_ready``           1      from the engine
``vu_verdict``         2      0 false, 1 true, 2 unknown
``vu_malformed``       1      the record was malformed, with verdict 2
=====================  =====  ========================================================

The bytes of a string value are the raw bytes between its quotes, escapes not
yet decoded, and the bytes of a number are its token. Objects, arrays, ``true``,
``false``, ``null`` and unknown values have no bytes. A value's paths may
include paths that already have a value, and the value unit keeps the first.
The value unit decodes the table bus addresses 0x1200 to 0x141F and keeps both
banks of the comparator slots and products.

A blank record gives false and a malformed one gives unknown with
``vu_malformed``, whatever the predicate.

Inside the engine (clk_core)
----------------------------

The record ring is 16 KB, held as 2048 words of 8 bytes in eight block RAMs,
one byte lane each. Every record starts on a 16-byte block, so a block belongs
to one record. The indexer writes one summary per block as the record is
written.

==========  ==============================================================
Bits        Block summary
==========  ==============================================================
5:0         net bracket count of the block, signed
11:6        lowest running count within the block, from 0 at its start, signed
12          the block starts inside a string
13          the block starts just after a backslash inside a string
==========  ==============================================================

The ring offers complete records to the parser in order. Oversize records and
epoch marks are never offered. The ring flips the engine's bank at an epoch mark
once the parser has taken every earlier record, and gives each record the bank
in force when it is offered.

=====================  =====  ========================================================
Signal                 Width  Meaning
=====================  =====  ========================================================
``rec_valid``          1      from the ring
``rec_ready``          1      from the parser
``rec_addr``           14     byte address of the record's first byte, 16-byte aligned
``rec_length``         14     0 to 8192
``rec_bank``           1      bank for this record
``rd_en``              1      from the parser, ring read
``rd_addr``            11     word address
``rd_data``            64     two cycles after ``rd_en``, always served
``sum_en``             1      from the parser, summary read
``sum_addr``           10     block address
``sum_data``           14     two cycles after ``sum_en``
``ks_en``              1      from the parser, key store read
``ks_addr``            9      bank, entry, half
``ks_ready``           1      from the key store, low when a table write takes the cycle
``ks_data``            160    two cycles after a read that was granted
=====================  =====  ========================================================

The parser's record ends with the value unit's verdict, which goes to the ring.
Copy-out shares the ring's read port and takes the cycles the parser leaves.

The key store of an engine pair holds 512 words of 160 bits in five block RAMs,
with bank 0 in words 0 to 255 and bank 1 in words 256 to 511. Entry ``i`` of bank
``b`` is words ``256*b + 2*i`` and ``256*b + 2*i + 1``. Bits 127:0 of the two
words hold key bytes 0 to 15 and 16 to 31. In the first word, bits 143:128 hold
``valid`` (bit 10), ``level`` (bits 9:6) and ``length`` (bits 5:0), and bits
159:144 the path mask. Bits 159:128 of the second word are not written. The two
parsers share the one read port and take turns when both ask. A dictionary
write takes one cycle from both, the cycle in which the store writes its block
RAM. That is two cycles after ``tbl_we`` reaches the pair, because the pair
registers the table bus and the store registers the write again. The host
still writes an entry's fields and path mask as words 0 and 1 of its 16 table
words (*Scan-offload card interface*), and the store puts both into the first
word's top 32 bits.

Receive FIFO descriptors (clk_rx to clk_core)
---------------------------------------------

A failed frame, a header whose counts are not the ones expected, and the first
good header after a port reset set a gap flag on the receive side. The next
stored descriptor carries the flag and clears it. A descriptor that holds no
payload (a good sync frame, or a loss descriptor for a pending gap) is written
only into an empty descriptor FIFO, so it is always the oldest and the FIFO
never holds more than 17 descriptors (16 data frames and one without
payload). The dispatcher treats a
descriptor with the gap flag as a gap, and after a gap resolved by a sync
descriptor it goes on dropping bytes up to the first record start of the next
data frame.
