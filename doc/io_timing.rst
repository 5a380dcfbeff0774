External interface timing
=========================

The card meets the outside world through five kinds of pins: the storage
port lanes and their forwarded clocks, the output link with its forwarded
clock, the slow credit streams in both directions, the SPI port and the status
outputs. Each has its own timing budget below. A figure marked database comes
from the Trellis timing database for speed grade 8, which is what nextpnr
uses. A figure marked routed comes from a routed design of the whole card,
read by ``make crossings`` (the run is named in *Runs* below). A figure
marked assumed is not known to the project. Where it comes from the device
data sheet, the source is "ECP5 and ECP5-5G Family Data Sheet", table
"ECP5/ECP5-5G External Switching Characteristics", and those figures are quoted
there for the interfaces at their maximum rate. All other assumed figures must
be replaced by the storage side's, the host's and the board's own data.

Storage port inputs
-------------------

Each port sends four lanes at 500 Mb/s and a 250 MHz clock whose edges fall on
the bit boundaries. Ports 0 and 1 capture with IDDRX2F on an edge clock and
ports 2 and 3 with IDDRX1F on a primary clock. Each lane passes through a
DELAYF, and the receive port trains its setting after every port reset so
that the register samples in the middle of the eye it finds (*Design
specification*, "Lane training"). The training measures every static offset
between the clock at the register and the data, so the sender's clock-to-data
skew, the board skew between the pairs, the insertion delay of the clock tree
and the delay of the DELAYF at its start setting all drop out of the budget.
What the budget must still hold is the part of the bit that no setting can
use, the error of the trained point and whatever moves after training.

The DELAYF range of 127 steps (3175 ps at the assumed 25 ps) is longer than a
bit, and the eye repeats every bit, so whatever the static offset, the range
holds a whole eye. The search needs only that, and it does not need the
offset to be known.

==============================================  ===========  ===========  ==============
Item                                            Ports 0, 1   Ports 2, 3   Source
==============================================  ===========  ===========  ==============
Bit time                                        2000 ps      2000 ps      lane rate
Register setup                                  284 ps       305 ps       database
Register hold                                   98 ps        197 ps       database
Jitter, clock and data                          200 ps       200 ps       assumed
**Eye at the register**                         **1418 ps**  **1298 ps**  remainder
Half of it, on each side of the trained point   709 ps       649 ps
Trained point, one step of search resolution    25 ps        25 ps        step, assumed
Step size spread along the range, one step      25 ps        25 ps        assumed
Drift after training (voltage, temperature)     200 ps       400 ps       assumed
**Left on each side**                           **459 ps**   **199 ps**   remainder
==============================================  ===========  ===========  ==============

The database figures are those of ``IOLOGIC:MODE=IDDRX2F`` and
``IOLOGIC:MODE=IDDRX1F`` for speed grade 8. The drift row is the change of
the clock's insertion delay and of the data path relative to each other after
the lane was trained, which the card does not follow. We assume it larger for
ports 2 and 3, whose clock crosses the primary clock network with an
insertion delay of a few nanoseconds, than for the short edge-clock path of
ports 0 and 1. A drift beyond the left-over figure plus the drift row does
not corrupt data silently. It gives code or disparity errors, the port loses
its alignment and retrains, which centres it again.

With the fixed DELAYG of release 2.0 the same columns left 918 ps (ports 0
and 1) and 798 ps (ports 2 and 3) of the whole bit for the error of the fixed
centering and for the insertion delay of the clock, which for ports 2 and 3 is
a few nanoseconds and could not be bounded. Trained sampling replaces that
unbounded term by the drift after training.

If the step is half the assumed one (12.5 ps), the range is 1588 ps, shorter
than a bit. An eye of 1298 ps then always meets the range, but its failing
part of 702 ps can fall in the middle of the range, which leaves two pieces of
the eye of about 443 ps each at the two ends. The lane is trained to the
middle of the piece it finds, about 221 ps from the edge it sees. With the
resolution rows at 12.5 ps and the assumed drift, that leaves -204 ps for
ports 2 and 3, and 26 ps for ports 0 and 1, whose failing part is 582 ps and
whose pieces are 503 ps. The same case cannot happen at 25 ps, because the
range then holds more than a bit. At 50 ps the resolution rows double to
50 ps each, which leaves 409 ps and 149 ps.

