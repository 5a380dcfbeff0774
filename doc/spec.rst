Design specification
====================

The card filters newline-delimited JSON records from four storage ports and
returns the accepted ones to the host on one output link. Each storage port
feeds a receive port, which checks the frames, buffers them in a receive FIFO
and cuts the byte stream into records. Every record is written whole into the
record ring of one of two filter engines. An engine walks the record at two
bytes per core cycle, follows only the key paths of the loaded query, and gives
a verdict. The port's verdict collector takes the verdicts in arrival order and
hands each accepted record to the result merger, which packs it behind an
8-byte tag into output frames. Everything runs in an LFE5U-85F-8 in the
CABGA381 package.

What is seen at the pins and registers is fixed in *Scan-offload card
interface*, and the signals between blocks in *Block interfaces*. This document
explains why the design is built the way it is, and derives the sizes and
margins that verification checks against. A figure taken from the RTL names the
module it was read from. A figure marked as an estimate was not counted
exactly. A figure measured in simulation names the make target or run that
gave it.

How a record travels
--------------------

Take one record, ``{"status":"shipped","qty":3}``, arriving on port 2. The
storage side sends it inside a frame, four bytes per slot, one byte on each of
the four lanes. The receive port captures the lanes, finds the symbol
boundaries on commas, lines up the lanes on the alignment character and decodes
8b/10b. The framer checks the frame's CRC-32 and commits the frame to the
receive FIFO only once it has passed, so a bad frame never reaches the core.

In the core, the port's dispatcher reads the FIFO four bytes per cycle. It finds
the newline that ends the record, numbers the record from the frame header's
``record_count``, and writes it into the ring of whichever engine has room. The
engine number goes into the port's order FIFO. While the record is written, the
structural indexer stores a 14-bit summary of every 16-byte block (net bracket
count, lowest running count and string state).

Once the record is complete, the engine's parser tokenizes it two bytes per
cycle. It hashes ``status`` as the key streams past, reads the one candidate
entry of the key dictionary and compares the stored bytes, so a hash collision
can never make a match. The value ``"shipped"`` goes to the value unit, which
decodes it and walks the comparator slots bound to that path. When the parser
meets an object or array that no query path can reach, it counts brackets past
it. At each block boundary inside such a skip it looks at the summary of the
block it enters, which it has read ahead. If the matching close lies in that
block it counts on. Otherwise it hands over to the skip controller, which walks
the later block summaries one per cycle and lands the parser in the block that
holds the close, with that block's string state. At the record end the
predicate gives true, false or unknown.

The verdict collector pops the order FIFO, waits for that engine's verdict and
passes one job per record to the merger, so a port's records leave in order
whatever their lengths. The merger copies an accepted record out of the ring
eight bytes per cycle behind its tag, and the transmit side stripes the output
frames over eight lanes. A rejected record only frees its ring space.

Rates
-----

Every lane of both links runs at 500 Mb/s with 8b/10b coding, so a lane moves
50 MB/s and a slot takes 20 ns. A storage port carries 200 MB/s of symbols and
the output link 400 MB/s. We size every per-port stage for the full 200 MB/s,
although framing leaves at most 188.2 MB/s of payload (see Link framing), so the
card's own paths never limit a port. The merger and the output link serve all
four ports and are sized for the half-input point of 376.5 MB/s.

==========================  =====  ===============================  ==============  =======  ======
Stage                       Clock  Work per cycle                   Capacity        Needed   Margin
==========================  =====  ===============================  ==============  =======  ======
Lanes of one port           none   4 lanes at 500 Mb/s              200 MB/s        200      1.0
Capture and gearbox         rx     4 bits per lane                  200 MB/s        200      1.0
Alignment, decode, framer   rx     one slot                         500 MB/s        200      2.5
Receive FIFO write          rx     4 bytes                          500 MB/s        200      2.5
Dispatcher                  core   4 bytes                          360 MB/s        200      1.8
Tokenizers of two engines   core   2 bytes, one of them active      360 MB/s        200      1.8
Key lookup                  core   one key store read a short key   see below
Skip                        core   one 16-byte summary per engine   2880 MB/s       none     see below
Comparator lanes            core   one 128-bit constant read        36 reads        in C
                                                                    per record
Verdict collector           core   one verdict                      90 M records/s  1.55 M   58
Copy-out                    core   8 bytes in cycles the parser     540 MB/s        94       5.7
                                   leaves free                      per engine
Merger                      core   8 bytes                          720 MB/s        376.5    1.9
Output link                 tx     8 lanes at 500 Mb/s              395.4 MB/s      376.5    1.05
==========================  =====  ===============================  ==============  =======  ======

The capture stage of ports 0 and 1 delivers four bits per lane per 125 MHz
cycle from IDDRX2F. Ports 2 and 3 take two bits per 250 MHz cycle from IDDRX1F
and pass them through a 16-entry LUT RAM onto their 125 MHz clock
(``rx_cap_fifo``). That clock is divided from the same forwarded clock, so both
sides run at exactly the same rate. A 10-bit symbol takes 2.5 cycles of four
bits, so the logic after the gearbox sees one slot every 2.5 cycles and could
take one per cycle.

The dispatcher reads one 32-bit FIFO word per cycle. A record's last beat may
be short and the next record starts in a fresh beat, so a record of ``L`` bytes
and its newline cost at most ``ceil((L + 1)/4) + 1`` cycles. A 128-byte record
takes 34 cycles, and the next one arrives 58 core cycles later at 200 MB/s.

The parser counts a skip through the block in which it starts, because a
summary describes a block from its start. While it tokenizes a block it reads
the summary of the next one, at the block's second byte pair, so the summary
has arrived before the next block's first pair can be taken. When that first
pair is taken inside a skip, the parser adds the block's lowest running count
to its own count. The sum is formed beside the tokenizer and only sets a
register, so the tokenizer's loop is no longer than before. If the sum reaches
zero, the close lies in that block and the tokenizer simply counts on, so a
skip that closes in the next block costs its bytes at two a cycle and no more.
Otherwise the pair just taken is dropped, and the skip controller starts at the
block after, with the count raised by the next block's net count. It reads one
summary per cycle with a two-cycle latency, and the parser restarts its ring
reads in the landing block (``parser``, ``skip_controller``). From the boundary
to the first byte pair of the landing block takes about ``n + 10`` cycles when
``n`` whole blocks are passed, against ``8n`` for tokenizing them, so the walk
gains from two whole blocks on.

Take ``"x":{"a":1}`` with its brace three bytes before a block boundary. The
brace and ``"a`` are counted in the first block. At the boundary the count is 1
and the next block's lowest running count is −1, so the tokenizer counts on
through ``":1}`` and leaves the skip after 3 cycles in it. The objects record of
``make parser-rate-table``, four such objects in 128 bytes, takes 78 cycles on
commit 3dc8648, against 82 for the same record with 7-byte strings in place of
the objects. The same run on the RTL of commit 3276689, where every such object
went to the skip controller, gave 13 cycles in the skip for each object and
about 10 more waiting for its key's result (see Tokenizer and key lookup), and
the record took 158 cycles.

The comparator bank copies each value into a numeric lane and a string lane,
each with its own registered copy, so the fan-out to the slots starts from two
registers. It then reads one constant per cycle for the slots bound to the value
(``compare_bank``), and the per-record cost of that walk is counted in ``C``
below. The verdict collector (``rx_collect``) takes a verdict in any cycle in
which no job waits for the merger. At one record per cycle it has 58 times the
1.55 million records per second that 128-byte records bring at 200 MB/s.

Copy-out shares the ring's read port with the parser, which reads one 8-byte
word every four cycles while it tokenizes. Copy-out therefore gets at least
three cycles in four, 6 bytes per cycle. At the half-input point a port sends
about 94 MB/s of entries.

Tokenizer and key lookup
^^^^^^^^^^^^^^^^^^^^^^^^

The tokenizer takes two bytes per cycle, but only one of them may move the
grammar state (``parser_advance``). A byte is passive when the state ignores it:
string bytes inside a key or value, token bytes inside a token, blanks, and
every byte but a bracket inside a skip. A pair of two active bytes takes two
cycles, except for six pairs of minified JSON that are found when the pair is
loaded and taken whole: a key's closing quote and its colon, a colon and the
quote or first byte of its value, a one-byte token and its comma, a comma and
the next key's quote, and a string's closing quote and its comma. In
``{"a":0,"b":1}`` every byte pair but the opening ``{"`` takes one cycle.

Every key on a level where some path is still live is looked up. The key unit
(``parser_key``) hashes the key as it streams. At the closing quote it forms
the dictionary index, reads the entry from the key store and compares level,
length and every byte. The entry's first word holds its fields, its path mask
and key bytes 0 to 15, so a key of up to 16 bytes takes one read. A longer key
reads the second word first and then the first. The two engines of a pair
share one read port of the key store, taking turns when both ask
(``key_store``). The store's output register has a copy for each parser, so
that each copy can be placed next to its compare.

A key reaches the staged slot ahead of the compare four cycles after its
closing quote, and two key ends lie at least three cycles apart. A key may
therefore end while one earlier key is still on its way to the slot, as long as
the compare is idle or has had its last read granted, because that earlier key
is then taken from the slot before the new one arrives. The tokenizer holds a
key end while two keys are on their way, or while the compare still waits for
the read port, which can take any number of cycles when the host writes tables
during a scan. Up to two keys can thus be on their way while a third is read.
A simulation check in ``parser_key`` reports a key that reaches an occupied
slot. A scalar value waits for its key's result in the event queue, so the
tokenizer stops at a value only when it is an object, which it must either
enter or skip. It does not stop when no path of the query is longer
than the current depth, because no key there can lead into an object. The
object is then skipped at once, and its start and end entries wait for the
key's result in the event queue like a scalar's. Under a query of top-level
paths only, such as the worst query of the rate runs, no object waits for its
key. Where some path goes deeper, the object is passed over while its key is
looked up (see Objects passed over).

Dense structure is the slow case for both rules. ``make engine-profile`` sends
400 records through ``engine_pair`` in its unit testbench, to the two engines
in turn and with no stalls, under 18 string slots on ``sku``. A monitor sorts
every cycle of each parser from its 40th to its 190th record. The pairs record
is the 127-byte record of *Design review*, D2, ``{"a":0,"b":1,...,"u":0}`` with
21 pairs. The letters records are 128 bytes of one-letter pairs ending in
``"sku"``, 19.6 keys a record, like those of the card's rate run of one-letter
keys. The table gives engine 0 before the fix (3276689) and with it (4495ed5).
Engine 1 is within 0.8 cycles of it.

===================================  =========  =========  =========  =========
Cycles a record                      Pairs      Pairs      Letters    Letters
                                     3276689    4495ed5    3276689    4495ed5
===================================  =========  =========  =========  =========
Byte pairs taken whole               43.0       53.0       44.3       53.2
Pairs split, first byte alone        21.0       11.0       19.7       10.8
Pairs split, second byte             21.0       11.0       19.7       10.8
Key end held for the key unit        40.0       7.0        36.1       0.9
Key end held, result queue full      0          0          0          0.5
Event queue full                     0          0          0          0.4
Fetch after the record take          5.0        5.0        5.0        5.0
Record end                           4.0        4.0        2.0        2.0
Idle                                 1.0        1.0        1.0        1.0
**Total**                            **135.0**  **92.0**   **127.8**  **84.6**
Key store reads                      42.0       21.0       39.2       19.6
Reads refused for the other engine   4.0        8.0        9.7        1.6
Port rate, two engines               170.7      250.4      181.5      274.5
===================================  =========  =========  =========  =========

Before the fix every split pair was a key's last letter taken alone while its
closing quote was held. The one-active-byte rule cost these records nothing,
and the key holds cost 61 cycles of the pairs record, about 2.9 a key, because
a key could end only once the key before it had left the staged slot, six
cycles after its own end. With the fix 18 cycles of the pairs record are
still key holds, 11 of them as split pairs. They come where a key ends while
the compare waits for its read, which is about every other key when both
engines read every 4.4 cycles. Without any hold the record would take about
74 cycles. The port rate is ``2 (L + 1)`` bytes per record time at 90 MHz, with
the newline counted.

The short records of ``make parser-rate-table`` (see Per-record overhead), 20
or 21 pairs such as ``"k":1`` in 121 to 127 bytes, with a second parser taking
every record at the same time, take 82.3 cycles a record and carry 271.0 MB/s
a port on 4495ed5, against 129.8 cycles and 171.7 MB/s before.

Objects passed over
^^^^^^^^^^^^^^^^^^^

A key's result comes back 9 cycles after its closing quote. Under a query whose
paths go deeper than the current level, an object can be entered or skipped
only once that result is known, and until release 2.0 the tokenizer stopped at
the brace for those cycles. A record of unmatched 7-byte objects under such a
query, ``{"a":{"k":1},"b":{"k":1},...}``, took 15 cycles for each 12-byte
member, 8 of them at the brace.

The tokenizer now takes the brace at once and counts brackets through the
object as in any skip, while the lookup goes on. The object's start and end
entries go into the event queue as for any skipped object, so the queue does
not depend on the outcome. Past the close the tokenizer carries on through the
separator and the next key, whose lookup starts as usual. It stops at the first
active byte after that key's closing quote (its colon or the first byte of its
value) and at the record end, until the result of the object's key is known.
Nothing that leaves the tokenizer in that time depends on the outcome: no
event queue entry is pushed, no live mask is written and at most one lookup is
started.

