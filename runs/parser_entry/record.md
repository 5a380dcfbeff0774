# Parser enter decision

The worst routed clk_core path of the card on seed 4 at 1e738ce ended in the
parser's `enters_here` flop. It started at `parse.depth`, went through the
sixteen compares of the bank-selected path lengths against the depth, a
16-input NOR and the held and enters selects, six LUT levels in all, with
1.48 ns of logic and 10.01 ns of routing at 93.2% fill.

## Fix

Some path of the query is longer than the depth exactly when the deepest path
length of the record's bank is greater than the depth. `parser_tables` now
keeps the deepest length of each bank. A 32 x 4 LUT-RAM copy of both banks'
lengths is written beside the length registers, and a free-running five-bit
sweep reads it with a running maximum, which is stored at the end of each
bank's 16-cycle pass. The parser latches the value of the record's bank with
the record (`record_deepest`), and the enter decision is one 4-bit compare of
the depth with a register.

The value of a bank settles at most 48 cycles after a length write to it,
because a pass of that bank starts within 32 cycles and takes 16. No record
can be taken under that bank sooner. Table writes land in the shadow bank, and
only a `COMMIT` makes the shadow bank the one that records take. The commit is
a later SPI word, and the SPI slave completes words at least 32 SCK periods
apart. SCK is oversampled in clk_ctrl, so a period takes at least two
clk_ctrl cycles, and the commit reaches the core at least 64 clk_ctrl cycles
(1.28 us, about 115 core cycles less a cycle of synchronizer spread) after the
last table write. Both travel through the same handshake and the same engine
pair register, so they keep their order.
The engines then switch only at their epoch marks, later still.

In simulation `parser_tables` marks a bank stale from a length write until a
whole pass has run after it, and the parser gives an `$error` when it takes a
record under a stale bank. The check of `enters_here` stays, and it now works
from all sixteen lengths, so it also catches a wrong deepest value. We saw the
new check fail on a bad input: the parser smoke stimulus of seed 8 with its 16
bank-0 length writes moved to the end of the table image, so that records
start about ten cycles after them, run with `+stalls=0 +table_gap=0`.

```
ERROR: rtl/engine/parser.v:639: parser: record taken before the deepest length of its bank settled
ERROR: rtl/engine/parser.v:639: parser: record taken before the deepest length of its bank settled
```

The testbenches leave far more time. With a temporary monitor on the release
RTL, the shortest time from a length write to a record taken under its bank
was 607 cycles in `make parser-smoke` and `make parser-rate` and 2,379 cycles
in every run of `make engine-tb-full`, because a query image writes the
dictionary after the path lengths.

In the parser alone (flat synthesis, LUT levels counted between flops) the
input of `enters_here` went from 8 levels, through the length compares, to 7,
through `key_ended` from the tokenizer's step selects. The tokenizer's own
loops are 8 levels deep, so `key_ended` was left as it is.

## Area

The pending key number of an entered object (`pending_seq`) was written with
an indexed part-select, which synthesis mapped as a shifter in front of every
bit. It now has one enable per level, about 30 cells less in the parser alone.

Two more changes were tried and taken back. Keeping the present flags of the
staged key instead of their inverse, and taking the skip walk's block count
from doubled operands, removed 42 one-input LUTs an engine from the mapped
netlist. With both (b3e116b) the card packs into 77,326 logic cells, 240 fewer
than the final RTL, but the engine pair placed alone did not lose cells
(14,112 before them, 14,132 and 14,120 after) and its seed-1 clock fell from
124.66 to 118.13 and 119.12 MHz on the unchanged word buffer to pair queue
path. The block count alone gave 14,154 cells and 118.79 MHz.

Cells per instance, from `synth_ecp5 -nowidelut -noflatten -top parser`
(LUT4 + 2 x CCU2C + 6 x DPR16X4):

| Module | 8859a91 | After |
|---|---|---|
| parser | 1,287 | 1,170 |
| parser_key | 1,085 | 1,085 |
| parser_tables | 148 | 186 |
| parser_events | 302 | 302 |
| parser_advance | 173 | 173 |
| parser_step | 108 | 108 |
| skip_controller | 138 | 138 |
| Parser, sum of the above | 3,241 | 3,162 |
| Parser flat, TRELLIS_COMB at pack | 3,312 | 3,272 |
| Engine pair, TRELLIS_COMB (`make engine-pair-ooc`) | 14,262 | 14,112 |
| Card, TRELLIS_COMB (`make pack`) | 77,965 | 77,566 |

The table gains 2 DPR16X4, 3 CCU2C and 20 LUT4 for the sweep, and the parser
loses the sixteen compares and the NOR.

## Timing

`make engine-pair-ooc` places the engine pair alone at 120 MHz. Seeds 2 to 4
were run by hand with the same nextpnr command on the same netlist.

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 1e738ce | 120.13 | 123.00 | 120.54 | 120.25 |
| After | 124.66 | 119.49 | 121.14 | 117.26 |

Before, the worst path of seed 1 was the pair load from the word buffer
(`word_read` through the head mux and the byte classify into `queue_first`,
8.32 ns). After, it is the tokenizer step from `state` through the step
selects into the `skip_count` enable, 8.02 ns with 6.01 ns of routing. The
word buffer path stays the worst on the variants that we placed, and it moves
by about 3 MHz with any change of the netlist, which is why seeds 2 and 4
miss after the change while they passed before.

## Tests

Run on the final RTL: `make engine-pair-ooc`, `make parser-smoke
parser-smoke-bad parser-rate`, `make engine-smoke`, `make engine-tb-full`,
`make engine-tb`, `make parser-rate-table`, `make engine-profile`,
`make top-smoke top-smoke-faults` and `make pack`. The logs of
`make parser-rate-table` and `make engine-profile` are byte for byte those of
8859a91 (chain records 85.0 cycles, pairs 88.5).

The card was not placed and routed, so the new worst clk_core path of the
card is not known.
