Floorplan
=========

The release is placed without a floorplan. Only the 250 MHz capture logic of
ports 2 and 3 and the divider flops of their receive clocks are held, in
three small regions at their pins (Capture logic at the pins below), because
their timing is set by the distance from the pin to the capture RAM. Every
other cell, the block RAMs included, is left to nextpnr's static placer. The
band floorplan described further down is kept as an option
(``FLOORPLAN=1``), but at the fill of releases 2.2 and 2.3 its check refuses
the netlist (Band floorplan).

On the committed seed 4 of release 2.3 (``make pnr`` on 310361f) the units
lie as follows, from ``flow/unit_extent.py``, which the flow runs on every
placed seed. The columns and rows hold 90% of each unit's cells, and the
last column counts the unit's DP16KD in each block RAM row.

======================  ======  ============  ==========  =======================
Unit                    Cells   Columns       Rows        DP16KD by row
======================  ======  ============  ==========  =======================
engine pair, port 0     21,523  24 to 123     44 to 86    22: 3, 46: 12, 70: 13,
                                                          82: 9
engine pair, port 1     20,988  7 to 101      5 to 52     22: 11, 46: 25, 70: 1
engine pair, port 2     20,888  23 to 117     3 to 71     22: 12, 46: 3, 70: 22
engine pair, port 3     21,382  33 to 111     11 to 92    22: 8, 70: 2, 82: 27
receive side, port 0    5,850   4 to 86       37 to 63    46: 6, 70: 1
receive side, port 1    5,877   3 to 76       20 to 53    22: 3, 46: 3, 70: 1
receive side, port 2    5,982   3 to 72       53 to 78    70: 6, 82: 1
receive side, port 3    5,992   3 to 79       65 to 93    82: 7
output side             5,916   29 to 124     18 to 83    22: 3, 46: 3, 70: 2
register port           4,012   15 to 81      23 to 50    22: 4
======================  ======  ============  ==========  =======================

The receive sides start at the left edge, next to their pins in banks 7 and
6, in the order of those pins from the top: ports 1, 0, 2 and 3. The engine
pairs of ports 1 and 2 lie in the upper half of the die and that of port 0
in the lower half, each with most of its block RAMs on one or two block RAM
rows of its half. The pair of port 3 spans rows 11 to 92, with 27 of its
DP16KD on the lowest block RAM row and 8 on the highest. Nothing holds the
pairs, so another seed or netlist lies them out differently. The seed meets
clk_core at 91.41 MHz, and its worst core path lies within one parser (place
and route record, "Release 2.3"). The picture of the placement, coloured by
unit, is runs/pnr/placement_seed4.png.

Band floorplan
--------------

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
every clock (runs/pnr). The first netlist of release 2.2, at 93.2%, was
refused before placement, because the engine region of port 1 would have
needed 15,854 of its 15,936 LUTs and three sets of block RAM regions more
DP16KD than they share. The netlist of release 2.2, at 87.6%, was refused
because the engine region of port 1 would need 13,101 of its 14,272 LUTs
(91.8%) and that of port 0 13,133 of its 14,448 (90.9%). That of release
2.3 is refused because the engine region of port 0 would need 13,620 of its
14,784 LUTs (92.1%). The capture logic of ports 2 and 3 is held at its pins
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
     - placed in 17 minutes with seed 1 (place and route record, "Floorplan runs of earlier releases")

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
again. The parser regions stopped at the same iteration (place and route
record, "Floorplan runs of earlier releases"), which fits the same cause. The lane region is therefore one contiguous run of
sites, like the other block RAM regions.

The reset nets were the other nets that router1 kept routing again. They are
now driven onto global networks (*Clock and reset plan*, "Resets").
