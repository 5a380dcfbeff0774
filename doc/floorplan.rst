Floorplan
=========

The card is placed in four horizontal bands, one for each storage port, in the
order in which the ports' pins run down the left side of the die: port 1 at
the top, then ports 0, 2 and 3. A band holds its port's receive logic against
the left edge, next to the LVDS pins in banks 7 and 6, and its engine pair
across the rest of the band. Every band contains one of the device's four
block RAM rows, which takes the 39 block RAMs of the engine pair and the 5 of
the receive side, so the nets between an engine and its RAMs stay inside the
band. The output side (result merger, output FIFO, transmitter and credit
logic) is a column against the right edge, where every band ends, next to the
output link in bank 2 and the credit pairs in bank 3. The register port sits
on top, under the SPI pins of bank 0.

The regions are written in ``flow/floorplan.py``, which nextpnr runs before
placement (``--pre-place``). The flow applies it unless it is given
``FLOORPLAN=0``. Only the block RAMs are held in their regions, and the logic
is drawn into its band by them. The reason is given under Placer limits below.
On the netlists up to 045305a no placement made with the floorplan finished
routing. From 278a4f5 on, which gives the core reset a copy per unit and keeps
the engine pairs' table bus slices apart, the floorplanned seeds route and
reach a higher core clock than the same seeds without it (see Runs), so the
flow applies it by default since commit 98b75c7.

Device grid
-----------

The LFE5U-85F has 127 columns (0 to 126) and 96 rows (0 to 95) of tiles in
nextpnr's chip database, which we read by walking ``ctx.getBels()`` from a
pre-place script. The I/O cells are in columns 0 and 126 and rows 0 and 95.
Logic tiles fill columns 2 to 124 of rows 2 to 93, except for seven rows that
hold hard blocks, so the device has 85 logic rows of 123 tiles. A logic tile
has four slices, which is 8 LUTs, 8 flip-flops and one LUT RAM write port.

=============================  =========================================
Rows                           Contents
=============================  =========================================
2 to 93, except those below    logic, 123 tiles a row (984 LUTs)
10, 34, 58                     multipliers (unused by the card)
22, 46, 70, 82                 block RAM, 52 DP16KD a row at columns 4 to 120
=============================  =========================================

The four PLLs sit in the corners (columns 1 and 125 of row 4, columns 2 and 124
of row 94), the left and right edge clock dividers at row 46 of columns 0 and
126.

Units
-----

The sizes below come from the pack of synthesis ``b3bd009f9eb4d58e`` (the
folder hash of ``make synth``), as ``flow/floorplan.py`` counts them after
packing. Carry chains that nextpnr builds itself (cells named
``$nextpnr_CCU2C_...``, about 3,100 LUTs in all) have no instance path, so the
script gives every chain the region of most of its named cells. A LUT and the
flip-flops it feeds are kept together in the same way.

======================  =======  ======  ======  ============================
Unit                    LUTs     FFs     DP16KD  Instance paths
======================  =======  ======  ======  ============================
engine pair, port 0     12,569   7,532   39      ``storage[0].engines``,
                                                 ``job_slice``,
                                                 ``credit_crossing``
engine pair, port 1     12,614   7,647   39      as port 0
engine pair, port 2     14,214   8,112   39      as port 0
engine pair, port 3     12,551   7,545   39      as port 0
receive side, port 0    2,682    1,559   5       ``storage[0].phy``,
                                                 ``receive``, ``rx_reset``,
                                                 ``rx_path_reset``
receive side, port 1    2,684    1,552   5       as port 0
receive side, port 2    2,772    1,614   5       as port 0
receive side, port 3    2,738    1,604   5       as port 0
output side             2,596    1,432   8       ``output_side``, ``transmit``,
                                                 ``tx_reset``, ``tx_path_reset``
register port           1,654    1,787   4       ``registers``, ``ctrl_reset``
======================  =======  ======  ======  ============================

