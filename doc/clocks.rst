Clock and reset plan
====================

The card runs nine clocks. Each storage port brings its own 250 MHz forwarded
clock, and its receive logic runs at 125 MHz in a clock derived from it. The
transmit side, the filter core and the control logic run from two PLLs fed by
the 25 MHz board oscillator. Every clock domain has its own reset, asserted
asynchronously and released on its own clock, with the one exception noted
under Resets.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 9 33 24 20

   * - Clock
     - Frequency
     - Source and primitives
     - Constraint
     - Logic
   * - ``osc_25m``
     - 25 MHz
     - board oscillator on A19 (URC_GPLL1T_IN)
     - ``FREQUENCY PORT "osc_25m" 25 MHZ``
     - CLKI of both PLLs
   * - edge clocks of ports 0 and 1
     - 250 MHz
     - ``rx_clk_p[0]`` on PCLKT7_0 and ``rx_clk_p[1]`` on PCLKT7_1, each
       through ECLKSYNCB onto bank 7 ECLK0 and ECLK1
     - ``FREQUENCY PORT "rx_clk_p[p]" 250 MHZ``, carried to the edge clock
       by nextpnr
     - IDDRX2F, CLKDIVF
   * - ``clk_rx[0]``, ``clk_rx[1]``
     - 125 MHz
     - CLKDIVF ``DIV "2.0"`` of the port's edge clock (CLKDIV_L0 and
       CLKDIV_L1), primary clock network
     - ``FREQUENCY NET "clk_rx[p]" 125 MHZ``
     - ``rx_phy`` STYLE 0 lane logic, ``rx_port``
   * - ``clk_cap[2]``, ``clk_cap[3]``
     - 250 MHz
     - ``rx_clk_p[2]`` on PCLKT6_0 and ``rx_clk_p[3]`` on PCLKT6_1 as primary
       clocks (nets ``rx_clk_p[p]$TRELLIS_IO_IN``)
     - ``FREQUENCY PORT "rx_clk_p[p]" 250 MHZ``
     - IDDRX1F, capture FIFO write side, the divider flop
   * - ``clk_rx[2]``, ``clk_rx[3]``
     - 125 MHz
     - ``clk_cap[p]`` divided by 2 in a fabric flop, primary clock network
     - ``FREQUENCY NET "clk_rx[p]" 125 MHZ``
     - ``rx_phy`` STYLE 1 lane logic, capture FIFO read side, ``rx_port``
   * - ``eclk_tx``
     - 250 MHz
     - transmit PLL CLKOP through ECLKSYNCB onto bank 2 ECLK0
     - ``FREQUENCY NET "eclk_tx" 250 MHZ``
     - ODDRX2F of the eight lanes and the forwarded clock
   * - ``clk_tx``
     - 125 MHz
     - CLKDIVF ``DIV "2.0"`` of ``eclk_tx`` (CLKDIV_R0), held in reset until
       the transmit PLL locks, primary clock network
     - ``FREQUENCY NET "clk_tx" 125 MHZ``
     - ``tx_phy``, ``tx_link``, credit serializers and receiver, output FIFO
       read side
   * - ``clk_core``
     - 90 MHz
     - core PLL CLKOP, primary clock network
     - ``FREQUENCY NET "clk_core" 90 MHZ``
     - dispatchers, engines, merger, output FIFO write side
   * - ``clk_ctrl``
     - 50 MHz
     - core PLL CLKOS, primary clock network
     - ``FREQUENCY NET "clk_ctrl" 50 MHZ``
     - SPI, registers, link monitors

The 250 MHz edge clocks of ports 0 and 1 and of the transmit side only clock
the I/O cells (IDDRX2F and ODDRX2F) and are not counted as domains. The
constraints are written by ``tools/pinplan.py`` with the pins. nextpnr also
derives the PLL and CLKDIVF outputs itself, and a constraint on a net overrides
the derived one with the same value. The placement of the dividers and edge
clocks above is that of ``make io-pin-pnr`` on 9cb8c29.

Why nine clocks and not seven
-----------------------------

