# Training words over a data-path reset, and the start setting after a restart

Every run below is on the tree of 4cec3cd, in Verilator through
`tb/top/run_case.sh`, one case at a time.

## Training words of a stopped port

`training_reset_stopped` stops port 3's clock 2 us after frame 39 for 250 us
and resets the data path 75.6 us into the stop. Port 3's words were read
18 us into the stop and still held the first training, and they read 0 from
the first core cycle after the reset, with `STATUS` showing port 3 down:

```
register 018c 8000385e 1006000.000
core_reset 1063470.000 1084432.309
read 1110732.309 018c 00000000
read 1124232.309 0003 00ff1017
training_reset_stopped: simulated 1976.832 us, wall 153 s, testbench pass, checker pass, training pass
```

Port 3 trained again 18.1 us after its clock returned, to the same four
words, and the case checked 2136 entries and counters with no mismatch. The
first version of the case stopped the clock right after the /T/ of frame 39,
and the card lost that frame with the stop, which the interface allows for a
stop within 1 us of a /T/. The checker reported a loss notice for record 93
and records 95 and 96 missing. The case now idles 2 us before the stop.

A copy of `reg_port` without the clear of its fresh flags at a data-path
reset, which is the fault of review row T5, fails the case on all four words:

```
FAIL 1110.732 us: register 0x018c read 0x8000385e, expected 0x00000000 in mask 0xffffffff
```

## Start setting after a restart

The training check now accepts, after a disturbance in a training, the eye of
the first start setting that passes, and the eye of the next passing one only
when the disturbance can have failed a judgment at `S` or one whose
confirming judgment is at `S`.

| Case | Result | Checks | Training check |
|---|---|---|---|
| `training_skew` | pass | 1979 | 16 passed |
| `training_drift` | pass | 8622 | 33 passed |
| `training_clock_stop` | pass | 1379 | 20 passed |
| `training_lane_slip` | pass | 1373 | 20 passed |
| `training_resets` | pass | 1483 | 23 passed |
| `training_step_half` | pass | 1350 | 16 passed |
| `training_step_double` | pass | 1350 | 16 passed |
| `training_reset_stopped` | pass | 2136 | 20 passed |

Twelve words were read after a disturbance in mid-training, and seven of
them could take either eye. One did: lane 1 of port 2 of `training_lane_slip`
(skew 414 ps, eye 0 to 51 around 48) slipped 6.02 us into its training, where
the fine search of the high side confirms at 48, and it was trained from 80 to
101 with `W` = 52 and `high_end` set. The rule allows that, and it leaves the
lane about half the margin of the whole eye, as in row T9.

Lane 1 of port 3 of the same case slipped 7.0 us into its training, during
the fine search of the low side, so only the eye of 64 is allowed. Its log
with the word changed to 113, `W` = 28 and `high_end` fails the new check and
passed the old one:

```
port 3 lane 1 word 0x80021c71 ...: delay 113, eye middle 47.28, width 28, eye 56.00 steps, ends 01, expected 00
training check: 19 passed, 1 failed
```

`make top-tb-selftest` now holds that spoiled log, but the whole target was
not run. Its new lines were run by hand on the log of the run above.
`make model-py-test` (419 passed), `make top-smoke top-smoke-faults` and
`make lint docs` pass.