Engine 0 of port 2 is about 1,700 LUTs larger than the other seven engines in
this netlist (7,559 against about 5,900).

Bands
-----

The card uses 67,079 of the 83,640 LUTs (80.2%), so every region cannot be
left at 70 to 75% full. The average fill is fixed by the card itself, and we
split the die so that each band lands near it. The output column and the
register block are left below it. The output column must reach from the
transmit pins (rows 11 to 44) down past the middle of the die, and the register
port has more flip-flops than LUTs with many different enables, which pack
two to a slice only when they share one.

The band edges follow the pins. Port 1's lanes are in rows 17 and 20, port 0's
in rows 38 and 41, port 2's in rows 50 and 53 and port 3's in rows 83 and 86,
and each band contains the block RAM row nearest to them.

=====  =========  ===============  ======================  ========================
Port   Rows       RAM row (used)   Receive region LUTs     Band LUTs
=====  =========  ===============  ======================  ========================
1      2 to 26    22 (52 of 52)    2,684 of 3,496 (77%)    15,298 of 18,664 (82.0%)
0      27 to 48   46 (48 of 52)    2,682 of 3,360 (80%)    15,251 of 18,400 (82.9%)
2      49 to 73   70 (44 of 52)    2,772 of 3,680 (75%)    16,986 of 21,352 (79.6%)
3      74 to 93   82 (44 of 52)    2,738 of 3,648 (75%)    15,289 of 18,696 (81.8%)
=====  =========  ===============  ======================  ========================

The receive region of each port takes columns 2 to 20 (port 1), 22 (port 0),
21 (port 2) or 25 (port 3) over the whole band, which gives it about the
band's fill. The engine region is the rest of the band, less the output column
and the register block. The output column takes columns 117 to 124 of rows 11
to 69 (2,596 of 3,520 LUTs, 73.8%), and its 8 block RAMs go into rows 22 and 46
at columns 105 to 124, next to the transmit pins. The register block takes
columns 30 to 76 of rows 2 to 9 (1,654 of 3,008 LUTs, 55%, and 1,787
flip-flops, 59%), and its 4 block RAMs go into row 22 at the same columns. In
the placed run of seed 1 the output side put 4 RAMs in each of rows 22 and 46,
so row 22 is full (44 of port 1, 4 of the register port, 4 of the output
side) and row 46 holds 48.

The script prints these figures at the start of every run:

.. code-block:: text

   floorplan: region       held           LUT   fill            FF    DP16KD
   floorplan: engines1       39  12614/ 15168  83.2%   7647/ 15168  39/ 52
   floorplan: receive1        5   2684/  3496  76.8%   1552/  3496   5/  8
   floorplan: output          8   2596/  3520  73.8%   1432/  3520   8/ 18
   floorplan: band of port 1, rows 2 to 26: 15298/18664 LUT (82.0%)

Checks
------

Cells are matched by the longest instance-path prefix in the table of
``flow/floorplan.py``, so a change inside an engine moves no cell out of its
band. The script raises an error, and nextpnr stops, when:

* a prefix matches no cell, so a renamed instance cannot silently leave its
  unit unplaced,
* a region gets no cell,
* a region needs more cells of one type than it has bels,
* two regions share a logic bel.

``make floorplan-check`` runs the matcher on the full prefix table with
``storage[2].receive`` renamed and expects the error, then checks that a carry
chain follows its majority. Its output ends with ``floorplan self-test: pass``
after the line
``renamed instance refused (floorplan: no cell matches storage[2].receive.)``.
The same check was run once in nextpnr on a copy of the netlist of synthesis
``b3bd009f9eb4d58e`` with the cells of ``storage[2].receive`` renamed to
``storage[2].rx_port``. nextpnr stopped with exit code 125 after packing, on
``RuntimeError: floorplan: no cell matches storage[2].receive.``

Placer limits
-------------

The flow's placer is nextpnr's static placer. Its analytic step spreads cells
without regard to regions, and regions are enforced only by its final
legaliser, which searches outward from each cell's spread position at random.
Two hazards follow, and the script guards both.

