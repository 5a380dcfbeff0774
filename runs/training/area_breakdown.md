# Area of a port's receive side, by unit and by function

`make rx-area` on e601947 fails its budget, as before:

```
rx_area_check: TRELLIS_COMB  1673  TRELLIS_FF   773  TRELLIS_RAMW    12  DP16KD     2  build/rx_area/ooc/rx_align.nextpnr.log
rx_area_check: TRELLIS_COMB  2044  TRELLIS_FF  1173  TRELLIS_RAMW    41  DP16KD     3  build/rx_area/ooc/rx_port.nextpnr.log
rx_area_check: 3717 logic cells, over the budget of 2800
```

For the split we synthesized both units again without flattening, with the
same sources and `synth_ecp5 -nowidelut -noflatten -top rx_align` (and
`-top rx_port`), and read `stat` for every module. The cells column counts a
LUT4 as one, a CCU2C as two and a DPR16X4 as six (four RAM LUTs and two RAMW
LUTs, as nextpnr counts them before packing). The flattened runs of
`make rx-area` give 1,543 and 1,918 such cells, and packing turns them into
1,673 and 2,044 logic cells, about 8% and 7% more.

## By unit

| Unit | Instances | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | Cells |
|---|---|---|---|---|---|---|---|
| `rx_train` | 4 | 760 | 108 | 0 | 468 | 0 | 976 |
| `rx_lane` | 4 | 372 | 0 | 0 | 228 | 0 | 372 |
| `rx_deskew` | 1 | 134 | 0 | 12 | 80 | 0 | 206 |
| `dec8b10b_rom` and `rx_align` glue | 2 + 1 | 9 | 0 | 0 | 0 | 2 | 9 |
| **rx_align** | | **1,275** | **108** | **12** | **776** | **2** | **1,563** |
| `rx_dispatch` | 1 | 638 | 72 | 10 | 465 | 0 | 842 |
| `rx_collect` | 1 | 214 | 51 | 16 | 168 | 1 | 412 |
| `rx_framer` | 1 | 314 | 19 | 0 | 264 | 0 | 352 |
| `rx_commit` | 1 | 68 | 47 | 0 | 167 | 0 | 162 |
| `rx_descriptor_ram` | 1 | 47 | 0 | 15 | 42 | 0 | 137 |
| crossings and `rx_port` glue | | 38 | 3 | 0 | 67 | 2 | 44 |
| **rx_port** | | **1,319** | **192** | **41** | **1,173** | **3** | **1,949** |

## By function

The training's split into functions is taken from the register widths of
`rx_train.v` and from the source lines of its carry chains. Its LUT4s could
not be charged to registers from the netlist, because synthesis renames most
of the flip-flop outputs, so the LUT4 column of the first four rows is an
estimate that adds up to the measured 976 cells. The flip-flops add up to
452, and synthesis adds 16 more when it recodes the four state registers.
Shares are of the 3,512 cells of both units before packing.

| Function | Where | FF | Cells, measured or estimated | Share of the port |
|---|---|---|---|---|
| Training control: state, purpose, side, start index, MOVE and LOADN | `rx_train` x4 | 96 | about 336 (est.) | 10% |
| Settings and search sums: setting, target, start, next setting, confirm, with their adders | `rx_train` x4 | 140 | about 300 (est.), 88 of them in 44 CCU2C | 8% |
| Eye edges and results: last pass, failed at, low edge, centre, span, width, flags | `rx_train` x4 | 188 | about 240 (est.) | 7% |
| Judgment counters: symbols, error seen | `rx_train` x4 | 28 | about 100 (est.), 40 of them in 20 CCU2C | 3% |
| Comma search, gearing and 8b/10b check | `rx_lane` x4, decode tables in 2 DP16KD | 228 | 372 | 11% |
| Deskew control | `rx_deskew` | 80 | 134 | 4% |
| Distributed-RAM FIFOs: deskew (12), dispatch word queue (10), loss notices (16), descriptors (15) | four units | | 318 (53 DPR16X4) | 9% |
| Framing and CRC-32 | `rx_framer` | 264 | 352 | 10% |
| Dispatch: rotation, newline cut, record numbers | `rx_dispatch` | 465 | 782 | 22% |
| Order FIFO and verdict collector | `rx_collect` | 168 | 316 | 9% |
| Commit, credit account, descriptor pointers | `rx_commit`, `rx_descriptor_ram` | 209 | 209 | 6% |
| Crossings and glue | | 67 | 53 | 2% |

The sixteen training state machines of the card take a quarter of each port.
Every lane repeats the whole search: its own state machine, five 7-bit setting
registers with their adders and compares, and its own symbol counter, although
the four lanes of a port see the same symbols at the same time to within
three slots. Only the setting, the eye found and the result are really a
lane's own.

## What can be saved

| Saving | Estimate, packed cells a port | Cost |
|---|---|---|
| One sequencer a port, each lane keeping its setting, target, pass bits, run and result (specification, Lane training) | 620 (976 down to about 390, plus packing) | the four lanes restart together on a slip |
| Loss notice store of `rx_collect` (16 x 64 bits) into a block RAM instead of 16 DPR16X4 | 100 | one DP16KD a port |
| Descriptor store (16 x 58 bits, written in `clk_rx`, read in `clk_core`) into a block RAM, whose two ports take separate clocks | 90 | one or two DP16KD a port, two unless the entry is cut to 36 bits |
| `rx_dispatch`: the two 71-bit output entries and the two 36-bit held words are registers with wide multiplexers in front | 50 to 100, not worked out | a cycle of latency |
| Deskew FIFOs of 8 symbols for a skew of 3 slots | none: a DPR16X4 is 16 deep whatever the depth, and the pointers are 4 bits | |
| Counters and compares of 32 bits in `rx_commit` and `rx_dispatch` (record counts, byte counts, credit limit) | none: the interface makes them 32-bit cumulative counts, and a narrower compare would miss a gap of a multiple of its range | |

