// 8b/10b decode tables: the character and what the disparity check needs,
// none of it depending on the running disparity. code[0] is bit a.
module dec8b10b_lookup (
    input  wire [9:0] code,
    output wire [7:0] data,
    output wire       k,
    output wire [1:0] six_form,
    output wire       six_balanced,
    output wire       complemented,
    output wire [1:0] four_form,
    output wire       four_unbalanced,
    output wire       k28,
    output wire       alternate,
    output wire       primary,
    output wire       low_set,
    output wire       high_set
);

    // Each sub-block code is legal at negative running disparity, at
    // positive running disparity, or at either.
    localparam [1:0] ILLEGAL  = 2'd0;
    localparam [1:0] NEGATIVE = 2'd1;
    localparam [1:0] POSITIVE = 2'd2;
    localparam [1:0] EITHER   = 2'd3;

    wire [5:0] six  = {code[0], code[1], code[2], code[3], code[4], code[5]};
    wire [3:0] four = {code[6], code[7], code[8], code[9]};

    // 6b/5b
    reg [6:0] six_entry;

    always @(*)
        case (six)
            6'b000101: six_entry = {POSITIVE, 5'd23};
            6'b000110: six_entry = {POSITIVE, 5'd8};
            6'b000111: six_entry = {POSITIVE, 5'd7};
            6'b001001: six_entry = {POSITIVE, 5'd27};
            6'b001010: six_entry = {POSITIVE, 5'd4};
            6'b001011: six_entry = {EITHER, 5'd20};
            6'b001100: six_entry = {POSITIVE, 5'd24};
            6'b001101: six_entry = {EITHER, 5'd12};
            6'b001110: six_entry = {EITHER, 5'd28};
            6'b001111: six_entry = {NEGATIVE, 5'd28};
            6'b010001: six_entry = {POSITIVE, 5'd29};
            6'b010010: six_entry = {POSITIVE, 5'd2};
            6'b010011: six_entry = {EITHER, 5'd18};
            6'b010100: six_entry = {POSITIVE, 5'd31};
            6'b010101: six_entry = {EITHER, 5'd10};
            6'b010110: six_entry = {EITHER, 5'd26};
            6'b010111: six_entry = {NEGATIVE, 5'd15};
            6'b011000: six_entry = {POSITIVE, 5'd0};
            6'b011001: six_entry = {EITHER, 5'd6};
            6'b011010: six_entry = {EITHER, 5'd22};
            6'b011011: six_entry = {NEGATIVE, 5'd16};
            6'b011100: six_entry = {EITHER, 5'd14};
            6'b011101: six_entry = {NEGATIVE, 5'd1};
            6'b011110: six_entry = {NEGATIVE, 5'd30};
            6'b100001: six_entry = {POSITIVE, 5'd30};
            6'b100010: six_entry = {POSITIVE, 5'd1};
            6'b100011: six_entry = {EITHER, 5'd17};
            6'b100100: six_entry = {POSITIVE, 5'd16};
            6'b100101: six_entry = {EITHER, 5'd9};
            6'b100110: six_entry = {EITHER, 5'd25};
            6'b100111: six_entry = {NEGATIVE, 5'd0};
            6'b101000: six_entry = {POSITIVE, 5'd15};
            6'b101001: six_entry = {EITHER, 5'd5};
            6'b101010: six_entry = {EITHER, 5'd21};
            6'b101011: six_entry = {NEGATIVE, 5'd31};
            6'b101100: six_entry = {EITHER, 5'd13};
            6'b101101: six_entry = {NEGATIVE, 5'd2};
            6'b101110: six_entry = {NEGATIVE, 5'd29};
            6'b110000: six_entry = {POSITIVE, 5'd28};
            6'b110001: six_entry = {EITHER, 5'd3};
            6'b110010: six_entry = {EITHER, 5'd19};
            6'b110011: six_entry = {NEGATIVE, 5'd24};
            6'b110100: six_entry = {EITHER, 5'd11};
            6'b110101: six_entry = {NEGATIVE, 5'd4};
            6'b110110: six_entry = {NEGATIVE, 5'd27};
            6'b111000: six_entry = {NEGATIVE, 5'd7};
            6'b111001: six_entry = {NEGATIVE, 5'd8};
            6'b111010: six_entry = {NEGATIVE, 5'd23};
            default:   six_entry = {ILLEGAL, 5'd0};
        endcase

    wire [4:0] x = six_entry[4:0];

    assign k28 = six == 6'b001111 || six == 6'b110000;

    assign six_form = six_entry[6:5];
    assign six_balanced = six_entry[6:5] == EITHER || x == 5'd7;

    // 4b/3b. After 110000 the K28 codes are the complements of the data
    // codes, so they are decoded and checked complemented.
    wire [3:0] four_check = complemented ? ~four : four;
    reg  [5:0] four_entry;

    assign complemented = six == 6'b110000;

    always @(*)
        case (four_check)
            4'b1011: four_entry = {NEGATIVE, 1'b1, 3'd0};
            4'b0100: four_entry = {POSITIVE, 1'b1, 3'd0};
            4'b1001: four_entry = {EITHER,   1'b0, 3'd1};
            4'b0101: four_entry = {EITHER,   1'b0, 3'd2};
            4'b1100: four_entry = {NEGATIVE, 1'b0, 3'd3};
            4'b0011: four_entry = {POSITIVE, 1'b0, 3'd3};
            4'b1101: four_entry = {NEGATIVE, 1'b1, 3'd4};
            4'b0010: four_entry = {POSITIVE, 1'b1, 3'd4};
            4'b1010: four_entry = {EITHER,   1'b0, 3'd5};
            4'b0110: four_entry = {EITHER,   1'b0, 3'd6};
            4'b1110: four_entry = {NEGATIVE, 1'b1, 3'd7};
            4'b0001: four_entry = {POSITIVE, 1'b1, 3'd7};
            4'b0111: four_entry = {NEGATIVE, 1'b1, 3'd7};
            4'b1000: four_entry = {POSITIVE, 1'b1, 3'd7};
            default: four_entry = {ILLEGAL,  1'b0, 3'd0};
        endcase

    wire [2:0] y = four_entry[2:0];

    assign four_form = four_entry[5:4];
    assign four_unbalanced = four_entry[3];

    // Flags for the D.x.A7 and K.x.7 rules, taken straight from the code
    // bits rather than from x to keep them shallow
    wire seven_set = six == 6'b111010 || six == 6'b000101 || six == 6'b110110
                  || six == 6'b001001 || six == 6'b101110 || six == 6'b010001
                  || six == 6'b011110 || six == 6'b100001;

    assign alternate = four_check == 4'b0111 || four_check == 4'b1000;
    assign primary   = four_check == 4'b1110 || four_check == 4'b0001;
    assign low_set   = six == 6'b100011 || six == 6'b010011 || six == 6'b001011;
    assign high_set  = six == 6'b110100 || six == 6'b101100 || six == 6'b011100;
    assign data = {y, x};
    assign k = k28 || (seven_set && alternate);

endmodule
