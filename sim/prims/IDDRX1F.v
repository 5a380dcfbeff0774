// Behavioral IDDRX1F for simulation
`timescale 1ns / 1ps
module IDDRX1F #(
    /* verilator lint_off UNUSEDPARAM */
    // GSR is not modeled
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    // Q0 is the bit taken on the rising edge one cycle back, Q1 the bit
    // taken on the falling edge after it, so Q0 is the older bit.
    reg rise_bit;
    reg fall_bit;

    initial begin
        rise_bit = 1'b0;
        fall_bit = 1'b0;
        Q0 = 1'b0;
        Q1 = 1'b0;
    end

    always @(negedge SCLK)
        fall_bit <= D;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_bit <= 1'b0;
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            rise_bit <= D;
            Q0 <= rise_bit;
            Q1 <= fall_bit;
        end

endmodule
