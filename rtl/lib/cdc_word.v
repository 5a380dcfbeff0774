// Held word across clocks with a four-phase request and acknowledge.
// The source loops on its own, so the destination always converges on the
// latest value. The word is captured into the source holding register before
// req rises and does not change until ack has come back, so the destination
// may sample it on the synchronized req edge without a Gray code.
module cdc_word #(
    parameter WIDTH = 32
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire [WIDTH-1:0] src_data,

    input  wire             dst_clk,
    input  wire             dst_rst,
    output reg  [WIDTH-1:0] dst_data,
    output reg              dst_valid,
    output reg              dst_update
);

    reg [WIDTH-1:0] held;
    reg             req;
    wire            ack_seen;
    wire            req_seen;
    reg             ack;

    // source side
    sync_bit ack_sync (.clk(src_clk), .rst(src_rst), .d(ack), .q(ack_seen));

    always @(posedge src_clk or posedge src_rst)
        if (src_rst) begin
            held <= {WIDTH{1'b0}};
            req  <= 1'b0;
        end else if (!req && !ack_seen) begin
            held <= src_data;
            req  <= 1'b1;
        end else if (req && ack_seen) begin
            req <= 1'b0;
        end

    // destination side
    sync_bit req_sync (.clk(dst_clk), .rst(dst_rst), .d(req), .q(req_seen));

    always @(posedge dst_clk or posedge dst_rst)
        if (dst_rst) begin
            ack        <= 1'b0;
            dst_data   <= {WIDTH{1'b0}};
            dst_valid  <= 1'b0;
            dst_update <= 1'b0;
        end else begin
            dst_update <= 1'b0;
            if (req_seen && !ack) begin
                ack        <= 1'b1;
                dst_data   <= held;
                dst_valid  <= 1'b1;
                dst_update <= 1'b1;
            end else if (!req_seen && ack) begin
                ack <= 1'b0;
            end
        end

endmodule
