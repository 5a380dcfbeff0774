// Behavioral EHXPLLL for simulation
`timescale 1ns / 1ps
module EHXPLLL #(
    /* verilator lint_off UNUSEDPARAM */
    // only the dividers and output enables are modeled
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire CLKI,
    /* verilator lint_off UNUSEDSIGNAL */
    // feedback and dynamic phase are not modeled
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // The model measures one CLKI period and then runs every output from its
    // own period, so later drift of the input is not followed. Feedback is
    // taken to be CLKOP, the only path the card uses, and phase settings are
    // ignored.
    localparam real LOCK_TIME = 2000.0;

    realtime input_rise;
    realtime vco_period;
    reg      measured;

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = CLKOP;

    initial begin
        CLKOP      = 1'b0;
        CLKOS      = 1'b0;
        CLKOS2     = 1'b0;
        CLKOS3     = 1'b0;
        LOCK       = 1'b0;
        measured   = 1'b0;
        input_rise = 0.0;
        vco_period = 1.0;
    end

    // input period
    initial begin
        @(posedge CLKI);
        input_rise = $realtime;
        @(posedge CLKI);
        vco_period = ($realtime - input_rise) * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
        measured   = 1'b1;
    end

    // lock
    initial begin
        wait (measured);
        #(LOCK_TIME);
        forever begin
            LOCK = !RST;
            @(RST);
        end
    end

    // outputs
    // The periods are only known at run time, once the input is measured
    /* verilator lint_off ZERODLY */
    initial begin
        wait (measured);
        forever #(vco_period * CLKOP_DIV / 2.0) CLKOP = ~CLKOP;
    end

    initial begin
        wait (measured);
        forever #(vco_period * CLKOS_DIV / 2.0) CLKOS = (CLKOS_ENABLE == "ENABLED") & ~CLKOS;
    end

    initial begin
        wait (measured);
        forever #(vco_period * CLKOS2_DIV / 2.0) CLKOS2 = (CLKOS2_ENABLE == "ENABLED") & ~CLKOS2;
    end

    initial begin
        wait (measured);
        forever #(vco_period * CLKOS3_DIV / 2.0) CLKOS3 = (CLKOS3_ENABLE == "ENABLED") & ~CLKOS3;
    end

    /* verilator lint_on ZERODLY */

endmodule
