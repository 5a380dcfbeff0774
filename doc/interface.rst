Scan-offload card interface
===========================

The card takes newline-delimited JSON from four storage ports, filters each
record against the loaded query and returns the accepted records, each with a
tag, on one output link. The host loads queries and reads status over SPI.
This document gives everything that can be seen at the pins and registers. The
design behind it is in the design specification.

Pins
----

====================  =====  ===========  =================================================
Signal                Pairs  Direction    Use
====================  =====  ===========  =================================================
``rx_clk_p[3:0]``     4      in           forwarded 250 MHz clock of each storage port
``rx_lane_p[15:0]``   16     in           four data lanes per port, lane ``4*port+k``
``rx_credit_p[3:0]``  4      out          credit stream to each storage port
``tx_clk_p``          1      out          forwarded 250 MHz clock of the output link
``tx_lane_p[7:0]``    8      out          output link data lanes
``tx_credit_p``       1      in           credit stream from the host
``spi_sck``           --     in           SPI clock, mode 0, 5 MHz at most
``spi_cs_n``          --     in           SPI select, active low
``spi_mosi``          --     in           SPI data in
``spi_miso``          --     out          SPI data out, driven only while ``spi_cs_n`` is low
``osc_25m``           --     in           25 MHz board oscillator
``status_led[3:0]``   --     out          port 0 to 3 aligned
====================  =====  ===========  =================================================

Differential pairs are LVDS at 2.5 V. The pin and bank plan gives the package
pins.

Lane coding
-----------

Every lane of both links runs at 500 Mb/s with 8b/10b coding, so one symbol
takes 20 ns. The forwarded clock runs at 250 MHz and data changes on both of
its edges. The bits of a symbol go out in the usual order, ``a`` first.

Symbols are sent in slots. A slot is one symbol on every lane of the link at
the same time. In a data slot, lane ``k`` carries byte ``k`` of a word, so a
storage port moves 4-byte words and the output link 8-byte words. Multi-byte
fields are little-endian. A control slot carries the same K symbol on every
lane.

=========  ======  ===================================================
Symbol     Name    Meaning
=========  ======  ===================================================
K28.5      /I/     idle, comma for symbol alignment
K28.3      /A/     lane alignment, sent on all lanes in the same slot
K27.7      /S/     start of frame
K29.7      /T/     end of frame
=========  ======  ===================================================

Between frames a sender puts one or more idle slots. Counting idle slots only,
every sixteenth one is /A/ and the others are /I/, so two /A/ slots are always at
least 16 slots apart. After a reset or a clock restart a sender sends at least
64 idle slots before its first frame. A frame may follow the last idle slot at
once.

The receiver finds symbol boundaries on the comma in /I/ (K28.5 is the only
comma of the four symbols), one lane at a time, and lines up the lanes on /A/.
Lane skew of up to three slots (60 ns) is absorbed. A lane that shows a code or disparity error, or /A/ on some lanes and
not others, costs the port its alignment.

Storage port frames
-------------------

A frame on a storage port is a sequence of slots::

   /S/  H0 H1 H2 H3  P0 ... Pn-1  CRC  /T/

The header is four words.

====  ======  ==============================================================
Word  Bits    Field
====  ======  ==============================================================
H0    9:0     ``length``, payload bytes, 0 to 512
H0    11:10   ``type``: 0 data, 1 sync; 2 and 3 are errors
H0    12      ``first_valid``, a record starts in this frame
H0    21:13   ``first_offset``, payload offset of the first record start
H0    31:22   reserved, sent as 0
H1    31:0    ``record_count``, records started before the first payload byte
H2    31:0    ``byte_count``, payload bytes sent before this frame
H3    31:0    ``credit_count``, credits used before this frame
====  ======  ==============================================================

A record starts at the first byte of the stream and at the byte after each
newline. The payload follows in ``ceil(length/4)`` words and the bytes after
``length`` in the last word are sent as 0. The CRC word holds the CRC-32 of
IEEE 802.3 (reflected, initial value and final XOR ``0xFFFFFFFF``, the value of
``zlib.crc32``) over the header and payload words, padding included, with its
low byte on lane 0.

A data frame has a length of 1 to 512 and uses ``ceil(length/256)`` credits.
A sync frame has length 0, ``first_valid`` and ``first_offset`` 0, uses no
credit and stores nothing. Its counts are the sender's counts for the next data
frame. A sender sends a sync frame at least every 10 us whenever it is not
sending data frames, because it has no data or not enough credit, and it sends
one before its first data frame after training. The card uses sync frames to
find gaps and to correct its credit account. Without them, records that start
in a lost last frame of a scan would never be named.

