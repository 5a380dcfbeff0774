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
placement (``--pre-place``). The script does not carry fixed rows. It counts
the cells that it matches to each region and derives the band edges and the
region sizes from them (see Bands), so a netlist that grows in one pair moves
the edges instead of overfilling one band. Only the block RAMs are held in
their regions, and the logic is drawn into its band by them. The reason is
given under Placer limits below.

The flow applies the floorplan only when it is given ``FLOORPLAN=1``. The
lane training of release 2.1 raised the card to 91.7% of its logic cells, and
at that fill no band split keeps the 10% of its LUTs free that the check asks
for (the band of port 0 needs 96.2%). With the check taken to 100%, seed 4
stalled in routing with about 243,000 arcs left and seed 1 routed but missed
clk_rx[2] at 120.95 MHz, while all four seeds placed without the floorplan met
every clock (runs/pnr). The capture logic of ports 2 and 3 is held at its pins
either way.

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

The sizes below are those of the 18-slot netlist (synthesis
``b57abba128aa9324`` of commit 3276689) as ``flow/floorplan.py`` counts them
after packing. The card packs into 68,193 of the 83,640 LUTs (81.5%) and
41,844 flip-flops. Carry chains that nextpnr builds itself (cells named
``$nextpnr_CCU2C_...``, about 3,100 LUTs in all) have no instance path, so the
script gives every chain the region of most of its named cells. A LUT and the
flip-flops it feeds are kept together in the same way.

======================  =======  ======  ======  ============================
Unit                    LUTs     FFs     DP16KD  Instance paths
======================  =======  ======  ======  ============================
engine pair, port 0     14,452   8,322   39      ``storage[0].engines``,
                                                 ``job_slice``,
                                                 ``credit_crossing``
engine pair, port 1     12,866   8,000   39      as port 0
engine pair, port 2     12,933   8,014   39      as port 0
engine pair, port 3     12,889   7,996   39      as port 0
receive side, port 0    2,631    1,533   5       ``storage[0].phy``,
                                                 ``receive``, ``rx_reset``,
                                                 ``rx_path_reset``
receive side, port 1    2,646    1,533   5       as port 0
receive side, port 2    2,750    1,601   5       as port 0
receive side, port 3    2,740    1,600   5       as port 0
output side             2,593    1,400   8       ``output_side``, ``transmit``,
                                                 ``tx_reset``, ``tx_path_reset``
register port           1,649    1,798   4       ``registers``, ``ctrl_reset``
======================  =======  ======  ======  ============================

The eight engines are within 200 LUTs of each other (5,844 to 6,044 LUTs
under ``engines[e].unit``). The pair of port 0 is larger because synthesis
names some shared logic after a net of port 0, and the matcher goes by
name: 1,175 LUTs of carry chains named ``storage[0].engines.engines[0].chunk_taken_...``
and 505 LUTs named ``storage[0].engines.co_last_...``, against about 70 and
none in the other pairs. In the placement of seed 2 the first lie in
columns 23 to 51 of rows 35 to 57 and the second in columns 102 to 110 of rows
35 to 44, next to the output side. Band 0 is therefore given up to 1,700 LUTs
more room than its own logic needs. Those cells are not held, so this costs
room in the other bands and nothing else.

Bands
-----

The card fills 81.5% of the die, so the regions cannot all be left at 70 to
75%. The average fill is fixed by the card itself, and we split the die so
that each band lands near it. The script derives the split in three steps
from the cells that it has matched to each region.

First the output column and the register block are sized. The output column
takes rows 11 to 69, from the transmit pins (rows 11 to 44) down past the
middle of the die, and the register block takes rows 2 to 9 from column 30.
Each is made the narrowest that leaves 20% of its LUTs and flip-flops free.
The output side grew past a fixed column once (3,641 logic cells against 3,520
on a branch with larger engines), and a derived width simply grows with it.
The register block needs the margin for its flip-flops, which pack two to a
slice only when they share an enable.

Then the band edges are chosen. A band must contain its block RAM row and
the rows of its port's lane pins (17 and 20 for port 1, 38 and 41 for port 0,
50 and 53 for port 2, 83 and 86 for port 3). That leaves the last row of
band 1 anywhere from 22 to 37, that of band 0 from 46 to 49 and that of band
2 from 70 to 81. The script tries all 768 combinations and keeps the one
whose fullest band is emptiest, and on a tie the one whose next band is
emptiest. A band's room is every LUT of its rows less the output column and
the register block.

Last, each receive region is made the narrowest block of columns from column
2 that holds the receive side at its band's fill and has room for its 5 block
RAMs. The engine region is the rest of the band.

