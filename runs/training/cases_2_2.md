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

# Training check with the specification's bounds

The comma-gated training of this branch comes with exact window ends and
training times in the specification, so the training check no longer keeps
bounds of its own. Each lane's search is timed with the specification's
counts (61 cycles a coarse judgment, 81 a fine one, 60 a hunt, 2 a step),
and every judgment window is widened by the port's pipeline from the pins
and one symbol, because the testbench sees the pins only. Every rise of
`status_led` that ends a training must fall between the slowest lane's
earliest and latest ends, with the frames sent into the training, 2.64 us
for the /A/ and the rise delay. After a slip or short stop the check adds the
port's longest stretch to a restart. The live cases place the aligning /A/
with the specification's 59.8 us after a release and 65.16 us after a slip.
A new check fails a lane at an end of the range where the skew gives a
whole eye inside it. `top-training-old-rule` of the earlier checker was not
taken over, because this card keeps the old restart rule.

The cases ran in Verilator on the binary of e011aff (RTL and testbench
sources are the same on 45c11db), through `tools/run_cases.sh 4`, and their
capture and training checks were run again with the checker of 45c11db.

| Bound | Before | After (45c11db) |
|---|---|---|
| Judgment, latest | 16 or 24 symbols, 6 skipped, 200 ns | 61 or 81 cycles (0.488 or 0.648 us) |
| Hunt, latest | 2.72 us | 0.48 us |
| Port 3 of `training_lane_slip`, latest end | 29.76 us | 19.24 us |
| Port 3 of `training_lane_slip`, earliest end | 13.76 us | 14.84 us |
| Live alignment after a release | first /A/ after 45.2 us | first /A/ after 59.8 us |
| Live alignment after a slip | first /A/ after 47.6 us | first /A/ after 65.16 us |

## Results

| Case | Capture check | Training check | Retrains (us) | Wall |
|---|---|---|---|---|
| `training_skew` | 1979 passed | 20 passed | none | 200 s |
| `training_step_half` | 1350 passed | 20 passed | none | 174 s |
| `training_step_double` | 1352 passed | 20 passed | none | 168 s |
| `training_drift` | 8617 passed | 38 passed | p2 14.96 | 504 s |
| `training_clock_stop` | 1373 passed | 26 passed | p1 9.77, p0 15.75, p3 7.90, p2 15.14 | 172 s |
| `training_lane_slip` | 1367 passed | 26 passed | p0 14.95, p1 15.17, p2 10.22, p3 15.00 | 171 s |
| `training_resets` | 1487 passed | **30 passed, 1 failed** | p1 15.22, p2 15.27, p3 15.39, p1 15.65, p0 16.29 | 179 s |
| `training_reset_stopped` | 2132 passed | 28 passed | p2 15.07, p1 15.33, p0 15.65, p3 15.91 | 202 s |
| `training_live_frames` | 2813 passed | 22 passed | p0 29.76, p1 29.42 | 237 s |
| `training_live_reset` | 2151 passed | 24 passed | p0 16.29, p3 16.35, p1 23.49, p2 24.19 | 215 s |
| `training_live_port_reset` | 3678 passed | 22 passed | p1 29.10, p2 29.48 | 280 s |
| `training_live_retrain_reset` | 2461 passed | **24 passed, 1 failed** | p0 15.97, p3 16.03, p1 19.27, p2 21.71 | 215 s |
| `training_live_disturbed` | 2804 passed | 26 passed | p0 25.50, p1 25.22, p2 22.46 | 239 s |
| `training_live_counters` | 5466 passed | 22 passed | p0 29.76, p3 29.51 | 355 s |
| `clock_stop` | 630 passed | no channel | p3 11.77, p1 11.70 | 60 s |
| `retrain_backpressure` | 3817 passed | no channel | p2 14.91, 0.62, 14.91 | 149 s |
| `second_port_down` | 1524 passed | no channel | p2 14.64, 14.96 | 150 s |
| `reset_each_domain` | 4932 passed | no channel | 11.38 to 15.07 (12 retrains) | 219 s |
| `tx_reset` | 1358 passed | no channel | none | 119 s |
| `credit_timeout` | 1087 passed | no channel | none | 86 s |
| `smoke_faults` | 950 passed | no channel | p3 11.77, p0 14.58 | 83 s |

The testbench itself passed in every case. Every timed rise of `status_led`
fell inside its bounds, for example:

```
port 0 training 1 from 861.019 us: status_led rose at 875.970 us, latest 886.222 us after the restart it leads to with 0 data frames sent into it
port 2 training 2 from 1051.532 us: status_led rose at 1074.490 us, latest 1092.103 us after the restart it leads to with 5 data frames sent into it
port 1 training 3 from 1163.371 us: status_led rose at 1197.190 us, earliest 1192.441 us, latest 1203.776 us after the release with 2 data frames sent into it
```

The closest rise to an earliest bound was port 2 of `training_drift` after
its release, 36 ns after it (1981.170 us against 1981.134 us). The
specification gives only latest ends, and the earliest ones are the
checker's own count of symbols, so a rise before them would need a look at
that count before it is taken as a fault. The closest rise to a latest bound
came 3.80 us before it, and after a restart 9.80 us before it.

## Failures

`training_resets` fails on the RTL. Port 3 lane 2 (skew 414 ps) was trained
on the eye from 76 to 127 after the data-path reset released at about
1087.2 us, although nothing disturbed that training:

```
port 3 lane 2 word 0x80023465 read at 1434.090 us: skew 414 ps, delay 101 width 52, eye middle 25.72 length 51.44 steps: delay 101, eye middle 25.72, ends 01, expected 10
```

The rule wants start setting 48 and its eye from 0 to 51. The lane reached
start setting 80, so a judgment at 48 failed without a disturbance. The
likeliest cause is the known limit of ports 2 and 3, where the 6 skipped
symbols do not cover the pipeline from the pins. The confirming judgment at
48 after the failing coarse 56 can then see a comma off the boundary that
was sampled at 56, so the lane starts over at 80. The testbench cannot see
the judgment, so this cause is not confirmed. The same skew on port 3 lane 0
of `training_skew` was trained from 48.

`training_live_retrain_reset` fails on the case's timing, not on the RTL or
the check. Its reset write began at 1152.100 us, 0.17 us after port 1's slip
at 1151.930 us, and port 1's `status_led` fell only at 1152.170 us, so the
reset check found port 1 aligned:

```
reset 01 at 1164.000 us, status_led 1011 when its write began, ports 0110 training: a port that must train was aligned
```

The case begins the write 4 us after `wait_frames 100` and slips port 1 in
frame 101, which on the release 2.1 training put the slip well ahead of the
write. The case stays as it is, and the miss is listed.

The expected miss of `training_lane_slip` did not occur. Its lane 1 of
port 2 (414 ps) was again trained from 80 on a cut eye (delay 101, W 52,
`high_end`), but at that skew the other eye is cut as well (0 to 51, at 0),
so the range holds no whole eye and the whole-eye check accepts it. Port 3
lane 1 (-182 ps), where a cut eye at 112 and a whole eye from 20 to 75 both
exist, was trained on the whole one (47, W 56). The whole-eye check has not
yet seen a real failure.

At a 12.5 ps step (`training_step_half`) port 0 lane 1 (skew -807 ps) was
trained on a cut eye of 39 steps where another cut eye is 41 wide. Neither is
whole, and the rule allows either, so the check accepts it.

## Self-test

The new spoiled inputs fail as they must:

```
port 1 lane 0 word 0x80021c71 read at 1265.700 us: skew -182 ps, delay 113 width 28, ... trained on an eye that an end of the range cuts, where the range holds a whole one
port 0 training 0 from 855.000 us: status_led rose at 925.000 us, earliest 869.925 us, latest 877.108 us after the start with 0 data frames sent into it: outside the bounds of the training
port 0 training 0 from 855.000 us: status_led rose at 860.000 us, earliest 869.925 us, latest 877.108 us after the start with 0 data frames sent into it: outside the bounds of the training
port 0 training 1 from 861.019 us: status_led rose at 981.019 us, latest 886.222 us after the restart it leads to with 0 data frames sent into it: outside the bounds of the training
port 1 training 1 from 999.994 us: 0 /A/ slots sent 0.107 to 0.292 us before status_led rose at 1130.207 us, where exactly one must be
port 1 training 1 from 1159.370 us: 0 /A/ slots sent 0.107 to 0.292 us before status_led rose at 1274.347 us, where exactly one must be
```

These are the cut eye of `training_skew`, its port 0 aligned at 70 us and at
5 us after the start, port 0 of `training_lane_slip` aligned 120 us after its
slip, and the live ports aligned after the longest training that follows a
slip and a release. The older spoil `live_rise` (port 0 of
`training_live_frames` aligned one /A/ earlier) no longer fails on these
runs, with the checker of 45c11db and with that of e011aff alike, so it is
not caused by the new bounds.
