// Transmit, core and control clocks from the 25 MHz oscillator
module card_clocks (
    input  wire osc_25m,

    output wire eclk_tx,
    output wire clk_tx,
    output wire clk_core,
    output wire clk_ctrl,
    output wire tx_locked,
    output wire core_locked
);

    // transmit PLL, VCO 500 MHz
    wire pll_tx_out;

    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "250" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(10),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(2),
        .CLKOP_CPHASE(1),
        .CLKOP_FPHASE(0)
    ) tx_pll (
        .CLKI(osc_25m),
        .CLKFB(pll_tx_out),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(pll_tx_out),
        /* verilator lint_off PINCONNECTEMPTY */
        // outputs the card does not use
        .CLKOS(),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(tx_locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // transmit edge clock and divider
    ECLKSYNCB tx_edge_sync (
        .ECLKI(pll_tx_out),
        .STOP(1'b0),
        .ECLKO(eclk_tx)
    );

    // The divider is held until lock so clk_tx starts on a clean edge clock
    CLKDIVF #(.DIV("2.0")) tx_divider (
        .CLKI(eclk_tx),
        .RST(!tx_locked),
        .ALIGNWD(1'b0),
        .CDIVX(clk_tx)
    );

    // core PLL, VCO 450 MHz, 5 MHz at the phase detector
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "90" *)
    (* FREQUENCY_PIN_CLKOS = "50" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(5),
        .CLKFB_DIV(18),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(5),
        .CLKOP_CPHASE(4),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(9),
        .CLKOS_CPHASE(8),
        .CLKOS_FPHASE(0)
    ) core_pll (
        .CLKI(osc_25m),
        .CLKFB(clk_core),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(clk_core),
        .CLKOS(clk_ctrl),
        /* verilator lint_off PINCONNECTEMPTY */
        // outputs the card does not use
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(core_locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
        /* verilator lint_on PINCONNECTEMPTY */
    );

endmodule
