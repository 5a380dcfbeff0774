// Behavioral IDDRX2F for simulation, ALIGNWD not modeled
`timescale 1ns / 1ps
module IDDRX2F #(
    /* verilator lint_off UNUSEDPARAM */
    // GSR and word alignment are not modeled
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire ALIGNWD,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  Q0,
    output reg  Q1,
    output reg  Q2,
    output reg  Q3
);

    // Bits are taken on both ECLK edges and handed over as a word on each
    // SCLK rising edge, oldest bit in Q0.
    reg [3:0] history;

    initial begin
        history = 4'd0;
        {Q3, Q2, Q1, Q0} = 4'd0;
    end

    always @(posedge ECLK or negedge ECLK)
        history <= {D, history[3:1]};

    always @(posedge SCLK or posedge RST)
        if (RST)
            {Q3, Q2, Q1, Q0} <= 4'd0;
        else
            {Q3, Q2, Q1, Q0} <= history;

endmodule