For the 18-slot netlist this gives the table below. The output column takes
columns 117 to 124 (2,593 of 3,520 LUTs, 73.7%) and the register block columns
30 to 65 (1,649 of 2,304 LUTs and 1,798 of 2,304 flip-flops, 78.0%).

=====  =========  ===============  ======================  ========================
Port   Rows       RAM row          Receive region          Band LUTs
=====  =========  ===============  ======================  ========================
1      2 to 25    22               columns 2 to 19, 83.5%  15,512 of 18,448 (84.1%)
0      26 to 49   46               columns 2 to 19, 83.0%  17,083 of 20,240 (84.4%)
2      50 to 72   70               columns 2 to 22, 77.9%  15,683 of 19,448 (80.6%)
3      73 to 93   82               columns 2 to 23, 77.8%  15,629 of 19,680 (79.4%)
=====  =========  ===============  ======================  ========================

The release netlist of 2.0 (synthesis ``55c64f5e5d4bd62e`` of commit
e2a138f, 69,710 logic cells or 83.3% of the die) adds the engine changes of
*Design review* D2 and D4 and gets rows 2 to 27, 28 to 49, 50 to 72 and 73 to
93, at 86.2, 86.5, 82.2 and 81.3% of their LUTs. The output column holds
2,639 of its 3,520 LUTs (75.0%) and the register block 1,594 of 2,240
(71.2%).

The fixed rows of release 1.1 (2 to 26, 27 to 48, 49 to 73 and 74 to 93) would
have held this netlist's band 0 at 17,083 of 18,400 LUTs (92.8%). Bands 1 and
0 stay about 3 points above the die, because the pins of port 2 keep the edge
between bands 0 and 2 at row 49 at the latest, and the upper half of the die
also holds the output column and the register block.

The next netlists add up to 1,000 LUTs to every pair. With that growth (72,193
LUTs, 86.3% of the die) the same rules give bands of 89.5, 89.3, 85.8 and
84.5% for ports 1, 0, 2 and 3, and the fullest region (engines of port 1) is
at 89.7%. This was computed with the grid of the script's self-test, which
gives the figures of the table above for the 18-slot netlist.

The script prints its layout at the start of every run:

.. code-block:: text

   floorplan: region       held           LUT   fill            FF    DP16KD  columns, rows
   floorplan: engines0       39  14452/ 17072  84.7%   8322/ 17072  39/ 52  20 to 116, 26 to 49
   floorplan: receive0        5   2631/  3168  83.0%   1533/  3168   5/  8  2 to 19, 26 to 49
   floorplan: output          8   2593/  3520  73.7%   1400/  3520   8/ 16  117 to 124, 11 to 69
   floorplan: band of port 0, rows 26 to 49: 17083/20240 LUT (84.4%)