A cell whose region has no bel of its type makes the legaliser search forever.
nextpnr also packs a LUT with a flip-flop that it feeds, and a carry chain, as
one cluster, and a cluster split between two regions hangs in the same way.
On a two-cell design, a LUT and its flip-flop constrained to different corners
were still being placed after 120 seconds, while the same design with both in
one region placed in under one second. A LUT feeding two flip-flops, both away
from it, hung as well. This is why the script checks capacity and keeps
clusters together.

With the logic held as well, the legaliser did not finish in useful time on
the card. The table lists the runs on synthesis ``b3bd009f9eb4d58e``, all with
``--placer static``. The times are the whole nextpnr run, of which packing and
the analytic step take about 10 minutes.

.. list-table::
   :header-rows: 1
   :widths: 50 8 42

   * - Cells held
     - Seed
     - Outcome
   * - all logic and RAM, receive regions inside the bands
     - 1
     - "Unable to find legal placement for all cells" after 26 minutes
   * - the same
     - 2
     - stopped after 30 minutes in the legaliser
   * - RAM, and the logic of the receive, output and 250 MHz capture regions
     - 2
     - "Unable to find legal placement for all cells" after 10 minutes
   * - RAM, and the 250 MHz capture logic of ports 2 and 3 (6 by 6 tiles at the pins)
     - 2
     - stopped after 37 minutes in the legaliser
   * - all logic and RAM, no two logic regions sharing a bel
     - 2
     - stopped after 33 minutes in the legaliser
   * - RAM only
     - 2
     - placed in 17 minutes with seed 1 (see Runs)

Without the floorplan the same netlist legalises in a few minutes. A cell held
in a region whose bels another cell has already taken rips that cell up, and
the ripped cell returns to its spread position, which may be in the same
region, so the two take turns until the legaliser runs out of attempts. The
HeAP placer (``--placer heap``), which does know regions, stopped at its first
legalisation on a LUT RAM cell of engine 0 of port 0 after 10,001 attempts.
Holding the block RAMs alone works because the static placer legalises them
first and then finishes its analytic step with them fixed, so each engine's
logic gathers around its 17 RAMs in its band's RAM row.

Capture logic at the pins
-------------------------

The 250 MHz capture of ports 2 and 3 has one register level between the
IDDRX1F and its LUT RAM, so the distance from the pin to the RAM sets its
timing. The band floorplan holds no logic, and in ``make io-pin-pnr`` on
3276689 the placer put the capture RAM of port 3 in column 54, 3.97 ns of
routing from its pin, so the capture missed 250 MHz. A second pre-place
script, ``flow/capture_place.py``, holds the write side of both capture FIFOs
and the two divider flops in three small regions at the pins. The card flow
runs it before ``flow/floorplan.py``, with or without ``FLOORPLAN=0``
(nextpnr runs its ``--pre-place`` scripts in the order given), and
``make io-pin-pnr`` runs it alone.

========  ==========================================================  ====================
Region    Cells                                                       Tiles
========  ==========================================================  ====================
capture2  every lane of port 2 (``crossing.lane[0]`` to ``lane[3]``:  rows 49 to 54,
          first pair registers, write count with its carry chain,     columns 2 to 4
          LUT RAM with its read LUTs) and the Gray write count
          (``crossing.write_sync.src_*``)
capture3  the same for port 3                                         rows 82 to 87,
                                                                      columns 2 to 5
dividers  the divider flop of each port and its LUT (``half_*``)      rows 46 to 48,
                                                                      column 2
========  ==========================================================  ====================

The regions are derived from the packed netlist and not written down. A
capture region spans the rows of the I/O cells that feed its cells, and one
row either side, and the divider region the row of the clock pins behind the
dividers' clock buffers. Each region then grows column by column from column 2
until it has twice the LUTs, flip-flops and LUT RAM write ports that its cells
need. For port 3 the lanes are in rows 83 and 86, so the region takes rows 82
to 87. Row 82 holds block RAM, which leaves five logic rows of 40 LUTs a
column, and the 69 LUTs of the region need 138, so it takes four columns
(160 LUTs).

