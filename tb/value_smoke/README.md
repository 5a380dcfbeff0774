# Value unit designer's smoke test

This is the designer's smoke test of `value_unit`, kept small on purpose. The unit testbench proper is written separately from the interface documents, and nothing here replaces it.

## The unit in brief

The value unit takes the parser's value events for one record and gives the record's verdict. Every event is first registered, so `ev_ready` depends on registers only. One cycle after a value start, every slot bound to the value's new paths whose outcome follows from the value type is settled. These are the boolean, null and exists tests, type mismatches and unknown values. The remaining slots, the integer and string tests on a value of the matching type, are marked pending. While the bytes stream in, `value_capture` decodes string escapes and converts number tokens with shifts and adds. At the value end the captured value is held in a numeric lane and a string lane, and the pending slots are walked one constant read per cycle. A numeric slot takes one read of `low` and `high`. A string slot takes one read for a constant of up to 16 bytes and two for a longer one. At the record end the predicate evaluates four products per cycle from masks held in LUT RAM, and the verdict follows.

The slot configuration, the products and the constants have no reset, so a committed query survives a core reset. They power up as zero, which turns every slot off and makes every product false. The comparators and the predicate work from a registered copy of the record's bank, so a record start that changes the bank waits two cycles while the copy reloads.

## What the unit does at its ports

| Event or signal | Behaviour |
|---|---|
| record start | waits until the previous walk and predicate are done, two cycles more when the bank changes |
| value start, value bytes | never wait once registered |
| value end | waits one cycle after its value start, and for a running walk when the value has pending slots |
| record end | waits until the walk has finished and the previous verdict has been taken |
| `ev_ready` | low during reset and in the first cycle after it |
| `vu_valid` | held with its verdict until `vu_ready` |
| table writes | go to bank `~commit_bank` and take effect for the next record that uses that bank |

A `const_length` above 32 is not defined by the interface. The unit compares at most 32 bytes against the saturated string length 33, so a `const_length` of 33 matches any longer string whose first 32 bytes agree, and a larger one never matches. A value that is never closed with a value end leaves its pending slots false.

## What the test drives

The testbench drives the event and table ports directly, one event per cycle whenever the unit is ready, and checks each slot's outcome inside the unit as well as the verdict. It loads a query into bank 1 while bank 0 is committed and covers:

- the exact int64 limits, one past each limit, leading zeros, a leading plus sign, fractions, exponents and a 24-digit overflow;
- every two-character escape, an escaped backslash before an escaped quote, a `\u` before, at and after `const_length`, and `\u` under `str_eq`;
- strings of exactly 32 and of 33 decoded bytes;
- single-byte beats inside numbers and escapes;
- first value wins, one value on two paths, a missing path, an unknown value and every type test;
- inverted literals, a product with a care mask of 0, unknown against false, the other bank, and an empty record straight after a bank change;
- blank and malformed records;
- a verdict held for ten cycles under `vu_ready` low;
- a reset in the middle of a record, with the tables kept and `ev_ready` low during reset.

It does not drive random traffic, table writes during a record, or a reset in every state of the walk. Those belong to the unit testbench.

## Running it

`make value-smoke` builds and runs the test for 16 and for 18 slots with Icarus Verilog. It passes only on a zero exit and a summary line with no failure. `make value-smoke-bad` runs the 16-slot build once more with the first check turned around (`+bad_expectation=1`) and passes only if that run reports exactly one failure. `make value-lint` runs Verilator with `-Wall` on the unit for both slot counts.

The test was also run once by hand against copies of the RTL with two planted faults, `\n` decoded as 0x0B and the positive limit 2**63 taken as an integer. It failed with exactly those two checks (escapes decoded, above int64 maximum). This run is not part of a make target.

## Per-record overhead

The overhead C is every cycle of a record beyond one per value event (value start, value bytes and value end), counted from the record start transfer to the verdict transfer. The test measures it on a record whose last value carries every slot, with events offered back to back and `vu_ready` held high. The figures below come from `make value-smoke`, and the timing and resource figures further down from `make value-ooc-seeds`, both on the RTL as it stands in this tree.

| Slots | Slot test on the last value | Record cycles | Value events | C (cycles) | 2.5 C (bytes) |
|---|---|---|---|---|---|
| 16 | `str_eq`, 32-byte constant | 65 | 21 | 44 | 110 |
| 18 | `str_eq`, 32-byte constant | 69 | 21 | 48 | 120 |
| 16 | `int_range` | 35 | 7 | 28 | 70 |
| 18 | `int_range` | 37 | 7 | 30 | 75 |

For 18 string slots the 48 cycles are the record start and record end events (2), then 36 constant reads, 5 walk pipeline stages, 4 predicate groups and the verdict register (46, from the record end transfer to the verdict transfer). So C is 2 S + 12 cycles for S slots with 32-byte string tests. These figures cover the value unit only, and the parser's own per-record cycles come on top of them.

## Timing out of context

`make value-ooc` synthesizes the unit with 18 slots using the settings of the whole-card flow (`synth_ecp5 -nowidelut`) and places and routes it alone with `nextpnr-ecp5 --out-of-context --freq 120 --placer static --router router2 --seed 1`. `make value-ooc-seeds` adds seeds 2 to 4 and judges all four as the whole-card seeds are.

| Seed | Fmax (MHz) | Result at 120 MHz |
|---|---|---|
| 1 | 122.71 | met |
| 2 | 128.87 | met |
| 3 | 126.17 | met |
| 4 | 136.59 | met |

On seed 1 the critical path runs from the event register (`event_vtype`) through five LUT levels to a flip-flop of the comparator bank, with 1.29 ns of logic and 6.85 ns of routing. Seed 4 has a path of the same kind. On seed 2 it is the string capture's byte write enables, from `string_length`, and on seed 3 a carry chain of the string compare. Routing takes two thirds or more of every one of these paths, so the margin depends on placement more than on logic depth. The unit was not placed inside the full card, and the out-of-context runs leave the ports unconstrained.

| Resource | Used |
|---|---|
| LUT4 | 2,878 |
| CCU2C (carry, two LUT4 each) | 240 |
| LUT RAM (TRELLIS_DPR16X4) | 40 |
| Logic cells after packing (TRELLIS_COMB) | 3,716 |
| Flip-flops | 2,063 |
| DP16KD block RAMs | 4 |
| Multipliers | 0 |

The requirements estimate 2,100 LUTs for the value extractor and comparator bank. The unit uses more, mostly in the number conversion, the 32-byte string capture and compare, and the per-slot logic of both banks. Nothing was padded or cut to meet the estimate.
