Link protocol models
====================

The card's link protocol is the set of rules for credits, losses, record
numbering, per-port order and the query switch. We wrote it as two small Murphi
models before any of its RTL, and checked them with rumur. The link model
follows one storage port from the sender's frames to the dispatcher's record
numbers. The core model follows records from the dispatchers through the engine
rings, the verdict collectors and the merger to the host at the end of the
output link. Each model keeps every queue that the protocol crosses, at the
smallest size at which two requests can meet.

Both models are in ``proto/`` and ``make model`` runs them, outside CI. A run
fails when rumur or the C compiler is missing, when the verifier does not finish
within 300 s, when its log has no state-space summary, or when the log does not
say that no error was found.

The link model
--------------

The sender numbers records, cuts them into frames and keeps the credit window of
the section "Credit streams" of *Scan-offload card interface*. Every data frame
takes one credit, and the window is two credits. The sender has three records,
each of one or two frames, so a frame can hold the tail of one record and the
start of up to two more. It sends a sync frame when it has data but no credit,
and also when it has nothing to send (see rule 2 below).

The lanes hold up to two frames. A frame can arrive, fail its check (a CRC
error or a lane error, which the card sees), or vanish with its /S/ so that the
card sees nothing until the next header. Credit messages carry the cumulative
limit and can be lost, and the card sends the latest one again at any time.

The receive side keeps the counts it expects from the last good header, the gap
flag, the credit account and the receive FIFO's descriptors. The dispatcher
pops descriptors, closes records, opens new ones and names lost records. A port
going down clears the lanes and the receive side, freezes the credit limit and
latches the descriptor write position. A core reset clears everything on the
card, while the sender's counts and its last limit go on.

At most three faults (failed or vanished frames, port downs and core resets)
happen in one run, so that a state exists from which the link is clean again.

The core model
--------------

Each port has a dispatcher, two engines with 16 KB rings, an order FIFO of three
entries and a verdict collector. Ring space is counted in 4 KB units. A record
of one or two units is evaluated, and a record that reaches its third unit has
passed 8 KB and becomes oversize. The dispatcher picks either engine for each
record, may abort the record in flight (a port down or a gap) and may name a
record lost in a gap.

An engine's parser takes the ready records in ring order, one at a time, and
reads its tables from the bank that was active when it took the record. The host
loads a query into the shadow bank and commits it twice in a run. Each
dispatcher writes an epoch mark into both rings at its next record boundary,
and each engine flips at its mark.

The merger serves one job per port. It copies a whole record, or an oversize
record one 4 KB fragment at a time, into an output FIFO of one frame. The
transmitter sends a frame when it holds credit from the host, the host grants
or withholds a frame of credit at will, and a transmit reset can strike while a
frame is on the wire or after its end but before it is freed. The host drops a
frame whose number repeats.

Port 0 carries two records and port 1 is idle, so the commit must complete with
one port that takes no record.

What is checked
---------------

=============================================================  =====  ====================================
Property                                                       Model  Form
=============================================================  =====  ====================================
The sender never overruns the receive FIFO                     link   assertion at every frame write
The descriptor FIFO never overruns                             link   assertion at every descriptor write
The credit limit never goes backwards                          link   assertion at the sender
Continuation bytes belong to the record that is open           link   assertion in the dispatcher
A header's record count equals the dispatcher's numbering      link   assertion in the dispatcher
Every record is delivered or named exactly once                both   assertion at every outcome
Every record is still delivered or named from any state        both   liveness
Entries of a port leave in sequence order                      core   assertion at the host
Fragments of an oversize record are not split by their port    core   assertion at the host
Every record is evaluated under one query                      core   assertion at the verdict
The query ID never goes backwards on a port                    core   assertion at the host
Both commits complete, and every engine flips                  core   liveness
No frame is sent beyond the host's credit                      core   assertion at the transmitter
=============================================================  =====  ====================================

Rumur checks a liveness property by showing that a state which meets it can be
reached from every reachable state. Since the faults and the host's credit are
choices of the model, this means the protocol can always finish once the link
is clean and the host grants credit. A deadlock or a loop that never finishes
breaks it too. Rumur's own deadlock check is turned off, because it would also
flag the finished state.

The same property shows that the credit window recovers. The sender's later
frames need the credit of the lost ones back, so a window that stays short
leaves records that are never delivered or named. This covers a whole window
lost in a link fault, and a core reset while the sender's counts go on.

Protocol rules
--------------

The models pass with the rules below. Rules 2 to 9 change or add to what
*Scan-offload card interface* and *Block interfaces* say, and the next section
gives the trace behind each.

1. The credit account is taken from the first good header after every gap,
   whether the gap is a failed frame, a header with unexpected counts, a port
   reset or a core reset. The limit the card sends is the header's
   ``credit_count``, plus the window, minus the credits held in the receive
   FIFO.
2. A storage sender sends a sync frame at least every 10 µs also when it has no
   data to send. Without it, records that start in a lost last frame are never
   named. This is a rule for the storage side, and the card cannot make up for
   its absence.
