# Full-length rate runs

The figures below come from `make rate TOP_TB_BUILD=build/rate/top_tb` (the
variable only puts the testbench build in a folder of its own) on source hash
6ee916b7b32a3ffb, which covers the testbench, the RTL and the primitive models.
That tree was commit 01c525f with the top-level testbench not yet committed.
An earlier run of the first four cases on source hash 9fc034f58caba34e gave the
same figures. Each case ran once in Verilator with the testbench's default port
drift and lane skew, full 512-byte frames, no pauses, no errors and a host
credit that is never withheld. Wall time was 81 to 97 s for a case of about
1.1 ms and 134 s for the throttled one.

The cases are written by tools/rate_case.py. Every record is
`{"id":…,"note":"…","sku":"…"}` and ends in a 32-byte value. The query is the
worst case of the design specification for the first release: all 16 slots are
32-byte string tests (`str_eq` and `str_prefix` in turn) on that last value,
with one product per slot. The accepted records are placed at random with an
exact count. For 16 slots the value unit's smoke test gives `C` of 44 cycles,
so 2.5 `C` is 110 bytes, and rate_bound_records uses records of exactly that
length.

| Case | Record bytes | Records per port | Accepted | Values |
|---|---|---|---|---|
| rate_string_slots | 128 | 1536 (387 frames, 1.05 ms at full rate) | 5% | plain |
| rate_half_acceptance | 128 | 1536 | 50% | plain |
| rate_throttled | 128 | 3584 (903 frames, 2.46 ms at full rate) | 60% | plain |
| rate_escaped_values | 128 | 1536 | 5% | every `/` sent as `\/` |
| rate_bound_records | 110 | 2048 (444 frames, 1.21 ms at full rate) | 5% | plain |

## Results

| Case | Each port | Credit waits per port | Ports together (expected) | Output entries | Output link busy | Checker |
|---|---|---|---|---|---|---|
| rate_string_slots | 188.2 MB/s, 100.0% | none | 752.9 (752.9) MB/s | 39.9 MB/s | 11.4% | 6144 passed, 0 failed |
| rate_half_acceptance | 188.2 MB/s, 100.0% | none | 752.9 (751.4) MB/s | 394.3 MB/s | 99.3% | 6144 passed, 0 failed |
| rate_throttled | 169.1 to 171.4 MB/s over the whole run | 151 to 185, 241 to 278 µs in all | 627.8 (626.3) MB/s once throttled | 396.2 MB/s | 99.8% | 14336 passed, 0 failed |
| rate_escaped_values | 188.2 MB/s, 100.0% | none | 752.9 (752.9) MB/s | 39.9 MB/s | 11.3% | 6144 passed, 0 failed |
| rate_bound_records | 188.2 MB/s, 100.0% | none | 752.9 (752.9) MB/s | 40.0 MB/s | 11.4% | 8192 passed, 0 failed |

The testbench passed every case, including its counter reads. From the
throttled case:

```
output share of the input 0.632, expected input 626.3 MB/s (ports 752.9, output 396.1)
port  frames  first us  span us  MB/s    of 188.2  waits  wait us  sync frames
0     903     5.5       2729.0   169.4   90.0%     178    272.9    184
2     903     5.6       2734.6   169.1   89.8%     185    278.4    190
ports together 627.8 MB/s from 1229.5 to 2702.3 us, 100.2% of the expected input
output: 278 data frames over 2951.8 us, 396.2 MB/s of entries (94.1% record bytes), utilization 99.8%, largest frame 4216 bytes
testbench pass, checker pass (14336 passed, 0 failed)
```

We measure the storage side from the testbench's lane dumps (`+lane_dump`),
decoded with the model's comma alignment and deskew. A port's rate is its
payload over the time from its first data frame to the end of its last, counted
in its own bit times, so its drift of at most 100 ppm is left out. Any slot
between two data frames beyond the one idle slot counts as a credit wait. The
output link is measured the same way from the capture, and "busy" is the share
of slots inside data frames between the first and the last one. The expected
input is the lower of 752.9 MB/s and 396.1 MB/s divided by the share of the
input that leaves as entries, both from the specification's section "Link
framing". A case passes when the testbench and the checker pass and the four
ports together carry at least 99% of that, measured from the point where every
port has waited for credit once (or from the start when none waits) to the end
of the first port to finish. When the full rate is expected, each port must
also carry 99% of 188.2 MB/s. The 1% covers frames cut at the edges of the
window and the uneven placement of accepted records.