As in ``flow/floorplan.py``, the held set is closed over the links that
nextpnr packs into one cluster. This adds the 16 read registers of each
port's FIFO (``crossing.word``), which share slices with the RAMs' read LUTs,
so 250 cells are held, 186 by name and 64 through a cluster. Every other
fabric cell of the design is constrained to the rest of the die, so nothing
else is placed in the 45 tiles of the regions. With the regions alone, seeds
2 and 1 of the card stayed in the logic legaliser for 11 minutes and were
stopped. The likely cause can be read in the legaliser's source. A cluster
never rips up another cluster and is retried until it is placed, and the
receive logic that crowds the pins has many clusters of the same size as a
held LUT and flip-flop pair, so such a pair can find every bel of its region
already taken. The reserved tiles leave about 180 LUT bels and 220
flip-flop bels of the die unused. With them, seeds 2 and 3 of the card
placed, routed and met every clock (run record *Capture logic of ports 2 and 3
held at its pins*).

The script raises an error, and nextpnr stops, when the capture logic of a
port is missing, a prefix matches no cell, a capture region is not fed by
exactly four I/O cells, no clock pin is found behind a divider, a cluster
links cells of two regions, a region cannot hold twice its cells within 12
columns, or two regions overlap. ``make capture-place-check`` runs the matcher
with lane 2 of port 3 renamed and with port 2 removed, and the growth with a
region that is too small, and expects an error from each. Its output ends
with ``capture place self-test: pass``. A copy of the pin test netlist with
``crossing.lane[2]`` of port 3 renamed to ``crossing.slot[2]`` stopped nextpnr
with exit code 125 on ``RuntimeError: capture place: no cell matches
port[3].phy.primary_capture.crossing.lane[2].``

The divider flops now sit at the clock pins, but the packer places their
clock buffers (``$gbuf$clk_rx[2]`` and ``$gbuf$clk_rx[3]``) at X67/Y0 before
any pre-place script runs. The route from each flop to its buffer grew from
1.02 and 1.05 ns to 5.49 and 5.16 ns in ``make io-pin-pnr``. It is part of the
insertion delay of ``clk_rx[p]``, which nextpnr does not time, and the
capture FIFO crosses between the two clocks through Gray-coded counts, so no
checked path depends on it.

Runs
----

Every run below is of synthesis ``b3bd009f9eb4d58e`` with ``--placer static``
and the default router. None of the floorplanned runs has finished routing,
so the table gives nextpnr's estimate after placement for every run, and the
routed figure of the one baseline run that finished. "RAM rows 46, 70" is the
first version of the output side's RAM region, and "RAM rows 22, 46" the one
in ``flow/floorplan.py``. Without the floorplan, routing of seed 1 took 66
minutes.