The object's own result is found by counting. When the brace is taken, the
parser keeps the number of lookups still outstanding, and the result that
brings it to zero is the key's own, because results come back in key order.
The next key's result can only come later.

* If the result leads no path into the object, the tokenizer goes on. The
  object has been skipped, and the next key's lookup has already started.
* If some path continues into the object, the tokenizer goes back to the byte
  after the brace. It takes the state that entering gives (``S_OPEN``, one level
  deeper, outside a string, since a brace is never inside one) and writes the
  live mask of the new level from the key's result. The state, depth and skip
  count reached past the brace are overwritten, a skip handed to the skip
  controller is cancelled, and the result of a lookup that started past the
  close is dropped before it reaches the event queue or the lookup count. From
  there the object is tokenized as if the tokenizer had waited at the brace.

The return is decided in the cycle the result arrives, or two cycles after the
brace when the result came sooner. The word buffer holds eight words but is
filled only four ahead, so the last four words taken from it are still there.
When the brace's word is one of them and no restart has emptied the buffer
since, the buffer's read position is set back and the byte after the brace is
taken in the third cycle after the result arrives, one cycle later than after
the old wait. Otherwise the words are read from the ring again, as after a skip
landing, which costs three cycles more. A restore inside a 16-byte block has
not read the next block's summary ahead, so the first byte pair of the next
block is counted through without its boundary test, as the first pair of a
landing block is.

A brace that is the record's last byte is never returned to, because the record
then ends unclosed either way and entering or skipping it leaves the same
entries. The event queue receives exactly the entries of the old order in every
case, and only the lookups of keys that the tokenizer keeps reach it. A
simulation check reports a brace taken while another object is passed over.

``make engine-profile`` measures the effect on 127-byte records under a query of
six paths three to eight levels deep (``o.i.s`` with the 18 slots, ``o.i.t.u``
and four longer ones). The nested records hold unmatched objects of 7 to 20
bytes at levels 1 to 3 beside ``o`` and ``o.i``, and the leaf records hold them at
level 3 beside ``o.i.t``, whose ``u`` ends a path one level further down. The
size records hold unmatched objects of one size at level 1 ahead of
``"o":{"i":{"s":...}}``, and the spacing of their key ends is the cost of one
member. The chain records hold only the eight-level path and a padding string,
so seven objects are entered and none is skipped. Engine 0 on the RTL of
7c01b83 and of 60f993a:

=====================  ===============  ===============  ================  ================
Records                Cycles a record  Cycles a record  Port rate         Port rate
                       before           after            before            after
=====================  ===============  ===============  ================  ================
nested                 147.3            104.4            156.4 MB/s        220.8 MB/s
leaf                   152.8            115.0            150.8 MB/s        200.4 MB/s
size7                  163.7            110.8            140.8 MB/s        208.0 MB/s
size12                 151.6            103.8            152.0 MB/s        222.0 MB/s
size20                 135.3            103.9            170.2 MB/s        221.7 MB/s
chain                  143.0            150.0            161.1 MB/s        153.6 MB/s
pairs, letters         92.0, 84.6       92.0, 84.6       250.4, 274.5      250.4, 274.5
=====================  ===============  ===============  ================  ================

An unmatched member costs 8.0 cycles with a 7-byte object, 10.0 with a 12-byte
one and 14.8 with a 20-byte one, against 15.0, 18.5 and 23.3 before, which is
1.5 to 1.7 bytes a cycle. A small object now costs about the time of its key's
lookup, and a larger one its bytes at two a cycle. Every entered object still
waits for its key, and one cycle more than before, so records whose objects
are mostly entered gain little or lose, as the chain records show.

Objects entered before their key's result
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

This design replaced the pass-over above in the RTL of 5fd0958. Figures
that name no run are the estimates it was planned with, and the measured
ones follow them under Cycles and Cells.

The pass-over helps unmatched objects but not entered ones. ``make
engine-profile`` on e601947 (RTL of 821f3d1) still takes 150.0 cycles for
each chain record on both engines, a miss. Its trace of one record
(``+trace=60``) shows every level going the same way. The brace of ``o`` is
taken in cycle 11 of the record, the object is counted through as a skip
for 7 cycles, the result arrives in cycle 18, ten cycles after the key's
closing quote, and two restore cycles follow. The byte after the brace is
taken again in cycle 21 instead of cycle 12.

==========  =====================  ===================  ============
Level       Brace taken (cycle)    Byte after it taken  Cycles lost
==========  =====================  ===================  ============
``o``       11                     21                   9
``p``       23                     34                   10
``q``       37                     47                   9
``r``       49                     60                   10
``w``       63                     73                   9
``x``       75                     86                   10
``y``       89                     99                   9
**Total**                                               **66**
==========  =====================  ===================  ============

The other 84 cycles are 5 of fetch, 1 idle, 2 of record end and 76 of
tokenizing, which is what the record costs when no object waits. The same
profile gives 103.8 to 115.0 cycles for the nested, leaf and size records
and 92.0 and 84.2 for pairs and letters, as in release 2.1.

Entering at once
""""""""""""""""

When the tokenizer takes a brace whose key is still looked up, and some
path is longer than the depth, it enters the object as if the key had
matched. It goes to ``S_OPEN`` one level deeper and carries on. Keys inside
are looked up and their values go into the event queue as usual. Nothing
is reread, so the pass-over's return to the brace, its word buffer pin and
its dropped results all go away.

Some path is longer than the depth exactly when the deepest path length of
the record's bank is, so the decision compares ``depth`` with one 4-bit
register, ``record_deepest``, which the parser takes with the record.
``parser_tables`` keeps the deepest length of each bank from a LUT-RAM copy
of both banks' lengths, read by a free-running sweep that passes each bank
every 32 cycles. A bank's value settles at most 48 cycles after a length
write to it. Writes go only to the shadow bank, and only a later ``COMMIT``
word makes it a record's bank. SPI words complete at least 32 SCK periods
apart, and the oversampled SCK takes at least two ``clk_ctrl`` cycles a
period, so the commit reaches the core at least 1.28 µs (115 core cycles)
after the last table write. A simulation check reports a record taken under
a bank whose value has not settled.

This works because the live mask is now applied when a result comes back
instead of at the key end. The key unit returns the entry's raw outcome
(hit, unknown, the entry's path mask with the paths that end here and with
the paths that go on, and the key's level). A result stage in the parser
reads ``live`` of the level above, ANDs it in and registers ``complete``,
``continue`` and ``goes``. Every result of a key at level ``d`` writes
``live[d]`` with its ``continue`` mask, zero included, whether or not the
value is an object. Results come back in key order, so the last result of
level ``d`` before any key inside an object is always the result of that
object's own key. A result whose level is one below the result just staged
takes the mask from the stage register, because that write has not landed
yet. The key unit loses ``in_live``, ``staged_live`` and ``compare_live``.

A key at level 1 takes no mask at all. Its entry's ends and continues are
already limited to the paths of the query, so ``live[0]`` is never read
and no result has to wait for a record's first brace. A key with a ``\u``
escape or over 32 bytes gets, as its raw ``complete``, every path at least
as long as its level, which the mask then limits to the live ones, as the
old ``staged_live`` did.

Take ``{"o":{"p":{"q":...}}}`` under ``o.p.q.r.w.x.y.z``. The key ``p``
ends about four cycles after ``o`` and reaches the result stage about four
cycles after it. By then ``live[1]`` holds the result of ``o``, so ``p`` is
judged against the paths that go through ``o``, exactly as if the
tokenizer had waited at the brace.

Pending objects
"""""""""""""""

The parser keeps, for each of the eight levels, a pending flag and the
two-bit sequence number of the key whose result decides the object opened
from that level. Every key end takes the next sequence number, and every
result leaving the result stage advances a result counter. Both counters
run freely and are cleared only by reset, never at a record take, because
the last lookup of a record can still be in the compare when the next
record is taken. Every key end gets exactly one result, so the two stay
paired. At most four lookups are outstanding (three in the key unit and
one in the result stage), and two bits tell four apart. A simulation check
reports a fifth.

=================  ====  ===================================================
Register           Bits  Meaning
=================  ====  ===================================================
``pending``        8     object opened from level ``d`` still waits for its key
``pending_seq``    16    sequence number of that key, two bits a level
``key_seq``        2     sequence number of the next key end
``result_seq``     2     sequence number of the result in the stage
``convert``        1     registered decision to turn a pending object into a skip
``convert_level``  3     its level
``error_hold``     1     grammar error inside a pending object, tokenizer stopped
=================  ====  ===================================================

A pending flag is set when its brace is taken and cleared when its result
arrives, or when the object closes first. A close clears the flag a cycle
late, from the depth register, so the flags stay out of the tokenizer's
own paths. A result in that cycle can only arm a conversion that then
finds the flag clear, which costs one stopped cycle. A result that arrives in the
cycle its brace is taken is matched against the brace directly. The
pending objects always enclose the tokenizer and nest, so the result that
arrives is always for the outermost one, and a result for a closed object
needs no action because its inner values are dropped by their own masks.

A matching result only clears the flag. The object's keys were judged
against its mask and the tokenizer is already where it would have been.

A result with ``goes`` clear on a pending level arms ``convert``. From the
next cycle the tokenizer takes no bytes until the conversion is done. The
conversion waits for phase ``R_RUN`` with no ``restart`` and no
``hand_off``, and for the event queue's full flag to be clear (see Queue
margins). While the skip controller walks the block summaries, the
live count is in the controller and ``skip_count`` is stale, and in the
cycle of ``hand_off`` the controller's start count has already been
registered. After the landing, ``depth + skip_count`` is the true open
count again. If the flag of that level is still set, the tokenizer turns
the object into a skip from where it stands:

* The open bracket count is ``depth + skip_count`` in ``S_SKIP`` (a
  grammar error sets the depth to zero and the count to the brackets still
  open, so the sum holds there too) and ``depth`` in any other state. The
  skip count becomes that count less ``d``, the depth becomes ``d``, the
  state ``S_SKIP`` and the lost flag is cleared. When the count equals
  ``d``, which only a grammar error on the object's own close leaves, the
  state becomes ``S_AFTER`` at depth ``d`` instead, as after the skip's
  last close.
* Every pending flag from ``d`` up is cleared, because those objects lie
  inside the one now skipped.
* If a key inside has ended and its value has not started, an orphan entry
  is pushed for its result. If a string or token value inside is open, a
  bare end entry is pushed, so the queue's drop of that value stops there.
* A key still streaming gets no end, and the next key's start resets the
  key unit's hash.

Bracket counting needs nothing else. The string and escape state is found
when a pair is loaded and never depends on the grammar state, so brackets
inside strings are already coded as string bytes. The next block's summary
is read at every block's second pair whatever the state, so the boundary
test applies at the first block start after the conversion. A conversion
in the middle of a split pair only leaves that block to be counted through
byte by byte, as after a landing.

Every inner value of a skipped object has a zero mask, so the event queue
drops it at its head and the value unit receives exactly the entries that
a skip at the brace gives. Take ``"a":{"k":"xyz","m":{"n":1}}`` with ``a``
unmatched and its result arriving while the tokenizer is in ``"n"``. The
queue holds entries for ``k``, for the object of ``m`` and for nothing of
``n`` yet. The open count is 3 and ``d`` is 1, so the skip closes after two
brackets. The results of ``k``, ``m`` and ``n`` all come back zero, ``k``
and ``m`` are dropped, and ``n`` takes the orphan pushed at the conversion.

