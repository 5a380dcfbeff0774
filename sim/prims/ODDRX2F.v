// Behavioral ODDRX2F for simulation
`timescale 1ns / 1ps
module ODDRX2F #(
    /* verilator lint_off UNUSEDPARAM */
    // GSR is not modeled
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire D0,
    input  wire D1,
    input  wire D2,
    input  wire D3,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    output reg  Q
);

    // The word taken on an SCLK edge goes out on the next four ECLK edges,
    // D0 first. The serializer counts edges and takes the newest word every
    // fourth edge, so it does not depend on which edge of the pair SCLK
    // shares.
    reg [3:0] word;
    reg [3:0] shift;
    reg [1:0] edges;

    initial begin
        word  = 4'd0;
        shift = 4'd0;
        edges = 2'd0;
        Q     = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST)
            word <= 4'd0;
        else
            word <= {D3, D2, D1, D0};

    always @(posedge ECLK or negedge ECLK or posedge RST)
        if (RST) begin
            shift <= 4'd0;
            edges <= 2'd0;
            Q     <= 1'b0;
        end else if (edges == 2'd0) begin
            Q     <= word[0];
            shift <= {1'b0, word[3:1]};
            edges <= 2'd1;
        end else begin
            Q     <= shift[0];
            shift <= {1'b0, shift[3:1]};
            edges <= edges + 2'd1;
        end

endmodule
