# Frames in disturbed trainings, live counters and the credit time-out

The live cases so far sent frames into a retrain after a clock stop and into
the training after a data-path reset. Four new cases send frames into the
other trainings that the interface allows: one after a port `RESET`, one cut
by a data-path reset, and ones disturbed by a clock stop or a slip while
frames arrive. The fourth reads the counters of live ports under traffic. A
fifth case, `credit_timeout`, puts idle gaps of 10 to 15.6 bits inside
credit messages that the storage senders hear. All runs are on the RTL of
release 2.1, in Verilator through `tb/top/run_case.sh`, on the tree of
ad0ccca unless a line says otherwise.

## What changed in the testbench and checker

A live sender has no wait in its training, so `train_stop` and `train_slip`
now come between two of its frames or idle slots once their time has come,
and a sync frame follows. After a slip a live sender goes on with its
frames. With the idling sender of the other cases the port found an /A/
within 0.46 us, well inside the link monitor's 1 us, and took no retrain at
all (first run of `training_live_retrain_reset` below).

The checker joins a training that the next disturbance cuts before
`status_led` rises to the one after it. The frames of each part are lost as
gaps or fall in a data-path reset's run by the rule of the part's own
training, and a frame that a reset of the port cuts is lost too. After a
slip or a short clock stop, which reset nothing, the aligning /A/ must come
no later than the first one sent 47.6 us after the disturbance (91.1 us to
the alignment in the specification, less the 43.5 us wait for an /A/). A
notice may now sit inside a data-path reset's window. It either leaves
before the output link restarts or falls in the run. Counter reads of live
ports under traffic, which were skipped, are now checked against the
windows with the frames lost in trainings taken out.

The sender's credit receiver can hear a test message (`credit_gap`) in
place of the card's line. It switches only while the card's line lies
between two messages, and the message repeats the last limit heard. The
time-out now takes a start bit exactly 12 bits after the stop bit as 12
bits. It used to compare the two times in ns without allowance for the fs
rounding of the time base.

## Results

| Case | Result | Checker | Training check | Wall |
|---|---|---|---|---|
| `training_live_port_reset` | pass | 3671 passed, 0 failed | 16 passed | 291 s |
| `training_live_retrain_reset` | pass on the committed case | 2450 passed, 0 failed | 17 passed | 211 s |
| `training_live_disturbed` | pass | 2808 passed, 0 failed | 19 passed | 250 s |
| `training_live_counters` | pass | 5455 passed, 0 failed | 16 passed | 337 s |
| `credit_timeout` | pass | 1090 passed, 0 failed | no channel | 78 s |

`training_live_port_reset` and `training_live_disturbed` ran on the tree of
ad0ccca less the change to `slip_lane` for live senders, which neither case
uses. `training_live_counters` ran on ad0ccca with port 3's stop in frame 200
first and again with the committed frame 205, and passed both times.

### Port reset of a live port

```
port 1 training 1 from 1055.770 us: aligned on the /A/ sent 0.178 us before status_led rose, the only one 0.107 to 0.292 us before it
port 2 training 1 from 1347.370 us: aligned on the /A/ sent 0.238 us before status_led rose, the only one 0.108 to 0.293 us before it
port 1: 8 data frames lost while the port trained, 22 records named in loss notices
port 2: 8 data frames lost while the port trained, 19 records named in loss notices
retrain port 1 20.961 us, within 100 us
retrain port 2 21.016 us, within 100 us
```

Each `RESET` cut a frame in mid-air. The card named the record in flight and
the records of the cut frame and the 8 frames sent into the training, as for
any retrain. Ports 0 and 3 kept their traffic and the retrain counts read 0,
1, 1 and 0.

### Data-path reset during a live retrain

The first run had port 1 slip in frame 100 and the reset write begin 5 us
after `wait_frames 100`. The idling sender let port 1 realign in 0.46 us, so
the reset met it up, and the training check failed:

```
retrain port 1 0.461 us
reset 01 at 1170.200 us, status_led 1011 when its write began, ports 0110 training: a port that must train was aligned
```

With the live sender going on after the slip, port 1 retrained, but it was
aligned again 0.8 us before the reset took hold (same failure, `status_led
1001`). The committed case slips port 1 in frame 101 and begins the write
4 us after `wait_frames 100`, and the reset then met both ports retraining:

```
port 1 training 1 from 1151.930 us: cut by the disturbance at 1153.252 us before status_led rose, so it ends with training 3
port 1 training 2 from 1153.252 us: cut by the disturbance at 1168.571 us before status_led rose, so it ends with training 3
port 2 training 1 from 1155.262 us: cut by the disturbance at 1168.571 us before status_led rose, so it ends with training 2
port 1: 6 data frames lost while the port trained, 17 records named in loss notices, 2 data frames lost in trainings after data-path resets
port 2: 4 data frames lost while the port trained, 12 records named in loss notices, 4 data frames lost in trainings after data-path resets
reset 01 at 1169.200 us, status_led 1001 when its write began, ports 0110 training
```

The slip at 1151.9 us led to the link monitor's reset at 1153.3 us, which
the checker takes as a second disturbance of the same training. The counts
of named records above are those of the prediction before the reset window
is applied. In the capture no notice of port 1 or 2 left before the output
link restarted, so the records in flight at the two port-downs, 15.3 and
12.3 us before the reset, fell in the reset's run without a notice, which
the interface allows. After the restart the checker found every record
from the resume point on, and the retrains after the reset took 16.9 and
17.1 us.