3. A failed frame, or a header with counts other than expected, sets a gap flag
   on the receive side instead of writing a loss marker. The next good data
   frame's descriptor carries the flag. A good sync frame writes a descriptor of
   its own only while a gap is pending and the descriptor FIFO is empty. The
   descriptor FIFO then never holds more than the window plus one descriptors
   (17).
4. The first good header after a port reset counts as a gap. The latched pointer
   of the section "Port down" of *Block interfaces* stays, so the record in
   flight is closed when the dispatcher reaches it, but it is no longer the only
   mark of the gap.
5. After a gap resolved by a sync header, the dispatcher goes on dropping bytes
   up to the first record start of the next data frame.
6. An engine flips its bank at an epoch mark only once every record ahead of the
   mark has its verdict. Taking the record is not enough.
7. An oversize record takes the query ID of the last epoch mark that its
   dispatcher wrote before the record.
8. In the model the engine holds back the newest 4 KB of an oversize record
   until more bytes or the record end arrive, so the last fragment of a complete
   record is never empty. The card does not hold bytes back. It ends a record
   whose length is a multiple of 4096 with an empty last fragment, and the host
   tells a cut record by the loss notice that follows it. The models do not
   cover this difference.
9. Loss notices go through the port's order FIFO. A notice for records that
   started in a gap is an order FIFO entry of its own. A record aborted before
   its verdict was taken gives verdict kind 4, which the collector turns into a
   notice. An oversize record aborted after its verdict was taken is closed by
   the merger with an empty last fragment and its notice.

Three more rules are not changes, but the models depend on them. The receive
FIFO's write pointers survive a port reset, since the core keeps reading up to
the latched pointer and the write side must go on from there. After a core
reset the dispatcher takes its numbering from the first good header and names
no earlier record, because nothing on the card remembers them. The host drops a
data frame whose ``frame_number`` repeats the last one, because a transmit reset
between the end of a frame and its release sends it again.

The notice for the record in flight comes when the next good header arrives,
not when the dispatcher reaches the failed frame as the example of the section
"Losses" of *Scan-offload card interface* says. With rule 2 the next header
comes within 10 µs, and the order of entries is the same.

Counterexamples
---------------

Every row of the table below is a rule as the documents give it, which the
model shows to be wrong. Each model has a switch for its rule, and ``make
model`` sets the switch back to false and expects the same counterexample
again. The traces come from runs on one thread, which search breadth first.

====================  ====================================================  ============================================
Run                   Rule as written                                       Failure
====================  ====================================================  ============================================
link_credit_leak      account resynchronized only after a retrain           the window never recovers
link_silent_tail      sync frames only when the sender lacks credit         a record is never delivered or named
link_second_down      a port down is marked only by the latched pointer     header and numbering disagree
link_marker_overrun   a loss marker in place of every failed frame          descriptor FIFO overrun
link_sync_tail        bytes before ``first_offset`` dropped in that frame   continuation bytes without an open record
core_early_flip       flip once the parser has taken every earlier record   record evaluated under two queries
core_oversize_query   oversize query ID in force when its first byte is     query ID went backwards on a port
                      read
====================  ====================================================  ============================================

The first row is the credit leak of the design review, kept as a planted fault
to show that the checks catch it. In its trace frame 0 opens record 0 and
arrives, frame 1 with the rest of record 0 vanishes, and the card raises the
limit to 3. Frame 2 vanishes as well. The account has counted one credit where
the sender has used three, so the limit stays at 3 and the sender waits at it
for good. Every later sync frame shows the gap but gives no credit back.

Silent tail (section "Storage port frames" of *Scan-offload card interface*). Frame 0
holds records 0 and 1 and arrives. Frame 1 starts record 2 and fails, and frame
2, the tail of record 2, fails too. The sender has nothing left to send, so no
header ever tells the card that record 2 existed. Fixed by rule 2.

Second port down (section "Port down" of *Block interfaces*). Frame 0 with record
0 is lost when the port goes down with an empty FIFO, and the pointer is latched
at position 0. After the retrain, frame 1 with record 1 is written at position
0, since the first header after a port reset is taken without a gap. The port
goes down again and the latch moves to position 1. The dispatcher reads frame 1
as if nothing was lost and would deliver record 1 under number 0. Fixed by
rule 4. A check of every header's counts in the dispatcher would find the same
gap and serves as well.

Marker overrun (section "Storage port frames" of *Scan-offload card
interface*, which treats a header with unexpected counts as a failed frame). The
first design wrote a loss marker into the receive FIFO in place of every failed
frame. Two data frames fill the window. The first fails and leaves a marker,
the second arrives with unexpected counts and leaves a marker and its
descriptor, and a failed sync frame then needs a fourth slot. While the host withholds credit, sync frames
come every 10 µs and each failed one needs a marker, so no depth is enough.
Fixed by rule 3.

Sync tail (section "Losses" of *Scan-offload card interface*). Frames 0 and 1
are in flight when the core is reset. A sync frame gives the new numbering, and
the next data frame opens with the tail of record 1. Dropping only "in that
frame" means the sync frame, so the tail reaches the dispatcher as if it
belonged to an open record. Fixed by rule 5.

