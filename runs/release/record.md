# Release runs

## Release 2.3 on 310361f

Commit 310361f adds to release 2.2 the two mends of runs/regressions/record.md
(the parser's conversion held on a full event queue, with margin checks on
both of its queues, and a discard for a data slot where a frame's /T/ is
due), the framer's registered CRC compare (place and route record, "Release
2.3"), the cases `parser_queue_skip`, `frame_extra_slot` and
`engine_two_levels`, and changes to documents. `make -k -j10 full` ran on a
clean clone of 310361f with an empty build folder from 00:49 to 01:57 UTC on
2026-12-24, and `make pack` after it on the same clone. The failed targets
of the run are the listed misses below.

| Target | Result |
|---|---|
| `make pack` | 73,383 of 83,640 logic cells (87.7%), 47,068 flip-flops, 188 of 208 DP16KD, within the budget of 76,671 |
| `make rx-area`, `rx-area-fault` | `3472 logic cells, over the budget of 2800` (rx_align 1,742, rx_port 1,730), rx_align 170.47 MHz against 165.02, a listed miss; exceeded budget caught |
| `make rate`, `rate-selftest` | `rate: 12 cases, failed: none`, every case at 188.2 MB/s a port, `rate_half_acceptance` 394.2 MB/s of entries; every spoiled input failed |
| `make engine-profile`, `engine-profile-bad` | pairs 88.50, letters 83.84, nested 90.18, leaf 90.72, size 86.90 to 92.70, chain 85.00 cycles (271.1 MB/s), all met; slow record and cut profile caught |
| `make parser-rate-table`, `parser-rate-table-bad` | 9 rows, 0 misses under 188.2 MB/s; bad rows caught |
| `make engine-pair-ooc` | 113.06 MHz against 120 MHz on seed 1, a listed miss; `make -j3 engine-pair-ooc-seeds` on the same engine netlist in a working build gives 119.05, 123.21 and 120.37 MHz on seeds 2, 3 and 4 |
| `make value-ooc` | 119.60 MHz against 120 MHz, a listed miss |
| `make io-training`, `io-training-fault`, `io-training-text` | all runs pass, wrong centre caught, every lane within one step of its eye's middle on frames of text |
| `make top-cases` | `53 cases, failed: training_live_retrain_reset`, a listed miss; `parser_queue_skip` and `frame_extra_slot` pass |
| `make top-tb-selftest` | fails at the `live_rise` spoil, a listed miss; every spoil and planted copy before it was caught, and the steps after it did not run |
| `make top-channel-check` | 16 lanes as predicted, 0 failed |
| `make coverage`, `coverage-selftest` | `coverage: PASS, 93.8% of 4207 lines under rtl, goal 90%` over 53 cases; garbled line, missing data, a goal of 100% and a case without data each failed |
| `make model` | link, core and two-port core models pass, counterexamples reproduced |
| `make top-icarus` | smoke case 751 passed, 0 failed |
| `make top-gate`, `top-gate-fault` | smoke 747 passed, 0 failed on the flat netlist (Verilator build 858 s), inverted LUT caught |
| `make engine-tb-full` | 146 case runs pass, 0 failed; `engine-tb-slots` checked |
| `make engine-tb-coverage` | `rtl/engine: 2105 of 2113 lines, 99.6 %` |
| `make ring-queue-proof`, `ring-queue-proof-bad` | both tasks pass, both planted flags fail |
| `make prims-dp16kd-card` | 188 DP16KD in 9 configurations, 0 not covered |
| `make io-pin-pnr` | every clock met, capture at 477.78 and 454.13 MHz |
| `make -j4 pnr-seeds` (in `full`) | `timing: 2 passed, 2 failed`: seeds 4 and 3 meet every clock (clk_core 91.41 and 94.76 MHz), seed 2 misses clk_rx[2] at 123.41 MHz, seed 1 stopped at the flow's limit of 3,600 s; no hold violation printed |
| `make crossings`, `crossings-fault` | `119 instances in 30 rows checked, 0 failures`, worst hold 0.351 ns in the fabric and 0.457 ns on I/O paths, planted faults caught |
| `make capture-delays` | 1.083 ns (port 2) and 1.009 ns (port 3) into the capture RAM on seed 4 |
| `make bitstream` | seed 4 packs into 1,838,452 bytes |

`.ci/run` on a clean clone of 90f5b5e, with CI=true and an empty HOME, gave
`ci: 6 passed, 0 failed` in 576 s (unit tests 219 s, synthesis 239 s, pack
13 s, planted faults 92 s) with 460 pytest cases.

Retrains took 9.5 to 33.1 µs in the top-level cases and 0.62 µs once in
`retrain_backpressure`, against 100 µs.

Before and after, against release 2.2:

| Figure | Release 2.2 (a2ab5f3) | Release 2.3 (310361f) |
|---|---|---|
| Logic cells (`make pack`) | 73,245 (87.6%) | 73,383 (87.7%) |
| DP16KD | 188 | 188 |
| Receive port cells (`make rx-area`) | 3,460 | 3,472 |
| Rate runs at 188.2 MB/s a port | 12 of 12 | 12 of 12 |
| Chain records, cycles | 85.0 | 85.0 |
| Engine pair alone, seeds 1 to 4 | 120.64, 115.09, 122.47, 115.79 MHz | 113.06, 119.05, 123.21, 120.37 MHz |
| Value unit alone, seed 1 | 119.60 MHz | 119.60 MHz |
| Top-level cases passing | 50 of 51 | 52 of 53 |
| Line coverage | 93.6% of 4,194 | 93.8% of 4,207 |
| Retrain times in the top-level cases | 9.5 to 33.1 µs | 9.5 to 33.1 µs |
| clk_core, seeds 4, 1, 2, 3 | 99.39, 98.01, 95.18, 87.41 MHz | 91.41 MHz, stopped, 94.76, 94.76 MHz |
| clk_tx, seeds 4, 1, 2, 3 | 149.93, 150.88, 144.55, 122.43 MHz | 150.58 MHz, stopped, 135.32, 137.29 MHz |
| Seeds meeting every clock | 4 and 2 | 4 and 3 |

