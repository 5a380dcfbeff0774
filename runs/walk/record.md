# Overlapped slot walks

With 18 slots, a query whose slots sit on many short values was slower than
the layout the specification took as the worst. The query has 16 paths `a` to
`p`, slot `s` is a 32-byte `str_eq` on path `s mod 16`, and the records are
`{"a":"x","b":"x",...,"o":"x","p":""}`. A value's walk could load only once the
previous walk had left the whole pipeline, so every value with walked slots
cost about five cycles that nothing overlapped. We added the layout as two rows
of `make parser-rate-table` and as a figure of `make value-smoke`, both at
commit 47b6410 on the RTL of 3276689, and they failed:

```
rate_check: table, 120 bytes, spread, 123.0 cycles a record, 175.6 MB/s a port  FAILED, under 200 MB/s at 120 bytes or more
rate_check: table, 128 bytes, spread, 123.0 cycles a record, 187.3 MB/s a port  FAILED, under 200 MB/s at 120 bytes or more
parser_rate: records 8 to 31, cycles a record: 64.0 pairs, 10.0 split pairs, 5.0 fetch, 12.0 key wait, 28.0 queue full, 0.0 skip, 3.0 end, 5.7 idle
OVERHEAD spread SLOTS=18 steady record_cycles=126 value_events=47 overhead=79
```

The fix (commit 6316f06) lets the next walk load as soon as the walk list is
empty. The string buffer number now travels with each read through stages A
and B, the lanes load one cycle after the walk load, and stage C takes its own
copy of the lanes, so the compare still starts from registers. After the fix
the parser sets the pace of the spread rows, and the event queue is never full:

```
rate_check: table, 120 bytes, spread, 105.0 cycles a record, 205.7 MB/s a port  met
rate_check: table, 128 bytes, spread, 105.0 cycles a record, 219.4 MB/s a port  met
parser_rate: records 8 to 31, cycles a record: 64.0 pairs, 17.0 split pairs, 5.0 fetch, 15.0 key wait, 0.0 queue full, 0.0 skip, 3.0 end, 1.9 idle
OVERHEAD spread SLOTS=18 steady record_cycles=66 value_events=47 overhead=19
```

The same smoke test showed that an empty last value waits one cycle for its
settle, so every slot on an empty last value gives `C` = 49, one more than the
specification had. That holds before and after the fix, and it is now the
worst layout (2.5 `C` = 122.5 bytes).

| Figure | Before (RTL of 3276689) | After (609bd1f) |
|---|---|---|
| `C`, 18 slots on a 32-byte last value | 48 | 48 |
| `C`, 18 slots on an empty last value | 49 | 49 |
| `C`, 18 slots spread over 16 values | 79 | 19 |
| `C`, 16 slots spread over 16 values | 75 | 15 |
| Spread row, 120 bytes | 123.0 cycles, 175.6 MB/s, failed | 105.0 cycles, 205.7 MB/s |
| Spread row, 128 bytes | 123.0 cycles, 187.3 MB/s, failed | 105.0 cycles, 219.4 MB/s |
| Other rate table rows | as in the specification | unchanged |
| `make engine-pair-ooc`, seed 1 | 117.25 MHz | 117.94 MHz |
| Engine pair LUT4, CCU2C, DPR16X4 | 8,872, 1,006, 240 | 8,887, 1,005, 240 |
| Engine pair flip-flops | 7,827 | 7,991 |
| Engine pair logic cells (TRELLIS_COMB) | 12,878 | 12,891 |
| `make value-ooc-seeds`, seeds 1 to 4 | 122.71, 118.26, 115.45, 119.33 MHz | 106.27, 112.25, 121.45, 109.61 MHz |

The before column of the smoke figures comes from the testbench of 609bd1f
compiled against the RTL of 3276689, with its buffer check pointed at the old
`lane_buffer`. The engine pair was synthesized alone, as `make
engine-pair-ooc` does it, and the after figures are from commit 6316f06, whose
RTL is that of 609bd1f. The value unit's seeds after the fix were run with the
same nextpnr command as `make value-ooc-seeds`, by hand, because the target
stops when seed 1 misses.

## Other runs

On the RTL of 6316f06, which the later commits keep, `make engine-tb` and
`make engine-tb-full` (76 runs) passed at 6316f06, `make value-smoke`,
`make value-smoke-bad`, `make parser-rate-table` and
`make parser-rate-table-bad` passed at 609bd1f, and `make test` passed at
14bc4fb. `make top-cases` passed 20 of 28 cases at 14bc4fb.

## What failed or was not checked

- The eight `rate_*` cases of `make top-cases` fail on one register read,
  `register 0x0001 read 0x00020000, expected 0x00010000`, because their
  expected version word is still that of release 1. Their checkers pass
  (8,304 to 18,370 checks, none failed). The version word and those cases
  are the same on 3276689, and the cases were not changed here.

- The engine pair misses 120 MHz before and after. Its worst path is in the
  parser in both runs (`word_pop` to `pair_class0` before, `state` to
  `key_ended` after), so the comparator fan-out is not the limit there.
- The value unit placed alone got worse on three of four seeds. Its worst path
  on every seed after the fix is the predicate, from the care masks and the
  slot outcomes to `vu_verdict`, with 6.8 to 7.5 ns of its 8.2 to 9.1 ns in
  routing. The predicate's logic did not change. Before the fix, seed 4 had
  the comparator's stage C to D path as its worst at 119.33 MHz. We did not
  isolate the delay of the comparator path after the fix, because nextpnr
  reports only the worst path of a clock.
- The spread layout has not been run through the whole card.
