# Verdict under the next record

The 60-byte row of `make parser-rate-table` was the one miss of release 2.0:
66 cycles a record an engine, 163.6 MB/s a port against the 188.2 MB/s of full
frames. The record is `{"p":"ppp…","value":"<32 bytes>"}` under 18 `str_eq`
slots with a 32-byte constant on `value`. We traced the first engine's value
unit cycle by cycle with `make value-trace` (a monitor on `parser_rate_tb`,
records 10 to 12), once on the RTL of 7c01b83 and once after the change.

## Where the cycles went

Before the change, one record took 66 cycles of the value unit, from one walk
load to the next (cycles 2656 to 2721 of the trace):

| Cycles | What the value unit did |
|---|---|
| 36 | walk reads of the last value, two per slot |
| 5 | last read through stages B to D, then the registered busy flag |
| 4 | predicate, four product groups, with the next record start held |
| 3 | nothing offered: the queue drops the unqueried `"p"` value, one entry a cycle, which it could not do while the record start was held |
| 18 | value start, 16 byte beats and value end of the next record |

The bytes need 30.5 cycles at two a cycle, so about 36 cycles a record were
setup and verdict. The parser was busy for 39.5 of the 66 (30 pairs, 2 split
pairs, 5 fetch, 2 record end) and waited 26 on the full event queue:

```
parser_rate: records 8 to 31, 66 cycles a record taken, 66 cycles a verdict
parser_rate: records 8 to 31, cycles a record: 30.0 pairs, 2.0 split pairs, 5.0 fetch, 0.0 key wait, 26.0 queue full, 0.0 skip, 2.0 end, 5.5 idle
```

## Fix

Everything after the last value's end event belongs to a record whose events
are all in. We let the value unit take the next record's events at once. The
record end copies the live outcomes into a closed set, reads still in the walk
carry a record bit and write their outcome there, and the predicate reads the
closed set. The predicate starts once the walk list holds no read of the
closed record, and it claims the table RAM's read port for four cycles. Only
one record can be closed, so verdicts stay in record order. The design is in
the specification, Per-record overhead, "Verdict under the next record".

After the change the trace shows the walk of record n running under the
events of record n + 1, and the value unit's pace is the read port's
`R + 5` = 41 cycles a record against the parser's 40:

```
parser_rate: records 8 to 31, 40 cycles a record taken, 41 cycles a verdict
parser_rate: records 8 to 31, cycles a record: 30.0 pairs, 2.0 split pairs, 5.0 fetch, 0.0 key wait, 0.0 queue full, 0.0 skip, 2.0 end, 4.5 idle
```

The first placement of the engine pair missed 120 MHz on seed 1. Three
changes brought it back, and the table below gives every placement we made.
The claim of the predicate and the value end now start from registered flags
(the list empty flag and a pending flag kept beside the pending slots), because
`walk_any` comes out of the lowest-slot carry chain and `ev_ready` runs on into
the parser's event queue. With those two, all three seeds had their worst path
from the key store's output register to the farther parser's key compare,
with 6.6 ns of routing. The key store now has one output copy per parser.

## Figures

| Figure | Before (7c01b83) | After (5e703f1) |
|---|---|---|
| 60-byte row, cycles a record and port rate | 66.0, 163.6 MB/s, miss | 41.0, 263.4 MB/s |
| 80 and 100-byte rows | 66.4, 216.9 and 271.1 MB/s | 50.0 and 60.0, 288.0 and 300.0 MB/s |
| 128 bytes, three and five padding pairs | 87.0 and 92.0, 264.8 and 250.4 MB/s | 74.0 and 74.0, 311.4 MB/s |
| 120 and 128 bytes one pair, spread rows | 70.0, 74.0, 75.0, 75.0 | unchanged |
| `C`, 18 string slots on a 32-byte and on an empty last value | 48, 49 | 47, 48 |
| Engine pair logic cells (TRELLIS_COMB) | 13,231 | 13,521 |
| Engine pair flip-flops | 8,070 | 8,343 |

The rate figures come from `make parser-rate-table` and `C` from
`make value-smoke`. The parser rate table, the value smoke test and the trace
were run on 9e26168 and again on 5e703f1, with the same figures.

