# Frames sent while a port trains

Until now every sender idled after a port reset or retrain until its
`status_led` rose, so no case sent a frame into a training, although the
interface lets the storage side go on as at any other time. The event
`live_training` now makes a sender do that, and `training_live_frames` uses
it on ports 0 and 1 over the channel of `training_skew`. Both ports send full
frames, stop their clocks for 3 us in frames 30 and 45, and send on through
the retrain as their credit allows. Ports 2 and 3 run as usual. The checker
takes the data frames started before the /A/ slot the port aligned on as
discarded frames and predicts every notice, record and counter of the port
from that. All runs below are on the tree of 3d55139, in Verilator through
`tb/top/run_case.sh`.

## training_live_frames

```
retrain port 0 21.301 us
retrain port 1 21.276 us
port 0 training 1 from 964.809 us: aligned on the /A/ sent 0.179 us before status_led rose, 6 /A/ slots allowed, 2 distinct predictions
port 0: 7 data frames lost while the port trained, 22 records named in loss notices
port 1 training 1 from 999.994 us: aligned on the /A/ sent 0.181 us before status_led rose, 6 /A/ slots allowed, 2 distinct predictions
port 1: 7 data frames lost while the port trained, 23 records named in loss notices
2809 passed, 0 failed
training check: 16 passed, 0 failed
training_live_frames: simulated 2049.100 us, wall 246 s, testbench pass, checker pass, training pass
```

After its clock returned, port 0 sent the five /A/ slots of its preamble, a
sync frame and frames 31 to 37 back to back, the 14 credits that the card's
last limit (76) left. Frame 38 then waited for credit behind its sync frame
and idles, and the next /A/ came 19.5 us after the preamble, because a single
idle slot between frames holds an /A/ only once in 16 frames. The port aligned
on that /A/, `status_led` rose 0.18 us later, and frame 38 was the first
good header. The card named record 70 (in flight at the stop) and records 71
to 91, which started in frame 30 or in the lost frames, exactly as the Losses
rules give them. Port 1 lost frames 46 to 52 the same way, with notices for
records 108 and 109 to 130. All four live counters (`lost`, `frames`, `bytes`
and the verdict counts) matched the prediction.

At the first training the senders have no credit, so ports 0 and 1 sent
only sync frames into it (9 and 8 in the run), and the first good header set
the numbering with no notice. The training check read all 16 lanes within
0.72 steps of their eye's middle, the same words as `training_skew`, so the
lanes of ports 0 and 1 that were judged on frame contents during the retrain
were not deceived (review row T6).

## Existing cases

The default sender must not change. The four cases below were run on the
testbench before the change (0e309ce) and after it. Capture, run logs,
checker output and training check output are identical byte for byte, and
only the wall times in `sim.log` differ.

| Case | 0e309ce | 3d55139 |
|---|---|---|
| `smoke` | pass, 751 passed | pass, 751 passed |
| `smoke_faults` | pass, 952 passed | pass, 952 passed |
| `training_skew` | pass, 1979 passed, training 16 passed | the same |
| `training_lane_slip` | pass, training 20 passed | the same |

Every case of `scanmodel.cases` and `scanmodel.training` regenerated into an
empty folder is identical to the committed one, and `make model-py-test`
passes 425 tests.

## Seen to fail

In the self-test, port 0's `status_led` rise after its clock stop is moved
back to between the last two /A/ slots before it. Every /A/ then allowed
comes before frame 31, so the checker predicts no lost frame and a notice
of 71 to 73, and the capture fails:

```
port 0: loss notice 71 to 73 is port 0 loss 71 to 91
port 0: seq 74 missing (query 1 host)
port 0 counter 5 reads 22, expected 4
2813 passed, 14 failed
```

`tests/model/test_live.py` builds a log by hand, with three allowed /A/ slots
in the retrain. A card that aligned on any of them passes, one whose last
notice is removed fails with no allowed slot matching, and one that delivers
a record of the training window fails with that record as an unexpected
entry.

## Open

- The interface does not give the delay from the /A/ that aligns a port to
  the rise of `status_led`, so the run log cannot fix the /A/ alone. The
  checker allows every /A/ between the release and the rise (no later than
  45.2 us after the release) and lets the capture's notices choose between
  them. In this run two different predictions were allowed in each retrain,
  and the card's matched the latest /A/, 0.18 us before the rise.
- The interface names the records lost in a training "as for any retrain",
  but after a data-path reset the first good header sets the numbering with
  no notice. A sender that keeps its credit over a data-path reset can send
  data frames into the training that follows, and the two rules then
  disagree. The checker follows the Losses rule, and no case has tested it.
- `train_stop` and `train_slip` come in the sender's wait for `status_led`,
  so a live port cannot have a disturbance in mid-training, and the
  testbench refuses the two together.

## Commands

`make model-py-test` (with the system Python 3, whose pytest the pyenv
Python lacks), `make lint docs`, `make top-smoke top-smoke-faults` and
`make top-tb-selftest` all pass on 3d55139 with the tree's sender. The
self-test took 33 min 20 s. The commit after 3d55139 only makes the
testbench refuse `train_stop` and `train_slip` on a live port, which a copy
of `smoke` with both events showed. `training_live_frames` and `smoke` were
run again on it and gave the same captures, and `make top-tb-lint docs`
passes.