At 5% every port held its framed capacity with no credit wait, both for
records of 128 bytes and for records of 2.5 `C` (110 bytes), so the bound of
*Design specification*, section "Per-record overhead", holds under the 16-slot
worst case. Escaped slashes made no difference. At 50% the entries are 52.7%
of the input, and the specification expects the card to throttle the ports by
0.2%. In 1.05 ms the output ran 99.3% busy and the buffers took up the excess,
so that small throttle was not seen, and every record left within the drain
time. At 60% the first credit wait came at
1229.5 µs, once the rings and FIFOs were full. From then on the ports together
carried 627.8 MB/s against the 626.3 MB/s that the output link allows, the link
carried 396.2 MB/s of entries, and no record was lost.

## First attempt

The first runs, on an earlier build of the working tree whose source hash was
not kept, gave the case 20 µs after the last frame and 1536 records at 60%.

```
rate_half_acceptance: link bit 1227464: capture ends inside a frame
6110 passed, 35 failed
rate_throttled: FAIL 2491.500 us: register 0x0101 read 0x00000331, expected 0x0000039a in mask 0xffffffff
5525 passed, 620 failed
```

The card was not at fault. After the last frame it still holds up to 4 KB of
receive FIFO and 32 KB of rings per port, and 16 KB of output FIFO, which is
about 430 µs of output, and the capture stopped long before that. The 60% case
also showed no throttling at all, because the buffers take about 1.2 ms of its
excess input first. The cases now wait 600 µs after the last frame, and the
throttled case has 3584 records per port.

| Case | Before | After |
|---|---|---|
| rate_half_acceptance | 35 records missing at the end of the capture | 6144 passed, 0 failed |
| rate_throttled | 620 missing, counters short, no credit wait in 1.05 ms | 14336 passed, 0 failed, throttled from 1229.5 µs |

## Checks of the measurement

