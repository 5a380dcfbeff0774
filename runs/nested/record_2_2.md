# Objects entered before their key's result

On d9898c4 an object under a deep query was passed over while its key was
looked up, and the parser went back to its brace when the key led into it.
Every entered object therefore still waited for its key, about 9.5 cycles a
level. The chain records of `make engine-profile` took 150.0 cycles against
the target of 143.0, 66 of them at seven braces, and both nested rate cases
carried about 150 MB/s a port against 188.2 (`make rate` on 125d520).

## Fix

The tokenizer now enters such an object at once and the live mask is
applied when each key's result comes back. A result that leads no path into
its object turns the object into a skip from where the tokenizer stands. The
design is in *Design specification*, "Objects entered before their key's
result", and its review in *Design review*, rows Q1 to Q4. The review found
three faults before the RTL was written, and each now has an engine case:
key numbers cleared at a record take (`engine_entry_sequence`), a conversion
during a skip walk (`engine_entry_walk`) and a grammar error's skip passing
a pending close (`engine_entry_error`). A copy of the RTL with each fault put
back fails its case, and the copy without the error stop also trips the
check "object turned into a skip after its close". A copy that lowers the
bound of the check on outstanding lookups from four to one trips it in
`engine_structure`.

The commits on this branch:

| Commit | Change |
|---|---|
| c7c3ec8 | event queue head kept in a register, results-full flag from the registered count |
| e96e54a | engine case `engine_nested_entry` |
| 1f703b2 | two-place pair queue ahead of the pair register |
| d1222c4 | review fixes in the specification, rows Q1 to Q4, three engine cases |
| 5fd0958 | entry before the key's result, pass-over removed, skip start from `hand_off` alone |

The first build of 5fd0958 placed at 95.45 MHz. The word buffer, cut to
four places, was mapped to flops and muxes, and Yosys put the pair queue
into LUT RAM, so the byte classify ended in a RAM write. With eight places
and the queue in flip-flops it reached 109.77 MHz, limited by the pending
flags, whose close clear took the tokenizer's next depth:

```
Info: Max frequency for clock 'clk': 109.77 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source engines[0].unit.parse.state_TRELLIS_FF_Q_2.Q
Info: 2.19 ns logic, 6.91 ns routing
```

The flags are now cleared a cycle after the close, from the depth register.
A result in that cycle can only arm a conversion that finds its flag clear.

## Results

`make engine-profile`, engine 0, cycles a record:

| Records | d9898c4 (run on c7c3ec8) | 1f703b2, pass-over and pair queue | 5fd0958 |
|---|---|---|---|
| pairs | 92.0 | 88.5 | 88.5 |
| letters | 84.2 | 83.8 | 83.8 |
| nested | 104.4 | 107.6 | 89.5 |
| leaf | 115.0 | 119.1 | 90.0 |
| size7 | 110.8 | 113.7 | 92.7 |
| size12 | 103.8 | 107.0 | 88.8 |
| size20 | 103.9 | 108.0 | 86.9 |
| chain | 150.0 | 158.0 | 85.0 |

The pair queue alone costs the pass-over one cycle at every return to a
brace. On 5fd0958 the chain record is 52 cycles of whole pairs, 24 of split
pairs, 6 of fetch, 2 of record end and 1 idle:

```
profile_check: engine 0, 85.00 cycles a record, 271.1 MB/s a port against 188.2  met
    fetch and restart                  6.00
    objects entered early              7.00
    objects turned into skips          0.00
```

In the nested records 7.4 objects a record are entered early, 1.5 become
skips, and the conversions stop the tokenizer for 2.4 cycles a record.

`make rate` on 5fd0958 (sources 3d1a1c4326579b37) passes all 12 cases. Every
port of every case carries 188.2 MB/s with no credit wait, except
`rate_throttled`, which is throttled by its output as intended (169.1 to
171.4 MB/s) and passes its own check:

