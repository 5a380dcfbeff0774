Top-level testbench cases
=========================

The top-level testbench is checked against a reference model, the Python
package ``scanmodel`` in ``model/``. The model is written from the interface
document alone. It builds the storage port frames from each port's record
stream, compiles the queries into register writes, and works out which entries
the card must return. Each case is a directory of plain text files under
``tests/cases/``. The testbench reads them with ``$fscanf``, drives the pins, and
writes a capture of the output link, which the model's checker compares with
the case.

Running
-------

=================================================================  =====================================
Command                                                            Effect
=================================================================  =====================================
``make model-py-test``                                             unit tests of the model (in CI)
``make model-py-cases``                                            regenerates every case in place
``PYTHONPATH=model python3 -m scanmodel.cases CASE DIR``           writes one case into ``DIR``
``PYTHONPATH=model python3 -m scanmodel.check DIR CAPTURE``        checks a capture against a case
``PYTHONPATH=model python3 -m scanmodel.check --golden DIR OUT``   writes the capture of a correct card
``PYTHONPATH=model python3 -m scanmodel.query QUERY``               prints the table image of a query
=================================================================  =====================================

The case files are generated and committed together with the generator, and a
unit test fails when a committed case differs from what the generator writes.
The golden capture is there to test the testbench's own capture and check
path before the card is complete.

Query descriptions
------------------

A query is described as a JSON object, and the compiler turns it into every
shadow table word, including the key dictionary and its hash. Keys and string
constants are text, and masks are integers or lists of slot numbers. For
example, status equal to "shipped" with an amount from 100 to 5000::

   {"query_id": 1,
    "paths": [["status"], ["amount"]],
    "slots": [{"op": "str_eq", "path": 0, "const": "shipped"},
              {"op": "int_range", "path": 1, "low": 100, "high": 5000}],
    "products": [{"care": [0, 1]}]}

The compiler refuses a query beyond the limits of the interface document with
a message that names the limit. It searches seeds until every dictionary entry
has its own index, and it reports the number of seeds tried when none works.

Case files
----------

=======================  ==========  ================================================
File                     Reader      Contents
=======================  ==========  ================================================
``port<p>_frames.txt``   testbench   frames to send on storage port ``p``, in order
``port<p>_events.txt``   testbench   clock stops, slips, pauses, destroyed /S/ symbols
                                     and retrains that must spare the other ports
``spi.txt``              testbench   register script
``tx_credit.txt``        testbench   credit limits the host sends on ``tx_credit_p``
``expect.txt``           checker     expected entries of every port
``channel.txt``          testbench,  lane skews, jitter and drifts of the board channel,
                         training    and what the training check expects (training
                         check       cases only, see Board channel and lane training)
=======================  ==========  ================================================

Every file read by the testbench starts with one line that names its generator.
The testbench skips it with ``$fgets``. After it come whitespace-separated
tokens, and the file ends with the token ``end``. Words are eight hex digits
without a prefix, addresses are four hex digits, and counts, indices and times
are decimal.

Port frames
^^^^^^^^^^^

Each data frame is given as::

   frame <index> <credit_count> <credits> <words>
   <the five words of its sync frame>
   <the words of the data frame>

``index`` counts the frames in the file from 0, and events refer to it. The
words are the slots between /S/ and /T/ (header, payload and CRC), with byte
``k`` of a word on lane ``k``. The sync frame carries the counts of the data frame
after it, so it can be sent in its place while the port waits for credit.
Frames with an injected CRC or payload error already hold the wrong word, and
frames that the storage side loses are left out of the file, so the next
header shows the gap. A frame with a data slot where its /T/ is due holds one
word more after its CRC word (``0x20202020``), and its CRC word is taken over
the header, the payload and that word.

The testbench sends the frames in file order and follows the sender rules of
the interface document. In particular:

- After the start and after every clock stop it sends at least 64 idle slots
  with at least four /A/ slots, then the sync frame of the next data frame.
- Between frames it sends idle slots, with /A/ in place of /I/ at least once in
  every 16 idle slots.
- The credit limit of every port is 0 at the start. A data frame may start when
  ``credit_count + credits`` is at most the last received ``credit_limit``
  (modulo 2**32). While it waits, the testbench sends the frame's sync frame
  every 5 us.

Port events
^^^^^^^^^^^

Each event line has four fields.

=================  ===============================  ==============================================
Event              Fields                           Action
=================  ===============================  ==============================================
``stop``           ``frame slot ns``                after ``slot`` slots of the frame (the /S/
                                                    counts as slot 1, 0 means before it), stop
                                                    the forwarded clock and hold the lanes for
                                                    ``ns``, then train again; a frame cut this way
                                                    is not sent again
``slip``           ``frame slot bits``              at ``slot`` of the frame, counted as for
                                                    ``stop``, delay lane 1 by ``bits`` more bit
                                                    times for the rest of the run, so the lanes
                                                    lose alignment. A frame cut this way is not
                                                    sent again, and the sender goes on as after
                                                    a clock stop.
``destroy_start``  ``frame 0 0``                    send an /I/ slot in place of the frame's /S/
``pause``          ``frame 0 ns``                   send idle slots for ``ns`` before the frame,
                                                    or until a reset of the port
``await_reset``    ``frame 0 0``                    send idle slots before the frame until a
                                                    reset of the port from the register script
                                                    has come and gone, and fail after 1 ms
``keep_aligned``   ``frame 0 0``                    the other ports' ``status_led`` must stay high
                                                    through the retrain of the stop or slip at
                                                    this frame
``keep_rates``     ``frame 0 0``                    as ``keep_aligned``, and every other port must
                                                    also send its full framed rate less one frame
``train_stop``     ``frame after_ns ns``            during the training before the frame (frame 0:
                                                    the first training), ``after_ns`` after the
                                                    training began, stop the clock for ``ns`` and
                                                    start the training preamble again
``train_slip``     ``frame after_ns bits``          likewise, delay lane 1 by ``bits`` more bit
                                                    times
``live_training``  ``0 0 0``                        through every training of the run, send sync
                                                    frames and data frames as credit allows, in
                                                    place of idles until ``status_led`` rises
``credit_gap``     ``frame characters ns``          before the frame, let the sender's credit
                                                    receiver hear a test message in place of the
                                                    card's line: ``characters`` of its six
                                                    characters, ``ns`` of idle line, then the rest
                                                    of it, or a whole message when ``ns`` is 768
                                                    (12 bits) or more
=================  ===============================  ==============================================

By default a sender idles after every port reset and retrain until its
``status_led`` is up, so no frame is lost to a training. The interface lets
the storage side go on as at any other time (*Scan-offload card interface*,
"Storage port frames"), and ``live_training`` does that. The sender then
writes an ``align`` line to its run log for every /A/ slot it sends while
``status_led`` is low, because the checker needs them to find the frames that
arrived after the port aligned. A live sender has no wait, so its
``train_stop`` and ``train_slip`` come between two frames, or between two idle
slots while it waits for credit, once their time has come and while
``status_led`` is still low. A sync frame follows them, as after any
training.

A test message of ``credit_gap`` repeats the last limit that the sender
heard, so it never gives a credit that the card did not. The sender switches
to it, and back to the card's line, only while the card's line lies between
two messages, which it finds from a stop bit that no start bit follows
within half a bit (the card leaves no idle bit inside a message). It logs
each test message with its start, its part, its gap and the start of what
follows the gap.

At one frame the pause comes first, then the wait for a reset, then a stop
before the /S/ and a slip before the /S/.

Register script
^^^^^^^^^^^^^^^

================  ==================================  ===============================================
Step              Fields                              Action
================  ==================================  ===============================================
``write``         ``address count``, then ``count``   one write transfer (command ``0x02``)
                  words
``read``          ``address count``, then ``count``   one read transfer (command ``0x03``); a word
                  pairs of expected value and mask    passes when it equals the expected value in
                                                      the bits of the mask
``commit``        ``query_id``                        write ``query_id`` to ``COMMIT``
``poll``          ``address mask value timeout_ns``   read until the masked word equals ``value``,
                                                      and fail after ``timeout_ns``
``start``                                             the ports start training and sending
``wait_frames``   ``k``                               wait until every port has sent ``k`` data
                                                      frames, or all of its frames
``wait``          ``ns``                              wait for ``ns``
``wait_done``     ``ns``                              wait until every port has sent all of its
                                                      frames, then ``ns`` more
``reset``         ``bits ns``                         write ``bits`` (hex) to ``RESET``, wait ``ns``
                                                      and write 0, then place the first access of
                                                      each domain reset in its first cycle (see
                                                      Resets below)
``reset_ctrl``    ``ns``                              hold the control domain alone in reset for
                                                      ``ns``, then start the next transfer in the
                                                      first ctrl cycle after it
``record``        ``address count``                   one read transfer whose words go to the
                                                      training log for the training check
================  ==================================  ===============================================

The script writes only the table words that differ from what the shadow bank
already holds, and it takes both banks to read as zero at power-on. The next
query of a case is written into the shadow bank before ``start``, so that its
``commit`` follows ``wait_frames`` within one SPI transfer. At the end the
script takes a snapshot and reads the port counters that the model predicts
exactly: ``oversize``, ``lost``, ``frames`` and ``bytes``, and also ``accepted``,
``host_evaluate`` and ``rejected`` when the case has one query, and
``frame_errors`` when the case asks for it (``frame_extra_slot``). A case with a
data-path reset reads ``frames`` and ``bytes`` with a mask of 0, because they
restart at a moment that only the run log shows, and the checker compares them.
After every reset the reset cases also write ``SNAPSHOT`` and read offsets 5 to
9 of every port with a mask of 0, so that the checker can compare ``lost``,
``frames`` and ``bytes`` with the frames the senders had sent (see Counters
below). Such a read takes about 160 us for the four ports.

Host credit
^^^^^^^^^^^

Each line ``limit <time_ns> <value>`` gives the ``credit_limit`` that the host
sends from ``time_ns`` after ``start`` on. The testbench sends a message at least
every 10 us.

Capture
^^^^^^^

