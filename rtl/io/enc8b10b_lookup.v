// 8b/10b encode tables, everything that does not depend on the running
// disparity, so that a pipeline can register it
module enc8b10b_lookup (
    input  wire [7:0] data,
    input  wire       k,
    output wire [5:0] six_negative,
    output wire       six_unbalanced,
    output wire       six_flip,
    output wire [3:0] four_negative,
    output wire       four_unbalanced,
    output wire       four_flip,
    output wire       alternate_at_negative,
    output wire       alternate_at_positive
);

    wire [4:0] x = data[4:0];
    wire [2:0] y = data[7:5];
    wire       k28 = k && (x == 5'd28);

    // 5b/6b: unbalanced flag and negative disparity form, a in bit 5
    reg [6:0] six_entry;

    always @(*)
        case (x)
            5'd0:    six_entry = {1'b1, 6'b100111};
            5'd1:    six_entry = {1'b1, 6'b011101};
            5'd2:    six_entry = {1'b1, 6'b101101};
            5'd3:    six_entry = {1'b0, 6'b110001};
            5'd4:    six_entry = {1'b1, 6'b110101};
            5'd5:    six_entry = {1'b0, 6'b101001};
            5'd6:    six_entry = {1'b0, 6'b011001};
            5'd7:    six_entry = {1'b0, 6'b111000};
            5'd8:    six_entry = {1'b1, 6'b111001};
            5'd9:    six_entry = {1'b0, 6'b100101};
            5'd10:   six_entry = {1'b0, 6'b010101};
            5'd11:   six_entry = {1'b0, 6'b110100};
            5'd12:   six_entry = {1'b0, 6'b001101};
            5'd13:   six_entry = {1'b0, 6'b101100};
            5'd14:   six_entry = {1'b0, 6'b011100};
            5'd15:   six_entry = {1'b1, 6'b010111};
            5'd16:   six_entry = {1'b1, 6'b011011};
            5'd17:   six_entry = {1'b0, 6'b100011};
            5'd18:   six_entry = {1'b0, 6'b010011};
            5'd19:   six_entry = {1'b0, 6'b110010};
            5'd20:   six_entry = {1'b0, 6'b001011};
            5'd21:   six_entry = {1'b0, 6'b101010};
            5'd22:   six_entry = {1'b0, 6'b011010};
            5'd23:   six_entry = {1'b1, 6'b111010};
            5'd24:   six_entry = {1'b1, 6'b110011};
            5'd25:   six_entry = {1'b0, 6'b100110};
            5'd26:   six_entry = {1'b0, 6'b010110};
            5'd27:   six_entry = {1'b1, 6'b110110};
            5'd28:   six_entry = k ? {1'b1, 6'b001111} : {1'b0, 6'b001110};
            5'd29:   six_entry = {1'b1, 6'b101110};
            5'd30:   six_entry = {1'b1, 6'b011110};
            default: six_entry = {1'b1, 6'b101011};
        endcase

    // D.07 is balanced but still takes its complement at positive disparity
    assign six_negative   = six_entry[5:0];
    assign six_unbalanced = six_entry[6];
    assign six_flip       = six_entry[6] || x == 5'd7;

    // 3b/4b: unbalanced flag and negative disparity form, f in bit 3, with
    // D.x.P7 for y = 7. The alternate form 0111 replaces it where a run of
    // five would follow, and always for K.x.7.
    reg [4:0] four_entry;

    always @(*)
        case (y)
            3'd0:    four_entry = {1'b1, 4'b1011};
            3'd1:    four_entry = {1'b0, k28 ? 4'b0110 : 4'b1001};
            3'd2:    four_entry = {1'b0, k28 ? 4'b1010 : 4'b0101};
            3'd3:    four_entry = {1'b0, 4'b1100};
            3'd4:    four_entry = {1'b1, 4'b1101};
            3'd5:    four_entry = {1'b0, k28 ? 4'b0101 : 4'b1010};
            3'd6:    four_entry = {1'b0, k28 ? 4'b1001 : 4'b0110};
            default: four_entry = {1'b1, 4'b1110};
        endcase

    // K28 takes the complement of every 4b code at positive disparity
    assign four_negative   = four_entry[3:0];
    assign four_unbalanced = four_entry[4];
    assign four_flip       = four_entry[4] || y == 3'd3 || k28;

    assign alternate_at_negative = y == 3'd7 && (k || x == 5'd17 || x == 5'd18 || x == 5'd20);
    assign alternate_at_positive = y == 3'd7 && (k || x == 5'd11 || x == 5'd13 || x == 5'd14);

endmodule
