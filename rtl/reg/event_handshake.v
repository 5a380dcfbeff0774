// One-shot transfer of a held word with a four-phase request and acknowledge
module event_handshake #(
    parameter WIDTH = 1
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire             src_start,
    input  wire [WIDTH-1:0] src_data,
    output wire             src_busy,

    input  wire             dst_clk,
    input  wire             dst_rst,
    input  wire             dst_enable,
    output reg              dst_pulse,
    output reg  [WIDTH-1:0] dst_data
);

    reg  [WIDTH-1:0] held;
    reg              req;
    reg              ack;
    wire             ack_seen;
    wire             req_seen;

    // source side
    sync_bit ack_sync (.clk(src_clk), .rst(src_rst), .d(ack), .q(ack_seen));

    assign src_busy = req || ack_seen;

    // The held word has no reset. A source reset that cut a request short
    // would otherwise change it while the destination might still sample it.
    always @(posedge src_clk)
        if (src_start && !src_busy)
            held <= src_data;

    always @(posedge src_clk or posedge src_rst)
        if (src_rst)
            req <= 1'b0;
        else if (src_start && !src_busy)
            req <= 1'b1;
        else if (req && ack_seen)
            req <= 1'b0;

    // destination side
    sync_bit req_sync (.clk(dst_clk), .rst(dst_rst), .d(req), .q(req_seen));

    always @(posedge dst_clk or posedge dst_rst)
        if (dst_rst) begin
            ack       <= 1'b0;
            dst_pulse <= 1'b0;
            dst_data  <= {WIDTH{1'b0}};
        end else begin
            dst_pulse <= 1'b0;
            if (req_seen && !ack && dst_enable) begin
                ack       <= 1'b1;
                dst_pulse <= 1'b1;
                dst_data  <= held;
            end else if (!req_seen && ack) begin
                ack <= 1'b0;
            end
        end

endmodule