.. list-table::
   :header-rows: 1
   :widths: 20 8 11 11 11 10 10 10 10

   * - Clock
     - Target
     - no floorplan, seed 1, routed
     - no floorplan, seed 1, placed
     - no floorplan, seed 2, placed
     - RAM rows 46, 70, seed 2, placed
     - RAM rows 46, 70, seed 1, placed
     - RAM rows 22, 46, seed 2, placed
     - RAM rows 22, 46, seed 1, placed
   * - ``clk_core``
     - 90 MHz
     - 83.08
     - 65.65
     - 71.46
     - 84.98
     - 80.65
     - 77.89
     - 76.99
   * - ``clk_tx``
     - 125 MHz
     - 130.80
     - 103.55
     - 143.04
     - 104.73
     - 106.19
     - 120.37
     - 109.81
   * - ``clk_ctrl``
     - 50 MHz
     - 112.91
     - 89.57
     - 111.25
     - 106.12
     - 111.87
     - 124.86
     - 127.21
   * - ``clk_rx[0]``
     - 125 MHz
     - 144.22
     - 113.03
     - 146.65
     - 154.06
     - 171.61
     - 164.39
     - 170.21
   * - ``clk_rx[1]``
     - 125 MHz
     - 146.78
     - 148.39
     - 140.27
     - 168.44
     - 174.00
     - 162.73
     - 173.82
   * - ``clk_rx[2]``
     - 125 MHz
     - 163.21
     - 166.64
     - 146.65
     - 166.61
     - 156.37
     - 169.52
     - 164.91
   * - ``clk_rx[3]``
     - 125 MHz
     - 152.18
     - 139.06
     - 166.14
     - 173.22
     - 155.40
     - 170.33
     - 175.72
   * - capture, port 2
     - 250 MHz
     - 322.89
     - 223.81
     - 277.78
     - 374.53
     - 423.73
     - 412.88
     - 383.44
   * - capture, port 3
     - 250 MHz
     - 388.50
     - 309.79
     - 236.97
     - 322.68
     - 366.03
     - 402.58
     - 423.73

The estimates after placement are rough. Without the floorplan, seed 1 rose
from 65.65 MHz to 83.08 MHz on ``clk_core`` in routing. Held by their RAMs,
the engines stay in their bands: in the placed run of seed 1 with the
committed regions, 81 to 88% of each engine pair's LUTs and flip-flops lie in
its band's rows, where without the floorplan (seed 1) engine 0 of port 0
spread from row 11 to row 90 between its 10th and 90th percentiles. The
register port did not stay on top (rows 6 to 52 between the same percentiles),
because its logic is not held. The slowest routed core path of the baseline runs inside the
parser of engine 1 of port 0 from row 24 to row 60 and on to row 9, 2.19 ns of
logic and 9.84 ns of routing.

We moved the output side's RAMs from rows 46 and 70 to rows 22 and 46, next to
the transmit pins, because the first version had ``clk_tx`` at 104.73 and
106.19 MHz after placement and the baseline placement had put the output FIFO
in rows 22 and 46. The estimate then rose to 120.37 MHz on seed 2 and
109.81 MHz on seed 1, but the baseline estimates already spread from 103.55 to
143.04 MHz, so this is not yet shown to be a fix.

The router made slower progress on the floorplanned placements. Seed 1 of the
first version still had 228,386 overused wires after 31 minutes of routing
(172,000 arcs routed), where the baseline of the same seed was down to 97,247
after 12 minutes. The bands hold 80 to 83% of their LUTs, against 80.2% for the
die as a whole, and that density may be the cause.

On the netlist of 278a4f5 (synthesis ``3992293792c4b26c``), which gives the
core reset a copy per unit and keeps the pairs' table bus slices apart, the
router no longer stalls. Seed 1 with the block RAM regions of
``flow/floorplan.py`` was placed with an estimate of 81.14 MHz on ``clk_core``,
routed in 46 minutes and reached 102.56 MHz, with every clock met. The same
seed without the floorplan reached 87.66 MHz. The other three seeds have not
been run with the floorplan.

On the netlist of 43a07ad (synthesis ``f88a4062fd09a2d0``), with the copies
moved into the reset synchronizer, seeds 1 and 2 without the floorplan reached
86.39 and 78.30 MHz on ``clk_core``. With the block RAM regions the same seeds
reached 94.73 and 98.48 MHz and met every clock, and their bands held 74.7 to
89.1% of their LUTs (port 0 the fullest). The placement of seed 2 keeps each
port in its band (runs/pnr, placement_seed2.png). The release runs of 98b75c7
are made with the floorplan. Seed 3 met every clock there too (99.87 MHz),
after 66 minutes of routing, and seed 4 stopped converging with about 29,700
of 303,803 arcs left. The band of port 0 is the fullest at 89.1%, and moving
some of its rows to the band of port 2 (74.7%) is the next step if more seeds
are to finish.