The requirements list seven clocks, with every receive port geared four bits
per lane in its I/O cells. That needs one edge clock and one edge-clock
divider per port, and the ports' clocks are independent, so they cannot share
a divider. The left side of the device has four edge clocks but only two
dividers. In the Trellis database the device has one ``ECLK_L`` tile
(``CIB_R46C2``) and one ``ECLK_R`` tile (``CIB_R46C124``). The ``ECLK_L`` bits
hold four edge-clock synchronizers (``ECLKSYNC0_BK6.MODE``,
``ECLKSYNC1_BK6.MODE``, ``ECLKSYNC0_BK7.MODE`` and ``ECLKSYNC1_BK7.MODE``, each
with the value ``ECLKSYNCB``) but only two dividers, ``CLKDIV_L0.DIV`` and
``CLKDIV_L1.DIV``. No ``CLKDIV_L2`` or higher exists, and the ``ECLK_R`` tile
likewise holds only ``CLKDIV_R0`` and ``CLKDIV_R1``.

Ports 0 and 1 therefore take the two left dividers. Ports 2 and 3 capture two
bits per lane at 250 MHz with IDDRX1F on the forwarded clock used as a primary
clock, and a fabric flop divides that clock by two for the rest of the port.
This adds ``clk_cap[2]`` and ``clk_cap[3]``. Both styles give four bits per lane
per ``clk_rx`` cycle to the same alignment and deskew logic, so ``rx_port``
cannot tell them apart.

PLL settings
------------

With feedback from CLKOP, the PLL gives
``f_CLKOP = f_CLKI * CLKFB_DIV / CLKI_DIV`` and runs its VCO at
``f_VCO = f_CLKOP * CLKOP_DIV``, which must lie between 400 and 800 MHz.

============  =============  ========  ======  =========  =================  =======  =================
PLL           Input          CLKI_DIV  PFD     CLKFB_DIV  Output dividers    VCO      Outputs
============  =============  ========  ======  =========  =================  =======  =================
transmit      A19, 25 MHz    1         25 MHz  10         CLKOP 2            500 MHz  CLKOP 250 MHz
core          clock network  5         5 MHz   18         CLKOP 5, CLKOS 9   450 MHz  CLKOP 90 MHz,
                                                                                      CLKOS 50 MHz
============  =============  ========  ======  =========  =================  =======  =================

For the transmit PLL, 25 * 10 / 1 = 250 MHz and 250 * 2 = 500 MHz. For the
core PLL, 25 * 18 / 5 = 90 MHz, 90 * 5 = 450 MHz and 450 / 9 = 50 MHz. One PLL
cannot make both 250 and 90 MHz, because a VCO that divides down to both must
run at a multiple of 2250 MHz, far above 800 MHz.

Both PLLs take their feedback from CLKOP (``FEEDBK_PATH "CLKOP"``) and shift
no output, since each CPHASE is its divider less one and each FPHASE is 0.
They carry the loop settings that nextpnr writes into the bitstream
(``ICP_CURRENT`` 12, ``LPF_RESISTOR`` 8, ``MFG_ENABLE_FILTEROPAMP`` 1,
``MFG_GMCREF_SEL`` 2). PLL reset, standby and dynamic phase shift are
disabled, and LOCK is the only status output used.

The oscillator pin A19 is the dedicated input URC_GPLL1T_IN. In
``make io-pin-pnr`` on 9cb8c29 nextpnr placed the transmit PLL on that corner
(``EHXPLL_UR`` at X125/Y4), next to bank 2, and the core PLL at ``EHXPLL_LR``
(X124/Y94), fed through the clock network.
``card_clocks`` holds the transmit CLKDIVF in reset until the transmit PLL
reports lock, so ``clk_tx`` starts cleanly, and it brings out both lock
signals for the reset logic.

Receive clocks and the slot interface
-------------------------------------

A lane runs at 500 Mb/s, so a 10-bit symbol takes 2.5 cycles of ``clk_rx`` at
four bits a cycle, and ``rx_phy`` gives two slots in every five cycles. A slot
leaves on the cycle where ``slot_valid`` is high, together with
``slot_data``, ``slot_k`` and ``slot_error``. ``slot_valid`` is low while
``aligned`` is low.

A lane finds its symbol boundary on the first comma it sees (K28.5, the only
comma that the links send), at any of the ten bit positions, so symbol
alignment needs no bit slips. The lanes are then deskewed on /A/. A lane keeps a FIFO of eight symbols, and the
port aligns when all four lanes show the first /A/ of a run at the head of
their FIFO at once, which absorbs the three slots of skew that the interface
allows with room to spare. When a slot has a code or disparity error on any
lane, or /A/ on some lanes and not others, it is still passed on, with
``slot_error`` set. The port drops ``aligned`` in the next cycle and starts
over from the comma search. A lane that loses its boundary, or a lane
FIFO that overflows, does the same. Nothing else is needed to recover, so the
port realigns from any state once the sender's idles and /A/ slots come
through.