The card checks every frame. A frame with a bad CRC, a reserved type, a length
over 512, a data slot, an idle, /A/, /S/ or /T/ in the wrong place, or a lane
error is discarded.
Data slots outside a frame are discarded the same way, so a frame whose /S/ was
destroyed is a discarded frame. A CRC error can hide the type, so a damaged
sync frame is a gap like any other. Of a frame that passes, the card compares
``byte_count`` with the value it expects from the last good frame. A difference
means frames were lost, and the card then does what it does for a discarded
frame (see Losses). The credit account is taken from ``credit_count`` of every
good header.

While a port trains its lanes, after every reset of the port and every
retrain, the sender goes on exactly as at any other time: idle slots with
/A/ in every sixteenth, sync frames and data frames as its credit allows. The
card judges its delay settings on whatever symbols arrive, and a setting
passes only on a window that holds an /I/, so a judgment that meets a data
frame waits for the /I/ after it. The bound below rests on the credit rule,
which lets at most 16 credits of data frames reach a training port. Training
ends within 65.2 us of the release of the port reset (38.6 us without data
frames), and the port aligns within 67.8 us of the release, on the next /A/
after the training.
Frames that arrive before the port is aligned are lost like discarded frames,
and the section Losses gives which of their records are named. The storage
side needs no change and is not told that a port trains.

``status_led`` of a port rises at least 85 ns and at most 208 ns after the
/A/ slot that aligned the port has ended on the port's latest lane at the
pins. Two /A/ slots are at least 320 ns apart, so the rise points to exactly
one of them. The bound is taken at the status register, without the output
buffer. It adds up the stages below at the nominal periods (``clk_rx`` 8 ns,
the 250 MHz capture clock of ports 2 and 3 4 ns, ``clk_ctrl`` 20 ns) and
rounds the totals outward to whole nanoseconds. The specification gives no
clock tolerance, and an offset of 100 ppm on every clock would move the
totals by less than 0.1 ns.

=================================================  =================  ===================
Stage after the end of the /A/ slot                Ports 0 and 1      Ports 2 and 3
=================================================  =================  ===================
last bit sampled after the delay line (0 to        -2 to 3.2 ns       -2 to 3.2 ns
127 steps)
word of four bits in ``clk_rx``                    0 to 1 ``clk_rx``  1.5 to 3 capture
                                                                      cycles
capture FIFO, write count and read four to six     none               1 to 2 capture
words behind it                                                       cycles and 5 to 7
                                                                      ``clk_rx``
comma gearing, decode table, deskew FIFO and the   6 ``clk_rx``       6 ``clk_rx``
aligned flag
synchronizer into ``clk_ctrl`` and the status      2 to 4             2 to 4
register                                           ``clk_ctrl``       ``clk_ctrl``
total                                              86 to 139.2 ns     136 to 207.2 ns
=================================================  =================  ===================

Credit streams
--------------

Each storage port has a credit pair from the card, and the output link has one
from the host. A credit stream is a UART-like serial line at 15.625 Mb/s (64 ns
a bit), high when idle. A character is a start bit (0), eight data bits, least
significant first, and a stop bit (1). A message is six characters:

====  ============================================================
Byte  Value
====  ============================================================
0     ``0xA5``
1-4   ``credit_limit``, 32 bits, little-endian
5     CRC-8 of bytes 1 to 4, polynomial ``0x07``, initial value 0, not
      reflected and with no final XOR
====  ============================================================

``credit_limit`` is cumulative. On a storage port it counts credits of 256
bytes, and a sender may start a data frame when ``credit_limit - credit_count``,
taken modulo 2**32, is at least the frame's credits and below 2**31. On the
output link it counts payload bytes, and the card may start a data frame when
``credit_limit - byte_count``, taken the same way, is at least the frame's
length. A sender's limit is 0 at power-on, so a storage sender starts with a
sync frame. A message
with a bad CRC-8 or a wrong first byte is ignored. Because every message
carries the whole count, a lost or repeated message is corrected by the next.

On the host's credit pair the characters of a message must follow each other
with at most 10 idle bits (640 ns) between the stop bit of one and the start
bit of the next. When the line stays idle for 12 bits (768 ns) or more inside a
message, the card discards the part it has received and takes the next
character as a possible first byte. A gap between 10 and 12 bits can go either
way. A host that abandons a message part-way, for example when its sender is
reset, must keep the line high for at least 12 bits before it starts the next
message. Otherwise the card reads the two as one message, and only the CRC-8
stands in the way of a wrong limit. Inside a message a byte of ``0xA5`` is
data and never restarts the message, because a limit or a CRC-8 can take that
value.

