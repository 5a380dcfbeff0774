// Two-flop synchronizer for a level or a toggle
module sync_bit #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q
);

    (* async_reg = "true" *) reg meta;
    (* async_reg = "true" *) reg stable;

    always @(posedge clk or posedge rst)
        if (rst) begin
            meta   <= RESET_VALUE;
            stable <= RESET_VALUE;
        end else begin
            meta   <= d;
            stable <= meta;
        end

    assign q = stable;

endmodule