``rx_alive`` is a square wave at one eighth of ``clk_rx``. It runs whenever the
forwarded clock runs, port reset or not, because the CLKDIVF of ports 0 and 1
is never reset and the divider flop of ports 2 and 3 has no reset.

Transmit clock and the slot interface
-------------------------------------

``tx_phy`` also sends two slots every five ``clk_tx`` cycles, on a fixed
five-cycle schedule. It raises ``slot_ready`` for one cycle when it needs the
next slot. ``slot_data`` and ``slot_k`` are sampled on the ``clk_tx`` edge at
the end of that same cycle, so the source must always present a slot (an idle
slot when it has nothing else) and move to the next one in the cycle after
``slot_ready``. The pulses are two and three cycles apart in turn, so a slot
stands for at least one cycle before the cycle in which it is taken. The
encode tables are worked out over those two cycles, and the running
disparity is applied in the cycle after. A simulation check in ``tx_gear``
stops with an error if a slot changes in the cycle in which it is taken.

The forwarded clock ``tx_clk_p`` comes from an ODDRX2F with the fixed pattern
1010, so its edges line up with the data transitions. The host receiver must
center its sampling point itself, as ``rx_phy`` does by training its DELAYF
settings.

Resets
------

Every reset below is asserted asynchronously, and all but the transmit
divider are released by ``reset_sync`` (three flops) on their own clock. The
inputs are combined in ``scan_card``:
``power_on`` is high while either PLL is out of lock, the data-path hold is
``power_on`` or ``RESET`` bit 0, and the hold of port ``p`` adds ``RESET`` bit
``p + 1`` and the port reset of its link monitor.

.. list-table::
   :header-rows: 1
   :widths: 16 11 27 46

   * - Reset
     - Clock
     - Asserted by
     - What it clears
   * - ``rst_ctrl``
     - ``clk_ctrl``
     - core PLL out of lock
     - SPI slave, ``RESET`` bits, ``TABLE_REFUSED``, link monitors and the
       ``retrains`` counts, status outputs, the control ends of every
       handshake
   * - ``rst_core``
     - ``clk_core``
     - data-path hold
     - dispatchers, collectors, engines (each takes ``commit_bank`` at
       release), merger, output FIFO write side, port counters, the core ends
       of the receive and output FIFO crossings and of the ``SNAPSHOT``
       handshake
   * - ``rst_core_por``
     - ``clk_core``
     - ``power_on``
     - committed query (``commit_bank``, ``commit_query_id``), switch
       tracking, the core end of the table handshake, the query status word
   * - ``rst_tx``
     - ``clk_tx``
     - data-path hold, ``RESET`` bit 5
     - output framer and its sequencer, host credit receiver, storage credit
       serializers, ``tx_phy`` gearing, disparity and ODDRX2F, output link
       counters
   * - ``rst_tx_path``
     - ``clk_tx``
     - data-path hold
     - published position of the output FIFO (descriptor, word,
       ``frame_number``, ``byte_count``), the transmit ends of the output FIFO
       pointers and of the storage credit limits
   * - ``rst_rx[p]``
     - ``clk_rx[p]``
     - hold of port ``p``
     - inside ``rx_phy``: IDDRX2F (STYLE 0), lane alignment, deskew and decode,
       capture FIFO read side (STYLE 1); framer: frame state, CRC, gap flag,
       payload writes
   * - ``rst_rx_path[p]``
     - ``clk_rx[p]``
     - data-path hold
     - committed write position, descriptor write pointer, credit account and
       discard count (``rx_commit``), the receive ends of the receive FIFO
       pointers, the source of the credit limit crossing
   * - capture reset
     - ``clk_cap[p]``
     - ``rst_rx[p]``, through ``reset_sync`` on ``clk_cap[p]`` in ``rx_phy``
     - IDDRX1F, capture FIFO write side
   * - transmit divider
     - ``eclk_tx``
     - transmit PLL out of lock, no synchronizer
     - CLKDIVF of ``clk_tx``

