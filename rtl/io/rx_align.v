// Four lanes of comma alignment and decode followed by the port deskew
module rx_align (
    input  wire        clk,
    input  wire        rst,
    input  wire        words_valid,
    input  wire [15:0] words,
    output wire        slot_valid,
    output wire [31:0] slot_data,
    output wire [3:0]  slot_k,
    output wire        slot_error,
    output wire        aligned
);

    // lanes
    wire        restart;
    wire [3:0]  lane_valid;
    wire [3:0]  lane_locked;
    wire [31:0] lane_data;
    wire [3:0]  lane_k;
    wire [3:0]  lane_error;

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : lane
            rx_lane symbols (
                .clk(clk),
                .rst(rst),
                .restart(restart),
                .hold(aligned),
                .bits_valid(words_valid),
                .bits(words[4*m +: 4]),
                .sym_valid(lane_valid[m]),
                .sym_data(lane_data[8*m +: 8]),
                .sym_k(lane_k[m]),
                .sym_error(lane_error[m]),
                .locked(lane_locked[m])
            );
        end
    endgenerate

    rx_deskew #(.LANES(4)) deskew (
        .clk(clk),
        .rst(rst),
        .lane_valid(lane_valid),
        .lane_locked(lane_locked),
        .lane_data(lane_data),
        .lane_k(lane_k),
        .lane_error(lane_error),
        .restart(restart),
        .slot_valid(slot_valid),
        .slot_data(slot_data),
        .slot_k(slot_k),
        .slot_error(slot_error),
        .aligned(aligned)
    );

endmodule
