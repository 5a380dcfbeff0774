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
bitstream of 1,754,043 bytes, which is not committed.
