// Four lanes of delay training, comma alignment and decode, followed by the
// port deskew once every lane is trained
module rx_align (
    input  wire        clk,
    input  wire        rst,
    input  wire        words_valid,
    input  wire [15:0] words,
    output wire        slot_valid,
    output wire [31:0] slot_data,
    output wire [3:0]  slot_k,
    output wire        slot_error,
    output wire        aligned,

    output wire [3:0]  delay_loadn,
    output wire [3:0]  delay_move,
    output wire [3:0]  delay_direction,
    output wire        trained,
    output wire [67:0] training_result,
    output reg         training_restart
);

    // lanes
    wire        restart;
    wire [3:0]  train_hold;
    wire [3:0]  train_relock;
    wire [3:0]  train_resync;
    wire [3:0]  train_restarting;
    wire [3:0]  lane_comma;
    wire [3:0]  lane_trained;
    wire [3:0]  lane_valid;
    wire [3:0]  lane_locked;
    wire [31:0] lane_data;
    wire [3:0]  lane_k;
    wire [3:0]  lane_error;
    wire [3:0]  table_read;
    wire [39:0] table_code;
    wire [51:0] table_entry;

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : lane
            // A trained lane gives its hold back to the port, so before the
            // port aligns an error makes it hunt again at its trained delay.
            rx_lane symbols (
                .clk(clk),
                .rst(rst),
                .restart(restart || train_relock[m]),
                .hold(lane_trained[m] ? aligned : train_hold[m]),
                .resync(train_resync[m]),
                .bits_valid(words_valid),
                .bits(words[4*m +: 4]),
                .sym_valid(lane_valid[m]),
                .sym_data(lane_data[8*m +: 8]),
                .sym_k(lane_k[m]),
                .sym_error(lane_error[m]),
                .locked(lane_locked[m]),
                .table_read(table_read[m]),
                .table_code(table_code[10*m +: 10]),
                .table_entry(table_entry[13*m +: 13])
            );

            assign lane_comma[m] = lane_valid[m] && lane_k[m] && lane_data[8*m +: 8] == 8'hBC;

            rx_train delay (
                .clk(clk),
                .rst(rst),
                .locked(lane_locked[m]),
                .sym_valid(lane_valid[m]),
                .sym_error(lane_error[m]),
                .sym_comma(lane_comma[m]),
                .hold(train_hold[m]),
                .relock(train_relock[m]),
                .resync(train_resync[m]),
                .restarting(train_restarting[m]),
                .delay_loadn(delay_loadn[m]),
                .delay_move(delay_move[m]),
                .delay_direction(delay_direction[m]),
                .trained(lane_trained[m]),
                .trained_setting(training_result[17*m +: 7]),
                .width(training_result[17*m + 7 +: 8]),
                .low_end(training_result[17*m + 15]),
                .high_end(training_result[17*m + 16])
            );
        end

        // one block RAM of decode tables for each pair of lanes
        for (m = 0; m < 4; m = m + 2) begin : pair
            dec8b10b_rom decode (
                .clk(clk),
                .read_a(table_read[m]),
                .code_a(table_code[10*m +: 10]),
                .entry_a(table_entry[13*m +: 13]),
                .read_b(table_read[m+1]),
                .code_b(table_code[10*(m+1) +: 10]),
                .entry_b(table_entry[13*(m+1) +: 13])
            );
        end
    endgenerate

    assign trained = &lane_trained;

    // The toggle tells the link monitor to count its 100 us again, at the
    // release of the port reset and whenever a lane starts over, so a
    // training that restarts is not cut short.
    reg released;

    always @(posedge clk or posedge rst)
        if (rst) begin
            released         <= 1'b0;
            training_restart <= 1'b0;
        end else begin
            released <= 1'b1;
            if (!released || |train_restarting)
                training_restart <= !training_restart;
        end

    rx_deskew #(.LANES(4)) deskew (
        .clk(clk),
        .rst(rst),
        .enable(trained),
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