As a cross-check, the data sheet gives a centered window of 320 ps of setup
and 320 ps of hold for the edge-clock style at 800 Mb/s
(GDDRX2_RX.ECLK.Centered, assumed), which fits the same bit with room.

Behind the pins of ports 2 and 3, one register level separates the IDDRX1F
from the capture FIFO's LUT RAM at 250 MHz, so the route between them counts.
``flow/capture_place.py`` holds that logic in columns 2 to 5, next to the
pins (*Floorplan*, section "Capture logic at the pins"). The table gives, for each
port, the worst route from an IDDRX1F output into the RAM's write port over
its four lanes, as ``make capture-delays`` and ``make io-pin-pnr`` print it.
nextpnr adds 0.50 ns from the IDDRX1F clock to that output. The release
runs of 2.1 are the committed seed 4 and the pin test of ``make -j10 full``
on a clean checkout of f5f0251 (synthesis b0e63ba2d232850b, placed without
the band floorplan), followed by ``make capture-delays``. The release
runs of 2.0 are seeds 4 (committed) and 1 of ``make -j4 pnr-seeds`` on a clean
checkout of edf7e2f (synthesis 55c64f5e5d4bd62e), whose seeds 2 and 3 did not
finish routing, and the pin test of ``make -j8 full`` on e2a138f. The earlier
card runs are ``make pnr-seeds SEEDS="2 1"`` and ``make pnr-one SEED=3`` on
6b05765 (synthesis b57abba128aa9324, floorplan on), whose seed 1 did not
finish routing, and the pin test is seed 1 on e00046b. The pin test of
3276689 and the release run of 98b75c7 (an older netlist) are placed without
the regions, and the routes of the release run of 98b75c7 were not read.

==========================  ===========  ===========  ==============  ==============
Run                         Port 2       Port 3       ``clk_cap[2]``  ``clk_cap[3]``
==========================  ===========  ===========  ==============  ==============
card, seed 4, f5f0251       1.08 ns      1.02 ns      454.13 MHz      451.88 MHz
pin test, f5f0251           1.11 ns      1.11 ns      489.48 MHz      462.75 MHz
card, seed 4, edf7e2f       1.00 ns      1.08 ns      496.03 MHz      496.03 MHz
card, seed 1, edf7e2f       1.26 ns      1.13 ns      445.04 MHz      496.03 MHz
pin test, e2a138f           1.26 ns      1.13 ns      478.01 MHz      487.09 MHz
card, seed 2                1.13 ns      1.00 ns      492.85 MHz      496.03 MHz
card, seed 3                1.01 ns      1.00 ns      486.14 MHz      479.85 MHz
card, seed 1                not routed   not routed   not routed      not routed
pin test, e00046b           1.26 ns      1.13 ns      478.01 MHz      487.09 MHz
pin test, 3276689           2.63 ns      3.97 ns      313.09 MHz      220.31 MHz
card, seed 2, 98b75c7       not read     not read     439.95 MHz      453.31 MHz
==========================  ===========  ===========  ==============  ==============

The capture of ports 2 and 3 is still not closed, for two reasons.

- The database gives a minimum pulse width of 2000 ps on the IDDRX1F clock,
  which is exactly half of the 4 ns period. Any duty-cycle distortion of the
  forwarded clock, on the sender, the board or the clock tree, violates it,
  and training cannot help, since it moves the data and not the clock.
- The budget above rests on assumed figures: the 25 ps step and its spread,
  200 ps of jitter, and a drift after training of 200 ps (ports 0 and 1) and
  400 ps (ports 2 and 3). With them ports 2 and 3 keep 199 ps on each side,
  and with a step of half the assumed one they keep nothing. nextpnr's
  database has no delay for DELAYF and no corner spread for the clock trees,
  so none of these can be checked here.