Engine pair placed alone at 120 MHz (`make engine-pair-ooc` is seed 1; the
other seeds were run by hand with the same nextpnr command):

| RTL | Logic cells | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|
| 7c01b83, release 2.0 | 13,231 | 123.26 | 116.40 | 118.76 | parser (seed 1), walk list to walk load (seed 2) |
| 7604e79, upper slots off | 13,265 | 110.73 | | | parser, ring word to pair class |
| 9e26168, verdict overlap | 13,520 | 116.05 | 117.92 | 119.45 | parser (seeds 1, 2), walk list to the claim (seed 3) |
| list empty flag for the claim | 13,515 | 113.68 | 104.88 | | ring control (seed 1), `ev_ready` into the event queue (seed 2) |
| pending flag | 13,460 | 115.01 | 116.10 | 115.97 | key store output to the key compare of engine 1 |
| key store copy per parser, ebfac7b | 13,521 | 120.24 | 118.27 | 120.50 | parser (seed 1), ring control to the oversize queue (seeds 2, 3) |

The release RTL itself misses on seeds 2 and 3, and a change of 34 logic cells
moved seed 1 by 12.5 MHz, so one seed says little about a change. After the
change the mean of the three seeds is 119.67 MHz against 119.47 before, seed 1
passes with 0.24 MHz to spare, and seed 2 still misses.

## Other runs and what was not checked

On 5e703f1 `make engine-tb-full` passed all 86 runs, `make test-units`,
`make lint`, `make engine-smoke`, `make value-smoke value-smoke-bad` and
`make engine-profile` passed (pairs record 92.0 cycles as before, letters
record 84.19 against 84.59), and `make top-cases` gave `top-cases: 32 cases,
failed: none`. The value unit placed alone (`make value-ooc`,
seed 1) gives 111.83 MHz on 5e703f1 with the predicate's mask to verdict path
as its worst, the path the README already lists, and 109.94 MHz on 9e26168.
The full-length rate runs of the card (`make rate`), the gate-level runs and
the place and route of the whole card were not run on this change.

## Engine pair alone on the release 2.1 RTL

`make engine-pair-ooc` on a clean checkout of f5f0251 gives
`Max frequency for clock 'clk': 115.74 MHz (FAIL at 120.00 MHz)` on seed 1,
and seeds 2 to 4 run by hand give 113.10, 115.17 and 118.09 MHz. The worst
path of seed 1 runs from the verdict queue's write pointer through its full
compare, the pass-through select and the entry mux into the queue's LUT RAM,
8.64 ns with 2.34 ns of logic.

We then registered the full flags of the verdict and release queues next to
their pointers, replaced the 14-bit compare against the 8192-byte limit by a
registered gap to it, and took the entry and type selects from state that
is the same at every push and pop. An sby k-induction proof at depth 20
showed each registered form equal to the combinational one it replaced, and
four planted faults in it were caught. The engine testbench, slot, rate,
parser table and profile logs matched those of f5f0251 line for line.

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Mean |
|---|---|---|---|---|---|
| f5f0251 | 115.74 | 113.10 | 115.17 | 118.09 | 115.53 |
| verdict queue full flag | 116.65 | 113.03 | 118.01 | 112.35 | 115.01 |
| and the limit gap | 116.67 | 115.41 | 116.27 | 104.54 | 113.22 |
| and the release queue flag and type selects | 113.49 | 118.98 | 118.12 | 114.47 | 116.27 |

The ring control left the worst path on every seed, but none of the three
steps reached 120 MHz on seed 1. The new worst paths are the tokenizer state
through the one count into the skip count (8.81 ns on seed 1, 2.19 ns of
logic) and the pair load from the word RAM into the pair class (8.74 ns on
seed 4). ABC maps the pair decode as a chain of nine LUT levels, and a
hand-balanced nibble decode synthesized alone kept the nine levels. With
the target still missed and the mean 0.7 MHz higher, the change was left
out of the release, so the release RTL is the one measured above. The card
itself meets clk_core on all four seeds (runs/release).