It also writes the regions to ``floorplan.json`` in the run folder, and after
placement ``flow/band_report.py`` reads them back and reports, for the placed
design, the LUTs in each band's rows, the cells of every region placed outside
it, the nets across every band edge and region edge, and a wire demand per
band (every net's half perimeter spread evenly over its bounding box).

Checks
------

Cells are matched by the longest instance-path prefix in the table of
``flow/floorplan.py``, so a change inside an engine moves no cell out of its
band. The script raises an error, and nextpnr stops, when:

* a prefix matches no cell, so a renamed instance cannot silently leave its
  unit unplaced,
* a region gets no cell,
* a region needs more cells of one type than it has bels,
* a region would be more than 90% full of LUTs,
* a set of regions whose block RAM rectangles overlap needs more DP16KD than
  those rectangles hold together (row 22, for example, takes the RAMs of port
  1, the register port and part of the output side),
* two regions share a logic bel,
* a port has no value lane RAM, or more value lanes than spread sites (see
  Value lanes).

The 90% limit keeps room for growth and stops a netlist that outgrows the
plan before an hour of placement and routing. It is not a proven routing
limit: release 1.1 routed seeds 1 to 3 with band 0 at 89.1%.

``make floorplan-check`` runs the matcher on the full prefix table with
``storage[2].receive`` renamed and expects the error, checks that a carry
chain follows its majority, derives the regions for the cells of the netlist
of 43a07ad on a grid of the device's shape and checks that every band keeps
its RAM row and pins, checks that the value lane sites alternate and end
short of the output column and that 30 lanes in one pair are refused, and
then adds 8,000 LUTs to the pair of port 0 and expects the 90% check to
refuse it. Its output ends with ``floorplan self-test: pass``.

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

Parser regions
~~~~~~~~~~~~~~

The parsers decided the core clock in every failing run, so we tried holding
them alone in generous regions, on the 18-slot netlist with seed 2. Every
cell under ``storage[p].engines.engines[e].unit.parse``, with the cells of its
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

Value lanes
-----------

Each value unit reads its comparator constants 144 bits wide from four block
RAMs (``values.table_lane_ram[0]`` to ``[3]``), and most of its logic sits on
their outputs. Left to the placer, the four lanes of every value unit took
neighbouring sites at the right end of its band's RAM row, between columns 87
and 120, on all four seeds of release 2.0. The tiles within four rows of them
were 81 to 91% full of LUTs, and 94 to 98% where the lanes of band 2 meet the
bottom of the output column (columns 115 to 121, rows 66 to 73). Router2 left
most of its last overused wires around the lanes, and in router1's stall on
seed 2 almost every arc that it routed again was one of port 2's pair reset
going into that corner (run record *Router1 stalls of release 2.0*).

``flow/floorplan.py`` therefore holds the value lanes of each pair on the
block RAM sites of its row from the first column after the receive region to
six columns short of the output column (columns 23 to 111 of row 70 for
release 2.0), so that no value unit is squeezed into the corner beside the
output column. The other block RAMs of the pair may take any site of the row,
as before. The capacity check of overlapping block RAM regions counts the
lane sites of each port as a region of its own. A port whose value lanes
outnumber its sites, or which has none, stops nextpnr, so a renamed lane
cannot leave the rule silently unapplied.

We first held the lanes on every other site of that span, to keep the four
lanes of a value unit apart as well. The static placer placed such a run, but
its annealing refinement then stopped at iteration 10 on all five seeds that
were started (seeds 1 to 5 of commit fc0e062), and sampling the program
counter showed it spinning in a loop of random draws. In nextpnr's annealer a
cell that is held in a region draws bels only within a small window around
its place, clamped to the region's bounding box, so a held cell that is not
on one of its region's bels and has none in its window is never placed
again. The parser regions stopped at the same iteration (see Parser regions),
which fits the same cause. The lane region is therefore one contiguous run of
sites, like the other block RAM regions.

The reset nets were the other nets that router1 kept routing again. They are
now driven onto global networks (*Clock and reset plan*, "Resets").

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
89.1% of their LUTs (port 0 the fullest), and the placement of seed 2 kept
each port in its band. The release runs of 98b75c7
are made with the floorplan. Seed 3 met every clock there too (99.87 MHz),
after 66 minutes of routing, and seed 4 stopped converging with about 29,700
of 303,803 arcs left. The band of port 0 was the fullest at 89.1%, against 74.7% for
port 2, and the derived bands described above replace those fixed rows.

Seed 4 of release 1.1
~~~~~~~~~~~~~~~~~~~~~

Seed 4 of the release run of 98b75c7 stopped converging in router1 and kept
no placed design. We placed it again with the same netlist, script and
command and ``--no-route`` (the placement is the same, with the same estimate
of 73.35 MHz on ``clk_core``), and routed a second copy with router2 and
``--router2-heatmap`` to see where the overused wires are. The table compares
it with seed 2, which routed. The band figures are from
``flow/band_report.py`` on the placed designs, the overuse from the router2
heat maps.

======================================================  =========  =========
Measure                                                 seed 2     seed 4
======================================================  =========  =========
LUTs placed in the rows of band 0 (27 to 48)            79.2%      78.8%
LUTs of port 0's engine region placed outside it        3,812      4,072
LUTs of port 2's engines in columns 105 to 124,         139        355
rows 36 to 47
nets across the edge of bands 1 and 0 (rows 26 and 27)  1,453      1,590
router2 overused wires, iteration 20                    268        380
router2 overused wires, iteration 40                    59         78
overuse at iteration 40 in band 0, and in columns       24, 30     56, 70
105 to 124
======================================================  =========  =========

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
slow: ``clk_core`` 81.85 MHz, ``clk_rx[0]`` 97.97 MHz, ``clk_rx[1]``
119.52 MHz and ``clk_tx`` 115.97 MHz, all missed. So the placement of seed 4
can be routed, and router1's failure on it is one of convergence, not of
wires that do not exist.

Derived bands on the 18-slot netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four seeds of commit 082e32c, which derives the bands, were placed and
routed side by side on the 18-slot netlist with the flow's command line
(``--placer static``, router1). All four used the layout in the Bands table.

.. list-table::
   :header-rows: 1
   :widths: 22 9 12 12 12 12

   * - Clock
     - Target
     - Seed 2
     - Seed 1
     - Seed 3
     - Seed 4
   * - ``clk_core``
     - 90 MHz
     - 104.20
     - 104.78
     - not routed
     - 98.72
   * - ``clk_tx``
     - 125 MHz
     - 137.12
     - 134.73
     -
     - 123.67, missed
   * - ``clk_ctrl``
     - 50 MHz
     - 132.66
     - 124.81
     -
     - 137.46
   * - ``clk_rx[0]`` to ``[3]``
     - 125 MHz
     - 160.05, 152.95, 143.45, 150.26
     - 160.75, 160.05, 145.43, 150.90
     -
     - 165.70, 147.38, 145.05, 153.92
   * - capture, ports 2 and 3
     - 250 MHz
     - 435.92, 442.67
     - 413.22, 449.24
     -
     - 453.31, 475.29
   * - estimate after placement, ``clk_core``
     -
     - 81.14
     - 86.81
     - 86.02
     - 75.06
   * - routing time
     -
     - 16 minutes
     - 20 minutes
     - stopped after 67 minutes
     - 11 minutes

The placements fill the band rows to 80 to 84% as placed (port 0's band to
80.1% on seed 2, against the 84.4% the script plans, because about 3,100 of
its LUTs are placed outside it). The slowest ``clk_core`` paths of seeds 2, 1
and 4 stay inside one engine (the key store read data of port 1 on seed 2,
a parser's word pop on seeds 1 and 4), with 7.2 to 7.8 ns of routing. The
``clk_tx`` path on every seed, also in release 1.1, is the logic after the
request synchronizer of a port's credit crossing (``storage[p].credit_crossing``),
about 2.0 ns of logic in ten LUT levels and 5.3 to 6.1 ns of routing, and it
misses on seed 4 by 0.09 ns. Those cells are matched to the engine region but
are not held, and they are placed at the left edge beside the receive logic.

Seeds 2 and 1 met every clock, with ``clk_core`` at 104.20 and 104.78 MHz
against 98.48 and 94.73 MHz on release 1.1, and seed 4 met ``clk_core`` at
98.72 MHz and routed in 11 minutes. Seed 3 did not finish. Its router1 run
went from 131,538 arcs left to 124,468 over 35 minutes, fell to 70,023 in the
next 6 minutes and then rose again to 70,964, at 50 to 240 s a batch of 1,000
iterations, and it was stopped after 67 minutes of routing. A second copy of
seed 3 routed with router2 finished in 357 s but at 77.58 MHz on
``clk_core`` (``clk_rx[2]`` 110.29 MHz, ``clk_tx`` 114.36 MHz). Its heat maps
put the last overused wires around the block RAM rows inside the engine bands
(columns 84 to 95 of rows 80 to 87 in band 3, and column 100 of rows 64 to 75
in band 2), not in the corner that held them on seed 4 of release 1.1. With the
derived bands the fullest band went from 89.1% to 84.4% of its plan, and the
seeds that routed reached a higher core clock than those of release 1.1.
The netlists differ (two more comparator slots a bank), so this is no
controlled comparison. One seed in four still stalls in router1, now at a
different place.

Release 2.0
~~~~~~~~~~~

The release netlist of e2a138f (69,710 logic cells, 83.3%) was placed on the
four seeds with the derived bands and the capture regions, on e2a138f and
again on edf7e2f, which only makes seed 4 the committed seed. The two runs
gave the same figures. Seeds 4 and 1 met every clock, at 102.04 and
95.57 MHz on ``clk_core`` from estimates of 88.82 and 74.16 MHz after
placement. Seeds 2 and 3 stalled in router1 with about 70,000 and 89,000
arcs left and were stopped. The bands held 86.2, 86.5, 82.2 and 81.3% of
their LUTs as planned, and 83.5, 82.2, 81.5 and 86.3% of the LUT bels of
their rows in use as placed on seed 4. The fullest band is thus lower than
in release 1.1 (89.1%), but two seeds in four stalled against one, so the
band fill alone does not decide whether router1 finishes.

Release 2.1
~~~~~~~~~~~

The release netlist of f5f0251 (76,671 logic cells, 91.7%) was placed on the
four seeds without the bands, with the capture regions only, in ``make -j10
full`` on a clean checkout. All four seeds met every clock, at 97.21, 90.30,
95.21 and 97.01 MHz on ``clk_core`` (seeds 4, 1, 2 and 3) from estimates of
69 to 78 MHz after placement, in 783 to 1,080 s of routing. The placement
of the committed seed 4, coloured by unit, is runs/pnr/placement_seed4.png.
