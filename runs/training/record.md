# Lane delay training: first runs

The training of the storage lanes' DELAYF settings (specification, Lane
training) was written as `rx_train`, four to a port inside `rx_align`, and
checked with `make io-training` before the card runs.

## Timing of rx_align out of context

The first version compared and added its next settings in the same cycle
that used them. `make io-ooc-rx_align` on the first version missed the unit
target, with the path from the side flag through the step adder, the end
tests and the state decode into a register enable:

```
ERROR: Max frequency for clock 'clk': 137.34 MHz (FAIL at 165.02 MHz)
Info: 2.36 ns logic, 4.92 ns routing
```

The search sums are now registered a cycle ahead, behind a one-cycle settle
state. The next run then failed on a path from the decode table's block RAM
output into the enable of the new `disparity_known` register in `rx_lane`
(158.63 MHz, 4.26 ns of it the RAM's clock to output). That register now takes
the table output only on its data input.

| Version | rx_align | Worst path |
|---|---|---|
| release 2.0 (e00046b) | 181.0 MHz | lane decode |
| first training RTL | 137.34 MHz | `rx_train` search sums into a register enable |
| sums registered | 158.63 MHz | decode table RAM into `disparity_known` enable |
| bb479bf | 165.95 MHz | deskew read pointer |

`make rx-ooc` (rx_port, which the training does not touch) on the same
sources: clk_rx 176.52 MHz against 164.99 MHz, clk_core 144.26 MHz against
120.00 MHz.

## Area

`make synth pack`, against the release 2.0 figures of the README:

| Run | LUT4 | CCU2C | FF | Logic cells |
|---|---|---|---|---|
| release 2.0 (e2a138f) | 48,293 | 5,514 | 42,816 | 69,710 (83.3%) |
| first training RTL (d4271d9) | 51,877 | 6,208 | 45,212 | 75,462 (90.2%) |
| one adder, bb479bf | 51,549 | 5,970 | 45,596 | 74,402 (89.0%) |
| start settings rotated, 9a8edb2 | 51,701 | 5,968 | 45,596 | 74,546 (89.1%) |

`make rx-area` on 9a8edb2 fails its budget of 2,800 logic cells for one
port's receive side: `rx_align` now takes 1,647 logic cells and 769
flip-flops (556 and 301 on 9cb8c29), `rx_port` 2,044, 3,691 in all. Both
units still meet 165 MHz placed alone there (rx_align 166.92 MHz, rx_port
clk_rx 175.78 MHz and clk_core 150.15 MHz). The budget stays, and the miss is
listed.

```
rx_area_check: TRELLIS_COMB  3691  TRELLIS_FF  1942  TRELLIS_RAMW    53  DP16KD     5  total
rx_area_check: 3691 logic cells, over the budget of 2800
```

One `rx_train` synthesizes to 190 LUT4, 27 CCU2C and 116 flip-flops
(Yosys `synth_ecp5 -nowidelut` of the module alone), so the sixteen lanes
account for most of the growth. The results registers, their crossings and
the register port's read of them take the rest. The card was not placed and
routed with the training, so what the fill does to the floorplan bands is
not known.

## Training bench

`make io-training` on 9a8edb2, Icarus, lanes at -0.8 to 0.8 ns from the
clock edge unless noted:

| Run | Port 0 trained | Port 1 trained | Both aligned |
|---|---|---|---|
| base, 25 ps | 18.24 us | 18.50 us | 45.10 us |
| half_step, 12.5 ps | 14.50 us | 15.74 us | 45.09 us |
| double_step, 50 ps | 14.56 us | 14.58 us | 45.10 us |
| jitter, 14 ps rms | 19.84 us | 20.70 us | 45.10 us |
| narrow_eyes, eyes of 0.8 ns | 15.86 us | 22.62 us | 45.10 us |
| clock_stop, 0.5 us at 16 us | 18.74 us | 20.00 us | 45.09 us |
| slip, lane 2 one bit at 12 us | 26.88 us | 27.04 us | 45.10 us |

Times are from the release of the port reset. Every lane ended within a step
of the middle of its eye (the tolerance grows with the jitter and the eye's
spread in the noisy runs). Alignment waits for the /A/ that the bench's
full-rate traffic sends every 16 frames. `make io-training-fault`, a copy of
`rx_train` that trains to the upper edge, fails as it must.

`make io-training-text` fails and is a known miss: in frames of the text
`1,2,3,4,5,6,` seven lanes of eight end 2 to 26 steps off the middle of their
eye, because the text read one bit off is still legal 8b/10b (review row
T6).

## Top-level cases

`make top-cases` on 9a8edb2: 27 of the 32 cases pass against the reference
model, and `clock_stop`, `reset_each_domain`, `retrain_backpressure`,
`second_port_down` and `smoke_faults` fail. Every retrain in them ended within
its limit, 0.52 to 27.46 us from the end of the disturbance and 12.86 to
27.46 us for the ones that trained, against 0.50 to 0.99 us in release 2.0.
What fails is the count of lost records and the records around them:

```
clock_stop:  FAIL 1211.300 us: register 0x0115 read 0x0000000c, expected 0x00000001
             port 1: unexpected entry (port 1 loss 36 to 46)
smoke_faults: FAIL 1370.400 us: register 0x0135 read 0x0000000d, expected 0x00000001
second_port_down: port 2: loss notice 445 to 445 missing
```

The cases were generated for a port that aligns inside the sender's 64 idle
slots after a clock stop or a port reset, so their expectations lose no frame
after the preamble. With training, the frames sent after the disturbance
until the port aligns again (12.9 to 27.5 us later) are lost and named in loss
notices, as the specification now says. The fix belongs in the reference
model, which must treat the frames sent before the port's `status_led` rises
as lost, and in the counter values that the cases read, and it is not made
here. `smoke_faults` is also the CI case of `make top-smoke-faults`, so CI
fails until then. `smoke` passes, and its lane dump check passes once the
deskew of the dump stops at an /A/ cut by the end of the capture (commit
b1da9bf).

## Control reset and restarts (review rows T8 and T9)

A control reset alone reset every port. The link monitor's clock timer came
out of reset at its 1 us limit, so in its first cycle in the down state it saw
a stopped clock and held the port reset, and all four ports retrained and lost
their records in flight in `reset_each_domain`. The timer now starts at zero.
A running port shows its toggles and its alignment within a few control
cycles and is taken as up, while a stopped clock is still seen after 1 us and
an unaligned port is still reset 100 us after the release.

A lane that started over began at the start setting after the one it used
last. After the slip in `training_lane_slip` lane 1 of port 3 went on to 112,
where the top of the range cuts the eye. It now takes the start settings again
from 64 and moves on to the next one only when the failing confirming or
centre judgment was made at the start setting itself. Without a restart the
search is as before, so the slowest training stays at 39.7 us, and a port is
aligned at most 91.1 us after a slip.

```
port 3 lane 1 word 0x8000382f read at 1149.500 us: skew -182 ps, delay 47 width 56,
  eye middle 47.28 length 56.00 steps from start setting 64 after a restart
reset_each_domain: simulated 2865.010 us, wall 133 s, testbench pass, checker pass
```

| Check | 22d5660 / 22e747c | 2aed119 |
|---|---|---|
| `reset_each_domain` | fail, 13 mismatches | pass, 4937 checks |
| `training_lane_slip`, port 3 lane 1 | 113, width 28, `high_end` | 47, width 56 |
| `make io-training`, slip run, ports trained | 26.88 / 27.04 us | 27.16 / 24.98 us |
| `make io-ooc-rx_align` | 165.95 MHz (bb479bf) | 170.56 MHz against 165.02 |
| `make rx-ooc`, clk_rx | 176.52 MHz | 176.52 MHz |

`make top-cases` with the thirteen cases of the training and retrain set on
2aed119 passes every case except `training_resets`, whose checker fails on
port 2: "no part message cut by a transmit reset and followed by a whole one".
Port 2 of that case carries no frames, so it never receives a credit message
that a transmit reset could cut, and the credit cut check cannot be met there.
The same case fails the same way on the RTL of 22e747c, so it is a miss of the
case and its check, not of the fix, and it stays listed. The training check
still accepts the eye of any start setting after a restart, so it would pass
the old restart rule too. The lane above was read from its log.

## Not run

Place and route of the card, `make crossings` for the new held word, the
Verilator loopback and the gate-level runs were not run with the training.

# Comma gate on the per-lane training

Frames whose data stays legal 8b/10b one bit off (the text `1,2,3,4,5,6,`)
let a setting past an eye edge pass its judgment, so `make io-training-text`
left lanes 2 to 26 steps off the middle of their eye (review row T6). We
kept the per-lane search of release 2.1 and changed only its judgment. A
window now passes once it has held its 16 or 24 symbols and a K28.5 at the
held boundary, goes on until a K28.5 comes, and ends as failed on its first
failing symbol. `rx_align` also toggles `training_restart` at every release
of the port reset and whenever a lane starts over, and the link monitor counts
its 100 us again from each change.

The io training bench used to send frames without credit, which a sender may
not do. With the gate every judgment would then wait for the idle after a
135-slot frame, so every training run now uses the credit-keeping sender
(`+credit_frames=5`), and the bench holds a training to the specification's
59.8 us from the release instead of 45.2 us. Nothing else of its pass
criteria changed.

## io-training-text

| Run | rc (4186e0c), sender without credit | f2a5a1e, credit kept |
|---|---|---|
| `text` (`+pattern=1`) | fail, 7 lanes off by 2 to 26 steps, widths up to 128 | pass, every lane within one step, ports trained 27.50 / 27.74 us |
| `text_runs` (`+pattern=3`) | fail, lanes 0 and 3 off by 4 and 3 steps | pass, every lane within one step, 27.50 / 27.74 us |

```
lane 1: lag 1.650 ns, trained 63, width 128, ends 11; eye 15 to 94, middle 54, loads 0   (rc)
lane 1: lag 1.650 ns, trained 54, width 80, ends 00; eye 15 to 94, middle 54, loads 0    (f2a5a1e)
```

## io-training on f2a5a1e

| Run | Result | Ports trained after the release |
|---|---|---|
| base | pass | 27.50 / 27.74 us |
| half_step | pass | 23.76 / 26.20 us |
| double_step | fail, lane 7 started over once (limit 0) | 23.02 / 24.84 us |
| jitter | pass | 29.46 / 29.20 us |
| narrow_eyes | pass | 23.16 / 23.40 us |
| clock_stop | fail, lanes 0, 3 and 7 off their middles | 33.28 / 28.24 us |
| slip | pass | 27.50 / 27.74 us |

`io-training-fault` still catches the wrong centre.

In `double_step` lane 7 (port 1, IDDRX1F) locks at 64, which lies exactly on
an edge at 50 ps. Its confirmation at 64 fails on the first judged symbol, a
comma reported off the boundary, and the lane starts over at the next start
setting and trains to 43 (middle 44). The 6 skipped symbols last at least
120 ns, while the pipeline of ports 2 and 3 takes up to 111 ns and a comma
off the boundary is reported a symbol later, so that symbol holds bits
sampled during the move. A copy with 8 skipped symbols passes the run (both
ports trained by 23.54 us), but the skip was kept as in release 2.1 and the
run stays a listed miss. In `clock_stop` (0.5 us at 16 us, no link monitor in
the bench) lanes 3 and 7 end with widths of 27 and 48 inside eyes of 75 and
79 steps and never start over, so a judgment failed by the stop was taken as
an edge after its confirmation passed. Its cause was not traced further.

## Area and timing

`make rx-area` on f2a5a1e:

```
rx_area_check: TRELLIS_COMB  1704  TRELLIS_FF   779  TRELLIS_RAMW    12  DP16KD     2  build/rx_area/ooc/rx_align.nextpnr.log
rx_area_check: TRELLIS_COMB  1849  TRELLIS_FF  1173  TRELLIS_RAMW    10  DP16KD     7  build/rx_area/ooc/rx_port.nextpnr.log
rx_area_check: 3553 logic cells, over the budget of 2800
```

| Unit | rc (4186e0c) | f2a5a1e |
|---|---|---|
| `rx_align` logic cells | 1,673 | 1,704 |
| `rx_align` flip-flops | 773 | 779 |
| `rx_align` placed alone, clk | 170.01 MHz | 164.66 MHz, fails 165.02 |

The gate costs 31 cells a port. `rx_align` now misses its unit target by
0.4%, on the path from the decode table's block RAM output into `sym_error`
of lane 3, which the gate does not touch. It is listed as a miss, and a
second seed was not tried.

## Top-level cases on f2a5a1e

`tools/run_cases.sh` with the seven cases below, from the same Verilator
build, reports `run_cases: 7 cases, failed: none`. Every case passes its
testbench, its checker and, where it has a board channel, its training
check. `make top-channel-check` passes (16 lanes as predicted, and the
centered DELAYG fails lanes 0.1, 1.2, 2.2 and 3.1), and so do `make
io-loopback` (slowest realignment 23.24 us) and `make reg-smoke`.

| Case | Retrains, from the loss to alignment |
|---|---|
| `training_skew` | none, 16 of 16 training checks |
| `training_clock_stop` | port 0 15.75, port 1 9.77, port 2 15.14, port 3 7.90 us |
| `training_lane_slip` | port 0 14.95, port 1 15.17, port 2 10.22, port 3 15.00 us |
| `training_live_frames` | port 0 29.76, port 1 29.42 us |
| `clock_stop` | port 1 11.70, port 3 11.77 us |
| `retrain_backpressure` | port 2 14.91, 0.62 and 14.91 us |
| `smoke_faults` | port 0 14.58 us |

Ports 2 and 3 of `training_clock_stop` and `training_lane_slip` each had one
retrain cut by a second planned disturbance, which the checker does not time.
The slowest, 29.76 us with live frames, is well inside the 63.9 us that the
specification allows after a loss.

## Not run

The whole `make top-cases` set, place and route of the card, `make
crossings` for the new `training_restart` crossing and a case in which the
link monitor's time-out meets a restarted training. `make reg-smoke` ties
`training_restart` low, so the monitor's restart is exercised only through
the top-level cases above.

# Skip and repeated judgment after the comma gate

`make io-training` on f2a5a1e failed `double_step` and `clock_stop`. Both
came from the judgments, so both are fixed in `rx_train` alone.

In `double_step` lane 7 (port 1, IDDRX1F) passes its start setting 64, which
lies on an edge at 50 ps, fails the coarse judgment at 56 and fails the
confirming judgment back at 64, so it starts over once against a limit of 0.
The skipped symbols were too few for ports 2 and 3. A judged symbol there can
hold bits that entered the pins up to 129 ns before it is decoded, and a
comma off the boundary is reported 20 ns after that, while 6 skipped symbols
last only 120 ns. The skip is now 8 symbols (at least 160 ns), which covers
149 ns.

```
 3248000 lane 7 judged setting 56: fail
 3528000 lane 7 judged setting 64: fail
 3544000 lane 7 loads its delay (1)
```

In `clock_stop` the 0.5 us stop (from 18.36 to 18.86 us in the trace) falls
inside a judgment on lanes 0, 3 and 7 (a fine one on lane 0 and coarse ones
on lanes 3 and 7). Each of these judgments fails just
after the clock returns, although its setting lies inside the eye, and the
confirming judgment then passes because the lanes came back on their own
bits. The search took a passing confirmation as proof that the failing
setting was an edge, so lane 0 closed its low side at 37, lane 3 its high
side at 79 and lane 7 its high side at 95. The search had this weakness
before the comma gate too. The gate's windows wait for an /I/ and so move
every judgment in time, which would explain why the stop now meets a window
on these lanes, but the older RTL was not traced. The trace (`+trace`) for
lane 3:

```
17904000 lane 3 judged setting 72: pass
18860000 forwarded clock back after 500 ns
18908000 lane 3 judged setting 80: fail
19788000 lane 3 judged setting 64: pass
20564000 lane 3 judged setting 73: pass
...
24404000 lane 3 judged setting 79: pass
25244000 lane 3 judged setting 66: pass
```

A failure whose confirmation passes is now judged once more (fine) at the
same setting, and only a second failure counts as an edge. If the repeated
judgment passes, the search goes on from that setting. A lane that came back
off its bits still fails its confirmation and starts over as before. The
same trace after the fix shows lane 3 failing 72 during the stop, passing the
confirmation at 64 and passing 72 again, and then finding its eye up to 127.
The repeated judgments and the longer skip lengthen the training without
frames from 33.2 to 38.6 us (specification, Time to train), and the io bench
bound follows at 65.16 us. `scanmodel.training.Search` follows the same
search, so its earliest ends move. Its unit test of the slip in
`training_lane_slip` now expects the fine judgment at 20, not the
confirmation at 28, as the last one that the slip can meet.

Each change alone, built from copies of `rx_train`:

| Run | f2a5a1e | skip of 8 only | repeated judgment only | both |
|---|---|---|---|---|
| double_step | fail, lane 7 starts over once | pass | fail, lane 7 starts over once | pass |
| clock_stop | fail, lanes 0, 3 and 7 off | fail, lanes 0, 3 and 7 off | pass | pass |

## io-training on 8cbc23a

| Run | f2a5a1e | 8cbc23a, ports trained after the release |
|---|---|---|
| base | pass | pass, 30.08 / 30.34 us |
| half_step | pass | pass, 25.12 / 27.22 us |
| double_step | fail, lane 7 started over once | pass, 24.96 / 24.88 us |
| jitter | pass | pass, 31.54 / 31.88 us |
| narrow_eyes | pass | pass, 25.02 / 24.88 us |
| clock_stop | fail, lanes 0, 3 and 7 off their middles | pass, 36.14 / 34.72 us |
| slip | pass | pass, 30.08 / 30.34 us |

```
lane 3: lag 2.700 ns, trained 66, width 27, ends 00; eye 53 to 127, middle 90, loads 0   (f2a5a1e)
lane 3: lag 2.700 ns, trained 90, width 75, ends 10; eye 53 to 127, middle 90, loads 0   (8cbc23a)
```

`make io-training-text` passes both runs, `make io-training-fault` still
catches the wrong centre, `make lint` passes and `make model-py-test` passes
its 442 tests.

## Top-level cases on 8cbc23a

`make top-cases` with `training_clock_stop`, `training_lane_slip` and
`smoke_faults` reports `run_cases: 3 cases, failed: none`, and both training
cases pass 20 of 20 training checks.

| Case | Retrains, from the loss to alignment |
|---|---|
| `training_clock_stop` | port 0 18.63, port 1 12.33, port 2 18.02, port 3 10.46 us |
| `training_lane_slip` | port 0 17.51, port 1 17.73, port 2 11.82, port 3 18.20 us |
| `smoke_faults` | port 0 15.86, port 3 13.37 us |

As before, ports 2 and 3 of the two training cases each had one retrain cut
by a second planned disturbance, which the checker does not time.

## Not run

`make rx-area` and the out-of-context timing of `rx_align` were not run, so
the cost of the three new registers a lane and the 164.66 MHz of f2a5a1e are
unchecked. The rest of `make top-cases`, place and route of the card and the
gate-level runs were not run either.