A grammar error inside a pending object would not be seen if the object
were skipped. The error is taken as usual, but while the lost flag is set
and any level is pending, the tokenizer stops (``error_hold``). Closes in
the error's skip are count steps, not depth steps, so without the stop the
skip could pass the object's close unseen, and a later conversion would
count from a bracket that is already closed. Take ``{"q":{"x" 1},"id":1}``
under ``id == 1``. The ``1`` after the key ``x`` is an error, and the
tokenizer stops on it with ``q`` pending. The result of ``q`` finds no
path, the conversion clears the lost flag and skips to the ``}`` of ``q``,
and ``id`` is read, as a skip at the brace would read it. When every
pending result matches instead, the flags clear and the error's skip goes
on. An error outside every pending object stays and never stops the
tokenizer. Records with grammar errors are rare, so the stop costs no rate.

Record end, verdict and query switch
""""""""""""""""""""""""""""""""""""

The record end waits until no level is pending, ``convert`` and the
conversion's entries are done, as well as for the key unit as now. The key
unit's wait covers a key only until the compare takes it, so the last
results of a record can come back after its end entry and after the next
record is taken. That is why the sequence counters run freely. A record
that ends inside a pending object is malformed whether the object is
entered or skipped, and the wait only orders the conversion's entries ahead
of the record end. The verdict and value capture see only values with a
nonzero mask, in record order, so the first-value rule and the comparator
walks are unchanged. The pending flags and ``convert`` are clear when a
record is taken. A bank flip at an epoch mark happens only once every
earlier record has its verdict, and a verdict needs every result of its
record, so no result of the old query meets the new bank. Oversize records
never reach the parser.

Queue margins
"""""""""""""

The event queue (``parser_events``) holds 32 entries and its result queue
16 key results. Every entry waits a cycle in a stage register on its way
in. A tokenizer step and a conversion decide their entry two cycles before it is
written, and a record take, a record end and the orphan at a record end
decide it one cycle before, each only while the queue's full flag is clear.
At most one of them decides in a cycle. The flag is registered with the
count and set from 30 entries, so a push that was decided with the flag
clear finds at most 29 entries at its decision and at most two pushes
decided before it, and the queue never holds more than 32. Results come one
for each key end. A key end waits while ``results_crowded`` is set, which
follows 12 or more results a cycle late, and two key ends are never
adjacent, so a key end finds at most 11 results queued a cycle before. With
at most four lookups outstanding (see Pending objects) the results queued
and on their way never pass 16.

Simulation checks in ``parser`` add the entries and results on their way to
those queued and stop a run above 32 or 16, or at two entries decided in one
cycle, and ``parser_events`` stops a run at a write to a full queue. The
head of the entry queue is a register that copies the oldest RAM entry, so
the RAM would take a 33rd entry over that copy, but the margin is 32.

Cycles
""""""

A chain record loses none of the 66 waiting cycles. Entering adds no
cycle of its own, because the brace is taken like a matched one. The pair
queue of the timing plan below adds one fetch cycle a record, and the eight
keys of the chain, about 3.5 cycles apart, meet the key-end hold. The
pairs record holds 0.9 cycles a key at that spacing, so we allow 2 a key:

==============================================  ==========
Chain record                                    Cycles
==============================================  ==========
Release 2.1 (``make engine-profile``)           150.0
Waits of seven entered objects                  −66
Fetch through the pair queue                    +1
Key-end holds, 8 keys at up to 2 each           +16
**Estimate**                                    **85 to 101**
==============================================  ==========

This is under the 143.0 cycles of release 2.0 and the target of 143.0.
The estimate leaves out the cycle of each skip landing through the pair
queue and the stopped cycle of each conversion, which are a few cycles a
record on the nested records and none on the chain.

``make engine-profile`` on 5fd0958 gives, for engine 0, against the RTL of
d9898c4 (measured on c7c3ec8, whose event queue change left every figure
as it was):

=======  ======================  ===================  ==================
Records  Cycles a record before  Cycles a record now  Port rate now
=======  ======================  ===================  ==================
pairs    92.0                    88.5                 260.3 MB/s
letters  84.2                    83.8                 277.0 MB/s
nested   104.4                   89.5                 257.4 MB/s
leaf     115.0                   90.0                 256.1 MB/s
size7    110.8                   92.7                 248.5 MB/s
size12   103.8                   88.8                 259.5 MB/s
size20   103.9                   86.9                 265.1 MB/s
chain    150.0                   85.0                 271.1 MB/s
=======  ======================  ===================  ==================

The chain record is 52 cycles of whole pairs, 24 of split pairs, 6 of
fetch, 2 of record end and 1 idle, with its seven objects entered early
and no key end held. The nested records enter 7.4 objects early and turn
1.5 into skips, which stops the tokenizer for 2.4 cycles a record. Every
rate case of ``make rate`` carries 188.2 MB/s a port on 5fd0958 (sources
3d1a1c4326579b37), ``rate_nested_objects`` and ``rate_nested_above_leaf``
included, and every row of ``make parser-rate-table`` stays over the port
rate, the short records at 83.3 cycles and 267.8 MB/s.

A 128-byte record and its newline carry 188.2 MB/s on a pair in 123.4
cycles. The profile of ``rate_nested_objects`` gave 154.7 cycles on
60f993a with 6.6 entered objects a record. Taking about 9.5 cycles off
each leaves 92 cycles. Unmatched objects are now tokenized instead of
counted through, at about 1.4 bytes a cycle against 1.6, which costs about
6 cycles on their 80 bytes, and their inner keys add about six lookups and
up to 6 cycles of holds. That gives about 104 cycles a record, 223 MB/s a
port, and ``rate_nested_above_leaf`` is the same within a few cycles. The
nested, leaf and size records of the profile gain their 1 to 2 entered
objects and lose the same tokenizing, so they should stay between 95 and
115 cycles. Queries of top-level paths never have a pending object, so the
pairs, letters and every row of ``make parser-rate-table`` change only by
the one fetch cycle, which the 60-byte row's 41 cycles of the value unit
absorbs.

Cells
"""""

The estimate is for a pair, two parsers:

=============================================================  ===============
Part                                                           Logic cells
=============================================================  ===============
Pass-over removed (return, pin, restore, owed, drop)           −220 to −260
Pending flags, sequence numbers, conversion count              +140 to +180
Result stage (mask, bypass, goes), less the key unit's copies  +60 to +100
Conversion entries and record end wait                         +20 to +40
**Function**                                                   **−40 to +100**
Pair queue, two pairs of about 45 bits                         +80 to +120
Registered head of the event queue                             +50 to +70
**Total**                                                      **+90 to +290**
=============================================================  ===============

That is against the 300 to 400 cells a pair estimated earlier on top of
the pass-over, because entering needs no way back to the brace.

``make engine-pair-ooc`` packs the pair of 5fd0958 into 14,273 logic cells
against 13,798 for d9898c4, which is 475 more, above the estimate. Yosys
gives 10,091 LUT4, 1,072 CCU2C, 240 DPR16X4 and 8,579 flip-flops against
9,634, 1,067, 240 and 8,425.

Timing plan
"""""""""""

Four of the worst clk_core paths of the routed release 2.1 card run
through the parser, and each gets its own change.

* Pair decode (seed 1, 11.07 ns, nine LUT levels from ``pair_class1``
  through the take to ``word_read``). A two-entry pair queue is placed
  between the word buffer and the pair register. The queue loads from the
  word buffer while its registered fill is below two, so ``word_read`` and
  the byte classify no longer wait on the take. The take only selects the
  next pair register, which costs one cycle at every record start and
  skip landing. The queue is kept in flip-flops, because Yosys maps two
  places of 45 bits to LUT RAM and that puts the byte classify into a RAM
  write. The word buffer keeps its eight places although four are used,
  since a four-place memory is mapped to flops and muxes that add levels
  to the same path. The pair at offset 2 of a block still reads the next
  block's summary when it reaches the pair register, not the queue, so the
  summary is held until the next block's first pair has been tested.
* Skip start (seed 1). The pass-over's cancel leaves the skip
  controller's start, which then comes from the ``hand_off`` flop alone.
* Event entry pop (seed 2, 10.50 ns, ``entry_read`` through the LUT RAM to
  ``entry_pop``). The head entry is kept in a register that loads from the
  RAM at the next read address, with a write-through when the queue holds
  at most one entry, so the pop decision starts from flops.
* Key result into the event queue (seed 3, 10.31 ns, through
  ``staged_long`` to ``crowded_next``). The new result stage is a register
  between the key unit and the queue's result RAM. ``results_crowded`` is
  found from the registered count with one more slot of margin (keys end
  while four slots are left), so it no longer waits on the value unit's
  ready. The key store's grant path is changed with the key store.

Each change must keep ``make engine-tb-full``, the profile and the parser
rate table, and the engine pair placed alone must reach at least its
115.74 MHz of release 2.1 on seed 1. On 5fd0958 it reaches 126.01 MHz on
seed 1, and its worst path is no longer in the parser but in
``ring_control``, from the release queue through ``wr_ready`` to the write
of ``oversize_ends`` (7.94 ns, 6.20 ns of it routing).

Per-record overhead
-------------------

An engine runs its parser and its value unit as a pipeline. The parser passes
value events through a 32-entry event queue, and it takes the next record as
soon as it has queued the end of the last one. While it tokenizes the next
record, the value unit walks the slots of the last value and gives the verdict,
and it takes the next record's events meanwhile (see Verdict under the next
record). In steady state an engine therefore spends the longer of two times on
each record, the parser's and the value unit's.

The value unit handles one value event per cycle, and a record holds at most
one event for every two of its bytes. It spends at most ``L/2 + C`` cycles on a
record of ``L`` bytes, where ``C`` counts its cycles beyond one per event. Two
engines share a port, so the port carries ``2L / (L/2 + C)`` bytes per core
cycle. At 90 MHz this reaches 200 MB/s when ``180 L = 200 (L/2 + C)``, which is
``L = 2.5 C``. Records of at least ``2.5 C`` bytes therefore run at the full
port rate, and ``2.5 C`` must be 128 bytes or less, so ``C`` may be at most 51
cycles.

We take ``C`` for the second release, with 18 comparator slots. A numeric slot
or a string constant of up to 16 bytes takes one 128-bit constant read, a
longer string constant two, and the type tests none (``compare_bank``). The
slots bound to a value are walked from its end event, one read per cycle, and
each outcome is written five cycles after its read. The next value's walk loads
as soon as the walk list is empty, while the last reads of the previous walk
are still in the pipeline. A walk of ``R`` reads therefore holds back the next
value's end for ``R + 1`` cycles. The predicate starts once no read of the
record is left in the walk list (see Verdict under the next record).

Where the slots sit decides ``C``. When every slot is bound to the record's
last value and is a string test with a 32-byte constant, no outcome can be
known before that value ends, and nothing overlaps the walk. The value unit's
smoke test (``make value-smoke``) measures this case:

==================================================  ======
Step                                                Cycles
==================================================  ======
Record start and record end events                  2
18 string slots, two constant reads each            36
Walk pipeline under the predicate's claim           4
Predicate, four products per cycle                  4
Verdict register                                    1
**C**                                               **47**
==================================================  ======

A value without bytes, such as an empty string, waits one cycle after its start
before its end is taken, because its slots are marked pending in that cycle.
With an empty last value ``C`` is 48 cycles. In general ``C`` is ``2S + 11``
for ``S`` string slots with constants longer than 16 bytes on the last value,
and ``2S + 12`` when that value is empty. With the 16 slots of the first
release the same test gives 43 and 44 cycles.

Slots 16 and 17 count in ``C`` only when a product names them. The value unit
copies the slot words of a bank into registers when a record first asks for
that bank, and it reads the four product groups ahead of the slot words and
ORs their care masks (``value_unit``). A slot from 16 up that no care mask
names is copied as ``off``, so it is never walked. A first-release image
writes slots 0 to 15 and products that name only those, and it leaves slots 16
and 17 as the query before last wrote them. Under such an image the test above
gives 43 cycles, as with slots 16 and 17 written ``off``, even when they still
hold 32-byte string tests on the last value. A product that names them makes
it 47.
Slots 0 to 15 keep their ``op`` as written, because every image writes them.
The copy takes ``SLOTS + 7`` cycles, 25 with 18 slots, once per query switch.