The testbench samples ``tx_lane_p[7:0]`` on both edges of ``tx_clk_p`` from the
start of the run until ``wait_done`` ends. It writes one hex byte a line for
every edge, bit ``k`` from lane ``k``. The checker finds the symbol boundaries and
the lane skew itself, so the phase of the first sample does not matter. A
sample with an unknown bit cannot be written as a hex byte and fails the
check. A code or disparity error after the link has aligned is a failure, unless
the case allows cut frames.

Expected entries
----------------

``expect.txt`` is read by the checker only.

=====================================  ==============================================================
Line                                   Meaning
=====================================  ==============================================================
``queries q ...``                      query IDs in the order they are committed
``allow_cut 0|1``                      frames cut by a transmit reset are allowed
``switch port q seq``                  from record ``seq`` on, the port's records carry query ``q``
                                       or a later one
``record port seq q:verdict,... d``    a record, its verdict under every query and its bytes in hex
                                       (``-`` when no query returns it)
``oversize port seq complete|cut d``   an oversize record and the bytes the card received of it
``loss port first last``               a loss notice
``core_reset port first last q r``     a data-path reset (see How losses are predicted)
``retrain_limit_us t``                 a retrain longer than ``t`` us fails, and so does a disturbance
                                       after which ``status_led`` is not seen to drop and rise
``commit n port after before``         commit ``n`` of the run (0 is the one before ``start``) must
                                       complete after the port's frame ``after`` has ended and before
                                       frame ``before`` begins (-1 for no bound)
=====================================  ==============================================================

The checker decodes the capture into frames and checks each frame's CRC,
length, padding, ``frame_number`` and ``byte_count``. ``frame_number`` counts data
frames from 0 and ``byte_count`` payload bytes from 0, and a sync frame carries
the values of the next data frame. A frame sent again with the same
``frame_number`` and ``byte_count`` must be identical, and it is counted once.
Between frames, 16 idle slots in a row without /A/ are a failure.

Entries are then compared port by port, in order. A verdict of ``accept`` gives
an entry with no flag, ``host`` one with ``host_evaluate``, and ``malformed`` one
with ``host_evaluate`` and ``malformed``. A ``reject`` or ``blank`` record gives no
entry. The query ID in a record's tag must be one that was committed, must
never go back on its port, must lie in the record's switch window (see Query
switch timing) and the record's verdict under that query must match. A record
whose window holds two queries may carry either. A loss notice
must have ``loss`` alone, ``sequence`` equal to ``first`` and ``last`` in its four
bytes, and its query ID is not checked. An oversize record gives fragments of
4096 bytes with ``oversize``, and a last fragment with ``last`` that holds the
rest of the record. The last fragment is empty when the length is a multiple
of 4096, and also when the record was cut by a loss, in which case the loss
notice follows.

The checker prints one line for every mismatch and ends with
``N passed, N failed``. It exits with 0 only when nothing failed and something
was checked. A capture it cannot read, a missing ``expect.txt`` and an empty
capture are failures.

Given the testbench's run log (``--log DIR``, which ``run_case.sh`` always
passes), the checker also checks credits and retrains. A run log it cannot
read, or one without sample times, is a failure. Without ``--log`` it says that
these checks were not run.

==================  ==========================================================================
Check               Rule
==================  ==========================================================================
Output credit       Every output data frame, resent ones included, starts when the last
                    ``credit_limit`` that had reached the card, less the frame's
                    ``byte_count``, covers its length. After a transmit reset no data frame
                    starts before a fresh message has reached the card.
Storage credit      Every credit message to a sender is at most 16 credits above the highest
                    credit count that the sender's headers, data and sync alike, had carried
                    when the message began.
Credit gap          After every release of the transmit reset (alone or as part of a data-path
                    reset), every storage credit line stays high for at least 768 ns (12 bits)
                    before its next start bit. The gap is counted from the release, or from the
                    line's last rise if that comes later. Every release that the host model
                    saw must be in the log for all four lines. A line that sends no message
                    after a release is noted and not checked, and a case with transmit resets
                    in which no line could be checked fails.
Credit time-out     Every ``credit_gap`` of the case is in the sender's log. From 12 idle bits
                    on, the part is dropped and the whole message after the gap is taken
                    with its limit. Below 12 bits, nothing is dropped and the message is
                    taken whole from its first character.
Credit cut          A sender drops a part credit message after 12 idle bits and takes the
                    message whose start bit ended the wait. In a case whose ``expect.txt``
                    holds ``cut_every_line 1`` (``tx_reset``), every storage credit line must
                    show at least one such cut. Other cases cannot ask for it, because a reset
                    that falls between two messages of a line, or in the first character of
                    one, cuts nothing there (``core_reset_mid_traffic`` on 22e747c).
Counters            Every read of ``lost``, ``frames`` and ``bytes`` after a ``SNAPSHOT``
                    matches the frames the sender had sent (see Counters below).
Retrain time        Every retrain ends within ``retrain_limit_us``, when the case sets it.
Commit place        Every ``commit`` line of the case holds, every commit after the first has
                    one, and the run commits the queries of the ``queries`` line in that order.
Switch window       Every record carries a query that its switch window allows (below).
Other ports         During a retrain marked ``keep_aligned`` or ``keep_rates``, no other port's
                    ``status_led`` drops. Under ``keep_rates`` every other port sends at least
                    188.2 MB/s (its full framed rate) times the retrain's length, less 512 bytes.
==================  ==========================================================================

A message reaches the card in the middle of its stop bit, and a frame starts
at its /S/ on the pins, so the output credit check is slightly lenient by the
card's own pipeline delay. The storage credit check counts the sender's
headers instead of the frames the card received, because a frame lost on the
link is counted by the next header that arrives. The rate check counts the
bytes of each frame in proportion to the part of the frame inside the retrain.

Query switch timing
^^^^^^^^^^^^^^^^^^^

The checker does not take a record's query from its tag. For every commit it
works out, from the run log alone, which records of each port must keep the
old query and which must take the new one, by the rule of the interface
document (section Switch timing), and then checks the tag against that. The
commit time ``T`` is the SCK edge that the testbench logs. The records and
their byte positions come from the case's frame files, and the frame times and
credit messages from the senders' logs.

- A record must take the new query when it starts at or after the end of the
  last frame whose /T/ can have reached the pins by ``T`` + 1 us. A sender logs
  a frame's end after /T/ and one idle slot, so the checker takes /T/ 20 ns
  before the logged end.
- A record must keep the old query when its first 64 bytes (all of it, if
  shorter) lie before the position that every credit message begun before
  ``T`` shows as read. A message with limit ``L`` leaves ``256 * (16 - (L -
  U))`` bytes unread, counted back over the frames that the sender had begun
  and that the card keeps: frames with a good CRC and their /S/, not cut, and
  not ended within 1 us before a clock stop.

Frame times are those of the sender, and the lanes reach the pins up to 60 ns
later, so near that edge a frame's /T/ counts as arrived when it may have.
The window is otherwise exactly the interface's. On a port that pauses around
the commit it closes to one record boundary, and under traffic it spans a few
records (512 to 1,024 bytes in most switch cases of ``make top-cases`` on
53e6de1, runs/switch). A record whose start no good frame shows, such as one
that begins in a discarded frame, gets no window.

How losses are predicted
^^^^^^^^^^^^^^^^^^^^^^^^

The model follows the card at the level of frames, as the section Losses of
the interface document describes. A discarded frame, a good header whose
``byte_count`` is not the expected one, a clock stop, a slip and a port reset
(at its ``await_reset`` frame) are gaps. At a gap the
record in flight, if any, gets a notice of its own, and the next good header
gives the second notice and the point where records resume. A dropped frame
and a frame without its /S/ are found at the next header, which gives the same
notices as a frame discarded on the spot. The first good header after the
start sets the numbering and gives no notice.

The model also counts ``frame_errors``, one for every discarded frame and one
for every good header whose ``byte_count`` is not the expected one. A frame
with a bad CRC, a payload error, a destroyed /S/ or a data slot where its /T/
is due is one discarded frame, and the good frame after it is out of step, so
together they count two. A frame lost on the link counts one, and two
discarded frames in a row before a good one count three. The interface does
not say how a port-down is counted, so the generator refuses a ``frame_errors``
read on a port with a clock stop, a slip, a port reset or a live training.

A data-path reset loses one run of records on each port without a notice
(*Design specification*, section "Records lost at a reset"). The generator
cannot know when the reset comes, so ``expect.txt`` holds a wide window: the
records that end less than 53,760 bytes before the end of the frames of the last
``wait_frames``, and the first records of the next few frames as resume points
(``r``, a list with commas). A reset marked ``drained`` comes while every sender
waits and the card has had time to send everything. The run log then fixes the
window. The ``core_reset`` lines give the rise of the reset, and the sender logs
give the frames each port had sent and the first one it started after it. From
these the checker takes, for each port:

- the resume point, the first record that starts in the frames started after
  the reset, as the only one allowed;
- the received point, the first record that the frames ended 100 ns before the
  reset do not hold whole;
- the start of the window, as far back as 53,184 bytes of returned records
  before the received point reach, and no further than the last reset's resume
  point. A drained reset allows no returned record there.

The checker takes the restart of the output link's ``frame_number`` and
``byte_count`` at 0 as the reset and wants one restart for every reset. Entries
before the restart must follow the port's records without a gap, the lost
records must form one run that ends just before the resume point, and the
returned records in the run that come before the received point may hold no
more than the bound. Over the four ports, those bytes beyond 36,800 a port may
add up to no more than the 16,384 of the output FIFO. Entries after the restart must go on without a gap and
carry query ``q`` or a later one, and no record may come twice. Without the run
log the checker falls back on the window of ``expect.txt``.

A port with ``live_training`` loses the frames that arrive before it aligns.
The generator cannot know when the port aligns, so ``expect.txt`` holds the
losses of a sender that waits, and the checker replaces them with a
prediction from the run log. The port aligns on an /A/ slot, so a frame is
either lost whole or received whole. In a retrain the data frames that the
sender started between the beginning of the training and that /A/ are taken
as discarded frames and run through the same model as above. The first good
header after the alignment then gives the notice of the records that started
in the lost frames, and records resume at its ``record_count``. At the first
training after the start the sender has no credit, so only sync frames are
lost, and the first good header sets the numbering without a notice.

