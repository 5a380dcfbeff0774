// Wrapping 32-bit event counter with a snapshot copy
module event_counter #(
    parameter AMOUNT_WIDTH = 1
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire [AMOUNT_WIDTH-1:0] amount,
    input  wire                    snapshot,
    output reg  [31:0]             copy
);

    reg  [31:0] count;
    wire [31:0] step;

    generate
        if (AMOUNT_WIDTH < 32) begin : widen
            assign step = {{(32 - AMOUNT_WIDTH){1'b0}}, amount};
        end else begin : full
            assign step = amount;
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst) begin
            count <= 32'd0;
            copy  <= 32'd0;
        end else begin
            count <= count + step;
            if (snapshot)
                copy <= count;
        end

endmodule
