// Output link lanes: encode and gearing, then ODDRX2F on the 250 MHz edge
// clock, and the forwarded clock as an ODDRX2F lane with the pattern 1010
module tx_phy #(
    parameter LANES = 8
) (
    input  wire               clk_tx,
    input  wire               eclk_tx,
    input  wire               rst_tx,

    output wire               slot_ready,
    input  wire [LANES*8-1:0] slot_data,
    input  wire [LANES-1:0]   slot_k,

    output wire [LANES-1:0]   pad_lane,
    output wire               pad_clk
);

    wire [4*LANES-1:0] lane_word;

    tx_gear #(.LANES(LANES)) gear (
        .clk_tx(clk_tx),
        .rst_tx(rst_tx),
        .slot_ready(slot_ready),
        .slot_data(slot_data),
        .slot_k(slot_k),
        .lane_word(lane_word)
    );

    genvar g;
    generate
        for (g = 0; g < LANES; g = g + 1) begin : lane
            ODDRX2F serializer (
                .D0(lane_word[4*g]),
                .D1(lane_word[4*g+1]),
                .D2(lane_word[4*g+2]),
                .D3(lane_word[4*g+3]),
                .SCLK(clk_tx),
                .ECLK(eclk_tx),
                .RST(rst_tx),
                .Q(pad_lane[g])
            );
        end
    endgenerate

    // forwarded clock
    ODDRX2F clock_serializer (
        .D0(1'b1),
        .D1(1'b0),
        .D2(1'b1),
        .D3(1'b0),
        .SCLK(clk_tx),
        .ECLK(eclk_tx),
        .RST(rst_tx),
        .Q(pad_clk)
    );

endmodule