The card's own streams leave no idle bit inside a message, and neither does a
host UART that has the whole message in its transmit FIFO. The 10 bits leave
room for a second stop bit or a short refill delay. We keep the time-out short
because the pause it asks for after a cut message then costs little against the
10 us within which the host sends its next message.

The card sends credit messages back to back with two idle bits between them, so
a new limit reaches the sender within two messages (7.81 us). A reset of the
transmit side can cut a message, and after it the card keeps every storage
credit line high for at least 12 bits before the next message starts. A
storage sender must therefore drop the part of a message it has received when
its line stays idle for 12 bits or more, as the card does on the host's pair,
and take the next character as a possible first byte. Otherwise it reads the
cut part and the next message as one, loses the next message to the CRC-8
and waits for the one after. The card's window
on each storage port is 16 credits (the 4 KB receive FIFO). After a core reset
the card sends no message on a storage port until it has seen a good frame
header there, so the sender keeps the limit it had. After a reset of the port
alone the card goes on sending its last limit, which is still safe, and
corrects it from the next good header.

The host is expected to send a message at least every 10 us. After a reset of
the transmit side the card starts no data frame until a message has arrived.

Output link frames
------------------

A frame on the output link is::

   /S/  H  P0 ... Pn-1  CRC  /T/

==========  ======  ==========================================================
Word        Bytes   Field
==========  ======  ==========================================================
H           0-1     ``length``, payload bytes, 0 to 8200
H           2       ``type``: 1 data, 2 sync
H           3       ``frame_number``, counts data frames modulo 256
H           4-7     ``byte_count``, payload bytes sent before this frame
CRC         0-3     CRC-32 as on the storage ports, over H and the payload words
CRC         4-7     0
==========  ======  ==========================================================

The payload is ``ceil(length/8)`` words, padded with zero bytes.
``frame_number`` and ``byte_count`` start at 0 after a data-path reset. A sync
frame has length 0, carries the ``frame_number`` and ``byte_count`` of the next
data frame, and is sent when the card has had no credit for 10 us, and again
every 10 us while it has none. A frame that
is sent again after a transmit reset is the same frame, bit for bit.

The payload of a data frame is a sequence of entries packed byte by byte with
no gaps. An entry is an 8-byte tag and then ``tag.length`` bytes. A frame ends
on an entry boundary and holds at least one entry. The card closes a frame when
the next entry would take it past 8200 bytes, when it holds 4096 bytes or
more, or when no entry has come for 2 us. At an idle card with output credit,
the output frame that carries a record's entry ends at most 125.4 us after the
/T/ of the storage frame that holds the record's newline (*Design
specification*, section "Record latency").

Record tag
^^^^^^^^^^

======  ==============================================================
Bits    Field
======  ==============================================================
31:0    ``sequence``, the storage port's record number
45:32   ``length``, bytes that follow the tag, 0 to 8192
47:46   ``port``
51:48   ``query_id``, the query the verdict was made under
52      ``host_evaluate``, the card could not decide the record
53      ``oversize``, a fragment of a record longer than 8192 bytes
54      ``last``, the last fragment of an oversize record
55      ``loss``, a loss notice
56      ``malformed``, set together with ``host_evaluate``
63:57   reserved, 0
======  ==============================================================

An accepted record has all flags clear. Its bytes are the record as received,
without the newline.

A record that is longer than 8192 bytes is sent in fragments of 4096 bytes, the
last one shorter, each with ``oversize`` set and the last one with ``last``.
The card learns that the record has ended only at its newline, so a record
whose length is a multiple of 4096 ends with an empty last fragment. The card
does not evaluate it, even when it is blank or malformed. Its ``query_id`` is
that of the last query switch of its port before the record. An empty last
fragment that is followed by a loss notice for the record means the record was
cut.

A loss notice has ``loss`` set, ``sequence`` equal to the first lost record,
``query_id`` 0 and ``length`` 4. Its four bytes are the last lost sequence number. Every
record from the first to the last, inclusive, is lost, and this includes a
record whose head was delivered as oversize fragments before the loss. Such a
record then ends with a fragment that has ``last`` set and ``length`` 0, ahead
of the notice.

Losses
^^^^^^

A gap is a discarded frame, a header whose ``byte_count`` is not the one
expected, or the port going down (the first good header after a port reset is
always a gap). At a gap the card closes the record in flight, if any, with a
notice that names that record alone. It then drops bytes until the next good
header. If that header's ``record_count`` is ``R`` and the next
record the card expected to start was ``N``, records ``N`` to ``R - 1`` started
in the gap and a second notice names them, if ``R > N``. Bytes before
``first_offset`` in that frame belong to record ``R - 1`` and are dropped.

