# Receive port cells without a change of behaviour

`make rx-area` on 1e738ce packed a port's receive side into 3,588 logic cells
(rx_align 1,739, rx_port 1,849) against its budget of 2,800. We went through
the units of rx_port and the deskew of rx_align, synthesized each alone and
read where its cells went, and took out what the ports of the unit do not
need. Every change keeps the unit's ports cycle for cycle, apart from the
don't-care fields of the descriptor read noted below. The lane training
(`rx_train`, `rx_lane`) is unchanged. On b50b27c the port comes to 3,359
cells, still 559 over the budget.

```
rx_area_check: TRELLIS_COMB  1732  TRELLIS_FF   815  TRELLIS_RAMW    12  DP16KD     2  build/rx_area/ooc/rx_align.nextpnr.log
rx_area_check: TRELLIS_COMB  1627  TRELLIS_FF  1192  TRELLIS_RAMW    10  DP16KD     7  build/rx_area/ooc/rx_port.nextpnr.log
rx_area_check: TRELLIS_COMB  3359  TRELLIS_FF  2007  TRELLIS_RAMW    22  DP16KD     9  total
rx_area_check: 3359 logic cells, over the budget of 2800
```

## Where the cells went

The cells of a unit alone are LUT4 + 2 x CCU2C + 6 x DPR16X4 after
`synth_ecp5 -nowidelut -top <unit>`. To find the expensive parts we synthesized
copies of each unit with one structure cut out at a time (not kept). In
`rx_dispatch` (839 cells) the byte shift of the first frame word on the write
side of the word queue took 61 cells, the decrement and multiplexer of the loss
range's last number 68, the output queue's head multiplexer 76 and the
rotation of the head word 57. In `rx_framer` the registered CRC compare on the
next-state XOR trees took 39 cells, and in `rx_collect` the lost count
`last - first + 1` went to a three-operand adder of 94 cells.

| Commit | Unit | Change | Cells alone |
|---|---|---|---|
| 90128e2 | `rx_dispatch` | words are queued as read with their first and last byte, and the first frame word's offset is taken on the read side as the head byte of a fresh word | 839 to 772 |
| 7425330 | `rx_dispatch`, `rx_collect` | a loss entry holds the number after the last lost record, so the dispatcher needs no decrement and the lost count is one subtraction | 772 to 743, 318 to 286 |
| 67a0b5e | `rx_deskew` | each lane FIFO entry keeps its /A/ flag in the spare bit of its DPR16X4, so the head is not decoded again | 214 to 199 |
| 68b4d44 | `rx_descriptor_ram` | every descriptor in a 32-entry block RAM addressed by the whole pointer, in place of registers for the sync or loss descriptor and a read multiplexer | 48 to 0 |
| 5f28b92 | `rx_collect` | room flags tested bit by bit instead of on carry chains | 286 to 272 |
| 72044c6 | `rx_dispatch` | record number and loss end share one multiplexer, since no beat is in flight while dropping | 743 to 711 |
| e6aa1a2 | `rx_commit` | `free_slots` in one subtraction | 162 to 149 |
| e8a22ae | `rx_collect` | a second register on the loss FIFO head (timing, below) | 272 to 273 |
| b50b27c | `rx_framer` | the CRC check at the /T/ reads the CRC register itself | 363 to 335 |

With the descriptor store in one 32-entry block RAM, a sync or loss
descriptor reads its length, offset and slot fields from its own entry
instead of from a stale data entry. The dispatcher never reads those fields
from such a descriptor, and `rx-descriptor` masks them as before. The
DP16KD count of a port stays at 7 in rx_port. The smoke test's check that no
unread data descriptor is overwritten now counts unread descriptors against
the 32 entries; set to 2 it fails on the rate run with `FAIL an unread
descriptor overwritten`.

## Timing

| Run | 1e738ce | b50b27c |
|---|---|---|
| `make rx-area`, rx_align `clk` | 165.10 MHz (165.02) | 169.29 MHz |
| `make rx-area`, rx_port `clk_core` | 126.69 MHz (120) | 151.77 MHz |
| `make rx-area`, rx_port `clk_rx` | 171.97 MHz (165.02) | 172.95 MHz |
| `make rx-ooc`, `clk_core` | 130.57 MHz (120) | 155.42 MHz |
| `make rx-ooc`, `clk_rx` | 173.40 MHz (164.99) | 201.57 MHz |

