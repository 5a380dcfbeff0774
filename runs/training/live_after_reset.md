# Frames sent into the training after a data-path reset

`training_live_frames` left two things open. The interface gave no delay
from the /A/ that aligns a port to the rise of `status_led`, so the checker
allowed every /A/ sent before the rise, up to the 45.2 us training limit, and
let the card's own notices pick the prediction (6 slots and 2 predictions in
each retrain). And for a sender that goes on over a data-path reset, the
interface said both that frames lost in a training are named as for any
retrain and that the first header after such a reset sets the numbering with
no notice.

## What the RTL does

The deskew (`rtl/io/rx_deskew.v`) sets `aligned` in the cycle after every
lane shows the marker of the same /A/ at the head of its FIFO. `aligned` goes
through the two flops of `sync_bit` in the link monitor
(`rtl/reg/link_monitor.v`) into `clk_ctrl`, is gated only by the stopped-clock
flag, and is registered once more as `status_led` in `rtl/reg/reg_port.v`.
Nothing filters it. Counting the capture, the gearing and decode of
`rx_lane`, the deskew FIFO and the synchronizer gives 86 to 139.2 ns from the
end of the aligning /A/ on the latest lane to the rise for ports 0 and 1, and
136 to 207.2 ns for ports 2 and 3, whose capture FIFO adds 5 to 7 `clk_rx`.
The interface now gives 85 to 208 ns, rounded outward, with the stage table
(Storage port frames). The primitive latencies are those of the models in
`sim/prims`.

After a data-path reset, `numbered` in `rtl/rx/rx_dispatch.v` is clear, and
a gap notice for the records started in a gap is only made while it is set.
The port-down that the link monitor adds after the reset finds no record open
and makes no notice either. So the first good header after the alignment
sets the numbering, and the records of the frames sent during the training
are lost without a notice, as part of the reset's run. That is what a user
would expect, since the card has no record number to count from. The
interface now states it once, in Losses, and the storage frame section points
there. No RTL was changed.

## Checker

The checker takes the aligning /A/ from the bound, with the slot's end 22 ns
after the sender logs it, up to 60 ns of lane skew and the board channel of
`channel.txt`. Exactly one /A/ must lie in the window, and none or two fail
the training. A training that a data-path reset starts names nothing, and the
reset's resume point is taken from the first frame started after its aligning
/A/. The counters of a live port after the run count from that point.

## Runs

Simulated on the RTL and testbench of 752161a (unchanged since 8533cd0)
through `tb/top/run_case.sh`, four at a time, and checked again with the
checker of 0c4826c, which only moves the earliest rise from 86 to 85 ns.
`make top-cases TOP_TB_CASES=training_live_reset` on 752161a passes as well,
and so does the whole `make top-cases`, 45 of 45 in 36 min three at a time,
started on 752161a with its later cases, both live ones among them, checked
by 0c4826c.
`training_live_reset` resets the data path after 100 frames while ports 1
and 2 send through their trainings.

```
port 1 training 1 from 1164.571 us: aligned on the /A/ sent 0.180 us before status_led rose, the only one 0.107 to 0.292 us before it
port 2 training 1 from 1164.571 us: aligned on the /A/ sent 0.238 us before status_led rose, the only one 0.108 to 0.293 us before it
port 1: 0 data frames lost while the port trained, 0 records named in loss notices, 3 data frames lost in trainings after data-path resets
port 2: 0 data frames lost while the port trained, 0 records named in loss notices, 4 data frames lost in trainings after data-path resets
2192 passed, 0 failed
training check: 16 passed, 0 failed
training_live_reset: simulated 1929.332 us, wall 201 s, testbench pass, checker pass, training pass
```

Port 1 had record 260 in flight at the reset, sent frames 107 to 109 into
the training and resumed at record 270 with frame 110, the first after the
aligning /A/. Its last entry before the output link restarted was record 242
and its first after it record 272 (270 and 271 are rejected), with no notice
between them. Taken from the log with the skew of each port's latest lane,
the rises came 96.7 and 104.7 ns after the end of the aligning /A/ on port 1
and 154.3 and 167.3 ns on port 2, inside the two halves of the bound.

| Case | Checker of 8533cd0 | Checker of 0c4826c |
|---|---|---|
| `training_live_frames` | pass, 2809 passed, 6 slots and 2 predictions a retrain | pass, 2809 passed, one slot in every training |
| `training_live_reset` | fail, 32 failed: reset windows dropped, aligned on an /A/ 15.7 us before the rise | pass, 2192 passed |
| `training_resets`, `training_reset_stopped` | pass, 1483 and 2136 passed | the same |
| `reset_each_domain`, `core_reset_mid_traffic` | pass, 4937 and 3331 passed | the same |
| `core_reset_during_switch`, `core_reset_after_switch` | pass, 1813 and 1991 passed | the same |

Both columns check the same captures and run logs.

## Seen to fail

With port 2's rise after the reset moved 150 ns later (`spoil_log.py
late_rise`), no /A/ lies in the bound:

```
port 2 training 1 from 1164.571 us: 0 /A/ slots sent 0.108 to 0.293 us before status_led rose at 1196.780 us, where exactly one must be
port 2: seq 237 missing (query 1 accept)
2207 passed, 19 failed
```

The `live_rise` log of `training_live_frames` still fails, now with the
bound as well as the wrong notices (2813 passed, 15 failed):

```
port 0 training 1 from 964.809 us: 0 /A/ slots sent 0.107 to 0.292 us before status_led rose at 979.182 us, where exactly one must be
port 0: loss notice 71 to 73 is port 0 loss 71 to 91
```

`make top-tb-selftest` ran both in 24 min 26 s and passed. It started on
752161a, and its two live logs were checked by 0c4826c.
`tests/model/test_live.py` also fails a rise 150 ns late, two /A/ slots inside the bound and an
alignment on an earlier /A/, and shows that a training started by a
data-path reset names nothing.

`make -j4 test` passes on fe9d3fe in 5 min 44 s.

## Unchecked

- The bound rests on the IDDRX2F and IDDRX1F models and the assumed 25 ps
  DELAYF step. A capture FIFO that settles outside four to six words behind
  its write count would move ports 2 and 3 out of it. The fill was not read
  in the runs, and a metastable synchronizer sample cannot be seen in
  simulation.
- The checker allows the interface's 60 ns of lane skew instead of the
  skew the testbench set, so its window is about 185 ns wide. It still
  holds one /A/, because /A/ slots are 320 ns apart.
- No case sends frames into the training after a port `RESET`, nor makes a
  data-path reset while a live port retrains. Counter reads of a live port
  during traffic are not checked, only those after the run.