When the slots are spread over many values, a value whose events take ``e``
cycles and whose walk has ``R`` reads adds ``R + 1 - e`` cycles where that is
positive, and nothing otherwise. A one-byte string takes three events (start,
bytes and end), and an empty one two events and the settle cycle, so ``e`` is
at least 3. As an example we take 16 paths ``a`` to ``p`` with slot ``s`` a
``str_eq`` on path ``s mod 16`` with a 32-byte constant, and the 128-byte record
``{"a":"x","b":"x",...,"o":"x","p":""}``. Paths ``a`` and ``b`` carry two slots
and four reads each. The other walks take two reads and end within the next
value's events. The last value is empty, so it adds its settle cycle and its
two reads to the 11 cycles of the table above:

==================================================  ======
Step                                                Cycles
==================================================  ======
Walks of ``a`` and ``b``, 5 cycles against 3 each   4
Walks of ``c`` to ``o``, 3 cycles against 3 each    0
Settle of the empty value on ``p``                  1
Walk of ``p``, two constant reads                   2
Record events, walk pipeline, predicate, verdict    11
**C**                                               **18**
==================================================  ======

The smoke test measures 18 cycles for this layout, and 14 with 16 slots.
Moving a slot to the last value adds all of its reads to ``C`` and saves at
most as many on the value it leaves, so the worst layout is every slot on the
last value, with that value empty. Its ``C`` of 48 cycles gives ``2.5 C`` =
120 bytes, 8 bytes inside the bound. All figures of this section come from
``make value-smoke`` on commit 5e703f1. Before the verdict overlap (commit
609bd1f) each was one cycle more, because the record end waited for the walk
pipeline to drain before the predicate started.

Before commit 6316f06 a walk loaded only once the previous one had left the
whole pipeline, so every walk held the unit for ``R + 5`` cycles. The spread
layout was then the worst, at ``C`` = 79 cycles (75 with 16 slots), and
``2.5 C`` was 197.5 bytes (smoke test of commit 47b6410).

Verdict under the next record
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Up to release 2.0 the value unit took a record start only once the last
record's walk had left the pipeline and its predicate had read the outcome
registers, which it reads in place. The tail of a record, 36 constant reads,
the walk pipeline and the predicate, therefore ran while the event queue stood
still. A 60-byte record under the worst query took 66 cycles of the value unit
against 39.5 of the parser, and the parser waited 26 cycles a record on the full
queue (runs/overlap). Now the tail of record ``n`` runs under the events of
record ``n + 1``.

The comparator bank keeps two sets of outcome registers (``compare_bank``). The
live set belongs to the open record and takes the settles and walk writes of
its values. At the record end the live set is copied into the closed set, which
the predicate reads. Every read in the walk carries a record bit, taken when
its walk loads, and a read whose bit is that of the closed record writes its
outcome into the closed set. The walk list and its pipeline stay shared and in
order. The first walk of record ``n + 1`` loads as soon as the list is empty,
as between two values of one record, so the rules for lanes and string buffers
are those of Per-record overhead above.

The predicate of record ``n`` starts once no read of record ``n`` is left in the
walk list (``value_unit``). From the next cycle the walk issues no read for
four cycles, and the predicate reads its four product groups from the table
RAM in the last three of them and in the cycle before, in which the idle port
rests on group 0. The last read of record ``n`` left the list at the latest in
the cycle of the start, so it writes its outcome three cycles later, one cycle
before the first group is evaluated. The record end of ``n + 1`` is taken only
once the predicate of ``n`` has read the closed set, so at most one record is
closed at a time and the verdicts of an engine leave in record order. A record
start that switches the bank still waits until the unit is idle, because the
copy of the slot words rewrites what the walk reads.

With every slot on the last value the table RAM's read port then sets the
pace. It spends ``R`` cycles on the walk of ``R`` reads, one between two walks
and four on the predicate, so the value unit takes ``R + 5`` cycles a record,
41 under the worst query. The other events of record ``n + 1`` run under the
walk of record ``n``, and the unit spends the longer of ``R + 5`` and its
event count plus two on a record. ``C`` as derived above remains the time from
a record's last value to its verdict, and ``L/2 + C`` remains an upper bound on
the value unit's time. Under the worst query a pair now reaches 200 MB/s from
``200 (R + 5) / 180`` = 45.6 bytes on the value unit's side, where the bound of
``2.5 C`` gave 120 bytes.

The parser spends ``L/2`` cycles on a record, one more for every byte pair that
holds two active bytes (see Tokenizer and key lookup), and about 9 cycles per
record. Those 9 cycles run while the value unit finishes the last record, so
they do not add to ``C``.

``make parser-rate-table`` measures both limits, on commit e2a138f before the
verdict overlap and on commit 5e703f1 after it.
Most rows run the parser with its value unit under 18 string slots with a
32-byte constant on the record's last value. A second parser with its own value
unit takes every record at the same time and shares the key store, so the
store's read port is as busy as it can be. Each row sends 32 records of the same
length back to back, with padding pairs ``"p":"ppp"`` ahead of the tested
value. The two spread rows hold the spread layout above, with the value ``"x"``
on the first ``L - 113`` paths and an empty string on the rest, and one product
that inverts every slot. The cycles per record are the longer of the mean
intervals between record takes and between verdicts, from record 8 to record
31. Two engines take alternate records, so the port rate is ``2L`` bytes per
that interval at 90 MHz.

============  ============  =========  =========  ============  ============
Record bytes  Pairs before  Cycles     Cycles     Port rate     Port rate
              the last      e2a138f    5e703f1    e2a138f       5e703f1
============  ============  =========  =========  ============  ============
60            1             66.0       41.0       163.6 MB/s    263.4 MB/s
80            1             66.4       50.0       216.9 MB/s    288.0 MB/s
100           1             66.4       60.0       271.1 MB/s    300.0 MB/s
120           1             70.0       70.0       308.6 MB/s    308.6 MB/s
128           1             74.0       74.0       311.4 MB/s    311.4 MB/s
128           3             87.0       74.0       264.8 MB/s    311.4 MB/s
128           5             92.0       74.0       250.4 MB/s    311.4 MB/s
120           spread        75.0       75.0       288.0 MB/s    288.0 MB/s
128           spread        75.0       75.0       307.2 MB/s    307.2 MB/s
============  ============  =========  =========  ============  ============

The target fails when a row of 120 bytes or more carries less than 200 MB/s,
or when a row gives no figure or fewer than 32 true verdicts. The 120 bytes
are ``2.5 C`` for an empty last value, and a 32-byte last value gives 117.5
bytes. A row under the 188.2 MB/s of a port's full frames is printed as a
miss, and no row is one since the verdict overlap.

Before the verdict overlap, the testbench's count of the parser's cycles
showed it waiting on a full event queue up to 100 bytes and at 128 bytes with
three or five padding pairs, so the value unit set the pace there. The
unqueried padding values cost it one cycle an entry at the head of the queue,
which is why three and five pairs were slower. Now the parser never waits on
the queue in any row, and its own cycles, ``L/2`` and about 9 more, set the
pace from 80 bytes up. At 60 bytes the value unit's ``R + 5`` = 41 cycles is
one cycle longer than the parser's 40, so the verdicts come every 41 cycles.
A pair now carries 263.4 MB/s of 60-byte records and 311.4 MB/s of 128-byte
ones.

In the spread rows the parser sets the pace as well, at 75 cycles a record.
On commit 609bd1f, before the key lookup change of *Design review* D2, they
took 105 cycles, of which 64 went to byte pairs, 17 to pairs with two active
bytes, 15 to waits for the key store on the 16 lookups and about 10 to fetch,
record end and idle. On commit 47b6410, before the walks overlapped, both
spread rows took 123 cycles a record, 28 of them with the parser waiting on a
full event queue, and carried 175.6 and 187.3 MB/s. The bound of 128 bytes
therefore holds with room, and records made only of short pairs carry
271.0 MB/s (see Tokenizer and key lookup). The same target also runs the
objects record of Rates, which carries 295.4 MB/s a port on e2a138f, and it
fails if that record carries less than 188.2 MB/s.

Two rate runs of the project check the same bound with 18 slots, both on
commit c0b565a. ``make parser-rate`` takes 86 cycles a 128-byte record with a
few long values and 110 cycles with twelve short pairs ahead of the last value,
against the 115 cycles that carry 200 MB/s on a pair. With 16 slots it took 82
and 110. ``make engine-tb-rate`` sends 400 records of 128 bytes through one
engine of ``engine_pair`` with 18 ``str_eq`` slots of a 32-byte constant on the
last value and no stalls. They take 74 cycles each, as with 16 slots, so the
overhead beyond the 64 cycles of two bytes a cycle is 10 cycles, well inside
the 51.2 allowed, because the slot walk overlaps the next record.

The full-length rate runs of the whole card (``make rate``, *Top-level
testbench cases*) confirm it at the pins. On commit e2a138f every port sent
full frames of 128-byte records, and also of 120-byte records (2.5 ``C`` for
18 slots), under the 18-slot worst query, and of records with the 18 slots
spread over 16 values, of one-letter pairs, of the 127-byte record of 21
pairs and of four 7-byte unmatched objects across block boundaries. In every
case each port carried its full framed rate of 188.2 MB/s, no sender waited
for credit, and the card took 188.2 to 188.3 MB/s a port at the output.

Shorter records run below the port rate and are slowed through credits without
loss. The extreme is a run of empty lines, which cost one dispatcher beat and
one 16-byte ring block each.

Link framing
------------

A full storage port frame carries 512 payload bytes in 128 words and costs
136 slots: ``/S/``, four header words, the payload, the CRC word, ``/T/`` and at
least one idle slot. An alignment character takes the place of an idle slot and
costs nothing extra. The overhead is 8 slots in 136, or 5.9%, so a port carries
at most 188.2 MB/s of payload and four ports 752.9 MB/s.

The requirements ask for a sustained 800 MB/s from four ports. That figure
contradicts the frame format, which cannot carry more than 752.9 MB/s over four
200 MB/s ports. Following the requirements, we keep the external figure of
800 MB/s as the target and record the arithmetic here. The card's own paths are
sized for 200 MB/s of payload per port, 800 MB/s in all, as the rate table
shows, so the shortfall lies in the link format and not in the card. The target
cannot be shown at the pins and stays open.

The output link sends entries (an 8-byte tag and the record without its
newline) back to back, with ``/S/``, one header word, one CRC word, ``/T/`` and
an idle slot per frame, so a frame of ``L`` bytes takes ``ceil(L/8) + 5``
slots. Under load a frame is closed once it holds 4096 bytes or more. The
least efficient such frame holds 4097 bytes in ``ceil(4097/8) + 5`` = 518
slots of 8 bytes, so the link carries at least 400 MB/s x 4097/4144 =
395.4 MB/s of entries. A short frame closed ahead of a long entry is followed
by the frame of that entry, and the two together do better than this.

The requirements put the half-input point where accepted bytes with their tags
are half the input. At the 752.9 MB/s that the storage ports can deliver, that
is 376.5 MB/s, and the output link keeps up with 5% to spare. At the
requirements' 800 MB/s it would be 400 MB/s, which is up to 4.6 MB/s more than
the output link can carry, and the card would throttle the storage side by up
to 1.2%. This follows from the same contradiction and is recorded with it.

As an example, take 128-byte records with every second one accepted. Each pair
of records brings 258 bytes and sends 136, which is 52.7% of the input and
slightly past the half-input point. At 752.9 MB/s it needs 396.9 MB/s, and
frames of 31 entries (4216 bytes) carry 396.2 MB/s, so the card throttles the
ports by 0.2% and loses no record.

Record latency
^^^^^^^^^^^^^^

A host sizes its time-outs from the longest time between the /T/ of the
storage frame that holds a record's newline and the end of the output frame
that carries the record's entry. We take an idle card with output credit, so
the record waits for nothing but its own steps. The parser takes at least one
byte in every cycle that it runs, and the densest records of ``make
engine-profile`` take 0.72 cycles a byte (see Tokenizer and key lookup), so we
allow one cycle a byte. The longest record that is not oversize, 8192 bytes,
gives the longest time:

