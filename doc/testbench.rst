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
``port<p>_events.txt``   testbench   clock stops, pauses and destroyed /S/ symbols
``spi.txt``              testbench   register script
``tx_credit.txt``        testbench   credit limits the host sends on ``tx_credit_p``
``expect.txt``           checker     expected entries of every port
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
header shows the gap.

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
``destroy_start``  ``frame 0 0``                    send an /I/ slot in place of the frame's /S/
``pause``          ``frame 0 ns``                   send idle slots for ``ns`` before the frame
=================  ===============================  ==============================================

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
================  ==================================  ===============================================

The script writes only the table words that differ from what the shadow bank
already holds, and it takes both banks to read as zero at power-on. The next
query of a case is written into the shadow bank before ``start``, so that its
``commit`` follows ``wait_frames`` within one SPI transfer. At the end the
script takes a snapshot and reads the port counters that the model predicts
exactly: ``oversize``, ``lost``, ``frames`` and ``bytes``, and also ``accepted``,
``host_evaluate`` and ``rejected`` when the case has one query.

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
never go back on its port, and the record's verdict under that query must
match. Near a switch a record may therefore carry either query. A loss notice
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

How losses are predicted
^^^^^^^^^^^^^^^^^^^^^^^^

The model follows the card at the level of frames, as the section Losses of
the interface document describes. A discarded frame, a good header whose
``byte_count`` is not the expected one, and a clock stop are gaps. At a gap the
record in flight, if any, gets a notice of its own, and the next good header
gives the second notice and the point where records resume. A dropped frame
and a frame without its /S/ are found at the next header, which gives the same
notices as a frame discarded on the spot. The first good header after the
start sets the numbering and gives no notice.

Cases
-----

================  ======  =====================================================================
Case              Ports   Content
================  ======  =====================================================================
``smoke``         0-3     mixed orders in short frames, one query, a pause on port 2
``skip_string``   0, 1    skipped objects whose landing block starts inside a string, on a
                          quote and after a backslash, at every offset in a 16-byte block
``losses``        0-2     the example of the section Losses on port 0, and a payload error,
                          a dropped frame, a destroyed /S/ and two CRC errors in a row on
                          port 1
``crc_twenty``    0, 2    twenty CRC errors on port 2, then full-length frames
``clock_stop``    0, 1,   a 3 us clock stop inside a frame on port 3 and between frames on
                  3       port 1, with the host credit held at 2048 bytes for 40 us
``query_switch``  0-3     a second query committed after 20 frames of every port
``oversize``      1, 2    records of 8192 to 20000 bytes, and one cut by a CRC error
``escapes``       0       every two-character escape in keys and values, ``\u`` keys and
                          values, and integers at the signed 64-bit limits
``tx_reset``      0-3     a transmit reset of 2 us after 15 frames of every port
================  ======  =====================================================================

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
- Control outputs are checked for unknown levels from 10 us after power-on,
  when the register script begins. ``spi_miso`` is checked when it is sampled.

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
======================  ==================================================

``tb/top/sender_check.py`` decodes a lane dump with the model's own comma
alignment and deskew and compares the frames, the sync frames and the /A/ rule
with the case, so the senders are checked independently of the card.

=====================  ============================================================
Target                 Run
=====================  ============================================================
``top-smoke``          ``smoke`` in Verilator with the sender check (in CI)
``top-cases``          every case under ``tests/cases`` in Verilator
``top-icarus``         ``smoke`` in Icarus, four-state
``top-gate``           ``smoke`` on the netlist that Yosys writes with
                       ``synth_ecp5 -noflatten``, with the installed ECP5 cell
                       models; the memories stay inferred arrays, because the
                       installed library has no DP16KD behaviour
``top-tb-selftest``    the golden capture replayed through the capture path must
                       pass, and a flipped capture bit, a wrong expected register
                       value and a flipped lane bit must each fail
=====================  ============================================================
