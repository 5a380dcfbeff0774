# Release 1.0 runs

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