Early flip (section "Inside the engine" of *Block interfaces*). Record 0 is in
the ring of engine 0 ahead of the mark. The parser takes it on bank 0, and the
ring flips at once. Every engine has now flipped, so the switch is no longer
pending and the host loads the next query into bank 0 while record 0 is still
evaluated from it. Fixed by rule 6.

Oversize query (section "Record tag" of *Scan-offload card interface*).
The dispatcher writes the mark, record 0 (short) and record 1 (oversize) into
engine 0. Record 1 takes the engine's query, still 0, while record 0 is
evaluated under query 1 after the flip. The host sees query 1 and then query 0
on port 0. Fixed by rule 7.

Rule 8 and the first part of rule 9 were settled while writing the core model.
Without them the host cannot tell whether an empty last fragment ends a record
or precedes its notice, and *Block interfaces* has no place for a notice in the
order FIFO or in a job for an oversize record that was already forwarded.

Results
-------

The figures are from the run of ``make model`` recorded in *Murphi model runs*.
The passing runs use two verifier threads and the counterexample runs one. The
link counterexamples run with two faults, which is enough for every one of
them and keeps the traces short.

==============  ============================================  ==========  ===========  =====  =================
Run             Size                                          States      Rules fired  Time   Result
==============  ============================================  ==========  ===========  =====  =================
link            window 2, 3 records, 3 faults                 1,434,563   7,161,140    14 s   no error
core            2 ports, 2 records on port 0, 2 commits       2,051,389   9,089,141    110 s  no error
core_two_ports  2 ports, 1 record each, 1 commit              3,677,200   18,008,022   62 s   no error, without
                                                                                              liveness
==============  ============================================  ==========  ===========  =====  =================

What the models leave out
-------------------------

The link model has one storage port and counts in frames of one credit, so
frame lengths, ``byte_count`` apart from ``credit_count``, and counts that wrap
at 2**32 are not modeled. A credit message with a bad CRC-8 is treated as a
lost one. The clock crossings are atomic, so a stale Gray pointer is not
modeled. We expect it to be safe, since it only makes the card see more
occupancy than there is. No timing is modeled, neither the 10 µs sync interval
nor the 100 µs retrain, and the sender is never reset.

The core model has no core reset and no lost credit message. Its verdicts are
accept and reject only, since host-evaluate and malformed records take the same
path as accepted ones. The output FIFO holds one frame and the host window is
one frame. Query tables are reduced to the query ID that each bank holds.

Two busy ports fit only in part. With one record on each port and two
commits, the verifier passed 9.7 million states in 278 s without finishing.
With one commit the search ends at 3.7 million states in 62 s, but proving the
liveness property then ran at about 2,000 states a second with 3.7 million to
go, so that size (``core_two_ports``) is run for its assertions alone. Order,
fragments and query IDs with two ports interleaving in the output FIFO are
therefore checked, while completion with two busy ports is not.

Neither model follows a pipeline cycle by cycle. The dispatcher, the engine
ring and the merger each act in one step, so a hazard between a read of the
protocol's state and its later write inside one of them is not covered. The
early flip above is the one such case we found at the step level.

Testbench cases
---------------

Each counterexample becomes a case that the top-level testbench must run. The
last three cases cover rules that the models depend on.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Case
     - Stimulus
     - Expected
   * - ``credit_window_lost``
     - Every frame of a full 16-credit window is dropped or fails, then sync
       frames and full-rate traffic follow.
     - The port never stalls, and every record is delivered or named once.
   * - ``silent_tail``
     - The last data frame of a port fails and the sender goes idle.
     - The records in that frame are named after the next idle sync frame.
   * - ``two_outages_under_backpressure``
     - Two clock stops on one port with a good frame between them, while the
       host withholds credit.
     - Two pairs of notices, and numbering resumes from each header.
   * - ``failed_sync_frames``
     - The receive FIFO is full under withheld credit, then twenty sync frames
       fail.
     - No overrun, and a single gap.
   * - ``sync_after_gap``
     - A gap resolved by a sync frame, then a data frame that opens with a
       record's tail.
     - The tail is dropped, and that record is named once.
   * - ``commit_during_parse``
     - A commit while an engine evaluates a long record, and the next query
       loaded as soon as ``commit_pending`` clears.
     - The record keeps its old query and query ID.
   * - ``oversize_behind_mark``
     - A commit, then a short and an oversize record into one engine behind
       the mark.
     - Both carry the new query ID.
   * - ``oversize_whole_fragments``
     - An oversize record of 12288 bytes, then the same record cut by a clock
       stop.
     - The first ends with a fragment of 4096 bytes. The second ends with an
       empty last fragment and its notice.
   * - ``resend_after_end``
     - A transmit reset between the end of a frame and its release.
     - The host sees the same ``frame_number`` twice and keeps one copy.
   * - ``core_reset_mid_traffic``
     - A core reset in mid-traffic on every port.
     - Records resume from the first good header, and none is delivered twice.