What would close it:

- the data sheet's figures for the IDDRX1F interface at 250 MHz (the
  GDDRX1_RX.SCLK.Centered window, its maximum rate and the clock pulse
  width), and the DELAYF step and its spread,
- a figure for the drift of the primary clock's insertion delay with voltage
  and temperature, checked against the 599 ps that ports 2 and 3 leave for it
  (199 ps and the 400 ps assumed),
- a duty-cycle figure for the forwarded clock from the storage side that,
  with the board and clock tree, stays inside the pulse-width limit.

Output link
-----------

The eight lanes and the forwarded clock leave bank 2 through ODDRX2F on one
edge clock, and the clock is sent with the pattern 1010, so its edges fall on
the data transitions. The host must center its own sampling point, half a
bit (1 ns, or a quarter of the clock period) after each clock edge.

=======================================  ==========  ==========================
Item                                     Figure      Source
=======================================  ==========  ==========================
Bit time                                 2000 ps     lane rate
ODDRX2F spread, edge clock to output     4 ps        database (973 to 977 ps)
LVDS output buffer spread                2 ps        database (957 to 959 ps)
Data invalid after the clock (tDIA)      160 ps      assumed, data sheet
                                                     (GDDRX2_TX.ECLK.Aligned)
Data invalid before the clock (tDIB)     160 ps      assumed, data sheet
Board skew between clock and data pairs  200 ps      assumed
Jitter, clock and data                   200 ps      assumed
Host receiver setup and hold             400 ps      assumed
Left for the host's centering error      880 ps      remainder
=======================================  ==========  ==========================

The data sheet's tDIA and tDIB cover the database spreads and also the skew of
the edge-clock spine across the bank, so the remainder counts them and not the
spreads.
The remainder is the error that the host's delay or sampling-point training
may have on either side of the center, taken over both edges. A host that
cannot center within 440 ps of the middle of the bit must train per lane.

Credit streams
--------------

A credit stream is a UART-like line at 15.625 Mb/s, 64 ns a bit, with a start
bit, eight data bits and a stop bit, so each character lasts 640 ns. Both
ends run on their own clocks and resynchronize on every start bit, so only
the position of the sampling point inside each bit matters.

The host's stream is sampled by ``credit_rx`` eight times a bit in
``clk_tx``. The receiver sees the start edge up to one ``clk_tx`` cycle late,
and one more if its synchronizer resolves late, and then takes the start bit
four cycles and every later bit eight cycles after the one before. Each bit is
therefore sampled between its middle and 16 ns after it.

=======================================  ==========  ==========================
Item                                     Figure      Source
=======================================  ==========  ==========================
Bit time                                 64 ns       interface
Sampling point after the bit's middle    0 to 16 ns  ``credit_rx``, 8 ns samples
Clock difference over 9.5 bits           0.12 ns     200 ppm between the two
                                                     clocks, assumed
Host edge jitter and distortion allowed  15.8 ns     remainder of the late half
                                                     bit (32 ns)
=======================================  ==========  ==========================

The early side has the whole half bit of 32 ns. The pin delay is the same for
every bit of a character and does not enter.

Each storage port's stream leaves a fabric register in ``clk_tx`` through an
LVDS output, without I/O gearing. Every bit lasts exactly eight ``clk_tx``
cycles, so the card's bits are 64 ns long to the accuracy of the 25 MHz
oscillator, and all bits take the same path to the pin. The storage side's
receiver must find the middle of each bit itself, as ``credit_rx`` does, and
its budget is the storage side's.

SPI
---

SPI runs in mode 0 at up to 5 MHz, so SCK has a period of 200 ns and, at a
50% duty cycle, 100 ns high and 100 ns low. SCK, CS_N and MOSI are sampled in
``clk_ctrl`` at 50 MHz (20 ns) through two-flop synchronizers of equal depth,
and a bit of MOSI is the value its synchronizer took on the same ``clk_ctrl``
edge that first took SCK high. That edge comes up to one period after the SCK
edge, and one period later still if the first sample of SCK resolves low, so
MOSI must hold for two periods after the edge. MISO changes two ``clk_ctrl``
cycles after the edge that first takes SCK high.

