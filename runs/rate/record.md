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