A training that a data-path reset starts (one that begins between the reset's
rise and the port's first rise of ``status_led`` after it) names nothing,
because the card has no expected record number after the reset. Its lost
frames fall in the reset's run, and the checker takes the port's resume point
from the first frame that the sender started after the aligning /A/ instead
of after the reset. The counters of a live port after the run then count from
that resume point and from the frames started after the last reset.

A disturbance can also come while a live port trains, so that the
training never aligns by itself. The checker then joins it to the training
that follows. The frames lost are those that the sender started from the
beginning of the first training up to the /A/ that the last one aligned on,
and each part is named or not by the rule of the training it belongs to. So
when the data path is reset during a retrain, the frames sent before the
reset are lost as gaps of the retrain and the later ones fall in the
reset's run. A frame that a reset of the port cuts is lost too. The notice
of the record in flight at the port-down may have left before the reset or
fall in the reset's run, and the checker accepts both. A slip, or a clock
stop too short for the link monitor, makes the lanes start over without a
port reset. The port is then aligned within 91.1 us of the disturbance
(*Design specification*, "Disturbances during training"), of which 43.5 us
are the wait for an /A/, so the /A/ it aligns on must not come after the
first one sent 47.6 us after the disturbance ended.

The checker finds the aligning /A/ from the bound on the rise of
``status_led`` (*Scan-offload card interface*, "Storage port frames"). The
sender logs an /A/ as its slot begins, and the slot ends 22 ns later on the
least skewed lane and up to 60 ns after that on the latest one. With the
delay of the board channel from ``channel.txt`` (1.5 ns, the lanes' skews and
the jitter), the /A/ must have begun between about 107 and 293 ns before the
rise in the training cases, and exactly one /A/ sent after the release of the
port reset must lie there. None or two fail the training, and so does an /A/
later than the first one that follows the release by 45.2 us, the longest
training. The counters ``lost``, ``frames``, ``bytes``, ``accepted``,
``host_evaluate`` and ``rejected`` of a live port are read with a mask of 0,
and the checker compares their values after the end of the run with the
prediction.

Counters
^^^^^^^^

The checker rebuilds each port's frames from ``port<p>_frames.txt`` and its
events, marks the frames whose CRC word is wrong or whose /S/ is destroyed,
and walks them with the model in the order of the sender's log. A frame that
the log shows cut is not counted, and the counts start again at every
data-path reset, with the frames started after it. A ``SNAPSHOT`` is taken at
the last SCK edge of its write (``snapshot`` in the run log), and the copy is
made within 1 us of it. For every port, ``frames`` must lie between the frames
that ended 1 us before the snapshot, less those that fill up to 16 credits of
receive FIFO behind them, and the frames that ended 1.1 us after it. ``bytes``
must be the payload of exactly that many frames. ``lost`` must be a sum of
whole notices in order. It holds at least the notices that lie 34,748 bytes of
stream before the lowest frame count, which is what two rings can hold (16,352
bytes each and a newline for each of their 1,022 records at most), and at most
the notices that the highest frame count has revealed. A snapshot after ``wait_done`` is exact: every
frame sent since the last data-path reset and every notice. On a live port
the frames lost in its trainings are taken out first, so they are neither
counted nor reveal anything, and the notice of their records comes with the
first good header after the alignment. Without the prediction of those
frames a read of a live port fails.

The interface states these windows only in part. It says that ``frames`` and
``bytes`` count a frame as it leaves the receive FIFO, that up to 16 credits
of frames can wait there, that ``lost`` can trail by the notices behind the
records in the two rings, and that a copy is complete within 1 us of its
write. It does not say how long a frame takes from its /T/ at the pins to
the receive FIFO. We take 1 us, the time within which a frame may still be
lost with a clock stop (*Scan-offload card interface*, "Resets and
port-down"), so a frame whose /T/ came 1 us before the write is in the FIFO
when the copy is made. It does not give the rings' size as such either, and
we take the 32,704 bytes from the 36,800 a port that a data-path reset can
lose beyond the output FIFO, less the 4,096 of the receive FIFO, and add a
newline for each record.

Cases
-----

====================================  ======  =========================================================
Case                                  Ports   Content
====================================  ======  =========================================================
``smoke``                             0-3     mixed orders in short frames, one query, a pause on port 2
``skip_string``                       0, 1    skipped objects whose landing block starts inside a
                                              string, on a quote and after a backslash, at every offset
                                              in a 16-byte block
``losses``                            0-2     the example of the section Losses on port 0, and a
                                              payload error, a dropped frame, a destroyed /S/ and two
                                              CRC errors in a row on port 1
``crc_twenty``                        0, 2    twenty CRC errors on port 2, then full-length frames
``clock_stop``                        0, 1,   a 3 us clock stop inside a frame on port 3 and between
                                      3       frames on port 1, with the host credit held at 2048 bytes
                                              for 40 us
``query_switch``                      0-3     a second query committed after 20 frames of every port
``oversize``                          1, 2    records of 8192 to 20000 bytes, and one cut by a CRC error
``escapes``                           0       every two-character escape in keys and values, ``\u``
                                              keys and values, and integers at the signed 64-bit limits
``tx_reset``                          0-3     transmit resets of 2 us after 15, 30 and 45 frames of
                                              every port, which together cut a credit message on
                                              every storage credit line, and the counters read after
                                              each
``smoke_faults``                      0-3     the CI case: short frames with a CRC error, a destroyed
                                              /S/, a pause, a 3 us clock stop and a reset of port 0,
                                              the counters read after it, and the host credit held
                                              at 4096 bytes for 60 us
``retrain_backpressure``              0-3     host credit held at 2048 bytes for 600 us while port 2
                                              fills the card with accepted records. A 2 us clock stop
                                              cuts the last frame port 2 is granted, and a slip of lane
                                              1 by one symbol follows 40 us later. A 20 us stop comes
                                              once the credit is free. Every retrain must end within
                                              100 us and leave the other ports aligned and at their rate.
``reset_each_domain``                 0-3     two data-path resets with the senders waiting and the
                                              card drained, followed by a counter read and a shadow
                                              table write, then a reset of each receive port, a
                                              transmit reset and a control reset, each in mid-traffic,
                                              and ``lost``, ``frames`` and ``bytes`` of every port read
                                              after every reset
``credit_window_lost``                0, 1    eight full frames of port 1, its whole window of 16
                                              credits, lost on the link and recovered from sync frames
``commit_port_idle``                  0-2     a second and a third query committed while port 2 has
                                              sent all of its frames and port 3 has none
``commit_port_down``                  0-3     the second query committed during a 20 us clock stop of
                                              port 2, whose last frame comes 250 us later, then a
                                              third query
``commit_one_record``                 0-3     the second query committed while port 3 holds back its
                                              last record, which alone follows it, then a third query
``second_port_down``                  0, 2    two clock stops on port 2 within 7 us, while the host
                                              credit trickles in at 51.2 MB/s and the dispatcher of
                                              port 2 waits for ring space
``core_reset_mid_traffic``            0-3     a data-path reset after 160 full frames of every port,
                                              and the counters read 30 us later
``core_reset_during_switch``          0-3     a data-path reset while the third query's commit waits
                                              behind records that the withheld host credit holds back,
                                              and the counters read after it
``core_reset_after_switch``           0-3     a data-path reset just after all eight engines took the
                                              third query, and the counters read after it
``eighteen_slots``                    0-3     five queries committed in turn, whose slots 16 and 17 hold
                                              every comparator kind (``int_eq`` and ``int_range`` at the
                                              signed 64-bit limits, 32-byte ``str_eq`` and
                                              ``str_prefix``, ``is_true``, ``is_false``, ``is_null`` and
                                              ``exists``), each read by a plain and an inverted literal
                                              that alone decides a record, with unknown values from
                                              ``\u`` escapes and non-integers
``query_switch_18``                   0-3     a 16-slot program, two 18-slot ones and a 16-slot one again
                                              in the bank that held 18 slots, whose products read slots
                                              16 and 17 inverted, committed under traffic
``commit_mid_record``                 0-3     the second query committed while ports 0 and 3 pause 128
                                              bytes into a record that only it returns, port 1 pauses
                                              at the end of such a record and port 2 runs on
``training_skew``                     0-3     every lane its own skew from -0.8 to +0.8 ns, one lane of
                                              every port beyond what the centered DELAYG samples, full
                                              frames on every port
``training_drift``                    0-3     every lane drifts by up to 60% of the margin its trained
                                              delay leaves, over 600 us of traffic, then lane 2 of port
                                              2 goes on past its eye edge while its sender waits before
                                              frame 400, and the port must retrain there
``training_clock_stop``               0-3     clock stops of 3 us and 0.5 us during the first training of
                                              ports 0 and 1, and during the retrain of ports 2 and 3
                                              after a stop before a frame and one in mid-frame
``training_lane_slip``                0-3     slips of lane 1 by 1 and 3 bits during the first training
                                              of ports 0 and 1, and by 2 and 1 bits during the retrain
                                              of ports 2 and 3 after a clock stop
``training_resets``                   0-3     a reset of port 1 during its first training, a transmit
                                              reset during its next one, a reset of port 2 and a
                                              data-path reset while it trains, and a control reset while
                                              every port trains after that, with port 2 carrying no
                                              frames
``training_step_half``                0-3     a spread like that of ``training_skew`` with a DELAYF step
                                              of 12.5 ps, whose range is shorter than a bit
``training_step_double``              0-3     the same with a step of 50 ps, whose range holds three
                                              bits
``training_reset_stopped``            0-3     port 3 stops its clock after frame 39 for 250 us, and
                                              the data path is reset 76 us into the stop while the other
                                              senders wait. Port 3's ``LANE_TRAINING`` words are read
                                              before the reset and must read 0 from the first core cycle
                                              after it, then port 3 trains again when its clock returns
``training_live_frames``              0-3     the channel of ``training_skew``, full frames on every port,
                                              and ports 0 and 1 sending through their trainings
                                              (``live_training``) and stopping their clocks for 3 us in
                                              frames 30 and 45, so the frames sent before they align
                                              again are lost
``training_live_reset``               0-3     the channel of ``training_skew``, full frames on every port,
                                              and a data-path reset after 100 frames while ports 1 and 2
                                              send through their trainings, so the frames they send
                                              before they align again fall in the reset's run
``training_live_port_reset``          0-3     the channel of ``training_skew``, full frames on every port,
                                              and a ``RESET`` of port 1 after 60 frames and of port 2
                                              after 160, each in mid-frame while it sends through its
                                              trainings and the other ports run on, with the counters
                                              read after each reset
``training_live_retrain_reset``       0-3     the channel of ``training_skew``, full frames on every port,
                                              ports 1 and 2 sending through their trainings, a slip of
                                              lane 1 of port 1 in frame 101 and a 3 us clock stop of port
                                              2 in frame 100, and a data-path reset written while both
                                              retrain
``training_live_retrain_reset_down``  0-3     the slip of ``training_live_retrain_reset`` in frame 101 of
                                              port 1, which pauses for 120 us before frame 100, and a
                                              data-path reset written once port 1 must be down and
                                              taking hold before it can have trained again (see Reset
                                              in a retrain), with port 2 sending through its trainings
``training_live_disturbed``           0-3     the retrains of ``training_live_frames`` on ports 0 and 1,
                                              and one after a stop in frame 60 on port 2, disturbed
                                              while they carry frames, by a 3 us clock stop, a slip of
                                              lane 1 by one bit and a 0.5 us clock stop
``training_live_counters``            0-3     the channel of ``training_skew``, full frames on every port,
                                              3 us clock stops of the live ports 0 and 3 in frames 100
                                              and 205, and the counters of every port read under traffic
                                              after 20, 100, 205 and 300 frames
``credit_timeout``                    0-3     test messages with an idle gap of 10 to 15.6 bits inside,
                                              two on every storage credit line, and a transmit reset
                                              after 55 frames
``parser_queue_skip``                 0       a record of 1533 bytes and eleven short ones in full
                                              frames, with paths of two levels, repeated keys, carriage
                                              returns, tabs and raw bytes above 0x7F, on which the
                                              parser's event queue took an entry while full
``frame_extra_slot``                  0, 1    seven discarded frames on port 1, one of them a 100-byte
                                              frame with a data slot where its /T/ is due, and a frame
                                              lost on the link, with ``frame_errors`` of both ports read
                                              at the end
====================================  ======  =========================================================

Rate cases
^^^^^^^^^^

``tools/rate_case.py`` writes the full-length rate cases, which ``make rate``
runs and measures. Every port sends full 512-byte frames of records of one
length, with no error or pause, and the host credit is never withheld. Unless
the table says otherwise, a record is ``{"id":…,"note":"…","sku":"…"}`` and ends
in a 32-byte value. The query is the specification's worst case for 18 slots.
Every slot is a 32-byte string test on ``sku``, ``str_eq`` and ``str_prefix``
on each of nine constants that differ only in their last two bytes, and each
of the nine products takes the two slots of one constant.

================================  =====  =======  ========  ==================================================
Case                              Bytes  Records  Accepted  Records
================================  =====  =======  ========  ==================================================
``rate_string_slots``             128    1536     5%        plain
``rate_half_acceptance``          128    1536     50%       plain
``rate_throttled``                128    3584     60%       plain, the output link sets the pace
``rate_escaped_values``           128    1536     5%        every ``/`` of the value sent as ``\/``
``rate_bound_records``            120    2048     5%        plain, 2.5 ``C`` for 18 slots
``rate_dense_short_keys``         128    1536     5%        short pairs, keys of one to three letters, 18.5
                                                            pairs a record on average, ``sku`` last
``rate_one_letter_keys``          128    1536     5%        pairs of a one-letter key and a one-digit value,
                                                            19.75 a record on average, ``sku`` last
``rate_small_skipped_objects``    128    1536     5%        four 7-byte objects that no path reaches, each
                                                            across a ring block boundary, ``sku`` last
``rate_short_pairs_127``          127    1536     5%        21 pairs of a one-letter key and a one-digit
                                                            value, the last one ``q``
``rate_spread_slots``             128    1536     5%        16 pairs of a one-letter key and a string, each
                                                            value with a walk of its own (below)
``rate_nested_objects``           128    1536     5%        paths of three to eight keys, unmatched objects of
                                                            7 to 20 bytes at levels 1 to 3 (below)
``rate_nested_above_leaf``        128    1536     5%        the same query, unmatched objects beside the
                                                            parent of a matched leaf (below)
================================  =====  =======  ========  ==================================================

Bytes is the length of a record without its newline, and Records is the
number that each port sends. In the
short-pair cases a rejected record ends in ``sku`` with a string of one to
three letters, which still costs the whole slot walk. ``rate_short_pairs_127``
is the record of *Design review*, D2, for example::

   {"u":5,"t":0,"k":1,"v":6,"h":6,"r":7,"j":3,"y":0,"z":2,"p":2,"l":0,"n":3,"x":0,"i":8,"a":1,"d":0,"g":8,"s":6,"b":2,"f":3,"q":0}

Its values are digits, which a string slot settles at the value start, so
this case has a query of its own. Slot ``2k`` is ``int_eq`` and slot ``2k+1``
is ``int_range`` up to 9, both on ``q`` with the digit ``k+1``, so all 18
slots take one constant read on every record. An accepted record ends in a
digit from 1 to 9, and a rejected one in ``"q":0``.

``rate_spread_slots`` spreads the slots over the record's values instead of
putting them all on the last one. Slot ``k`` is ``str_eq`` on path ``k`` (keys
``a`` to ``p``) for the first 16, slots 16 and 17 are ``str_prefix`` on ``a``
and ``b``, and every constant is 32 bytes, so each of the 16 values has its own
walk of two reads a slot. Product ``k`` is true when path ``k`` holds its
constant. A rejected record is ``{"a":"e","b":"s",…,"o":"g","p":""}``, and an
accepted one carries one constant and drops pairs from the end to stay at 128
bytes.

The two nested cases hold a query whose paths go deeper than the unmatched
objects, so every such object's brace waits for its key's result before the
skip starts. The query has six paths: ``a.b.c``, ``a.b.d.e``, ``a.f.g.h.i``,
``a.f.g.h.j.k``, ``m.n.o.p.r.s.t`` and ``m.n.o.p.r.s.u.v``. The digit at
``a.b.c`` decides the record, through an ``int_eq`` and an ``int_range`` slot
up to 9 for each of the digits 1 to 6, and an accepted record holds one of
them where a rejected one holds 0. Slots 12 to 17 test the leaves of the five
deeper paths for 9 or for 10 to 99, and since those leaves hold digits 0 to 8
their products never hold, although every leaf is still found and walked.
Each record holds ``a.b.c`` and one deeper path, and the rest of its 128 bytes
is unmatched members whose keys (``l``, ``q``, ``w``, ``x``, ``y``, ``z`` and
pairs of them) match no path at any level. Their values are objects of 7 to
20 bytes, flat or holding another object. In ``rate_nested_objects`` they go
into the objects at levels 1 to 3 on the way to the two leaves, as in the
first record of port 0::

   {"ly":{"i":1},"yq":{"qk":263815624},"a":{"b":{"c":0},"f":{"g":{"h":{"j":{"k":7}}},"x":{"b":6}},"xy":{"p":9}},"w":{"z":{"f":70}}}

In ``rate_nested_above_leaf`` they go beside the object that holds each
matched leaf, one level above the leaf, which puts them at levels 2 to 7.
This accepted record has them beside ``b`` and ``s``::

   {"a":{"x":{"p":"lgi"},"b":{"c":5}},"m":{"n":{"o":{"p":{"r":{"ly":{"jvt":593993959159},"s":{"t":2},"w":{"f":3},"zx":{"p":2}}}}}}}

A case passes when the testbench and the checker pass and the four ports
together carry at least 99% of the input that the specification's link
figures allow. Where that is the full rate, every port must also carry 99% of
188.2 MB/s on its lanes, wait for no credit, and show the same card rate at
the output, measured between accepted records of the first and last quarter.

Choices the model makes
-----------------------

The interface document leaves a few outcomes open. The model fixes them as
follows, and the cases keep clear of the last three.

- A record longer than 8192 bytes is forwarded as oversize without being
  evaluated, even when it is blank or malformed.
- An ``off`` slot gives false even when its path's value is unknown.
- ``str_eq`` gives unknown for a string with ``\u`` anywhere, even when the
  string is longer than 32 bytes.
- An oversize record whose length is a multiple of 4096 ends with an empty
  last fragment.
- A CRC error on a sync frame is a gap, so the record in flight is lost. No
  case destroys a sync frame or its /S/.
- A loss before the first good header after the start is not reported. The
  cases keep their first and last frames free of errors.
- Records whose verdict the interface document leaves open (invalid JSON that
  is not malformed) are flagged by the model, and the generator refuses them.

Top-level testbench
-------------------

The testbench ``scan_card_tb`` drives every pin of the card from one case
directory. Each storage port has a sender model with its own forwarded clock,
its own 8b/10b encoder and a decoder for the port's credit stream. An SPI
master runs ``spi.txt`` in mode 0 at 5 MHz, and a host model sends credit
messages from ``tx_credit.txt`` back to back. The card changes its data lanes
and ``tx_clk_p`` on the same edge, so the capture samples the lanes 1 ns after
every edge of the clock, where a board receiver would center its sampling.
A failed register read or poll, a time-out or an unknown level on a control
output ends the run with ``scan_card_tb: FAIL``. Make prints the testbench's
own result and then the checker's.

The testbench also prints how many frames every port has sent when a
``wait_frames`` step begins and when a ``commit`` is written, and it logs the
SCK edge that completes every ``COMMIT`` word. The model's switch bound
assumes that the commit follows the frame that ``wait_frames`` names within
the slack of the case, and the ``commit`` lines of ``expect.txt`` state that.
The checker checks them against the run log, so a case whose table writes and
polls outlast that many frames fails instead of testing another switch than
the one it names.

Where the sender rules leave a choice, the testbench makes it as follows.

- A sync frame is sent after training, and while credit is short it is sent
  when the wait begins and every 5 us after that. Otherwise data frames follow
  one another with a single idle slot between them.
- The idle count starts again at training, so the 64 training slots hold four
  /A/ slots. The /I/ slot that stands in for a destroyed /S/ is not counted.
- A clock stop holds the clock low and every lane at its last level. Bits that
  are still in a lane's skew delay when the clock stops are never sent, as on
  a board.
- A port without frames still trains after ``start`` and then sends idles.
- The host sends no credit message before ``start``.
- The credit receiver drops a part message when its line stays idle for 12
  bits or more, counted from the end of the last stop bit, and logs the cut.
  Below 12 bits it keeps the part. The interface asks a storage sender only
  to drop the part from 12 bits on. The card's own messages have no idle bit
  inside them, so a sender may also drop earlier, and ours takes the latest
  time-out allowed.
- After a slip the sender idles until the card has reset the port, so that
  the reset never meets a data frame. If the port realigns by itself first,
  the wait ends when its ``status_led`` is back, and it ends after 20 us in
  any case. A sender with ``live_training`` goes on with its frames instead.
  An idling sender lets the port find an /A/ within 16 idle slots, well
  inside the link monitor's 1 us, so with it a slip of one bit costs no
  retrain.
- A replayed capture starts once the first host credit message has been sent,
  as the card itself starts no frame before it.
- After the 64 training idles the sender sends idles until its port's
  ``status_led`` is up, and only then the sync frame and the next data frame.
  A port that trains its lanes takes tens of microseconds to align, and the
  frames it would lose meanwhile depend on how long it trained, which the
  model does not know. The sender fails if the port is not up 1 ms after the
  training began. The interface lets a sender go on with frames during the
  training, so the loss of such frames is not exercised.
- Control outputs are checked for unknown levels from 10 us after power-on,
  when the register script begins. ``spi_miso`` is checked when it is sampled.

Resets and the first access
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The testbench watches the outputs of the card's reset synchronizers
(``rst_rx``, ``rst_tx``, ``rst_core`` and ``rst_ctrl`` in ``scan_card``) and
places an access in the first cycle after each of them falls. It prints one
``access`` line for every release, with the cycle counted from the release as
cycle 1.

=========  ========================================================================
Domain     First access
=========  ========================================================================
receive    The sender idles while ``rst_rx`` of its port is high and starts
           training with /A/ on the first bit after it falls, so the symbol reaches
           the pins in the first rx cycle. A receiver cannot see that /A/ before it
           has found a comma, so 64 idles with four /A/ follow it.
transmit   The host cuts the message on the line when ``rst_tx`` rises and starts
           the next one as it falls, so its start bit comes in the first tx cycle.
           The line stays high for at least 12 bits after a cut message, so after
           a reset shorter than 768 ns the start bit comes later.
core       After writing 0 to ``RESET`` the testbench holds the data path in reset
           itself, by forcing ``soft_rst_core``, while the next transfer begins. It
           releases the force just before the rising SCK edge that fetches the
           first read word or completes the first written word, and raises that
           edge in the first core cycle after ``rst_core`` falls. For a shadow
           table write it also prints the core cycle in which ``tbl_we`` takes it.
control    ``reset_ctrl`` forces the input of the ``ctrl_reset`` synchronizer, and
           the next transfer lowers ``spi_cs_n`` in the first ctrl cycle after
           ``rst_ctrl`` falls.
=========  ========================================================================

A sender treats every reset of its port like a clock stop, whether it comes
from ``RESET``, the link monitor or the data path. A data frame that the reset
cuts is not sent again, and the sync frame and the next data frame follow the
training. The first training after ``start`` is not watched, because the port
leaves its power-on reset within three cycles of its clock starting. If the
step after a data-path reset is not a transfer, the force is released at once.
The netlist keeps none of these names, so a build with ``SCAN_CARD_NETLIST``
defined ties them off, and the reset steps then fail.

Retrains
^^^^^^^^

A retrain runs from the end of a disturbance (the clock's return, the slip, or
the release of a port reset) to the port's ``status_led`` rising again after it
dropped. The testbench prints ``retrain port p T us``, and then ``retrain port p
first frame T us`` for the first data frame that the sender starts after it,
which needs credit from the card. Under output backpressure that frame can come
much later than the retrain itself.

A disturbance that begins while the port trains has no drop of ``status_led``
to wait for, so its retrain runs from its end to the next rise. A retrain
that such a disturbance cuts before ``status_led`` is back is logged with the
time -2 and is not timed, and the checker notes it. The later one is timed.

The run log
^^^^^^^^^^^

With ``+log=DIR`` the testbench writes ``tb_log.txt`` and ``port<p>_log.txt``
into ``DIR``. The first holds the capture's sample times (at every gap in the
clock and every 4096 samples), every host credit message at the middle of its
stop bit, the end of every transmit reset, every change of ``status_led`` and
every retrain, every commit, every data-path reset after the start (``core_reset``, its rise
and fall), every register word read, the last SCK edge of every ``SNAPSHOT``
write and the end of ``wait_done``. For every fall of ``rst_tx`` it also holds
one ``credit_gap``
line per storage port with the release time, the credit line's last rise and
its first fall after the release (-1 when no message follows before the next
reset or the end of the run). A sender's log holds every data and sync frame
it starts, every credit message it decodes, every part message it drops after
12 idle bits, its waits and its disturbances, and on a live port the /A/
slots sent while ``status_led`` is low.
The checker reads both, and ``tb/top/spoil_log.py`` spoils a copy of them for
the self-test. A case with a board channel also gets ``training_log.txt``,
with every word of a ``record`` step and every reset step (its bits, the
start of its write, the moment it took hold and ``status_led`` at the start),
and ``channel<p>_log.txt`` with every drift as it starts. The training check
reads them.

By default the port clocks run at +100, -100, +60 and -40 ppm against the
oscillator, and the lanes of every port are skewed by up to 30 bits (three
slots). Plusargs change the run:

======================  ==================================================
Plusarg                 Effect
======================  ==================================================
``+ppm<p>=N``           frequency offset of port ``p`` in ppm
``+skew<p>=a:b:c:d``    delay of lanes 0 to 3 of port ``p`` in bits, 0 to 30
``+osc_ppm=N``          frequency offset of the oscillator in ppm
``+lane_dump=DIR``      writes the storage lanes, one hex digit per edge
``+replay=FILE``        replays a capture in place of the card's output
``+tail_us=N``          lengthens ``wait_done``, for diagnosis only
``+stall_us=N``         fails a wait that sees no frame sent for N us (500)
``+limit_us=N``         fails a run longer than N us (20000)
``+log=DIR``            writes the run log into ``DIR``
``+credit_timeout=N``   the senders' credit time-out in bits (12), 0 for none,
                        for the self-test only
``+delayf_step_fs=N``   DELAYF step in fs, which ``run_case.sh`` takes from
                        ``channel.txt`` (25000)
======================  ==================================================

``tb/top/sender_check.py`` decodes a lane dump with the model's own comma
alignment and deskew and compares the frames, the sync frames and the /A/ rule
with the case, so the senders are checked independently of the card.

===============================  ============================================================
Target                           Run
===============================  ============================================================
``top-smoke``                    ``smoke`` in Verilator with the sender check (in CI)
``top-smoke-faults``             ``smoke_faults`` in Verilator (in CI)
``top-cases``                    every case under ``tests/cases`` in Verilator,
                                 ``TOP_CASES_JOBS`` (4) at a time
``top-training-skew``            ``training_skew`` in Verilator, for the self-test
``top-training-slip``            ``training_lane_slip`` in Verilator, for the self-test
``top-training-live``            ``training_live_frames`` in Verilator, for the self-test
``top-training-live-reset``      ``training_live_reset`` in Verilator, for the self-test
``top-training-live-disturbed``  ``training_live_disturbed`` in Verilator, for the self-test
``top-training-live-counters``   ``training_live_counters`` in Verilator, for the self-test
``top-channel-check``            every DELAYF setting of every lane of ``training_skew``
                                 sampled through the board channel in Icarus, against
                                 the eye model
``top-icarus``                   ``smoke`` in Icarus, four-state
``top-gate``                     ``smoke`` on the flat netlist of ``synth``, which is the
                                 netlist that nextpnr places
``top-gate-fault``               ``smoke`` on a copy of that netlist with one LUT inverted
                                 must fail in the checker
``top-gate-modules``             ``smoke`` on the netlist that Yosys writes with
                                 ``synth_ecp5 -noflatten``
``top-tb-selftest``              the golden capture replayed through the capture path must
                                 pass, and a flipped capture bit, a wrong expected register
                                 value and a flipped lane bit must each fail. So must a
                                 host credit log lowered to 1000 bytes, a storage credit
                                 message raised by 17 credits, a credit gap cut to
                                 100 ns, a transmit reset release that no credit line
                                 saw, a retrain limit of 0.1 us,
                                 a retrain of ``smoke_faults`` marked ``keep_rates``
                                 with another port's frames taken out and another port's
                                 ``status_led`` dropped, a ``frames`` and a ``lost`` read
                                 of ``smoke_faults`` raised by one, a ``tx_reset`` log
                                 without the message after a cut, ``tx_reset`` with the
                                 senders' credit time-out off, and
                                 ``core_reset_mid_traffic`` on a card that drops one
                                 record more at a reset (below).
                                 A run of ``commit_mid_record``
                                 must pass, and fail with its commit moved 100 us later
                                 or earlier in the log. Two planted copies of the RTL
                                 must fail (Planted faults below), and so must the training check of
                                 ``training_skew`` with the delay of lane 0 of port 0
                                 moved by two steps, the training check of
                                 ``training_lane_slip`` with lane 1 of port 3 reported
                                 on the piece of eye at the end of the range (113,
                                 ``W`` = 28, ``high_end``), the channel check with a
                                 jitter of 250 ps where the channel has 300 ps, the
                                 check of ``training_live_frames`` with port 0's
                                 ``status_led`` rising one /A/ slot earlier after its
                                 clock stop than it did, and the check of
                                 ``training_live_reset`` with port 2's ``status_led``
                                 rising 150 ns later after the data-path reset, which
                                 leaves no /A/ inside the bound. So must the check of
                                 ``training_live_counters`` with the ``lost`` count
                                 that port 0 reads in its retrain raised by one, the
                                 check of ``training_live_disturbed`` with port 1
                                 aligned 60 us after its slip and an /A/ sent after
                                 the longest training that follows it, and runs of
                                 ``credit_timeout`` with senders whose time-out is 13
                                 and 11 bits.
===============================  ============================================================

A card that loses one record too many
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``tb/top/drop_record.py`` copies the RTL and edits ``rx_dispatch`` so that the
dispatcher drops the first record after a data-path reset. The numbering
after power-on is spared, so the copy behaves like the card until a reset
from ``RESET``. ``top-tb-selftest`` builds it and runs
``core_reset_mid_traffic`` on it, and the checker must report a missing
record. In the self-test on commit ca5b209 the first records after the
reset were 395, 401, 402 and 403 of ports 0 to 3. Ports 0 and 3 return
theirs, and the checker reported ``port 0: seq 395 missing`` and ``port 3:
seq 403 missing``.
Ports 1 and 2 reject theirs, so the fault cannot be seen there. The window
of ``expect.txt`` alone also catches this fault, because its first resume
point is the right one, but it lets a card resume at any of its later resume
points, which the run log now rules out.


Simulation errors
^^^^^^^^^^^^^^^^^

Every run of the card testbench (cases, rate runs, coverage and gate-level
runs) goes through ``tb/top/run_case.sh``, and every engine testbench run
through ``tb/engine/run_case.sh``. Both pass the simulator's log to
``tools/sim_errors.sh``, which fails the run on any line that starts with
``%Error`` or ``%Fatal`` (Verilator, after an optional time stamp), ``ERROR:`` or
``FATAL:`` (Icarus), or that holds ``Assertion failed``, whatever the mismatch
count. Verilator stops at the first ``$error`` by default, but Icarus prints it
and runs on, and so does Verilator with ``+verilator+error+limit``. The RTL's
own checks are the ``$error`` checks of the parser and the key unit and the
``$fatal`` checks of the engine pair and the Gray synchronizer, all outside
synthesis, so a gate-level run has only those of the DP16KD model.

Planted faults
^^^^^^^^^^^^^^

``top-tb-selftest`` builds two copies of the RTL with ``tools/plant.py``.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Fault
     - Run
     - Caught
   * - ``early_switch``: the rings of port 3 place an epoch mark ahead of the
       record that is open in them, so the port switches one record early
     - ``commit_mid_record``
     - ``port 3: seq 49 carries query ID 2, committed after the card had read
       the record under query 1``, the only mismatch. Without the run log the
       checker passes the same capture.
   * - ``key_check``: the key unit's ``$error`` fires on every key, and no
       verdict changes
     - ``smoke`` as ``top-cases`` runs it, and again with
       ``+verilator+error+limit+1000000``
     - The first run stops at the first message. The second ends with
       ``scan_card_tb: PASS`` and 745 passed, 0 failed, and fails on its 2,744
       error lines alone.

The same ``key_check`` copy fails ``engine_structure`` in Icarus in
``engine-tb-fault``, where the run ends with 63 passed and 0 failed. The counts
above come from ``make top-tb-selftest`` and ``make engine-tb-fault`` on
53e6de1 (runs/switch).

Board channel and lane training
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The training cases put a board channel (``tb/top/lane_channel.v``) between
each sender and the card's pins, set up by ``channel.txt``. The channel
delays the clock and every lane of a port by 1.5 ns, and each lane by its own
skew on top, given in picoseconds from the clock edge (negative when the data
changes before the edge). Each data transition is then moved by +J or -J,
chosen at random for every transition. This is dual-Dirac jitter: a register
that samples nearer than J to a transition's nominal time takes the wrong
bit on about half of the transitions, and one that samples farther away never
does. The eye of a lane is therefore exactly the bit less 2J, and a setting
passes every judgment of the training or fails nearly every one. A drift
moves a lane's skew linearly over a given time, starting once the port has
sent a given number of frames. Without ``channel.txt`` the pins see the
senders directly, as in every other case.

The cases use J = 300 ps, an eye of 1.4 ns or 56 steps, about that of the
input budget (*External interface timing*, "Storage port inputs"). With skews
from -0.8 to +0.8 ns the lanes' transitions and their jitter cover 2.2 ns,
more than a bit, so no fixed delay samples every lane cleanly.

Where the eye lies
""""""""""""""""""

In the simulation neither capture style adds a delay to the clock. Ports 0
and 1 take the forwarded clock through ``ECLKSYNCB`` to ``IDDRX2F``, ports 2
and 3 take it straight to ``IDDRX1F``, and both sample on both clock edges,
so a register samples at the pin's clock edges. The DELAYF model delays the
data by the setting ``n`` times the step ``q``. With a skew ``s`` and a bit
``T`` of 2000 ps, the transitions then lie at the phase
``x = (s + n q) mod T`` after a sampling edge, and setting ``n`` passes when
``J < x < T - J``. The port clocks' offsets of up to 100 ppm change ``x`` by less
than 0.4 ps over the range, and the generator moves every skew by up to 12 ps
so that no setting lies within 7 ps of an eye edge (4.25 ps at a step of
12.5 ps, where the DELAYF model rounds each delay to a whole picosecond).

``scanmodel.training.eye`` then follows the search of the specification
(*Design specification*, "Lane training"): the first start setting of 64,
48, 80, 96 and 112 that passes, the passing settings below it down to ``L``
and above it up to ``H``, and the trained delay ``floor((L + H) / 2)``. The
same eye taken as a continuous interval and cut at 0 and 127 gives its middle
``m`` and its length ``w`` in steps. Since ``L`` and ``H`` each lie within
one step inside the interval, the trained delay lies between one step below
``m`` and half a step above it, and ``W = H - L + 1`` within one step of
``w``.

For example, a lane with ``s`` = 793 ps at 25 ps a step puts its transitions
at phase 393 ps at setting 64, which passes. Settings 61 (318 ps) to 116
(1693 ps) pass, so ``L`` = 61, ``H`` = 116, the lane is trained to 88 with
``W`` = 56, and the interval from 60.28 to 116.28 gives ``m`` = 88.28. The
centered DELAYG of release 2.0 delays the data by 1.0 ns, which puts this
lane's transitions at 1793 ps, inside the jitter band before the next edge.

The channel check (``make top-channel-check``) tests this derivation without
the card. ``tb/top/channel_tb.v`` sends 3000 bits of PRBS on each lane of
``training_skew`` through the channel, samples each lane at all 128 settings
and through the centered DELAYG, and ``tb/top/channel_check.py`` compares the
settings that sampled without an error with the prediction. On 41bd384 every
lane sampled as predicted, and the centered DELAYG gave errors on lanes 0.0,
1.1, 2.3 and 3.3, one on every port.

Training check
""""""""""""""

``run_case.sh`` runs ``python3 -m scanmodel.training_check`` on every case
with ``channel.txt``, and the case fails if it fails.

=======================  =====================================================================
Check                    Rule
=======================  =====================================================================
Trained delay            Every ``LANE_TRAINING`` word of a ``record`` step has ``trained`` set,
                         ``delay`` within one step of ``m``, ``width`` within one step of ``w``
                         and exactly the expected ``low_end`` and ``high_end``. The skew is
                         the lane's at the port's last rise of ``status_led`` before the read.
                         A word fails if its lane's skew moved after the end of the last
                         disturbance before that rise, or in the 100 us before the rise if
                         that is shorter, and a case fails if it reads no word. The eye is
                         that of the start setting that the search takes, as given below.
Whole eye                A word with ``low_end`` or ``high_end`` set fails when the lane's skew
                         gives an eye with neither end at 0 or 127, whatever start setting
                         the lane took.
Training time            Every rise of ``status_led`` that ends a training lies between the
                         earliest and latest ends that the counts of the port's lanes give,
                         as below.
Disturbance in training  ``in_training p n``: at least ``n`` disturbances of port ``p`` began
                         while its ``status_led`` was low.
Reset in training        ``reset_in_training bits ports``: every reset step with these bits
                         (``40`` for a control reset) found each named port with
                         ``status_led`` low when its write began, and saw no rise before the
                         reset took hold.
Drift retrain            A drift after which its port's ``status_led`` falls ends with the
                         port up again within 100 us of the drift's start.
=======================  =====================================================================

A training begins at the last release of its port's reset before the rise
of ``status_led``, taken from the sender's ``access`` lines, or at the
script's ``start`` for the first one. Without a disturbance after that, the
lane must be trained on the eye of the first start setting that passes. A
lane that starts over begins at 64 again, so a disturbance changes that only
when the judgment it fails is made at the start setting ``S`` or is followed
by a confirming judgment at ``S``. The lane then begins at the start setting
after ``S``, and the eye of the next one in the order that passes is also
accepted. A slip moves lane 1 alone, so the other lanes of a port whose only
mid-training events are ``train_slip`` must keep the first eye. A training
with two disturbances fails the check, because it cannot place the second.

To find the judgment that a disturbance meets, ``scanmodel.training.Search``
runs the search of the specification on the lane's eye and bounds the end of
every judgment and hunt from the training's beginning. The latest ends are
the specification's (*Design specification*, "Judging a setting" and "Time
to train"): 66 cycles of 8 ns for a coarse judgment, 86 for a fine one, 60
for a hunt and 2 for each step. The earliest ends count 20 ns a symbol less
one cycle, 8 skipped symbols after a move, 16 or 24 judged symbols for a
judgment that passes and one for a judgment that fails, 4 cycles to record
the outcome and start the next move, and 20 cycles for a hunt. A disturbance
at the pins reaches the judgment through the pipeline of the port (43 ns on
ports 0 and 1, 111 ns on ports 2 and 3) and a comma off the boundary is
reported one symbol later, so every judgment window is widened by that
allowance on both sides. A disturbance can fail every judgment whose window
it may fall in. For example, lane 1 of port 3 of ``training_lane_slip``
(skew -182 ps) has its eye from 20 to 75 around 64, and its slip 7.0 us
after the release falls in the fine search of the low side (settings 22 to
20), so the lane must be trained to 47 or 48 with ``W`` = 56.

Training times
""""""""""""""

The time check takes the same counts for every lane of a port in its clean
channel, with the skew that the lane has when ``status_led`` rises, so a
training after a drift is counted on the eyes that the drift left. A drift
that still moves after the release of the port reset fails the check, because
no one eye gives its counts. The port's latest end after a release is that of
its slowest lane, and each data frame sent into the training adds its own
length and 12 slots (the idle after it, an /A/, a sync frame and 3 slots of
lane skew). The alignment adds 2.64 us (128 slots, 3 slots of lane skew and 2
cycles of deskew), and ``status_led`` rises 85 to 208 ns after the aligning
/A/ has ended at the pins, with the channel's greatest delay on top. The
earliest end is the slowest lane's earliest one with no frame at all. After a
slip or a clock stop too short for the link monitor, the lane starts over at
the latest at the end of the confirming judgment that follows the judgment in
progress. The check takes the longest such stretch of any lane of the port,
with the pipeline allowance above and 128 steps to the start setting after
``S``, counts it from the end of the disturbance and adds a whole training
after it. A training that the next disturbance cuts is not timed. The table
gives the bounds of ``training_lane_slip`` as an example.

====  ==========================  ==========================  ===========================
Port  Earliest end, no frames     Latest end, no frames       Longest stretch to restart
====  ==========================  ==========================  ===========================
0     17.72 us                    23.01 us                    4.29 us
1     16.95 us                    21.54 us                    4.46 us
2     17.05 us                    21.54 us                    4.45 us
3     17.89 us                    23.98 us                    4.37 us
====  ==========================  ==========================  ===========================

Every lane's counts stay below the specification's sums (38.6 us, and
3.4 + 2.0 us to a restart), which add parts that no lane meets at once.

The live cases place the aligning /A/ of a port under traffic with the
specification's own figures, because their frames come in bursts that the
credit window bounds rather than in the trickle of the other cases. The
/A/ must come no later than the first one sent 65.2 us after the release of
the port reset (67.8 us to the alignment, less 2.64 us for the /A/) or
70.56 us after the end of a slip or short clock stop (73.2 us less the
same 2.64 us).

The testbench sees the pins and the registers, not the judgments, so these
rules are checked with the following weaknesses.

- The end of a judgment window is exact in decoded symbols, but the check
  sees only the pins. It widens each window by the port's pipeline and one
  symbol, so a disturbance near the end of a window is taken to fail either
  judgment, and both start settings are then accepted.
- The training's own end is not seen. The check bounds the rise of
  ``status_led`` instead, which adds the wait for the /A/ and the rise delay
  to the latest end.
- The specification gives latest ends only. The earliest ends are the
  checker's own count of symbols and cycles, so a rise before them points
  at that count as much as at the card.
- The release of the first training is not logged, so its bounds count from
  the script's ``start``. If the release came earlier, the earliest bound is
  looser than the rule by that much.
- A slip in step 1 does not start the lane over but moves it to the next
  start setting. The check covers it only with the same stretch and a whole
  training after it, which is an upper bound and not the rule.
- Every frame sent between the beginning of a training and the rise is
  counted as a wait of the training, also one that fell into the wait for
  the /A/, so a late alignment by up to one frame would pass.
- The whole-eye check takes the eye from the channel's skew. A lane whose
  skew gives two cut eyes and no whole one (lane 1 of port 2 of
  ``training_lane_slip``, 414 ps, with eyes from 0 to 51 and from 76 to 127)
  passes it on either eye.

An older checker, written for a search with two sweeps a port that was not
kept, also had a target ``top-training-old-rule`` that built the card with
the old eye rule and expected ``training_lane_slip`` to fail on it. The card
here keeps that old rule (a restarted lane begins at the start setting after
``S``), so the target has nothing to compare against and is left out. The
whole-eye check and its spoiled input in ``make top-tb-selftest`` stand in
for it.

Every training case also has ``retrain_limit_us 100``, and its script reads
``STATUS`` for all four ports aligned and, after a ``SNAPSHOT``, the
``retrains`` count of every port. A clock stop or slip in mid-training adds no
retrain to the one that started the training. ``training_resets`` leaves the
counts out, because the resets that the link monitors add after its
data-path reset make them depend on timing.

Reset in a retrain
""""""""""""""""""

The ``reset_in_training`` rule asks for a port that is down when the reset
write begins and still down when the write and its gap end, 11.9 us later. The
script cannot see a sender's frames, only when every port has sent ``k`` of
them, so ``training_live_retrain_reset_down`` makes port 1 the last port to
reach its slip. Every port has aligned within 67.8 us of the start and sends
its first data frame at most 12.8 us later (a sync frame and two credit
messages). The card then keeps every port at its link rate, so a pause of
120 us before frame 100 leaves port 1 behind the others. ``wait_frames 101`` then ends within 100 ns of the end of port 1's
frame 100, and the slip comes 60 slots into frame 101. The generator
(``scanmodel.training.reset_after_slip``) takes the two ends of the write's
window from the specification, counted from the end of ``wait_frames``.

=============================================================  =============
Point                                                          Time
=============================================================  =============
Slip at slot 60 of frame 101                                   1.1 to 1.2 us
Slot 14 of frame 102 has ended, which holds the first symbol   1.48 us
that lane 1 shows as no code word one bit late, in either
starting disparity
``status_led`` of port 1 low, 139.2 ns of the stages of its    1.64 us
rise and 2 ``clk_rx`` for the deskew to restart
Latest start of the write                                      7.88 us
Earliest rise of ``status_led``: the link monitor's 1 us, 16   19.78 us
control cycles of port reset, port 1's earliest training of
17.27 us and 85 ns after the aligning /A/
=============================================================  =============

The write begins in the middle, 4.8 us after ``wait_frames``, and holds by
16.7 us. The earliest training is the checker's own count (Training times),
since the specification gives latest ends only. A lane shows a code error
only when the slipped data is not legal code, and data one bit off can be
(the run of D10.2 and the text of the specification's example both are), so
the generator refuses a frame after the slip in which lane 1 shows none.
Port 2 is live but has no disturbance, because only one port's frames can
be placed this way.

Results
"""""""

On the card of release 2.0, with its fixed centered DELAYG, ``training_skew``
fails: ports 0, 2 and 3 never align, and the run stops with no frame sent
for 500 us (e6df209). With the training RTL merged, the seven training cases
pass on 22d5660, and every one of the 128 trained delays read lies between
0.86 steps below and 0.22 steps above its eye's middle. After a restart, two lanes of
``training_lane_slip`` were trained on another eye than that of the first
start setting that passes, one of them on a piece of an eye cut by the end of
the range (*Design review*, T9). The retrains that the cases time take 11.4
to 18.0 us, and those of the older cases with disturbances 12.1 to 15.7 us,
against 0.50 to 0.99 us on release 2.0. Two older cases fail on the trained card, ``reset_each_domain`` at its
control reset (*Design review*, T8) and ``core_reset_mid_traffic`` at a
storage credit message that the sender decodes across the data-path reset,
for want of the 12-bit time-out named in the known issues. The record of
these runs is in runs/training. With the check of the start setting above,
the eight training cases pass on 4cec3cd. Lane 1 of port 2 of
``training_lane_slip`` was trained from the second start setting that passes
(80), which the rule allows for its slip, on an eye cut by the end of the
range (``W`` = 52).

``training_live_frames`` is the first case in which frames arrive while a
port trains, so lanes are judged on frame contents as well as idles. Its run
is recorded in runs/training, with the records lost in each training.
``training_live_reset`` sends frames into the training after a data-path
reset. Its run and the bound on the rise of ``status_led`` are recorded in
runs/training as well, and so are the runs of the four live cases after it
and of ``credit_timeout``. The runs of the training and retrain cases with
the check's bounds from the specification are in runs/training/cases_2_2.md.
``training_live_retrain_reset_down`` passes on 13b71a5 with the reset taking
hold 13.2 us into port 1's retraining, where ``training_live_retrain_reset``
began its write 0.19 us after the slip and 0.07 us before port 1's
``status_led`` fell (runs/training/retrain_reset_down.md).

Gate-level runs
^^^^^^^^^^^^^^^

``top-gate`` reads the JSON netlist that ``synth`` writes for place and route,
turns it into Verilog with ``read_json`` and ``write_verilog`` in Yosys, and
builds it with the testbench in Verilator. The LUTs, carry cells, flip-flops
and LUT RAMs take the installed ECP5 cell models, and the block RAMs, I/O
primitives and PLLs take the models in ``sim/prims``, because the installed
DP16KD is an empty black box. The testbench is compiled with
``SCAN_CARD_NETLIST``, which leaves out the steps that force the card's
internal reset nets, since the netlist does not keep them.

The netlist has no hierarchy, so the Verilator build is long. The generated
C++ functions are split at 2,000 statements, because with the default split
the compiler took 17 minutes over one function of about 10,000 statements. ``GATE_JOBS`` (8) sets the compile jobs.

``top-gate-fault`` inverts the INIT of the LUT that drives
``key_end`` in the key unit of the first engine of port 0, rebuilds the copy and
runs ``smoke`` on it. The run must fail with records that the checker finds
wrong. The target fails if no LUT or more than one drives that net, so it
stops rather than pass on a netlist where the net was renamed.

``top-gate-modules`` builds a netlist mapped module by module, with every engine
and receive port as a Verilator hierarchical block, and takes a fraction of
the time of ``top-gate``. Its mapping differs from the placed netlist, and no
check links the two, so it is a quick check of the mapping and not a release
run.

Block RAM model
---------------

Every gate-level run simulates the card's 188 DP16KD with the project's model
``sim/prims/DP16KD.v``. The installed Yosys 0.69 declares DP16KD in
``ecp5/cells_sim.v`` as an empty black box, so it has no simulation model of
the cell to compare with. What Yosys does define is the behavior it assumes
when it maps an inferred memory onto DP16KD, in its block RAM library
(``lattice/brams_16kd.txt``) and mapping file (``lattice/brams_map_16kd.v``).
The testbench ``dp16kd_yosys_tb`` therefore takes that as the reference. For
each of ten test memories it runs Yosys's own netlist of the memory before
block RAM mapping next to the netlist that Yosys maps onto DP16KD, which runs
on the project's model, and compares the read ports of the two cycle by cycle.
A difference means that the model disagrees with what Yosys assumed of the
cell. Note that this is a check against Yosys's mapping, not against the
silicon or a vendor model, and that an error shared by Yosys's mapping and
the model would pass.

The test memories are in ``tb/prims/dp16kd_rams.v``. They are written in the
shapes of the card's own memories, so Yosys gives them the card's DP16KD
settings. ``tb/prims/dp16kd_map.tcl`` runs ``synth_ecp5 -nowidelut`` on each of
them up to ``map_ram`` and writes the netlist, then runs the rest of the flow
and writes the mapped netlist. The LUTs and flip-flops of the mapped netlists
take the installed ``cells_sim.v``, which the build copies without the DP16KD
black box. The copy fails if that black box is missing or has changed,
because a later Yosys with a behavioral DP16KD should be compared with
directly.

==================  ==========================  ===================================================
Memory              Shape in the card           DP16KD settings from Yosys
==================  ==========================  ===================================================
``payload_x9``      receive and output payload  x9, port A writes, port B reads with ``CEB``
``ring_x9``         engine ring                 x9, port B reads every cycle, collision bypass
``descriptor_x18``  ring descriptors            x18, byte enables on ``ADA1`` and ``ADA0``
``table_x18``       8b/10b decode table         x18 ROM with ``INITVAL``, both ports read
``order_x2``        order memory                x2, port B reads with ``CEB``, collision bypass
``constant_x36``    comparator constants, keys  x36, byte enables on ``ADA3`` to ``ADA0``
``counter_x36``     counter copies              x36, ``RESETMODE`` ``SYNC`` with ``RSTB``
``dual_x9``         none                        x9, both ports read and write
``dual_x18``        none                        x18, both ports, byte enables, ``RSTA`` and
                                                ``RSTB`` with ``RESETMODE`` ``ASYNC``
``dual_x2``         none                        x2, both ports read and write
==================  ==========================  ===================================================

Every one of them is mapped with ``REGMODE`` ``NOREG``, ``CSDECODE`` ``0b000``,
``GSR`` ``DISABLED`` and ``WRITEMODE`` ``READBEFOREWRITE`` below x36, like
the card. The card writes only on port A, and the three memories that write
on both ports are there to exercise port A reads and port B writes in the same
widths. They take a clock for each port, because Yosys refuses to map two
write ports on one clock whose collisions the source defines, and the
testbench drives both clocks from one.

Traffic and judgement
^^^^^^^^^^^^^^^^^^^^^

Each memory runs 4,000 cycles of random traffic. Port enables are asserted
in seven cycles of eight, port A writes in half the cycles and port B in a
quarter, and byte enables, data and resets (one cycle in 64) are random. The
addresses come from a pool of 24 words spread over the whole depth, in groups
of four that differ only in the three low address bits, so narrow words of
one 18-bit row are written side by side. Both read ports are compared half a
cycle after every edge, and again 1 ns after the inputs change, which shows
an asynchronous clear. Each comparison falls in one of these classes.

==================  ========================================================  ===============
Class               Read                                                      Judgement
==================  ========================================================  ===============
exact               any other read                                            must be equal
unwritten           a word never written, which Yosys leaves unknown          must be known
collision           a word that the other port writes in the same cycle       counted
doubtful            a word that both ports wrote in one cycle, until one      counted
                    port writes all of it alone
==================  ========================================================  ===============

A model output with an unknown bit always fails. Where the source defines the
result of a collision (``ring_x9``, ``order_x2``, ``counter_x36``), Yosys adds
its own bypass logic and every read is judged exact. A memory also fails if
fewer than 4,000 of its comparisons are exact.

Results
^^^^^^^

``make prims-dp16kd-yosys`` on a clean checkout of 3cceea0 takes 19 s with an
empty build folder, most of it in Yosys, and passes.

==================  ===========  ======  ==========  =========  ==================  ==============
Memory              Comparisons  Exact   Mismatches  Unwritten  Collisions          Doubtful
                                                                (unknown, differ)   (differ)
==================  ===========  ======  ==========  =========  ==================  ==============
``payload_x9``      8,000        7,680   0           80         240 (240, 0)        0
``ring_x9``         8,000        7,932   0           68         0                   0
``descriptor_x18``  8,000        7,600   0           166        234 (202, 0)        0
``table_x18``       16,000       16,000  0           0          0                   0
``order_x2``        8,000        7,920   0           80         0                   0
``constant_x36``    8,000        7,534   0           270        196 (192, 0)        0
``counter_x36``     8,000        7,940   0           60         0                   0
``dual_x9``         16,000       15,542  0           86         268 (4, 0)          104 (80)
``dual_x18``        16,000       15,302  0           290        270 (2, 0)          138 (26)
``dual_x2``         16,000       15,530  0           164        226 (0, 0)          80 (48)
==================  ===========  ======  ==========  =========  ==================  ==============

``make prims-dp16kd-yosys-fault`` builds six copies of the model, each with
one planted difference, and the comparison fails on every copy.

==================  ==============================================  ========================
Copy                Difference                                      First caught in
==================  ==============================================  ========================
``byte_lanes``      x36 byte enables of lanes 2 and 3 swapped       ``constant_x36``
``x2_field``        x2 field offset without address bit 1           ``dual_x2``
``init_layout``     ``INITVAL`` read at 18 bits a word, not 20      ``table_x18``
``read_enable_b``   port B reads without its clock enable           ``table_x18``
``old_read_b``      port B in ``READBEFOREWRITE`` keeps its output   ``dual_x9``
``sync_reset_b``    synchronous reset of port B ignored             ``counter_x36``
==================  ==============================================  ========================

The same target gives the configuration check ``tb/prims/dp16kd_configs.py``
the ROM's netlist as a card and the other nine as testbench netlists, and it
must report the ROM's configuration as not covered.

Card configurations
^^^^^^^^^^^^^^^^^^^

``dp16kd_configs.py`` reads a netlist and sorts its DP16KD by their
parameters, by whether any ``INITVAL`` is set, and by which control pins and
low address bits are driven and which are tied. A card configuration is
covered when a test memory has the same parameters and drives at least the
pins that the card drives. ``make prims-dp16kd-card`` runs it on the netlist
of ``synth`` and fails on any configuration that the comparison does not run,
so a new way of using block RAM shows up there. It is part of ``make full``
and not of CI, because CI runs the unit testbenches before it synthesizes the
card. ``make prims-dp16kd-card`` on 032f082, whose RTL is that of release
2.0, found the card's 188 DP16KD in nine configurations, every one covered.
Every card configuration has ``REGMODE`` ``NOREG``, ``RESETMODE`` ``ASYNC``
unless named, ``GSR`` ``DISABLED``, tied chip selects and ``WEB`` tied low.

=====  ==========================  =======================================  ==================
Cells  Width and write mode        Driven pins                              Covered by
=====  ==========================  =======================================  ==================
72     x9, ``READBEFOREWRITE``     ``WEA CEB ADA3 ADB3``                    ``payload_x9``
40     x18, ``READBEFOREWRITE``    ``WEA CEB ADA1 ADA0``                    ``descriptor_x18``
32     x36, ``NORMAL``             ``ADA3`` to ``ADA0``                     ``constant_x36``
20     x36, ``NORMAL``             ``CEB``, ``ADA3`` to ``ADA0``            ``constant_x36``
8      x9, ``READBEFOREWRITE``     ``WEA ADA3 ADB3``                        ``ring_x9``
8      x18 ROM, ``INITVAL`` set    ``CEA CEB``                              ``table_x18``
4      x2, ``READBEFOREWRITE``     ``WEA CEB``, ``ADA3`` to ``ADA1``,       ``order_x2``
                                   ``ADB3`` to ``ADB1``
2      x36, ``SYNC``               ``RSTB``, ``ADA3`` to ``ADA0``           ``counter_x36``
2      x36, ``SYNC``               ``RSTB``                                 ``counter_x36``
=====  ==========================  =======================================  ==================

Where the two differ
^^^^^^^^^^^^^^^^^^^^

The model and Yosys's reference part on a few cases, on purpose. In every
one the card follows Yosys, which means its RTL must not depend on the
outcome, and the model picks one legal outcome.

* A read of a word that the other port writes in the same cycle. Yosys's
  library gives DP16KD no result for this. For a memory marked
  ``no_rw_check`` (the key store, the comparator constants, the
  displacement table and the engine's ring, block summaries and record
  descriptors in ``ring_ram``) its netlist reads an unknown word. For any
  other memory on one clock it adds bypass logic so that the DP16KD's result
  is never used. The model returns the old word, and it agreed with Yosys on
  every collision where Yosys gave a value. The RTL of the table memories
  notes that the host writes only the bank that no record reads, which this
  testbench does not check. ``ring_ram`` instead reports every collision in
  simulation as an error, because its readers stay inside records and chunks
  that are already written, and ``make engine-smoke-fault`` shows the check
  firing on a copy that reads the word being written. Because the old word is
  a plausible result, a simulation on the model would not show a card that
  depends on a collision in the table memories.
* Two writes to one word in one cycle. Yosys gives DP16KD no write priority,
  and the model writes bit by bit, so the simulator's order decides. The
  doubtful reads in the table above follow such writes, and about half of
  them differ. Every DP16KD of the card has ``WEB`` tied low, so it cannot
  arise in the card.
* A word that was never written. Yosys's netlist reads it as unknown, and
  the mapped cell starts at zero because Yosys writes undefined contents as
  zero into ``INITVAL``. The model reads zero, like the configured cell.
* A synchronous reset in the same cycle as a write on the same port. Yosys
  never maps a reset where this can happen (``block_wr`` in its library), and
  the model lets the write reach the array. The card's only synchronous
  resets are on the read-only port B of two x36 counter memories, so it is
  not compared.

The output register, chip-select decoding, mixed widths, ``WRITETHROUGH``,
``GSR`` and the reset release are never produced by Yosys's mapping, and the
card uses none of them. Only ``dp16kd_tb`` checks them, against a plain memory
written from the cell's documented behavior. The comparison runs both ports on
one clock, while several of the card's block RAMs cross clock domains, and it
runs in Icarus only.
