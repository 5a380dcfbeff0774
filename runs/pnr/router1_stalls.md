# Router1 stalls of release 2.0

## Where the stall is

Seeds 2 and 3 of the release netlist (synthesis 55c64f5e5d4bd62e) were placed
again with the flow's command line and `--no-route`. The placements came out
as in the release run, with the same estimates after placement (83.54 and
79.50 MHz on clk_core). Each placed design was then routed three ways from its
JSON with `--no-pack --no-place`: router2 with `--router2-heatmap`, router1
with `--debug-router`, and router1 with `--debug-router` and the clock
constraints put back by a `--pre-route` script. The first two lost the
constraints of the LPF on reloading and routed against nextpnr's default
target, so only the third is timing-driven like the flow. The debug output was
filtered and counted in windows of 10,000 router1 iterations: the arcs routed
for each net, the tile of each sink and the tile of each wire ripped up.

Router1 with the constraints stalled on seed 2 as the release run did, only
earlier. From iteration 248,000 it stayed near 146,000 arcs left, at 40 to
127 s a batch of 1,000, and it was stopped at iteration 259,570 after 1,277 s
of routing. In its last 9,570 iterations it routed 9,335 arcs of one net,
`rst_core_pair[2]`, the core reset of port 2's engine pair, and most of the
rest belonged to the other pair resets:

```
Info:     258000 |    49026     207572 |  480   520 |    146096|      83.31    1149.37|
Info:     259000 |    49443     208155 |  417   583 |    146239|     127.15    1276.52|
window 250,000-259,570: rst_core_pair[2] 9,335, rst_core_pair[3] 195, every other net 40 or fewer
```

That reset has 2,825 loads, all but eight of them LSR pins. 978 of them are
in columns 107 to 124 of rows 60 to 79, the right end of band 2's block RAM
row, where both value units of port 2 sit on their table RAMs, and those
tiles were the sinks and the ripped-up wires of the window. The reset has no
timing weight, so router1 rips its arcs up first and routes them again
through the same full tiles. In the window before (200,000 to 300,000)
`rst_core_pair[1]` and `rst_core_pair[2]` took 3,468 and 2,255 of the arcs
routed.

| Tiles, placement of release 2.0 | Seed 2 | Seed 3 |
|---|---|---|
| columns 107 to 124, rows 64 to 78 (LUT fill) | 88% | |
| columns 115 to 124, rows 60 to 69, under the output column | 96% | |
| columns 114 to 124, rows 60 to 79 | | 92% |
| sinks of `rst_core_pair[2]` in columns 107 to 124, rows 60 to 79 | 978 of 2,825 | 894 of 2,825 |
| band 2 value lanes, columns | 100-109, 114-120 | 105-111, 114-120 |
| die | 83.3% | 83.3% |

Router2 routed both placements (seed 2 in 664 s and 339 iterations, seed 3
in 453 s and 198). Its heat maps put the last overuse around the value units'
table RAMs at the right end of every block RAM row: at iteration 40, 60% of
the overuse of seed 2 and 57% of seed 3 lay in columns 85 to 124 within five
rows of a block RAM row, 14% of the die. The hottest tiles of seed 2 were
columns 115 to 120 of rows 68 to 72, where band 2's lanes meet the bottom of
the output column. The overused wires were mostly tile-local inputs (wire
type NONE), not long channels. On all four placements of release 2.0, seeds
1 and 4 too, every value unit took four neighbouring sites between columns 87
and 120, with 81 to 91% of the LUTs around them in use, so the routed seeds
differ from the stalled ones only in how the router's randomness fell.

Router1 without constraints routed seed 3 completely in 980 s and had seed 2
down to 24,965 arcs at 934 s. In those runs too the pair resets were the nets
routed most often (`rst_core_pair[1]` 4,086 and 6,149 arcs in two windows of
seed 2), followed by `rst_rx[3]` and `rst_rx[2]`, whose loads crowd the
receive tiles beside the capture regions of ports 2 and 3.

## Fix

- The four pair resets and the port resets of ports 2 and 3 leave their
  synchronizers through a DCCA onto a global network (rtl/top/scan_card.v,
  with a DCCA model in sim/prims). The card then uses 15 of the 16 global
  networks.
- `flow/floorplan.py` holds every value unit's table RAMs on the sites of its
  row from the receive region to six columns short of the output column, so
  none sits in the corner beside the column (columns 23 to 111 of row 70).
- A first version held the lanes on every other site of that span. Its
  annealing refinement stopped at iteration 10 on all five seeds started
  (fc0e062), spinning in a loop of random draws, and they were stopped after
  about 30 minutes. The contiguous version replaced it (200f204).
- The credit serializer computes its CRC-8 as XOR trees of fixed limit bits
  and registers the whole message before the load, which takes the ten LUT
  levels after the credit crossing out of clk_tx.