After the loss entry change the slowest core path of `make rx-ooc` ran from
the loss FIFO's block RAM output (4.26 ns clock to output) into the carry chain
of the last lost number, at 128.70 MHz against 130.57 MHz before. The second
register on the head took that path away (162.95 MHz on e8a22ae). It costs 64 flip-flops and no
cycle, because the head is ready two cycles after a pop and the order FIFO
can show the next entry three cycles after it.

## How the changes were checked

For `rx_dispatch` we compared the unit against its 1e738ce copy in a
co-simulation of both with random descriptors, payload with frequent
newlines, stalls, losses, epoch requests, port downs and resets, every
output compared on every cycle (loss ends mapped back to last numbers). Each
seed ran 200,000 cycles, with about 40,000 order entries and 400 loss entries.
Every version passed on two or three seeds. Two planted faults in the new
copy (the head byte without the word's first byte, and the shared multiplexer
without its dropping term) failed at cycle 19 and cycle 30. A bounded check
with SymbiYosys of the same pair to depth 12 passed, under the assumption that
data descriptors keep the framer's header limits (length 1 to 512, first
record offset below the length). Without that assumption the two differ on a
first offset past the frame's end, which the framer never commits. Neither
harness is committed.

The other units rest on the unit tests and the top-level cases. A copy of
`rx_collect` without the decrement of the last lost number gave 10 failures
in `rx-smoke`.

| Target | 1e738ce | b50b27c |
|---|---|---|
| `rx-smoke`, `rx-rate` | 664 and 1,543 passed | 664 and 1,543 passed |
| `rx-smoke-fault`, `rx-decode(-fault)`, `rx-descriptor(-fault)` | caught, pass | caught, pass |
| `top-smoke` | 750 passed | 750 passed |
| `top-smoke-faults` | 954 passed | 954 passed |
| `top-training-skew` | 1,981 passed, training check 19 passed, 1 failed | the same |
| `top-training-slip` | 1,374 passed, training check 26 passed | the same |
| `top-training-live` | 2,826 passed, training check 21 passed, 1 failed | the same |
| `io-training`, `io-training-text` | every run passes | every run passes, the same logs |
| `io-training-fault`, `io-loopback(-fault)`, `io-code(-fault)`, `io-pins-check-fault`, `lint-io`, `lint-rx` | pass | pass |
| `prims-dp16kd-card` | 204 DP16KD in 10 configurations | the same, 0 not covered |

The five top-level cases gave byte for byte the captures, port logs,
training logs and checker logs of 1e738ce, and the io-training runs the same
logs. The training check fails in `training_skew` and `training_live_frames`
on lane 0 of port 3 as in the release record.

## The card

`make pack` on b50b27c:

```
packed: TRELLIS_COMB    76944 of  83640 (92.0%)
packed: TRELLIS_FF      48305 of  83640 (57.8%)
packed: DP16KD            204 of    208 (98.1%)
```

That is 1,021 logic cells fewer than the 77,965 of 1e738ce, and still 273
over the 76,671 of release 2.1. No place and route was run.

## What did not help

Inside one lane of `rx_train` we tried the width as a plain difference plus
one at the end, the start and edge compares written on the bits, a shared
subtraction for the move direction and arrival, and the state registers
without FSM recoding. None saved more than 4 cells a lane alone. The width
change, the only one that saved cells alone, gave 1,736 packed cells for
rx_align at 165.62 MHz against 1,732 at 169.29 MHz, so it was not kept. The
lane FIFOs' full flag on the pointer bits saved 9 cells alone and none packed
(1,733), and it was not kept either. The training keeps about 1,040 cells a
port, and the budget needs another 559.

## Not run

`make top-cases` (the other 45 cases), `top-tb-selftest`, `top-gate`,
`coverage`, the rate runs, `make ci` and place and route of the card were not
run on b50b27c.
