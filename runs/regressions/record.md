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

## Not run

Neither case has run on a mended RTL, because there is none yet. Neither ran
in Icarus, in `make top-cases` with the other cases or in `make coverage`.
`smoke` passed on the same build next to them, 751 passed and 0 failed.