================================================================  ============  ==========
Step                                                              Time          Source
================================================================  ============  ==========
Receive pipeline and commit into the core                         0.21 µs       estimate
Dispatcher reads the rest of the frame, 128 cycles                1.42 µs       dispatcher
Record start, 8192 bytes at one cycle a byte, record end          91.12 µs      estimate
Value unit tail, ``C`` of 48 cycles                               0.53 µs       value unit
Copy-out, ``ceil(8192/8) + 7`` cycles                             11.46 µs      merger
Frame close and crossing into ``clk_tx``                          0.1 µs        estimate
Output frame of 8200 bytes, 1029 slots up to the end of /T/       20.58 µs      interface
**From the /T/ to the end of the output frame**                   **125.4 µs**
================================================================  ============  ==========

The entry brings its frame to 4096 bytes or more, so the frame closes at once.
An entry under 4096 bytes waits for the 2 µs close, but its record is at most
4087 bytes long, and the same steps with that close give 65.9 µs. An
oversize record leaves in fragments as its chunks of 4096 bytes fill, and
the link sends a fragment faster than a port brings the next chunk, so its
last fragment waits behind at most one other and ends far sooner.

Buffers and credits
-------------------

======================  ============================  ============================================
Buffer                  Size                          Derivation
======================  ============================  ============================================
Receive FIFO            4 KB, 2 block RAMs            16 credits of 256 bytes, the credit window
Receive descriptors     32 entries, 2 block RAMs      16 data frames and one sync or loss entry,
                        (``rx_descriptor_ram``)       17 at most
Record ring             16 KB per engine, 8 block     two records of 8192 bytes, one waiting for
                        RAMs                          copy-out while the next is written
Record descriptors      1024 per engine               one per 16-byte block, so the ring fills
                        (``ring_control``)            first
Block summaries         1024 per engine               one per 16-byte block
Order FIFO              2048 entries and 16 loss      more entries than both rings can hold
                        notices (``rx_collect``)      records
Output FIFO             16 KB, 8 block RAMs           a frame on the link and the next one being
                                                      filled
Output descriptors      16 (``output_fifo``)          two frames per 4 KB of payload under load, 8
                                                      at most
======================  ============================  ============================================

The receive FIFO holds exactly the credit window, so a sender that keeps to its
credits cannot overrun it. A data frame of 1 to 256 bytes takes one credit, so
at most 16 data frames are in the FIFO at once. The receive side compares every
good header, sync frames included, with the counts it expects from the last good
frame. A gap (a discarded frame, a mismatch, or the first header after a port
reset) is carried as a flag on the next data frame's descriptor. Only when the
FIFO is empty does a gap get a descriptor of its own, a loss descriptor at a
failed frame or a sync descriptor at a good sync frame, so that the record in
flight is closed without waiting for data. Sync frames keep coming
every 10 µs while a sender has no credit, and this rule keeps them from filling
the descriptor FIFO. It never holds more than 16 data descriptors and one sync
or loss descriptor, and ``rx_descriptor_ram`` addresses its 32 entries with the
whole 5-bit pointer, so those 17 never share an entry.

The dispatcher holds at most 35 bytes between the receive FIFO and the
engines: four words in its word queue, three bytes of a beat whose end has not
come, and two beats in each of its beat and output queues (``rx_dispatch``).
It frees a credit when it reads the last word of a 256-byte slot, so the
credit stream never runs ahead of what it has read. A record of which 64 bytes
have been read has therefore started in an engine, and 64 bytes is the margin
of the switch rule (*Scan-offload card interface*, section "Switch timing").
The commit crosses from ``ctrl`` to ``core`` in a request and acknowledge
handshake and reaches the dispatchers within about 0.2 µs of the SCK edge
(estimate), against the 1 µs of that rule.

A record that passes 8192 bytes becomes oversize and its ring acts as a FIFO for
it. Every record starts on a 16-byte block, so an empty record still takes
16 bytes. ``ring_control`` stops the dispatcher at 16352 bytes used, one beat
short of full, because its ready flag is registered.

The order FIFO holds one entry per record and one per loss notice, and a notice
for records that started in a gap has an entry of its own (*Link protocol
models*, rule 9). Two rings hold at most 2044 records, so the 2048 entries of
``rx_collect`` let the rings fill first. A 16-entry side queue holds the
sequence numbers of pending notices.

Two frames of 8200 bytes do not fit in the 16 KB output FIFO (16400 bytes
against 16384). When two such frames follow each other, the merger waits for the
first to leave before it writes the last 16 bytes of the second, and the link
idles for the crossing time, about 0.1 µs in 41 µs of frames. Under load a frame
holds at least 4096 bytes, or is a short frame closed ahead of a long entry, so
there are at most two frames per 4096 bytes of payload.

Credit round trip
^^^^^^^^^^^^^^^^^

A credit message is six characters of ten bits at 64 ns a bit, 3.84 µs, with two
idle bits between messages. A credit freed just after a message has begun waits
for that message and the next, so it reaches the sender within 7.81 µs, the
figure of the interface. The round trip from one freed credit to the next at full rate is:

===============================================  ============  ==========
Step                                             Time          Source
===============================================  ============  ==========
Freed count to rx, limit on to tx                0.1 µs        estimate
Two credit messages                              7.81 µs       interface
Sender's next frame on the lanes, 136 slots      2.72 µs       interface
Receive pipeline and commit into the core        0.21 µs       estimate
Dispatcher reads the frame, 128 cycles           1.42 µs       dispatcher
**Round trip**                                   **12.2 µs**
===============================================  ============  ==========

At 188.2 MB/s the round trip holds 2297 bytes, or 9 credits. A 512-byte frame
needs two credits at once, so we add one frame and need 11. The window of 16
credits covers a round trip of 21.8 µs, which leaves 9.6 µs for the sender's own
turnaround. The interface does not bound that turnaround, so it is an assumed
figure of the storage side.

Clocks
------

The card runs nine clocks: ``rx`` at 125 MHz for each receive port, ``cap`` at
250 MHz for ports 2 and 3, ``tx`` at 125 MHz, ``core`` at 90 MHz and ``ctrl`` at
50 MHz. Their sources and the PLL settings are in *Clock and reset plan*,
section "Clocks".

The requirements plan seven clocks, one per receive port plus ``tx``, ``core``
and ``ctrl``. That cannot be kept. IDDRX2F needs a divided edge clock, and the
left side of the LFE5U-85F has only two edge-clock dividers (``CLKDIV_L0`` and
``CLKDIV_L1`` in the Trellis database). The four forwarded clocks are
independent, so two ports cannot share a divider. Ports 2 and 3 therefore
capture at 250 MHz and gear in the fabric, and each adds a ``cap`` clock. The
receive logic after the gearbox is the same for all four ports.

Every block on a divided clock takes that clock itself at its boundary, never
the faster clock with an enable. The receive logic of ports 2 and 3 runs on its
own ``rx`` clock, and ``tx_phy`` takes both the 250 MHz edge clock and
``clk_tx`` from the same CLKDIVF. ``ctrl`` comes from the core PLL, so the two
are related, but every signal between them is still synchronized as if they were
not.

Clock crossings
---------------

A Gray-coded count steps by one between two samples, so the other side reads
either the old value or the new one. A value that can jump, such as a pointer
that moves by a whole frame, crosses as a held word with a request and an
acknowledge (``cdc_word`` or ``event_handshake``). The destination takes the
word two cycles after the request arrives, when it has been stable since before
the request left. For a block RAM the write and the read use the RAM's own
clocks and no routed path crosses. A LUT RAM is written in its write clock and
read combinationally in the other, so its read path is a routed crossing. The
storage credit limit is computed in ``clk_rx`` and loaded straight into the
serializer's shift register in ``clk_tx``, so it crosses as a held word in
``scan_card`` (*Design review*, D3).

Each method holds only if the routed delay of its paths is bounded. A path is
counted from the launching clock edge (clock to output of the register or of
the LUT RAM) through routing and logic to the capturing pin. The longest path
takes the slow figures of nextpnr's database and the shortest the fast ones.
The bound of each row below applies as follows.

- A Gray count passes when every bit arrives within one step of the count,
  which also keeps the skew between its bits under one step.
- A held word passes when every data bit arrives within one destination
  period. The request and acknowledge inside the handshake are synchronizer
  inputs of their own destination.
- A synchronizer input must arrive within one destination period.
- A reset synchronizer takes its input on the asynchronous reset of its
  flip-flops and releases it two clock cycles later, so its input has no
  relation to the destination clock. Its input must only arrive within the
  shortest reset it carries, the link monitor's 16 control cycles (320 ns), so
  that no domain misses a reset.
- A LUT RAM read must arrive within the bound given, which is the time between
  the write and the first read that the pointer allows.

The Instances column names the instances in the netlist, with ``*`` for any
index. Synthesis leaves plain registers no reliable instance name, so a
crossing out of registers, such as those of the descriptor store, is claimed
through the source file of its launching register and the parent of the named
instance. ``make crossings`` reads the routed design of the committed seed, or
of the run given in ``CROSSINGS_RUN``, and fails on a row over its bound, on an
instance name that matches nothing in the routed netlist, on a synchronizer
that no row names, and on any routed path between two clocks that no row
claims. Clock insertion delay is left out, because nextpnr gives global nets
no delay and the clocks of a crossing are unrelated.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Method
     - Instances
     - Bound
   * - cap
     - rx
     - four-bit lane words
     - LUT RAM, read four words behind the write count
     - ``storage[*].phy.primary_capture.crossing.lane[*].ram``
     - 32 ns
   * - cap
     - rx
     - capture write count
     - Gray, steps every second ``cap`` cycle
     - ``storage[*].phy.primary_capture.crossing.write_sync``
     - 8 ns
   * - rx
     - core
     - receive FIFO payload
     - block RAM, written before its descriptor
     - ``storage[*].receive.payload.memory``
     - none
   * - rx
     - core
     - receive descriptors
     - block RAM of 32 entries (``rx_descriptor_ram``), written before the
       pointer steps and read into a ``clk_core`` register two core cycles
       after the Gray pointer step
     - ``storage[*].receive.descriptors``
     - none
   * - rx
     - core
     - descriptor write pointer
     - Gray, steps by one
     - ``storage[*].receive.write_pointer_sync``
     - 8 ns
   * - rx
     - core
     - discard count
     - Gray, steps by one
     - ``storage[*].receive.discard_sync``
     - 8 ns
   * - core
     - rx
     - descriptor read pointer
     - Gray, steps by one
     - ``storage[*].receive.read_pointer_sync``
     - 11.1 ns
   * - core
     - rx
     - freed credits
     - Gray, one credit at a time
     - ``storage[*].receive.freed_sync``
     - 11.1 ns
   * - rx
     - tx
     - storage credit limit
     - held word of 33 bits (``cdc_word``)
     - ``storage[*].credit_crossing``
     - 8 ns
   * - rx
     - ctrl
     - lane training results
     - held word of 69 bits (``cdc_word``)
     - ``storage[*].training_crossing``
     - 20 ns
   * - ctrl
     - core
     - ``down_req``
     - ``sync_bit``
     - ``storage[*].receive.dispatch.down_sync``
     - 11.1 ns
   * - core
     - ctrl
     - ``down_ack``
     - ``sync_bit``
     - ``registers.monitor[*].link.ack_sync``
     - 20 ns
   * - rx
     - ctrl
     - ``rx_alive`` toggle, training restart toggle, ``aligned``
     - ``sync_bit``
     - ``registers.monitor[*].link.alive_sync``,
       ``registers.monitor[*].link.restart_sync``,
       ``registers.monitor[*].link.aligned_sync``
     - 20 ns
   * - core
     - tx
     - output FIFO payload
     - block RAM, written before its descriptor
     - ``output_side.fifo.payload``
     - none
   * - core
     - tx
     - output descriptors
     - LUT RAM, written before the pointer steps
     - ``output_side.fifo.descriptor_byte_count``,
       ``output_side.fifo.descriptor_length``
     - 8 ns
   * - core
     - tx
     - output descriptor write pointer
     - Gray, steps by one
     - ``output_side.fifo.write_crossing``
     - 11.1 ns
   * - tx
     - core
     - published descriptor pointer
     - Gray, steps by one
     - ``output_side.fifo.free_crossing``
     - 8 ns
   * - ctrl
     - core
     - table writes and commits
     - held word of 49 bits (``event_handshake``)
     - ``registers.table_link``
     - 11.1 ns
   * - core
     - ctrl
     - query ID, engines switched
     - held word of 12 bits (``cdc_word``)
     - ``registers.query_status_link``
     - 20 ns
   * - core
     - ctrl
     - commit pending, core in reset
     - ``sync_bit``
     - ``registers.pending_sync``, ``registers.core_reset_ctrl_sync``
     - 20 ns
   * - tx
     - ctrl
     - transmit in reset
     - ``sync_bit``
     - ``registers.tx_reset_ctrl_sync``
     - 20 ns
   * - core
     - core
     - core reset seen by the power-on logic
     - ``sync_bit``, because the reset is asserted asynchronously
     - ``registers.core_reset_core_sync``
     - 11.1 ns
   * - ctrl
     - core
     - ``SNAPSHOT`` to the core counters
     - ``event_handshake`` without a word
     - ``registers.core_snapshot_link``
     - 11.1 ns
   * - ctrl
     - tx
     - ``SNAPSHOT`` to the transmit counters
     - ``event_handshake`` without a word
     - ``registers.tx_snapshot_link``
     - 8 ns
   * - core
     - ctrl
     - core counter copies
     - block RAM, still while read
     - ``registers.core_counters.block_memory.copies``
     - none
   * - tx
     - ctrl
     - transmit counter copies
     - block RAM, still while read
     - ``registers.tx_counters.block_memory.copies``
     - none
   * - tx
     - ctrl
     - output credit seen
     - ``sync_bit``
     - ``registers.credit_sync``
     - 20 ns
   * - any
     - any
     - ``RESET`` bits, port resets, PLL lock
     - ``reset_sync``, asynchronous assertion
     - ``ctrl_reset``, ``core_reset``, ``core_por_reset``, ``tx_reset``,
       ``tx_path_reset``, ``storage[*].rx_reset``, ``storage[*].rx_path_reset``,
       ``storage[*].phy.primary_capture.cap_reset_sync``
     - 320 ns
   * - pin
     - tx
     - host credit stream
     - ``sync_bit``, 8 samples per bit
     - ``output_side.link.host_credit.line_sync``
     - 8 ns
   * - pin
     - ctrl
     - SPI clock, select, data in
     - ``sync_bit``, 10 samples per bit at 5 MHz
     - ``registers.spi.sck_sync``, ``registers.spi.cs_n_sync``,
       ``registers.spi.mosi_sync``
     - 20 ns

