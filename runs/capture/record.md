# Capture logic of ports 2 and 3 held at its pins

`make io-pin-pnr` on 3276689 missed the 250 MHz capture of port 3. The band
floorplan holds only block RAMs, and the placer put the capture LUT RAM of
port 3 in columns 51 to 56 of rows 64 to 67, far from its pins in rows 83
and 86. nextpnr stops there without writing the routed design, so the same
command was run by hand with `--timing-allow-fail --write`, which gave the
same 220.31 MHz, and `flow/capture_delays.py` read that design:

```
ERROR: Max frequency for clock '$glbnet$rx_clk_p[3]$TRELLIS_IO_IN': 220.31 MHz (FAIL at 250.00 MHz)
capture delays: capture3 rx_lane_p[15]$tr_io$IOL (86): 3.971 ns to the RAM, 3.792 ns to the first pair register
capture delays: capture3 placed in columns 51 to 56, rows 64 to 67, worst 3.971 ns to the RAM
```

The fix is a second pre-place script, `flow/capture_place.py`, which holds
each capture FIFO's write side and the divider flops in regions derived from
the pins (Floorplan, section "Capture logic at the pins"). nextpnr accepts
`--pre-place` twice and runs the scripts in order, which a two-script run on
a one-flop design showed, so `flow/floorplan.py` is unchanged.

The first version (663735c) held only the regions. The pin test met, but
seeds 2 and 1 of the card reached the logic legaliser
(`Strict legalising 71190 cells...`) 6 minutes after the start, were still
in it 11 minutes later, and were stopped. The fix (6b05765) keeps every
other fabric cell out of the 45 tiles of the regions. With it both seeds had
left the legaliser 8 minutes after the start, and seed 1 with the floorplan
alone (run by hand without the capture script) had left it after 10.5
minutes.

| Run | clk_cap[2] | clk_cap[3] | worst route into the RAM, port 2 / port 3 |
|---|---|---|---|
| `make io-pin-pnr`, 3276689 | 313.09 MHz | 220.31 MHz, missed | 2.63 / 3.97 ns |
| `make io-pin-pnr`, e00046b | 478.01 MHz | 487.09 MHz | 1.26 / 1.13 ns |
| card seed 2, 6b05765 | 492.85 MHz | 496.03 MHz | 1.13 / 1.00 ns |
| card seed 3, 6b05765 | 486.14 MHz | 479.85 MHz | 1.01 / 1.00 ns |

The card runs are `make pnr-seeds SEEDS="2 1"` and then `make pnr-one
SEED=3` on 6b05765 (synthesis b57abba128aa9324, the 18-slot netlist of
3276689, floorplan on). They are the first runs of that netlist through the
whole card. The capture script and the other flow inputs are the same on
e00046b, so the stage folder (`e55923b696ff371d-floorplan`) is the same
there. Seed 2 placed and routed in 31 minutes (819 s of routing) and seed 3
in 37 minutes (1157 s), and both met every clock with no hold violation in
their logs. `make capture-delays` and `make crossings` read the routed design
of seed 2:

```
capture delays: capture2 placed in columns 2 to 4, rows 49 to 53, worst 1.127 ns to the RAM
capture delays: capture3 placed in columns 2 to 5, rows 83 to 87, worst 1.002 ns to the RAM
capture delays: storage[2].phy.primary_capture.half_TRELLIS_FF_Q to its global buffer at X67/Y0: 5.514 ns
capture delays: storage[3].phy.primary_capture.half_TRELLIS_FF_Q to its global buffer at X67/Y0: 5.070 ns
crossings: hold of the I/O capture path in rx_clk_p[2]: worst 0.459 ns at storage[2].phy.primary_capture.crossing.lane[2].ram.0.0$DPRAM_COMB3.WAD3
crossings: hold of the I/O capture path in rx_clk_p[3]: worst 0.457 ns at storage[3].phy.primary_capture.crossing.lane[1].ram.0.0$DPRAM_COMB3.WAD3
crossings: 103 instances in 29 rows checked, 0 failures
```

| Clock | Target | Seed 2 | Seed 3 | Seed 1 |
|---|---|---|---|---|
| clk_core | 90 MHz | 99.89 MHz | 100.75 MHz | not routed |
| clk_ctrl | 50 MHz | 124.88 MHz | 122.96 MHz | |
| clk_rx[0] | 125 MHz | 171.38 MHz | 163.77 MHz | |
| clk_rx[1] | 125 MHz | 158.55 MHz | 150.44 MHz | |
| clk_rx[2] | 125 MHz | 155.28 MHz | 146.28 MHz | |
| clk_rx[3] | 125 MHz | 160.08 MHz | 141.14 MHz | |
| clk_tx | 125 MHz | 132.59 MHz | 141.52 MHz | |
| clk_cap[2] | 250 MHz | 492.85 MHz | 486.14 MHz | |
| clk_cap[3] | 250 MHz | 496.03 MHz | 479.85 MHz | |
| estimate after placement, clk_core | | 78.72 MHz | 84.54 MHz | 81.21 MHz |
| I/O capture hold, clk_cap[2] / clk_cap[3] | | 0.459 / 0.457 ns | 0.488 / 0.485 ns | |

Seed 1 stopped converging in routing. Its arcs left stayed near 206,000 from
the 145,000th iteration on, while a batch of 1,000 iterations took 47 to
206 s, and it was stopped after 2840 s of routing:

```
Info:     140000 |    18769     121220 |  130   870 |    208206|       1.00     162.65|
Info:     160000 |    27135     132854 |  625   375 |    206103|     198.62    1429.30|
Info:     171000 |    32105     138884 |  494   506 |    206432|     206.23    2840.49|
```

The same seed placed with the floorplan alone, without the capture script,
stalled in the same way near 157,000 arcs left (batches of 27 to 101 s after
the 215,000th iteration) and was stopped after 1384 s of routing, so the stall
belongs to the seed and the netlist rather than to the capture regions. The
band of port 0 holds 92.8% of its LUTs on this netlist, against 89.1% in the
release run, where seed 4 stalled in the same way.

Not checked: the routes of the release 1.1 card runs were not read, so the
card has no before figure for the routes, and seed 4 was not run. `make
crossings` was read on seeds 2 and 3 and found no failure in either. The divider flops now sit at their
clock pins, 5.07 and 5.51 ns of routing from the global buffers that the
packer puts at X67/Y0, where before the placer had put them next to the
buffers (1.02 and 1.05 ns in the pin test). That route is part of the
untimed insertion delay of `clk_rx[p]`. The input budget of ports 2 and 3
stays open as before, because nextpnr's database has no DELAYG delay and the
IDDRX1F clock has no pulse-width margin.