`make rate-selftest` takes the finished runs and requires a failure for each of
four bad inputs: a lane dump of port 2 cut after 200,000 edges ("port 2: 145
data frames on the lanes, 387 in the case"), a checker log that ends in a miss,
a missing capture, and the throttled run measured against a copy of its case
that returns nothing ("the ports carry 627.8 MB/s, below 99% of 752.9"). All
four failed as required. `make rate PYTHON=python3_absent` stops with "rate:
tools/rate_case.py lists no case".

## Not covered

- The second release's 18 slots. The card has 16 (`SLOTS` reads 16), so
  these runs use 16, while *Design review*, row 4, asks for a run with 18.
- The requirements' 800 MB/s, which the storage frame format cannot carry
  (752.9 MB/s, *Design specification*, section "Link framing").
- The long-run 0.2% throttle at 50% acceptance, which a 1.05 ms run cannot
  reach.
- Records of short pairs and of small skipped objects (*Design review*, D2
  and D4), withheld host credit, errors and resets at full rate.
- One time axis for the ports and the output link. The capture starts at the
  first edge of the output clock, so the drain time after the last frame was
  not measured.

The rate cases also sit in tests/cases beside the other top-level cases, so
`make top-cases` and `make coverage` take them as well.

## Short pairs and small skipped objects

Three cases cover *Design review*, D2 and D4. Their records are 128 bytes long
without the newline, as the interface counts a record (the bytes between two
newlines), and 129 bytes on the link. Each port sends 1536 of them in 387 full
frames, 1.05 ms at the full rate, under the same worst 16-slot query on `sku`,
and 5% are accepted.

| Case | Records | Pairs a record |
|---|---|---|
| rate_dense_short_keys | short pairs only, keys of one letter (90%), two (6%) or three (4%), values of one digit (90%), two digits (4%), a boolean (3%) or a string of one to three letters (3%) | 18.5 on average, 12 to 20 |
| rate_one_letter_keys | pairs of a one-letter key and a one-digit value, except the pair that pads the record to length | 19.75 on average |
| rate_small_skipped_objects | four 7-byte objects under keys that no path reaches, each across a different one of the block boundaries at record offsets 16 to 80, short pairs between them and the 32-byte value last | 13.5 on average, with the objects |

In the two short-pair cases a rejected record ends in `"sku"` with a string of
one to three letters, and only the accepted records carry the 32-byte value.
`compare_bank` walks every pending string slot with both constant reads
whatever the length of the value, so the short value still costs the whole
`C`, and the record stays made of short pairs. Every record starts on a 16-byte
ring block, so the boundaries lie at fixed record offsets, and each object has
one to six of its bytes before its boundary. The first records of port 0:

```
{"t":3,"b":2,"c":8,"n":0,"o":5,"k":5,"r":8,"s":3,"w":2,"p":3,"g":4,"v":3,"i":2,"ws":0,"f":6,"pz":8,"d":4,"z":7,"lg":9,"sku":"m"}
{"x":5,"c":2,"v":3,"g":7,"q":6,"w":2,"y":2,"a":4,"f":9,"i":5,"k":9,"h":9,"z":1,"p":9,"n":9,"o":4,"m":4,"b":5,"e":"c","sku":"zn"}
{"k":3,"h":7,"tj":"l","x":{"l":1},"v":"n","m":{"e":3},"lvgz":{"s":0},"a":0,"b":{"e":8},"sku":"warehouse-2291/lot-0077/sku-00Dj"}
```

### The card's own rate

The lanes show the sender, and a sender waits only once the card's buffers are
full. A port has 4 KB of receive FIFO and two 16 KB rings, about 36 KB, against
198 KB in a 1.05 ms run. A card that takes 171 MB/s, the figure of the short
run in D2, falls 18 KB behind in that time and its sender never waits, so the
lanes still show 188.2 MB/s. The measurement also ignored credit waits when the
full rate was due, and a port that waited but kept 99% passed.

We now also measure the card's rate at the output. For every accepted record
the latency runs from the end of the storage frame that carried its newline to
the start of the output frame that carried its entry. The lane dumps and the
capture start at different times, so the latency has a fixed offset, which
drops out. We take the record with the least latency among the first quarter
and among the last quarter of a port's accepted records, which removes the up
to 2 µs that an output frame waits to close, and divide the stream bytes
between the two records by the time between their output frames. A card that
keeps up holds its latency and gives the port rate. A card that falls behind
gives its own rate, because its backlog grows from the first record on. When
the full rate is expected, each port must now also show no credit wait and a
card rate of at least 99% of 188.2 MB/s, the same bar as on the lanes. The
other checks are unchanged.

### Results on 63bb935

The figures come from `make rate BUILD=… TOP_TB_VFLAGS=…` on the tree of
commit 63bb935, exported with `git archive` and with this change's generator,
make fragment and cases added (source hash 2b2c95d8b4037e4a). The flags only
set Verilator's `-j 3` in place of `-j 4`. The RTL under test is that commit's.
Engine files (`parser*.v`, `ring_control.v`, `skip_controller.v`) were being
changed in the working tree before and during the run, and those changes were
not simulated. Wall time was 62 to 85 s a case, and 105 s for the throttled one.

| Case | Each port on the lanes | Credit waits per port | Card rate per port | Latency growth | Checker | Result |
|---|---|---|---|---|---|---|
| rate_string_slots | 188.2 MB/s | none | 188.2 to 188.3 MB/s | −0.2 to 0.2 µs | 6144 passed, 0 failed | pass |
| rate_half_acceptance | 188.2 MB/s | none | 187.1 to 187.6 MB/s, not checked | 3.0 to 5.2 µs | 6144 passed, 0 failed | pass |
| rate_throttled | 169.1 to 171.4 MB/s | 161 to 205 | 156.2 to 157.4 MB/s, not checked | 212 to 223 µs | 14336 passed, 0 failed | pass |
| rate_escaped_values | 188.2 MB/s | none | 188.2 to 188.3 MB/s | −0.1 to 0.2 µs | 6144 passed, 0 failed | pass |
| rate_bound_records | 188.2 MB/s | none | 188.3 MB/s | 0.0 to 0.3 µs | 8192 passed, 0 failed | pass |
| rate_dense_short_keys | 188.2 MB/s | none | 188.2 to 188.3 MB/s | −0.2 to 0.2 µs | 6144 passed, 0 failed | pass |
| rate_one_letter_keys | 188.2 MB/s | none | 180.9 to 181.2 MB/s | 28.1 to 32.2 µs | 6144 passed, 0 failed | miss |
| rate_small_skipped_objects | 168.3 MB/s | 102 | 138.4 to 138.8 MB/s | 242.5 to 249.0 µs | 6144 passed, 0 failed | miss |

Lines of the new cases from their reports:

```
port  frames  first us  span us  MB/s    of 188.2  waits  wait us  sync frames  card MB/s  latency growth us
rate_dense_short_keys
0     387     5.5       1052.6   188.2   100.0%    0      0.0      0            188.3      0.2 in 767
2     387     5.6       1052.6   188.2   100.0%    0      0.0      0            188.3      -0.1 in 615
rate_one_letter_keys
0     387     5.5       1052.6   188.2   100.0%    0      0.0      0            181.0      31.2 in 823
2     387     5.6       1052.6   188.2   100.0%    0      0.0      0            180.9      32.2 in 829
FAIL port 2: the card takes 180.9 MB/s, below 99% of 188.2
rate_small_skipped_objects
0     387     5.5       1177.4   168.3   89.4%     102    124.7    102          138.4      243.4 in 1293
ports together 555.6 MB/s from 707.3 to 1182.7 us, 73.8% of the expected input
FAIL port 0 waited 102 times for credit
FAIL port 0: the card takes 138.4 MB/s, below 99% of 188.2
```

The dense case held its latency to within 0.2 µs over 615 to 789 µs of
accepted records, as did the three earlier cases at full rate over 705 to
1151 µs, so the card keeps up with them. The one-letter case ran at 181 MB/s a
port with the lanes at 188.2 MB/s and no credit wait. Its latency grew by 28 to
32 µs, and the lanes alone would have passed it. The small skipped objects held
the card to 138.6 MB/s a port. There the buffers filled after 707 µs and the
senders waited 102 times each, and the four ports together carried 555.6 MB/s
(138.9 a port) from then on, which agrees with the rate at the output. At
138.6 MB/s an engine spends about 167 cycles on a record, against the 123 that
carry 188.2 MB/s on a pair. Both misses stand as *Design review*, D2 and D4,
describe them, and these are the figures before any fix of the engine.

| Input | Before (lane checks only) | After (lane, wait and card checks) |
|---|---|---|
| rate_one_letter_keys | pass, 188.2 MB/s a port, no credit wait | fail, card 180.9 to 181.2 MB/s |
| rate_small_skipped_objects | fail, 168.3 MB/s a port, 555.6 MB/s together | fail, also card 138.4 to 138.8 MB/s |
| rate_string_slots with 32 µs of late output (self-test) | pass | fail, card 180.2 to 182.0 MB/s |

Earlier forms of the dense case ran on 9cb8c29 (source hash
6a30df8aa243c625) before the one committed. The first put the 32-byte value in
every record behind about 11 short pairs, two lighter mixes held 16.4 and 17.6
pairs a record, and the committed mix drawn in another order held 18.5. All
four took 188.2 to 188.3 MB/s a port with the latency flat to 0.3 µs. A first
form of rate_one_letter_keys, drawn in another order from the same seeds, gave
the same figures on 9cb8c29 as the committed one on ee80ae4 and 63bb935. The card therefore falls
behind somewhere between 18.5 and 19.75 short pairs a record. The other six
cases gave the same figures on 9cb8c29, ee80ae4 and 63bb935.

`make rate-selftest` now has a fifth bad input. It splices 100 periods of
16 idle slots (32 µs) into the capture of rate_string_slots after its middle
output frame. The checker still passes that capture and the lanes still show
188.2 MB/s, and only the card rate fails ("port 2: the card takes 180.2 MB/s,
below 99% of 188.2"). The throttled run measured against the case that returns
nothing must now also report its credit waits. All five inputs failed as
required.

### Not covered

- A fix for D2 or D4, so there is no after run of the engine.
- The card rate rests on two records a port, and a case needs at least 8
  accepted records a port to give it. One output frame of jitter moved it by
  0.3 µs at most in these runs. A card at exactly 99% would show about 8 µs of
  growth over the 800 µs between the two records, so the margin is real but
  not wide.
- The wait and card checks apply only where the full rate is expected, so
  rate_half_acceptance and rate_throttled are still judged on the ports
  together. Their card rates (187.1 to 187.6 and 156.2 to 157.4 MB/s) are
  printed but not checked, since the output link sets their pace.
- D2's own record of 21 pairs in 127 bytes was not run. rate_one_letter_keys
  holds 19.75 pairs in 128 bytes.
- The 18 slots of the second release.

## Release run on 045305a

`make rate` and `make rate-selftest` ran on a clean checkout of 045305a
(testbench source hash 31a889a1e57bb183) in 15 minutes. Six cases pass and the
two shapes of design review D2 and D4 miss, as on 63bb935. The target fails
with them, and they stay in as listed misses.

| Case | Lanes MB/s a port | Credit waits, four ports | Card MB/s a port | Ports together MB/s | Result |
|---|---|---|---|---|---|
| rate_string_slots | 188.2 | 0 | 188.2 to 188.3 | 752.9 | pass |
| rate_half_acceptance | 188.2 | 0 | 187.1 to 187.6 | 752.9 | pass |
| rate_throttled | 169.1 to 171.4 | 733 | 156.2 to 157.4 | 626.9 | pass |
| rate_escaped_values | 188.2 | 0 | 188.2 to 188.3 | 752.9 | pass |
| rate_bound_records | 188.2 | 0 | 188.3 | 752.9 | pass |
| rate_dense_short_keys | 188.2 | 0 | 188.2 to 188.3 | 752.9 | pass |
| rate_small_skipped_objects | 168.3 | 408 | 138.4 to 138.8 | 555.6 | miss |
| rate_one_letter_keys | 188.2 | 0 | 180.9 to 181.2 | 752.9 | miss |

A tokenizer that takes both bytes of a pair and keeps the skip's fetch
across a block boundary was built and passed every engine, parser and
top-level case. On its own testbench (`make parser-rate`) it took 121 to 127
byte records of short pairs from 129.8 to 91.5 cycles with two parsers on one
key store, and a 7-byte skipped object from 20 to 10 cycles. It grew each
engine pair from 12,649 to 16,088 logic cells, so the card packed to 81,186 of
83,640 (97.1%), and it is not in the card. These two rate runs were not made
with it.

## Release run on 43a07ad

`make rate` and `make rate-selftest` ran on a clean checkout of 43a07ad
(testbench source hash 7336e509ac501a9b) in 8 minutes. Every case gives the
figures of 045305a to the tenth of a MB/s, so the six passes and the two
listed misses of D2 and D4 stand as in the table above. The core reset copies
of that commit change no cycle of the data path.

| Case | Card MB/s a port | Result |
|---|---|---|
| rate_string_slots | 188.2 to 188.3 | pass |
| rate_half_acceptance | 187.1 to 187.6 | pass |
| rate_throttled | 156.2 to 157.4 | pass |
| rate_escaped_values | 188.2 to 188.3 | pass |
| rate_bound_records | 188.3 | pass |
| rate_dense_short_keys | 188.2 to 188.3 | pass |
| rate_small_skipped_objects | 138.4 to 138.8 | miss |
| rate_one_letter_keys | 180.9 to 181.2 | miss |


## Eighteen slots on cd7cc5c

The card now has 18 comparator slots (`SLOTS` reads 18), and the cases were
written again for them. The worst query holds 18 string slots on `sku`,
`str_eq` and `str_prefix` on each of nine 32-byte constants, because a query
holds at most 16 products and one product per slot no longer fits. Each of the
nine products takes the two slots of one constant, so every slot is walked
with both constant reads and every slot decides the verdict. For 18 slots the
value unit's smoke test gives `C` of 48 cycles, so rate_bound_records now has
records of 120 bytes (2048 a port, 484 frames). A new case,
rate_short_pairs_127, sends the record of *Design review*, D2, 21 pairs of a
one-letter key and a one-digit value in 127 bytes, under 18 numeric slots on
its last key `q` (an `int_eq` and an `int_range` slot for each digit 1 to 9).
The register script of every case also had to expect VERSION 0x0002_0000,
which the card reports since the 18-slot change. The old scripts expected
0x0001_0000 and would have failed their first register check.

`make rate` and `make rate-selftest` ran in the working tree of commit cd7cc5c
with an empty build folder (testbench source hash 595a08d4d60a1380). Files
that no rate run reads were being edited in the tree during the run. Wall time
was 38 to 65 s a case, about 7 minutes in all. Six cases pass, and the two
listed misses of D2 and D4 miss again with the new D2 case, so the target
fails with three misses.

| Case | Lanes MB/s a port | Credit waits, four ports | Card MB/s a port | Latency growth | Ports together MB/s | Result |
|---|---|---|---|---|---|---|
| rate_string_slots | 188.2 | 0 | 188.2 to 188.3 | −0.2 to 0.2 µs | 752.9 | pass |
| rate_half_acceptance | 188.2 | 0 | 187.0 to 187.6 | 2.9 to 5.6 µs | 752.9 | pass |
| rate_throttled | 169.1 to 171.4 | 730 | 156.2 to 157.4 | 212 to 223 µs | 626.9 | pass |
| rate_escaped_values | 188.2 | 0 | 188.2 to 188.3 | −0.1 to 0.2 µs | 752.9 | pass |
| rate_bound_records | 188.2 | 0 | 188.2 | −0.2 to 0.2 µs | 752.9 | pass |
| rate_dense_short_keys | 188.2 | 0 | 188.2 to 188.3 | −0.2 to 0.2 µs | 752.9 | pass |
| rate_small_skipped_objects | 168.3 | 408 | 138.6 to 138.8 | 243 to 250 µs | 555.6 | miss |
| rate_one_letter_keys | 188.2 | 0 | 180.9 to 181.2 | 28.1 to 32.2 µs | 752.9 | miss |
| rate_short_pairs_127 | 188.2 | 0 | 170.7 to 171.1 | 73.0 to 80.2 µs | 752.9 | miss |

```
rate_short_pairs_127
port  frames  first us  span us  MB/s    of 188.2  waits  wait us  sync frames  card MB/s  latency growth us
0     384     5.5       1044.5   188.2   100.0%    0      0.0      0            170.8      74.5 in 817
1     384     5.6       1044.5   188.2   100.0%    0      0.0      0            170.7      80.2 in 855
output: 170 data frames over 1147.8 us, 36.2 MB/s of entries (94.1% record bytes), utilization 10.3%, largest frame 810 bytes
FAIL port 1: the card takes 170.7 MB/s, below 99% of 188.2
```

The 18-slot walk costs the card nothing at these lengths. Against the 16-slot
runs of 43a07ad every case moved by at most 0.2 MB/s a port, the half-input
output ran 99.3% busy again (394.2 MB/s of entries), and the throttled case
carried 626.9 MB/s against the 626.3 that the output link allows. The two old
misses give the figures of 43a07ad, because the parser sets their pace and the
value unit's pipeline hides its walk. The D2 case is taken at 170.8 MB/s, the
figure that `make parser-rate-table` gives for the same records (129.8 cycles a
record, 171.7 MB/s), so the card falls behind at the parser, and its senders
never waited only because 1.05 ms of backlog fit in the card's buffers.

`make rate-selftest` failed each of its five bad inputs as required.

### Not covered

- A fix for D2 or D4.
- The D2 case's query is numeric, because a string slot settles at the value
  start on a digit. The walk of 18 numeric slots is 18 reads against 36 for
  string slots, but the parser, not the value unit, sets that case's pace.
- A clean checkout. The build folder was empty, and the rate inputs were those
  of cd7cc5c.

The same cases also ran in `make top-cases` on 8f56112 with the other 20
top-level cases, and all 29 passed against the reference model. Retrains took
0.50 to 0.99 µs, as on 43a07ad.

## Small skipped objects after the D4 change, 2601a6f

The parser used to hand every unmatched object still open at a block boundary
to the skip controller, which restarted the ring fetch in the landing block even
when that was the next one. It also waited at every object's brace for its
key's result. It now reads the next block's summary ahead and counts on through
that block when the close lies in it, and it skips a brace at once when no path
of the query is longer than the depth, which holds for the one-level worst
query of every rate case.

`make parser-rate-table` now also runs the objects record (four `{"a":1}`
objects, each opened three bytes before a block boundary, in 128 bytes) and the
same record with 7-byte strings in their place. The before figures are the same
run on the RTL of 3276689.

| Objects record | 3276689 | 2601a6f |
|---|---|---|
| Cycles a record | 158 | 78 |
| Cycles in the skip, each object | 13 | 3 |
| Key wait a record | 40 | 0 |
| Cycles with the skip controller a record | 20 | 0 |

```
rate_check: objects_0_1, 78.0 cycles a record of 128.0 bytes, 295.4 MB/s a port against 188.2  met
rate_check: strings_0_1, 82.0 cycles a record of 128.0 bytes, 281.0 MB/s a port
```

`make rate` ran in a working tree of 2601a6f (testbench source hash
f304414f025b5252) with the 18-slot cases of that commit. Seven of nine cases
pass. rate_small_skipped_objects passes, and the two D2 cases miss with their
figures of cd7cc5c.

| Case | Credit waits, four ports | Card MB/s a port | Latency growth | Result |
|---|---|---|---|---|
| rate_small_skipped_objects, cd7cc5c | 408 | 138.6 to 138.8 | 243 to 250 µs | miss |
| rate_small_skipped_objects, 2601a6f | 0 | 188.2 to 188.3 | −0.3 to 0.4 µs | pass |

```
rate_small_skipped_objects
0     387     5.5       1052.6   188.2   100.0%    0      0.0      0            188.2      -0.1 in 944
3     387     5.6       1052.6   188.2   100.0%    0      0.0      0            188.3      0.4 in 1039
testbench pass, checker pass (8373 passed, 0 failed)
```

The other eight cases gave the card rates of cd7cc5c. A first run on 5ac5319,
with only the pass-over and the brace still waiting for its key, took the card
to 181.8 to 182.0 MB/s a port, a miss, which is why the early skip was added.
That run used the 16-slot cases of 3276689, whose register script still
expected VERSION 0x0001_0000 and failed its first register check.
`make rate-selftest` failed each of its five bad inputs as required.

After main's key lookup change of D2 was merged in, the same runs were made on
3dc8648 (testbench source hash e60e3b5365341c3f) with that commit's ten cases.
All ten pass with no credit wait except in rate_throttled, whose 729 waits are
expected. rate_small_skipped_objects gives the card 188.2 to 188.3 MB/s a port
and a latency growth of −0.3 to 0.4 µs, and the objects record of
`make parser-rate-table` again takes 78 cycles. `make rate-selftest` failed
each of its five bad inputs as required.

```
rate_small_skipped_objects
2     387     5.6       1052.6   188.2   100.0%    0      0.0      0            188.3      -0.3 in 892
3     387     5.6       1052.6   188.2   100.0%    0      0.0      0            188.2      0.4 in 884
rate: 10 cases, failed: none
```

### Not covered

- A query with a path longer than the depth of the skipped objects, where the
  brace still waits for its key's result. No rate case has one.
- A clean checkout.

## Release run on e2a138f

`make rate` and `make rate-selftest` ran inside `make -j8 full` on a clean
checkout of e2a138f, which holds the 18 slots, the overlapped slot walks, the
key lookup change of D2 and the skip change of D4. Every case passes, and
`rate-selftest` saw each of its spoiled inputs fail.

| Case | Card MB/s a port | Credit waits, four ports | Result |
|---|---|---|---|
| rate_string_slots | 188.2 to 188.3 | 0 | pass |
| rate_half_acceptance | 187.0 to 187.6 | 0 | pass |
| rate_throttled | 156.2 to 157.4 | 729 | pass |
| rate_escaped_values | 188.2 to 188.3 | 0 | pass |
| rate_bound_records | 188.2 | 0 | pass |
| rate_dense_short_keys | 188.2 to 188.3 | 0 | pass |
| rate_small_skipped_objects | 188.2 to 188.3 | 0 | pass |
| rate_one_letter_keys | 188.2 to 188.3 | 0 | pass |
| rate_short_pairs_127 | 188.2 to 188.3 | 0 | pass |
| rate_spread_slots | 188.2 to 188.3 | 0 | pass |

The two shapes of design review D2 and D4 that missed in release 1.1 (180.9
to 181.2 and 138.4 to 138.8 MB/s) and the 127-byte record of 21 pairs (170.7
to 171.1 MB/s on cd7cc5c) now carry the full framed rate. No case holds a
query in which a path goes deeper than an unmatched object, so the skip's
wait for a key's result at such a brace is not measured at the card.

## Nested queries over small unmatched objects, before any fix, b6de0a8

Every earlier rate case has a query of top-level paths, so no unmatched
object ever waited for its key's result. Two new cases hold a query of six
paths of three to eight keys and fill each 128-byte record, beside one
shallow and one deeper matched leaf, with unmatched objects of 7 to 20
bytes. In `rate_nested_objects` they sit at levels 1 to 3, and in
`rate_nested_above_leaf` beside the object that holds a matched leaf, at
levels 2 to 7 (*Top-level testbench cases*, Rate cases). At each of their
braces some path goes deeper, so the parser waits for the key's result
before the skip starts.

`make -j2 rate RATE_ONLY="rate_nested_objects rate_nested_above_leaf
rate_small_skipped_objects"` ran on b6de0a8, whose RTL is that of 7c01b83
(testbench source hash e60e3b5365341c3f), in 2 minutes 43 seconds. The same
two nested runs on 188580e, with the generator uncommitted but writing the
same files, gave the same figures to the tenth, and so did `make -j4 rate`
with all twelve cases on 34ebbef (4 minutes), where the ten earlier cases
pass with the card rates of e2a138f. Both nested cases miss, and the checker
passes every verdict in both.

| Case | Lanes MB/s a port | Credit waits, four ports | Card MB/s a port | Latency growth | Ports together MB/s | Result |
|---|---|---|---|---|---|---|
| rate_small_skipped_objects | 188.2 | 0 | 188.2 to 188.3 | −0.3 to 0.4 µs | 752.9 | pass |
| rate_nested_objects | 156.2 to 157.2 | 633 | 128.6 to 129.5 | 257 to 266 µs | 516.7 | miss |
| rate_nested_above_leaf | 157.2 to 157.7 | 614 | 129.4 to 129.8 | 262 to 267 µs | 519.6 | miss |

```
rate_nested_objects
1     387     5.6       1268.4   156.2   83.0%     153    215.7    157          128.7      256.6 in 1457
testbench pass, checker pass (8615 passed, 0 failed)
FAIL port 1: the card takes 128.7 MB/s, below 99% of 188.2
rate_nested_above_leaf
0     387     5.5       1256.7   157.7   83.8%     145    204.1    148          129.8      265.8 in 1218
testbench pass, checker pass (8625 passed, 0 failed)
FAIL the ports carry 519.6 MB/s, below 99% of 752.9
```

At 129 MB/s a port an engine spends 180 cycles on a 128-byte record and its
newline, 0.72 bytes a cycle, against the 123.4 cycles (1.05 bytes a cycle)
that carry 188.2 MB/s on a pair. The buffers filled after about 600 µs, and
from then on the senders waited for credit about 150 times each. The two
placements cost the same to within a cycle a record, so the wait does not
depend on how much deeper the paths go.

The cycle profile of `make engine-profile` shows where the time goes. Its
case generator now also writes the first 400 records of port 0 of either
case under their query (`python3 tb/engine_profile/profile_case.py rate_nested
DIR`, and `rate_above_leaf`), which we ran by hand through the profile testbench
of `make engine-profile`, two engines in turn and no stalls, and read with
`profile_check.py LOG 129 188.2`.

| Cycles a record, engine 0 | rate_nested_objects | rate_nested_above_leaf |
|---|---|---|
| Byte pairs taken whole | 44.8 | 45.3 |
| Pairs split, each half | 18.9 | 18.5 |
| Object held for its key | 91.3 | 88.0 |
| Fetch and restart | 5.3 | 5.2 |
| Skip, record end, idle | 3.3 | 3.2 |
| **Total** | **182.4** | **178.4** |
| Port rate, two engines | 127.3 MB/s | 130.2 MB/s |

Engine 1 took 178.4 and 179.1 cycles a record.

Half the record's time goes to braces held for their key's result. A record
holds about 10.4 objects whose brace waits, 4.2 unmatched and 6.2 matched
ones on the way to the two leaves, so each wait costs about 8.6 cycles. The
matched objects wait as well, because the parser enters an object only once
its key has matched. Passing over the unmatched objects alone would save
about 36 cycles a record and leave 142 to 146, still above the 123.4 that the
port rate allows, so these cases also need the matched objects' waits
shortened.

### Not covered

- A fix. These are the figures before any engine change.
- The two profile runs are not part of `make engine-profile`, whose own two
  runs are unchanged.

## Release 2.1 on 9624771

`make rate` in `make -j8 full` on a clean clone of 9624771, which holds the
lane training, the pass-over of objects whose key is pending and the verdict
overlap, ran all twelve cases (sources 32013285c39db0a7). Ten pass as in
release 2.0, every port at 188.2 MB/s and the four ports together at 752.9
MB/s, the throttled case without loss at 627.7 MB/s in its steady window.

| Case | Release 2.0 RTL (34ebbef) | 9624771 | Result |
|---|---|---|---|
| rate_nested_objects | 128.6 to 129.5 MB/s a port | 151.9 to 154.4 MB/s a port | miss |
| rate_nested_above_leaf | 129.4 to 129.8 MB/s a port | not measured | fails its measurement |

`rate_nested_above_leaf` fails with `the ports share less than 1000 slots of
traffic`: the measurement window starts once every port has waited for credit
once, and on this RTL the ports' first waits come so late that fewer than
1,000 slots of traffic remain in it. The engine profile of its records gives
155.4 MB/s a port (runs/nested). Both cases stay as listed misses. Their
records enter about 6.6 objects each, and an entered object still waits
about 9 cycles for its key.

## Release 2.1 on f5f0251

`make rate` in `make -k -j10 full` on a clean clone of f5f0251, whose RTL is
that of 9624771, gave the same result: `rate: 12 cases, failed:
rate_nested_objects rate_nested_above_leaf`. In `rate_nested_objects` the
ports carry 184.9 to 186.6 MB/s and the card takes 151.9 to 154.4 MB/s a
port, with 8 to 16 credit waits a port, and `rate_nested_above_leaf` again
fails its measurement with `the ports share less than 1000 slots of
traffic`. Both stay listed misses. The other ten cases pass.

### A measurement for the above-leaf case

The measurement stopped at the shared window and printed nothing about the
ports. `tools/rate_case.py measure` now goes on when fewer than 1,000 slots
are shared: it prints each port's figures and the card's own rate, and the
case fails with `the ports share N slots of steady traffic after their first
credit waits, fewer than 1000, so their rate together is not measured`. We
measured the f5f0251 run folder of `rate_nested_above_leaf` again with it:

```
0     387     19.1      1054.4   187.9   99.8%     2      1.7      2            155.0      177.1 in 999
1     387     16.6      1058.1   187.3   99.5%     5      5.5      5            154.4      177.2 in 982
2     387     19.2      1058.5   187.2   99.4%     6      5.8      6            154.1      168.9 in 933
3     387     16.7      1054.2   188.0   99.9%     2      1.6      2            154.8      183.3 in 1026
ports together not measured, 232 slots of steady traffic shared
```

So the card takes 154.1 to 155.0 MB/s a port in `rate_nested_above_leaf`, close
to the 155.4 MB/s of the profile. The buffers hide most of the gap over
a run of 1,536 records, so each port carries 99.4 to 99.9% of 188.2 MB/s
with 2 to 6 credit waits, all near its end. `make rate-selftest` gained a
spoiled input for this branch: the throttled run with port 0's lane dump cut
10 us after the last port's first wait must fail with that message.

## Release 2.1 on 125d520

`make rate` and `make rate-selftest` in `make -k -j10 full` on a clean clone
of 125d520 gave the figures of f5f0251: `rate: 12 cases, failed:
rate_nested_objects rate_nested_above_leaf`, the card taking 151.9 to 154.4
MB/s a port in the first and 154.1 to 155.0 MB/s in the second, with the
measurement above. The self-test caught all six spoiled inputs, the cut
throttled run included.
