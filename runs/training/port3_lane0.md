# Lane 0 of port 3 trained on its other eye

In the release run on 1e738ce, `training_skew`, `training_live_frames`,
`training_live_disturbed` and `training_live_port_reset` failed the training
check on lane 0 of port 3 (skew 414 ps). Its range holds two cut eyes, 0 to
51 and 76 to 127. Start setting 64 lies in the jitter band between them and
fails, and 48 should pass, but the card failed 48 too and trained the lane
from 80 to 101 with `high_end` set. We traced the lane in a local copy of
the testbench with `$display` lines on `rx_train`, `rx_lane` and the DELAYF
output, running `training_skew` in Verilator through `tb/top/run_case.sh`
on the tree of 8859a91 (RTL of 1e738ce), and again on b41b38c, the first
form of the fix. The tracing is not committed.

## Cause

The fault was in the hunt of `rx_train`. Cycle numbers below count from
cycle 0, the first cycle in which the lane sees its target of 48 reached
after its 16 steps down from 64. The relock pulse came in cycle 1, and the
lane locked at the end of cycle 2 on the first comma that reached its comma
search. On port 3 the bits take about 80 ns from the pins to that search,
so this comma had been captured during the move, at settings 53 and 52.
The `comma` line was matched afterwards from the traced capture bits:

```
TR 855811.532 c102 state 2 purpose 4 setting 48 target 48 start_index 1     cycle 0
TR 855819.533 c103 relock                                                   cycle 1
TR 855835.533 c105 locked 1 boundary 3
comma 0011111 sampled 855735.529 to 855747.530 settings [53, 53, 53, 52, 52, 52, 52]
TR 855875.535 c110 sym n0 data a0 k 0 err 1 comma 0 known 1 slip 0 setting 48 state 3
TR 856035.541 c130 sym n8 data a0 k 0 err 1 comma 0 known 1 slip 1 setting 48 state 3
TR 856043.542 c131 state 4 purpose 0 setting 48 ... passed 0
```

Settings 52 to 75 lie in the jitter band, where a transition that the
channel moves late by 300 ps comes just after the sampling edge and the bit
is taken one bit late. At 52 the delayed transitions came 0.014 ns after a
capture clock edge. The commas captured at 49 to 50 and at 48 itself sat one
bit earlier in the stream than the one taken at 52 and 53, so the lane held
a boundary one bit off for setting 48. From the first symbol of the
judgment on, every symbol had a code error, and from the third on a comma
off the boundary as well. The first judged symbol (n8, cycle 28) failed the
judgment.

The channel model is right at this setting. Through the card's DELAYF the
transitions at 48 came 1.314 and 1.914 ns after a capture clock edge, which
is the skew plus delay of 1614 ps with the 300 ps of jitter either way, and
86 ps clear of the next edge. `make top-channel-check` samples the lane with
0 errors at every setting from 0 to 51 and 724 at 52 and 53, as the eye
model predicts. The order of start settings in the specification is also
right, because 48 passes once the boundary is found on data taken at 48.

The judged symbols were already covered, since the 8 skipped symbols last
longer than the 149 ns that bits from before a move can stay in the
pipeline. The comma that fixes the boundary was not. It needs a failing
start setting followed by a move that crosses an edge's jitter band in its
last few steps, and in the cases only this lane showed it. The longer pipeline
of ports 2 and 3 makes it likelier there.

## Fix

`rx_train` now holds the relock from cycle 1 to cycle 17 of every hunt
instead of pulsing it in cycle 1, and trusts the lock from cycle 20 on
instead of cycle 5. A comma whose first bit entered the pins before the last
step can lock the lane up to 113 ns after cycle 0 on ports 2 and 3, and the
first lock allowed now comes at 152 ns. By the specification's count a hunt
still takes at most 60 cycles, because the next K28.5 reaches the comma
search within 16 slots and a cycle of the end of the relock (specification,
Lane training).

The first form of the fix (b41b38c) held the relock to cycle 16 with two
compares against 15 and 19, which Yosys builds as carry chains. `rx_align`
placed alone grew by 82 logic cells. The kept form (9254d18) ends the count
on an equality and holds the relock while the count is under 16, which costs
14 cells a port:

| `make rx-area-rx_align` | Logic cells | `clk` |
|---|---|---|
| 8859a91 (RTL of 1e738ce) | 1,739 | 165.10 MHz |
| b41b38c | 1,821 | 171.03 MHz |
| 9254d18 | 1,753 | 166.56 MHz |

The figure of 8859a91 comes from an export of that tree with its own build
folder, and the target is 165.02 MHz. `make rx-area` on 9254d18 gives
`3602 logic cells, over the budget of 2800` (`rx_port` unchanged at 1,849)
against 3,588 in the release run, a listed miss as before.

The specification's Lane training section and the testbench document now
give cycle 20 as the earliest end of a hunt, and `scanmodel.training` counts
20 cycles for it instead of 5. That tightens the earliest ends of the
training check and leaves the latest ends as they were.

On b41b38c, with the relock to cycle 16, the lane locks on a comma taken at
48 and passes it:

```
TR 855891.536 c112 state 2 purpose 4 setting 48 target 48 start_index 1     cycle 0
TR 856035.541 c130 locked 1 boundary 2
TR 856235.549 c155 sym n8 data bc k 1 err 0 comma 1 known 1 slip 0 setting 48 state 3
TR 856539.562 c193 state 4 purpose 0 setting 48 ... passed 1
TR 867051.982 c1507 state 6 purpose 3 setting 25 target 25 start_index 1 start 48
```

## Before and after

| Figure | 8859a91 (RTL of 1e738ce) | b41b38c | 9254d18 |
|---|---|---|---|
| Lane 0 of port 3, start setting | 80 | 48 | 48 |
| Its `LANE_TRAINING` word in `training_skew` | `0x80023465` (delay 101, `W` 52, `high_end`) | `0x80013419` (delay 25, `W` 52, `low_end`) | `0x80013419` |
| `training_skew` training check | 19 passed, 1 failed | 20 passed, 0 failed | 20 passed, 0 failed |
| `training_live_frames` | failed (release run) | 22 passed, 0 failed | 22 passed, 0 failed |
| `training_live_disturbed` | failed (release run) | 26 passed, 0 failed | 26 passed, 0 failed |
| `training_live_port_reset` | failed (release run) | 22 passed, 0 failed | 22 passed, 0 failed |
| `make top-training-slip` | passed (release run) | 26 passed | 26 passed |
| `make top-training-live-reset` | passed (release run) | 24 passed | 24 passed |
| `make top-training-live-counters` | passed (release run) | 22 passed | 22 passed |

Every case in the table also passes its testbench and its capture check
against the model. The lane 0 word is the same in all four cases. On
b41b38c `make io-training` passed all seven runs, with both ports of the
base run trained 30.08 and 30.34 us after the release, `make
io-training-fault` reported `wrong centre caught`, and `make
io-training-text` passed both runs with every lane within one step of its
eye's middle. On 9254d18 all three targets give the same results and the
same training times. `make top-channel-check` gives `16 lanes as
predicted, 0 failed` for all three step cases. It does not read the RTL.

## Other cases, and the drift in the training check

The other 43 top-level cases ran on b41b38c through `tools/run_cases.sh`,
three at a time, as `make top-cases` runs them. 41 passed.
`training_live_retrain_reset` failed as listed before (its reset meets port
1 aligned). `training_drift` failed its training check, which it had passed
in the release run:

```
port 2 training 1 from 1969.091 us: status_led rose at 1987.270 us, earliest 1987.406 us, latest 1996.285 us after the release with 0 data frames sent into it: outside the bounds of the training
```

The card was not early. The check counted every training on the skews of
`channel.txt`, but this retrain of port 2 follows the drifts of the case,
which leave the port's lanes at 341, 1160, -357 and -257 ps instead of -59,
760, 643 and -657 ps. At 643 ps lane 2 fails 64 and 48 before it passes 80,
and at -357 ps it passes 64, so the counts of the old skews gave an earliest
end 0.66 us later than the lanes' own. With a hunt counted at 5 cycles that
still passed, and with 20 it did not. Commit 8bd51e1 takes the skews at the
rise of `status_led` from the drift log, as the check of the trained words
already did, and fails a training that a drift still moves after the
release of the port reset. On the same run logs every other training case
gives the same result as before, and `training_drift` passes:

```
port 2 training 1 from 1969.091 us: status_led rose at 1987.270 us, earliest 1986.742 us, latest 1994.013 us after the release with 0 data frames sent into it
training check: 38 passed, 0 failed
```

The new latest end is 2.27 us earlier, so the check is tighter here. A copy
of the log with that rise moved to 1986.700 us fails as outside the bounds,
and a copy whose drift ends at 1970.333 us, after the release at 1969.433
us, fails with `the skew moved during the training`. The tightened earliest
ends came close in one other place. In `training_live_reset` port 3's second
training rose at 1197.070 us against an earliest end of 1196.669 us.

The model's 445 pytest cases pass, and regenerating the training cases with
the 20-cycle hunt changes none of their files.

## Self-test and what was not run

`make -k -j3 top-tb-selftest` ran on 8bd51e1 (RTL of b41b38c). Every step
before the `live_rise` spoil passed, the spoiled training logs and the
planted RTL copies included, and the target then failed on `live_rise` as
listed in the README. The steps after it (`late_rise`, `live_lost`,
`late_slip_rise`, `late_release_rise` and the two credit time-outs) did not
run.

On 9254d18 `training_drift` (38 passed, 0 failed), `training_clock_stop`
(26) and `training_resets` (31) pass their training checks, testbenches and
capture checks. The other 40 top-level cases, `make top-tb-selftest` and
the model's pytest cases were not run again on 9254d18, whose hunt differs
from b41b38c by one cycle of relock. Coverage, synthesis of the card, the pack and place
and route were not run on any of these commits. The four failing cases were
run before the fix only for `training_skew`, and the other figures in the
first column of the table come from the release run. The hunt's latest end
of 60 cycles is the specification's count, and no run measured a hunt
against it.
