// Value capture: decodes string escapes and converts number tokens
//
// Each beat of up to two raw bytes is classified as it is loaded into the event
// register and used in the cycle after. Decoded string bytes are written at their
// decoded position into LUT RAM, one byte lane per position modulo 16 and two
// buffers, so the comparator bank can read the last value while the next one
// streams in. A number token is accumulated as an unsigned magnitude, two digits a
// cycle through two chained multiply-by-ten adders, and leaves as magnitude and
// sign.
module value_capture (
    input  wire         clk,
    input  wire         rst,

    input  wire         load,
    input  wire [15:0]  load_data,
    input  wire [1:0]   load_count,

    input  wire         start,
    input  wire [2:0]   start_type,
    input  wire         beat,

    input  wire         swap,
    output reg          string_buffer,
    output reg  [5:0]   string_length,
    output reg          string_has_u,
    output reg  [5:0]   string_u_position,
    output wire [63:0]  number_magnitude,
    output wire         number_negative,
    output wire         number_integer,

    input  wire         read_buffer,
    input  wire         read_half,
    output wire [127:0] read_bytes
);

    localparam TYPE_STRING = 3'd0;
    localparam TYPE_NUMBER = 3'd1;

    localparam [5:0] LENGTH_OVER = 6'd33;

    // The escapes \b \f \n \r \t stand for 0x08 to 0x0d, which share their
    // upper five bits, so only a flag and the low three bits are registered.
    // The five letters differ in bits 4 to 1.
    function is_control;
        input [7:0] code;
        is_control = (code == "b") || (code == "f") || (code == "n") ||
                     (code == "r") || (code == "t");
    endfunction

    function [2:0] control_low;
        input [3:0] letter;
        case (letter)
            4'b0011: control_low = 3'h4;
            4'b0111: control_low = 3'h2;
            4'b1001: control_low = 3'h5;
            4'b1010: control_low = 3'h1;
            default: control_low = 3'h0;
        endcase
    endfunction

    function is_digit;
        input [7:0] code;
        is_digit = (code >= "0") && (code <= "9");
    endfunction

    function is_sign;
        input [7:0] code;
        is_sign = (code == "-") || (code == "+");
    endfunction

    // A digit d is added to 10m as {m, low} + {m, middle} + carry, which fits
    // one carry chain: low takes up to 7, middle 1 and the carry-in 1.
    function [4:0] digit_split;
        input [3:0] digit;
        case (digit)
            4'd8:    digit_split = {3'd7, 1'b1, 1'b0};
            4'd9:    digit_split = {3'd7, 1'b1, 1'b1};
            default: digit_split = {digit[2:0], 1'b0, 1'b0};
        endcase
    endfunction

    reg is_string;
    reg is_number;

    always @(posedge clk or posedge rst)
        if (rst) begin
            is_string <= 1'b0;
            is_number <= 1'b0;
        end else if (start) begin
            is_string <= start_type == TYPE_STRING;
            is_number <= start_type == TYPE_NUMBER;
        end

    // Beat classification
    reg  [7:0] byte0;
    reg  [7:0] byte1;
    reg        two;
    reg        control0;
    reg        control1;
    reg  [2:0] control_low0;
    reg  [2:0] control_low1;
    reg        backslash0;
    reg        backslash1;
    reg        letter_u0;
    reg        letter_u1;
    reg        digit0;
    reg        digit1;
    reg        sign0;
    reg        sign1;
    reg        minus0;
    reg        minus1;
    reg  [4:0] first_digit;
    reg  [4:0] second_digit;

    wire [7:0] load_byte0  = load_data[7:0];
    wire [7:0] load_byte1  = load_data[15:8];
    wire       load_two    = load_count == 2'd2;
    wire       load_digit0 = is_digit(load_byte0);
    wire       load_digit1 = load_two && is_digit(load_byte1);

    always @(posedge clk or posedge rst)
        if (rst) begin
            byte0        <= 8'd0;
            byte1        <= 8'd0;
            two          <= 1'b0;
            control0     <= 1'b0;
            control1     <= 1'b0;
            control_low0 <= 3'd0;
            control_low1 <= 3'd0;
            backslash0   <= 1'b0;
            backslash1   <= 1'b0;
            letter_u0    <= 1'b0;
            letter_u1    <= 1'b0;
            digit0       <= 1'b0;
            digit1       <= 1'b0;
            sign0        <= 1'b0;
            sign1        <= 1'b0;
            minus0       <= 1'b0;
            minus1       <= 1'b0;
            first_digit  <= 5'd0;
            second_digit <= 5'd0;
        end else if (load) begin
            byte0        <= load_byte0;
            byte1        <= load_byte1;
            two          <= load_two;
            control0     <= is_control(load_byte0);
            control1     <= is_control(load_byte1);
            control_low0 <= control_low(load_byte0[4:1]);
            control_low1 <= control_low(load_byte1[4:1]);
            backslash0   <= load_byte0 == "\\";
            backslash1   <= load_two && load_byte1 == "\\";
            letter_u0    <= load_byte0 == "u";
            letter_u1    <= load_two && load_byte1 == "u";
            digit0       <= load_digit0;
            digit1       <= load_digit1;
            sign0        <= is_sign(load_byte0);
            sign1        <= load_two && is_sign(load_byte1);
            minus0       <= load_byte0 == "-";
            minus1       <= load_two && load_byte1 == "-";
            first_digit  <= digit_split(load_digit0 ? load_byte0[3:0] : load_byte1[3:0]);
            second_digit <= digit_split(load_byte1[3:0]);
        end

    // String escape decoding
    reg escape;
    reg frozen;

    wire byte0_backslash = !escape && backslash0;
    wire byte0_u         = escape && letter_u0;
    wire byte0_emit      = !byte0_backslash && !byte0_u;
    wire [7:0] byte0_out = escape && control0 ? {5'b00001, control_low0} : byte0;

    wire escape_after0   = byte0_backslash;
    wire byte1_backslash = !escape_after0 && backslash1;
    wire byte1_u         = escape_after0 && letter_u1;
    wire byte1_emit      = two && !byte1_backslash && !byte1_u && !byte0_u;
    wire [7:0] byte1_out = escape_after0 && control1 ? {5'b00001, control_low1} : byte1;

    wire       string_beat = beat && is_string && !frozen;
    wire [1:0] emit_count  = {1'b0, byte0_emit} + {1'b0, byte1_emit};
    wire [7:0] first_out   = byte0_emit ? byte0_out : byte1_out;

    // Both saturating sums come from the register alone, which keeps the decoded
    // bytes off the adder.
    wire [5:0] length_plus_one = (string_length >= 6'd32) ? LENGTH_OVER : string_length + 6'd1;
    wire [5:0] length_plus_two = (string_length >= 6'd31) ? LENGTH_OVER : string_length + 6'd2;

    always @(posedge clk or posedge rst)
        if (rst) begin
            string_buffer     <= 1'b0;
            string_length     <= 6'd0;
            string_has_u      <= 1'b0;
            string_u_position <= 6'd0;
            escape            <= 1'b0;
            frozen            <= 1'b0;
        end else begin
            if (swap)
                string_buffer <= !string_buffer;

            if (start) begin
                string_length     <= 6'd0;
                string_has_u      <= 1'b0;
                string_u_position <= 6'd0;
                escape            <= 1'b0;
                frozen            <= 1'b0;
            end else if (string_beat) begin
                if (emit_count == 2'd1)
                    string_length <= length_plus_one;
                if (emit_count == 2'd2)
                    string_length <= length_plus_two;

                if (byte0_u || byte1_u) begin
                    frozen            <= 1'b1;
                    string_has_u      <= 1'b1;
                    string_u_position <= string_length;
                end

                escape <= two ? byte1_backslash : byte0_backslash;
            end
        end

    // String byte lanes
    // Byte k of the value sits in lane k mod 16, word {buffer, k / 16}. Even lanes
    // take one write byte and odd lanes the other, so the lanes share their data
    // and only the enables are decoded per lane.
    wire       first_stored  = string_beat && emit_count != 2'd0 && !string_length[5];
    wire       second_stored = string_beat && emit_count == 2'd2 && string_length < 6'd31;
    wire [3:0] first_lane    = string_length[3:0];
    wire [3:0] second_lane   = string_length[3:0] + 4'd1;
    wire [7:0] even_data     = string_length[0] ? byte1_out : first_out;
    wire [7:0] odd_data      = string_length[0] ? first_out : byte1_out;

    // Only lane 0 can take the second byte in the next half
    wire lane0_half = string_length[3:0] == 4'hf ? !string_length[4] : string_length[4];

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : byte_lane
            localparam [3:0] LANE = lane;

            reg [7:0] memory [0:3];

            integer w;
            initial
                for (w = 0; w < 4; w = w + 1)
                    memory[w] = 8'd0;

            wire       write_enable  = (first_stored && first_lane == LANE) ||
                                       (second_stored && second_lane == LANE);
            wire       write_half    = (lane == 0) ? lane0_half : string_length[4];
            wire [7:0] write_data    = (lane % 2 == 0) ? even_data : odd_data;

            always @(posedge clk)
                if (write_enable)
                    memory[{string_buffer, write_half}] <= write_data;

            assign read_bytes[8*lane +: 8] = memory[{read_buffer, read_half}];
        end
    endgenerate

    // Number conversion
    reg        negative;
    reg        digits_seen;
    reg        not_integer;
    reg [69:0] magnitude;

    wire sign0_allowed = sign0 && !digits_seen;
    wire sign1_allowed = sign1 && !digits_seen && !digit0;
    wire bad0          = !digit0 && !sign0_allowed;
    wire bad1          = two && !digit1 && !sign1_allowed;

    // Keep the magnitude only while it is at most 2**63 so it never wraps
    wire magnitude_over = (|magnitude[69:64]) || (magnitude[63] && |magnitude[62:0]);

    // Each step is one carry chain, and the second chain ripples behind the first
    wire [63:0] base       = magnitude[63:0];
    wire [67:0] times_ten  = {1'b0, base, first_digit[4:2]} +
                             {3'b0, base, first_digit[1]} +
                             {67'd0, first_digit[0]};
    wire [69:0] times_hundred = {times_ten[66:0], second_digit[4:2]} +
                                {1'b0, times_ten, second_digit[1]} +
                                {69'd0, second_digit[0]};

    always @(posedge clk or posedge rst)
        if (rst) begin
            negative    <= 1'b0;
            digits_seen <= 1'b0;
            not_integer <= 1'b0;
            magnitude   <= 70'd0;
        end else if (start) begin
            negative    <= 1'b0;
            digits_seen <= 1'b0;
            not_integer <= 1'b0;
            magnitude   <= 70'd0;
        end else if (beat && is_number) begin
            negative    <= negative || (sign0_allowed && minus0) || (sign1_allowed && minus1);
            digits_seen <= digits_seen || digit0 || digit1;
            not_integer <= not_integer || bad0 || bad1;
            if ((digit0 || digit1) && !magnitude_over)
                magnitude <= (digit0 && digit1) ? times_hundred : {2'b0, times_ten};
        end

    // Read out
    wire magnitude_top = magnitude[63] && !(|magnitude[62:0]);

    assign number_magnitude = magnitude[63:0];
    assign number_negative  = negative;
    assign number_integer   = is_number && digits_seen && !not_integer && !magnitude_over &&
                              !(magnitude_top && !negative);

endmodule
