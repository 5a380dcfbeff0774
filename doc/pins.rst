Pin and bank plan
=================

The card sits in an LFE5U-85F-8 in the CABGA381 package, and the board fixes
which side of the device each interface uses. The four storage ports come in
on the left, the output link and all credit pairs leave on the right, and the
SPI port, the status outputs and the oscillator use the top. Every pin below is
chosen from the Trellis package database by ``tools/pinplan.py``, which writes
both the constraint file and the pin table in this document, so the two cannot
drift apart. The pins are frozen from the first full place and route on.

Banks
-----

=====  ======  =====  ==========================================================
Bank   Side    VCCIO  Contents
=====  ======  =====  ==========================================================
0      top     3.3 V  SPI
1      top     3.3 V  status outputs, oscillator
2      right   2.5 V  output link, eight data pairs and the forwarded clock
3      right   2.5 V  four credit outputs to the storage ports, credit input
6      left    2.5 V  storage ports 2 and 3
7      left    2.5 V  storage ports 0 and 1
8      bottom  --     configuration only, no card signal
=====  ======  =====  ==========================================================

Every differential pair uses ``IO_TYPE=LVDS``, which is the name nextpnr and
the device use for the 2.5 V LVDS standard. The name ``LVDS25`` is not one of
nextpnr's types, and with it nextpnr 0.11.1 stops with an assertion ("unknown
IO type, unable to determine VccIO") as soon as an LVDS output is placed. Only the
true pin of a pair is named in the constraints, and nextpnr places the
complement. LVDS inputs get the on-chip 100 ohm termination
(``DIFFRESISTOR=100``), which nextpnr writes into the bitstream as
``PIOx.DIFFRESISTOR 100``.

Storage ports
-------------

Each port's forwarded clock sits on a dedicated clock pin, PCLKT7_0 and
PCLKT7_1 for ports 0 and 1 in bank 7, and PCLKT6_0 and PCLKT6_1 for ports 2
and 3 in bank 6. Ports 0 and 1 drive the two edge clocks of bank 7 from these
pins (nextpnr promotes them to bank 7 ECLK0 and ECLK1). Their lanes must then
sit in bank 7 as well, because IDDRX2F only takes the edge clock of its own
bank. Ports 2 and 3 use their clock pins as primary clocks, which reach every
I/O cell, so their lanes can sit anywhere in bank 6.

The four lanes of a port use the A/B and the C/D pair of two neighboring rows.
Keeping them together matters most for ports 2 and 3, whose 250 MHz capture
stage writes each lane into a LUT RAM in the fabric. In a first plan port 3
had rows 56 and 83, and the placer put its capture RAMs between them.
``make io-pin-pnr`` then reached 254 MHz against 250 MHz, with one RAM for the
port and with one RAM per lane alike, and with rows 83 and 86 it reached
312 MHz. Those two runs were made while the pins were chosen and are recorded
only by these figures. Ports 2 and 3 now use rows 50 and 53 and rows 83 and 86.
Port 1 uses rows 20 and 17 for the same reason, although its capture runs at
125 MHz. On commit 9cb8c29 the same run reaches 261.9 MHz for port 3, because
the placer puts its capture RAMs 45 columns into the die (*Clock and reset
plan*, section "Runs"). The pins alone do not keep the RAMs near the pads, so
``flow/capture_place.py`` holds them in a region that spans each port's two
lane rows (*Floorplan*, section "Capture logic at the pins"). Two neighboring
rows keep that region a few columns wide.

Output link and credits
-----------------------

LVDS outputs need a true differential driver, which the device has only on the
A/B pairs of the left and right banks. Bank 2 has exactly nine bonded A/B
pairs, so the eight lanes and the forwarded clock all fit in bank 2 and share
its edge clock ECLK0. No edge-clock bridge is needed. The forwarded clock takes
the middle row (29), with lanes 0 to 3 above it and lanes 4 to 7 below.

The four credit outputs are slow serial lines driven from ``clk_tx`` without
I/O gearing, but they are LVDS outputs too, so they take A/B pairs of bank 3.
The host credit input is an LVDS input and uses a C/D pair of bank 3.

