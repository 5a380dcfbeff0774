Design review
=============

The card's plan was reviewed before any RTL was written, by working concrete
cases through it: rates, buffer depths, clock crossings, resources and pins.
Every fault below was shown with a failing case, and the design specification
carries each fix that has been made. A row stays open until the test that
covers it exists and passes. The top-level cases are described in *Top-level
testbench cases*. The status comes from the release run of 2.3, recorded
in runs/release: ``make -k -j10 full`` on a clean checkout of commit
310361f. Figures of a row that name another commit come from the run that
decided the fix. A row reads "passes" when every test it names exists and
passed in those runs, and "open" otherwise.

Severity follows the effect on the host. A critical fault loses or corrupts
records or hangs a port for good, a major one breaks a rate, an order or a
recovery rule, and a minor one costs margin.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 20 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Every port was geared through ECLKSYNCB and CLKDIVF, but the left side
       has only ``CLKDIV_L0`` and ``CLKDIV_L1``, so ports 2 and 3 had no divided
       clock for IDDRX2F.
     - critical
     - Ports 2 and 3 capture with IDDRX1F at 250 MHz and gear in the fabric onto
       a 125 MHz clock divided from their own forwarded clock. The design has
       nine clocks.
     - Place and route of the full card with all four ports, the ``cap`` clocks
       closing at 250 MHz, and the input timing budget for both capture styles
       (*Interface timing budgets*). The ``cap`` clocks close on every routed
       seed, but the budget of the 250 MHz capture is not closed.
     - open
   * - 2
     - Query ``status == "shipped"`` on ``{"user":{"name":"Alexandra
       Smith","city":"Berlin"},"status":"pending"}``. The skip lands in the
       block that starts on the closing quote of ``"Berlin"``, the tokenizer
       reads it as an opening quote, and every later quote is read the wrong way
       round.
     - critical
     - Each block summary holds whether the block starts inside a string or just
       after a backslash, and the tokenizer loads both on resume.
     - Top-level case ``skip_string``, which lands in a string, on a quote and
       after a backslash at every offset of a block.
     - passes
   * - 3
     - Frame k fails its CRC and holds the tail of record n, records n+1 and n+2
       and the head of n+3. Only n was reported lost, and every later sequence
       number on the port was two or three too low.
     - critical
     - Headers carry ``record_count`` and ``first_offset``, the dispatcher
       renumbers from them after a gap, and a loss notice names the first and
       last lost record.
     - Top-level cases ``losses`` and ``clock_stop``, both checked against the
       storage side's numbering.
     - passes
   * - 4
     - Sixteen 32-byte string slots on the last value, read 36 bits a cycle,
       took about 128 cycles, so a port carried about 125 MB/s of 128-byte
       records.
     - major
     - Constants are read 128 bits wide from four block RAMs, a string slot
       takes at most two reads and a numeric slot one. The value unit's smoke
       test (``make value-smoke``) measures ``C`` at 48 cycles for 18 string
       slots, so ``2.5 C`` is 120 bytes, and at 49 cycles (122.5 bytes) when
       the last value is an empty string.
     - Full-length rate runs ``rate_string_slots`` and ``rate_bound_records``
       (128 and 120 bytes) carry 188.2 MB/s a port, the full framed rate, with
       no credit wait under 18 string slots on the last value (``make rate`` on
       commit e2a138f).
     - passes
   * - 5
     - A frame discarded for its CRC was never returned as credit. After eight
       512-byte frames the 16-credit window was empty and the port stalled with
       its lanes still aligned.
     - major
     - The credit account is taken from the first good header after any gap.
     - Top-level case ``crc_twenty``, twenty CRC errors on one port followed by
       full-length frames.
     - passes
   * - 6
     - A commit while port 3 was idle, or port 2 down, never completed, because
       those engines never took a record of the new epoch. The shadow tables
       stayed locked.
     - major
     - At a commit every dispatcher writes an epoch mark into both rings, at
       once on an idle or down port, and an engine flips at the mark.
     - Top-level cases ``commit_port_idle``, ``commit_port_down`` and
       ``commit_one_record``, each followed by a third query, with the shadow
       tables unlocked and all eight engines switched. Each fails on a copy of
       the RTL whose epoch mark goes only to the engine that takes the next
       record.
     - passes
   * - 7
     - With output credits withheld for 300 µs, a 2 µs clock stop on port 2 kept
       the port down until the dispatcher could drain its FIFO, far past 100 µs.
     - major
     - The core only latches the committed descriptor pointer and acknowledges,
       the port reset is released at once, and the record in flight is closed
       when the read pointer reaches the latched value.
     - Top-level case ``retrain_backpressure``: with output credit withheld,
       port 2 retrains in 0.586 µs after a 2 µs clock stop and in 0.529 µs
       after a lane slip, against a limit of 100 µs. After a 20 µs stop with
       free credit it retrains in 0.577 µs, and each other port sends 3873 bytes
       in the 20.6 µs window against 3361 at its full framed rate less a frame.
     - passes
   * - 8
     - A core reset cleared the receive FIFO's read pointer while its write
       pointer stood at 6000, so 4 KB were dispatched again. A transmit reset
       cleared the output FIFO's read pointer and resent 10 KB.
     - major
     - A core reset resets the whole data path. Ports and the transmit side can
       be reset alone, and the pointers that the other side depends on survive
       those resets.
     - Top-level case ``reset_each_domain``: each receive port, the transmit
       side, the core and the control domain reset alone in mid-traffic, each
       followed by an access in the first cycle after the reset ends, with
       nothing dispatched twice and the losses the model predicts. ``tx_reset``
       covers a transmit reset in a frame.
     - passes
   * - 9
     - A prefix test on URLs whose encoder escapes every ``/`` made every value
       unknown, so every record went to the host flagged and the input was
       throttled while only 5% matched.
     - major
     - The two-character escapes are decoded during capture, and only a ``\u``
       inside the compared bytes leaves a slot unknown.
     - Top-level case ``escapes``, and rate run ``rate_escaped_values`` at 5%
       acceptance, in which every port kept its full framed rate.
     - passes
   * - 10
     - With one frame and one CRC per record, 128-byte records with their tags
       at 400 MB/s needed about 412 MB/s of output link.
     - minor
     - Entries go back to back in frames of 4096 bytes or more with one CRC
       each. The framing arithmetic of both links is in the specification.
     - Rate run ``rate_half_acceptance``: no sender waited for credit, and the
       output link was 99.3% busy. The specification predicts 0.2% throttling
       over a long run at this point, which the 1 ms run does not reach.
     - passes

Second review
-------------

A second reading of the plan found six more cases. Nothing was run for it.
Every one of them held for the plan as written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 20 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A Gray pointer that jumps by a whole frame can be read wrongly. A commit
       from 7 to 12 changes three Gray bits (``0100`` to ``1010``), and the
       other side can read ``1000``, which is 15, past the written data. The
       receive FIFO's committed pointer, the output FIFO's read pointer at frame
       ends and a freed-credit count after a gap all jumped.
     - critical
     - Every Gray-coded pointer steps by one (descriptor pointers, freed
       credits one at a time). Values that jump cross as held words with a
       request and an acknowledge (``cdc_word``).
     - The step assertion in ``gray_sync``, which stops a simulation when a
       Gray count moves by more than one in a cycle (``make lib-gray-step``
       shows a jump of five caught), in every top-level case, and the crossing
       table checked against the routed design (``make crossings``: every
       Gray count within 1.33 ns against 8 ns).
     - passes
   * - S2
     - A port hangs for good if every outstanding credit is lost in a link
       fault, because no frame can then arrive to resynchronize from. The same
       happens after a core reset, where the card's counts restart and the
       sender's do not.
     - critical
     - A sender that is not sending data frames sends a sync frame (header
       only, no credit) at least every 10 µs, and the card takes its credit
       account from any good header.
     - Top-level cases ``credit_window_lost`` (port 1 waits 5.7 µs for credit
       and recovers on sync frames alone) and ``core_reset_mid_traffic``, and
       the link protocol model.
     - passes
   * - S3
     - A frame whose ``/S/`` is destroyed is never recognized and leaves no
       loss marker, so two records are joined. Two outages under backpressure
       behave the same, because the second latched pointer replaces the first.
     - critical
     - The dispatcher checks ``byte_count`` at every header and treats a
       mismatch as a gap.
     - Top-level cases ``losses`` (a destroyed ``/S/``) and ``second_port_down``,
       whose second outage is taken while the first is still pending. It fails
       on a copy of the RTL without the ``byte_count`` check.
     - passes
   * - S4
     - A record whose key holds a ``\u`` escape cannot match, so its paths go
       missing and the record is dropped without the host seeing it.
     - major
     - The ``\u`` key rule of the interface: the paths through that key take
       the value unknown, and the record goes to the host flagged.
     - Top-level case ``escapes``, which holds ``\u`` keys.
     - passes
   * - S5
     - A core reset during or after a query switch returns every engine to
       bank 0, which may not hold the committed query.
     - major
     - ``commit_bank`` and ``commit_query_id`` in ``query_state`` survive a core
       reset, and every engine takes them at reset release.
     - Top-level cases ``core_reset_during_switch`` and
       ``core_reset_after_switch``. Both fail on a copy of the RTL whose engines
       do not take the committed bank at reset release.
     - passes
   * - S6
     - A transmit reset loses the output credit account, and the card can then
       send past the host's limit.
     - major
     - The cumulative sent count survives a transmit reset with the published
       read pointer, and no data frame starts after the reset until a fresh
       credit message has arrived.
     - Top-level case ``tx_reset``, and the checker, which checks every output
       frame against the last host limit that had reached the card
       (``top-tb-selftest`` sees it fail on a lowered limit).
     - passes

Found during design
-------------------

These faults were found while the specification was written, by reading the
RTL and the plan, by two synthesis runs (``yosys`` 0.69, ``synth_ecp5``) and by
short Icarus runs of the engine RTL. The link protocol models
found six more in the rules themselves. They are listed with their traces, the
fixed rules and the testbench cases that cover them in *Link protocol models*,
sections "Counterexamples" and "Testbench cases", and are not repeated here.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 20 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - The block interfaces give each engine of a pair its own 144-bit read
       port on the key store. DP16KD ports are at most 18 bits wide when both
       are used, so two such ports take eight block RAMs, not four. A
       ``synth_ecp5`` run of a 512 by 144 memory with one write port gives
       4 DP16KD with one read port and 8 with two.
     - minor
     - ``key_store`` serves both parsers from one read port, taking turns when
       both ask, and ``synth_ecp5`` maps it to 4 DP16KD. A lookup then takes up
       to two cycles longer under contention (D2).
     - Synthesis of the full card, block RAM count of each engine pair. The key
       store now holds its words in five 32-bit block RAMs, and the card packs
       to 188 DP16KD of 208.
     - passes
   * - D2
     - The parser made one key lookup at a time, about 7 cycles from the key's
       closing quote, so a record of pairs like ``"k":1,`` ran at one pair per
       lookup. A short Icarus run of ``engine_pair`` took 198 cycles for a
       127-byte record of 21 such pairs, 116 MB/s per port. Its tokenizer also
       takes only one active byte per cycle, and almost every byte of such a
       record is active.
     - major
     - Second attempt. The first, a tokenizer that takes both bytes of a pair
       in 19 patterns, passed every test but grew each engine pair from 12,649
       to 16,088 logic cells, and it is not in the card. A cycle profile of
       ``engine_pair`` (``make engine-profile``) then showed that the
       one-active-byte rule costs these records nothing. The 135 cycles of
       the 127-byte record held 61 cycles of key ends waiting for the key
       unit, which took a key only once the one before it had left its staged
       slot. ``parser_key`` now lets a key end while one earlier key is on its
       way to that slot whenever the compare will take it in time, and a key
       of up to 16 bytes takes one key store read, because the entry's first
       field word now holds the path mask too. The pair packs to 12,836 logic
       cells against 12,878 before, with no block RAM added
       (``make engine-pair-ooc`` on 4495ed5).
     - ``make engine-profile`` on 4495ed5: the 127-byte record takes 92.0
       cycles on each engine, 250.4 MB/s a port (135.0 and 170.7 MB/s on
       3276689), and 128-byte one-letter records 84.6 cycles, 274.5 MB/s
       (127.8 and 181.5 MB/s). ``make parser-rate-table``: the short records
       take 82.3 cycles, 271.0 MB/s (129.8 and 171.7 MB/s). Full-length rate
       runs ``rate_one_letter_keys`` and ``rate_short_pairs_127`` (the
       127-byte record above): the card takes 188.2 to 188.3 MB/s a port in
       both, against 180.9 to 181.2 and 170.7 to 171.1 MB/s before
       (``make rate`` on commits e2a138f and cd7cc5c).
     - passes
   * - D3
     - ``rx_port`` produces a storage port's credit limit in ``clk_rx``, and
       ``credit_tx`` loads the 32 bits straight into its shift register in
       ``clk_tx`` and computes the CRC-8 over what it loaded. A load while the
       limit steps from ``0x000000FF`` to ``0x00000100`` can take
       ``0x000001FF``, a valid message 256 credits too high, and the sender
       then overruns the receive FIFO.
     - critical
     - ``scan_card`` carries the limit and its valid flag from ``clk_rx`` to
       ``clk_tx`` as a 33-bit held word (``cdc_word``).
     - The routed bound of the new crossing (``make crossings``), and the
       checker, which checks every storage credit message against the sender's
       window in every top-level case (``top-tb-selftest`` sees it fail on a
       message raised by 17 credits).
     - passes
   * - D4
     - ``parser`` hands an unmatched object that is still open at a block
       boundary to the skip controller and restarts its fetch in the landing
       block, even when that is the next block. In a short Icarus run of one
       ``engine``, a 140-byte record with four 7-byte unmatched objects, each
       across a block boundary, took 151 cycles against 81 for the same record
       with strings in their place, and the port fell from 313 to 168 MB/s.
       About 9 cycles of each object's 17 are the skip, and most of the rest is
       the wait for the key's result and the object's own active bytes.
     - major
     - ``parser`` reads the next block's summary ahead. At a boundary inside
       a skip it adds that block's lowest running count to its own count, and
       when the close lies in the block it counts on through it with no fetch
       restart. Only a skip that passes the block goes to the skip controller.
       A brace at a depth where no query path goes deeper no longer waits for
       its key's result. In the objects record of ``make parser-rate-table``,
       four such objects in 128 bytes, an object spends 3 cycles in the skip
       and none waiting, against 13 and about 10 on commit 3276689, and the
       record takes 78 cycles against 158. The engine pair packs to 13,231
       logic cells against 12,886 (``make engine-pair-ooc`` on commits 3dc8648
       and 39f2324).
     - Rate run ``rate_small_skipped_objects``, four 7-byte objects across
       block boundaries in each 128-byte record: every port carries 188.2 MB/s
       with no credit wait, and the card takes 188.2 to 188.3 MB/s a port
       (``make rate`` on commits 3dc8648 and e2a138f). The objects record of
       ``make parser-rate-table`` must carry 188.2 MB/s a port and carries
       295.4, and ``parser-rate-table-bad`` sees a slow one fail. Engine case
       ``engine_skip_blocks`` passes at three seeds and stall rates
       (``make engine-tb-full`` on commits 3dc8648 and e2a138f).
     - passes
   * - D5
     - ``credit_rx`` had no idle time-out inside a message. A host message cut
       after two bytes was completed by the first bytes of the next one, and
       only the CRC-8 (1 in 256) stood between that and a wrong limit. With the
       cut chosen so that the mixed message has a good CRC-8, the card took a
       limit of ``0x0100A5FA`` against ``0x00100100``.
     - critical
     - A gap of 12 bit times inside a message drops it, and the interface
       limits the host to 10 idle bits between characters.
     - ``make merge-smoke`` with five gap cases, and ``merge-smoke-gap-fault``,
       which ties the time-out off and sees them fail.
     - passes
   * - D6
     - ``scan_card`` gave ``rx_phy`` the raw port hold as ``rst_rx``, so the
       lane capture, the alignment and the capture FIFO read side left reset at
       any point of ``clk_rx``. Found on the routed design of seed 1, where
       ``make crossings`` listed 305 registers of each port reached from
       ``clk_ctrl`` with no synchronizer.
     - major
     - ``rx_phy`` takes the port's ``rst_rx`` from its ``reset_sync``.
     - ``make crossings`` on the routed design of the committed seed, which
       finds no unsynchronized reset.
     - passes

Review of the second release
----------------------------

The 18-slot bank and the engine changes for D2 and D4 were reviewed the same
way before they were merged. The review worked cases through the
specification, the plans of the two engine changes and their RTL, with short
Icarus runs of ``parser_rate_tb`` (two parsers and their value units sharing
one key store) and stress runs of the skip change against the reference
model. It showed the two faults below. It also found the 16-slot image rule,
``C`` for every slot on the last value, the switch from 16 to 18 slots and
back, and every corner of the skip change to hold.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 20 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Query of 16 paths ``a`` to ``p`` with slot ``s`` a 32-byte ``str_eq`` on
       path ``s mod 16`` (slots 16 and 17 on ``a`` and ``b``), on records
       ``{"a":"x","b":"x",...,"o":"x","p":""}`` of 128 bytes. Each value's
       walk waited for the last one to leave the whole walk pipeline, about
       five cycles a value. A record took 123 cycles an engine, and a pair
       carried 187.3 MB/s at 128 bytes and 175.6 MB/s at 120 bytes. ``C`` was
       79 cycles for this layout, not the 48 of every slot on the last value,
       so ``2.5 C`` was far above 128 bytes.
     - major
     - The next value's walk loads as soon as the walk list is empty. The
       string buffer number travels with each read, the lanes load one cycle
       after the walk load, and stage C takes its own copy of them, so two
       walks share the pipeline. ``C`` is 19 cycles for this layout, and the
       worst layout is every slot on an empty last value, at 49 cycles
       (*Design specification*, "Per-record overhead").
     - The spread rows of ``make parser-rate-table``, 105 cycles a record and
       205.7 and 219.4 MB/s at 120 and 128 bytes on commit 609bd1f. ``make
       value-smoke`` with a record whose walks load over a busy pipeline and a
       check that no capture write reaches a buffer under a walk, which
       ``value-smoke-bad`` sees fail on two planted copies of the unit. Rate
       run ``rate_spread_slots``, this layout on every 128-byte record, at
       188.2 MB/s a port (``make rate`` on e2a138f, where the spread rows take
       75 cycles a record with the key lookup change of D2).
     - passes
   * - R2
     - The band of port 0 held 89.1% of its LUTs in release 1.1, where seed 4
       stopped converging. The 18 slots add 890 logic cells to the card and
       the engine plans up to 200 a pair more, which puts that band at 90.3
       to 91.9% in the fixed rows, against about 82% for the die.
     - minor
     - ``flow/floorplan.py`` derives the band edges and the region sizes from
       the cells it matches to each region, keeps the output column and the
       register block 20% free, and refuses a region above 90% of its LUTs
       (*Floorplan*, "Bands").
     - ``make pnr-seeds`` on the release netlist, recorded in runs/pnr. The
       bands of ports 1, 0, 2 and 3 hold 86.2, 86.5, 82.2 and 81.3% of their
       LUTs against 83.3% for the die, and seeds 4 and 1 meet every clock.
       Seeds 2 and 3 stalled in routing, which is listed in the README.
     - passes

Review of release 2.1
---------------------

Release 2.1 adds lane training to the storage ports and changes the engines
and the testbench. The rows below give the cases that led to each change and
the runs that cover them. Unless a row says otherwise, they were found by
reading the interface, by cycle traces and by planted faults.

The per-lane DELAYF training was reviewed from the documents alone, before
its RTL was written, against the specification as first written. The review
worked the cases of an eye wider than the range, an eye at an end of the
range, a clock stop and a slip in mid-training, two ports training while two
carry full traffic, the slowest search against 100 µs and a step off by a
factor of two through the search, and showed the five faults T1 to T5. It
found the other cases to hold. Row T6 was found by reasoning while the fixes
were written. The figures in the rows are those of the specification as it
now stands.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 20 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - B1
     - Every gate-level run simulates the 188 DP16KD of the card on the
       project's model, which had been checked only against a plain memory
       written from the cell's documented behavior. A mistake made the same
       way in the model and in that memory, such as the order of the four
       byte-enable lanes at x36, would pass every simulation. The installed
       Yosys has no behavioral DP16KD to compare with, since its
       ``cells_sim.v`` declares the cell as an empty black box.
     - minor
     - ``dp16kd_yosys_tb`` takes Yosys's block RAM mapping as the reference.
       Ten memories in the shapes of the card's own are mapped by
       ``synth_ecp5``, and Yosys's netlist before mapping runs next to the
       mapped netlist on the model, with random traffic on both ports.
       Collisions, words written by both ports at once and unwritten words
       are counted apart, and *Top-level testbench cases*, "Block RAM
       model", says which outcome the card follows.
     - ``make prims-dp16kd-yosys`` on 3cceea0, no mismatch in 108,980 exact
       comparisons. ``make prims-dp16kd-yosys-fault``, six planted
       differences in copies of the model each caught. ``make
       prims-dp16kd-card`` on 032f082, nine configurations of 188 DP16KD,
       each covered.
     - passes
   * - R3
     - A data-path reset in mid-traffic. The reset cases accepted any loss of
       records that end within 53,760 bytes of the frames of the last
       ``wait_frames``, and any of the next 20 frames as the point where the
       port resumes, so a card that lost the records of one more frame after
       the reset passed. No case read ``frames`` or ``bytes`` after a
       data-path reset, and none read ``lost`` between resets.
     - major
     - The specification states what a reset of each domain loses (*Design
       specification*, "Records lost at a reset"). A data-path reset loses one
       run of records per port, which ends just before the first record of the
       frames that arrive after it and begins at the record in flight, or up to
       53,184 bytes of returned records earlier. The checker takes the reset
       and the frames each sender had sent from the run log and allows that
       run alone. Every reset case reads ``lost``, ``frames`` and ``bytes``
       after every reset, and the checker compares them with the frames sent.
     - ``make top-cases``: ``reset_each_domain``, ``core_reset_mid_traffic``,
       ``core_reset_during_switch``, ``core_reset_after_switch``,
       ``tx_reset`` and ``smoke_faults``. ``make top-tb-selftest``: the copy of
       the card that drops the first record after a reset fails
       ``core_reset_mid_traffic`` (seq 395 of port 0 and 403 of port 3
       missing), and raised ``frames`` and ``lost`` reads fail. The unit tests
       of ``test_resets.py`` fail a run that reaches back over more returned
       bytes than the bound.
     - passes
   * - R4
     - A transmit reset cuts a storage credit message. The testbench's sender
       had no time-out, so it read the cut part and the next message as one,
       and nothing showed that a sender with the interface's 12-bit time-out
       takes the next message after the card's idle gap of 13 bits.
     - minor
     - The interface asks every storage sender to drop a part message after
       12 idle bits. The testbench's sender does so and logs each cut, and
       the checker wants the message after every cut taken and, in
       ``tx_reset``, a cut on every storage credit line. That case resets the
       transmit side three times, since one reset can fall between two
       messages of a line.
     - ``make top-cases``: ``tx_reset`` cuts a message on all four lines. ``make
       top-tb-selftest``: ``tx_reset`` with the time-out off, and a log with
       the message after a cut taken out, both fail.
     - passes
   * - V1
     - An 18-slot query with 32-byte ``str_eq`` tests in slots 16 and 17 on
       the last value, followed by an image written for the 16 slots of the
       first release. The image leaves slots 16 and 17 as they were, and the
       card walks them on every record, four constant reads more. The value
       unit's smoke record took 48 cycles of ``C`` against 44 for 16 slots.
     - minor
     - Slot 16 or 17 is used only when the care mask of a product of its bank
       names it. The value unit reads the four product groups ahead of the
       slot words when it copies a bank, and copies an unnamed upper slot as
       ``off`` (*Scan-offload card interface*, "Query tables").
     - ``make value-smoke``: the same record under slots 16 and 17 written
       ``off`` and under string tests left in them that no product names
       gives 43 cycles both ways on commit 5e703f1. The check fails on the
       RTL of release 2.0 (48 against 44).
     - passes
   * - V2
     - 60-byte records ``{"p":"ppp...","value":"..."}`` under 18 ``str_eq``
       slots with a 32-byte constant on ``value``. The value unit took the
       next record start only after the walk, the pipeline and the predicate
       of the last record, so an engine spent 66 cycles a record and a port
       carried 163.6 MB/s against the 188.2 MB/s of full frames.
     - minor
     - The last record's tail runs under the next record's events. The
       comparator bank copies the live outcomes into a closed set at the
       record end, reads of the closed record write there, and the predicate
       claims the table RAM for four cycles once no read of it is left in the
       walk list. One record at most is closed, so verdicts keep the record
       order (*Design specification*, "Verdict under the next record").
     - ``make parser-rate-table`` on 5e703f1, 41.0 cycles a record and
       263.4 MB/s at 60 bytes, every row met. ``make engine-tb-full``, every
       case at three seeds and stall rates.
     - passes
   * - V3
     - The engine pair placed alone at 120 MHz met the target on seed 1 of
       release 2.0 (123.26 MHz), but seeds 2 and 3 of the same RTL gave
       116.40 and 118.76 MHz, and a change of 34 logic cells moved seed 1 to
       110.73 MHz. The worst paths lie in the parser, the ring control, the
       key store output and the walk list by turns.
     - minor
     - The key store has an output copy per parser, and the value unit's
       claim and value end start from registered flags. Seed 1 gives
       120.24 MHz and seed 3 120.50 MHz on ebfac7b, and seed 2 still misses
       at 118.27 MHz. The parser paths are not changed here.
     - runs/overlap, ``make engine-pair-ooc`` and seeds 2 to 4 by hand. On
       the release RTL of f5f0251 seed 1 gives 115.74 MHz, with the verdict
       queue's full compare on its worst path. Registered queue flags,
       proven equal to the compares, left seed 1 at 113.49 MHz with the
       parser's pair decode and skip count as the limit, and were not taken.
     - open
   * - Q1
     - A card whose port 3 switched to the new query one record early passed
       every top-level case. The checker took each record's query from its
       tag and bounded the switch only from the late side, so a record in
       flight at the commit could carry either query. Nothing checked that a
       commit landed after the frame that its case names, on which the late
       bounds rest.
     - major
     - The interface fixes the switch window (*Scan-offload card interface*,
       "Switch timing"). The testbench logs the SCK edge that completes every
       ``COMMIT``, and the checker derives each record's window from it, the
       senders' frame times and credit messages and the case's frames, checks
       the tag against it, and checks the ``commit`` lines of each switch
       case. Case ``commit_mid_record`` commits while three ports pause, two
       of them inside a record.
     - ``make top-tb-selftest``: a copy of the RTL whose port 3 places the
       epoch mark ahead of its open record fails ``commit_mid_record`` on seq
       49 of port 3 alone, and its log with the commit moved 100 us fails
       either way. ``make top-cases``.
     - passes
   * - Q2
     - The key unit's ``$error`` tripped on every key, with no verdict
       changed. The engine run of ``engine_structure`` in Icarus ended with 63
       passed, 0 failed and passed. A top-level run of ``smoke`` with
       Verilator told to go on after errors ended with ``scan_card_tb: PASS``
       and no mismatch.
     - major
     - ``tools/sim_errors.sh`` scans the log of every engine, top-level, rate
       and gate-level run and fails it on any error line of Verilator or
       Icarus, whatever the mismatch count.
     - ``make engine-tb-fault`` and ``make top-tb-selftest`` with that copy of
       the RTL.
     - passes
   * - N1
     - Query of six paths three to eight levels deep over 127-byte records of
       unmatched objects of 7 to 20 bytes at levels 1 to 3 beside the objects
       that lead to a matched leaf. Every brace at a depth where a path goes
       deeper waited about 9 cycles for its key's result, matched or not. A
       record took 147.3 cycles an engine and a port carried 156.4 MB/s, and
       a member ``"a":{"k":1},`` took 15 cycles (``make engine-profile`` on the
       RTL of 7c01b83).
     - major
     - The brace is taken at once and the object is passed over as a skip
       while the lookup goes on. The tokenizer stops at the value of the next
       key and at the record end until the object's result is in, and returns
       to the byte after the brace when a path continues into the object,
       from the word buffer where the brace's word is still held
       (*Design specification*, "Objects passed over").
     - ``make engine-profile``: the nested, leaf and size records carry 200.4
       to 222.0 MB/s a port, and a member with a 7-, 12- or 20-byte object
       costs 8.0, 10.0 or 14.8 cycles. ``make engine-tb-full``, the parser
       smoke test at 39 seeds and engine case ``engine_nested_skip`` at three
       seeds and stall rates pass. Rate cases ``rate_nested_objects`` and
       ``rate_nested_above_leaf`` still miss at 150 to 155 MB/s a port,
       because their records enter about 6.6 objects each and an entered
       object still waits for its key.
     - open
   * - T1
     - The start settings 64, 96 and 32 lie at the bit phases 1.6, 0.4 and
       0.8 ns at 25 ps, which leaves a gap from 0.8 to 1.6 ns. An eye of
       798 ps placed at 0.81 to 1.59 ns holds none of them, and at 50 ps an
       eye of 1.1 ns at 1.65 to 2.75 ns is missed too. The lane starts over
       on the same three settings, and the port never trains and, being
       never aligned, is never reset by its link monitor.
     - critical
     - Five start settings, 64, 48, 80, 96 and 112, 0.4 ns apart around the
       bit at 25 and 50 ps, so every eye of more than 0.4 ns holds one. The
       slowest training adds the two extra hunts and judgments (39.7 µs from
       the first lock, 87.4 µs from a loss to the first frame). A port that
       is not aligned 100 µs after its release is reset again by its link
       monitor (*Design specification*, "Lane training").
     - ``make io-training`` on 9a8edb2 passes with eyes of 0.8 ns
       (``narrow_eyes``) and with lanes spread over a bit at steps of 12.5,
       25 and 50 ps. ``make top-cases`` on f5f0251: ``training_skew``,
       ``training_step_half`` and ``training_step_double`` train every lane
       within one step of its eye's middle.
     - passes
   * - T2
     - The setting judged again after a failing fine judgment lay one step
       inside the first failure, in the jitter band by construction. With
       Gaussian jitter of 14 ps rms and 160 transitions in 32 symbols at a
       25 ps step, it failed on 12.7% of sides (66% of four-lane ports), and
       each failure restarted the lane, for more than the 16.9 µs of margin
       the specification then left.
     - major
     - The confirming judgment is made 8 steps further into the eye than the
       last passing setting, or at the start setting if that is nearer, where
       jitter does not reach.
     - ``make io-training`` on 9a8edb2, run ``jitter``: 14 ps rms of jitter
       on every lane, every lane trained to its middle with no lane starting
       over.
     - passes
   * - T3
     - Eight skipped symbols did not restore the running disparity. The text
       ``[1,2,3,4,5,6,1,2,...`` is D17.1 to D22.1 and D12.1, neutral in both
       sub-blocks, so a run of it after a failing setting carried a wrong
       running disparity past the skip, and the next non-neutral symbol
       (``]``, D29.2) gave a disparity error that failed an intact setting
       and restarted the lane.
     - major
     - Every move marks the lane's running disparity as unknown. Until a code
       word of non-zero disparity or a comma sets it again, only code words
       illegal under both running disparities count as errors
       (``rx_lane``).
     - ``make io-training-text`` on 9a8edb2, second run: ten slots of that
       text between ten of counting bytes. With the fix, one lane started
       over once and both ports trained within 19.5 µs. A copy without it
       had a lane that started over three times, a port trained 49.7 µs
       after the release and two lanes trained in the wrong bit. The run
       still fails, because two lanes end 3 and 4 steps off their middle as
       in T6.
     - open
   * - T4
     - A trained lane kept its held boundary until the port aligned. A clock
       stop of 0.5 µs during the training of the other lanes moved it off its
       boundary, it never showed /A/ again, and with the port never aligned
       the link monitor never acted.
     - major
     - A trained lane gives the hold back to the port, so before alignment an
       error makes it hunt for a comma again at its trained setting. The link
       monitor's time-out of T1 ends any training that cannot finish.
     - ``make io-training`` on 9a8edb2, runs ``clock_stop`` (0.5 µs at
       16 µs) and ``slip`` pass, and so do ``training_clock_stop`` and
       ``training_lane_slip`` in ``make top-cases`` on f5f0251.
     - passes
   * - T5
     - The interface said that training ends within 35.4 µs, a figure counted
       from the first lock and not from the release. With port 3's clock
       stopped, a data-path reset left the control copy of its training word
       in place with ``trained`` set, since only a control reset cleared it.
     - minor
     - The interface gives 45.2 µs from the release. The control copy is
       cleared while the data path is in reset.
     - ``training_reset_stopped``: port 3's clock stops for 250 µs, its four
       words read with ``trained`` set 18 µs into the stop, the data path is
       reset 76 µs into it, and the words read 0 from the first core cycle
       after the reset while ``STATUS`` shows port 3 down. Port 3 trains again
       18.1 µs after its clock returns. It passes on 4cec3cd
       (runs/training), and a copy of ``reg_port`` that keeps the training
       words over a data-path reset fails it. The 45.2 µs figure is not
       measured.
     - passes
   * - T6
     - A run of 16 or more bytes 0x4A (D10.2) on one lane during a judgment
       past an edge reads one bit off as D21.5, which is legal, so the
       setting passes and the eye seems wider than it is.
     - minor
     - None in the search, because a judgment long enough to hold a comma
       would take up to 2.72 µs. The confirming and centre judgments catch
       most such cases, and the link monitor's time-out the rest. Listed in
       the specification's known limits.
     - ``make io-training-text`` on 9a8edb2, first run: frames of
       ``1,2,3,4,5,6,`` during training. Seven of the eight lanes end 2 to
       26 steps off the middle of their eye, all inside it, with widths of
       up to 128 steps. Closed by the comma gate (Review of the shared
       training sequencer).
     - closed
   * - T7
     - The interface says that ``LANE_TRAINING`` is read live and not copied
       by ``SNAPSHOT``, "like ``retrains``". ``retrains`` is a port counter,
       and its reads return the copy of the last ``SNAPSHOT`` (*Scan-offload
       card interface*, "Counters"). The first run of the training cases
       read it without a ``SNAPSHOT`` and got 0 on ports 2 and 3, which had
       each gone down once.
     - minor
     - The interface now compares ``LANE_TRAINING`` with ``STATUS``, which
       is read live, and says that ``retrains`` returns the copy of the last
       ``SNAPSHOT``. The training cases write ``SNAPSHOT`` before they read
       ``retrains``.
     - ``training_clock_stop`` and ``training_lane_slip`` read ``retrains``
       of 1 on ports 2 and 3 after a ``SNAPSHOT``.
     - passes
   * - T8
     - ``reset_each_domain`` holds the control domain alone in reset for
       2 us in mid-traffic. With the training RTL every ``status_led`` drops
       with the reset, and 20 ns after the release every link monitor resets
       its port, so all four ports retrain (11.8 to 15.4 µs) and each closes
       its record in flight as lost. The case expects no loss there, as on
       release 2.0, and fails with 13 mismatches.
     - major
     - The link monitor's clock timer left its reset at the 1 us limit, so
       the monitor saw a stopped clock in its first cycle and reset the port.
       It now starts at zero, so a running port is taken as up a few cycles
       after the release, while a clock that is still stopped 1 µs later or
       a port not aligned 100 µs later is reset as before. The specification
       states that a control reset alone touches no port (*Design
       specification*, "Resets").
     - ``make top-cases`` on 2aed119: ``reset_each_domain`` passes with 4937
       checks and no mismatch. ``clock_stop``, ``second_port_down``,
       ``retrain_backpressure`` and ``training_clock_stop`` pass with the
       monitor's resets of a stopped port, and ``make reg-smoke`` passes
       (runs/training). ``training_resets`` fails its credit cut check on
       port 2, which carries no frames, as it does on 22e747c.
     - passes
   * - T9
     - A lane that starts over begins at the next start setting, which can
       lie in a piece of an eye that the end of the range cuts. In
       ``training_lane_slip`` lane 1 of port 3 (skew -182 ps) restarted after
       a slip and was trained from setting 112 to 113 with ``W`` = 28 and
       ``high_end`` set, 343 ps from the edge it found, where its first
       start setting 64 holds a whole eye of 56 steps (settings 20 to 75).
       The input budget takes the trained point to lie half an eye, 649 ps
       for ports 2 and 3, from either edge. With the budget's 50 ps of step
       error and 400 ps of drift after training, this lane is left with
       -107 ps where the budget has 199 ps.
     - major
     - A lane that starts over takes the start settings again from 64, in
       the order of the first training. It begins at the start setting after
       ``S`` only when the confirming or centre judgment that failed was made
       at ``S``, which may lie on an edge. The slowest training is unchanged
       at 39.7 µs, and a port is aligned at most 91.1 µs after a slip
       (*Design specification*, "Disturbances during training").
     - ``make top-cases`` on 2aed119: in ``training_lane_slip`` lane 1 of
       port 3 restarts from 64 and is trained to 47 with ``W`` = 56 (eye
       middle 47.28). The training check now takes, after a restart, only
       the eye of the start setting that this rule gives, with the search
       timed from the specification's figures (*Top-level testbench cases*,
       "Training check"). The eight training cases pass it on 1683198, and the log
       of ``training_lane_slip`` with that lane's word changed to 113,
       ``W`` = 28 and ``high_end`` fails it in ``make top-tb-selftest``.
     - passes
   * - T10
     - The interface lets a storage sender go on sending frames while its
       port trains and names the records lost in them, but every sender of
       the testbench idled until ``status_led`` rose, so no frame reached a
       training in any case. Where a sender keeps its credit over a
       data-path reset, the interface also says both that such records are
       named as for any retrain and that the first header after the reset
       sets the numbering with no notice.
     - minor
     - The sender event ``live_training`` sends on through every training as
       credit allows. The interface now gives the rise of ``status_led`` 85
       to 208 ns after the end of the aligning /A/, derived from the
       synchronizers and pipeline of the receive port and link monitor, and
       the checker allows only the one /A/ inside that bound. The RTL keeps
       no record number after a data-path reset, so the frames lost in the
       training that follows are part of the reset's unnamed run, and the
       interface says so once, in Losses. The checker predicts every notice
       and counter from these rules, and no RTL was changed.
     - ``make top-cases`` on 125d520 passes all 45 cases, and
       ``make top-tb-selftest`` catches both live logs below. Runs on
       752161a, checked with 0c4826c (runs/training):
       ``training_live_reset`` passes, with ports 1 and 2 losing 3 and 4
       data frames in the training after the data-path reset and no notice,
       and ``training_live_frames`` passes with one /A/ in the bound in every
       training. The reset cases
       ``training_resets``, ``training_reset_stopped``,
       ``reset_each_domain`` and the three ``core_reset_*`` cases pass.
       ``make top-tb-selftest``, started on 752161a with its two live logs
       checked by 0c4826c, passes: the log of ``training_live_frames`` with
       ``status_led`` one /A/ early and the log of ``training_live_reset``
       with port 2's rise 150 ns late both fail.
     - passes
   * - P1
     - Seeds 2 and 3 of release 2.0 stalled in router1 with about 70,000 and
       89,000 of 314,000 arcs left. Routed again from the same placement with
       the clock constraints, seed 2 stalled near 146,000 arcs, and in its
       last 9,570 iterations 9,335 of the arcs routed belonged to
       ``rst_core_pair[2]``, 978 of whose 2,825 loads sit in the tiles around
       band 2's value units at the right end of row 70, 88 to 96% full of
       LUTs beside the output column.
     - major
     - The pair resets and the port resets of ports 2 and 3 run on global
       networks (*Clock and reset plan*, "Resets"), and the value units' table
       RAMs are held short of the output column (*Floorplan*, "Value lanes").
     - ``make pnr-seeds`` on the release netlist: all four seeds finish
       routing and meet every clock, hold too. On 200f204 and on 187ffaf all
       four seeds did, in 590 to 831 s of routing (runs/pnr). The release
       netlist of f5f0251, placed without the band floorplan, so with the
       reset globals as the fix, routed on all four seeds in 783 to 1,080 s
       and met every clock with no hold violation.
     - passes
   * - P2
     - The slowest ``clk_tx`` path on every routed seed ran from the request
       synchronizer of a storage credit crossing through the CRC-8 of the
       limit into the serializer's shift register, ten LUT levels, at 131 to
       137 MHz against 125 MHz, so the clock kept less than 10% of margin
       and had missed once by 0.09 ns.
     - minor
     - ``credit_tx`` computes each check bit as the parity of a fixed mask of
       limit bits and registers the message and its valid flag before the
       load (*Result merger and output link*).
     - ``make merge-smoke`` (every storage credit message checked, and a
       copy with a wrong check bit seen to fail), ``make top-cases``, and
       ``clk_tx`` at 137.5 MHz or more on every routed seed of ``make
       pnr-seeds``. On 187ffaf seed 3 reached 134.92 MHz, limited by a
       register merged across the serializers, which e066b6f removes. On
       f5f0251 ``clk_tx`` reaches 154.92 to 161.11 MHz on the four seeds.
     - passes
   * - P3
     - A seed that stalled in routing ran until it was stopped by hand, so
       ``make -j full`` never ended by itself on a clean checkout.
     - minor
     - ``make pnr-one`` stops a seed after ``PNR_TIME_LIMIT`` seconds, and
       ``flow/timing.py`` reports it as not finished with the arcs left at
       its last router1 line and fails that seed.
     - ``make pnr-timing-check`` (stopped and finished logs, seen to fail on
       the earlier summary) and seed 5 of 200f204 run with a limit of 1500 s,
       which was stopped with 42,740 arcs left and failed (runs/pnr).
     - passes

Review of objects entered before their key's result
----------------------------------------------------

The tokenizer now enters an object whose key is still looked up and turns it
into a skip if the key's result leads no path into it (*Design
specification*, "Objects entered before their key's result"). The design was
reviewed from the specification and the RTL of the key unit before its RTL was
written. The review worked a three-level chain, objects that close before
their result, outer and inner misses, a record cut inside an object, oversize
records, an epoch flip, strings with brackets across a block, four nested
lookups, the chain's cycle count, the rate estimate and the cells, under paths
``a.b.c``, ``a.x.y`` and ``id``. It showed the three faults Q2 to Q4 and found
the other cases to hold. Q1 stands for the scheme as a whole.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 20 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Q1
     - Every entered object waited for its key's result, 9 to 10 cycles a
       level, so the chain records took 150.0 cycles and both nested rate
       cases carried about 150 MB/s a port against 188.2 MB/s.
     - major
     - The object is entered at once, the live mask is applied when the
       result comes back, and a late result that leads nowhere turns the
       object into a skip from where the tokenizer stands.
     - ``engine_nested_entry`` (unmatched objects whose result meets every
       kind of byte inside, chains to eight levels, records cut inside an
       object) and ``make engine-tb-full`` on 5fd0958. ``make
       engine-profile`` on 5fd0958 gives 85.0 cycles for the chain records,
       and ``make rate`` on 5fd0958 carries 188.2 MB/s a port in both
       nested cases and in every other case.
     - passes
   * - Q2
     - ``{"a":{"b":{"c":5}},"id":1}`` followed on the same engine by
       ``{"k":1,"a":{"b":{"c":5}}}`` under ``a.b.c == 5``. The record take
       cleared the sequence counters while the result of ``id`` was still
       in the compare, so the result of ``k`` matched the number of ``a``,
       the object of ``a`` was skipped and the record was rejected. With
       ``{"a":{"b":1`` as the second record the flag never cleared and the
       port stopped.
     - critical
     - The key and result counters run freely and are cleared only by
       reset. The record end no longer claims that every result is back.
     - ``engine_entry_sequence``: such pairs of records back to back on
       one engine, with keys of up to 40 bytes and the cut record. A copy
       of 5fd0958 that clears the counters at the take fails it (49 of 375
       checks and a stopped port).
     - passes
   * - Q3
     - ``{"q":{"list":[10,20,...,120]},"id":1}``. The array's skip was
       handed to the skip controller in the cycle the miss of ``q`` was
       staged. The conversion added the open object to the stale
       ``skip_count``, the landing overwrote it with the count of the array
       alone, the skip ended at the array's close and the balanced record
       was returned malformed.
     - major
     - The conversion waits for phase ``R_RUN`` with no ``restart`` and no
       ``hand_off``, that is after any landing, when ``depth +
       skip_count`` is the true open count.
     - ``engine_entry_walk``: arrays and unmatched objects of one to four
       blocks inside unmatched and matched objects, shifted over a block. A
       copy of 5fd0958 that converts during the walk fails it (42 of 527
       checks).
     - passes
   * - Q4
     - ``{"q":{"x" 1},"id":1}`` under ``id == 1``. The grammar error's skip
       passed the close of ``q`` as a count step, ``pending`` stayed set,
       and the conversion counted from a bracket already closed, so the
       record ended in ``S_SKIP`` and was returned malformed.
     - minor
     - While the lost flag is set and any level is pending, the tokenizer
       stops. A miss then converts from the error with the lost flag
       cleared, or goes to ``S_AFTER`` when the error was the object's own
       close, and a match leaves the error standing.
     - ``engine_entry_error``: grammar errors at each place inside
       unmatched objects, each record expected to give the verdict of the
       same record with a valid object in its place. A copy of 5fd0958
       without the stop fails it (98 of 310 checks).
     - passes

Review of the shared training sequencer
---------------------------------------

A redesign of the training with one sequencer a port was reviewed, built and
not kept. It judged the four lanes of a port in common windows, let a setting
pass only on a window that held an /I/ at the held boundary, and swept a lane
whose eye an end of the range cut a second time. Its review found the comma
gate sound and the bound of 16 credits of data frames into a training to
hold. Built, the sequencer came to 3,711 logic cells for a port's receive
side against the specification's 2,800, missed 165 MHz, and failed
top-level training cases on a lane whose start setting lay between two eyes.
Its rows (T11 to T17) therefore close with that design, and only the comma
gate, the credit bound of the time to train and the restart of the link
monitor's time-out were taken into the per-lane training of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 20 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T11 to T17
     - Faults of the shared sequencer (the confirmation after a second
       sweep, the time-out against a restarted training, window ends that
       left out the pipeline, window ends stated at the pins, the area
       estimate, a lane between two eyes and a bench that ignored credit).
     - as found
     - The sequencer is not kept. The per-lane training takes its comma
       gate, its credit bound and its restart of the time-out, and states
       its window ends in decoded symbols and cycles (*Design
       specification*, "Judging a setting").
     - The per-lane runs of row T6 below.
     - not kept
   * - T6
     - A run of 16 or more bytes 0x4A (D10.2), or frames of the text
       ``1,2,3,4,5,6,``, read one bit off are legal code, so a setting past
       an edge passed and the eye seemed wider than it was.
     - minor
     - Every judgment of ``rx_train`` passes only once it has held its 16
       or 24 symbols and a K28.5 at the held boundary, and ends as failed
       on its first failing symbol (*Design specification*, "Judging a
       setting"). The io training bench keeps the credit rule
       (``+credit_frames``), and its time bound is the specification's
       65.2 µs.
     - ``make io-training-text`` on f2a5a1e: both runs pass, and every lane
       is within one step of its eye's middle, where 852f78d's parent left
       seven lanes 2 to 26 steps off in the first run and two in the
       second (runs/training).
     - passes

Faults found by the release cases
---------------------------------

The training check of the top-level cases found one more fault of the
per-lane training after the comma gate was in. It was traced in the RTL and
fixed, and its row follows the form of the review rows.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 20 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T18
     - Lane 0 of port 3 in ``training_skew`` (skew 414 ps) fails start
       setting 64 and moves down to 48, where the eye is open. The hunt sent
       its relock in the first cycle after the move only, so the lane locked
       on the first comma to reach its comma search. Bits take about 80 ns
       from the pins to that search on port 3, so the comma had been
       captured at settings 53 and 52, inside the jitter band, and the
       boundary it fixed was one bit off for 48. Every judged symbol failed,
       and the lane was trained from 80 to 101 on the other eye with
       ``high_end`` set.
     - major
     - The hunt holds the relock from its cycle 1 to 17 and trusts the lock
       from cycle 20, after every bit captured before the move has passed the
       comma search. The earliest end of a hunt in the specification and the
       training check becomes cycle 20 (*Design specification*, "Lane
       training").
     - ``make top-cases`` on a2ab5f3: ``training_skew``,
       ``training_live_frames``, ``training_live_disturbed`` and
       ``training_live_port_reset`` pass, with the lane trained to 25 with
       ``low_end`` set (runs/training/port3_lane0.md).
     - passes

Faults found after release 2.2
------------------------------

Two faults of release 2.2 were shown with inputs from outside its cases,
traced in the RTL and fixed. Their rows follow the form of the review rows.
The review of objects entered before their key's result had checked the
conversion's entries for order but not against the queue's margin.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 20 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A record of 1533 bytes and eleven records under a query with paths
       of two levels on port 0 (``parser_queue_skip``). An engine's event
       queue holds 29 entries while the tokenizer runs, and its full flag
       rises at 30. In that cycle a key result turns an entered object into
       a skip. The two tokenizer entries on their way bring the queue to
       32, and the conversion's closing entry, which never looked at the
       flag, comes as the 33rd. The head register's copy of the oldest entry
       hid it there, but a second conversion before the queue drained would
       overwrite a queued entry and change a verdict.
     - critical
     - The conversion waits while the queue is full, like a tokenizer step.
       Simulation checks add the entries and results on their way to those
       queued and stop a run above 32 or 16 (*Design specification*, "Queue
       margins").
     - ``parser_queue_skip``; ``engine_two_levels``, whose verdicts are
       taken in record order across both engines; ``make engine-tb-fault``
       with the old conversion planted, in ``make ci``.
     - passes
   * - R2
     - A data frame on port 1 with one data slot between its CRC word and
       its /T/ (``frame_extra_slot``). The framer moves it to junk without
       a discard, so only the next header's ``byte_count`` mismatch is
       counted and ``frame_errors`` reads 13 for 7 discarded frames and 7
       mismatches.
     - minor
     - A data slot where the /T/ is due cuts the frame, as any other slot
       in the wrong place does.
     - ``frame_extra_slot``, with ``frame_errors`` read exactly.
     - passes
