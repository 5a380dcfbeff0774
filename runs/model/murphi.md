# Murphi model runs

We ran `make model` (rumur v2025.02.02, verifiers built with `cc -O2 -mcx16 -lpthread`) on the two models in `proto/`. The first runs of each model found faults in the protocol as written. Each fault is fixed in the model behind a switch, and the counterexample runs set the switch back to show the fault again. The rules and the traces are in *Link protocol models*.

## Link model

The first run of the link model stopped in the dispatcher. After a core reset a sync frame gave the new numbering, and the next data frame opened with the tail of a record that had started before the reset. The dispatcher had stopped dropping at the sync header, so the tail looked like part of an open record. We now keep dropping until the first record start of the next data frame.

With that fixed, the model passed, and we turned each rule from the documents back on in turn. A sender that sends sync frames only when it lacks credit leaves records in a lost last frame unnamed for good. A single latched pointer, overwritten by a second port down, lets a frame after a retrain through as if nothing was lost. One loss marker per failed frame overruns any descriptor FIFO while the host withholds credit. The design review's credit leak, planted back, stalls the port as expected.

```
model link_silent_tail: counterexample as expected, "liveness property "every record delivered or named" violated", 268639 states, 1137745 rules fired in 5s.
model link_second_down: counterexample as expected, "frame header and record numbering disagree", 3093 states, 7201 rules fired in 0s.
model link_marker_overrun: counterexample as expected, "descriptor FIFO overrun", 2800 states, 6172 rules fired in 0s.
model link: pass, 1434563 states, 7161140 rules fired in 14s.
```

## Core model

The first run, with three records on port 0, one on port 1 and an output FIFO of two frames, stopped after 11.4 million states on a fault of the model itself (the host read the query ID of a port whose first entry was a loss notice). We fixed it and counted the output credit from the oldest frame instead of from the start, and the same size then reached 21.7 million states at the 300 s limit. It was cut. With the output FIFO at one frame, one port with three records passed 11.5 million states in 223 s, and two ports with one record each and two commits passed 9.7 million in 278 s, both without finishing. The model now runs with two records on port 0 and port 1 idle. A second size, with one record on each port and one commit, finishes its search but not the proof of its liveness property, so it is run for its assertions alone.

At that size the rules from the documents gave two counterexamples. An engine that flips when its parser takes the last record ahead of the mark lets the host overwrite the tables that the record is still read from. An oversize record written behind a mark took the engine's old query ID, so the host saw the ID go back.

```
model core_early_flip: counterexample as expected, "record evaluated under two queries", 44346 states, 130777 rules fired in 1s.
model core_oversize_query: counterexample as expected, "query ID went backwards on a port", 558736 states, 2149786 rules fired in 14s.
model core: pass, 2051389 states, 9089141 rules fired in 110s.
model core_two_ports: pass, 3677200 states, 18008022 rules fired in 62s.
```

## Before and after

| Run | Rule as written | Fixed rule |
|---|---|---|
| link_credit_leak (planted) | liveness violated, 414,592 states | pass (in link) |
| link_silent_tail | liveness violated, 268,639 states | pass (in link) |
| link_second_down | numbering assertion, 3,093 states | pass (in link) |
| link_marker_overrun | descriptor overrun, 2,800 states | pass (in link) |
| link_sync_tail | continuation assertion, 49,664 states | pass (in link) |
| core_early_flip | two-query assertion, 44,346 states | pass (in core) |
| core_oversize_query | query order assertion, 558,736 states | pass (in core) |

The whole `make model` took 370 s on a shared machine.

## Checks of the checker

The script behind each target was run once on bad inputs, and each run failed as it should: rumur or cc missing (`RUMUR=no_such_rumur`, `CC=no_such_cc`), a missing model file, a constant that the model does not have, a 3 s time-out on the core model, a model with an error where a pass was expected, and a counterexample other than the expected one.

## Not checked

Completion with two busy ports is not proved, and the core model has no core reset. Neither model follows the RTL cycle by cycle, and no RTL has been checked against them. The counterexamples are not yet top-level testbench cases.
