// Host credit receiver. UART characters are sampled eight times a bit, and a
// six-character message is taken when it starts with 0xA5 and its CRC-8
// matches. A message whose line stays idle too long between two characters is
// dropped, so the next character may start a new one. Inside a message 0xA5 is
// plain data.
module credit_rx (
    input  wire        clk_tx,
    input  wire        rst_tx,
    input  wire        credit_line,
    output reg  [31:0] credit_limit,
    output reg         credit_valid
);

    localparam MESSAGE_START = 8'hA5;

    function [7:0] crc8_byte;
        input [7:0] crc;
        input [7:0] data;
        integer i;
        begin
            crc8_byte = crc ^ data;
            for (i = 0; i < 8; i = i + 1)
                crc8_byte = crc8_byte[7] ? {crc8_byte[6:0], 1'b0} ^ 8'h07 : {crc8_byte[6:0], 1'b0};
        end
    endfunction

    wire line;

    sync_bit #(.RESET_VALUE(1'b1)) line_sync (
        .clk (clk_tx),
        .rst (rst_tx),
        .d   (credit_line),
        .q   (line)
    );

    // Characters
    reg       line_previous;
    reg       receiving;
    reg [2:0] countdown;
    reg [3:0] bit_index;
    reg [7:0] shift;
    reg       character_valid;
    reg       framing_error;

    always @(posedge clk_tx or posedge rst_tx)
        if (rst_tx) begin
            line_previous   <= 1'b1;
            receiving       <= 1'b0;
            countdown       <= 3'd0;
            bit_index       <= 4'd0;
            shift           <= 8'd0;
            character_valid <= 1'b0;
            framing_error   <= 1'b0;
        end else begin
            line_previous   <= line;
            character_valid <= 1'b0;
            framing_error   <= 1'b0;

            if (!receiving) begin
                // Start bit, sampled mid-bit four cycles on
                if (line_previous && !line) begin
                    receiving <= 1'b1;
                    countdown <= 3'd3;
                    bit_index <= 4'd0;
                end
            end else if (countdown != 3'd0) begin
                countdown <= countdown - 3'd1;
            end else begin
                countdown <= 3'd7;
                bit_index <= bit_index + 4'd1;
                if (bit_index == 4'd0) begin
                    receiving <= !line;
                end else if (bit_index == 4'd9) begin
                    receiving       <= 1'b0;
                    character_valid <= line;
                    framing_error   <= !line;
                end else begin
                    shift <= {line, shift[7:1]};
                end
            end
        end

    // Gap between characters
    // The count runs from the stop-bit sample to the next start edge, 8 G + 3
    // cycles for G idle bits, and 16 ns of jitter on both edges and the
    // synchronizer move it by up to 5. We drop the message at 91, between the
    // 10 idle bits a sender may leave (88 at most) and the 12 it must leave
    // after a cut message (94 at least).
    localparam GAP_CYCLES = 7'd91;

    reg [2:0] byte_index;
    reg [6:0] gap_cycles;
    wire      gap_expired = gap_cycles == GAP_CYCLES;

    always @(posedge clk_tx or posedge rst_tx)
        if (rst_tx)
            gap_cycles <= 7'd0;
        else if (character_valid || byte_index == 3'd0)
            gap_cycles <= 7'd0;
        else if (!receiving && !gap_expired)
            gap_cycles <= gap_cycles + 7'd1;

    // Messages
    reg [31:0] limit_bytes;
    reg [7:0]  crc;

    always @(posedge clk_tx or posedge rst_tx)
        if (rst_tx) begin
            byte_index   <= 3'd0;
            limit_bytes  <= 32'd0;
            crc          <= 8'd0;
            credit_limit <= 32'd0;
            credit_valid <= 1'b0;
        end else if (framing_error || gap_expired) begin
            byte_index <= 3'd0;
        end else if (character_valid) begin
            case (byte_index)
                3'd0: begin
                    crc        <= 8'd0;
                    byte_index <= shift == MESSAGE_START ? 3'd1 : 3'd0;
                end
                3'd5: begin
                    byte_index <= 3'd0;
                    if (shift == crc) begin
                        credit_limit <= limit_bytes;
                        credit_valid <= 1'b1;
                    end
                end
                default: begin
                    limit_bytes <= {shift, limit_bytes[31:8]};
                    crc         <= crc8_byte(crc, shift);
                    byte_index  <= byte_index + 3'd1;
                end
            endcase
        end

endmodule