On the routed design of the committed seed 4 from a clean checkout of commit
310361f (release 2.3, synthesis hash 5c7a762b4529ed56, placed without the
band floorplan and with the capture regions, every clock met), ``make
crossings`` checks 119 instances in the 30 rows, finds each of the 98
synchronizers of the netlist in the table and each row in the netlist, and
reports no failure. No Gray count takes more than 1.15 ns against 8 ns, with
a skew of at most 0.51 ns, the storage credit limit crosses in at most
1.63 ns against 8 ns, and the lane training results reach the control clock
in at most 2.27 ns against 20 ns. The synchronizer input with the least
margin is the training acknowledge of port 1, at 1.50 ns against 8 ns. The
worst hold slack is 0.351 ns in the fabric (``clk_core``) and 0.457 ns on
the I/O paths.

An earlier run on the routed design of seed 1 of commit 9cb8c29 found that
``scan_card`` gave ``rx_phy`` the raw port hold as its reset, so 305 registers
of each of ports 0 and 1 and 334 of each of ports 2 and 3 left reset at any
point of ``clk_rx`` (*Design review*, D6). ``rx_phy`` now takes the port's
``rst_rx`` from its ``reset_sync``.

The counter copies change only during a snapshot handshake, which ends within
1 µs of the ``SNAPSHOT`` write, and the SPI slave loads the next read data at
least 32 SCK periods (6.4 µs) later. A copy is therefore never read while it
is written, although its block RAM has a write port in ``clk_core`` or
``clk_tx`` and a read port in ``clk_ctrl``.

Resets
------

Every domain has its own reset, asserted asynchronously and released
synchronously. The host can reset the data path, each receive port and the
transmit side through ``RESET``, and holds a domain in reset for as long as its
bit is 1. A port of a crossing takes no transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Reset
     - What it clears
     - What survives and what is seen
   * - Data path (``RESET`` bit 0, power-on, loss of lock)
     - Every receive port, the core and the transmit side at once, so both sides
       of each FIFO clear together.
     - The committed query (``commit_bank`` and ``commit_query_id``) survives,
       and every engine takes it at reset release, so a pending switch
       completes. Records in the card are lost without a notice, the port
       counters restart at 0, and the output link starts again from
       ``byte_count`` 0 and ``frame_number`` 0. Table writes and commits are
       refused and counted in ``TABLE_REFUSED``. No credit message goes to a
       storage port until a good header has been seen there. Power-on and a
       loss of lock in either PLL also clear the committed query, so the host
       must load and commit one again.
   * - Receive port p (``RESET`` bits 4:1, link monitor)
     - The port's capture, alignment and framer, the uncommitted part of a
       frame, and the lane training, which starts again from LOADN at the
       release.
     - The receive FIFO's committed write pointers survive, so the core side is
       unaffected, and so are the stored training results. The frame in
       progress is lost and reported lost. The credit
       stream goes on sending its last limit. Other ports run on.
   * - Transmit (``RESET`` bit 5)
     - The output framer, the encoder, the credit serializers and the credit
       receiver.
     - The output descriptor read pointer and the payload read position survive,
       so a frame cut by the reset is sent again whole with the same
       ``frame_number`` and ``byte_count``. No data frame starts until a fresh
       credit message has arrived. A credit message to a storage port that is
       cut by the reset fails its check at the sender, and the next one carries
       the whole limit again.
   * - Control (power-on, PLL lock)
     - The SPI slave, the registers and ``RESET`` bits, the link monitors, and
       the ``retrains`` and ``TABLE_REFUSED`` counts.
     - At power-on and at a loss of lock of the core PLL the data path is
       reset with it. A control reset alone touches no port. Each link monitor
       starts in its down state and takes a running, aligned port as up within
       a few control cycles, with no port reset, latch request or count in
       ``retrains``. A port whose clock is still stopped 1 µs after the
       release, or that is not aligned 100 µs after it, is reset as under
       Lane training.

An access that meets a domain in reset is held or refused, never half taken.
Table writes and commits are refused and counted while the core is in reset. A
``SNAPSHOT`` write waits in its handshake until the reset ends, and a second one
in that time is merged with it (``reg_port``). The merger keeps filling the
output FIFO during a transmit reset and stops when it is full, and the receive
FIFO's committed part stays readable during a port reset.

The committed write pointers of the receive FIFO are on the data-path reset,
not on the port reset. This keeps a port reset from dispatching the same bytes
twice (*Design review*, finding 8). A port held in reset by ``RESET`` loses its
alignment, and after 1 µs its link monitor takes it down as for a lost
alignment, so the core latches the committed pointer and closes the record in
flight. An SPI write takes at least 6.4 µs, so the bit is always held longer
than that.

Records lost at a reset
^^^^^^^^^^^^^^^^^^^^^^^

Only a data-path reset loses records without a notice. A reset of a receive
port is a port-down, so the record in flight is closed with a notice and the
records that start while the port is down are named in a second one
(*Scan-offload card interface*, section "Losses"). A transmit reset loses no
record, because the frame it cuts is sent again whole, and a control reset
touches nothing in the data path.

A data-path reset clears every buffer between the lanes and the output link,
so each port loses the records whose entries had not left when it came. The
numbering starts again at the first good header after the reset, and the
dispatcher drops bytes up to the next record start, so the port resumes at
``R``, the first record that starts in the frames that arrive after the
reset. The lost records form one run that ends at ``R - 1``. Where the run
begins depends on how far the card had got. It begins at the record in flight
at the reset (the first one not received whole) or earlier, and the records
before it that the query returns have all left whole on the output link. An
earlier start can only come from returned records that were still inside the
card, so it is bounded by what the buffers of one port can hold:

==================  ============  ================================================
Buffer              Bytes         Why a returned record takes at least its length
==================  ============  ================================================
Receive FIFO        4,096         the credit window, record bytes and newlines
Two rings           2 × 16,352    ``ring_control`` stops the dispatcher at 16,352
                                  bytes, and a record takes whole 16-byte blocks
Output FIFO         16,384        shared by the ports, so one port can fill it,
                                  and every entry carries an 8-byte tag
**Held**            **53,184**
==================  ============  ================================================

The returned records from the start of the run up to the record in flight
therefore hold at most 53,184 bytes, counted without newlines. The four ports
share the output FIFO, so what the ports lose beyond 36,800 bytes each (their
receive FIFOs and rings) adds up to at most 16,384 bytes. Rejected
records leave their ring at the verdict and never reach the output FIFO, so
the run can reach back over any number of them. When the card has sent
everything it could before the reset, for example because the senders have
been idle for a while and the host credit is free, the run begins exactly at
the record in flight.

As an example, take a port whose frames 0 to 169 have arrived when the reset
comes, with record 1,030 open at the end of frame 169. The sender's next
frame after the reset starts inside record 1,040 and has ``record_count``
1,041. The port then loses records ``s`` to 1,040 without a notice, where
``s`` is at most 1,030, and the returned records from ``s`` to 1,029 hold at
most 53,184 bytes. Its next entry names record 1,041 or a later one that the
query returns.

The port counters start again from 0 with the reset. ``frames`` and ``bytes``
then count the data frames that arrive after it, and ``lost`` never counts
the records lost at a data-path reset, because no notice names them.

The port counters count in the core. ``frames`` and ``bytes`` count a frame
when the dispatcher takes its descriptor (``rx_dispatch``), and ``lost``
counts a notice when the verdict collector takes it in the port's order
(``rx_collect``). A snapshot taken while frames arrive therefore misses the
frames still in the receive FIFO, at most its 16 credits, and ``lost`` can
trail the dispatcher by the records in both rings. The two frame counters
always describe the same frames.

Lane training
-------------

Every storage lane passes through a DELAYF on its way from the LVDS input
buffer to its IDDRX2F (ports 0 and 1) or IDDRX1F (ports 2 and 3). The receive
port trains the delay of each lane at every release of its port reset, which
covers bring-up after a data-path reset, a ``RESET`` of the port and every
retrain by the link monitor. A lane's own decoder judges each delay setting,
so the training needs nothing from the storage side beyond the traffic it
always sends. The four lanes of a port search side by side, each with its own
state machine (``rx_train``), and the port starts its deskew only once all
four are trained. Each port trains on its own clock, pins and logic, so the
other ports carry on at full rate.

The delay element
^^^^^^^^^^^^^^^^^

===========================  =======================  =================================
Item                         Figure                   Source
===========================  =======================  =================================
Settings                     128 (0 to 127)           7-bit ``IOLOGICA.DELAY.DEL_VALUE``
                                                      in the Trellis database
Step                         25 ps                    assumed, nominal
Range                        3175 ps, 1.59 bits       127 steps of 25 ps
Setting after LOADN is low   64 (``DEL_VALUE``)       ``rx_phy``
One step                     one MOVE pulse, 16 ns    ``rx_train``, one ``clk_rx`` cycle
                                                      high and one low
===========================  =======================  =================================

The DELAYF ports behave as *ECP5 and ECP5-5G High-Speed I/O Interface*,
section "Input/Output DELAY", describes them. LOADN low returns the delay to
``DEL_VALUE``, each pulse on MOVE moves it by one step, DIRECTION low adds
delay and DIRECTION high removes it, and CFLAG shows that the delay has
reached an end of its range. ``rx_train`` sets DIRECTION a cycle before MOVE
rises and keeps it until a cycle after MOVE falls, so it does not matter on
which edge of MOVE the device samples it. It keeps its own count of the
setting and never moves past 0 or 127, so it does not use CFLAG. Nothing in
the search depends on the step size. The step only scales the results, and
the case of a step off by a factor of two is worked through below.

Judging a setting
^^^^^^^^^^^^^^^^^

