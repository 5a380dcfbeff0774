# Logic cells out of the engine ring and the output link

The card packed into 77,965 logic cells on 1e738ce, over the budget of 76,671.
We took the engine's ring bookkeeping and the output side apart module by
module, each synthesized alone (`synth_ecp5 -nowidelut -noflatten`, cells
counted as LUT4 + 2 x CCU2C + 6 x DPR16X4), read where the cells went, and
changed only what keeps every module cycle-exact at its ports. The card now
packs into 74,807 logic cells (`make pack` on 5fdffc3).

## Causes and fixes

Yosys gave every `ring_ram` a collision bypass, because the RTL defines the
read of a word written in the same cycle (the old word). It compares the two
addresses, keeps a copy of the write data and puts a multiplexer on every
output bit. That came to 270 LUTs an engine over the eight byte lanes of the
ring, the block summaries and the record descriptors. None of the readers
can meet the writer: the parser and the skip walker read only complete
records, copy-out reads whole chunks behind the write pointer, and the offer
walker reads only the descriptors of closed records. The memory is now marked
`no_rw_check`, and a simulation check in `ring_ram` reports any such read as
an error. `make engine-smoke-fault` builds a copy of the ring whose read port
takes the write word and must see that error:

```
ERROR: build/engine_ring/collision_fault/ring_ram.v:36: ring_ram engine_smoke.dut.lanes[7].lane_memory: read of word 10 in the cycle of its write
engine-smoke-fault: flipped byte, early final chunk and ring collision caught
```

`ring_control` had two closes, two releases and several limits that each built
their own carry chain. A data close and an abort now share one adder and one
rounding step, because an abort masks the beat count. Every release takes its
end through `record_end`, since a freed record is never oversize, so one
subtraction gives both the normal chunk length and what is left of an
oversize record. The ring and table limits (16352 and 1022) and the 8192-byte
oversize limit are bit tests instead of carry-chain compares. The write and
free pointers step on their known-zero low bits, the offer span subtracts
only the block bits, and an open oversize entry no longer selects zeros into
the length and end fields of the verdict queue, which nothing reads.

`copy_out` kept a second 11-bit counter of beats still to send. That count is
always the words still to read plus those reserved, so the last beat follows
from those two, and a partial last word is counted as a flag so that loading
a chunk needs no adder. The ring queues now derive their registered flags
from the pointer increments, which leaves no subtraction in the queues whose
count output is not connected.

In the output link the merger compared all four ports' lengths against the
frame room every cycle and used one result. It now compares the registered
entry length in START, which is equal to the CHECK-time result because
neither the length nor the room changes in between. `tx_link` compares only
the low 14 bits of the credit in a carry chain, since the frame length has 14
bits, and `output_fifo` tests its 2045-word limit bit by bit.

## Results

| Module (one instance) | Instances | 1e738ce | 5fdffc3 |
|---|---|---|---|
| ring_control | 8 | 592 | 453 |
| ring_ram, all ten of an engine | 8 | 270 | 0 |
| copy_out | 8 | 106 | 72 |
| ring_queue (four kinds) | | 40, 55, 112, 121 | 41, 58, 113, 125 |
| ring_store flattened with its units | 8 | 1,308 | 978 |
| merger | 1 | 1,799 | 1,703 |
| tx_link | 1 | 1,218 | 1,190 |
| output_fifo | 1 | 192 | 183 |
| output_link flattened | 1 | 3,728 | 3,599 |
| engine_pair (`engine-pair-ooc` stat) | 4 | 13,664 | 12,934 |
| Card, TRELLIS_COMB at pack | | 77,965 | 74,807 |

The queues grow by a few cells when synthesized alone, because their count
port stays. Flattened with `ring_control` they lose 8 cells an engine. The
skip controller, indexer, counter banks, register port, credit serializers
and `tx_gear` are unchanged. The largest blocks left on this side are the
merger's 8:1 multiplexer of engine data (about 377 LUTs), its funnel (about
290), the CRC-32 trees of `tx_link` (366) and the lane training multiplexer
of `reg_port` (243). We measured each by stubbing it in a copy and found no
cycle-exact form that was smaller. A rotating funnel came out 13 to 21 cells
larger.

| Out-of-context run | 1e738ce | 5fdffc3 |
|---|---|---|
| engine-pair-ooc, seeds 1, 2, 3, 4 | 120.13, 123.00, 120.54, 120.25 MHz | 121.37, 121.62, 115.90, 118.91 MHz |
| merge-ooc clk_core, seeds 1, 2, 3 | 161.66, 160.62, 149.45 MHz | 151.38, 153.42, 152.81 MHz |
| merge-ooc clk_tx, seeds 1, 2, 3 | 171.73, 157.31, 185.46 MHz | 181.65, 181.49, 163.56 MHz |
| reg-ooc clk_core, clk_ctrl, clk_tx | 181.88, 149.39, 181.46 MHz | the same (RTL unchanged) |

Seed 1, the one the targets use, meets every clock in every target. On seeds
3 and 4 the engine pair misses 120 MHz, and every one of its critical paths
on both netlists runs inside the parser, from the word buffer through the
tokenizer into `queue_first`, which no change here touches. Seed 3 of
merge-ooc misses clk_tx at 163.56 MHz against 165.02, as seed 2 of 1e738ce
did at 157.31 MHz. Seeds 2 to 4 were run with `engine-pair-ooc-seeds` or by
hand on the same netlists and are not part of `make engine-pair-ooc` or
`make merge-ooc`. On merge-ooc the core clock of the merger falls from
about 160 to about 152 MHz, against a target of 120. The same merger RTL as
1e738ce on the new output FIFO and framer gave 139.96 MHz on seed 1, through
the old port compare, so most of the spread is placement. A first version
that compared the selected port's length in CHECK gave 144.78 MHz and was
replaced.

The engine pair sits at the edge of its target, and its seed-1 figure moves
with the netlist's names. Naming the record limit test in a wire of its own
(9c35f5e), with the same logic, gave 117.29 MHz on seed 1 through the key
compare of the parser, and 5fdffc3 takes the expression back inline, which
gives the netlist of a1da800 apart from source attributes and 121.37 MHz
again.

## Tests

| Target | Result |
|---|---|
| `engine-smoke`, `engine-smoke-fault` | pass, with the new collision plant |
| `engine-tb` | pass |
| `engine-tb-full` | 136 case runs pass, `engine-tb-slots` 39.00 cycles a record for both images |
| `ring-queue-proof`, `ring-queue-proof-bad` | both tasks PASS, both planted flags FAIL in both tasks |
| `merge-smoke`, `merge-smoke-fault`, `merge-smoke-gap-fault` | 165 passed, 0 failed, both faults caught |
| `reg-smoke`, `reg-smoke-bad`, `reg-smoke-meet-bad` | pass |
| `top-smoke`, `top-smoke-faults` | 750 and 954 passed, 0 failed, sender check pass |
| `prims-dp16kd-card` | 204 DP16KD in 10 configurations, 0 not covered |
| `make pack` | 74,807 of 83,640 logic cells (89.4%), 204 of 208 DP16KD |

Every target in the table ran again on 5fdffc3 and passed, except
`engine-tb-full` and `prims-dp16kd-card`, which ran on a1da800 and 27a6c91.
Their logic is that of 5fdffc3, because the later commits change only the
frame room test of the merger (covered by the merge and top-level smoke
tests), names, comments and blank lines. Place and route of the whole card,
the gate-level smoke test, coverage and the top-level cases were not run on
these changes.