- `make pnr-one` stops a seed after `PNR_TIME_LIMIT` seconds (3,600 by
  default), and `flow/timing.py` reports it as not finished with the arcs
  left at its last router1 line, so `make -j full` ends on its own.

## Seeds of the fix

`make -j4 pnr-seeds` on 200f204 (synthesis 96309b7b2cf99e36, the credit
serializer and the reset globals, lanes on contiguous sites) placed and
routed all four seeds side by side, while other engineers' runs loaded the
machine. Every seed finished routing, in 590 to 650 s, and met every clock.
nextpnr printed no hold violation. The netlist routes 306,700 to 307,000
arcs against 313,900 in release 2.0, because the reset loads now hang off
global networks.

```
timing: build/pnr/54b2408d984a5c70-floorplan/seed4/report.json: every clock met
timing: build/pnr/54b2408d984a5c70-floorplan/seed1/report.json: every clock met
timing: build/pnr/54b2408d984a5c70-floorplan/seed2/report.json: every clock met
timing: build/pnr/54b2408d984a5c70-floorplan/seed3/report.json: every clock met
timing: 4 passed, 0 failed
```

| Clock | Target | Seed 4 (committed) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| clk_core | 90 MHz | 102.02 MHz | 107.53 MHz | 104.28 MHz | 104.98 MHz |
| clk_ctrl | 50 MHz | 145.62 MHz | 142.15 MHz | 140.90 MHz | 118.46 MHz |
| clk_rx[0] to [3] | 125 MHz | 159.16, 179.57, 158.15, 143.64 MHz | 156.64, 174.28, 135.59, 146.18 MHz | 159.64, 174.73, 150.56, 140.00 MHz | 157.23, 176.46, 128.52, 143.70 MHz |
| clk_tx | 125 MHz | 140.13 MHz | 135.39 MHz | 137.12 MHz | 125.57 MHz |
| capture, ports 2 and 3 | 250 MHz | 484.97, 489.00 MHz | 477.78, 462.11 MHz | 477.78, 478.01 MHz | 478.01, 489.72 MHz |
| estimate after placement, clk_core | | 84.22 MHz | 89.07 MHz | 82.04 MHz | 88.10 MHz |
| routing time | | 590 s | 625 s | 616 s | 650 s |

The credit crossing no longer shows in clk_tx. Its slowest path on every seed
is now the 8b/10b tables of the transmit gear, from the slot register in
`tx_link` to the held fields, eight or nine LUT levels with 5.4 to 6.3 ns of
routing, which leaves clk_tx below its 10% margin (137.5 MHz) on seeds 1, 2
and 3. Commit 187ffaf splits those tables over two cycles (*Clock and reset
plan*, "Runs").

```
Info:      logic  0.18  7.85 Source transmit.gear.lane[4].lookup.six_entry_LUT4_Z_1.F
Info:    routing  0.12  7.96 Net transmit.gear.lane[4].looked[10] (124,61) -> (124,61)
Info: 1.65 ns logic, 6.31 ns routing
```

`make crossings` on seed 2 checked 103 instances in 29 rows with no failure,
worst hold slack 0.343 ns in the fabric and 0.535 ns on the I/O paths, and
`make crossings-fault` caught its three planted faults. With the crossing
script of release 2.0 the same routed design failed six rows, one for each
global reset, because that script took every DCCA output for an asynchronous
source. `flow/crossings.py` now passes a reset through a DCCA that a register
drives (6467eec).

## Seeds with the two-step encode tables

`make -j4 pnr-seeds` on 187ffaf (synthesis e16bc85b5af7409c) again routed all
four seeds, in 723 to 831 s of routing, and every clock was met with no hold
violation printed. The encode tables no longer show in clk_tx.

| Clock | Target | Seed 4 (committed) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| clk_core | 90 MHz | 102.99 MHz | 101.40 MHz | 110.44 MHz | 102.50 MHz |
| clk_ctrl | 50 MHz | 115.54 MHz | 132.98 MHz | 114.71 MHz | 110.77 MHz |
| clk_rx[0] to [3] | 125 MHz | 167.36, 166.50, 153.49, 128.62 MHz | 165.84, 175.99, 158.00, 138.08 MHz | 167.31, 175.38, 139.00, 142.47 MHz | 171.47, 168.66, 133.67, 146.67 MHz |
| clk_tx | 125 MHz | 162.10 MHz | 158.53 MHz | 140.45 MHz | 134.92 MHz |
| capture, ports 2 and 3 | 250 MHz | 493.58, 453.72 MHz | 495.29, 491.88 MHz | 416.49, 446.43 MHz | 462.11, 479.85 MHz |
| estimate after placement, clk_core | | 85.52 MHz | 85.98 MHz | 84.41 MHz | 79.65 MHz |
| routing time | | 831 s | 818 s | 782 s | 723 s |

