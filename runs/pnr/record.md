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

## What limits the core clock

Every attempt so far has left the core clock near 83 MHz, and the limit is
the placement of the parsers, not their logic. Out of context the engine pair
reaches 116.82 MHz, and in the card the same paths spend five times their logic
delay in routing. The band floorplan would bound each parser's spread, but the
static placer could not legalise logic regions at the card's 80% fill, and
the router did not converge on the block RAM regions. What is left to try:
the netlist with the table bus slices kept apart, routed to the end,
regions for the parsers alone with room to spare around them, a placer run
per band out of context, and logic kept out of the parser's pair load and
take decision so that the loop holds fewer LUT levels.