A sync frame ends a gap only when no earlier frame waits in the receive FIFO,
so when only sync frames lie between two gaps, one notice can name the records
of both.

Bytes of a frame that holds no record start are dropped too, and the card
goes on dropping until a record starts.

A data-path reset leaves the card with no expected record number, so the first
good header after it sets the numbering with no notice. The run of records
that the reset loses without a notice (see Resets and port-down) therefore
reaches up to that header. It includes the records of frames that the storage
side sends while the port trains after the reset, although the link monitor
also takes down a port that was up at the reset.

For example, records 100 to 104 are in flight and frame 8, which holds the end
of record 100, records 101 and 102 and the start of 103, fails its CRC. Frame 9
has ``record_count`` 104 and starts inside record 103. The card returns the
notice 100 to 100 and then the notice 101 to 103, and record 104 goes on as
usual. When the record in flight is closed is not fixed, but the order of the
entries is.

Ordering
^^^^^^^^

On each port, entries leave in the order of their sequence numbers, and a loss
notice takes the place of the records it names. Entries of different ports
interleave in an order that is free. The fragments of an oversize record can be
interleaved with entries of other ports, but never with entries of their own
port.

Record semantics
----------------

A record is the bytes between two newlines. The card returns a record when the
query's predicate is true for it, returns it with ``host_evaluate`` when the
card cannot decide, and drops it when the predicate is false. A record that is
empty or holds only spaces, tabs and carriage returns is dropped and counted,
but it still takes a sequence number.

Paths and values
^^^^^^^^^^^^^^^^

