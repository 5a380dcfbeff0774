// 8b/10b decode tables in one block RAM, read by two lanes. Each entry holds
// the character and, for both incoming running disparities, the error flag
// and the outgoing disparity, so a lane finishes the decode with a 2:1 mux.
// The tables repeat those of dec8b10b_lookup and dec8b10b_check, so a
// change must be made in both.
module dec8b10b_rom (
    input  wire        clk,

    input  wire        read_a,
    input  wire [9:0]  code_a,
    output reg  [12:0] entry_a,

    input  wire        read_b,
    input  wire [9:0]  code_b,
    output reg  [12:0] entry_b
);

    localparam [1:0] ILLEGAL  = 2'd0;
    localparam [1:0] NEGATIVE = 2'd1;
    localparam [1:0] POSITIVE = 2'd2;
    localparam [1:0] EITHER   = 2'd3;

    // 6b/5b: form and x
    function [6:0] six_lookup;
        input [5:0] six;
        case (six)
            6'b000101: six_lookup = {POSITIVE, 5'd23};
            6'b000110: six_lookup = {POSITIVE, 5'd8};
            6'b000111: six_lookup = {POSITIVE, 5'd7};
            6'b001001: six_lookup = {POSITIVE, 5'd27};
            6'b001010: six_lookup = {POSITIVE, 5'd4};
            6'b001011: six_lookup = {EITHER, 5'd20};
            6'b001100: six_lookup = {POSITIVE, 5'd24};
            6'b001101: six_lookup = {EITHER, 5'd12};
            6'b001110: six_lookup = {EITHER, 5'd28};
            6'b001111: six_lookup = {NEGATIVE, 5'd28};
            6'b010001: six_lookup = {POSITIVE, 5'd29};
            6'b010010: six_lookup = {POSITIVE, 5'd2};
            6'b010011: six_lookup = {EITHER, 5'd18};
            6'b010100: six_lookup = {POSITIVE, 5'd31};
            6'b010101: six_lookup = {EITHER, 5'd10};
            6'b010110: six_lookup = {EITHER, 5'd26};
            6'b010111: six_lookup = {NEGATIVE, 5'd15};
            6'b011000: six_lookup = {POSITIVE, 5'd0};
            6'b011001: six_lookup = {EITHER, 5'd6};
            6'b011010: six_lookup = {EITHER, 5'd22};
            6'b011011: six_lookup = {NEGATIVE, 5'd16};
            6'b011100: six_lookup = {EITHER, 5'd14};
            6'b011101: six_lookup = {NEGATIVE, 5'd1};
            6'b011110: six_lookup = {NEGATIVE, 5'd30};
            6'b100001: six_lookup = {POSITIVE, 5'd30};
            6'b100010: six_lookup = {POSITIVE, 5'd1};
            6'b100011: six_lookup = {EITHER, 5'd17};
            6'b100100: six_lookup = {POSITIVE, 5'd16};
            6'b100101: six_lookup = {EITHER, 5'd9};
            6'b100110: six_lookup = {EITHER, 5'd25};
            6'b100111: six_lookup = {NEGATIVE, 5'd0};
            6'b101000: six_lookup = {POSITIVE, 5'd15};
            6'b101001: six_lookup = {EITHER, 5'd5};
            6'b101010: six_lookup = {EITHER, 5'd21};
            6'b101011: six_lookup = {NEGATIVE, 5'd31};
            6'b101100: six_lookup = {EITHER, 5'd13};
            6'b101101: six_lookup = {NEGATIVE, 5'd2};
            6'b101110: six_lookup = {NEGATIVE, 5'd29};
            6'b110000: six_lookup = {POSITIVE, 5'd28};
            6'b110001: six_lookup = {EITHER, 5'd3};
            6'b110010: six_lookup = {EITHER, 5'd19};
            6'b110011: six_lookup = {NEGATIVE, 5'd24};
            6'b110100: six_lookup = {EITHER, 5'd11};
            6'b110101: six_lookup = {NEGATIVE, 5'd4};
            6'b110110: six_lookup = {NEGATIVE, 5'd27};
            6'b111000: six_lookup = {NEGATIVE, 5'd7};
            6'b111001: six_lookup = {NEGATIVE, 5'd8};
            6'b111010: six_lookup = {NEGATIVE, 5'd23};
            default:   six_lookup = {ILLEGAL, 5'd0};
        endcase
    endfunction

    // 4b/3b: form, unbalanced and y
    function [5:0] four_lookup;
        input [3:0] four;
        case (four)
            4'b1011: four_lookup = {NEGATIVE, 1'b1, 3'd0};
            4'b0100: four_lookup = {POSITIVE, 1'b1, 3'd0};
            4'b1001: four_lookup = {EITHER,   1'b0, 3'd1};
            4'b0101: four_lookup = {EITHER,   1'b0, 3'd2};
            4'b1100: four_lookup = {NEGATIVE, 1'b0, 3'd3};
            4'b0011: four_lookup = {POSITIVE, 1'b0, 3'd3};
            4'b1101: four_lookup = {NEGATIVE, 1'b1, 3'd4};
            4'b0010: four_lookup = {POSITIVE, 1'b1, 3'd4};
            4'b1010: four_lookup = {EITHER,   1'b0, 3'd5};
            4'b0110: four_lookup = {EITHER,   1'b0, 3'd6};
            4'b1110: four_lookup = {NEGATIVE, 1'b1, 3'd7};
            4'b0001: four_lookup = {POSITIVE, 1'b1, 3'd7};
            4'b0111: four_lookup = {NEGATIVE, 1'b1, 3'd7};
            4'b1000: four_lookup = {POSITIVE, 1'b1, 3'd7};
            default: four_lookup = {ILLEGAL,  1'b0, 3'd0};
        endcase
    endfunction

    // Both sub-block tables as constants, which keeps elaboration of the
    // 1024-entry table short in yosys.
    function [447:0] six_table;
        input integer entries;
        integer v;
        begin
            six_table = 448'd0;
            for (v = 0; v < entries; v = v + 1)
                six_table[7*v +: 7] = six_lookup(v[5:0]);
        end
    endfunction

    function [95:0] four_table;
        input integer entries;
        integer v;
        begin
            four_table = 96'd0;
            for (v = 0; v < entries; v = v + 1)
                four_table[6*v +: 6] = four_lookup(v[3:0]);
        end
    endfunction

    localparam [447:0] SIX_TABLE  = six_table(64);
    localparam [95:0]  FOUR_TABLE = four_table(16);

    // Entry: rd_out for rd_in 1 and 0, error for rd_in 1 and 0, k, data
    function [12:0] decode;
        input [9:0] code;
        reg [5:0] six;
        reg [3:0] four;
        reg [6:0] six_entry;
        reg [5:0] four_entry;
        reg [3:0] four_check;
        reg       complemented;
        reg       k28;
        reg       six_balanced;
        reg       seven_set;
        reg       alternate;
        reg       primary;
        reg       low_set;
        reg       high_set;
        reg       k;
        reg       rd_in;
        reg       rd_middle;
        reg       rd_check;
        reg       six_ok;
        reg       four_ok;
        reg       seven_ok;
        reg       rd_after;
        reg [1:0] error;
        reg [1:0] rd_out;
        integer   r;
        begin
            six          = {code[0], code[1], code[2], code[3], code[4], code[5]};
            four         = {code[6], code[7], code[8], code[9]};
            six_entry    = SIX_TABLE[7*six +: 7];
            complemented = six == 6'b110000;
            four_check   = complemented ? ~four : four;
            four_entry   = FOUR_TABLE[6*four_check +: 6];
            k28          = six == 6'b001111 || six == 6'b110000;
            six_balanced = six_entry[6:5] == EITHER || six_entry[4:0] == 5'd7;

            seven_set = six == 6'b111010 || six == 6'b000101 || six == 6'b110110 ||
                        six == 6'b001001 || six == 6'b101110 || six == 6'b010001 ||
                        six == 6'b011110 || six == 6'b100001;
            alternate = four_check == 4'b0111 || four_check == 4'b1000;
            primary   = four_check == 4'b1110 || four_check == 4'b0001;
            low_set   = six == 6'b100011 || six == 6'b010011 || six == 6'b001011;
            high_set  = six == 6'b110100 || six == 6'b101100 || six == 6'b011100;
            k         = k28 || (seven_set && alternate);

            for (r = 0; r < 2; r = r + 1) begin
                rd_in     = r[0];
                rd_middle = six_balanced ? rd_in : six_entry[6:5] == NEGATIVE;
                rd_check  = complemented ? !rd_middle : rd_middle;
                six_ok    = six_entry[6:5] == EITHER || (six_entry[6:5] == NEGATIVE && !rd_in) ||
                            (six_entry[6:5] == POSITIVE && rd_in);
                four_ok   = four_entry[5:4] == EITHER || (four_entry[5:4] == NEGATIVE && !rd_check) ||
                            (four_entry[5:4] == POSITIVE && rd_check);
                seven_ok  = (!alternate || k || (low_set && four_entry[5:4] == NEGATIVE) ||
                             (high_set && four_entry[5:4] == POSITIVE)) &&
                            (!primary || (!k28 && !(low_set && four_entry[5:4] == NEGATIVE) &&
                                          !(high_set && four_entry[5:4] == POSITIVE)));
                rd_after  = four_entry[3] ? four_entry[5:4] == NEGATIVE : rd_check;
                error[r]  = !six_ok || !four_ok || !seven_ok;
                rd_out[r] = complemented ? !rd_after : rd_after;
            end

            decode = {rd_out, error, k, four_entry[2:0], six_entry[4:0]};
        end
    endfunction

    function [13311:0] decode_table;
        input integer entries;
        integer c;
        begin
            decode_table = 13312'd0;
            for (c = 0; c < entries; c = c + 1)
                decode_table[13*c +: 13] = decode(c[9:0]);
        end
    endfunction

    localparam [13311:0] TABLE = decode_table(1024);

    reg [12:0] table_memory [0:1023];
    integer    i;

    initial
        for (i = 0; i < 1024; i = i + 1)
            table_memory[i] = TABLE[13*i +: 13];

    always @(posedge clk)
        if (read_a)
            entry_a <= table_memory[code_a];

    always @(posedge clk)
        if (read_b)
            entry_b <= table_memory[code_b];

endmodule
