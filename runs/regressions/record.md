# Regression cases for the event queue and frame_errors

Two defects of the RTL of d1c7e96 each have a case now, and each case fails
on that RTL. The RTL itself is not changed here, so both stay listed misses
until it is mended.

## Event queue written while full

The parser's check `parser_events: write to a full queue` fires on legal
traffic. `parser_queue_skip` sends a record of 1533 bytes and eleven short
records with paths of two levels on port 0, in full frames. On the Verilator
build of d1c7e96 (`tools/run_cases.sh` on c46ab92):

```
[384921000000] %Error: parser_events.v:188: Assertion failed in scan_card_tb.card.storage[0].engines.engines[1].unit.parse.events: parser_events: write to a full queue
6 passed, 12 failed
parser_queue_skip: simulated ? us, wall 9 s, testbench FAIL, checker FAIL
```

The check fires in engine 1 of port 0 at 384.921 us, 37.7 us after `start`
and 17.7 us after the first data frame began. It stops the simulation, so the
checker finds no entry at all.

We traced the queue in a copy of the RTL that is not committed. Its full flag
rose with 30 entries, and in that same cycle the parser turned an entered
object into a skip. Two entries followed as the flag allows, and then the
conversion's own entry came with the queue at 32. Engine 1's value unit took
no entry meanwhile. The same records fill the queue in the engine testbench
only when the verdicts are taken in record order, so we take it that engine
1's verdict waited behind engine 0's long record.

The engine testbench took each engine's verdicts on its own, so a value unit
never waited that long and no engine case came near a full queue. It now
takes them in record order across both engines when a case asks for it, as
the port's collector does. `engine_two_levels` uses this with random queries
and records whose paths have two levels (`make engine-tb-full` on b3ef89d):

| Run | Result on d1c7e96 |
|---|---|
| seeds 1 to 3, no stalls | stops in engine 0 at 447.4 us |
| seeds 1 to 3, 30 % stalls | stops in engine 0 at 618.9 to 619.4 us |
| seeds 1 to 3, 70 % stalls | 812 passed, 0 failed |
| Icarus, seed 4, 50 % stalls | 812 passed, 0 failed |
| `make engine-tb` (CI), seed 1, 30 % stalls | stops, the target fails |

## Frame with a data slot where its /T/ is due

The interface discards such a frame and counts it in `frame_errors`. The
framer drops it without a discard, so only the next header's `byte_count`
is counted. `frame_extra_slot` gives port 1 seven discarded frames, one of
them a 100-byte frame with one data slot after its CRC word, and a frame lost
on the link, so `frame_errors` must read 7 + 7 = 14. On the same build:

```
FAIL 1309.500 us: register 0x0117 read 0x0000000d, expected 0x0000000e in mask 0xffffffff
scan_card_tb: FAIL, 1 failures
469 passed, 0 failed
frame_extra_slot: simulated 1309.500 us, wall 48 s, testbench FAIL, checker pass
```

Port 0 reads 0 as expected, and every entry, loss notice and other counter
passes.

Neither case ran in Icarus. `smoke` passed on the same build next to them,
751 passed and 0 failed.

## Mend

fb09020 holds the conversion while the event queue's full flag is set, so
its entry is decided under the same flag as a tokenizer step and lands
inside the margin of two. New simulation checks in `parser` add the entries
and key results on their way to those queued and stop a run above 32 or 16,
or at two entries decided in one cycle. The same commit makes a data slot
where the /T/ is due a frame cut in `rx_framer`, so the frame gives a
discard pulse. 7fae008 adds three planted copies to `make engine-tb-fault`.

On the Verilator build of fb09020 (`tb/top/run_case.sh`, the engine
testbench in `make engine-tb`):

| Run | Result |
|---|---|
| `parser_queue_skip` | testbench pass, checker 51 passed, 0 failed |
| `frame_extra_slot` | testbench pass with `frame_errors` 14 on port 1, checker 469 passed, 0 failed |
| `make engine-tb`, `engine_two_levels` at seed 1, 30% stalls | 812 passed, 0 failed |
| old conversion planted, `engine_two_levels` in Icarus at seeds 1 and 2, 0 and 30% stalls | `parser: event entries past the queue's 32` at each, before the queue's own check |

```
ERROR: build/engine_tb/fault/convertfull/rtl/parser.v:1076: parser: event entries past the queue's 32
ERROR: build/engine_tb/fault/convertfull/rtl/parser_events.v:190: parser_events: write to a full queue, entry past 32
```

The result queue's margin check did not fire on a copy with the crowded
flag removed, on `engine_two_levels`, `engine_rate`, `engine_rate_pair`,
`engine_rate_mixed`, `engine_slots_after_18_full` and `engine_ops` at 0 and
70% stalls and on the letters records of the engine profile. Each key
result leaves with its own entry, and the entry queue fills first, so the
check is shown live only by a copy with its bound tightened to 2. The
one-entry check is shown the same way. The release run records the cases
with all the others (runs/release).
