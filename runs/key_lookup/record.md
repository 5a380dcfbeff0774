# Key lookups at the port rate

Records made only of pairs like `"k":1` were taken at 181 MB/s a port against
188.2 (*Design review*, D2). This is the second attempt at a fix. The first, a
tokenizer that takes both active bytes of a pair, was left out for its area.

## Cause

`make engine-profile` sends 400 records through `engine_pair` in the unit
testbench, to the two engines in turn and with no stalls, under 18 string
slots on `sku`, and a monitor sorts every parser cycle from each engine's 40th
to its 190th record. On the RTL of 3276689 the 127-byte record of 21 pairs took
135 cycles:

```
engine_profile: engine 0 cycles                       135.00
engine_profile: engine 0 pairs taken whole            43.00
engine_profile: engine 0 split pairs, first byte      21.00
engine_profile: engine 0 split pairs, second byte     21.00
engine_profile: engine 0 key end held for lookup      40.00
engine_profile: engine 0 keys                         21.00
engine_profile: engine 0 key store reads              42.00
profile_check: engine 0, 135.00 cycles a record, 170.7 MB/s a port against 188.2  miss
```

Every split pair was a key's last letter, taken alone while its closing quote
waited for the key unit. The key unit took a key end only once the key before
it had left the staged slot ahead of the compare, six cycles after that key's
own end, so the pairs came one every 6.4 cycles. The tokenizer alone would
have needed about 74 cycles for the record.

## Fix

A key may now end while one earlier key is still on its way to the staged
slot, provided the compare is idle or has had its last read granted. The
earlier key is then taken before the new one arrives, four cycles after its
end. The hold is still a register worked out a cycle ahead, so the tokenizer's
take logic sees the same gates as before. The entry's first field word now
holds the path mask beside level and length (one DP16KD with half-word write
enables, as before), so a key of up to 16 bytes takes one read, and a longer
key reads the second word first. The result queue asks for one more free slot
before a key may end. Which files changed, and where in `parser.v`, is in the
commit log (bbc848f, 4495ed5).

## Results

| Run | 3276689 | 4495ed5 |
|---|---|---|
| engine-profile, 127-byte record of 21 pairs | 135.0 cycles, 170.7 MB/s a port | 92.0 cycles, 250.4 MB/s |
| engine-profile, 128-byte one-letter records | 127.8 cycles, 181.5 MB/s | 84.6 cycles, 274.5 MB/s |
| parser-rate-table, short records | 129.8 cycles, 171.7 MB/s | 82.3 cycles, 271.0 MB/s |
| parser-rate, plain and dense records (limit 115) | 82 and 110 cycles | 81 and 84 cycles |
| rate_one_letter_keys, card rate a port | 180.9 to 181.2 MB/s | 188.2 to 188.3 MB/s |
| rate_small_skipped_objects, card rate a port | 138.4 to 138.8 MB/s | 151.3 to 151.4 MB/s |
| engine-pair-ooc, LUT4 / CCU2C / DPR16X4 / FF | 8872 / 1006 / 240 / 7827 | 8840 / 1003 / 240 / 7842 |
| engine-pair-ooc, logic cells at pack / DP16KD | 12,878 / 39 | 12,836 / 39 |
| engine-pair-ooc, clock on seeds 1, 2, 3 | 117.25, 111.93, 113.79 MHz | 115.75, 113.73, 112.50 MHz |

The before figures of the rate runs are those of runs/rate (63bb935), and the
other before figures come from the same targets on the RTL of 3276689. The
after figures of the rate runs come from `make rate` on 4495ed5 (source hash
cfba259050354eb9). Its testbench binary had been built while the comments of
bbc848f were being reworded for 4495ed5, so rate_one_letter_keys was run again
on a fresh build of 4495ed5 and gave the same figures to the last digit. Seeds 2
and 3 were placed by hand with the target's own nextpnr command. No seed meets
120 MHz before or after. The critical paths of all six placements lie in the
parser's pair load and in the event queue's head, none in the key unit.

```
rate_one_letter_keys
0     387     5.5       1052.6   188.2   100.0%    0      0.0      0            188.2      -0.5 in 791
2     387     5.6       1052.6   188.2   100.0%    0      0.0      0            188.3      0.1 in 734
```

`make top-gate` on 4495ed5 passed ("740 passed, 0 failed"), so the field
word's two half-word writes also work in the mapped netlist with the project's
DP16KD model. `make engine-tb`, `make engine-tb-full`, `make parser-smoke` and
`make parser-smoke-bad` passed on bbc848f, whose logic 4495ed5 keeps.

## Failed or not checked

- `make rate` fails every case on the version register, which the RTL reads
  as `0x00020000` while the committed rate cases expect `0x00010000`. The
  checker passed every case, and the rate figures above come from that run.
  A copy of rate_one_letter_keys with only that expected value changed passed
  whole ("testbench pass, checker pass (8373 passed, 0 failed)", "rate: PASS").
  The same failure takes the eight rate cases out of `make top-cases`, whose
  other 20 cases pass.
- rate_small_skipped_objects still misses (D4), now at 151.3 MB/s a port.
- The key end hold was checked by a planted fault. With the compare condition
  dropped, or with no hold at all, the check in `parser_key` reported a key
  reaching an occupied staged slot in engine_switch and engine_ops, and the
  testbench found a mismatch. The parser's smoke runs did not catch it,
  because with one parser on the store the staged slot always drains in time.
- The engine pair was placed out of context only. The whole card was not
  synthesized or placed with this change.
