# First synthesis and pack of the whole card

The first run of `make pack` on the complete top level (every unit at full
size, source hash 5fce49a42bc49299) does not fit the device. Yosys took about
20 minutes, a third of it in memory_libmap.

```
synthesis: 69409 LUT4, 7270 CCU2C, 1323 DPR16X4, 44738 FF, 164 DP16KD of 208, 0 multipliers
packed: TRELLIS_COMB    98163 of  83640 (117.4%)
packed: TRELLIS_FF      47429 of  83640 (56.7%)
packed: TRELLIS_RAMW     1251 of  10455 (12.0%)
packed: DP16KD            164 of    208 (78.8%)
```

An engine synthesized alone without flattening shows where the logic goes.
Each engine is about 8,400 logic cells against the requirements' estimate of
4,900, and there are eight of them.

| Block (one engine, SLOTS=16) | LUT4 | CCU2C | FF |
|---|---|---|---|
| parser and its parts | 3,597 | 254 | 2,200 |
| value unit | 2,714 | 235 | 1,176 |
| ring, indexer, descriptors, copy-out | 680 | 170 | 720 |

The receive side is about 4,000 cells a port (rx_phy and rx_port), the register
port 4,371 and the output side about 3,700.

The fix is an area pass on the parser, the value unit, the receive side and the
register port, with a budget that brings the card to about 71,000 logic cells
(85%), keeping every function. Place and route waits for it.