nextpnr does not check the A/B rule itself. A probe placed an LVDS output on
the C pin of bank 3 (N18) and nextpnr accepted it, so ``tools/pinplan.py``
checks that every LVDS output is on an A pin of a side bank, and that every
port's standard matches its bank's VCCIO.

Top banks and the oscillator
----------------------------

The oscillator goes to A19, whose function in the package database is
URC_GPLL1T_IN, a dedicated input of the upper right PLL. nextpnr places the
transmit PLL there (``EHXPLL_UR``), next to bank 2 whose edge clock it drives.
The board has a single oscillator pin, so the core PLL gets the oscillator
through the clock network. nextpnr placed it at ``EHXPLL_LR`` in
``make io-pin-pnr`` on 9cb8c29, and the dedicated input of the upper left PLL
(A6, ULC_GPLL1T_IN in bank 0) stays free. The SPI pins and the status outputs are
plain LVCMOS33 pins of banks 0 and 1 with no special function, and the clock
and PLL input pins of the top banks are left free.

Pins with a second function
---------------------------

Some of the chosen balls have a special function in the package database,
which the card gives up by using them as plain I/O.

==================  ====================  ==============================================
Ball                Function              Used as
==================  ====================  ==============================================
H4, H5              GR_PCLK7_1, 7_0       lanes 0 and 1 of port 0
J4, J3              GR_PCLK6_0, 6_1       lanes 0 and 1 of port 2
C18, D17            URC_GPLL0T_IN, 0C_IN  ``tx_lane_p[0]``, so the upper right PLL can
                                          take its input only from A19
G19                 GR_PCLK2_1            ``tx_lane_p[6]``
J19, K19            PCLKT2_1, PCLKC2_1    ``tx_lane_p[7]``
P16                 VREF1_3               complement of ``rx_credit_p[1]``, so bank 3
                                          cannot use a referenced standard
==================  ====================  ==============================================

The constraints set no drive strength, slew rate or pull mode on the LVCMOS33
pins, so the tools' defaults apply. The configuration written by
``make io-pin-pnr`` on 9cb8c29 has no pull mode entry for these pins, which
leaves them at the database default, a weak pull-down (``PULLMODE DOWN``). An
undriven ``spi_cs_n`` therefore reads as selected, and the board must pull it
up if the host can leave it floating.

Pins
----

.. pin table start, written by tools/pinplan.py