The core reset drives about 14,000 flip-flops, so its synchronizer
(``core_reset``) has ten copies of its last stage: one for each storage
port's core side and job slice, one for each engine pair (about 2,600 loads
each), one for the output side and one for the register port. Every copy is
set with the others and samples the same second stage, so the whole core
domain enters and leaves reset in the same cycle, as with one register. The
copies carry ``keep`` because they have the same input, and synthesis would
otherwise merge them back into one net across the die.

The four engine pair copies (``rst_core_pair[p]``, about 2,800 loads each) and
the port resets of ports 2 and 3 (``rst_rx[2]`` and ``rst_rx[3]``, 484 loads
each) leave their last stage through a DCCA onto a global network. In the
fabric they were the nets that router1 ripped up and routed again most often
in the stalled seeds of release 2.0, and the receive logic of ports 2 and 3
crowds the tiles beside its capture regions (run record *Router1 stalls of
release 2.0*). The card then uses 15 of the 16 global networks: the nine
clocks and these six resets. The other resets stay in the fabric, since one
network is all that is left. The release is still synchronous, because the
last stage is the register in front of the DCCA. nextpnr gives a global net no
delay on this device (see Hold checks), so the release is timed as if it
reached every flip-flop at once, in the same way as the clocks are.

The receive clocks run through every reset. During a port reset ``slot_valid`` and ``aligned`` are low, and after it the
port aligns again from the line. During a transmit reset ``slot_ready`` is
low, so no slot is taken, and the lanes go out as idles until the first slot
after the reset. A reset whose clock has stopped is released only when the
clock returns, since the release is synchronous.

The receive PHY takes ``rst_rx[p]``, the synchronized port reset, and not the
raw hold of its port. An earlier netlist passed the raw hold, which left the
lane logic to leave reset asynchronously to ``clk_rx[p]``, and the crossing
check of the routed design found it (review row D6).

Crossings in the PHYs
---------------------

==============  ===============  ==============  =====================================================
From            To               Signal          Method
==============  ===============  ==============  =====================================================
``clk_cap[p]``  ``clk_rx[p]``    lane words      LUT RAM per lane, Gray-coded write count through
                                                 ``gray_sync``, equal rates
``clk_rx[p]``   ``clk_cap[p]``   reset           ``reset_sync`` on ``clk_cap[p]``
``clk_rx[p]``   ``clk_ctrl``     ``rx_alive``    two-flop synchronizer in the link monitor
``clk_rx[p]``   ``clk_ctrl``     training        two-flop synchronizer in the link monitor
                                 restart toggle
==============  ===============  ==============  =====================================================

The capture FIFO reader waits for four words before it starts and then reads
one word per cycle, since both sides run from the same forwarded clock. It
stops and starts over if the count it sees falls to zero or passes ten, and
the lane logic then realigns. No multicycle or false path is used in the PHYs.

Input timing budget
-------------------

A lane bit lasts 2.0 ns, and the forwarded clock has an edge at every bit
boundary. Each data input passes through a DELAYF whose setting the receive
port trains after every port reset, so that the register samples in the middle
of the eye it finds (*Design specification*, "Lane training"). The training
takes up the clock's insertion delay and every static skew, whatever the
clock network, so the two capture styles differ only in their register
figures and in the drift of the clock path after training. The budget is
kept in *External interface timing*, "Storage port inputs".

The database gives a minimum pulse width of 2000 ps on the IDDRX1F clock.
At 250 MHz each half period is exactly 2000 ps, so ports 2 and 3 have no margin
for duty-cycle distortion of the forwarded clock, and training does not change
that. The IDDRX2F edge clock has a minimum pulse width of 1250 ps, which
leaves 750 ps at 250 MHz.

Output timing
-------------

The nine output link pairs sit in bank 2 on one edge clock, and every lane and
the forwarded clock leave through the same kind of ODDRX2F and LVDS buffer.
The database gives 973 to 977 ps from the edge clock to the I/O cell output and
957 to 959 ps through the LVDS output buffer, the same for every pair, so the
skew between the pairs is that of the bank's edge-clock spine and the package,
for which nextpnr has no figure. The host sees the clock edge-aligned with the
data, as the storage ports do at our inputs.

Hold checks
-----------