### Disturbed trainings that carry frames

```
port 0 training 1 from 964.809 us: cut by the disturbance at 975.052 us before status_led rose, so it ends with training 2
port 1 training 1 from 999.994 us: cut by the disturbance at 1010.207 us before status_led rose, so it ends with training 2
port 2 training 1 from 1046.469 us: cut by the disturbance at 1056.692 us before status_led rose, so it ends with training 2
port 0: 7 data frames lost while the port trained, 22 records named in loss notices
port 1: 7 data frames lost while the port trained, 23 records named in loss notices
port 2: 7 data frames lost while the port trained, 20 records named in loss notices
retrain port 0 20.238 us, within 100 us
retrain port 1 18.863 us, within 100 us
retrain port 2 15.598 us, within 100 us
```

Each disturbance came 10.2 us after its retrain began, between two frames
sent into the training: a 3 us clock stop on port 0, which the link monitor
saw, a slip of lane 1 by one bit on port 1 and a 0.5 us stop on port 2,
which it did not. The retrain times run from the end of that disturbance.
The 16 trained delays read at the end are those of `training_live_frames`,
and the training check placed the slip on port 1 in the judgments it can
have failed.

### Counters of live ports under traffic

| Snapshot | Port | `status_led` | `frames` read, window | `lost` read, window |
|---|---|---|---|---|
| 946.9 us | 0 | up | 24 in 15 to 24 | 0 in 0 to 0 |
| 1164.4 us | 0 | retraining | 100 in 92 to 100 | 1 in 0 to 22 |
| 1465.8 us | 3 | up 5.8 us after its retrain | 205 in 197 to 205 | 19 in 0 to 19 |
| 1724.2 us | 3 | up | 297 in 289 to 298 | 19 in 19 to 19 |
| 1081.5 us | 1 (port reset case) | retraining | 66 in 58 to 66 | 1 in 0 to 22 |
| 1373.1 us | 2 (port reset case) | retraining | 171 in 163 to 171 | 1 in 0 to 19 |

Three snapshots fell inside a live port's retrain, and each read the notice
of the record in flight alone. Port 3's read in `training_live_counters`
came after its retrain both with the stop in frame 200 and in frame 205,
because `wait_frames` waits for the slowest port. The windows come from the
interface in part only (doc/testbench.rst, Counters). It does not give the
delay from a frame's /T/ to the receive FIFO, for which the checker takes
1 us, and the low end of `lost` stays at 0 through a retrain because two
rings hold more than the frames sent since.

### Storage credit time-out

```
credit gap: shortest 832.0 ns (13.00 bits) on 8 lines after 1 transmit resets
port 0 credit time-out: 3 characters and 704 ns (11.00 bits) idle from 890.181 us: message taken whole
port 0 credit time-out: 3 characters and 768 ns (12.00 bits) idle from 921.925 us: part dropped, next message taken
port 1 credit time-out: 3 characters and 767 ns (11.98 bits) idle from 891.583 us: message taken whole
port 1 credit time-out: 3 characters and 832 ns (13.00 bits) idle from 923.331 us: part dropped, next message taken
port 2 credit time-out: 1 characters and 640 ns (10.00 bits) idle from 890.242 us: message taken whole
port 2 credit time-out: 5 characters and 768 ns (12.00 bits) idle from 921.988 us: part dropped, next message taken
port 3 credit time-out: 5 characters and 704 ns (11.00 bits) idle from 891.713 us: message taken whole
port 3 credit time-out: 1 characters and 1000 ns (15.62 bits) idle from 915.518 us: part dropped, next message taken
```

The card kept every storage credit line high for 832 ns (13 bits) after its
transmit reset, and `tx_reset` gave the same figure on all 16 lines of its
three resets. That is one bit over the interface's 12. The interface asks a
storage sender only to drop a part message from 12 idle bits on. Below
that it says nothing for a storage line, since the card's messages have no
idle bit inside them, and our sender keeps the part, which the case checks
on both sides of the limit.

## Self-test

`make -j3 top-tb-selftest` passes on ad0ccca, whose testbench and the cases
it runs are those of 05ed8c3, in about 22 minutes. The new spoiled inputs
fail as they must:

```
port 0 counters at 1164.400 us: lost 2, expected 0 to 22 in whole notices
port 1 training 1 from 999.994 us: 0 /A/ slots sent 0.107 to 0.292 us before status_led rose at 1070.207 us, where exactly one must be
port 0 credit time-out: 3 characters and 768 ns (12.00 bits) idle from 921.925 us: the part message was not dropped
port 2 credit time-out: 5 characters and 768 ns (12.00 bits) idle from 921.988 us: the part message was not dropped
```

The first line is the raised `lost` read of port 0 in its retrain. The
second is `training_live_disturbed` with port 1 aligned 60 us after its slip
and an /A/ sent 50 us after it, beyond the 47.6 us bound. The last two come
from the sender with a 13-bit time-out, which still cut the card's own
13-bit gap after the transmit reset. The sender with an 11-bit time-out cut
the gaps of 11 and 11.98 bits on ports 0, 1 and 3 and kept the 10-bit one
on port 2.

## Regressions

`training_live_frames`, `training_live_reset` and `tx_reset` pass with the
new checker and sender on the tree before ad0ccca's slip change (2811, 2196
and 1359 passed), with the same retrains and losses as their earlier
records. The two live cases gain two passes each, their final counter
reads, which the counter check now also takes. `make model-py-test` passes
442 tests. `make top-cases` and `make coverage` over all 50 cases were not
run.
