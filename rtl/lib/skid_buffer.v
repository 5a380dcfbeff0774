// Two-entry register slice on a valid/ready stream. Both sides see only
// registers, and a stream that is never stalled passes at one word a cycle.
module skid_buffer #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,

    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    reg             spare_valid;
    reg [WIDTH-1:0] spare_data;

    wire in_take  = in_valid && in_ready;
    wire out_free = out_ready || !out_valid;

    // Handshake
    // in_ready stays low through reset, so nothing is taken while the slice
    // is held.
    always @(posedge clk or posedge rst)
        if (rst) begin
            in_ready    <= 1'b0;
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (out_free) begin
                out_valid   <= spare_valid || in_take;
                spare_valid <= 1'b0;
            end else if (in_take) begin
                spare_valid <= 1'b1;
            end
            in_ready <= out_free || !spare_valid && !in_take;
        end

    // Data
    always @(posedge clk) begin
        if (out_free)
            out_data <= spare_valid ? spare_data : in_data;
        if (!out_free && in_take)
            spare_data <= in_data;
    end

endmodule
