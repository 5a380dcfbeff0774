# Line coverage of the card RTL

`make coverage` builds the top-level testbench with Verilator
`--coverage-line`, runs every case in tests/cases that the testbench takes,
merges the data with `verilator_coverage --write` and counts the files under
rtl/ with tools/coverage_report.py. On source hash 6ee916b7b32a3ffb (commit
01c525f with the top-level testbench not yet committed) the fourteen cases
cover 93.1% of the RTL lines against the requirements' 90%. The run took 15
minutes, the build included.

```
coverage: 14 cases run, failed: none
total                             3562     3315   93.1%
coverage: PASS, 93.1% of 3562 lines under rtl, goal 90%
```

A line counts when a Verilator line or branch point names it, and it is
covered when any point on it counted at least once in any instance. Verilator
puts no point on continuous assignments, declarations or module instances, so
ten files have no point at all and are not in the figure: engine.v,
engine_pair.v, dec8b10b.v, dec8b10b_check.v, dec8b10b_lookup.v, enc8b10b.v,
rx_align.v, tx_phy.v, output_link.v and card_clocks.v. The annotation of
`verilator_coverage`, which also counts the testbench and the primitive models,
gives "Total coverage (3847/4334) 88.00%" with `--annotate-min 1`.

## Least-covered files

| File | Lines | Covered | Share |
|---|---|---|---|
| rtl/io/dec8b10b_rom.v | 148 | 9 | 6.1% |
| rtl/rx/rx_framer.v | 139 | 112 | 80.6% |
| rtl/io/rx_deskew.v | 46 | 39 | 84.8% |
| rtl/engine/parser_step.v | 133 | 118 | 88.7% |
| rtl/reg/counter_bank.v | 91 | 82 | 90.1% |
| rtl/io/rx_cap_fifo.v | 32 | 29 | 90.6% |
| rtl/merge/tx_link.v | 192 | 179 | 93.2% |
| rtl/merge/merger.v | 159 | 149 | 93.7% |

Most of the missed lines of dec8b10b_rom.v are the case tables of
`six_lookup` and `four_lookup`, which only fill constant parameters and so run
at elaboration, never in the simulation. rx_framer.v loses its CRC matrix
functions the same way, and the rest of its misses are frame error transitions
that no case reaches. We count these lines as missed and do not take them out
of the figure.

## Runs

| Source hash | Cases | Failing cases | Share |
|---|---|---|---|
| 9fc034f58caba34e | 13, without rate_bound_records | clock_stop, query_switch | 93.4% of 3558 lines |
| 6ee916b7b32a3ffb | 14 | none | 93.1% of 3562 lines |

In the first run clock_stop failed in the testbench, where ports 1 and 3 each
counted one more lost record and one good frame fewer than the model, and in
the checker ("unexpected entry (port 3 loss 19 to 19)"). query_switch failed in
the checker ("capture ends inside a frame", 394 passed, 87 failed). Failing
cases still count toward the figure. Both pass on the later sources, and the
share fell by 0.3 points. rx_deskew.v (84.8%) and rx_lane.v (95.8%) now miss 7
and 4 lines, and neither was among the least-covered files of the first run.

The per-case data of the second run, merged in subsets with
`verilator_coverage --write` and counted by the same tool:

| Cases | Share |
|---|---|
| smoke alone | 90.3% |
| the nine cases of the reference model | 93.1% |
| the five rate cases alone | 86.0% |
| all fourteen | 93.1% |

The rate cases add no line that the other cases miss.

## Checks of the report

`make coverage-selftest` requires the report to fail on a merged file with one
garbled line ("merged.dat:5: cannot read the line"), on a missing file, and on
the real data against a goal of 100%. All three failed as required. `make
coverage COVERAGE_MERGE=verilator_coverage_absent` stops with "coverage:
verilator_coverage_absent not found" before any case runs. A case that leaves
no coverage data stops the target.

## Not covered

Branch, toggle and expression coverage were not measured, and neither was the
synthesized netlist. Generate branches that are not elaborated have no points
and do not count.

## Release run on 045305a

`make coverage` on a clean checkout of 045305a ran the 28 top-level cases of
that commit in 27 minutes, the build included, and `make coverage-selftest`
passed (a garbled line, missing data and a goal of 100% each failed).

```
coverage: 28 cases run, failed: none
coverage: PASS, 93.5% of 3665 lines under rtl, goal 90%
```

| File | Lines | Covered | Share |
|---|---|---|---|
| rtl/io/dec8b10b_rom.v | 148 | 9 | 6.1% |
| rtl/rx/rx_framer.v | 139 | 112 | 80.6% |
| rtl/engine/parser_step.v | 133 | 118 | 88.7% |
| rtl/reg/counter_bank.v | 91 | 82 | 90.1% |
| rtl/io/rx_cap_fifo.v | 32 | 29 | 90.6% |

engine.v and engine_pair.v now hold procedural code and are counted, and eight
files still have no coverage point and are not in the figure.

## Release run on 43a07ad

`make coverage` on a clean checkout of 43a07ad ran the same 28 cases in 21
minutes, the build included, and `make coverage-selftest` passed. The count of
lines moved from 3665 to 3669 with the reset synchronizer's copies, and the
five files with the lowest share are those of 045305a with the same figures.

```
coverage: 28 cases run, failed: none
coverage: PASS, 93.5% of 3669 lines under rtl, goal 90%
```


## Release run on e2a138f

`make coverage` ran inside `make -j8 full` on a clean checkout of e2a138f
over all 32 top-level cases, the new `eighteen_slots` and `query_switch_18`
included, and none failed: 93.5% of 3,734 RTL lines, against the goal of 90%.
`make coverage-selftest` saw a garbled line, missing data and a goal of 100%
each fail. The least-covered file is still the 8b/10b decoder's ROM table
(rtl/io/dec8b10b_rom.v, 6.1%), whose case tables run only at elaboration,
then rx_framer.v (80.6%) and parser_step.v (88.7%).

## Release run on f5f0251

`make coverage` ran inside `make -k -j10 full` on a clean checkout of
f5f0251 over all 42 top-level cases, the seven training cases and the new
switch and reset cases included, and none failed: 93.4% of 4,126 RTL lines,
against the goal of 90%. `make coverage-selftest` saw a garbled line,
missing data and a goal of 100% each fail. The least-covered files:

| File | Lines | Covered | |
|---|---|---|---|
| rtl/io/dec8b10b_rom.v | 148 | 9 | 6.1% |
| rtl/merge/credit_tx.v | 48 | 28 | 58.3% |
| rtl/rx/rx_framer.v | 139 | 112 | 80.6% |
| rtl/engine/parser_step.v | 133 | 115 | 86.5% |
| rtl/reg/counter_bank.v | 91 | 82 | 90.1% |

The ROM table of the 8b/10b decoder runs only at elaboration, and so do the
20 uncovered lines of the storage credit sender `credit_tx.v`, which is new
in this release: they are the CRC-8 functions that build the fixed parity
masks of its check bits as constants. Its messages are checked bit for bit
by `make merge-smoke`, which CI runs.
