// Behavioral CLKDIVF for simulation, divide by 2 only
`timescale 1ns / 1ps
module CLKDIVF #(
    /* verilator lint_off UNUSEDPARAM */
    // GSR and word alignment are not modeled
    parameter GSR = "DISABLED",
    /* verilator lint_on UNUSEDPARAM */
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire ALIGNWD,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  CDIVX
);

    initial begin
        CDIVX = 1'b0;
        if (DIV != "2.0")
            $display("CLKDIVF %m: only DIV \"2.0\" is modeled");
    end

    always @(posedge CLKI or posedge RST)
        if (RST)
            CDIVX <= 1'b0;
        else
            CDIVX <= ~CDIVX;

endmodule