With the training change, (976 - 390 - 8) x 1.08 = 624 packed cells, and the
two block RAM moves the port comes to about 3,717 - 624 - 190 = 2,903 cells,
still about 100 over 2,800. The rest
has to come from `rx_dispatch`, which is not designed here. The block RAMs
cost four to twelve of the card's 60 spare, and the requirements' estimate of
two block RAMs a port is already passed (five today).

## Not done

The per-function LUT4 figures of the training are estimates, not tool output.
No variant was synthesized, so every saving above is an estimate. The
netlists and logs stay in the build folder and are not committed.

## After the block RAM moves and the shared sequencer

`make rx-area` on 866fa35 stops at the timing of `rx_align` (below), so the
total was taken with the same check script on the two logs it left:

```
rx_area_check: TRELLIS_COMB  1862  TRELLIS_FF   869  TRELLIS_RAMW    12  DP16KD     2  build/rx_area/ooc/rx_align.nextpnr.log
rx_area_check: TRELLIS_COMB  1849  TRELLIS_FF  1173  TRELLIS_RAMW    10  DP16KD     7  build/rx_area/ooc/rx_port.nextpnr.log
rx_area_check: TRELLIS_COMB  3711  TRELLIS_FF  2042  TRELLIS_RAMW    22  DP16KD     9  total
rx_area_check: 3711 logic cells, over the budget of 2800
```

| Logic cells a port | 5cbb3dc | 94a5124, block RAMs | 866fa35, shared sequencer |
|---|---|---|---|
| `rx_align` | 1,673 | 1,673 | 1,862 |
| `rx_port` | 2,044 | 1,849 | 1,849 |
| **Port** | **3,717** | **3,522** | **3,711** |
| DP16KD a port | 5 | 9 | 9 |
| `rx_align` at 165 MHz | 170.01 MHz | 170.01 MHz | 154.11 MHz, failed |

The block RAM moves saved 195 cells, about what we estimated. The loss FIFO
head and the data descriptors are now read a cycle ahead from DP16KD, and
the top-level cases smoke, smoke_faults, losses and crc_twenty gave the same
captures and port logs as before. They cost four DP16KD a port, so the card
would use 204 of its 208 (188 on the release netlist). That has not been
through place and route.

The shared sequencer did not save anything. Without flattening, `rx_train`
now synthesizes to 249 LUT4 and 28 CCU2C, and each of the four
`rx_train_lane` to 200 LUT4 and 15 CCU2C, 1,225 cells before packing against
976 for the four lanes of 5cbb3dc. Our estimate of 60 cells a lane left out
most of what a lane still needs on its own. Its target has eight sources
(sweep setting, three run middles, the two edge starts, the step and the
centre), and it keeps three adders (the step, the centre and the width) and
two compares (direction and arrival) beside the pass bits and their two
shift directions. The sequencer carries the run scan, which we moved out of
the lanes (one lane after another, 77 cycles a sweep), and the registers that
keep its decisions off the lanes' multiplexers. Those registers were needed
to bring `rx_align` from 105 MHz to 154 MHz, and it still misses 165 MHz
with its worst paths in the sequencer's plan and in the deskew read, which
moves from seed to seed.

## Where the rest has to come from

The port is 911 cells over 2,800. The training's share would have to drop
by about 800 cells to the 390 we estimated, which this structure cannot do.
Sharing the step, centre and width adders of the four lanes in the
sequencer, one lane a cycle, and keeping only the setting, the pass bits
and one run in each lane would save an estimated 300 to 400 cells. The rest
would still have to come from `rx_dispatch` (842 cells), whose output queue
and byte rotation were not worked on. None of this was tried.

## Release 2.2

The shared sequencer was not kept. The release keeps the per-lane training
of release 2.1 with the comma gate, the 8 skipped symbols and the repeated
judgment of a failure, and the block RAM moves above. `make rx-area` on
1e738ce:

```
rx_area_check: TRELLIS_COMB  1739  TRELLIS_FF   815  TRELLIS_RAMW    12  DP16KD     2  build/rx_area/ooc/rx_align.nextpnr.log
rx_area_check: TRELLIS_COMB  1849  TRELLIS_FF  1173  TRELLIS_RAMW    10  DP16KD     7  build/rx_area/ooc/rx_port.nextpnr.log
rx_area_check: TRELLIS_COMB  3588  TRELLIS_FF  1988  TRELLIS_RAMW    22  DP16KD     9  total
rx_area_check: 3588 logic cells, over the budget of 2800
```

| Logic cells a port | 125d520 (release 2.1) | 1e738ce (release 2.2) |
|---|---|---|
| `rx_align` | 1,673 | 1,739 |
| `rx_port` | 2,044 | 1,849 |
| **Port** | **3,717** | **3,588** |
| DP16KD a port | 5 | 9 |

The port stays 788 cells over 2,800. The training's four state machines
(about 1,000 cells with the gate) and `rx_dispatch` (842) are where the rest
would have to come from, as the section above says.