A lane first finds its symbol boundary on a comma, as it always has. From
then on the training holds that boundary (``rx_lane`` input ``hold``), so the
lane goes on decoding at the same bit position whatever the delay does. A
setting that samples inside the bit the lane locked on decodes cleanly. A
setting near an edge of that bit gives errors on some transitions, and a
setting past the edge samples the neighbouring bit, so every symbol arrives
one bit off and fails. The passing settings are therefore the eye of the
locked bit, and both ways out of it fail alike.

Data one bit off is not always illegal. The text ``1,2,3,4,5,6,`` (D17.1 to
D22.1 and D12.1) and a run of 0x4A (D10.2) both read as legal code words one
bit off, so a judgment made on code and disparity errors alone can pass a
setting past an edge. The comma is the one symbol that cannot deceive. K28.5
is the only comma of the symbols in use, and legal 8b/10b data never shows
the comma pattern across a symbol boundary, so one bit off every /I/ shows its
comma off the held boundary, which fails the judgment. We therefore let a
setting pass only on a window that holds a K28.5 at the held boundary
(``rx_align`` gives each ``rx_train`` the flag ``sym_comma``, a valid K28.5
from ``rx_lane``).

After the last MOVE of a step the lane's next 8 symbols are not judged. The
move also marks the lane's running disparity as unknown, because a failing
setting can leave it wrong. While it is unknown, the lane reports a code word
as an error only if it is illegal under both running disparities, and the
first code word that sets the running disparity by itself (any code word of
non-zero disparity, or a comma) makes it known again. Every symbol after the
8 is judged, idles, alignment characters and frame contents alike.

========  ================================================================
Outcome   Rule
========  ================================================================
Fail      The first judged symbol with a code error, a disparity error or a
          comma off the held boundary ends the judgment as failed.
Pass      At least ``N`` symbols have been judged, at least one of them was
          a K28.5, and none failed. ``N`` is 16 for a coarse judgment and 24
          for a fine one.
Waiting   Neither has happened yet. The window goes on, so a judgment that
          reaches ``N`` inside a data frame waits for the next /I/.
========  ================================================================

The end of a window is exact in decoded symbols. Cycle 0 is the first
``clk_rx`` cycle with MOVE low after the last step, in which ``rx_train``
sees its target reached. The judgment counts the symbols that ``rx_lane``
delivers from cycle 1 on. It ends on the first judged symbol that fails, or
on the later of judged symbol ``N`` and the first judged K28.5. The lane
records the outcome in the next cycle and starts its next move three cycles
later, or four when DIRECTION changes. A symbol arrives every 2 or 3 cycles,
so with a K28.5 in time a coarse window ends by cycle 61 and a fine one by
cycle 81. Without data frames a K28.5 comes within every 16 symbols (Time to
train), so these are the ends of every passing window without frames.

A hunt ends in the first cycle from cycle 20 on in which ``rx_lane`` reports
the lane locked. The relock is held from cycle 1 to cycle 17, and the lane
locks on the first comma that reaches its comma search after that, so the
lock is registered at the end of cycle 18 at the earliest. The judgment at
the start setting then counts its symbols from the cycle after the lock.

At the pins these ends are a bound only, because the pipeline from the pin
to the decoder output takes 30 to 43 ns on ports 0 and 1 and 80 to 111 ns on
ports 2 and 3, and a comma off the boundary is reported with the next symbol,
20 ns later. A check at the pins must allow the later of these on each port.

The skip covers the longest of these paths. The first bit of a symbol reaches
the pins 18 ns before its last one, so on ports 2 and 3 a symbol can hold bits
that entered the pins up to 111 + 18 = 129 ns before it is decoded, and a
comma off the boundary among them is reported 20 ns later still, 149 ns in
all. The 8 skipped symbols last at least 20 cycles (160 ns), so every judged
symbol on every port was sampled at the new setting. With 6 skipped symbols
(at least 120 ns) a judgment at a start setting that lies exactly on an edge
could fail on bits from the setting before the move.

The held relock does the same for the comma that fixes the boundary. The lock
is registered two cycles before the comma leaves the decoder, so on ports 2
and 3 a comma whose first bit entered the pins before the last step can lock
the lane up to 111 - 16 + 18 = 113 ns after cycle 0, and the first lock
allowed comes at 152 ns. Such a comma matters because the move to a start
setting can cross the jitter band of an edge, where the data is taken one bit
late. For example, lane 0 of port 3 of ``training_skew`` (skew 414 ps) fails
64 and moves on to 48, passing settings 52 to 63 in the band. With a relock in
cycle 1 alone, the lane locked at the end of cycle 2 on a comma captured at
settings 53 and 52, one bit off the boundary of 48, so every judged symbol at
48 failed although the setting is 86 ps clear of the band, and the lane went
on to its other eye from 80.

Search
^^^^^^

Each lane searches in five steps.

====  ===========  ============================================================
Step  Name         What the lane does
====  ===========  ============================================================
1     Start        LOADN sets 64. The lane hunts for a comma and then judges
                   the setting (coarse). If it fails, the lane gives up its
                   boundary and tries 48, 80, 96 and 112 in turn, hunting
                   for a comma and judging at each. If all five fail, the
                   lane starts over. The setting that passes is the start
                   setting ``S``. A lane that starts over begins again at
                   64 and takes the settings in the same order, unless the
                   judgment that failed was made at ``S`` itself. Such an
                   ``S`` may lie on an edge, so the lane then begins at the
                   start setting after it.
2     Low side     From ``S`` the lane moves down 8 steps at a time (the last
                   stride stops at 0) with a coarse judgment at each, until a
                   setting fails or 0 passes. From the last passing setting
                   it then moves down one step at a time with a fine
                   judgment at each, until one fails or it reaches the
                   coarse setting that failed. The lowest passing setting is
                   ``L``.
3     High side    The lane moves back to ``S`` without judging and searches
                   upward in the same way (the last stride stops at 127).
                   The highest passing setting is ``H``.
4     Centre       The width is ``W = H - L + 1`` steps, and the lane moves
                   to ``floor((L + H) / 2)`` and judges it (fine).
5     Trained      The result is copied for the registers, and the lane
                   keeps its setting. The port's deskew starts once every
                   lane has reached this step.
====  ===========  ============================================================

Every failing judgment of steps 2 and 3 is followed by a fine judgment of a
confirming setting, 8 steps further into the eye than the last setting that
passed, or ``S`` if that is nearer. The confirming setting lies well inside
the eye, away from the jitter at its edge, so it passes unless the lane has
lost its data, through a slip, a clock stop too short for the link monitor to
see, or a burst of errors. If it passes, the lane moves back to the setting
that failed and judges it again (fine). Only a second failure there counts as
an edge, which starts the fine pass after a coarse failure and closes the side
after a fine one. If the repeated judgment passes, the search goes on from
that setting as from any passing one. If the confirming judgment fails, the
lane starts over from step 1. A failing
judgment in step 4 starts it over too. The port keeps training until all four
lanes are trained.

Once a lane is trained it gives up the hold to the port, as before training
existed, so until the port aligns, a code error or a comma off its boundary
makes it hunt for a comma again at its trained setting. A slip during the
wait for the port's first /A/ therefore costs one more comma and no new
training.

A coarse stride can jump over the failing part of the bit into the
neighbouring bit. That setting fails like an edge, because it decodes one bit
off, and the fine search then finds the edge from the passing side, so a
stride never hides an edge.

The five start settings lie at the bit phases 1.6, 1.2, 0.0, 0.4 and 0.8 ns
at 25 ps, and 1.2, 0.4, 0.0, 0.8 and 1.6 ns at 50 ps, so at either step they
are 0.4 ns apart around the bit and any eye wider than 0.4 ns holds one of
them. At 12.5 ps they lie at 0.6 to 1.4 ns of the 1.59 ns range, 0.2 ns
apart, and every eye that has a piece of 0.4 ns or more inside the range
holds one. The narrowest eye of the input budget is 1298 ps (*External
interface timing*, "Storage port inputs"), so the search finds every eye that
the budget allows. An eye narrower than 0.4 ns can be missed, and the lane
then tries the five settings again. Every such restart also restarts the link
monitor's time-out (Disturbances during training), so the port is not reset
for it.

As an example, take a lane whose bits change 0.3 ns before each sampling
clock edge, with a 25 ps step and the sampling model of the simulation,
which samples exactly on the edge. A delay of ``d`` puts the transitions
``d - 0.3`` ns after the edge, so the edges of the eye lie at 0.3 and 2.3 ns
(settings 12 and 92). Setting 64 passes, and the search finds ``L = 13`` and
``H = 91``, so ``W = 79`` and the lane is trained to 52, which puts the
transitions 1.0 ns from the sampling edge on both sides. For a lane whose
bits change 0.5 ns after the edge, the eye starts at setting 60 and ends
beyond the range, so the search finds ``L = 61``, ``H = 127`` (the upper end
of the range) and ``W = 67``, and trains the lane to 94. That is the middle
of what it found, 0.85 ns after one transition and 1.15 ns before the next,
and not the middle of the bit at setting 100. In the device the setup and
hold of the register and the jitter take a part of each edge (*External
interface timing*, "Storage port inputs"), so the eye is narrower than a bit.

Results
^^^^^^^

When a lane is trained, its setting, ``W`` and two flags for an eye that
reaches the lower or upper end of the range (``L = 0`` or ``H = 127``) are
stored in ``clk_rx`` on the data-path reset, so a port reset leaves them in
place until the next training replaces them. They cross to ``clk_ctrl`` as a
held word, where a copy is kept that is cleared while the data path is in
reset, so a port whose clock has stopped does not show the results of
before the reset. They can be read in ``LANE_TRAINING`` (*Scan-offload card
interface*, "Register map").

Time to train
^^^^^^^^^^^^^

The slowest lane decides when the port is trained. The table adds, for one
lane, the longest part of each kind without data frames: five hunts (the
first lock and four failed start settings), coarse passes across the whole
range, the eye's edges at the far ends of both coarse passes, and a failure
on each side both coarse and fine, each followed by its confirming judgment.
No lane meets all of these at once (a lane that fails four start settings
has an eye of under 0.8 ns, which the coarse passes cross in at most 6
judgments), so the sum is an upper bound.

==============================================================  =======  ========
Part                                                            Count    Time
==============================================================  =======  ========
Hunts, a K28.5 within 16 slots                                  5        2.40 µs
Coarse judgments, 5 start settings and 16 over the range        21       11.09 µs
Fine judgments, 7 a side, 4 confirming, 4 repeated, 1 centre    23       15.83 µs
Moves, 80 between start settings and at most 496 in the search  576      9.22 µs
**Training without data frames, from the release**                       **38.6 µs**
==============================================================  =======  ========

A coarse judgment takes 66 cycles (0.528 µs) and a fine one 86 (0.688 µs),
which is the window up to cycle 61 or 81 (Judging a setting) and the cycles
that record the outcome, choose the next setting and set DIRECTION. A hunt
takes at most 60 cycles (0.48 µs): the relock to the end of cycle 17 (144 ns),
at most 16 slots and one cycle until the next K28.5 reaches the comma search
(328 ns), and the cycle in which the lock is seen. The coarse passes judge at
most 16 settings whatever ``S`` is, since their strides of 8 cover the 127
steps once, and a fine pass meets at most 7 settings between a failing coarse
setting and the last passing one. The moves of the search are at most ``S``
down, 128 up and 64 to the centre, 304 with ``S = 112``, and each confirming
judgment with the repeated judgment of the failing setting adds at most 48.
The count of judgments does not depend on the step, so the figure holds for a
step that is off by a factor of two.

Without data frames a K28.5 reaches the lane within every 16 symbols. The
longest run of slots without an /I/ is a sync frame, an /A/ and a sync frame
(15 slots), so every window of 16 judged symbols holds one. Data frames
lengthen judgments and hunts, which wait for an /I/. A data frame lengthens
at most one wait of a lane, by its own length, the idle slot after it, an
/A/ and a sync frame next to it, and we keep 3 slots of lane skew as margin.
How many data frames can reach a training port is set by the credit window.
The card computes a port's limit as the ``credit_count`` of its last good
header, plus that frame's credits, plus the room free in the receive FIFO,
which is at most 16 credits. A retrain does not reset this account
(``rx_commit`` is on the data-path reset), and lost frames take no room, so
between the last good header and the first one after the training the sender
can use at most 16 credits. A credit is 256 bytes, so a frame takes at most 64
payload words and 7 other slots a credit, 71 slots. Sixteen credits therefore
bring at most 16 waits of 71 + 1 + 8 + 3 = 83 slots, 1328 slots or
26.56 µs. A port is trained at most 38.6 + 26.56 = 65.2 µs after the release
of its reset.

