// Structural indexer: one summary per 16-byte block of the record ring
//
// The indexer sits on the ring's write path and sees each record four bytes a
// beat. It tracks the string and backslash state across beats, counts brackets
// outside strings, and writes the block's net count, lowest running count and
// start state once the block is full or the record ends. The work is spread over
// four stages so that each holds only one short chain of logic.
module indexer (
    input  wire        clk,
    input  wire        rst,

    input  wire        beat_valid,
    input  wire [31:0] beat_data,
    input  wire [2:0]  beat_count,
    input  wire        beat_first,
    input  wire [1:0]  beat_offset,
    input  wire [9:0]  beat_block,
    input  wire        beat_block_end,
    input  wire        record_close,

    output reg         summary_write,
    output reg  [9:0]  summary_addr,
    output reg  [13:0] summary_data,
    output reg         record_done
);

    integer i;

    // Byte classes
    reg       class_valid;
    reg [3:0] class_quote;
    reg [3:0] class_backslash;
    reg [3:0] class_open;
    reg [3:0] class_close;
    reg       class_first;
    reg [1:0] class_offset;
    reg [9:0] class_block;
    reg       class_block_end;
    reg       class_record_close;

    wire [3:0] byte_present = {beat_count >= 3'd4, beat_count >= 3'd3,
                               beat_count >= 3'd2, beat_count >= 3'd1};
    reg  [3:0] byte_quote;
    reg  [3:0] byte_backslash;
    reg  [3:0] byte_open;
    reg  [3:0] byte_close;
    reg  [7:0] byte_value;

    always @(*)
        for (i = 0; i < 4; i = i + 1) begin
            byte_value        = beat_data[8*i +: 8];
            byte_quote[i]     = byte_present[i] && byte_value == 8'h22;
            byte_backslash[i] = byte_present[i] && byte_value == 8'h5c;
            byte_open[i]      = byte_present[i] && (byte_value == 8'h7b || byte_value == 8'h5b);
            byte_close[i]     = byte_present[i] && (byte_value == 8'h7d || byte_value == 8'h5d);
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            class_valid        <= 1'b0;
            class_quote        <= 4'd0;
            class_backslash    <= 4'd0;
            class_open         <= 4'd0;
            class_close        <= 4'd0;
            class_first        <= 1'b0;
            class_offset       <= 2'd0;
            class_block        <= 10'd0;
            class_block_end    <= 1'b0;
            class_record_close <= 1'b0;
        end else begin
            class_valid        <= beat_valid;
            class_first        <= beat_first;
            class_offset       <= beat_offset;
            class_block        <= beat_block;
            class_block_end    <= beat_valid && beat_block_end;
            class_record_close <= record_close;
            class_quote        <= byte_quote;
            class_backslash    <= byte_backslash;
            class_open         <= byte_open;
            class_close        <= byte_close;
        end

    // String state
    // A byte after a pending backslash is taken whatever it is, and the state
    // starts outside a string at every record start.
    reg       in_string;
    reg       escaped;
    reg [3:0] byte_in_string;
    reg       next_in_string;
    reg       next_escaped;

    always @(*) begin
        next_in_string = class_first ? 1'b0 : in_string;
        next_escaped   = class_first ? 1'b0 : escaped;
        for (i = 0; i < 4; i = i + 1) begin
            byte_in_string[i] = next_in_string;
            if (next_escaped)
                next_escaped = 1'b0;
            else if (next_in_string && class_quote[i])
                next_in_string = 1'b0;
            else if (next_in_string && class_backslash[i])
                next_escaped = 1'b1;
            else if (class_quote[i])
                next_in_string = 1'b1;
        end
    end

    reg       string_valid;
    reg [3:0] string_up;
    reg [3:0] string_down;
    reg       string_start_in_string;
    reg       string_start_escaped;
    reg [1:0] string_offset;
    reg [9:0] string_block;
    reg       string_block_end;
    reg       string_record_close;

    always @(posedge clk or posedge rst)
        if (rst) begin
            in_string              <= 1'b0;
            escaped                <= 1'b0;
            string_valid           <= 1'b0;
            string_up              <= 4'd0;
            string_down            <= 4'd0;
            string_start_in_string <= 1'b0;
            string_start_escaped   <= 1'b0;
            string_offset          <= 2'd0;
            string_block           <= 10'd0;
            string_block_end       <= 1'b0;
            string_record_close    <= 1'b0;
        end else begin
            if (class_valid) begin
                in_string <= next_in_string;
                escaped   <= next_escaped;
            end
            string_valid           <= class_valid;
            string_up              <= class_open & ~byte_in_string;
            string_down            <= class_close & ~byte_in_string;
            string_start_in_string <= !class_first && in_string;
            string_start_escaped   <= !class_first && escaped;
            string_offset          <= class_offset;
            string_block           <= class_block;
            string_block_end       <= class_block_end;
            string_record_close    <= class_record_close;
        end

    // Beat counts
    reg signed [3:0] step [0:3];
    reg signed [3:0] prefix;
    reg signed [3:0] prefix_low;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1)
            step[i] = {3'd0, string_up[i]} - {3'd0, string_down[i]};
        prefix     = 4'sd0;
        prefix_low = 4'sd0;
        for (i = 0; i < 4; i = i + 1) begin
            prefix = prefix + step[i];
            if (prefix < prefix_low)
                prefix_low = prefix;
        end
    end

    reg              beat_valid_d;
    reg signed [3:0] beat_net;
    reg signed [3:0] beat_low;
    reg              beat_start_in_string;
    reg              beat_start_escaped;
    reg [1:0]        beat_offset_d;
    reg [9:0]        beat_block_d;
    reg              beat_block_end_d;
    reg              beat_record_close;

    always @(posedge clk or posedge rst)
        if (rst) begin
            beat_valid_d         <= 1'b0;
            beat_net             <= 4'sd0;
            beat_low             <= 4'sd0;
            beat_start_in_string <= 1'b0;
            beat_start_escaped   <= 1'b0;
            beat_offset_d        <= 2'd0;
            beat_block_d         <= 10'd0;
            beat_block_end_d     <= 1'b0;
            beat_record_close    <= 1'b0;
        end else begin
            beat_valid_d         <= string_valid;
            beat_net             <= prefix;
            beat_low             <= prefix_low;
            beat_start_in_string <= string_start_in_string;
            beat_start_escaped   <= string_start_escaped;
            beat_offset_d        <= string_offset;
            beat_block_d         <= string_block;
            beat_block_end_d     <= string_block_end;
            beat_record_close    <= string_record_close;
        end

    // Block accumulation
    // The lowest count starts at 0, the count at the block start, so a block
    // of opening brackets only reports 0.
    reg signed [5:0] block_net;
    reg signed [5:0] block_low;
    reg              block_in_string;
    reg              block_escaped;
    reg signed [5:0] base_net;
    reg signed [5:0] base_low;
    reg signed [5:0] sum_net;
    reg signed [5:0] sum_low;
    reg              start_in_string;
    reg              start_escaped;

    always @(*) begin
        base_net = beat_offset_d == 2'd0 ? 6'sd0 : block_net;
        base_low = beat_offset_d == 2'd0 ? 6'sd0 : block_low;
        sum_net  = base_net + {{2{beat_net[3]}}, beat_net};
        sum_low  = base_net + {{2{beat_low[3]}}, beat_low};
        if (base_low < sum_low)
            sum_low = base_low;
        start_in_string = beat_offset_d == 2'd0 ? beat_start_in_string : block_in_string;
        start_escaped   = beat_offset_d == 2'd0 ? beat_start_escaped   : block_escaped;
    end

    reg record_done_early;

    always @(posedge clk or posedge rst)
        if (rst) begin
            block_net         <= 6'sd0;
            block_low         <= 6'sd0;
            block_in_string   <= 1'b0;
            block_escaped     <= 1'b0;
            summary_write     <= 1'b0;
            summary_addr      <= 10'd0;
            summary_data      <= 14'd0;
            record_done_early <= 1'b0;
            record_done       <= 1'b0;
        end else begin
            if (beat_valid_d) begin
                block_net       <= sum_net;
                block_low       <= sum_low;
                block_in_string <= start_in_string;
                block_escaped   <= start_escaped;
            end
            summary_write     <= beat_block_end_d;
            summary_addr      <= beat_block_d;
            summary_data      <= {start_escaped, start_in_string, sum_low, sum_net};
            record_done_early <= beat_record_close;
            record_done       <= record_done_early;
        end

endmodule