nextpnr checks hold after routing. Its timing analysis walks the shortest
arrival to every register input, and a path whose launch and capture are in
the same clock, or in two clocks with one common driver, fails when that
arrival is under the capture register's hold time. No two clocks of the card
share a driver in that sense (the log of a routed run has no "Clock to clock
delay" line), so every hold check it makes here lies within one clock. Paths
between clocks are not checked, and the crossings are left to
``make crossings`` (*Design specification*, "Clock crossings").

A failing path shows in the log as ``N Hold/min time violations (showing 10
worst paths)`` followed by one ``Hold/min time violation for clock ...`` error
per path, and nextpnr then exits with an error unless ``--timing-allow-fail``
is given. Nothing is printed when every path holds, and ``report.json`` has no
hold figure at all, since its ``fmax`` and ``critical_paths`` sections are
setup only. A run that ends without such a line has therefore met hold as
nextpnr models it, but it gives no slack to record.

Two limits of that model matter here. nextpnr gives every global net a delay of
zero on this device, so clock skew on the primary clocks does not enter, and it
uses the slow routing figure of each connection for the shortest arrival as
well. The transfer from the edge clock to the divided clock inside IDDRX2F and
ODDRX2F has zero setup and hold in the database and is not checked by anyone.

``make crossings`` therefore also computes the worst hold slack of every clock
from the routed design, with the fast routing figures and the smallest cell
delays of the database, and with no clock skew as in nextpnr. The figures
below come from the routed design of the committed seed 4 of release 2.3
(``make -k -j10 full`` on a clean checkout of commit 310361f, synthesis hash
5c7a762b4529ed56, placed without the band floorplan and with the capture
regions), whose nextpnr log has no hold violation. The I/O rows are the paths
from the IDDR outputs to the first fabric register and from the gearbox into
ODDRX2F.

================  ==================  =======================================
Clock             Worst hold slack    Path
================  ==================  =======================================
``clk_core``      0.351 ns            register into a LUT RAM write address
``clk_ctrl``      0.357 ns            register to register
``clk_rx[0]``     0.357 ns            register to register
``clk_rx[1]``     0.357 ns            register to register
``clk_rx[2]``     0.357 ns            register to register
``clk_rx[3]``     0.357 ns            register to register
``clk_tx``        0.357 ns            register to register
``clk_cap[2]``    0.357 ns            register to register
``clk_cap[3]``    0.357 ns            register to register
``clk_rx[0]``     0.862 ns            IDDRX2F to the lane logic
``clk_rx[1]``     0.599 ns            IDDRX2F to the lane logic
``clk_cap[2]``    0.457 ns            IDDRX1F to the capture FIFO
``clk_cap[3]``    0.575 ns            IDDRX1F to its first pair register
``clk_tx``        0.718 ns            gearbox to ODDRX2F
================  ==================  =======================================

Release 2.2 (seed 4 of commit a2ab5f3) had 0.316 ns in ``clk_core`` and
``clk_rx[0]``, both a register into a block RAM address, and 0.466 ns in
``clk_cap[2]``. Release 2.1 (seed 4 of commit f5f0251) had the same worst slacks, 0.316 ns
in ``clk_core`` and 0.466 ns in ``clk_cap[2]``. Release 2.0 (seed 4 of
commit edf7e2f, with the floorplan) had the same
worst fabric slack, 0.316 ns in ``clk_core``, and 0.527 ns as its worst I/O
one, in ``clk_cap[2]``. In release 1.1 (seed 2 of commit 98b75c7, capture
logic not held) the worst fabric hold slack was 0.251 ns in ``clk_core`` and
the worst I/O one 0.477 ns in ``clk_cap[3]``.

Every worst case is a register feeding another over the shortest local
routing, so the skew that matters is that between nearby loads of one clock.
It must stay under about 0.3 ns in ``clk_core`` (a register into a block RAM
address) and 0.35 ns elsewhere. The database has no figure for it, and we
have not checked it against the device data sheet.

Runs
----

The figures below come from ``make io-pin-pnr`` (the stand-in top level with
every card pin, nextpnr seed 1, static placer) and from ``make io-ooc`` (seed
1, static placer), which times the PHY fabric logic out of context. The I/O
cells cannot be placed without pins, so the out-of-context runs cover
``rx_align`` (the lane and deskew logic of both styles), ``rx_cap_fifo`` (the
250 MHz capture stage and its crossing) and ``tx_gear`` (encoders and gearing).
The targets there are 165 MHz for the 125 MHz logic and 250 MHz for the
capture stage. The first column is the run recorded with the pin plan
(e36718d), the second is both commands run again on 9cb8c29, whose receive
side is smaller, and the third is both commands on e00046b, where
``make io-pin-pnr`` holds the capture logic of ports 2 and 3 at its pins
(*Floorplan*, section "Capture logic at the pins").

==================  ==============  ========  ==========  ==========  ==========
Run                 Clock           Target    e36718d     9cb8c29     e00046b
==================  ==============  ========  ==========  ==========  ==========
``io-pin-pnr``      ``clk_rx[0]``   125 MHz   184.2 MHz   175.5 MHz   168.8 MHz
``io-pin-pnr``      ``clk_rx[1]``   125 MHz   172.7 MHz   176.3 MHz   179.7 MHz
``io-pin-pnr``      ``clk_rx[2]``   125 MHz   176.7 MHz   172.1 MHz   175.3 MHz
``io-pin-pnr``      ``clk_rx[3]``   125 MHz   183.6 MHz   177.8 MHz   150.8 MHz
``io-pin-pnr``      ``clk_cap[2]``  250 MHz   473.0 MHz   303.8 MHz   478.0 MHz
``io-pin-pnr``      ``clk_cap[3]``  250 MHz   296.0 MHz   261.9 MHz   487.1 MHz
``io-pin-pnr``      ``clk_tx``      125 MHz   214.9 MHz   212.6 MHz   220.8 MHz
``io-pin-pnr``      ``clk_ctrl``    50 MHz    491.6 MHz   434.6 MHz   478.2 MHz
``io-ooc``          ``rx_align``    165 MHz   170.3 MHz   181.0 MHz   181.0 MHz
``io-ooc``          capture stage   250 MHz   479.9 MHz   446.2 MHz   446.2 MHz
``io-ooc``          capture read    165 MHz   198.2 MHz   197.3 MHz   197.3 MHz
``io-ooc``          ``tx_gear``     165 MHz   227.8 MHz   244.1 MHz   244.1 MHz
==================  ==============  ========  ==========  ==========  ==========

With lane training, ``rx_align`` holds the four ``rx_train`` searches as
well. ``make io-ooc-rx_align`` on bb479bf gives 165.95 MHz against 165 MHz,
with the worst path in the deskew read pointers (runs/training).

In the run on 9cb8c29 ABC aborted inside its last step (``&mfs``, an assertion
in ``abc_global.h``) while mapping ``io_pin_top``. Yosys went on with the
netlist that ABC had written just before, printed only a warning, and
``make io-pin-pnr`` did not fail, so those figures rest on a synthesis step
that crashed.

Both runs synthesize with ``-nowidelut`` like the card flow. Earlier runs of
the same commands without that option gave 184 MHz for ``rx_align`` and
238 MHz for ``tx_gear``. Adding it, first by hand for ``rx_align`` and then in
``make io-ooc``, dropped them to 154 MHz and 172 MHz, with eight LUT levels
through the 8b/10b tables. The tables are now registered ahead of the
disparity logic on both sides, which gave the e36718d figures above. A symbol
needs its running disparity only two cycles after the one before, so the extra
register costs latency and nothing else.

On the transmit side the tables still ran in one cycle, from the slot
register in ``tx_link`` to the held fields in ``tx_gear``, and in the card
they took eight LUT levels. Once the storage credit path was fixed they were
the slowest ``clk_tx`` path on all four seeds (125.57 to 140.13 MHz, run
record *Router1 stalls of release 2.0*). A slot stands for at least one cycle
before the cycle in which it is taken, so ``tx_gear`` now registers the
5b/6b tables for each value of ``x[4]`` and ``k`` (functions of ``x[3:0]``
alone) and the slot itself every cycle, and finishes the lookup from those
registers as the slot is taken. A simulation check in ``tx_gear`` stops with
an error when a slot changes in the cycle in which it is taken, and a source
that changes its slot every cycle was seen to trip it. Out of context the
tables now start from registers inside the module, so ``make io-ooc-tx_gear``
times them and gives 305.9 MHz on commit 187ffaf, against 244.1 MHz before,
when the tables hung off its input ports and were not timed at all.

In the pin test run the stand-in top has no register path in ``clk_core``, so
nextpnr reports no figure for it, and the edge clocks are not timed as clocks.
On 9cb8c29 the worst capture path of port 3 runs from its I/O cell at X0/Y86
to a LUT RAM that the placer put at X45/Y71, with 3.25 ns of routing, and that
of port 2 from X0/Y50 to X47/Y51 with 2.72 ns. At e36718d the port 3 RAM sat in
row 68 with 2.81 ns, and on 3276689 in column 54 with 3.97 ns, which missed
250 MHz (220.31 MHz). On e00046b the capture logic is held in columns 2 to 5,
and the worst route from an IDDRX1F output into the RAM is 1.13 ns for port 3
and 1.26 ns for port 2. The capture FIFO's read registers share slices with
the RAM's read LUTs and are held with it. The slowest ``clk_rx[3]`` path now
runs from the synchronized write count through the FIFO's read control (rows
77 to 81) to the enable of a read register in row 84, with 4.69 ns of routing
in 6.63 ns, which gives 150.8 MHz against 125 MHz (172.5 MHz on 3276689). The routed
delay of the capture FIFO crossing (``clk_cap[p]`` to ``clk_rx[p]``) is
0.92 ns for port 2 and 1.10 ns for port 3, well inside one 4 ns capture cycle.
On 9cb8c29 the out-of-context units use 556 logic cells and 301 flip-flops
(``rx_align``, one port, with 12 LUT RAM slices), 106 and 67 (``rx_cap_fifo``)
and 814 and 236 (``tx_gear``, eight lanes). At e36718d one 8b/10b decoder alone
took 108 LUTs and one encoder 97.