After the training the port aligns on the next /A/. The sender puts one in
every 16 idle slots. Data frames are already counted above, and a sync frame
before every idle slot adds at most 7 slots each, so the /A/ comes within
128 slots of the end of the training. With 3 slots of lane skew and 2 cycles
of deskew that is 2.64 µs. The whole frame count falls into the training or
into the wait for /A/, but never twice, because a sender without credit sends
only idles and sync frames. Counted from the release of the port reset, the
training and the alignment take at most 38.6 + 26.56 + 2.64 = 67.8 µs.

Take as an example a port that released its reset while the sender had its
whole window of 16 credits open. The sender can put its frames into the
first judgments of every lane, each of which then ends at the /I/ after a
frame, and the lanes carry on at the pace of idles once the credits are
spent. ``make io-training`` on 8cbc23a sends 5 frames (15 credits) before
the ports align, and both ports train in 24.9 to 36.1 µs.

Step off by a factor of two
^^^^^^^^^^^^^^^^^^^^^^^^^^^

With a 12.5 ps step the range is 1.59 ns, less than a bit, and an eye of
more than 1.59 ns is wider than the range. Both ends then pass, the lane
reads ``L = 0``, ``H = 127``, ``W = 128`` with both flags set, and is trained
to 63, 0.79 ns into the range. The sampling point is then at least 0.79 ns
from either edge. In the simulation, where an eye is a whole bit of 2 ns,
every lane meets at least one end of the range at this step. With a 50 ps
step the range is 6.35 ns, more than three bits, and an eye of 1.4 ns is
28 steps. The search is the same, the centre is found to within one step of
50 ps, and a coarse stride of 400 ps is still shorter than the eye.

Disturbances during training
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- A slip moves the lane's data by whole bits, so every setting fails at the
  held boundary. The first judgment after the slip fails, the confirming
  judgment fails too, and the lane starts over. The longest stretch without
  a judgment is the move back to ``S`` (at most 112 steps), so without data
  frames this takes at most 1.79 + 0.13 + 0.53 + 0.26 + 0.69 = 3.4 µs after
  the slip. The training then begins again at 64, as after the release, and
  the port is aligned at most 3.4 + 38.6 + 26.56 + 2.64 = 71.2 µs after the
  slip. The credit count is spent only once, because it runs from the last
  good header whatever the restarts. When the failing confirmation was made
  at ``S``, the lane begins at the start setting after it and moves at most
  128 steps more between its start settings (2.0 µs), for 73.2 µs at most.

  Starting again at 64 matters because the range is more than a bit at
  25 ps. A start setting near an end can pass inside a piece of an eye that
  the end cuts off, where a setting nearer the middle holds the whole eye.
  For example, a lane whose eye spans settings 20 to 75 also passes at 112
  inside a piece of the next eye, and trained from there it ends at 113 with
  ``W = 28``, about half the distance from the edges that the whole eye
  gives.
- A clock stop of 1.1 µs or more is seen by the link monitor. While the port
  is not aligned, the monitor holds the port reset for as long as it sees the
  clock stopped, with no latch request and no count in ``retrains``. The
  training starts again when the clock returns and ends, with the next
  alignment slot, within 0.1 + 67.8 = 67.9 µs of the return.
- A shorter clock stop freezes the training with its clock. The lane may come
  back a few bits off (the capture FIFO of ports 2 and 3 starts over, and the
  edge-clock divider of ports 0 and 1 may come back on another phase), which
  the judgments handle as a slip, or at the same place. A window that is open
  across the stop sees symbols from both sides of it. It passes only on a
  K28.5 at the held boundary, which a lane that came back off by some bits
  cannot show, and it can fail on the symbols that the stop spoiled even
  where the setting is good. The confirming judgment then passes, and the
  repeated judgment of the same setting passes too, so the search goes on
  and the stop moves no edge. A lane that came back off its bits fails the
  confirming judgment and starts over. A trained lane that comes back off its
  boundary hunts for a comma again.

  As an example, in the ``clock_stop`` run of ``make io-training`` the stop
  meets the coarse judgment of lane 3 at 72 on the high side. That judgment
  fails 48 ns after the clock returns, the confirmation at 64 passes, 72
  passes when it is judged again, and the lane is trained to 90 with
  ``W = 75``, the middle of its eye. Without the repeated judgment the same
  lane closed its high side at 79 after a failure of this kind at 80 and was
  trained to 66 with ``W = 27``.
- A port that is not aligned 100 µs after its training last started is
  reset again by its link monitor for 16 control cycles, with no latch
  request and no count in ``retrains``, and trains from the start.
  ``rx_align`` toggles ``training_restart`` in the first cycle after every
  release of the port reset and whenever a lane starts over (a failed
  confirmation or centre judgment, or all five start settings failed). The
  monitor takes it through a synchronizer like ``rx_alive``, and every
  change starts its 100 µs again. The slowest training and alignment take
  67.8 µs from a release and 69.8 µs from a restart (the 2.0 µs of moves to
  the next start setting added), so the time-out never cuts a training that
  would succeed, also after a restart. It ends a training that hangs, such as
  a hunt or a window on a lane that never shows a comma. A lane whose eye
  holds none of the start settings keeps starting over by itself, and the
  time-out then does not reset the port.
- A reset of the port, by ``RESET`` or by a data-path reset, stops the
  training, and it starts from step 1 when the reset ends. The stored results
  are cleared only by a data-path reset. A transmit reset does not touch the
  training, which needs no credit message. A control reset alone leaves the
  training running. The link monitor then counts its 1 µs of stopped clock
  and its 100 µs without alignment again from the release.

Drift after training
^^^^^^^^^^^^^^^^^^^^

The card does not follow drift once a lane is trained. Training needs settings
that fail, and failing settings would cost frames while the port carries
traffic. After training the sampling point lies ``W / 2`` steps from the
nearer edge found, for example 28 steps or 0.7 ns for an eye of 56 steps at
25 ps. A slow drift of the clock-to-data skew (temperature, voltage) smaller
than that causes no error. A larger one gives code or disparity errors, the
port loses its alignment, the link monitor takes it down 1 µs later as for
any loss, and the retrain trains every lane of the port again. Its records in
flight are lost and named as at any retrain.

Retraining
----------

When a port's clock stops, or its lanes stay out of alignment, the link monitor
waits 1 µs, asks the core to latch the port's committed descriptor pointer,
holds the port reset for 16 control cycles and releases it (``link_monitor``).
The port then trains its lanes and aligns again on the idles, alignment
characters and frames that the storage side sends. Nothing in this sequence
waits for the dispatcher or the output, so output backpressure cannot delay
it. The dispatcher closes the record in flight as lost when its read pointer
reaches the latched pointer. While the port is down, the monitor also resets
it for as long as its clock is stopped, and once more when it has not aligned
100 µs after the release, neither of which counts as a retrain.

Each lane locks on the first comma it sees (``rx_lane``), trains its delay
(Lane training), and the port aligns on the first alignment slot that every
lane shows once all four are trained (``rx_deskew``). Commas come only in
``/I/`` slots, and the interface guarantees an alignment slot in every 16 idle
slots. The worst case is a loss of alignment with the sender's whole credit
window still open:

=============================================================  ==========
Step                                                           Time
=============================================================  ==========
Alignment loss seen, synchronizer and 50 control cycles        1.05 µs
Latch request, latch in the core, acknowledge                  0.1 µs
Port reset of 16 control cycles and its release                0.35 µs
Training without data frames                                   38.6 µs
Waits on data frames, 16 credits of 83 slots                   26.56 µs
Next alignment slot without data frames, with skew and deskew  2.64 µs
**From the loss to the first frame**                           **69.3 µs**
=============================================================  ==========

That leaves 30.7 µs of the 100 µs. A clock stop shorter than the 1 µs
detection time ends this way too and adds its own length, for 70.3 µs at
most. A longer stop is seen from the stopped clock after 1.1 µs, and the port
reset is applied while the clock is still stopped. Its release waits for the
clock, because a synchronous release needs one. When the clock returns, the
reset is released within three cycles, and the port aligns at most 67.9 µs
later. A stop of up to 32.1 µs is therefore over within 100 µs. For a longer
stop we count the 100 µs from the clock's return, since no port can train
without its clock. A slip inside the training ends at most 73.2 µs after the
slip (Disturbances during training).

Link protocol
-------------

The rules for credits, losses, numbering, per-port order and the query switch
were written as two Murphi models before their RTL, and both pass. The models,
their results and what they leave out are in *Link protocol models*. They
changed nine rules of the interface and block documents, listed in that
document's section "Protocol rules", and several of the figures above rest on
them:

- A gap travels as a flag on the next data descriptor, so the receive
  descriptors never exceed 17.
- The first good header after a port reset counts as a gap.
- The credit account is taken from every good header (``rx_commit``), so the
  credits of a discarded frame come back at the next one.
- A storage sender sends a sync frame at least every 10 µs while it sends no
  data frames, whether or not it has data waiting.
- An engine flips its bank only once every record ahead of the epoch mark has
  its verdict.
- Loss notices take entries in the order FIFO.

The models leave out timing, Gray pointers, cycle-level hazards inside a
pipeline stage and the interleaving of two busy ports in the output FIFO.
Those are left to the top-level testbench and to the crossing bounds above.

Record semantics
----------------

The exact rules are in *Scan-offload card interface*, section "Record
semantics". In short, a query is up to 16 paths of object keys from the
record's top level, each path takes the first value found at its place, and
arrays are never entered. Comparator outcomes and the predicate have three
values, so a record that the card cannot decide goes to the host flagged
instead of being dropped. A few examples:

=======================================  ===========================  ================
Record                                   Query                        Result
=======================================  ===========================  ================
``{"status":"shipped","qty":3}``         ``status`` equals            accepted
                                         ``shipped``
``{"status":"pending"}``                 ``status`` equals            dropped
                                         ``shipped``
``{"status":"ship\/ped"}``               ``status`` equals            accepted
                                         ``ship/ped``
``{"qty":2.5}``                          ``qty`` equals 2             host evaluate
``{"st\u0061tus":"shipped"}``            ``status`` equals            host evaluate
                                         ``shipped``
``{"a":[{"b":1}]}``                      ``a.b`` exists               dropped
``{"status":"shipped"``                  ``status`` equals            host evaluate,
                                         ``shipped``                  malformed
=======================================  ===========================  ================

In the third row the escape ``\/`` is decoded before the comparison. In the
fourth, an integer test meets a number with a fraction and gives unknown. In the
fifth the key holds a ``\u`` escape, so it cannot be compared, and every path
still live at that level takes the value unknown. In the sixth the path would
have to pass through an array, so it has no value and ``exists`` is false. The
last record never closes its object, so it is malformed.

Known limits
------------

- The requirements' sustained 800 MB/s from four ports is 47 MB/s above what
  the storage frame format can carry (752.9 MB/s), and the half-input point at
  800 MB/s is 3.9 MB/s above the output link's capacity. Both are recorded under
  Link framing and stay open.
- A stop longer than 16.7 µs cannot end within 100 µs of the stop itself, and
  the retrain time is counted from the clock's return.
- The DELAYF step is assumed to be 25 ps. The search does not depend on it,
  but the trained delays and eye widths are read in steps of unknown size.
- A trained lane does not follow drift. A drift of more than half its eye
  costs a retrain.
- Every retrain now trains, so the frames that arrive before the port aligns
  again are lost and named in loss notices, up to 69.3 µs of traffic (about
  14 KB at the full port rate). Before training, a port whose clock stopped
  aligned inside the sender's preamble of 64 idle slots and lost no frame
  after it.
- A disturbance late in a training can make the link monitor's time-out reset
  the port before the restarted training ends, so such a port aligns within
  100 + 67.8 µs of the first release.
- Records of very short key-value pairs run below the port rate, because
  almost every byte is active (*Design review*, D2).
- An object that a path enters waits for its key's result, about 9 cycles,
  because the lookups of a path's levels follow one another. Records with
  many entered objects on deep paths therefore run below the port rate (see
  Objects passed over).
- The storage side's credit turnaround is assumed to be under 9.6 µs.
- The routed bounds of the clock crossings are not yet checked.
