# A data-path reset placed in a live port's retrain

`training_live_retrain_reset` is meant to reset the data path while port 1
retrains after a slip of lane 1. It fails the training check because its
reset write begins before port 1 has lost its alignment. We ran it again on
8859a91, which has the RTL of 1e738ce, through `tb/top/run_case.sh`:

```
reset 01 at 1169.200 us, status_led 1011 when its write began, ports 0110 training: a port that must train was aligned
training check: 24 passed, 1 failed
training_live_retrain_reset: simulated 1933.332 us, wall 190 s, testbench pass, checker pass, training FAIL
```

Port 1 slipped at 1157.110 us, 60 slots into frame 101, the write began at
1157.300 us and port 1's `status_led` fell at 1157.370 us, 0.26 us after the
slip. The release run had the same order at 1151.930, 1152.100 and
1152.170 us. The card is within its interface here. A lane costs the port its
alignment when it shows a code or disparity error or an /A/ that the other
lanes do not show (*Scan-offload card interface*, "Lane coding"), and
data one bit off can be legal code (*Design specification*, "Judging a
setting"), so nothing bounds the fall to 0.19 us after a slip. The case's
fixed wait of 4 us after `wait_frames 100` is what is wrong. The case stays
as it is and remains a listed miss.

`training_live_retrain_reset_down` (13b71a5) places the write from the
specification instead. Port 1 pauses for 120 us before frame 100, so
`wait_frames 101` ends with port 1's frame 100 and the slip follows 1.2 us
later. The generator finds the first symbol of frame 102 that lane 1 shows
as no code word one bit late (slot 14), bounds the fall from it and the
earliest rise from the link monitor, the port reset and port 1's earliest
training, and writes the reset 4.7 us after `wait_frames`, between 1.64 and
7.76 us (doc/testbench.rst, "Reset in a retrain"). The earliest training is
the checker's own count of 17.15 us, because the specification gives latest
ends only.

```
reset 01 at 1292.600 us, status_led 1101 when its write began, ports 0010 training
training check: 25 passed, 0 failed
training_live_retrain_reset_down: simulated 2223.032 us, wall 254 s, testbench pass, checker pass, training pass
```

| Figure | `training_live_retrain_reset` | `training_live_retrain_reset_down` |
|---|---|---|
| Port 1's frame 100 ended | not placed | 1275.922 us, 120 us after the other ports' |
| Slip | 1157.110 us | 1277.122 us |
| Port 1's `status_led` fell | 1157.370 us | 1277.310 us |
| Reset write began | 1157.300 us, port 1 aligned | 1280.700 us, port 1 down |
| Port 1's retrain released | 1158.794 us | 1278.734 us |
| Reset took hold (sender logs) | 1168.571 us | 1291.972 us, 13.2 us into port 1's training |
| Port 1 aligned again | 1204.950 us | 1326.290 us |
| Capture check | 2461 passed | 3551 passed |
| Training check | 24 passed, 1 failed | 25 passed, 0 failed |

The reset therefore met port 1 in the search of its retrain, which the
earlier case never did. Port 2 has no disturbance in the new case and
trained after the reset with 5 data frames sent into it. `make top-smoke`,
`make top-smoke-faults` and `make model-py-test` (450 passed) pass on the
same tree. `make top-cases TOP_CASES_JOBS=3` on 74a6de8 gives the same five
failures as the release run, now of 51 cases, and the new case passes there
with the same times:

```
top-cases: 51 cases, failed: training_live_disturbed training_live_frames training_live_port_reset training_live_retrain_reset training_skew
```

`make coverage` and `make top-tb-selftest` were not run with the new case.

## Regenerated for the 20-cycle hunt

The hunt's relock hold (runs/training/port3_lane0.md) raised the training
model's earliest end of a hunt from cycle 5 to cycle 20, and with it port 1's
earliest training in this case from 17.15 to 17.27 µs. The committed case
had been generated before that change, so `make model-py-test` failed in CI
on cf80c4b (`regenerate training_live_retrain_reset_down: ['spi.txt']`,
449 passed, 1 failed) although `make top-cases` on a2ab5f3 had passed the
old file. The case was generated again (fc5c0f8). The window now runs from
1.64 to 7.88 µs after `wait_frames`, the earliest rise is 19.78 µs, and the
write moves from 4.7 to 4.8 µs. The case alone, run with
`tools/run_cases.sh` and the Verilator model of a2ab5f3 on fc5c0f8, whose
RTL, testbench and model are those of a2ab5f3, passes:

```
reset 01 at 1292.700 us, status_led 1101 when its write began, ports 0010 training
port 1 training 3 from 1292.072 us: status_led rose at 1326.850 us, earliest 1323.974 us, latest 1334.205 us after the release with 1 data frames sent into it
training check: 25 passed, 0 failed
training_live_retrain_reset_down: simulated 2228.332 us, wall 244 s, testbench pass, checker pass, training pass
```

The other 50 cases and coverage were not run again with the regenerated
file.