The loopback testbench (``make io-loopback`` in Icarus and
``make io-loopback-verilator``) sends 72 us of traffic from ``tx_phy`` into one
port of each style, with lane skews up to 60 ns and the oscillator 100 ppm
slow. The faults are a 30 ns burst of bit errors on one lane of each port, a
port reset in mid-traffic, a 2 us stop of the forwarded clock and a transmit
reset. After each, both ports dropped ``aligned``, aligned again within 2.6 us
in Icarus and 1.5 us in Verilator, and went on checking slots. Outside the
10 us after each fault, every slot that arrived without ``slot_error`` matched
the slot sent (3188 and 3129 slots in Icarus, 3108 and 3102 in Verilator).

With lane training the same testbench waits 50 us after each fault, which
covers a new training after the port reset. In Icarus on 9a8edb2 both ports
aligned again within 25.6 us (STYLE 0) and 35.4 us (STYLE 1) of each fault,
and 10957 and 10491 slots matched with none wrong. The Verilator run was not
repeated. Training itself is tested by ``make io-training``, which gives each
lane its own skew and checks every lane's trained setting against the middle
of its eye (*Design specification*, "Lane training").

Inside those windows the STYLE 1 port passed some wrong slots without
``slot_error``, one in Icarus (in the bit-error burst) and three in Verilator
(one in the burst, two as the forwarded clock restarted), because a corrupted
or cut symbol can still form a legal code. The frame CRC behind the PHY has to
catch such slots. The first Verilator run of the final testbench failed on
one of them, because the check that resynchronizes on a data slot did not yet
allow for the fault window, and the testbench was changed to treat it like
the other slots in the window. With the deskew restart on a bad slot removed
from a copy of ``rx_deskew``, the same testbench fails its recovery checks
for the lane fault, the clock stop and the transmit reset.

The whole card was placed and routed on these constraints from the netlist
of 34d3f57, with nextpnr seed 2 and the static placer (run record *First place
and route of the whole card*). Every clock met its target except
``clk_core``:

===================  ========  ==========
Clock                Target    Reached
===================  ========  ==========
``clk_core``         90 MHz    89.93 MHz
``clk_ctrl``         50 MHz    118.71 MHz
``clk_rx[0]``        125 MHz   154.54 MHz
``clk_rx[1]``        125 MHz   139.72 MHz
``clk_rx[2]``        125 MHz   153.49 MHz
``clk_rx[3]``        125 MHz   145.39 MHz
``clk_tx``           125 MHz   143.99 MHz
``clk_cap[2]``       250 MHz   320.10 MHz
``clk_cap[3]``       250 MHz   275.03 MHz
===================  ========  ==========

Hold timing inside the I/O cells and the edge-clock to divided-clock transfer are
not modeled by nextpnr beyond the zero setup and hold that its database
gives.
