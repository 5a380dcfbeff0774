# Core paths outside the parser

The routed release 2.1 card meets clk_core on every seed, and its worst seed
(seed 1, 90.30 MHz) leaves little room for the second release. Outside the
parser, its worst clk_core paths were in the ring control of an engine (seed 4,
10.29 ns from the verdict queue's read pointer through the queue's LUT RAM and a
count compare into the release queue's write data) and in the key store (seed 3,
10.31 ns from the pair's `table_write` register through the dictionary write
decode and `ks_ready` into the parser's key staging). The value unit placed
alone missed its 120 MHz on the predicate, and the engine pair placed alone had
the verdict queue's full compare as its worst path. The changes below are in
commits 494a04d (ring control), 26cb5dd (predicate) and c421331 (key store), and
every figure after the change is from c421331.

## Ring control

The verdict and release queues gave their empty and full state as compares of
their pointers, and the ring control used them in the same cycle to choose what
to push. `make engine-pair-ooc` on seed 1 showed it:

```
Info:   clk-to-q  0.40  0.40 Source engines[0].unit.ring.control.verdict_queue.write_pointer_TRELLIS_FF_Q.Q
...
Info:    routing  0.87  8.57 Net engines[0].unit.ring.control.verdict_entry[49] (63,72) -> (63,71)
Info: 2.34 ns logic, 6.30 ns routing
ERROR: Max frequency for clock 'clk': 115.74 MHz (FAIL at 120.00 MHz)
```

`ring_queue` now keeps registered `empty` and `full` flags beside its pointers.
They are set from compares against one entry short, which read registers only,
so push and pop reach the flags through one LUT. Two selects no longer wait for
the handshake. The verdict entry is chosen by the offer state, because a push
from the idle state is always an open oversize record passed on. The release
data and the verdict registers are chosen by the head type, because a pop takes
the value unit's verdict exactly when the head is a normal record.

The flags are proven equal to the compares. `make ring-queue-proof` runs sby
(k-induction, depth 20) on `ring_queue` at depth 16 and at depth 4, assuming no
push into a full queue and no pop from an empty one. Both tasks pass, and `make
ring-queue-proof-bad` shows both failing on a full flag that never rises and on
an empty flag that never rises again. The same equalities, and the two select
rules, are also checked by `$error` in every simulation of the RTL, so `make ci`
runs them in the engine testbench. Two planted faults in `engine-tb-fault` (the
empty flag stuck low, the entry selected by the wrong offer state) are each
caught by their own error line.

## Key store

The key store refused both parsers' reads in the cycle the table bus asked for a
dictionary write, decoded from the pair's table bus register. The write itself
was already registered in the store. The refusal now comes from that registered
write (`write_valid`), so it falls in the cycle the block RAM is written and
`ks_ready` is one LUT from a local register. A dictionary word still lands two
cycles after `tbl_we` reaches the pair, as before. Neither *Design
specification* nor *Scan-offload card interface* ("Query tables", "Shadow
tables") gives a cycle count for a table write. The SPI spacing of
one register word (32 SCK cycles) dwarfs it, and the order of words and `COMMIT`
is unchanged. *Block interfaces* now says which cycle the refusal takes.

## Predicate

The value unit placed alone missed on the path from a product's care mask to the
verdict, through seven LUT levels with most of the delay in routing:

```
Info:   clk-to-q  0.40  0.40 Source verdict.term[1].care_mask_TRELLIS_FF_Q_12.Q
...
Info:      setup  0.00  8.94 Source vu_verdict_TRELLIS_FF_Q_1.DI
Info: 1.65 ns logic, 7.29 ns routing
ERROR: Max frequency for clock 'clk': 111.83 MHz (FAIL at 120.00 MHz)
```

Seeds 2 to 4 missed on the same path. Each product needs two ANDs across 18
slots (no cared literal false, every cared literal true), and as LUT trees they
and the three-valued OR after them could not be fewer than six levels. The
registered masks of the last group arrive in the verdict cycle, and the closed
outcomes are final only from the cycle that evaluates the first group, so no
stage could be moved without delaying the verdict. The two ANDs are now taken as
the carry out of an increment, which Yosys maps onto CCU2C chains. A version
with only the true AND on a chain missed on seeds 1 and 2 (116.33 and 116.71
MHz). A Yosys SAT induction proof showed the new predicate equal to the old one
at 16 and 18 slots, and it failed on a copy that drops the empty-care check.
That proof was run by hand and is not a make target.

## Figures

| Run | Before (e601947) | After (c421331) |
|---|---|---|
| `make value-ooc-seeds`, seeds 1 to 4 | 111.83, 118.96, 109.08, 117.83 MHz | 132.29, 128.42, 124.41, 120.90 MHz, all met |
| Value unit cells | 1,664 LUT4, 197 CCU2C | 1,647 LUT4, 277 CCU2C |
| `make engine-pair-ooc`, seed 1 | 115.74 MHz | 114.76 MHz |
| Engine pair seeds 2 to 4 | 113.10, 115.17, 118.09 MHz | 111.81, 113.42, 111.67 MHz |
| Engine pair cells | 9,634 LUT4, 1,067 CCU2C, 8,425 flip-flops | 9,609 LUT4, 1,228 CCU2C, 8,437 flip-flops |
| Worst engine pair path | verdict queue full compare (seed 1) | parser on all four seeds |

The seeds 2 to 4 before the change are those of runs/overlap on f5f0251, whose
engine RTL is that of e601947. Seed 1 was run again here and gave the same
figure.

After the change every worst path of the value unit is in the comparator bank or
ends in the verdict through the chains (8.04 ns on seed 3), and every worst path
of the engine pair is in the parser: the tokenizer state into `lost` (seed 1,
8.71 ns), the word RAM into the pair number and class (seeds 2 and 4, 8.94 and
8.96 ns) and the key compare (seed 3, 8.82 ns). The ring control, the key store
and the predicate are on none of them.

## Cycles

A verdict, beat and write monitor on the engine testbench (Icarus, stall 30,
seed 1, every engine case) gave traces identical to those of e601947 on all nine
cases with the old key store. With the new key store, two cases differ
(`engine_ops` and `engine_nested_skip`), because a key read refused a cycle
later moves some lookups and the verdicts after them (4 of 463 verdicts in
`engine_ops` by 1 to 3 cycles, 284 of 419 in `engine_nested_skip` by up to 51
cycles, most of them earlier). Every verdict still matched the testbench's
expectation. The monitor was a one-off and is not kept. `make engine-tb-full`
passed all 99 runs, with 74.00 cycles a 128-byte record in every rate run and
38.00 in the slot runs, the figures of the release.

## Misses and what was not run

The engine pair placed alone dropped on seed 1 from 115.74 to 114.76 MHz, and
its mean over four seeds from 115.53 to 112.92 MHz, against the rule that it
must not drop. This is a miss. Its limit is now the parser, which this work did
not change. The predicate's chains are not the cause: the same RTL with the old
predicate, placed by hand with the command of `make engine-pair-ooc`, gave
116.58, 108.73, 113.92 and 110.89 MHz (mean 112.53), and a form of c421331 that
differs only in how `vu_ready` is written gave 112.01 MHz on seed 1. With the
ring control off the worst path, the figure follows the placement of the
parser's own paths.

The card was not placed and routed again, so the seed 3 and seed 4 paths of the
card are not confirmed gone on the routed card, and its clk_core figure is
unknown. Synthesis, pack and the planted faults of `make ci` and the top-level
cases were not run. `make lint`, `make docs`, `make engine-tb`, `make
engine-tb-fault`, `make engine-tb-full`, `make engine-smoke engine-smoke-fault`,
`make engine-ooc` (the ring store alone, 143.70 MHz), `make value-smoke
value-smoke-bad`, `make parser-smoke parser-smoke-bad parser-rate` (the parsers'
testbenches use the key store) and the proofs passed.