A path is a list of one to eight object keys from the record's top-level
object. Arrays are never entered. Keys are compared after the two-character
escapes (``\" \\ \/ \b \f \n \r \t``) are decoded. A path takes the first value
found at its place in the record, and a path that is not found has no value.

A key that holds a ``\u`` escape cannot be compared. Every path that is still
matching at the key's parent and passes through the key's level, and has no
value yet, takes the value *unknown*. The key's own value is then read as
if no path matched it.

Comparators
^^^^^^^^^^^

An engine has 18 comparator slots. Each slot tests one path and gives true,
false or unknown.

====  ==============  ========================================================
Op    Name            True when the path's value
====  ==============  ========================================================
0     ``off``         never (the slot gives false)
1     ``int_eq``      is an integer equal to ``low``
2     ``int_range``   is an integer with ``low <= value <= high``
3     ``str_eq``      is a string equal to the constant
4     ``str_prefix``  is a string that begins with the constant
5     ``is_true``     is ``true``
6     ``is_false``    is ``false``
7     ``is_null``     is ``null``
8     ``exists``      exists, of any type
====  ==============  ========================================================

Integers are signed 64-bit. String constants are 0 to 32 bytes. A slot gives
unknown in these cases, and false in every other case where it is not true:

- the path's value is unknown (the ``\u`` key rule above);
- an integer test meets a number with a fraction or exponent, or one outside the
  signed 64-bit range;
- ``str_eq`` meets a string with a ``\u`` escape anywhere;
- ``str_prefix`` meets a string with a ``\u`` escape that starts before decoded
  position ``const_length``.

A number is the JSON token ``-?[0-9]+(\.[0-9]+)?([eE][+-]?[0-9]+)?`` after the
colon. The card reads the token loosely: a leading ``+`` or leading zeros do
not make a record malformed.

Predicate
^^^^^^^^^

An ``off`` slot gives false whatever the value. ``exists`` gives unknown on an
unknown value.

The predicate is an OR of up to 16 products. Each product has a ``care`` mask
and an ``invert`` mask over the 18 comparator slots. A literal is a slot's outcome,
inverted when its ``invert`` bit is set (unknown stays unknown). A product is
false if any of its literals is false, otherwise unknown if any is unknown,
otherwise true. A product whose ``care`` mask is 0 is false. The predicate is
true if any product is true, otherwise unknown if any product is unknown,
otherwise false.

Malformed records
^^^^^^^^^^^^^^^^^

The card does not validate JSON. A record is malformed when its first
non-blank byte is not ``{``, when the bracket count (``{`` and ``[`` add one,
``}`` and ``]`` take one, outside strings) falls below zero or is not zero at
the end of the record, when a string is still open at the end of the record, or
when a non-blank byte follows the top-level object. The kind of a bracket is not
checked. A malformed record is returned with ``host_evaluate`` and
``malformed``. Other invalid JSON gives a verdict that this document does not
fix.

Query tables
------------

The host writes a query into the shadow tables and then writes ``COMMIT``. Each
port switches at its next record boundary, at once if it is idle or down, so
every record is evaluated wholly under one query. Until all eight engines have
switched, ``STATUS.commit_pending`` is set and writes to the shadow tables are
refused and counted in ``TABLE_REFUSED``. A commit while one is pending is
refused the same way.

The query compiler turns a query into the table image below. Keys are stored
once per (level, key) pair, in a dictionary of 128 entries reached through a
minimal perfect hash. For a key at level ``l`` (1 to 8) with decoded bytes
``c[0..n-1]``::

   h = seed XOR (l << 24)
   for each byte c:  h = (h + (h << 5) + c) mod 2**32
   f = h XOR (h >> 16)
   bucket = f[5:0]
   index  = f[14:8] XOR displacement[bucket]

A key longer than 32 bytes has no entry. The entry at ``index`` is compared with
the key's level, length and bytes, so no hash collision can make a match. The
shadow bank keeps whatever was written into it, so a query image sets word 0 of
every one of the 128 entries, and an entry that the query does not use has
``valid`` clear. For the same reason it sets word 0 of all 18 comparator slots,
``off`` for a slot that the query does not use, and both masks of all 16
products.

Slot 16 or 17 is used only when the ``care`` mask of at least one product of
the same bank names it. Otherwise the slot is ``off`` whatever its word 0 holds,
and it costs no comparator cycle. An image written for the 16 slots of the
first release leaves slots 16 and 17 as the query before last wrote them, but
its products name neither, so the card evaluates it and spends the cycles of a
16-slot query on it. Slots 0 to 15 are used whenever their ``op`` is not
``off``.

Switch timing
^^^^^^^^^^^^^

On each port the records under the old query and those under the new one meet
at a single record boundary. The port places it after the record that it is
writing into an engine when the commit reaches it, or at once when it is
between records. How far the port has got depends on how much of the stream
still waits in its receive FIFO, so the interface fixes the boundary only
within the window below. Times are counted from ``T``, the rising edge of
``spi_sck`` that completes the ``COMMIT`` word.

- A record takes the new query when its first byte is in a data frame whose
  /T/ reaches the port later than ``T`` + 1 us.
- A record keeps the old query when the card had read its first 64 bytes, or
  all of it with its newline if it is shorter, out of the receive FIFO before
  ``T``. This is the record in flight that the switch waits for.
- A record between the two may carry either query, and the boundary is the
  same for every record of the port, since query IDs never go back.

The credit stream shows how far the card had read. The receive FIFO holds
exactly the window of 16 credits, and the card never sends a limit that it
cannot hold, so a credit message with limit ``L`` whose start bit begins at
time ``t`` leaves at most ``256 * (16 - (L - U))`` bytes unread of the frames
that the sender had started before ``t`` and the card keeps. ``U`` is the
sender's ``credit_count`` after those frames. Once a message returns every
credit (``L = U + 16``) and the sender has sent nothing since, the card had
read every byte, and the boundary is exact.

For example, a port pauses after a frame that ends 128 bytes into record 43,
and a credit message during the pause returns every credit. A commit later in
the pause leaves record 43 and every earlier record under the old query, and
record 44 takes the new one. Had the frame ended 20 bytes into record 43, that
record could carry either query. Every record in a frame that the storage
side starts more than 1 us after the commit takes the new query.

Register map
------------

Registers are 32 bits wide and addressed by word. Reserved bits read 0.

Control and status
^^^^^^^^^^^^^^^^^^

=======  ===================  ====  =============================================
Address  Name                 Type  Contents
=======  ===================  ====  =============================================
0x0000   ``ID``               RO    ``0x4A53_4346``
0x0001   ``VERSION``          RO    release number, ``0x0002_0000``
0x0002   ``RESET``            RW    bit 0 core, bits 4:1 ports 0 to 3, bit 5
                                    transmit; a bit held at 1 holds its domain
                                    in reset
0x0003   ``STATUS``           RO    bits 3:0 port aligned, bit 4 output credit
                                    seen, bit 8 ``commit_pending``, bits 15:12
                                    query ID of the last commit, bits 23:16
                                    engines switched, one bit an engine, set
                                    while it runs the committed tables, so all
                                    eight are set when no switch is pending
0x0004   ``COMMIT``           WO    bits 3:0 query ID of the shadow tables;
                                    any write commits
0x0005   ``TABLE_REFUSED``    RO    count of refused table writes and commits
0x0006   ``SNAPSHOT``         WO    any write copies every counter at once
0x0007   ``SLOTS``            RO    comparator slots per engine (18)
=======  ===================  ====  =============================================

Counters
^^^^^^^^

Counters are 32 bits and wrap. They count all the time, and reads return the
values copied by the last write to ``SNAPSHOT``, so one snapshot is consistent
across all counters. Port ``p`` has its block at ``0x0100 + 16*p``.

======  =====================  ==============================================
Offset  Name                   Counts
======  =====================  ==============================================
0       ``records``            records written to an engine, whole or in
                               part. A record cut at a gap before its fourth
                               byte is not counted.
1       ``accepted``           records returned with no flag
2       ``host_evaluate``      records returned with ``host_evaluate``
3       ``rejected``           records dropped, blank ones included
4       ``oversize``           oversize records
5       ``lost``               records named in loss notices
6       ``frames``             good data frames
7       ``frame_errors``       discarded frames, and good headers whose
                               ``byte_count`` is not the one expected. A port
                               going down counts in ``retrains``. A frame cut
                               by a clock stop counts here once, at the next
                               good header. A frame with a lane error counts
                               twice, as a discarded frame and at the next
                               good header.
8       ``retrains``           times the port went down
9       ``bytes``              payload bytes in good frames
10      ``stall_cycles``       core cycles the dispatcher waited for space
======  =====================  ==============================================

The output link has its block at ``0x0140``: offset 0 ``frames``, 1 ``bytes``,
2 ``credit_stall_cycles``, 3 ``resent_frames``. ``resent_frames`` counts the
data frames that the framer starts again after a transmit reset, also when the
first start had not reached the pins.

A port counts ``frames`` and ``bytes`` when a frame leaves its receive FIFO,
and ``lost`` when the port's entries reach a notice, in order. A snapshot
taken while frames arrive can therefore leave out the frames that wait in the
receive FIFO, up to its 16 credits, and ``lost`` can leave out notices that
wait behind the records in the port's two rings. ``frames`` and ``bytes`` of
one snapshot always count the same frames. Once a port has been idle long
enough for the card to send everything it holds, its counters are exact.

Lane training
^^^^^^^^^^^^^

Each storage lane has a read-only word with the result of its last training
(*Design specification*, "Lane training"), at ``0x0180 + 4*p + k`` for lane
``k`` of port ``p`` (pin ``rx_lane_p[4*p+k]``). Delays and widths are in
DELAYF steps, 25 ps each as assumed in the specification. A word reads 0
during a data-path reset and until the port's first training after it has
completed. It then holds
the last completed training, also while the port trains again, and changes
within 1 us of the end of each training. Like ``STATUS``, it is read live and
is not copied by ``SNAPSHOT``, whereas ``retrains`` returns the copy of the
last ``SNAPSHOT``.

=====  ==================  ====================================================
Bits   Name                Contents
=====  ==================  ====================================================
6:0    ``delay``           trained delay setting, 0 to 127
15:8   ``width``           settings that passed, from 1 to 128
16     ``low_end``         setting 0 passed, so the eye may reach below the
                           range
17     ``high_end``        setting 127 passed, so the eye may reach above the
                           range
31     ``trained``         a training has completed since the data-path reset
=====  ==================  ====================================================

Shadow tables
^^^^^^^^^^^^^

Tables are write-only, and reads of them return 0. Writes land in the shadow
bank of every engine.

============  ===============================================================
Address       Contents
============  ===============================================================
0x1000-103F   ``displacement[b]``, bits 6:0
0x1040        ``seed``
0x1080-108F   ``path_length[p]``, bits 3:0, 0 for an unused path
0x1200-131F   comparator slot ``s`` (0 to 17) at ``0x1200 + 16*s``, see
              below
0x1400-141F   product ``t`` at ``0x1400 + 2*t``: ``care`` then ``invert``,
              bit ``s`` for slot ``s``, bits 17:0
0x2000-27FF   dictionary entry ``i`` at ``0x2000 + 16*i``, see below
============  ===============================================================

A comparator slot takes 16 words: word 0 has ``op`` in bits 3:0, the path in
bits 7:4 and ``const_length`` in bits 13:8, words 1 and 2 are ``low`` (low word
first), words 3 and 4 are ``high``, and words 8 to 15 are the string constant,
four bytes a word, byte 0 in bits 7:0 of word 8 and byte 4 in bits 7:0 of
word 9. A dictionary entry takes 16 words: word 0 has
``valid`` in bit 15, ``level`` in bits 11:8 and ``length`` in bits 5:0, word 1
has the mask of paths that use the entry in bits 15:0, and words 8 to 15 are
the key bytes packed like a string constant.

SPI
---

SPI runs in mode 0 (data sampled on the rising edge of ``spi_sck``) at up to
5 MHz. Addresses and register words go most significant bit first, so bit 31
of a register is the first data bit. ``spi_cs_n`` must be high for at
least 400 ns between transfers. A transfer is a command byte, a 16-bit word
address and then data.

=========  ==============================================================
Command    Transfer
=========  ==============================================================
``0x02``   write: four bytes per register, the address rising by one for
           every further four bytes
``0x03``   read: one turnaround byte, then four bytes per register, the
           address rising by one for every further four bytes
=========  ==============================================================

A write takes effect when its fourth data byte is complete. A transfer that
ends inside a register has no effect on that register.
A transfer with any other command byte is ignored, and ``spi_miso`` stays low
until ``spi_cs_n`` rises.

Events that meet
----------------

Where two requests can meet on one register, counter, port or link, the card
gives the outcome below. Where the order is free, either outcome is correct and
a testbench must accept both.

Registers and SPI
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Counter read while it counts
     - The copy made by the last ``SNAPSHOT`` write is read, and it does not
       move while the counter runs on. Before the first ``SNAPSHOT`` after its
       domain's reset a counter reads 0.
   * - Counter read while its domain is in reset
     - 0. The port counters read 0 during a data-path reset, and the output
       link's during a transmit or data-path reset. ``retrains`` can always be
       read.
   * - ``SNAPSHOT`` during a data-path or transmit reset
     - ``retrains`` is copied at once. The other copies of the domain in reset
       are made when the reset ends, from the counts of the first 40 core
       cycles (port counters) or 4 transmit cycles (output link) after it.
       Further ``SNAPSHOT`` writes during the same reset add nothing.
   * - Two ``SNAPSHOT`` writes close together
     - Each one copies every counter, and the second copy replaces the first.
       Two writes are at least 11.6 us apart at 5 MHz, and a copy is complete
       within 1 us of its write.
   * - ``RESET``, ``SNAPSHOT`` or a write to a read-only word while a switch is
       pending
     - Taken as at any other time. Only shadow table writes and ``COMMIT`` are
       refused during a switch.
   * - Shadow table write or ``COMMIT`` during a data-path reset
     - Refused and counted in ``TABLE_REFUSED``.
   * - Write to a read-only or reserved word below 0x1000 or above 0x2FFF
     - Ignored, and not counted in ``TABLE_REFUSED``.
   * - Write to an unused word from 0x1000 to 0x2FFF
     - Handled as a table write. It is refused and counted whenever a table
       write would be, and otherwise changes nothing.
   * - Read of a write-only or reserved word
     - 0.
   * - The same table word written twice
     - The second value stays.
   * - ``COMMIT`` in the same transfer as table writes
     - A burst's address rises by one per word, so a burst that starts in the
       tables reaches ``COMMIT`` only by wrapping past 0xFFFF, and it writes
       ``RESET`` on the way. Words take effect one at a time in the order they
       complete, so the table writes of earlier transfers are all in the shadow
       bank before the ``COMMIT`` takes effect.
   * - Transfer cut short by ``spi_cs_n``
     - Every word completed before the cut has taken effect. A cut inside the
       command or address has no effect, and the next transfer starts again
       from its command byte.
   * - ``spi_sck`` stops within a transfer
     - The card waits with no time-out. The transfer goes on when the clock
       does, or ends when ``spi_cs_n`` rises.
   * - ``STATUS`` read as the last engine switches
     - ``commit_pending`` and the switched bits can disagree in one read for up
       to 0.3 us, in either order, and the order is free. A later read agrees.

Query switch
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - ``COMMIT`` while a record is in flight on a port
     - The record keeps the old query once the card has read 64 bytes of it,
       and may carry either query before that (see Switch timing).
   * - Shadow table write while a switch is pending
     - Refused, and ``TABLE_REFUSED`` counts it.
   * - ``COMMIT`` while a switch is pending
     - Refused, and ``TABLE_REFUSED`` counts it.
   * - Shadow write to slot 16 or 17, or to a product mask, while the running
       query uses 16 slots
     - Taken like any shadow table write. Only the shadow bank changes, and
       the running query's verdicts do not.
   * - Switch from an 18-slot query to one that uses 16 slots, and back
     - Every record is evaluated under the slots of the query in its tag.
       Slots 16 and 17 are ``off`` under a query whose products name neither,
       whether or not its image wrote them (see Query tables).
   * - Shadow slot write while an engine that has taken no record since the
       last switch still holds the old bank's slot words
     - That engine's next record is evaluated under the committed bank, so
       the write changes no verdict.
   * - ``COMMIT`` with the ID of the active query
     - A switch like any other. Records from before and after it carry the same
       ``query_id``, so the host can tell them apart only if it gives each
       commit a new ID.
   * - Data-path reset while a switch is pending
     - Every engine takes the committed query when the reset ends, and the
       switch is complete.
   * - ``COMMIT`` while a port is down or retraining, or a port that goes down
       while a switch is pending
     - The port's engines switch once every record ahead of the switch has its
       verdict, the record cut by the port-down included. The switch does not
       wait for the port to come back.
   * - ``COMMIT`` during an oversize record
     - The record keeps the ``query_id`` of the last switch before it, and its
       engine switches when the record ends. ``commit_pending`` stays set until
       then, however long the record is.
   * - ``COMMIT`` while the host withholds output credit
     - An engine switches only when its port has taken the verdicts of the
       records ahead of the switch, and a port takes them no faster than their
       entries leave. ``commit_pending`` can stay set until credit returns.
   * - Loss of lock in either PLL during a commit
     - The card starts again as at power-on. The commit and the running query
       are lost, ``STATUS`` shows query ID 0, and records are evaluated under
       tables that the host cannot name until it loads and commits a query
       again.

Resets and port-down
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - ``RESET`` of a port that is up
     - The port loses alignment, and 1 us later its link monitor takes it down
       as for a lost link. ``retrains`` counts one, and the record in flight is
       closed with a loss notice. The port trains again once its bit is
       cleared.
   * - ``RESET`` written while the link monitor takes the same port down
     - One port-down, counted once. The port stays in reset until its bit is
       cleared and then trains again.
   * - ``RESET`` of a port during a retrain, or a new loss before the port has
       aligned again
     - No second port-down. The port trains again once its bit is cleared and
       its link is back, and ``retrains`` counts the first loss only.
   * - ``RESET`` bit 0 while ports are up
     - Every port that is up loses alignment and is taken down by its link
       monitor 1 us later, and ``retrains`` counts it. The core answers the
       link monitors only when the reset ends, so each such port is reset once
       more for 0.32 us right after that, before it can align.
   * - ``RESET`` bit 0 while records are in the card
     - Each port loses one run of records without a notice. The run ends just
       before the first record that starts in the good frames that the port
       receives once it is aligned after the reset, where the port resumes.
       It begins at the first record whose entry had not left whole, which is the record in flight at the reset or
       an earlier one. The returned records from its start up to the record
       in flight hold at most 53,184 bytes, counted without newlines, and none
       when the card had sent everything before the reset. Over all four
       ports, the bytes beyond 36,800 a port add up to at most 16,384.
       ``frames``,
       ``bytes`` and ``lost`` start again from 0, and ``lost`` does not count
       the run.
   * - Clock stop while a port trains or waits for its first /A/
     - The port is held in reset while its link monitor sees the clock
       stopped, and it trains again from the start when the clock returns. No
       second port-down is counted, and no latch request is made.
   * - Port not aligned 100 us after the release of its reset
     - The link monitor resets the port again for 16 control cycles, and the
       port trains from the start. No port-down is counted, and no latch
       request is made. This also happens to a port whose storage side sends
       nothing.
   * - Read of ``LANE_TRAINING`` while the port trains
     - The word of the last completed training. The four lanes of a port
       change together, within 1 us after the port's training ends.
   * - Port reset while a frame arrives
     - The frame is lost, and its records are named in loss notices.
   * - Clock stop within 1 us after a frame's /T/
     - The frame may be lost with the retrain, and its records are then named
       in loss notices.
   * - Clock stop shorter than 1 us
     - The port may keep its alignment. If it loses it, ``retrains`` counts one
       and the port aligns again within 70.3 us of the start of the stop.
   * - A second port-down before the card has drained the first
     - Each port-down closes the record in flight at its own place in the
       stream, and the records are named as for two gaps.
   * - Transmit reset mid-frame
     - The whole frame is sent again.

Links and credits
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Losses on two ports at once
     - Each port gets its own notices, in its own order. Their order on the
       link is free.
   * - Entries of several ports ready at once
     - Their order on the link is free.
   * - Storage credit message that reaches the sender as it starts a frame
     - The sender may go by the last whole message or by the new one. The card
       never sends a limit that its receive FIFO cannot hold, so the frame fits
       either way.
   * - Data frame that needs more credits than the card has free
     - Discarded as a gap, like a frame with a bad CRC.
   * - Host credit message that ends as the card starts an output frame
     - A frame starts only when the last whole message covers its entire
       length. A message that ends in the 0.2 us before the frame's /S/ appears
       on the lanes applies to this frame or to the next one, and the order is
       free. A frame that has started is sent whole, whatever later messages
       say.
   * - Host credit message that covers a waiting frame just as a sync frame is
       due
     - The data frame is sent, and the sync frame is dropped.
   * - Transmit reset while a host credit message is being received
     - The part already received is dropped, and the first whole message after
       the reset sets the limit.
   * - Transmit reset while the card sends a storage credit message
     - The message is cut, and the line stays high until the reset ends. The
       first message after the reset carries the whole limit again.