Seed 3 still missed the 10% margin of clk_tx (137.5 MHz), and the slowest
clk_tx path of seeds 1, 2 and 3 was one net of 5.6 to 6.7 ns across the die.
Its driver was a single flip-flop that held constant bits of the registered
credit message. Synthesis had merged that register of all four serializers,
and of the transmit link, into one, which then drove loads at both edges:

```
Info:    routing  6.72  7.11 Net output_side.link.ev_tx_stall_TRELLIS_FF_Q_DI_LUT4_Z_D[0] (114,60) -> (9,13)
Info:      setup  0.00  7.41 Source output_side.storage_credit[1].serializer.check_..._TRELLIS_FF_Q.DI
```

Commit e066b6f registers only the limit, its check and the valid flag, and in
its synthesis (c8c351666c1ef103) each serializer keeps 109 flip-flops of its
own. `make merge-smoke` passes on it and fails on a copy with one inverted
check bit. Its four seeds were started at 08:00 UTC and had not finished when
this record was written, so clk_tx with 10% margin on every seed is not yet
shown.

## Time limit

`make pnr-one SEED=5 PNR_TIME_LIMIT=1500` on 200f204 was stopped by its limit
while routing and failed as the summary would report it:

```
pnr-one: seed 5 stopped at its limit of 1500 s
timing: not finished, 42,740 of 306,686 arcs left after 465 s of routing (iteration 372,000)
timing: build/pnr/54b2408d984a5c70-floorplan/seed5/report.json: NOT FINISHED
make: *** [mk/flow.mk:85: pnr-one] Error 1
```

`make pnr-timing-check` runs the summary on logs of a finished seed, of a seed
stopped in router1 (with a line cut by the stop) and of a seed stopped in the
placer. With the summary of release 2.0 it fails, because that summary took
the placer's estimates in the log for figures.

## The release 2.1 netlist

The release netlist of 9624771 (synthesis b0e63ba2d232850b) adds the lane
training of every storage lane and the two engine changes, and it fills
76,671 of 83,640 logic cells (91.7%) against 69,710 (83.3%) in release 2.0.
In `make -j8 full` on a clean clone of 9624771 every seed stopped in the
floorplan script before placement, because no band split keeps a tenth of
its LUTs free at that fill:

```
RuntimeError: floorplan: region engines1 needs 13709 of its 14688 LUTs, more than 90%;
region engines0 needs 14824 of its 15288 LUTs, more than 90%; ...
```

Two placements were then run side by side on the same netlist. With the
check taken to 100% (a copy of the flow, not committed), seed 4 placed with
an estimate of 89.07 MHz on clk_core and stalled in router1, with 243,274
arcs left at iteration 158,000 and batches of 57 to 62 s, and was stopped.
Seed 1 routed with clk_core at 105.72 MHz but missed clk_rx[2] at 120.95 MHz.
Without the floorplan (`FLOORPLAN=0`), all four seeds routed and met every
clock, from estimates of 69 to 78 MHz on clk_core. The capture logic of ports
2 and 3 stays held at its pins either way. Commit 221f31c makes placement
without the floorplan the default; nextpnr's command line for each seed is the
one of those runs.

The reset globals of this record carry the fix of the router1 stall without
the floorplan too. The routing took 766 to 1,110 s a seed on 9624771, and
783 to 1,080 s on f5f0251 with the same clock figures.

## Release 2.0 and 2.1

Release 2.0 is `make -j4 pnr-seeds` on a clean clone of edf7e2f (runs/pnr,
Release 2.0). Release 2.1 is the place and route of `make -j10 full` on a
clean clone of f5f0251, placed without the floorplan (runs/release). Every
seed finished routing in 783 to 1,080 s, and nextpnr printed no hold
violation on any of them.

| Seed | Clock or figure | Release 2.0 | Release 2.1 |
|---|---|---|---|
| 4 (committed) | clk_core | 102.04 MHz | 97.21 MHz |
| | clk_tx | 131.04 MHz | 155.91 MHz |
| | every clock met | yes | yes |
| 1 | clk_core | 95.57 MHz | 90.30 MHz |
| | clk_tx | 137.38 MHz | 161.11 MHz |
| | every clock met | yes | yes |
| 2 | clk_core | not finished, 70,258 of 313,967 arcs left | 95.21 MHz |
| | clk_tx | | 154.92 MHz |
| | every clock met | no, stopped after 22 minutes of routing | yes |
| 3 | clk_core | not finished, 88,765 of 313,877 arcs left | 97.01 MHz |
| | clk_tx | | 159.80 MHz |
| | every clock met | no, stopped after 17 minutes of routing | yes |
