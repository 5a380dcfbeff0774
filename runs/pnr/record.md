# First place and route of the whole card

The card was placed and routed from the netlist of commit 34d3f57 (synthesis
hash 00aef8226fc82f37, `make pnr-one SEED=n` with `--placer static` and
nextpnr's default router, on the frozen pins of constraints/scan_card.lpf).
Four seeds were started side by side. Seed 2 routed in about 40 minutes and
misses the core clock by 8 ps. Seeds 1 and 4 were still routing after 25
minutes of routing with about 160,000 of 295,000 arcs left, and seed 3 was
stopped to make room for a placement-only run that gave the critical paths.
The flow's committed seed is now 2.

| Clock | Target | Seed 2 reached |
|---|---|---|
| clk_core | 90 MHz | 89.93 MHz, missed |
| clk_ctrl | 50 MHz | 118.71 MHz |
| clk_rx[0] | 125 MHz | 154.54 MHz |
| clk_rx[1] | 125 MHz | 139.72 MHz |
| clk_rx[2] | 125 MHz | 153.49 MHz |
| clk_rx[3] | 125 MHz | 145.39 MHz |
| clk_tx | 125 MHz | 143.99 MHz |
| capture, port 2 | 250 MHz | 320.10 MHz |
| capture, port 3 | 250 MHz | 275.03 MHz |

```
packed: TRELLIS_COMB    65911 of  83640 (78.8%)
packed: TRELLIS_FF      38260 of  83640 (45.7%)
packed: DP16KD            188 of    208 (90.4%)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$clk_core': 89.93 MHz (FAIL at 90.00 MHz)
```

nextpnr printed no hold violation and no unrouted net. It gives no hold slack
figure per clock, so none is recorded. The transmit edge clock and the edge
clocks of ports 0 and 1 drive only I/O registers and have no fabric paths to
time. The placement picture is placement_seed2.png (ports 0 to 3 in red,
orange, green and blue, their receive logic darker, output side purple,
registers grey).

The slowest core path runs inside engine 0 of port 0, from the ring's verdict
queue through its offer decision to the parser's record take and on to the
parser's depth register, 2.36 ns of logic and 8.76 ns of routing. The ring sat
at (59,27) and the parser at (24,68), so one net crossed 3.87 ns:

```
routing  3.87  7.63 Net ...ring.control.pass_open_TRELLIS_FF_DI_Q[3] (59,27) -> (24,68)
         Sink storage[0].engines.engines[0].unit.parse.take_record_LUT4_Z.C
setup    0.00 11.12 Source storage[0].engines.engines[0].unit.parse.depth_TRELLIS_FF_Q.CE
```

A second seed of the same netlist routed with router2 reached only 68.39 MHz
on the core clock, 123.33 MHz on clk_tx and 221.78 MHz on port 3's capture, and
an earlier router2 run on an older netlist stopped converging (overused wires
fell to 190 and rose past 4,500), so the flow keeps the default router.

## Fixes

| Path | Fix | State |
|---|---|---|
| ring offer to parser take (core) | the record offer crosses in a register in engine.v, so the parser's take no longer waits on the ring's verdict queue | in the RTL at e0d59dd, not yet placed |
| copy-out, table bus and jobs across the die (core) | register slices at the engine pairs and before the merger | in the RTL at 78d05b9, not yet placed |
| engines of one pair spread over the die | a floorplan that keeps each engine in a band, as the plan asks | planned |
| seeds that stall in routing | the same fixes shorten the long nets; rerun all four seeds | planned |

The routed configuration of seed 2 packs with `ecppack --compress` into a
bitstream of 1,754,043 bytes, which is not committed. The placement picture
of that run was replaced by the one of the release run below.

# Place and route after the fixes

## Seeds of 9cb8c29 without a floorplan

The netlist of 9cb8c29 (synthesis hash b3bd009f9eb4d58e, the flat flow) holds
the record offer register and the register slices. Seeds 1 and 2 ran side by
side with the flow's command line. Seed 2 stopped converging in routing, with
about 148,700 of 301,875 arcs left after 50 minutes and each batch of 1,000
iterations taking over 200 s, and was stopped. Seed 1 routed in 82 minutes.

| Clock | Target | Seed 1 |
|---|---|---|
| clk_core | 90 MHz | 83.08 MHz, missed |
| clk_ctrl | 50 MHz | 112.91 MHz |
| clk_rx[0] to [3] | 125 MHz | 144.22, 146.78, 163.21, 152.18 MHz |
| clk_tx | 125 MHz | 130.80 MHz |
| capture, ports 2 and 3 | 250 MHz | 322.89, 388.50 MHz |

The slowest core path now runs inside the parser of engine 1 of port 0, from
a pair class register through the tokenizer's take decision to the pair load
and the word pop enable, 2.19 ns of logic and 9.84 ns of routing. Its cells
sat at (53,24), (59,60) and (52,9), so one net alone took 3.13 ns. The offer
path of the first run is gone. The placer's estimate after placement was
65.65 MHz and routing raised it to 83.08 MHz.

A run of the netlist of 2e82984 with `--placer heap` gave 60.39 MHz on the
core clock after placement and was stopped in routing. The band floorplan of
doc/floorplan.rst was tried on the netlist of 9cb8c29 with logic regions,
which never legalised, and with block RAM regions alone, which placed with
estimates of 77 to 85 MHz on the core clock and did not finish routing in
31 minutes or more of routing. The floorplan is therefore an option of the
flow (`FLOORPLAN=1`) and not its default.

## Release run on 045305a

`make pnr-seeds` ran on a clean checkout of 045305a with an empty build
folder (synthesis hash 83fbc7d5a7733dbf, memories mapped per module and logic
on the flat card, 66,947 logic cells, 40,355 flip-flops and 188 DP16KD), all
four seeds side by side with `--placer static` and the default router, no
allow-fail option. Synthesis took 7 minutes.

| Clock | Target | Seed 2 (committed) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90 MHz | 83.28 MHz, missed | not finished, 106,113 of 301,567 arcs left | 80.99 MHz, missed | not finished, 97,266 of 301,911 arcs left |
| clk_ctrl | 50 MHz | 115.62 MHz | | 128.22 MHz | |
| clk_rx[0] | 125 MHz | 133.85 MHz | | 151.26 MHz | |
| clk_rx[1] | 125 MHz | 155.59 MHz | | 142.47 MHz | |
| clk_rx[2] | 125 MHz | 137.32 MHz | | 139.24 MHz | |
| clk_rx[3] | 125 MHz | 135.61 MHz | | 151.38 MHz | |
| clk_tx | 125 MHz | 136.15 MHz | | 140.92 MHz | |
| capture, port 2 | 250 MHz | 380.08 MHz | | 461.89 MHz | |
| capture, port 3 | 250 MHz | 369.82 MHz | | 460.19 MHz | |
| estimate after placement, clk_core | | 62.13 MHz | 75.30 MHz | 58.29 MHz | 70.56 MHz |
| place and route time | | 50 minutes | stopped after 85 minutes of routing | 90 minutes | stopped after 87 minutes of routing |

Seeds 2 and 3 routed, in 50 and 90 minutes. Seeds 1 and 4 stopped
converging in routing: after about 85 minutes of routing each batch of 1,000
iterations took 200 to 250 s and the arcs left stayed near 106,000 and 97,000
for 40 minutes, so both were stopped at 17:05 UTC. `make pnr-seeds` therefore
ends with a failure on those two seeds as well as on the core clock.

nextpnr checks hold within each clock and printed no hold violation on either
routed seed. Its report has no hold slack, and `make crossings` gives the
worst hold slack from the fast routed delays: 0.352 ns in the fabric of every
clock and 1.200 ns on the I/O capture and launch paths (clock and reset plan,
Hold checks).

The slowest core path of seed 2 is again in a parser, that of engine 0 of
port 0, from its event queue's result register through the record take and
the pair load into a result register enable, 1.84 ns of logic and 10.17 ns
of routing. One net runs from (73,72) to (9,43) in 4.26 ns. The placement
picture (placement_seed2.png: ports 0 to 3 in red, orange, green and blue,
their receive logic darker, output side purple, registers grey) shows the
engines of every port mixed over the whole die.

```
ERROR: Max frequency for clock '$glbnet$clk_core': 83.28 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock '$glbnet$clk_tx': 136.15 MHz (PASS at 125.00 MHz)
routing  4.26  4.65 Net storage[0].engines.engines[0].unit.parse.take_record_LUT4_Z_C[2] (73,72) -> (9,43)
```

The routed configuration of seed 2 packs with `ecppack --compress` into a
bitstream of 1,767,229 bytes, which is not committed.

The slowest core path of seed 3 starts in the verdict logic of engine 0 of
port 0 and ends in the event queue of engine 0 of port 2, through a net from
(100,15) to (100,72) and another to (43,78), 1.65 ns of logic and 10.69 ns of
routing. No path between the engines of two ports exists in the RTL. It
exists in the netlist because synthesis merges logic that is the same in
every engine. The four pairs' register slices of the table bus have the same
inputs, so they merge into one set, and with them the table decode and the
registers it loads in every engine, which then drive all eight engines from
one place and pull them together. Only the slices of port 3 are left in the
netlist of 045305a.

A keep on the always block of the slice in engine_pair leaves each pair its
own 48 slice flip-flops, and the netlist grows to 46,514 LUT4 and 41,381
flip-flops (67,277 logic cells), because each engine's table decode is no
longer shared. engine-tb, top-smoke and top-smoke-faults pass with it. Two
seeds of that netlist were started at 16:43 UTC with the flow's command line.
After placement nextpnr estimated the core clock at 78.98 MHz on seed 1,
against 65.65 and 75.30 MHz for seed 1 of the earlier netlists, and at
51.90 MHz on seed 2. Neither finished routing. At 17:55 seed 2 had 36,100
arcs left and seed 1 202,672, both taking 130 to 250 s a batch of 1,000
iterations and no longer converging, and both were stopped. The change is
therefore not in the release, and whether it helps the core clock is still
open.

## What limited the core clock at 045305a

Every attempt up to 045305a left the core clock near 83 MHz, and the limit is
the placement of the parsers, not their logic. Out of context the engine pair
reaches 116.82 MHz, and in the card the same paths spend five times their logic
delay in routing. The band floorplan would bound each parser's spread, but the
static placer could not legalise logic regions at the card's 80% fill, and
the router did not converge on the block RAM regions. What is left to try:
the netlist with the table bus slices kept apart, routed to the end,
regions for the parsers alone with room to spare around them, a placer run
per band out of context, and logic kept out of the parser's pair load and
take decision so that the loop holds fewer LUT levels.

# Core reset copies and kept table bus slices

## Cause

The logs of the stalled seeds gave the reason for both the slow routing and
part of the spread. Each batch of 1,000 router iterations took 130 to 250 s
because the router kept ripping up and routing again a few very large nets,
and the largest was the core reset, one flip-flop driving 14,230 loads over
the whole die. The netlist also held 190 nets that reached all eight parsers
at once, the table registers that synthesis had merged across the engines
behind the merged table bus slices. Both pull every engine towards the middle
of the die.

## Fix

Commit 278a4f5 gives each storage port, engine pair, the output side and the
register port a register copy of the core reset (about 2,600 loads a pair,
clock and reset plan, Resets), and keeps the four pairs' table bus slices
apart. Both carry `keep`. The netlist (synthesis hash 3992293792c4b26c) has
46,559 LUT4, 41,397 flip-flops and 188 DP16KD, and packs to 67,334 of 83,640
logic cells (80.5%). The two engines of a pair still share one copy of the
table registers.

## Runs

`make pnr-seeds` ran the four seeds side by side with the flow's command line
(`--placer static`, default router, no allow-fail option), first in the
working build folder and then on a clean checkout of 278a4f5 (runs/release).
Routing now takes 2 to 40 s a batch, and every seed finished.

| Clock | Target | Seed 2 (committed) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90 MHz | 99.98 MHz | 87.66 MHz, missed | 95.55 MHz | 88.07 MHz, missed |
| clk_ctrl | 50 MHz | 113.96 MHz | 123.79 MHz | 127.84 MHz | 135.89 MHz |
| clk_rx[0] | 125 MHz | 169.89 MHz | 154.34 MHz | 164.88 MHz | 157.70 MHz |
| clk_rx[1] | 125 MHz | 171.35 MHz | 158.63 MHz | 148.99 MHz | 175.32 MHz |
| clk_rx[2] | 125 MHz | 157.53 MHz | 152.42 MHz | 154.56 MHz | 156.20 MHz |
| clk_rx[3] | 125 MHz | 142.90 MHz | 132.86 MHz | 145.54 MHz | 160.62 MHz |
| clk_tx | 125 MHz | 134.28 MHz | 144.43 MHz | 139.22 MHz | 144.51 MHz |
| capture, port 2 | 250 MHz | 306.84 MHz | 359.07 MHz | 431.97 MHz | 434.97 MHz |
| capture, port 3 | 250 MHz | 477.33 MHz | 493.83 MHz | 343.64 MHz | 380.08 MHz |
| estimate after placement, clk_core | | 77.32 MHz | 74.47 MHz | 75.06 MHz | 60.46 MHz |
| place and route time | | 45 minutes | 67 minutes | 42 minutes | 42 minutes |

Every clock meets its target on the committed seed 2 and on seed 3. Seeds 1
and 4 miss the core clock by 0.30 and 0.24 ns. nextpnr printed no hold
violation, and `make crossings` on seed 2 gives a worst hold slack of
0.316 ns in the fabric (clk_core) and 0.525 ns on the I/O paths.

```
Info: Max frequency for clock '$glbnet$clk_core': 99.98 MHz (PASS at 90.00 MHz)
Info: 2.74 ns logic, 7.26 ns routing
```

The slowest core path of seed 2 runs from the dispatcher of port 3 into
the ring control of its engine 1, through the length sum carry chain and
the close type decode into a LUT RAM write enable. It is the engine pair's
own slowest path out of context, and its longest net is 1.91 ns. On the
missing seeds the slowest paths are again in a parser (seed 1, from a pair
class register to a pair register enable, 2.02 ns of logic and 9.39 ns of
routing) and from an engine's release queue to its parser's event queue
(seed 4, one net of 4.59 ns from (37,43) to (99,88)).

| Netlist | Seeds routed | Seeds meeting every clock | Best clk_core |
|---|---|---|---|
| 045305a | 2 of 4 | none | 83.28 MHz |
| keep on the slices alone (not committed) | 0 of 2 | none | not routed |
| 278a4f5 | 4 of 4 | 2 (seeds 2 and 3) | 99.98 MHz |

Two more runs of the same netlist were made outside the flow. Seed 1 with
the block RAM regions of the floorplan (`FLOORPLAN=1`) routed in 46 minutes
and reached 102.56 MHz on clk_core with every clock met, against 87.66 MHz
without it. Seed 2 with `--tmg-ripup` gave the same 99.98 MHz as without.
A third, seed 2 with `--router router2`, was stopped after 104 iterations
with overuse rising from 2,956 to 5,450 wires.

The placement picture is now that of seed 2 of 278a4f5 (placement_seed2.png,
ports 0 to 3 in red, orange, green and blue, their receive logic darker,
output side purple, registers grey).

# Reset copies in the synchronizer, and the floorplan by default

## Seeds of 43a07ad without the floorplan

The copies of 278a4f5 were plain registers after `reset_sync`, so the core
logic ran one clock edge after configuration before they were set. 43a07ad
makes them copies of the synchronizer's last stage, set with it. That moved
every cell of the placement. On a clean checkout of 43a07ad (synthesis hash
f88a4062fd09a2d0, 46,522 LUT4, 41,396 flip-flops) the four seeds of the flow
without the floorplan gave:

| Clock | Target | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90 MHz | 78.30 MHz, missed | 86.39 MHz, missed | 89.57 MHz, missed | stopped in routing, 146,232 arcs left |
| clk_ctrl | 50 MHz | 139.88 MHz | 114.35 MHz | 140.75 MHz | |
| clk_rx[0] to [3] | 125 MHz | 153.21, 161.37, 149.43, 135.10 MHz | 137.01, 150.63, 151.56, 130.07 MHz | 146.56, 154.42, 150.04, 145.24 MHz | |
| clk_tx | 125 MHz | 133.39 MHz | 135.92 MHz | 141.22 MHz | |
| capture, ports 2 and 3 | 250 MHz | 364.70, 458.93 MHz | 298.86, 414.08 MHz | 456.00, 351.49 MHz | |
| estimate after placement, clk_core | | 58.95 MHz | 64.11 MHz | 71.49 MHz | 69.05 MHz |

Seed 4 was still routing after 39 minutes of routing when it was stopped. The
slowest paths of seeds 1 and 2 start at the result queue's crowded flag of a
parser's event queue, which the placer put next to the value unit, and one net
from it to the tokenizer takes 5.19 ns (seed 1, (89,36) to (15,79)) and
6.35 ns (seed 2, (105,20) to (14,75)). So the figures of 278a4f5 came from
placements that happened to keep each parser together, and a small change of
the netlist lost that. The spread between seeds is about 20 MHz.

## Seeds of the same netlist with the floorplan

The same netlist was placed with the block RAM regions of flow/floorplan.py
(the flow's command line with `FLOORPLAN=1`), which hold each engine pair's
39 block RAMs in its band. The bands then hold 74.7 to 89.1% of their LUTs.

| Clock | Target | Seed 2 | Seed 1 |
|---|---|---|---|
| clk_core | 90 MHz | 98.48 MHz | 94.73 MHz |
| clk_ctrl | 50 MHz | 116.14 MHz | 123.21 MHz |
| clk_rx[0] to [3] | 125 MHz | 151.24, 152.07, 146.63, 141.96 MHz | 148.81, 153.85, 147.56, 141.68 MHz |
| clk_tx | 125 MHz | 130.68 MHz | 135.14 MHz |
| capture, ports 2 and 3 | 250 MHz | 439.95, 453.31 MHz | 419.99, 487.09 MHz |
| estimate after placement, clk_core | | 77.96 MHz | 77.62 MHz |
| place and route time | | about 22 minutes | about 21 minutes |

Both seeds met every clock, and seeds 3 and 4 of this run were stopped by
mistake while still routing. The slowest core paths stay inside one parser
and its key store (seed 2, key store read data to the key unit's result,
2.19 ns of logic and 7.96 ns of routing). With 278a4f5 the floorplanned seed
1 had also met every clock (102.56 MHz), so three floorplanned runs out of
three met the core clock, against two of the seven seeds routed without it. 98b75c7 makes
the floorplan the flow's default, and the placement picture is now that of
the floorplanned seed 2 (placement_seed2.png), in which each port holds its
own band: port 1 (orange) on top, then ports 0, 2 and 3.

## Release run on 98b75c7

`make pnr-seeds` on a clean checkout of 98b75c7 (synthesis hash
f88a4062fd09a2d0, the netlist of 43a07ad) placed all four seeds with the
floorplan, side by side, and reproduced the runs above to the picosecond:
seed 2 at 98.48 MHz and seed 1 at 94.73 MHz on clk_core, every clock met on
both, in 23 and 22 minutes. Seed 3 routed in 82 minutes, 66 of them in the
router, and met every clock with 99.87 MHz on clk_core. Seed 4 stopped
converging: its arcs left rose from 28,170 to 29,699 of 303,803 over its last
20 minutes, at about 100 s a batch of 1,000 iterations, and it was stopped at
22:25 UTC after 36 minutes of routing. The band of port 0 holds 89.1% of its
LUTs, and we expect its congestion to be the cause, but router1 does not
report where its overused wires are.

| Clock | Target | Seed 2 (committed) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90 MHz | 98.48 MHz | 94.73 MHz | 99.87 MHz | not finished |
| clk_ctrl | 50 MHz | 116.14 MHz | 123.21 MHz | 117.80 MHz | |
| clk_rx[0] to [3] | 125 MHz | 151.24, 152.07, 146.63, 141.96 MHz | 148.81, 153.85, 147.56, 141.68 MHz | 157.55, 149.90, 150.85, 132.26 MHz | |
| clk_tx | 125 MHz | 130.68 MHz | 135.14 MHz | 135.23 MHz | |
| capture, ports 2 and 3 | 250 MHz | 439.95, 453.31 MHz | 419.99, 487.09 MHz | 403.39, 477.78 MHz | |
| estimate after placement, clk_core | | 77.96 MHz | 77.62 MHz | 82.38 MHz | 73.35 MHz |

```
Info: Max frequency for clock '$glbnet$clk_core': 98.48 MHz (PASS at 90.00 MHz)
Info: 2.19 ns logic, 7.96 ns routing
crossings: 103 instances in 29 rows checked, 0 failures
```

`make crossings` on seed 2 found every crossing within its bound, with a
worst hold slack of 0.251 ns in the fabric and 0.477 ns on the I/O paths, and
the routed configuration packs with `ecppack --compress` into a bitstream of
1,745,335 bytes, which is not committed.

## Seeds of the parser branch

An engine with fewer LUT levels in its loops (register copies of the key
unit's enables, registered queue flags and a pre-registered limit test in the
ring) reaches 122.09 MHz out of context against 116.82 MHz, at about 490 more
LUTs a pair, and grows the card to 48,540 LUT4 and 42,812 flip-flops. Merged
with 43a07ad and placed without the floorplan, its seed 2 reached 84.37 MHz
on clk_core and its seed 3 was stopped in routing. With the floorplan it was
not placed at all: the floorplan's capacity check stopped nextpnr, because
the cells that fall to the output region grew to 3,641 logic cells against the
region's 3,520. It is not in the card.


# Seed 4 of release 1.1, and bands derived from the netlist

## Where seed 4 stayed overused

Seed 4 of the release run of 98b75c7 kept no placed design, so it was placed
again from the same netlist (synthesis f88a4062fd09a2d0) with the floorplan
script of 98b75c7 and the flow's command plus `--no-route`, and a second copy
was routed with `--router router2 --router2-heatmap`. The placement came out
the same, with the same estimate (73.35 MHz on clk_core). Seed 2 of the
release, which routed, was placed again and routed with router2 the same way
for comparison, and stopped at iteration 62 with 27 wires overused. The band
figures are from `flow/band_report.py` on the placed designs (for seed 2 the
one kept by the release run).

| Measure | Seed 2 | Seed 4 |
|---|---|---|
| LUTs placed in the rows of band 0 (27 to 48) | 79.2% | 78.8% |
| LUTs of port 0's engine region placed outside it | 3,812 | 4,072 |
| LUTs of port 2's engines in columns 105 to 124, rows 36 to 47 | 139 | 355 |
| nets across the edge of bands 1 and 0 | 1,453 | 1,590 |
| router2 overused wires at iteration 20 and 40 | 268, 59 | 380, 78 |
| of the overuse at iteration 40, in columns 105 to 124 of rows 36 to 47 | 8 of 118 | 36 of 156 |
| of the overuse at iteration 40, in columns 60 to 85 of band 3 | 12 of 118 | 34 of 156 |

The band fills and the wire demand from bounding boxes hardly differ between
the two seeds. Both fill band 0's rows to about 79%, not to the 89.1% that
the script planned, because about 4,000 of the pair's LUTs spill into the
next bands. What differs is where the last overused wires are: the right end
of band 0, next to the output column and the output side's block RAMs in row
46, and the middle of band 3. The output column is not held, and the engines
of ports 0 and 2 fill it in both placements (1,100 to 1,600 LUTs each in
columns 117 to 124). On seed 4 the engines of port 2 also climb into that
corner of band 0. The nets that stay overused are mostly those of the engines
of ports 0 and 3. Router1 does not say where its overuse is, so this is
router2's picture of the same placement.

```
Info:     iter=40 wires=1218167 overused=78 overuse=78 archfail=NA
Info:     iter=198 wires=1218771 overused=0 overuse=0 archfail=0
Info: Router2 time 552.23s
ERROR: Max frequency for clock                  '$glbnet$clk_core': 81.85 MHz (FAIL at 90.00 MHz)
```

Router2 finished seed 4 in 552 s, but at 81.85 MHz on clk_core, 97.97 on
clk_rx[0], 119.52 on clk_rx[1] and 115.97 on clk_tx, all missed, so it is no
replacement for router1.

## Fix

Commit 082e32c makes `flow/floorplan.py` derive the band rows and region
sizes from the cells that it matches to each region (doc/floorplan.rst,
Bands). The output column and the register block are the narrowest that
leave 20% of their LUTs and flip-flops free, the band edges are chosen so
that the fullest band is as empty as the block RAM rows and the lane pins
allow, and nextpnr stops if any region would be more than 90% full. The
script writes its regions to `floorplan.json`, and `make pnr-one` now runs
`flow/band_report.py` on every placed design.

## Runs on the 18-slot netlist

The netlist of 3276689 (synthesis b57abba128aa9324, 18 comparator slots a
bank) packs into 68,193 LUTs (81.5%) and 41,844 flip-flops. With the fixed
rows of release 1.1 its band 0 would have held 17,083 of 18,400 LUTs (92.8%).
The derived bands are rows 2 to 25, 26 to 49, 50 to 72 and 73 to 93:

```
floorplan: band of port 1, rows 2 to 25: 15512/18448 LUT (84.1%)
floorplan: band of port 0, rows 26 to 49: 17083/20240 LUT (84.4%)
floorplan: band of port 2, rows 50 to 72: 15683/19448 LUT (80.6%)
floorplan: band of port 3, rows 73 to 93: 15629/19680 LUT (79.4%)
```

The four seeds of 082e32c ran side by side with the flow's command line
(`make pnr-one SEED=n`, `--placer static`, router1, no allow-fail option).
Seeds 2, 1 and 3 started together and seed 4 seven minutes later, once a
trial placement had been stopped, so the summary below was taken with
`flow/timing.py --summary` on the four reports instead of `make pnr-seeds`.

| Clock | Target | Seed 2 (committed) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90 MHz | 104.20 MHz | 104.78 MHz | not finished, 70,964 of 307,668 arcs left | 98.72 MHz |
| clk_ctrl | 50 MHz | 132.66 MHz | 124.81 MHz | | 137.46 MHz |
| clk_rx[0] to [3] | 125 MHz | 160.05, 152.95, 143.45, 150.26 MHz | 160.75, 160.05, 145.43, 150.90 MHz | | 165.70, 147.38, 145.05, 153.92 MHz |
| clk_tx | 125 MHz | 137.12 MHz | 134.73 MHz | | 123.67 MHz, missed |
| capture, ports 2 and 3 | 250 MHz | 435.92, 442.67 MHz | 413.22, 449.24 MHz | | 453.31, 475.29 MHz |
| estimate after placement, clk_core | | 81.14 MHz | 86.81 MHz | 86.02 MHz | 75.06 MHz |
| routing time | | 16 minutes | 20 minutes | stopped after 67 minutes | 11 minutes |
| place and route time | | 33 minutes | 37 minutes | stopped after 86 minutes | 29 minutes |

```
timing: build/pnr/d50ffb6aa387db05-floorplan/seed2/report.json: every clock met
timing: build/pnr/d50ffb6aa387db05-floorplan/seed1/report.json: every clock met
timing: build/pnr/d50ffb6aa387db05-floorplan/seed3/report.json: NOT MET
timing: $glbnet$clk_tx                             123.67 MHz against  125.00 MHz  MISSED
timing: 2 passed, 2 failed
```

The summary passes (the committed seed and one other meet every clock), but
`make pnr-seeds` would still end in a failure, because nextpnr stops with an
error on seed 4's clk_tx and seed 3 did not finish. nextpnr printed no hold
violation on the three routed seeds. `make crossings` and the bitstream were
not run on these placements.

Seed 3 stalled twice in router1. Its arcs left went from 131,538 to 124,468
over 35 minutes, fell to 70,023 in the next 6 minutes, and then rose again to
70,964 over 9 minutes at 50 to 243 s a batch of 1,000 iterations, so it was
stopped at 67 minutes of routing. A copy placed with `--no-route` shows band
fills as placed of 80 to 84%, like seed 2. A copy routed with router2
finished in 357 s at 77.58 MHz on clk_core, and its heat maps put the last
overused wires around the block RAM rows inside bands 3 and 2 (columns 84 to
95 of rows 80 to 87, column 100 of rows 64 to 75), not in the corner of
band 0 that held them on seed 4 of release 1.1.

```
Info:     300000 |    60126     237444 |  203   797 |    124468|     200.87    3139.36|
Info:     406000 |    87141     315025 |  245   745 |     70023|      32.20    3466.22|
Info:     410000 |    89310     316856 |  466   534 |     70964|      99.31    4009.16|
```

Seed 4 missed clk_tx by 0.09 ns. The slowest tx path is the same on every
seed here and in release 1.1: the logic after the request synchronizer of a
port's credit crossing (`storage[p].credit_crossing.req_sync`), ten LUT
levels and 2.0 ns of logic, with 5.3 to 6.1 ns of routing. Those cells are
matched to the engine region, are not held, and sit at the left edge beside
the receive logic.

| | Release 1.1 (98b75c7) | Derived bands (082e32c) |
|---|---|---|
| netlist | f88a4062fd09a2d0, 16 slots, 67,303 LUTs (80.5%) | b57abba128aa9324, 18 slots, 68,193 LUTs (81.5%) |
| band rows | 2-26, 27-48, 49-73, 74-93 | 2-25, 26-49, 50-72, 73-93 |
| fullest band as planned | port 0, 89.1% | port 0, 84.4% |
| seeds routed by router1 | 3 of 4 | 3 of 4 |
| seeds meeting every clock | 3 (2, 1, 3) | 2 (2, 1) |
| clk_core of the routed seeds | 94.73 to 99.87 MHz | 98.72 to 104.78 MHz |
| estimate after placement, clk_core | 73.35 to 82.38 MHz | 75.06 to 86.81 MHz |
| seed that did not finish | seed 4, 29,699 arcs left after 36 minutes | seed 3, 70,964 arcs left after 67 minutes |

The two columns are of different netlists, so the comparison is not on equal
terms. The placement picture is now that of seed 2 of 082e32c
(placement_seed2.png, drawn by flow/placement_png.py, ports 0 to 3 in red,
orange, green and blue, their receive logic darker, output side purple,
registers grey), in which every port keeps its derived band.

## Parser regions

The parsers were also held in their band's engine region on the 18-slot
netlist (seed 2, a variant of the script that was not committed). The static
placer legalised all 71,190 cells within about 8 minutes of the start, but
its refinement printed iteration 10 and then nothing for 15 minutes, while
the runs without parser regions took about 4 minutes from iteration 10 to
20. It was stopped after 27 minutes, without a timing estimate, so whether
parser regions help is still open (doc/floorplan.rst, Parser regions).

## Not run or not checked

- `make pnr-seeds` itself: the seeds ran as `make pnr-one` with the same
  command, and the summary was taken by hand as above.
- The growth case of 1,000 more LUTs a pair was computed on the script's
  self-test grid, not placed.
- The 90% limit of the floorplan check is a margin, not a measured routing
  limit.
- The cells that synthesis names after port 0 (about 1,700 LUTs of
  `chunk_taken_` chains and `co_last_` logic) are counted in band 0, which
  overstates its demand.

# Release 2.0

## Seeds of the release netlist

The release netlist (synthesis 55c64f5e5d4bd62e of e2a138f: 18 slots, the
overlapped walks, the key lookup change of D2 and the skip change of D4)
packs into 69,710 logic cells (83.3%). The derived bands are rows 2 to 27,
28 to 49, 50 to 72 and 73 to 93:

```
floorplan: band of port 1, rows 2 to 27: 17540/20352 LUT (86.2%)
floorplan: band of port 0, rows 28 to 49: 15911/18400 LUT (86.5%)
floorplan: band of port 2, rows 50 to 72: 15992/19448 LUT (82.2%)
floorplan: band of port 3, rows 73 to 93: 15993/19680 LUT (81.3%)
```

`make -j8 full` on a clean clone of e2a138f placed all four seeds side by
side with the floorplan and the capture regions. Seeds 4 and 1 met every
clock. Seeds 2 and 3 stalled in routing: seed 2's arcs left fell to 69,617
at the 380,000th iteration and then stayed near 70,000, at 58 to 190 s a
batch of 1,000 iterations, and it was stopped with 70,258 of 313,967 left
after 1,903 s of routing. Seed 3 stayed near 89,000 from the 360,000th
iteration, at 25 to 85 s a batch, and was stopped with 88,765 of 313,877 left
after 1,608 s. Seed 2 was the committed seed, so `make pnr` failed and the
crossing check and the bitstream had no routed design.

Commit edf7e2f makes seed 4 the committed seed. It changes nothing that
nextpnr is given, and `make -j4 pnr-seeds crossings crossings-fault
bitstream` on a clean clone of it gave every seed the same placement
estimate and the same routed figures as on e2a138f. Seeds 2 and 3 followed
the same iterations and arcs left, and they were stopped after 1,294 and
1,029 s of routing, once they had passed into the stall seen on e2a138f.
The summary then passes, because the committed seed and one other meet
every clock:

```
timing: build/pnr/2b8d5d48b3a3bac7-floorplan/seed4/report.json: every clock met
timing: build/pnr/2b8d5d48b3a3bac7-floorplan/seed1/report.json: every clock met
timing: build/pnr/2b8d5d48b3a3bac7-floorplan/seed2/report.json: NOT MET
timing: build/pnr/2b8d5d48b3a3bac7-floorplan/seed3/report.json: NOT MET
timing: 2 passed, 2 failed
crossings: 103 instances in 29 rows checked, 0 failures
crossings-fault: tightened bound, renamed synchronizer and failing hold path caught
```

| Clock | Target | Seed 4 (committed) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| clk_core | 90 MHz | 102.04 MHz | 95.57 MHz | not finished, 70,258 of 313,967 arcs left | not finished, 88,765 of 313,877 arcs left |
| clk_ctrl | 50 MHz | 118.93 MHz | 124.94 MHz | | |
| clk_rx[0] to [3] | 125 MHz | 152.18, 158.13, 134.08, 150.63 MHz | 158.50, 164.96, 146.11, 149.16 MHz | | |
| clk_tx | 125 MHz | 131.04 MHz | 137.38 MHz | | |
| capture, ports 2 and 3 | 250 MHz | 496.03, 496.03 MHz | 445.04, 496.03 MHz | | |
| estimate after placement, clk_core | | 88.82 MHz | 74.16 MHz | 83.54 MHz | 79.50 MHz |
| routing time on edf7e2f | | 17 minutes | 12 minutes | stopped after 22 minutes | stopped after 17 minutes |
| place and route time on edf7e2f | | 32 minutes | 26 minutes | | |

nextpnr printed no hold violation on the routed seeds, and `make crossings`
on seed 4 gives a worst hold slack of 0.316 ns in the fabric and 0.527 ns on
the I/O paths. The routed configuration of seed 4 packs with `ecppack
--compress` into a bitstream of 1,777,610 bytes, which is not committed.
`make capture-delays` reads at most 1.08 ns from an IDDRX1F output into a
capture RAM on seed 4 and 1.26 ns on seed 1. The placement picture is now
placement_seed4.png, the committed seed of 2.0.

In the placed design of seed 4 the band report counts 83.5, 82.2, 81.5 and
86.3% of the LUT bels of bands 1, 0, 2 and 3 in use, against 83.3% for the
die, because about 4,000 LUTs of each pair lie outside its band, as in
release 1.1. The worst routed path of clk_tx on seed 1 is again the logic
after the request synchronizer of a storage credit crossing.

## Release 1.1, 2.0 and 2.1

| | Release 1.1 (98b75c7) | Release 2.0 (edf7e2f) | Release 2.1 (f5f0251) |
|---|---|---|---|
| Logic cells at pack | 67,303 (80.5%) | 69,710 (83.3%) | 76,671 (91.7%) |
| Fullest band | port 0, 89.1% (fixed rows) | port 0, 86.5% (derived rows) | no bands |
| Committed seed | 2, 98.48 MHz | 4, 102.04 MHz | 4, 97.21 MHz |
| Other seeds on clk_core | 94.73 and 99.87 MHz, one stalled | 95.57 MHz, two stalled | 90.30, 95.21 and 97.01 MHz, none stalled |
| Slowest clk_tx of a routed seed | 130.68 MHz | 131.04 MHz | 154.92 MHz |
| Capture of ports 2 and 3, committed seed | 439.95 and 453.31 MHz, not held | 496.03 and 496.03 MHz, held at the pins | 454.13 and 451.88 MHz, held at the pins |
| Worst hold slack, fabric and I/O | 0.251 and 0.477 ns | 0.316 and 0.527 ns | 0.316 and 0.466 ns |
| Bitstream | 1,745,335 bytes | 1,777,610 bytes | 1,867,555 bytes |

The derived bands took the fullest band from 89.1% (92.8% for the 18-slot
netlist in the fixed rows) to 86.5%, but one seed in four stalled in
release 1.1 and two in four here, so the band fill is not the whole cause of
the stalls. Router2 finishes such placements with a lower core clock, and
its heat maps of the stalled seeds of the earlier runs put the last overused
wires around the output column at the right end of band 0 and around the
block RAM rows of bands 2 and 3. The cause of router1's stall is not fixed,
and it is listed in the README.

Release 2.1 found the cause in the reset nets of the pairs and moved them
onto global networks (run record *Router1 stalls of release 2.0*). Its netlist fills 91.7%
of the logic cells, where no band split keeps its margin, so it is placed
without the bands, and all four seeds routed and met every clock.

# Floorplan runs of earlier releases

These runs were described in the floorplan document until release 2.2. They
are kept here as they were written, with the experiment of parser regions.

## Runs of the band floorplan

Every run below is of synthesis `b3bd009f9eb4d58e` with `--placer static`
and the default router. None of the floorplanned runs has finished routing,
so the table gives nextpnr's estimate after placement for every run, and the
routed figure of the one baseline run that finished. "RAM rows 46, 70" is the
first version of the output side's RAM region, and "RAM rows 22, 46" the one
in `flow/floorplan.py`. Without the floorplan, routing of seed 1 took 66
minutes.

| Clock | Target | no floorplan, seed 1, routed | no floorplan, seed 1, placed | no floorplan, seed 2, placed | RAM rows 46, 70, seed 2, placed | RAM rows 46, 70, seed 1, placed | RAM rows 22, 46, seed 2, placed | RAM rows 22, 46, seed 1, placed |
|---|---|---|---|---|---|---|---|---|
| `clk_core` | 90 MHz | 83.08 | 65.65 | 71.46 | 84.98 | 80.65 | 77.89 | 76.99 |
| `clk_tx` | 125 MHz | 130.80 | 103.55 | 143.04 | 104.73 | 106.19 | 120.37 | 109.81 |
| `clk_ctrl` | 50 MHz | 112.91 | 89.57 | 111.25 | 106.12 | 111.87 | 124.86 | 127.21 |
| `clk_rx[0]` | 125 MHz | 144.22 | 113.03 | 146.65 | 154.06 | 171.61 | 164.39 | 170.21 |
| `clk_rx[1]` | 125 MHz | 146.78 | 148.39 | 140.27 | 168.44 | 174.00 | 162.73 | 173.82 |
| `clk_rx[2]` | 125 MHz | 163.21 | 166.64 | 146.65 | 166.61 | 156.37 | 169.52 | 164.91 |
| `clk_rx[3]` | 125 MHz | 152.18 | 139.06 | 166.14 | 173.22 | 155.40 | 170.33 | 175.72 |
| capture, port 2 | 250 MHz | 322.89 | 223.81 | 277.78 | 374.53 | 423.73 | 412.88 | 383.44 |
| capture, port 3 | 250 MHz | 388.50 | 309.79 | 236.97 | 322.68 | 366.03 | 402.58 | 423.73 |

The estimates after placement are rough. Without the floorplan, seed 1 rose
from 65.65 MHz to 83.08 MHz on `clk_core` in routing. Held by their RAMs,
the engines stay in their bands: in the placed run of seed 1 with the
committed regions, 81 to 88% of each engine pair's LUTs and flip-flops lie in
its band's rows, where without the floorplan (seed 1) engine 0 of port 0
spread from row 11 to row 90 between its 10th and 90th percentiles. The
register port did not stay on top (rows 6 to 52 between the same percentiles),
because its logic is not held. The slowest routed core path of the baseline runs inside the
parser of engine 1 of port 0 from row 24 to row 60 and on to row 9, 2.19 ns of
logic and 9.84 ns of routing.

We moved the output side's RAMs from rows 46 and 70 to rows 22 and 46, next to
the transmit pins, because the first version had `clk_tx` at 104.73 and
106.19 MHz after placement and the baseline placement had put the output FIFO
in rows 22 and 46. The estimate then rose to 120.37 MHz on seed 2 and
109.81 MHz on seed 1, but the baseline estimates already spread from 103.55 to
143.04 MHz, so this is not yet shown to be a fix.

The router made slower progress on the floorplanned placements. Seed 1 of the
first version still had 228,386 overused wires after 31 minutes of routing
(172,000 arcs routed), where the baseline of the same seed was down to 97,247
after 12 minutes. The bands hold 80 to 83% of their LUTs, against 80.2% for the
die as a whole, and that density may be the cause.

On the netlist of 278a4f5 (synthesis `3992293792c4b26c`), which gives the
core reset a copy per unit and keeps the pairs' table bus slices apart, the
router no longer stalls. Seed 1 with the block RAM regions of
`flow/floorplan.py` was placed with an estimate of 81.14 MHz on `clk_core`,
routed in 46 minutes and reached 102.56 MHz, with every clock met. The same
seed without the floorplan reached 87.66 MHz. The other three seeds have not
been run with the floorplan.

On the netlist of 43a07ad (synthesis `f88a4062fd09a2d0`), with the copies
moved into the reset synchronizer, seeds 1 and 2 without the floorplan reached
86.39 and 78.30 MHz on `clk_core`. With the block RAM regions the same seeds
reached 94.73 and 98.48 MHz and met every clock, and their bands held 74.7 to
89.1% of their LUTs (port 0 the fullest), and the placement of seed 2 kept
each port in its band. The release runs of 98b75c7
are made with the floorplan. Seed 3 met every clock there too (99.87 MHz),
after 66 minutes of routing, and seed 4 stopped converging with about 29,700
of 303,803 arcs left. The band of port 0 was the fullest at 89.1%, against 74.7% for
port 2, and the derived bands described above replace those fixed rows.

### Seed 4 of release 1.1

Seed 4 of the release run of 98b75c7 stopped converging in router1 and kept
no placed design. We placed it again with the same netlist, script and
command and `--no-route` (the placement is the same, with the same estimate
of 73.35 MHz on `clk_core`), and routed a second copy with router2 and
`--router2-heatmap` to see where the overused wires are. The table compares
it with seed 2, which routed. The band figures are from
`flow/band_report.py` on the placed designs, the overuse from the router2
heat maps.

| Measure | seed 2 | seed 4 |
|---|---|---|
| LUTs placed in the rows of band 0 (27 to 48) | 79.2% | 78.8% |
| LUTs of port 0's engine region placed outside it | 3,812 | 4,072 |
| LUTs of port 2's engines in columns 105 to 124, rows 36 to 47 | 139 | 355 |
| nets across the edge of bands 1 and 0 (rows 26 and 27) | 1,453 | 1,590 |
| router2 overused wires, iteration 20 | 268 | 380 |
| router2 overused wires, iteration 40 | 59 | 78 |
| overuse at iteration 40 in band 0, and in columns 105 to 124 | 24, 30 | 56, 70 |

The coarse figures hardly differ. Both placements fill band 0's rows to
about 79%, not to the 89.1% the script planned, because about 4,000 of the
pair's LUTs spill into the neighbouring bands, and the wire demand
estimated from bounding boxes is even a little lower on seed 4. What differs
is where the last overused wires are. At iteration 40, 36 of seed 4's 156
lie in columns 105 to 124 of rows 36 to 47, against 8 of 118 on seed 2, and
34 in columns 60 to 85 of band 3, against 12. The first place is the right
end of band 0, next to the output column and the output side's block RAMs in
row 46. The output column is not held, and in both placements the engines
of ports 0 and 2 fill it (1,100 to 1,600 LUTs each in columns 117 to 124),
while the result merger sits further in (columns 97 to 117). On seed 4 the
engines of port 2 also climb into that corner of band 0, so three units meet
there. The nets that stay overused are mostly those of the engines of ports
0 and 3. Router1 does not report where its overuse is, so we have not shown
that its stall was in the same places.

Router2 did finish seed 4, in 552 s and 198 iterations, but its routes are
slow: `clk_core` 81.85 MHz, `clk_rx[0]` 97.97 MHz, `clk_rx[1]`
119.52 MHz and `clk_tx` 115.97 MHz, all missed. So the placement of seed 4
can be routed, and router1's failure on it is one of convergence, not of
wires that do not exist.

### Derived bands on the 18-slot netlist

The four seeds of commit 082e32c, which derives the bands, were placed and
routed side by side on the 18-slot netlist with the flow's command line
(`--placer static`, router1). All four used the layout in the Bands table.

| Clock | Target | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 90 MHz | 104.20 | 104.78 | not routed | 98.72 |
| `clk_tx` | 125 MHz | 137.12 | 134.73 |  | 123.67, missed |
| `clk_ctrl` | 50 MHz | 132.66 | 124.81 |  | 137.46 |
| `clk_rx[0]` to `[3]` | 125 MHz | 160.05, 152.95, 143.45, 150.26 | 160.75, 160.05, 145.43, 150.90 |  | 165.70, 147.38, 145.05, 153.92 |
| capture, ports 2 and 3 | 250 MHz | 435.92, 442.67 | 413.22, 449.24 |  | 453.31, 475.29 |
| estimate after placement, `clk_core` |  | 81.14 | 86.81 | 86.02 | 75.06 |
| routing time |  | 16 minutes | 20 minutes | stopped after 67 minutes | 11 minutes |

The placements fill the band rows to 80 to 84% as placed (port 0's band to
80.1% on seed 2, against the 84.4% the script plans, because about 3,100 of
its LUTs are placed outside it). The slowest `clk_core` paths of seeds 2, 1
and 4 stay inside one engine (the key store read data of port 1 on seed 2,
a parser's word pop on seeds 1 and 4), with 7.2 to 7.8 ns of routing. The
`clk_tx` path on every seed, also in release 1.1, is the logic after the
request synchronizer of a port's credit crossing (`storage[p].credit_crossing`),
about 2.0 ns of logic in ten LUT levels and 5.3 to 6.1 ns of routing, and it
misses on seed 4 by 0.09 ns. Those cells are matched to the engine region but
are not held, and they are placed at the left edge beside the receive logic.

Seeds 2 and 1 met every clock, with `clk_core` at 104.20 and 104.78 MHz
against 98.48 and 94.73 MHz on release 1.1, and seed 4 met `clk_core` at
98.72 MHz and routed in 11 minutes. Seed 3 did not finish. Its router1 run
went from 131,538 arcs left to 124,468 over 35 minutes, fell to 70,023 in the
next 6 minutes and then rose again to 70,964, at 50 to 240 s a batch of 1,000
iterations, and it was stopped after 67 minutes of routing. A second copy of
seed 3 routed with router2 finished in 357 s but at 77.58 MHz on
`clk_core` (`clk_rx[2]` 110.29 MHz, `clk_tx` 114.36 MHz). Its heat maps
put the last overused wires around the block RAM rows inside the engine bands
(columns 84 to 95 of rows 80 to 87 in band 3, and column 100 of rows 64 to 75
in band 2), not in the corner that held them on seed 4 of release 1.1. With the
derived bands the fullest band went from 89.1% to 84.4% of its plan, and the
seeds that routed reached a higher core clock than those of release 1.1.
The netlists differ (two more comparator slots a bank), so this is no
controlled comparison. One seed in four still stalls in router1, now at a
different place.

### Release 2.0

The release netlist of e2a138f (69,710 logic cells, 83.3%) was placed on the
four seeds with the derived bands and the capture regions, on e2a138f and
again on edf7e2f, which only makes seed 4 the committed seed. The two runs
gave the same figures. Seeds 4 and 1 met every clock, at 102.04 and
95.57 MHz on `clk_core` from estimates of 88.82 and 74.16 MHz after
placement. Seeds 2 and 3 stalled in router1 with about 70,000 and 89,000
arcs left and were stopped. The bands held 86.2, 86.5, 82.2 and 81.3% of
their LUTs as planned, and 83.5, 82.2, 81.5 and 86.3% of the LUT bels of
their rows in use as placed on seed 4. The fullest band is thus lower than
in release 1.1 (89.1%), but two seeds in four stalled against one, so the
band fill alone does not decide whether router1 finishes.

### Release 2.1

The release netlist of f5f0251 (76,671 logic cells, 91.7%) was placed on the
four seeds without the bands, with the capture regions only, in ``make -j10
full`` on a clean checkout. All four seeds met every clock, at 97.21, 90.30,
95.21 and 97.01 MHz on `clk_core` (seeds 4, 1, 2 and 3) from estimates of
69 to 78 MHz after placement, in 783 to 1,080 s of routing. The placement
of the committed seed 4, coloured by unit, is runs/pnr/placement_seed4.png.


## Parser regions

The parsers decided the core clock in every failing run, so we tried holding
them alone in generous regions, on the 18-slot netlist with seed 2. Every
cell under `storage[p].engines.engines[e].unit.parse`, with the cells of its
clusters (about 2,700 LUTs and 1,720 flip-flops an engine), was held in the
engine region of its band, which it shared with the rest of the pair. A pair's two parsers then take about a third of their region
(5,449 of 17,072 LUTs for port 0). The block RAMs were held as before.

This time the static placer legalised. The strict legalisation of all 71,190
cells ended about 8 minutes after nextpnr started, as fast as with the block
RAMs alone, at a wire length of 483,979 against 457,663 for the block RAMs
alone. Its annealing refinement then slowed down. It reached its iteration 10
(wire length 401,316, against 392,694 at the same iteration without the parser
regions) within 5 minutes and printed nothing more in the next 15 minutes, while
runs without them on the same machine went from iteration 10 to 20 in about
4 minutes and ended at iteration 39. We
stopped it after 27 minutes, so it has no timing estimate and was not routed,
and the cause of the slow refinement was not found. Parser regions are not in
the flow, and whether they bound the parsers' spread enough to pay for
themselves is still open.



# Release 2.2

## The netlist with the carry-chain predicate

The netlist of branch rc (release 2.1's training, the nested-object entry,
the ring queue flags, the key store change and the predicate's ANDs on carry
chains) packed into 79,188 logic cells, 94.7% of the die. Its four seeds
were placed side by side without the floorplan while other runs shared the
machine:

| Seed | Estimate after placement | Routed clk_core | Other clocks |
|---|---|---|---|
| 1 | 69.02 MHz | 91.85 MHz | met |
| 2 | 67.57 MHz | 83.82 MHz, missed | clk_rx[2] 119.70 MHz, missed |
| 3 | 69.92 MHz | stalled in router1 with 245,979 arcs left after 746 s of routing, stopped by hand | |
| 4 | 70.84 MHz | 13,962 arcs left after 2,398 s of routing when last read | |

The worst path of seed 2 ran from the parser's `pair_class0` through the
tokenizer's next state to the clock enable of `pair_byte0`, 1.84 ns of logic
and 10.10 ns of routing, with the parser of engine 1 of port 1 spread from row
7 to row 55. The predicate went back to its release 2.1 logic for the
release run.

## The release netlist of 1e738ce

The release netlist packed into 77,965 logic cells (93.2%). In `make -k
-j10 full` all four seeds started at 03:27 UTC with the limit of 3,600 s:

```
seed 4: ERROR: Max frequency for clock '$glbnet$clk_core': 87.07 MHz (FAIL at 90.00 MHz)
seed 1:  217000 |  46304  170483 |  529   471 |  205272|  102.61  1727.12|
seed 2:  501000 | 131490  364934 |  490   510 |   70165|   41.60  1636.59|
seed 3:  178000 |  39780  138216 |  645   355 |  233633|  236.64  1546.20|
```

Seed 4 routed and met every clock but clk_core. Seeds 1, 2 and 3 were down to
tens of seconds per thousand router1 iterations, their last lines above, and
were stopped at the limit. The estimates after placement were 64.83, 54.90,
78.87 and 88.87 MHz on seeds 4, 1, 2 and 3.

The worst clk_core path of seed 4 runs from `parse.depth` of engine 1 of port
1 through four LUTs of `key.goes_on` and two of `enters_next` to the flip-flop
`enters_here`, the decision to enter an object before its key's result: 1.48 ns
of logic and 10.01 ns of routing, with hops from (49,88) to (98,60) and from
(99,55) to (56,80). `flow/unit_extent.py` on the placed seed shows why: the
engine pair of port 1 holds 90% of its cells in columns 31 to 121 and rows 41
to 89, and every pair spans at least 50 columns and 45 rows.

The band floorplan was tried on the release netlist too. Its check refuses it
before placement:

```
region engines1 needs 15854 of its 15936 LUTs, more than 90%
region engines0 needs 14117 of its 14560 LUTs, more than 90%
regions engines1, receive1, engines0, receive0, output, registers, lanes1, lanes0 need 108 DP16KD and share 104
```

So neither placement keeps its margin at this fill, and the 5% margin that
was aimed at on four seeds is not reached. The causes are the fill and the
new entry decision, which sits on a path of six LUT levels from the depth
counter. Registering the entry decision and making room in the receive port
are the fixes that follow. Crossings, hold, the bitstream and the capture
delays were not checked, because their targets wait for a committed seed that
meets timing.

## The trimmed netlist with 204 DP16KD

The value, parser, receive, ring and output changes of this release took the
card from 77,965 to 71,751 logic cells (85.8%) at the same 204 DP16KD
(synthesis 5c4d459384dd2914, on the integration branch before the training
fix). Its four seeds were placed side by side with the flow's command line
while unit tests shared the machine:

| Seed | Estimate after placement | Routed clk_core | Other clocks | Routing time |
|---|---|---|---|---|
| 1 | 76.26 MHz | 94.58 MHz | clk_rx[3] 117.83 MHz, missed | 1,807 s |
| 2 | 70.25 MHz | 92.46 MHz | met, clk_tx 129.68 MHz | 1,499 s |
| 3 | 66.41 MHz | 86.10 MHz, missed | met | 1,300 s |
| 4 | 73.62 MHz | stopped by hand after 1,643 s with 312,461 of 317,513 arcs left | | |

Seed 4 stalled from its first minute. Its arcs left never fell below
312,000 while each batch of 1,000 iterations grew from 1 s to 207 s. Seed 1
missed clk_rx[3] in the read side of port 3's capture crossing, a path of
carry chains and LUTs that stays within rows 90 to 93 of columns 2 to 4 and
still took 6.0 ns of routing, so that corner was crowded. The worst
clk_core path of seeds 2 and 3 is the key compare in `parser_key`, from
`compare_bytes` through the equality tree to `result_complete`, with one hop
of 3.4 and 3.9 ns:

```
routing  3.90  9.51 Net storage[2].engines.engines[0].unit.parse.key.high_equal_held_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z[2] (44,85) -> (51,12)
Info: 2.02 ns logic, 9.60 ns routing
```

On seed 3 the key store of port 2 lies on block RAM rows 46, 70 and 82 and
the parser's compare bytes on row 88, while the result registers of the same
parser sit on rows 12 to 15. `flow/unit_extent.py` on seed 2 shows every
engine pair with block RAMs on all four block RAM rows and spread over rows
3 to 91:

```
unit_extent: engine pair, port 0     20705  columns  25 to 121  rows  6 to 90  centre  78.9, 40.0  RAM rows 22:18 46:11 70:4 82:6
unit_extent: engine pair, port 3     20717  columns  25 to 119  rows  3 to 90  centre  66.4, 45.1  RAM rows 22:5 46:6 70:13 82:15
```

With 204 of 208 DP16KD every block RAM row is full, so the placer has no
choice of site for any block RAM, and each pair is pulled over the whole
height of the die. Every netlist of this release with 204 DP16KD lost at
least two of its four seeds to a stall or a missed clock (1e738ce four, the
netlist with the carry-chain predicate two of the three that finished or
stalled, this one three), while release 2.1 with 188 DP16KD met every clock
on all four seeds. The release netlist therefore keeps the displacement
tables of the parsers and the loss notice stores of the receive ports in LUT
RAM (188 DP16KD, 73,186 logic cells, a8dba36).

## Router2 on a stalled seed

Seed 3 of 1e738ce (synthesis 73c7f1c9f07c173f), which stalled in router1
with 233,633 arcs left in the release run, was placed again with the same
command (estimate 88.87 MHz, as in the release run) and routed with
`--router router2 --tmg-ripup`. Its overused wires fell to 8,254 at
iteration 20 and rose again to 36,451 at iteration 34, while the timing
failures it counted rose from 11 to 10,028, so it was stopped after about 40
minutes of routing:

```
Info:     iter=20 wires=1477815 overused=8254 overuse=8286 tmgfail=546 archfail=NA
Info:     iter=34 wires=1564337 overused=36451 overuse=37003 tmgfail=10028 archfail=NA
```

Router2 is no way out at that fill either, and the flow keeps router1.

## The band floorplan on the release netlist

At 87.6% fill the band floorplan still does not keep its margin. Its check
refuses the release netlist of a2ab5f3 before placement, as it refused the
netlist of a8dba36 (engines1 13,212 of 14,576 LUTs, receive1 3,493 of
3,864):

```
RuntimeError: floorplan: region engines1 needs 13101 of its 14272 LUTs, more than 90%; region engines0 needs 13133 of its 14448 LUTs, more than 90%
```

So only the placement without the floorplan was run for the release.

## The release netlist of a2ab5f3

The release netlist (synthesis 273ac7544106c0b2 of a2ab5f3, 73,245 logic
cells, 87.6%, and 188 of 208 DP16KD) was placed on all four seeds side by side in `make -k
-j10 full` on a clean clone, with the flow's command line and without the
floorplan. Every seed routed, in 738 to 895 s of routing, with no batch of
router1 over a few seconds:

| Clock | Target | Seed 4 (committed) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| clk_core | 90 MHz | 99.39 MHz | 98.01 MHz | 95.18 MHz | 87.41 MHz, missed |
| clk_ctrl | 50 MHz | 121.14 MHz | 127.06 MHz | 128.65 MHz | 113.91 MHz |
| clk_rx[0] | 125 MHz | 152.67 MHz | 155.28 MHz | 132.17 MHz | 135.91 MHz |
| clk_rx[1] | 125 MHz | 143.47 MHz | 133.28 MHz | 143.08 MHz | 156.91 MHz |
| clk_rx[2] | 125 MHz | 128.09 MHz | 131.56 MHz | 142.47 MHz | 139.74 MHz |
| clk_rx[3] | 125 MHz | 144.97 MHz | 119.25 MHz, missed | 145.54 MHz | 140.33 MHz |
| clk_tx | 125 MHz | 149.93 MHz | 150.88 MHz | 144.55 MHz | 122.43 MHz, missed |
| capture, port 2 | 250 MHz | 489.24 MHz | 477.78 MHz | 493.83 MHz | 489.00 MHz |
| capture, port 3 | 250 MHz | 438.02 MHz | 458.93 MHz | 478.01 MHz | 459.35 MHz |
| estimate after placement, clk_core | | 81.43 MHz | 72.75 MHz | 77.36 MHz | 68.46 MHz |
| routing time | | 742 s | 895 s | 813 s | 738 s |

```
timing: build/pnr/3ab9a43898783f84/seed3/report.json: NOT MET
timing: 2 passed, 2 failed
```

The committed seed 4 and seed 2 meet every clock, which is what the release
needs, and nextpnr printed no hold violation on any seed. Seed 4 has 10.4%
of margin on clk_core and seed 2 5.8%. The aim of 5% on every seed is not
met. Seed 3 misses clk_core and clk_tx, and seed 1 misses clk_rx[3]:

- The worst clk_core path of seed 4 stays within one parser of port 3, from
  the word buffer through the byte classify to the pair queue (`queue_first`),
  in columns 64 to 73 and rows 45 to 55: 2.19 ns of logic and 7.87 ns of
  routing. This is the path that the engine pair placed alone has as its
  worst too.
- Seed 3's clk_core path is the loop of a parser's event queue of port 1,
  from `events.head` to `entry_pop` and back, whose cells lie at columns 32
  and 103 of rows 71 to 74, so two hops take 3.35 and 3.37 ns (1.84 ns of
  logic, 9.60 ns of routing). Its clk_tx path is the credit serializer of
  port 2, from `check` to the enable of `credit_line`, spread from (88,86)
  over (43,80) to (91,93) (0.94 ns of logic, 7.23 ns of routing).
- Seed 1's clk_rx[3] path is the one of the trimmed netlist's seed 1, the
  read side of port 3's capture crossing, carry chains and LUTs within
  columns 2 to 4 of rows 90 to 93 (2.48 ns of logic, 5.90 ns of routing).
  Those rows are the corner below the capture region of port 3, where the
  capture logic, the lane decode and the pins' own cells crowd the few
  tiles that the crossing's read side can use.

`make crossings` failed in the run on a2ab5f3, because the crossing table of
the specification did not name the link monitor's synchronizer of the
training restart toggle, which release 2.2 added:

```
crossings: FAIL synchronizer registers.monitor[0].link.restart_sync (sync_bit) is not in the table
crossings: 115 instances in 30 rows checked, 4 failures
```

The row of the `rx_alive` toggle now names it too (bb0b6f7, documents only),
and `make crossings crossings-fault` on the same clone at bb0b6f7, with the
routed design of a2ab5f3, passes:

```
crossings: 119 instances in 30 rows checked, 0 failures
crossings-fault: tightened bound, renamed synchronizer and failing hold path caught
```

The worst hold slack is 0.316 ns in the fabric (clk_core, clk_rx[0]) and
0.466 ns on the I/O paths. `make capture-delays` reads at most 1.009 ns
(port 2) and 1.016 ns (port 3) from an IDDRX1F output into a capture RAM on
seed 4, and the divider flops of ports 2 and 3 lie 1.132 and 1.069 ns from
their global buffers at X3/Y46. The routed configuration of seed 4 packs
with `ecppack --compress` into a bitstream of 1,832,493 bytes, which is not
committed. The placement picture is runs/pnr/placement_seed4.png.

| | Release 2.1 (f5f0251) | 1e738ce | Release 2.2 (a2ab5f3) |
|---|---|---|---|
| Logic cells at pack | 76,671 (91.7%) | 77,965 (93.2%) | 73,245 (87.6%) |
| DP16KD | 188 | 204 | 188 |
| Seeds routed | 4 of 4 | 1 of 4 | 4 of 4 |
| clk_core, seeds 4, 1, 2, 3 | 97.21, 90.30, 95.21, 97.01 MHz | 87.07 MHz, three stopped | 99.39, 98.01, 95.18, 87.41 MHz |
| clk_tx, seeds 4, 1, 2, 3 | 155.91, 161.11, 154.92, 159.80 MHz | 143.74 MHz, three stopped | 149.93, 150.88, 144.55, 122.43 MHz |
| Seeds meeting every clock | 4 | 0 | 2 (4 and 2) |
| Worst hold slack, fabric and I/O | 0.316 and 0.466 ns | not checked | 0.316 and 0.466 ns |

# Release 2.3

## Seeds of fb09020

fb09020 holds the parser's conversion on a full event queue and adds a
discard for a data slot where a frame's /T/ is due. Its netlist (synthesis
bf442b7a88ef366b) was placed on four seeds side by side in a working build
(`make -j4 pnr-seeds`):

| Seed | clk_core | Other clocks |
|---|---|---|
| 4 (committed) | 94.93 MHz | met |
| 1 | 81.70 MHz, missed | clk_rx[3] 121.29 MHz, missed |
| 2 | 90.75 MHz | clk_rx[1] 121.55 MHz, missed |
| 3 | router1 at 162 s a batch with about 64,600 arcs left after 2,093 s, stopped by hand | |

Only the committed seed met every clock. The receive misses of seeds 1 and 2
are the same path, from the framer's registers through four LUT levels to
`commit`, then `commit_store` and the gap and descriptor logic of
`rx_commit`:

```
clk-to-q  0.40  0.40 Source storage[1].receive.framer....Q
routing   2.09  6.23 Net storage[1].receive.committed.commit_store_..._Q[3] (37,28) -> (36,63)
setup     0.00  8.23 Source storage[1].receive.framer.gap_pending_TRELLIS_FF_Q.CE
1.65 ns logic, 6.57 ns routing
```

The first four levels were the 32-bit compare of the CRC register with all
ones. Seed 1's clk_core path is the event queue's pop loop of engine 0 of
port 2, with its result RAM and emit logic placed 50 columns from its entry
RAM (two hops of 3.34 ns), as on seed 3 of release 2.2.

## Fix

7fae008 registers the compare (`crc_match`) beside the CRC register, loaded
with the compare of the next CRC value wherever the CRC register loads, so it
equals the old compare in every cycle. A simulation check compares the two,
and `make rx-crc-match-fault` shows it fire on a compare that never rises.
The event queue loop was not changed.

## Release run on 310361f

`make -k -j10 full` on a clean clone of 310361f (synthesis 5c7a762b4529ed56)
placed the four seeds side by side, 00:49 to 01:57 UTC. Seeds 4 and 3 met
every clock, so the release's rule holds:

```
timing: build/pnr/b4f152b995749b1e/seed4/report.json: every clock met
timing: build/pnr/b4f152b995749b1e/seed3/report.json: every clock met
timing: build/pnr/b4f152b995749b1e/seed2/report.json: NOT MET
pnr-one: seed 1 stopped at its limit of 3600 s
timing: build/pnr/b4f152b995749b1e/seed1/report.json: NOT FINISHED
```

| Clock | Target | Seed 4 (committed) | Seed 3 | Seed 2 | Seed 1 |
|---|---|---|---|---|---|
| clk_core | 90 MHz | 91.41 MHz | 94.76 MHz | 94.76 MHz | stopped at 3,600 s, router1 with 199,029 arcs left |
| clk_ctrl | 50 MHz | 116.39 MHz | 136.00 MHz | 137.57 MHz | |
| clk_rx[0] to [3] | 125 MHz | 129.25, 160.03, 146.18, 137.53 MHz | 151.26, 130.87, 138.81, 142.90 MHz | 129.38, 149.68, 123.41 (missed), 127.26 MHz | |
| clk_tx | 125 MHz | 150.58 MHz | 137.29 MHz | 135.32 MHz | |
| capture, ports 2 and 3 | 250 MHz | 452.69, 459.77 MHz | 445.04, 458.09 MHz | 438.79, 456.20 MHz | |
| estimate after placement, clk_core | | 66.35 MHz | 79.29 MHz | 75.80 MHz | 72.64 MHz |
| routing time | | 912 s | 967 s | 1,969 s | |

Seed 2 misses clk_rx[2] on the path from a decode table DP16KD of port 2,
placed at column 109, to its lane logic at column 43 (4.10 ns clock to
output and a hop of 2.81 ns). Seed 1 ran at 44 to 157 s a batch of 1,000
iterations from about 200,000 iterations on and was stopped by the flow's
limit. The worst clk_core path of seed 4 runs inside the parser of engine 0
of port 2, from the tokenizer's lost flag to the clock enable of its word
pop, 1.84 ns of logic and 9.10 ns of routing. No seed reaches the aim of
94.5 MHz on clk_core with every clock met except seed 3.

The band floorplan's check refuses this netlist too: `make pnr-one SEED=1
FLOORPLAN=1` on the same clone stops with `region engines0 needs 13620 of its
14784 LUTs, more than 90%`.

`make crossings` on seed 4: 119 instances in 30 rows, 0 failures, worst hold
0.351 ns in the fabric and 0.457 ns on the I/O paths. `make capture-delays`
reads at most 1.083 ns (port 2) and 1.009 ns (port 3). The bitstream of seed
4 packs into 1,838,452 bytes, not committed. The placement picture
placement_seed4.png is that of this seed.

| | Release 2.2 (a2ab5f3) | Release 2.3 (310361f) |
|---|---|---|
| Logic cells at pack | 73,245 (87.6%) | 73,383 (87.7%) |
| Committed seed 4, clk_core | 99.39 MHz | 91.41 MHz |
| Other seeds on clk_core | 98.01, 95.18, 87.41 MHz | 94.76, 94.76 MHz, one stopped |
| Seeds meeting every clock | 4 and 2 | 4 and 3 |
| Worst hold slack, fabric and I/O | 0.316 and 0.466 ns | 0.351 and 0.457 ns |
| Bitstream | 1,832,493 bytes | 1,838,452 bytes |