```
rate_nested_objects: testbench pass, checker pass (8364 passed, 0 failed)
rate_nested_above_leaf: testbench pass, checker pass (8375 passed, 0 failed)
0     387     19.1      1052.6   188.2   100.0%    0      0.0      0            188.3      0.0 in 552
```

`make parser-rate-table` on 5fd0958 meets every row: 41.0 to 76.0 cycles and
263.4 to 307.2 MB/s a port, the short records at 83.3 cycles and 267.8
MB/s, the unmatched objects at 79.0 cycles and 291.6 MB/s.

`make engine-pair-ooc`, seed 1:

| RTL | Clock | Logic cells | LUT4 / CCU2C / DPR16X4 / FF |
|---|---|---|---|
| d9898c4 | 115.74 MHz (125d520, same parser) | 13,798 | 9,634 / 1,067 / 240 / 8,425 |
| 5fd0958 | 126.01 MHz | 14,273 | 10,091 / 1,072 / 240 / 8,579 |

The same netlist of 5fd0958 placed by hand with the target's nextpnr command
reaches 119.19 MHz on seed 2 and 123.85 MHz on seed 3. The worst path of
seed 2 is the pair load, from `word_read` through the word buffer and the
pair pattern flags into the pair queue (8.39 ns, 6.55 ns of it routing),
which no longer waits on the take. `make parser-ooc` places the parser
alone at 127.15 MHz, its worst path running from `state` through the enter
decision to the enable of `skip_count` (7.86 ns).

The cells of d9898c4 come from the same Yosys command and a nextpnr pack of
its netlist. The same pack gives 13,805 cells on c7c3ec8 (event queue head)
and 14,140 on 1f703b2 (pair queue in LUT RAM, pass-over kept), and a copy of
5fd0958 without the pair queue packs into 14,090, so the queue costs 183
cells a pair and the entry itself about 285.

`make pack` on 5fd0958 gives the card 78,519 logic cells, 1,848 more than the
76,671 of 125d520:

```
packed: TRELLIS_COMB    78519 of  83640 (93.9%)
synthesis: 55436 LUT4, 6051 CCU2C, 1195 DPR16X4, 48005 FF, 188 DP16KD of 208, 0 multipliers
``` The worst path of 5fd0958 is in `ring_control`, from the release
queue through `wr_ready` to the write of `oversize_ends` (7.94 ns, 6.20 ns of
it routing). Yosys on the parser alone gives 2,353 LUT4 and 1,894 flip-flops
on d9898c4, 2,457 and 1,922 with the event queue head (c7c3ec8), and 2,596
and 1,971 on 5fd0958.

## Tests

`make lint`, `make engine-tb` (with its planted faults), `make
engine-tb-full` (139 runs, the four new cases at three
seeds and stall rates and in Icarus), `make parser-smoke`, `make
parser-rate` and `make top-cases` (45 of 45 against the reference model)
pass on 5fd0958. The grammar-error records one level down were added to
`engine_entry_error` in de4bce5 and pass on the RTL of 5fd0958 at three
stall rates. `engine-tb-slots` gives 39.00 cycles a record
where release 2.1 gave 38.00, the pair queue's cycle at the record start.

## What failed or was not checked

- The pair adds 475 logic cells, above the estimate of 90 to 290, and the
  card is 1,848 cells over its budget of 76,671 unless the receive port's
  savings cover them. Without the pair queue the pair would add 292, but the
  queue is the fix for the card's worst pair-decode path.
- The simulation check on a write to a full event or result queue was not
  seen to fire. A copy with the results-full flag tied low still passed
  `engine_rate_pair`, `engine_ops` and two scratch cases of 28 to 40 short
  values a record at a 90% stall, because the entry queue fills first.
- Seed 2 of the engine pair misses 120 MHz at 119.19 MHz, still above
  the 115.74 MHz of release 2.1. Seed 1 is the one the target checks.
- The full card was not placed and routed on 5fd0958, so the pair-decode,
  entry pop and result paths of the routed card were not measured again.