## Release 2.2 on a2ab5f3

Commit a2ab5f3 adds to 1e738ce the area work of this release (the value
units, runs/value_area/record.md; the parser's entry decision, which now
compares the depth with the deepest path length of the record's bank,
runs/parser_entry/record.md; the receive port, runs/rx_area/record.md; the
ring and output side, runs/area_ring_output/record.md), the hunt's relock
hold that fixes lane 0 of port 3 (runs/training/port3_lane0.md), case
`training_live_retrain_reset_down` (runs/training/retrain_reset_down.md)
and the displacement tables and loss notice stores in LUT RAM, which leave
20 block RAM sites free (place and route record, "The trimmed netlist with
204 DP16KD"). Every area change keeps its unit's ports cycle for cycle.
`make -k -j10 full` ran on a clean clone of a2ab5f3 with an empty build
folder from 07:46 to 08:46 UTC on 2026-12-23. `make pack` was run after it
on the same clone, and `make crossings crossings-fault` again at bb0b6f7,
which adds the missing crossing row to the specification. The failed
targets of the run are the listed misses below.

| Target | Result |
|---|---|
| `make pack` | 73,245 of 83,640 logic cells (87.6%), 47,064 flip-flops, 188 of 208 DP16KD, within the budget of 76,671 |
| `make rx-area` | `3460 logic cells, over the budget of 2800` (rx_align 1,742, rx_port 1,718); rx_align 170.47 MHz against 165.02, a listed miss |
| `make rate`, `rate-selftest` | `rate: 12 cases, failed: none`, every case at 188.2 MB/s a port; every spoiled input failed |
| `make engine-profile`, `engine-profile-bad` | pairs 88.50, letters 83.84 to 84.00, nested 90.18 to 90.56, leaf 90.72 to 90.99, size 86.90 to 92.92, chain 85.00 cycles (271.1 MB/s), all met; slow record and cut profile caught |
| `make parser-rate-table`, `parser-rate-table-bad` | 9 rows, 0 misses under 188.2 MB/s; bad rows caught |
| `make engine-pair-ooc` | 120.64 MHz against 120 MHz on seed 1, met; `make -j3 engine-pair-ooc-seeds`, run after the release run on the same clone, gives 115.09, 122.47 and 115.79 MHz on seeds 2, 3 and 4, two listed misses |
| `make value-ooc` | 119.60 MHz against 120 MHz, a listed miss |
| `make io-training`, `io-training-fault`, `io-training-text` | all runs pass, wrong centre caught, every lane within one step of its eye's middle on frames of text |
| `make top-cases` | `51 cases, failed: training_live_retrain_reset`, a listed miss; `training_live_retrain_reset_down` passes |
| `make top-tb-selftest` | fails at the `live_rise` spoil, a listed miss; every spoil and planted copy before it was caught, and the steps after it did not run |
| `make top-channel-check` | 16 lanes as predicted, 0 failed |
| `make coverage`, `coverage-selftest` | `coverage: PASS, 93.6% of 4194 lines under rtl, goal 90%` over 51 cases; garbled line, missing data, a goal of 100% and a case without data each failed |
| `make model` | link, core and two-port core models pass, counterexamples reproduced |
| `make top-icarus` | smoke case 751 passed, 0 failed |
| `make top-gate`, `top-gate-fault` | smoke 747 passed, 0 failed on the flat netlist (Verilator build 919 s), inverted LUT caught |
| `make engine-tb-full` | 139 case runs pass, 0 failed; `engine-tb-slots` 39.00 cycles a record |
| `make engine-tb-coverage` | `rtl/engine: 2097 of 2105 lines, 99.6 %` |
| `make ring-queue-proof`, `ring-queue-proof-bad` | both tasks pass, both planted flags fail |
| `make prims-dp16kd-card` | 188 DP16KD in 9 configurations, 0 not covered |
| `make io-pin-pnr` | every clock met, capture at 477.78 and 454.13 MHz |
| `make -j4 pnr-seeds` (in `full`) | `timing: 2 passed, 2 failed`: seeds 4 and 2 meet every clock (clk_core 99.39 and 95.18 MHz), seed 1 misses clk_rx[3] at 119.25 MHz and seed 3 clk_core at 87.41 and clk_tx at 122.43 MHz; no hold violation printed |
| `make crossings`, `crossings-fault` | on a2ab5f3 `115 instances in 30 rows checked, 4 failures`, the link monitor's `restart_sync` missing from the table; on bb0b6f7 `119 instances in 30 rows checked, 0 failures`, worst hold 0.316 ns in the fabric and 0.466 ns on I/O paths, planted faults caught |
| `make capture-delays` | 1.009 ns (port 2) and 1.016 ns (port 3) into the capture RAM on seed 4 |
| `make bitstream` | seed 4 packs into 1,832,493 bytes |
| `make rx-area-fault` | exceeded budget caught |

`.ci/run` on a clean clone of cf80c4b, with CI=true and an empty HOME,
failed `make model-py-test` (`ci: 5 passed, 1 failed` in 478 s), because
`training_live_retrain_reset_down` had been generated before the training
model's 20-cycle hunt. fc5c0f8 generates it again, and the case passes alone
on the Verilator model of a2ab5f3 (runs/training/retrain_reset_down.md). On
a clean clone of 3eef796 `.ci/run` gave `ci: 6 passed, 0 failed` in 594 s
(unit tests 235 s, synthesis 247 s, pack 10 s, planted faults 87 s) with 450
pytest cases.

Retrains took 9.5 to 33.1 µs in the top-level cases, the longest in
`training_live_frames` and `training_live_counters`, and 0.62 µs once in
`retrain_backpressure`, against 100 µs.

Before and after, against release 2.1 on 125d520 and the first release 2.2
run on 1e738ce:

| Figure | Release 2.1 | 1e738ce | Release 2.2 (a2ab5f3) |
|---|---|---|---|
| Logic cells (`make pack`) | 76,671 (91.7%) | 77,965 (93.2%) | 73,245 (87.6%) |
| DP16KD | 188 | 204 | 188 |
| Receive port cells (`make rx-area`) | 3,717 | 3,588 | 3,460 |
| Rate runs at 188.2 MB/s a port | 10 of 12 | 12 of 12 | 12 of 12 |
| `rate_nested_objects`, MB/s a port | 151.9 to 154.4 | 188.2 | 188.2 |
| `rate_nested_above_leaf`, MB/s a port | 154.1 to 155.0 | 188.2 | 188.2 |
| Chain records, cycles | 150.0 | 85.0 | 85.0 |
| Engine pair alone, seed 1 | 115.74 MHz | 120.13 MHz | 120.64 MHz |
| Value unit alone, seed 1 | 111.83 MHz | 111.83 MHz | 119.60 MHz |
| Top-level cases passing | 45 of 45 | 45 of 50 | 50 of 51 |
| Retrain times in the top-level cases | 11.4 to 21.3 µs | 10.5 to 31.8 µs | 9.5 to 33.1 µs |
| clk_core, seeds 4, 1, 2, 3 | 97.21, 90.30, 95.21, 97.01 MHz | 87.07 MHz, stopped, stopped, stopped | 99.39, 98.01, 95.18, 87.41 MHz |
| clk_tx, seeds 4, 1, 2, 3 | 155.91, 161.11, 154.92, 159.80 MHz | 143.74 MHz, stopped, stopped, stopped | 149.93, 150.88, 144.55, 122.43 MHz |
| Seeds meeting every clock | 4 of 4 | 0 of 4 | 2 of 4 |
| Line coverage | 93.4% of 4,126 | 93.6% of 4,178 | 93.6% of 4,194 |

Not run: the band floorplan seeds, because the floorplan's check refuses the
release netlist (place and route record, "The band floorplan on the release
netlist"), and the steps of `make top-tb-selftest` after its `live_rise`
spoil.

## Release 2.2 on 1e738ce

Commit 1e738ce adds to release 2.1 the entry of nested objects before their
key's result (runs/nested/record_2_2.md), the comma gate on every lane
judgment with 8 skipped symbols and a repeated judgment of a failure
(runs/training/record.md), the restart of the link monitor's time-out at every
training restart, the loss-notice and descriptor stores of the receive port in
block RAM, registered ring queue flags and the key store's write cycle
(runs/timing/record.md), five new training cases and a training check bounded
by the specification (runs/training/cases_2_2.md). `make -k -j10 full` ran on
a clean clone of 1e738ce with an empty build folder from 03:12 UTC on
2026-12-23, and `.ci/run` on a second clean clone with CI=true and an empty
HOME.

An earlier start of the same run on b191642 was stopped after 9 minutes. Its
netlist still had the predicate of c421331 with its ANDs on carry chains, and
the same netlist with the release 2.1 training (branch rc, 79,188 logic cells,
94.7%) had just missed clk_core on seed 2 at 83.82 MHz and stalled in
routing on seed 3 (runs/pnr, Release 2.2). 1e738ce takes the predicate back
to release 2.1 and packs into 77,965 logic cells against the 79,188 of that
netlist, which also lacked the comma gate.

| Target | Result |
|---|---|
| `.ci/run` (`make ci`) | `ci: 6 passed, 0 failed` in 761 s (unit tests 308 s, synthesis 309 s, pack 14 s, planted faults 110 s), 445 pytest cases, and in 651 s on bb9f6c4, which adds the ordering of `rx-area-fault` |
| `make pack` | 77,965 of 83,640 logic cells (93.2%), 204 of 208 DP16KD, over the budget of 76,671 |
| `make rx-area` | `3588 logic cells, over the budget of 2800` (rx_align 1,739, rx_port 1,849); rx_align 165.10 MHz against 165.02 |
| `make rate` | `rate: 12 cases, failed: none`; `rate_nested_objects` and `rate_nested_above_leaf` at 188.2 MB/s on all four ports |
| `make rate-selftest` | every spoiled input failed |
| `make engine-profile` | pairs 88.50, letters 83.84 to 84.00, nested 90.18 to 90.56, leaf 90.72 to 90.99, size 88.80 to 92.92, chain 85.00 cycles (271.1 MB/s), all met |
| `make parser-rate-table` | 9 rows, 0 misses under 188.2 MB/s |
| `make engine-pair-ooc` | 120.13 MHz against 120 MHz on seed 1, met |
| `make value-ooc` | 111.83 MHz against 120 MHz, a listed miss |
| `make io-training-text` | both runs pass: every lane within one step of its eye's middle on frames of text that read as legal code one bit off |
| `make top-cases` | `50 cases, failed: training_live_disturbed training_live_frames training_live_port_reset training_live_retrain_reset training_skew` |
| `make top-channel-check` | 16 lanes as predicted, 0 failed |
| `make coverage` | `coverage: PASS, 93.6% of 4178 lines under rtl, goal 90%`, with the five failing cases among its runs |
| `make model` | link and two-port core models pass, counterexamples reproduced |
| `make top-icarus` | smoke case 746 passed, 0 failed |
| `make prims-dp16kd-card` | 204 DP16KD in 10 configurations, 0 not covered |
| `make io-pin-pnr` | every clock met, capture at 489.24 and 479.85 MHz |
| `make -j4 pnr-seeds` (in `full`) | no seed met every clock: seed 4 routed with clk_core at 87.07 MHz, seeds 1, 2 and 3 stalled in router1 and were stopped at the limit of 3,600 s |
| `make crossings`, `make bitstream`, `make capture-delays` | not run, because the committed seed failed its timing |
| `make engine-tb-full` | 136 case runs pass, 0 failed; `engine-tb-slots` 39.00 cycles a record for both images |
| `make engine-tb-coverage` | `rtl/engine: 2064 of 2072 lines, 99.6 %` |
| `make top-gate`, `top-gate-fault` | smoke 746 passed, 0 failed on the flat netlist (Verilator build 1,086 s), inverted LUT caught |
| `make top-tb-selftest` | not run: make gave it up, because its case runs include the failing training cases |
| `make rx-area-fault` | failed in the run, because it read the area logs before `make rx-area` had written them; with a prerequisite on them (mk/rx.mk, after 1e738ce) it reports `exceeded budget caught` on the same clone |

Four of the failing cases fail on one lane, lane 0 of port 3 (skew 414 ps).
Its range holds two cut eyes, from 0 to 51 and from 76 to 127. The check
expects the lane to pass start setting 48 after 64 fails and to end near 25
with `low_end`, but the card trained it from 80 to 101 with `high_end`, so a
judgment at 48 failed without a disturbance. Both eyes are cut and about as
wide, so the lane keeps the same margin, but the card does not follow the
specification's order of start settings there, and the cause was not found.
`training_live_retrain_reset` fails because its reset write begins while
port 1 is still aligned after its slip, so the case does not meet the port in
its retrain on this training.

Before and after, against release 2.1 on 125d520:

| Figure | Release 2.1 | Release 2.2 |
|---|---|---|
| Logic cells (`make pack`) | 76,671 (91.7%) | 77,965 (93.2%) |
| DP16KD | 188 | 204 |
| Receive port cells (`make rx-area`) | 3,717 | 3,588 |
| Rate runs at 188.2 MB/s a port | 10 of 12 | 12 of 12 |
| `rate_nested_objects`, MB/s a port | 151.9 to 154.4 | 188.2 |
| `rate_nested_above_leaf`, MB/s a port | 154.1 to 155.0 | 188.2 |
| Chain records, cycles | 150.0 | 85.0 |
| Engine pair alone, seed 1 | 115.74 MHz | 120.13 MHz |
| `io-training-text` | 7 of 8 lanes off the middle | every lane within one step |
| Retrain times in the top-level cases | 11.4 to 21.3 µs | 10.5 to 31.8 µs (0.62 µs after the slip of `retrain_backpressure`) |
| clk_core, seeds 4, 1, 2, 3 | 97.21, 90.30, 95.21, 97.01 MHz | 87.07 MHz, stopped, stopped, stopped |
| clk_tx, seeds 4, 1, 2, 3 | 155.91, 161.11, 154.92, 159.80 MHz | 143.74 MHz, stopped, stopped, stopped |
| Line coverage | 93.4% of 4,126 | 93.6% of 4,178 |


## Release 2.1 on 125d520

Commit 125d520 adds to f5f0251 the bound on `status_led`, the loss rule for
frames sent into a training after a data-path reset and case
`training_live_reset` (runs/training), the rate measurement without a shared
window (runs/rate) and the CI install fix, with no change to the RTL, the
primitive models, the constraints or the flow scripts. Every release check
ran again on a clean clone of it with an empty build folder, on 2026-12-22.
`make -k -j10 full` ran from 21:22 to 22:32 UTC, 70 minutes, with every
target run, and `make capture-delays` ran after it on the same clone. `make
engine-pair-ooc`, `make value-ooc`, `make rx-area` and `make io-training-text`
ran side by side on a second clean clone of 125d520. `.ci/run` ran on a
clean clone of dd69e27, which adds one line to a run record, with CI=true
and an empty HOME. The failed targets of the full run are the listed misses
(`engine-profile` on the chain record and `rate` on the two nested cases),
and the four side targets fail on their listed misses as well.

| Target | Result |
|---|---|
| `.ci/run` (`make ci`) | `ci: 6 passed, 0 failed` in 848 s on dd69e27 (docs 1 s, lint 15 s, unit tests 347 s, synthesis 363 s, pack 14 s, planted faults 105 s), 431 pytest cases, and in 667 s on 48e4455, which adds the documents of this run; the first run of the fixed .ci/run, on 3810e1d with the .ci/run of 8533cd0, installed pytest by pip for the pyenv python3 on PATH and passed |
| `make top-cases` | `top-cases: 45 cases, failed: none` |
| `make top-tb-selftest` | every spoiled input and planted copy caught, the live port whose `status_led` rises after a data-path reset later than the bound allows included |
| `make top-channel-check` | `channel check: 16 lanes as predicted, 0 failed`, for the 25 ps step and the two step cases |
| `make rate` | `rate: 12 cases, failed: rate_nested_objects rate_nested_above_leaf`; the card takes 151.9 to 154.4 MB/s a port in `rate_nested_objects` and 154.1 to 155.0 MB/s in `rate_nested_above_leaf`, whose ports share 232 slots of traffic after their first credit waits |
| `make rate-selftest` | short lane dump, checker miss, missing capture, throttled ports, late output and a throttled port cut after its first wait each failed |
| `make coverage` | `coverage: PASS, 93.4% of 4126 lines under rtl, goal 90%` over 45 cases |
| `make coverage-selftest` | garbled line, missing data, a goal of 100% and a case without coverage data each failed |
| `make top-icarus` | `751 passed, 0 failed`, testbench pass |
| `make top-gate`, `top-gate-fault` | `751 passed, 0 failed` on the flat netlist (Verilator build 1,149 s), inverted LUT caught |
| `make model` | link, core and two-port core models pass, seven counterexamples reproduced |
| `make engine-tb-full` | 96 runs pass; `engine-tb-slots` 38.00 cycles a record for both images |
| `make engine-tb-coverage` | `rtl/engine: 2043 of 2062 lines, 99.1 %` |
| `make engine-profile`, `engine-profile-bad` | pairs 92.0, letters 84.2, nested and size records 103.8 to 115.0 cycles, met; chain 150.0 cycles, 153.6 MB/s, a listed miss; slow record and cut profile caught |
| `make parser-rate-table`, `parser-rate-table-bad` | 9 rows, 0 misses under 188.2 MB/s; bad rows caught |
| `make prims-dp16kd-card` | `188 DP16KD in 9 configurations, 0 not covered` |
| `make io-pin-pnr` | every clock met, capture at 489.48 and 462.75 MHz |
| `make -j4 pnr-seeds` (in `full`) | `timing: 4 passed, 0 failed`, every clock met on all four seeds, no hold violation printed; clk_core 97.21, 90.30, 95.21 and 97.01 MHz on seeds 4, 1, 2 and 3, clk_tx 155.91, 161.11, 154.92 and 159.80 MHz |
| `make crossings`, `crossings-fault` | `115 instances in 30 rows checked, 0 failures` on seed 4, worst hold 0.316 ns in clk_core and 0.466 ns on I/O paths; the three planted faults caught |
| `make bitstream` | seed 4 packs into 1,867,555 bytes |
| `make capture-delays` | 1.083 ns (port 2) and 1.016 ns (port 3) into the capture RAM on seed 4, divider flops 0.933 and 1.126 ns from their global buffers at X3/Y46 |
| `make engine-pair-ooc` | `115.74 MHz (FAIL at 120.00 MHz)`, a listed miss |
| `make value-ooc` | `111.83 MHz (FAIL at 120.00 MHz)`, a listed miss |
| `make rx-area` | `3717 logic cells, over the budget of 2800`, a listed miss |
| `make io-training-text` | 7 of 8 lanes off the middle of their eye (review row T6), a listed miss |

The netlist hash of the place and route (b9a61f719f6c24a2) is that of the
f5f0251 run, and every clock figure, hold slack and the placement picture
are the same. Placement and routing took longer under the load of the other
targets (678 to 867 s and 1,348 to 1,811 s a seed, against 526 to 703 s and
783 to 1,080 s). Retrains took 11.4 to 21.3 µs in the top-level cases, the
longest in `training_live_frames`, and 0.62 µs once in
`retrain_backpressure`, against 100 µs.

## Release 2.1 on f5f0251

Every release check ran once on a clean clone of f5f0251 with an empty build
folder, on 2026-12-22, on a new machine with an empty /var/cache. `make -k
-j10 full` ran from 14:07 UTC and ended at 16:06 UTC, after 118 minutes,
with every target run. Its failed targets are the listed misses
(`engine-profile` on the chain record and `rate` on the two nested cases)
and the three model targets (below). `make engine-pair-ooc` ran on a second
clone of the same commit, and `make capture-delays` on the first clone after
the place and route. `.ci/run` ran on a third clone of f5f0251 and on a
clone of 2d720b9, which changes only the CI scripts, both with CI=true, an
empty HOME and only /usr/local/bin, /usr/bin and /bin on the PATH.

rumur was not installed on this machine, so the three model targets of the
full run failed at once with `rumur not found`. It was installed from
Debian's packages (`apt-get install rumur`, v2025.02.02) and the three
targets ran again on the same clone while the full run went on.

| Target | Result |
|---|---|
| `.ci/run` (`make ci`) | `ci: 6 passed, 0 failed` in 1,216 s on f5f0251 (stages one target at a time: docs 1 s, lint 24 s, unit tests with both top-level cases 796 s, synthesis 283 s, pack 11 s, planted faults 95 s), and in 559 s on 2d720b9 (targets side by side: 1, 8, 220, 235, 9 and 85 s), both under the load of the release runs |
| `make top-cases` | `top-cases: 42 cases, failed: none`, in 93 minutes |
| `make top-tb-selftest` | every spoiled input and planted copy caught, the early switch on port 3, the late and early commit, the extra lost record, the tripped key unit check, the credit time-out and the training checks included |
| `make top-channel-check` | `channel check: 16 lanes as predicted, 0 failed`, for the 25 ps step and the two step cases |
| `make rate` | `rate: 12 cases, failed: rate_nested_objects rate_nested_above_leaf`; the card takes 151.9 to 154.4 MB/s a port in `rate_nested_objects`, and `rate_nested_above_leaf` fails its measurement with `the ports share less than 1000 slots of traffic` (runs/rate) |
| `make rate-selftest` | short lane dump, checker miss, missing capture, throttled ports and late output each failed |
| `make coverage` | `coverage: PASS, 93.4% of 4126 lines under rtl, goal 90%` over 42 cases |
| `make coverage-selftest` | garbled line, missing data and a goal of 100% each failed |
| `make top-icarus` | `751 passed, 0 failed`, testbench pass, no unknown control output |
| `make top-gate` | flat netlist of `make synth`, Verilator build 860 s, `751 passed, 0 failed` |
| `make top-gate-fault` | inverted LUT caught (`733 passed, 14 failed`) |
| `make model` | link, core and two-port core models pass, seven counterexamples reproduced (after rumur was installed) |
| `make engine-tb-full` | every case run passes at three seeds and stall rates; `engine-tb-slots` 38.00 cycles a record for both images |
| `make engine-tb-coverage` | `rtl/engine: 2043 of 2062 lines, 99.1 %` |
| `make engine-profile`, `engine-profile-bad` | pairs 92.0, letters 84.2, nested 104.4 to 104.7, leaf 115.0, sizes 103.8 to 111.0 cycles, all met except chain (150.0 cycles, 153.6 MB/s, a listed miss); slow record and cut profile caught |
| `make parser-rate-table`, `parser-rate-table-bad` | 9 rows, 0 misses under 188.2 MB/s, 60 bytes at 41.0 cycles and 263.4 MB/s; bad rows caught |
| `make prims-dp16kd-card` | `188 DP16KD in 9 configurations, 0 not covered` |
| `make io-loopback-verilator` | pass |
| `make io-pin-pnr` | every clock met, capture at 489.48 and 462.75 MHz |
| `make -j4 pnr-seeds` (in `full`) | every clock met on all four seeds, no hold violation, `timing: 4 passed, 0 failed`; clk_core 97.21, 90.30, 95.21 and 97.01 MHz on seeds 4, 1, 2 and 3 |
| `make crossings` | `115 instances in 30 rows checked, 0 failures` on seed 4, worst hold slack 0.316 ns in the fabric, 0.466 ns on I/O paths |
| `make crossings-fault` | tightened bound, renamed synchronizer and failing hold path caught |
| `make bitstream` (`ecppack --compress`) | seed 4 packs into 1,867,555 bytes |
| `make capture-delays` | worst route from an IDDRX1F output into a capture RAM 1.083 ns (port 2) and 1.016 ns (port 3) on seed 4; divider flops 0.933 and 1.126 ns from their global buffers at X3/Y46 |
| `make engine-pair-ooc` | `Max frequency for clock 'clk': 115.74 MHz (FAIL at 120.00 MHz)` |

The place and route gave exactly the clock figures of the runs on 9624771
with `FLOORPLAN=0` (below), as expected for the same netlist and command.
Retrains took 11.4 to 18.2 µs after every clock stop, lane slip and reset of
the top-level cases, against 100 µs, with one retrain of port 2 in
`retrain_backpressure` timed at 0.62 µs.

### Training checks on 1683198

Commit 1683198 adds the top-level case `training_reset_stopped` (review row
T5) and the restart rule of the training check (row T9), and writes a
`start` line into the testbench's run log. It changes no RTL. On a clean
clone of it every top-level case ran through `tb/top/run_case.sh`, as `make
top-cases` runs them but eight at a time, from 16:17 to 16:34 UTC, and
`make top-tb-selftest` and `.ci/run` ran beside them.

| Target | Result |
|---|---|
| every case of `make top-cases` | 43 cases, none failed; the eight training cases pass the training check (16 to 33 words and disturbances each) |
| `make top-tb-selftest` | every spoiled input and planted copy caught, the restarted lane on a cut eye included |
| `.ci/run` (`make ci`) | `ci: 6 passed, 0 failed` in 619 s (docs 1 s, lint 8 s, unit tests 225 s, synthesis 267 s, pack 12 s, planted faults 105 s) |

Retrains took 11.4 to 18.2 µs again, and 0.62 µs after the lane slip of
`retrain_backpressure`. The copy of `reg_port` that keeps the training words
over a data-path reset, which fails `training_reset_stopped`, was run once by
hand and is not part of the self-test (runs/training).

### Cases four at a time on 1ad05bf

Commit 1ad05bf runs the cases of `make top-cases` and `make coverage` four
at a time through `tools/run_cases.sh` and changes no RTL or case. On a
clean clone of it `make -k -j10 top-cases coverage coverage-selftest
top-tb-selftest` ran from 16:58 to 17:40 UTC, 42 minutes against the 93 and
118 minutes of the same targets one case at a time in the full run of
f5f0251, and `.ci/run` ran beside it on another clone.

| Target | Result |
|---|---|
| `make top-cases` | `top-cases: 43 cases, failed: none` |
| `make coverage` | `coverage: PASS, 93.4% of 4126 lines under rtl, goal 90%` over 43 cases |
| `make coverage-selftest` | garbled line, missing data, a goal of 100% and a case without coverage data each failed |
| `make top-tb-selftest` | every spoiled input caught, a missing case in a run of cases included |
| `.ci/run` (`make ci`) | `ci: 6 passed, 0 failed` in 846 s under the load of the eight simulations beside it |

### Frames sent into a training, 554cb70 and 75084d5

Commit 554cb70 adds the sender event `live_training` and case
`training_live_frames`, and changes no RTL. On a clean clone of it `make -k
-j12 top-cases coverage coverage-selftest top-tb-selftest
TOP_CASES_JOBS=5` ran from 18:02 to 18:33 UTC.

| Target | Result |
|---|---|
| `make top-cases` | `top-cases: 44 cases, failed: none` |
| `make coverage` | `coverage: PASS, 93.4% of 4126 lines under rtl, goal 90%` over 44 cases |
| `make coverage-selftest` | garbled line, missing data, a goal of 100% and a case without coverage data each failed |
| `make top-tb-selftest` | every spoiled input caught, the live training that seems to align one /A/ early included |
| `.ci/run` (`make ci`) | `ci: 5 passed, 1 failed` in 632 s: `merge-smoke` failed with `No such file or directory: 'build/merge/smoke/port0_events.txt'` |

The checker of 554cb70 looked for the live ports in every port's event file,
and the merger's smoke test checks a case folder that has none. Commit
75084d5 takes a missing event file as a port without live training, and on
a clean clone of it `.ci/run` gave `ci: 6 passed, 0 failed` in 721 s (docs
1 s, lint 12 s, unit tests 293 s with 425 model tests, synthesis 300 s, pack
12 s, planted faults 101 s), under the load of the case runs. Every case
folder under tests/cases has its event files, so the case runs above are not
touched by that change.

### Earlier run on 9624771 and 221f31c

`make -j8 full` on a clean clone of 9624771 from 08:39 UTC was cut by the
stop of its machine before `make top-cases` and `make coverage` finished. In
that run every seed of the place and route stopped in the floorplan script
before placement, because at the 91.7% fill of the trained card no band
keeps the 10% of its LUTs free that the script asks for (runs/pnr, The
release 2.1 netlist). All four seeds were then placed and routed on the same
netlist without the floorplan (`make -j4 pnr-seeds FLOORPLAN=0`), and all
four met every clock. Commit 221f31c makes that the default and changes
nothing else. The rate, engine, gate-level and Icarus figures of that run
equal those of f5f0251 above, and CI on 9624771 passed in 1,072 s.

## Release 2.0 on e2a138f and edf7e2f

Every release check ran once on clean clones with empty build folders, on
2026-12-22, with the targets side by side on one machine. `make -j8 full` ran
on a clean clone of e2a138f from 02:45 UTC and ended after 56 minutes, with
every target done except the place and route (below). `make
engine-pair-ooc` ran on the same clone, and `.ci/run` on a second clean clone
of e2a138f with CI=true and an empty HOME. rumur was already installed from
Debian's packages.

On e2a138f seeds 4 and 1 met every clock and seeds 2 and 3 stalled in
routing. Seed 2 was the committed seed, so `make pnr` and with it `make
crossings` and `make bitstream` had no routed design. Commit edf7e2f makes
seed 4 the committed seed and changes nothing that nextpnr is given, and the
place and route, the crossing check and the bitstream ran again on a clean
clone of it with `make -j4 pnr-seeds crossings crossings-fault bitstream`,
followed by `make capture-delays`.

| Target | Commit | Result |
|---|---|---|
| `.ci/run` (`make ci`) | e2a138f | `ci: 6 passed, 0 failed` in 805 s |
| `make top-cases` | e2a138f | `top-cases: 32 cases, failed: none` |
| `make top-tb-selftest` | e2a138f | every spoiled input caught, the short and unwatched storage credit gaps included |
| `make rate` | e2a138f | `rate: 10 cases, failed: none` (runs/rate) |
| `make rate-selftest` | e2a138f | short lane dump, checker miss, missing capture, throttled ports and late output each failed |
| `make coverage` | e2a138f | `coverage: PASS, 93.5% of 3734 lines under rtl, goal 90%` over 32 cases |
| `make coverage-selftest` | e2a138f | garbled line, missing data and a goal of 100% each failed |
| `make top-icarus` | e2a138f | `745 passed, 0 failed`, testbench pass, no unknown control output, 642 s |
| `make top-gate` | e2a138f | flat netlist of `make synth`, Verilator build 943 s, `740 passed, 0 failed` |
| `make top-gate-fault` | e2a138f | inverted LUT caught |
| `make model` | e2a138f | link, core and two-port core models pass, seven counterexamples reproduced |
| `make engine-tb-full` | e2a138f | 86 runs pass |
| `make engine-tb-coverage` | e2a138f | rtl/engine: 1908 of 1922 lines, 99.3 % |
| `make engine-profile`, `engine-profile-bad` | e2a138f | 92.0 cycles a 127-byte record, 250.4 MB/s a port; slow record and cut profile caught |
| `make parser-rate-table`, `parser-rate-table-bad` | e2a138f | 9 rows, one miss under 188.2 MB/s (60 bytes, 163.6 MB/s); bad rows caught |
| `make io-loopback-verilator` | e2a138f | pass |
| `make io-pin-pnr` | e2a138f | every clock met, capture at 478.01 and 487.09 MHz |
| `make engine-pair-ooc` | e2a138f | `Max frequency for clock 'clk': 123.26 MHz (PASS at 120.00 MHz)` in 253 s |
| `make -j8 full`, place and route | e2a138f | seeds 4 and 1 met every clock, seeds 2 and 3 stalled in routing and were stopped |
| `make -j4 pnr-seeds` | edf7e2f | every clock met on the committed seed 4 (102.04 MHz on clk_core) and on seed 1 (95.57 MHz); seeds 2 and 3 stalled in routing and were stopped; `timing: 2 passed, 2 failed`, which passes (runs/pnr) |
| `make crossings` | edf7e2f | `103 instances in 29 rows checked, 0 failures` on seed 4, worst hold slack 0.316 ns in the fabric, 0.527 ns on I/O paths |
| `make crossings-fault` | edf7e2f | tightened bound, renamed synchronizer and failing hold path caught |
| `make bitstream` (`ecppack --compress`) | edf7e2f | seed 4 packs into 1,777,610 bytes |
| `make capture-delays` | edf7e2f | worst route from an IDDRX1F output into a capture RAM 1.00 ns (port 2) and 1.08 ns (port 3) on seed 4 |

The CI stages took 1 s (docs), 40 s (lint), 417 s (unit tests with both
top-level cases), 258 s (synthesis), 12 s (pack) and 75 s (planted faults),
under the load of the release runs.

The first start of the runs on edf7e2f named `capture-delays` in the same
make. It had no prerequisite on `pnr`, found no routed design and stopped
that make during synthesis, so the runs were started again without it and it
ran after them. It now waits for `pnr` (c8ca539).

## Release 1.1 on 43a07ad and 98b75c7

Every release check ran once on clean clones with empty build folders, on
2026-12-21, with the targets side by side on one machine. The checks of the
RTL ran on 43a07ad from 20:34 UTC. The place and route, the crossing check
and the bitstream ran on 98b75c7 from 21:34 UTC, because that commit turns
the floorplan on by default and changes nothing else that the build reads.
`.ci/run` ran on a third clean clone of 43a07ad with CI=true and an empty
HOME. rumur was already installed from Debian's packages.

| Target | Commit | Result | Time |
|---|---|---|---|
| `.ci/run` (`make ci`) | 43a07ad | `ci: 6 passed, 0 failed` | 834 s |
| `make top-cases` | 43a07ad | `top-cases: 28 cases, failed: none` | 985 s |
| `make top-tb-selftest` | 43a07ad | every spoiled input caught | 61 s |
| `make rate` | 43a07ad | 6 of 8 cases pass, rate_small_skipped_objects and rate_one_letter_keys miss | 467 s |
| `make rate-selftest` | 43a07ad | every bad input fails | 42 s |
| `make coverage` | 43a07ad | `coverage: PASS, 93.5% of 3669 lines under rtl, goal 90%` | 1232 s |
| `make coverage-selftest` | 43a07ad | garbled line, missing data and a goal of 100% each fail | 1 s |
| `make top-icarus` | 43a07ad | `740 passed, 0 failed`, testbench pass | 691 s |
| `make top-gate` | 43a07ad | `740 passed, 0 failed`, block RAMs mapped | 441 s |
| `make model` | 43a07ad | both models pass, seven counterexamples reproduced | 279 s |
| `make engine-tb-full` | 43a07ad | 76 runs pass | 303 s |
| `make parser-rate-table` | 43a07ad | 7 rows, one miss under 188.2 MB/s (60 bytes, 163.6 MB/s) | 20 s |
| `make parser-rate-table-bad` | 43a07ad | slow row at the bound and row without a rate line caught | 21 s |
| `make io-loopback-verilator` | 43a07ad | pass | 20 s |
| `make io-pin-pnr` | 43a07ad | `ERROR: Max frequency for clock '$glbnet$rx_clk_p[3]$TRELLIS_IO_IN': 220.31 MHz (FAIL at 250.00 MHz)` | 97 s |
| `make engine-pair-ooc` | 43a07ad | `ERROR: Max frequency for clock 'clk': 116.82 MHz (FAIL at 120.00 MHz)` | 301 s |
| `make pnr-seeds` | 98b75c7 | every clock met on seeds 2 (98.48 MHz on clk_core), 1 (94.73 MHz) and 3 (99.87 MHz); seed 4 stopped converging in routing and was stopped, so the target ends with a failure | 85 min |
| `make crossings` | 98b75c7 | `103 instances in 29 rows checked, 0 failures` on seed 2, worst hold slack 0.251 ns in the fabric, 0.477 ns on I/O paths | 112 s |
| `make crossings-fault` | 98b75c7 | tightened bound, renamed synchronizer and failing hold path caught | 7 s |
| `ecppack --compress` (`make bitstream`) | 98b75c7 | seed 2 packs into 1,745,335 bytes | 8 s |

The CI stages took 1 s (docs), 55 s (lint), 419 s (unit tests with both
top-level cases), 281 s (synthesis), 12 s (pack) and 64 s (planted faults),
under the load of the release targets.

The pin test top level missed on 43a07ad and met on 278a4f5 (261.92 MHz).
Its slowest capture path runs from the IDDRX1F of a lane of port 3 at the
pin (0,86) to the capture LUT RAM at (54,66), 3.97 ns of routing, so the
placer, not the logic, sets it. It stays in as a listed miss, with the
constraint that would hold the capture logic at its pins still to be
written. The place and route of 43a07ad without the floorplan (runs/pnr) met
no seed and was the reason for 98b75c7.

## Checks on 278a4f5

Every release check ran once on a clean clone of commit 278a4f5 with an
empty build folder, on 2026-12-21 from 19:25 UTC, with the targets side by
side on one machine. `.ci/run` ran on a second clean clone of the same commit
with CI=true and an empty HOME. rumur was already installed from Debian's
packages. The commit gives the core reset a register copy per unit and keeps
the engine pairs' table bus slices apart (runs/pnr). Nothing else in the RTL,
the synthesis script or the nextpnr command line changed since 045305a.
The core reset copies of that commit were plain registers after the
synchronizer, which left the core logic out of reset for the first clock
edge after configuration. 43a07ad moved them into the synchronizer, and the
release was run again on it (above). The place and route of 278a4f5 was
made in the working build folder on the same netlist (runs/pnr), and the
clean run of it was stopped when 43a07ad replaced it.

| Target | Result | Time |
|---|---|---|
| `.ci/run` (`make ci`) | `ci: 6 passed, 0 failed` | 900 s |
| `make top-cases` | `top-cases: 28 cases, failed: none` | 1172 s |
| `make top-tb-selftest` | every spoiled input caught | 89 s |
| `make rate` | 6 of 8 cases pass, rate_small_skipped_objects and rate_one_letter_keys miss, with the figures of 045305a | 681 s |
| `make rate-selftest` | every bad input fails | 49 s |
| `make coverage` | `coverage: PASS, 93.5% of 3674 lines under rtl, goal 90%` | 1350 s |
| `make coverage-selftest` | garbled line, missing data and a goal of 100% each fail | 1 s |
| `make top-icarus` | `740 passed, 0 failed`, testbench pass | 675 s |
| `make top-gate` | `740 passed, 0 failed`, block RAMs mapped | 418 s |
| `make model` | both models pass, seven counterexamples reproduced | 274 s |
| `make engine-tb-full` | 76 runs pass | 320 s |
| `make parser-rate-table` | 7 rows, one miss under 188.2 MB/s (60 bytes, 163.6 MB/s), as on ddccdd1 | 27 s |
| `make parser-rate-table-bad` | slow row at the bound and row without a rate line caught | 25 s |
| `make io-loopback-verilator`, `make io-pin-pnr` | pass | 15 s, 69 s |
| `make engine-pair-ooc` | `ERROR: Max frequency for clock 'clk': 116.82 MHz (FAIL at 120.00 MHz)` | 289 s |

The CI stages took 1 s (docs), 41 s (lint), 440 s (unit tests with both
top-level cases), 318 s (synthesis), 13 s (pack) and 84 s (planted faults),
under the load of the release targets. A first CI attempt was started with
a bare PATH that lost the Python installation, stopped in its first seconds on
a refused pip install, and was started again with the normal PATH.

The two rate misses are the shapes of design review D2 and D4 and stay in as
listed misses. `make engine-pair-ooc` fails on its own target.

## Release 1.0 on 045305a

Every release check ran once on a clean clone of commit 045305a with an empty
build folder, on 2026-12-21 from 15:08 UTC, with the targets side by side on
one machine. `make ci` ran on a second clean clone of the same commit through
`.ci/run` with CI=true and an empty HOME. rumur came from Debian's packages,
installed by hand before `make model`.

| Target | Result | Time |
|---|---|---|
| `.ci/run` (`make ci`) | `ci: 6 passed, 0 failed` | 1013 s |
| `make top-cases` | `top-cases: 28 cases, failed: none` | 1383 s |
| `make top-tb-selftest` | every spoiled input caught | 125 s |
| `make rate` | 6 of 8 cases pass, rate_small_skipped_objects and rate_one_letter_keys miss | 911 s |
| `make rate-selftest` | every bad input fails | 60 s |
| `make coverage` | `coverage: PASS, 93.5% of 3665 lines under rtl, goal 90%` | 1615 s |
| `make coverage-selftest` | garbled line, missing data and a goal of 100% each fail | |
| `make top-icarus` | `740 passed, 0 failed`, testbench pass | 957 s |
| `make top-gate` | `740 passed, 0 failed`, block RAMs mapped | 539 s |
| `make model` | both models pass, seven counterexamples reproduced | 302 s |
| `make engine-tb-full` | 76 runs pass | 390 s |
| `make engine-pair-ooc` | `ERROR: Max frequency for clock 'clk': 116.82 MHz (FAIL at 120.00 MHz)` | |
| `make pnr-seeds` | clk_core missed on every routed seed (runs/pnr) | |
| `make crossings` | `103 instances in 29 rows checked, 0 failures` on seed 2 | |
| `make crossings-fault` | tightened bound, renamed synchronizer and failing hold path caught | |
| `ecppack --compress` | seed 2 packs into 1,767,229 bytes | |

The CI stages took 2 s (docs), 44 s (lint), 560 s (unit tests with both
top-level cases), 311 s (synthesis), 14 s (pack) and 80 s (planted faults).
The machine ran the release targets at the same time, at a load average of
about 15 on 15 cores, so CI alone takes less.

The two rate misses are the shapes of design review D2 and D4 and stay in as
listed misses. `make full` runs the same targets in sequence and was not run
as one command, and `make pnr-seeds` ends with a failure because the core
clock is missed.
