# Value unit area

The card packed into 77,965 of 83,640 logic cells on 1e738ce, and the value
unit is instantiated eight times, so we synthesized its modules alone and read
where their cells went before changing anything. The figures below count
cells as LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4, from `synth_ecp5 -nowidelut
-noflatten` of `value_unit` at 18 slots.

## Where the cells went

| Module | Cells | Largest items |
|---|---|---|
| `compare_bank` | 1,126 | 18 slot-to-path multiplexers (about 13 LUTs each), numeric compare (four 32-bit carry chains and three 32-bit equalities, about 220), string byte compare with its byte mask (about 135) |
| `value_capture` | 760 | 32 DPR16X4 of string lanes (192), negation of the magnitude at read-out (a 64-bit carry chain and a 64-bit multiplexer, 128), the two multiply-by-ten chains and the magnitude register |
| `predicate` | 197 | four 18-slot products |
| `value_unit` | 205 | slot word copy, 18 slot-number compares selecting the slot registers |

The string lanes need all 32 DPR16X4, because the walk reads 16 bytes a
cycle. The slot multiplexers stayed, since a one-hot path per slot saved 17
cells for about 230 more flip-flops.

## Changes

1. Numeric lane (5ae5712). The capture hands over the magnitude and the sign
   instead of the negated value. The comparators hold a negative number as
   the ones' complement of its magnitude, one below the value, and take
   `low - value` and `value - high - 1` on two 65-bit subtractors. An extra
   low bit brings the sign in as the missing one, so each difference is a
   single carry chain. Equality is the zero test of `low - value`. The negation
   chain, its multiplexer, the split 32-bit compares and their three
   equalities go, for 64 exclusive-or LUTs on the lane load.
2. Slot word copy (ec2eafd). A one is marked when the first slot word is read
   and shifted once a cycle, and it selects the slot register being written
   in place of eighteen 5-bit compares. The copy runs its steps back to back,
   so the mark lines up with each write.
3. String byte mask (0a12344). The mask is built from two shared flags (every
   byte of the half used, bytes below `const_length` used) and one
   thermometer of `const_length[3:0]`.
4. Escape decoding (08caf0d). The five control escapes decode to 0x08 to
   0x0d, so each beat byte registers a flag and the low three bits of the
   code instead of a decoded byte.

None of them changes a cycle at the unit's ports.

## Figures

| Module | Before (8859a91) | After (08caf0d) |
|---|---|---|
| `compare_bank` | 1,126 (944 LUT4, 79 CCU2C, 4 DPR16X4) | 1,080 (894, 81, 4) |
| `value_capture` | 760 (338, 115, 32) | 619 (261, 83, 32) |
| `predicate` | 197 | 197 |
| `value_unit`, own logic | 205 (199, 3, 0) | 185 (179, 3, 0) |
| Value unit | 2,288 | 2,081 |
| Value unit flip-flops | 1,289 | 1,297 |
| Value unit packed alone (TRELLIS_COMB, `--pack-only --out-of-context`) | 2,340 | 2,134 |
| Engine pair placed alone (TRELLIS_COMB, `make engine-pair-ooc`) | 14,262 | 13,789 |
| Card, `make pack` (TRELLIS_COMB) | 77,965 (93.2%) | 76,367 (91.3%) |

The card packs 48,229 flip-flops before and 48,309 after (57.8%), with 1,071
TRELLIS_RAMW and 204 DP16KD in both. `make engine-pair-ooc` meets 120 MHz on
seed 1 at 120.13 MHz before and 124.98 MHz after, with the key store output
to the parser's key compare as the worst path after.

`make value-ooc` places the unit alone at 120 MHz. We ran seeds 2 to 4 by hand
with the same nextpnr command on the netlist that the target wrote.

| Netlist | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 8859a91 | 111.83 | 118.96 | 109.08 | 117.83 |
| 5ae5712 | 125.44 | | | |
| 08caf0d | 119.60 | 131.35 | 124.16 | 118.27 |

On 8859a91 every seed has its worst path from the predicate's masks or the
closed outcomes to `vu_verdict`. On 08caf0d seeds 1, 2 and 4 keep that path
(8.36 ns on seed 1, 6.71 ns of it routing), and seed 3 ends on the new
`value - high - 1` chain (8.05 ns). Seed 1 of 5ae5712 ended on the zero test
of `low - value`, at 7.97 ns. The predicate's logic is unchanged, so the
spread on it comes from placement. The unit still misses 120 MHz on seed 1
and seed 4, so `make value-ooc` stays a listed miss at 119.60 MHz.

## Checks

The new numeric compare was proved equal to the old one (negation, then
signed 32-bit halves) with `yosys sat -prove`, for every `low` and `high`
and every number that the capture takes as an integer (a magnitude below
2**63, or 2**63 when negative), and the escape decoding equal to the old
decoded byte for all 256 codes. Both proofs were run once by hand and are
not make targets. Each failed as it should on a planted fault (the sign left
out of `value - high - 1`, and a wrong code for `\r`). A copy of the unit whose
one-hot mark starts a step early fails `make value-smoke`.

On 08caf0d `make value-smoke value-smoke-bad value-lint engine-tb-lint
engine-tb engine-tb-full engine-smoke engine-profile top-smoke
top-smoke-faults pack` passed. The eight `engine-profile` logs and the 139
case, rate and slot logs of `engine-tb-full` are identical to those of
8859a91, apart from Verilator's run times. `tools/mutants.py run 3` still
kills its row, whose line in `value_capture.v` is unchanged. The full-length
rate runs, the gate-level runs and the place and route of the whole card were
not run on this change.