==================  ====  ====  ====  ==========  ========  ===  ==================================
Port                Ball  Pair  Bank  PIO         Standard  Dir  Use
==================  ====  ====  ====  ==========  ========  ===  ==================================
``osc_25m``         A19         1     R0C121A     LVCMOS33  in   GPLL input of the upper right PLL
``rx_clk_p[0]``     F2    E2    7     R44C0C/D    LVDS      in   forwarded clock, PCLKT7_0
``rx_lane_p[0]``    H4    G5    7     R41C0A/B    LVDS      in   lane 0
``rx_lane_p[1]``    H5    H3    7     R41C0C/D    LVDS      in   lane 1
``rx_lane_p[2]``    C1    D1    7     R38C0A/B    LVDS      in   lane 2
``rx_lane_p[3]``    D2    E1    7     R38C0C/D    LVDS      in   lane 3
``rx_clk_p[1]``     G3    F3    7     R44C0A/B    LVDS      in   forwarded clock, PCLKT7_1
``rx_lane_p[4]``    F4    E3    7     R20C0A/B    LVDS      in   lane 0
``rx_lane_p[5]``    E5    F5    7     R20C0C/D    LVDS      in   lane 1
``rx_lane_p[6]``    E4    D5    7     R17C0A/B    LVDS      in   lane 2
``rx_lane_p[7]``    C3    D3    7     R17C0C/D    LVDS      in   lane 3
``rx_clk_p[2]``     H2    G1    6     R47C0C/D    LVDS      in   forwarded clock, PCLKT6_0
``rx_lane_p[8]``    J4    J5    6     R50C0A/B    LVDS      in   lane 0
``rx_lane_p[9]``    J3    K3    6     R50C0C/D    LVDS      in   lane 1
``rx_lane_p[10]``   K2    J1    6     R53C0A/B    LVDS      in   lane 2
``rx_lane_p[11]``   H1    K1    6     R53C0C/D    LVDS      in   lane 3
``rx_clk_p[3]``     G2    F1    6     R47C0A/B    LVDS      in   forwarded clock, PCLKT6_1
``rx_lane_p[12]``   M4    N5    6     R83C0A/B    LVDS      in   lane 0
``rx_lane_p[13]``   N4    P5    6     R83C0C/D    LVDS      in   lane 1
``rx_lane_p[14]``   N3    M3    6     R86C0A/B    LVDS      in   lane 2
``rx_lane_p[15]``   L3    L2    6     R86C0C/D    LVDS      in   lane 3
``tx_clk_p``        K16   K17   2     R29C126A/B  LVDS      out  forwarded clock, true LVDS
``tx_lane_p[0]``    C18   D17   2     R11C126A/B  LVDS      out  true LVDS
``tx_lane_p[1]``    D18   E17   2     R14C126A/B  LVDS      out  true LVDS
``tx_lane_p[2]``    F17   G18   2     R17C126A/B  LVDS      out  true LVDS
``tx_lane_p[3]``    H18   H17   2     R20C126A/B  LVDS      out  true LVDS
``tx_lane_p[4]``    C20   D19   2     R35C126A/B  LVDS      out  true LVDS
``tx_lane_p[5]``    E20   F19   2     R38C126A/B  LVDS      out  true LVDS
``tx_lane_p[6]``    G19   H20   2     R41C126A/B  LVDS      out  true LVDS
``tx_lane_p[7]``    J19   K19   2     R44C126A/B  LVDS      out  true LVDS
``rx_credit_p[0]``  N16   M17   3     R53C126A/B  LVDS      out  credit stream to port 0, true LVDS
``rx_credit_p[1]``  N17   P16   3     R56C126A/B  LVDS      out  credit stream to port 1, true LVDS
``rx_credit_p[2]``  N19   N20   3     R83C126A/B  LVDS      out  credit stream to port 2, true LVDS
``rx_credit_p[3]``  P20   R20   3     R86C126A/B  LVDS      out  credit stream to port 3, true LVDS
``tx_credit_p``     N18   P17   3     R53C126C/D  LVDS      in   credit stream from the host
``spi_sck``         E6          0     R0C6A       LVCMOS33  in   SPI clock, sampled in clk_ctrl
``spi_cs_n``        D6          0     R0C6B       LVCMOS33  in   SPI select
``spi_mosi``        E7          0     R0C9A       LVCMOS33  in   SPI data in
``spi_miso``        D7          0     R0C9B       LVCMOS33  out  SPI data out
``status_led[0]``   A12         1     R0C76A      LVCMOS33  out  port 0 aligned
``status_led[1]``   A13         1     R0C76B      LVCMOS33  out  port 1 aligned
``status_led[2]``   B13         1     R0C78A      LVCMOS33  out  port 2 aligned
``status_led[3]``   C13         1     R0C78B      LVCMOS33  out  port 3 aligned
==================  ====  ====  ====  ==========  ========  ===  ==================================

.. pin table end

Clock constraints
-----------------

The constraint file also carries one frequency for each clock of *Clock and
reset plan*, section "Clocks". The generated clocks are named by their nets in
the top level (``clk_rx[0]`` to ``clk_rx[3]``, ``eclk_tx``, ``clk_tx``,
``clk_core`` and ``clk_ctrl``), so the top level must use exactly these names
for those nets. nextpnr only warns ("does not exist in design, ignoring clock
constraint") when a named net is missing, and the pin test run fails on that
warning.

Checks
------

``make io-pins-check`` reruns the plan from the package database and fails if
the constraint file or the table above differ from it. ``make io-pin-pnr``
places and routes a stand-in top level (``io_pin_top``) that uses every pin of
the card with the real constraint file, both receive styles, the transmit PHY
and both PLLs, and then packs a bitstream. Its last run is recorded in *Clock and
reset plan*, section "Runs".