====================================  ==============  ==============================
Requirement at the card's pins        Figure          Derivation
====================================  ==============  ==============================
SCK high and SCK low                  at least 40 ns  two ``clk_ctrl`` periods, so
                                                      every level is sampled
MOSI setup before the rising SCK      2 ns            MOSI reaches its register up
edge                                                  to 0.13 ns after SCK
                                                      (routed), and margin
MOSI hold after the rising SCK edge   42 ns           two ``clk_ctrl`` periods, and
                                                      SCK up to 1.00 ns later than
                                                      MOSI (routed), and margin
CS_N low before the first rising SCK  22 ns           one ``clk_ctrl`` period and
edge                                                  margin
====================================  ==============  ==============================

The routed paths from the pins to their first registers take 5.70 to 6.32 ns
for SCK, 5.27 to 5.88 ns for MOSI and 4.89 to 5.48 ns for CS_N, each with the
database's 0.92 to 0.97 ns of the LVCMOS33 input buffer. A mode 0 master
changes MOSI on the falling edge, so at 5 MHz it gives about 100 ns of setup
and 100 ns of hold, far more than the card needs.

For the host, the MISO register changes 40 to 80 ns after SCK reaches its
first register: up to one ``clk_ctrl`` cycle until SCK is sampled, one more if
that sample resolves low, and two cycles of logic. The pin delays come on top.

====================================  ==============  ==============================
Item                                  Figure          Source
====================================  ==============  ==============================
SCK pin to its first register         5.70-6.32 ns    routed and database
SCK register input to MISO change     40-80 ns        ``spi_slave``
MISO register to pin                  8.94-10.22 ns   routed (7.12 to 8.03 ns) and
                                                      database (LVCMOS33 output,
                                                      1.82 to 2.19 ns)
Board delay, SCK in and MISO out      4 ns            assumed
MISO change after the host's edge     58.6-100.5 ns   sum
MISO setup left at the host           99.5 ns         200 ns less the latest change
MISO hold after the host's edge       58.6 ns         earliest change
====================================  ==============  ==============================

The host samples MISO on the next rising edge, 200 ns after the one that
started the change, so a master whose setup requirement stays under 99.5 ns
and whose hold requirement stays under 58.6 ns reads it. The MISO register
was placed far from its pin (7 ns of routing), and a register in the I/O cell
would take most of that away, but the budget does not need it. The MISO
driver is enabled straight from the CS_N pin without synchronization, 5.0 to
6.1 ns after CS_N moves (routed, with the database's input and tristate
buffers).

Status outputs
--------------

``status_led[3:0]`` are LVCMOS33 outputs of a ``clk_ctrl`` register and show
each port's alignment. They change only when a port gains or loses alignment
and have no timing relation to any host clock, so they carry no budget. A
reader must sample them as asynchronous levels, and a change can take up to
one ``clk_ctrl`` period and the output delay (database, 1.8 to 2.2 ns through
the LVCMOS33 buffer) to reach the pin.

Runs
----

The routed figures come from ``make crossings`` on the routed design of seed 1
(``make pnr-one SEED=1`` on commit 9cb8c29, synthesis hash b3bd009f9eb4d58e),
whose ``clk_core`` reaches 83.08 MHz against 90 MHz. The committed seed 2 was
stopped in routing and has no routed design, and the floorplan that the flow
now places with had not been routed either. The credit outputs take 2.50 to
7.69 ns from their registers to the LVDS output buffer (0.96 ns, database),
the host credit input takes 1.90 to 2.19 ns from the LVDS input buffer to its
first register, and the status outputs take 1.15 to 3.54 ns to the LVCMOS33
buffer. None of these enters a budget, since each stream is resampled on its
own bits and the status outputs are static. No figure in this document was
measured on hardware.
