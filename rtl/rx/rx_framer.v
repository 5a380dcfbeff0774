// Storage port framer: slot parsing, header checks, CRC-32 and payload writes
//
// The framer follows /S/ header payload CRC /T/ one slot at a time and writes
// payload words straight into the receive FIFO after the last committed slot.
// A frame that passes every check is committed at its /T/, and anything else
// is discarded, which leaves the committed position where it was. Gaps are
// handed on as a flag on the next stored descriptor, or as a loss marker when
// the descriptor FIFO is empty. The registers are on the port reset, apart
// from the captured header fields.
module rx_framer (
    input  wire        clk,
    input  wire        rst,

    input  wire        slot_valid,
    input  wire [31:0] slot_data,
    input  wire [3:0]  slot_k,
    input  wire        slot_error,
    input  wire        aligned,

    input  wire [3:0]  slot_base,
    input  wire [4:0]  free_slots,
    input  wire        queue_empty,
    input  wire        gap_found,

    output reg         payload_write,
    output reg  [9:0]  payload_addr,
    output reg  [31:0] payload_data,

    output wire        commit,
    output wire        commit_store,
    output wire [1:0]  commit_kind,
    output wire        commit_gap,
    output wire        discard,

    output reg  [9:0]  header_length,
    output reg         header_first_valid,
    output reg  [8:0]  header_first_offset,
    output reg  [31:0] header_record_count,
    output reg  [31:0] header_byte_count,
    output reg  [31:0] header_credit_count
);

    localparam KIND_DATA = 2'd0;
    localparam KIND_SYNC = 2'd1;
    localparam KIND_LOSS = 2'd3;

    localparam [7:0] SYMBOL_IDLE  = 8'hBC;
    localparam [7:0] SYMBOL_ALIGN = 8'h7C;
    localparam [7:0] SYMBOL_START = 8'hFB;
    localparam [7:0] SYMBOL_END   = 8'hFD;

    localparam STATE_IDLE    = 3'd0;
    localparam STATE_HEADER  = 3'd1;
    localparam STATE_PAYLOAD = 3'd2;
    localparam STATE_CHECK   = 3'd3;
    localparam STATE_END     = 3'd4;
    localparam STATE_JUNK    = 3'd5;

    function [31:0] crc_word;
        input [31:0] crc;
        input [31:0] data;
        integer i;
        reg [31:0] value;
        begin
            value = crc;
            for (i = 0; i < 32; i = i + 1)
                value = (value >> 1) ^ ({32{value[0] ^ data[i]}} & 32'hEDB88320);
            crc_word = value;
        end
    endfunction

    // State bits that feed bit j of the CRC after 32 zero bits
    function [31:0] crc_row;
        input [4:0] j;
        integer i;
        reg [31:0] shifted;
        begin
            for (i = 0; i < 32; i = i + 1) begin
                shifted    = crc_word(32'd1 << i, 32'd0);
                crc_row[i] = shifted[j];
            end
        end
    endfunction

    // Slot classes
    // Slots are classified and header word 0 is checked one cycle ahead, so
    // the frame state sees only registered flags. free_slots can only grow in
    // that cycle, because the last commit is at least three slots back.
    wire [7:0] symbol  = slot_data[7:0];
    wire       control = !slot_error && slot_k == 4'hF && slot_data[15:8] == symbol &&
                         slot_data[23:16] == symbol && slot_data[31:24] == symbol;

    wire [9:0]  next_length       = slot_data[9:0];
    wire [1:0]  next_type         = slot_data[11:10];
    wire        next_first_valid  = slot_data[12];
    wire [8:0]  next_first_offset = slot_data[21:13];
    wire [1:0]  next_slots        = next_length > 10'd256 ? 2'd2 : 2'd1;

    reg         slot_present;
    reg  [31:0] word;
    reg         is_data;
    reg         is_idle;
    reg         is_start;
    reg         is_end;
    reg         link_aligned;
    reg         h0_data_ok;
    reg         h0_sync_ok;
    reg  [6:0]  h0_last_word;

    always @(posedge clk or posedge rst)
        if (rst) begin
            slot_present <= 1'b0;
            word         <= 32'd0;
            is_data      <= 1'b0;
            is_idle      <= 1'b0;
            is_start     <= 1'b0;
            is_end       <= 1'b0;
            link_aligned <= 1'b0;
            h0_data_ok   <= 1'b0;
            h0_sync_ok   <= 1'b0;
            h0_last_word <= 7'd0;
        end else begin
            slot_present <= slot_valid;
            word         <= slot_data;
            is_data      <= !slot_error && slot_k == 4'h0;
            is_idle      <= control && (symbol == SYMBOL_IDLE || symbol == SYMBOL_ALIGN);
            is_start     <= control && symbol == SYMBOL_START;
            is_end       <= control && symbol == SYMBOL_END;
            link_aligned <= aligned;
            h0_data_ok   <= next_type == KIND_DATA && next_length != 10'd0 &&
                            next_length <= 10'd512 &&
                            (!next_first_valid || {1'b0, next_first_offset} < next_length) &&
                            {3'd0, next_slots} <= free_slots;
            h0_sync_ok   <= next_type == KIND_SYNC && next_length == 10'd0 &&
                            !next_first_valid && next_first_offset == 9'd0;
            h0_last_word <= next_length[8:2] - {6'd0, next_length[1:0] == 2'd0};
        end

    // Header word 0
    wire [9:0] h0_length       = word[9:0];
    wire [1:0] h0_type         = word[11:10];
    wire       h0_first_valid  = word[12];
    wire [8:0] h0_first_offset = word[21:13];

    reg  [2:0]  state;
    reg  [6:0]  word_index;
    reg  [6:0]  words_left;
    reg         payload_last;
    reg  [31:0] crc;
    wire [31:0] crc_shifted;
    wire [31:0] crc_next = crc_shifted ^ word;
    // The CRC word is the last slot folded in before the /T/, so the
    // register itself tells a good frame there. crc_match is the compare of
    // that register, registered beside it from the next value, to keep the
    // 32-bit compare off the commit path.
    reg         crc_match;
    reg         header_sync;
    reg         gap_pending;
    reg         run_marked;
    reg         running;

    wire in_frame = state == STATE_HEADER || state == STATE_PAYLOAD ||
                    state == STATE_CHECK || state == STATE_END;

    // Frame outcome on this slot
    wire lost_alignment = !link_aligned && in_frame;
    wire frame_cut      = slot_present && in_frame && (state == STATE_END ? !is_end : !is_data);
    wire header_bad     = slot_present && is_data && state == STATE_HEADER &&
                          word_index[1:0] == 2'd0 && !h0_data_ok && !h0_sync_ok;
    wire stray_data     = slot_present && is_data && state == STATE_IDLE;
    wire stray_end      = slot_present && is_end && state == STATE_IDLE;
    wire frame_end      = slot_present && is_end && state == STATE_END;
    wire frame_good     = frame_end && crc_match;

    assign discard = lost_alignment || frame_cut || header_bad || stray_data || stray_end ||
                     frame_end && !crc_match;

    // Commit decisions
    // A sync frame is stored only into an empty descriptor FIFO, which keeps
    // the FIFO at 16 data descriptors and one other however long the
    // dispatcher is stalled.
    wire sync_stored  = frame_good && header_sync && queue_empty;
    wire marker_write = running && !frame_good && gap_pending && queue_empty;

    // The commit side runs on the data-path reset, so nothing may be offered
    // while the port reset holds the framer. running clears at once with the
    // reset and sets a cycle after its release, so a port reset can only take
    // a frame's commit away, never turn it into a marker, and header_sync has
    // no reset, so the kind stays whole while the commit falls.
    always @(posedge clk or posedge rst)
        if (rst)
            running <= 1'b0;
        else
            running <= 1'b1;

    assign commit       = frame_good || marker_write;
    assign commit_store = frame_good && !header_sync || sync_stored || marker_write;
    assign commit_kind  = marker_write ? KIND_LOSS : header_sync ? KIND_SYNC : KIND_DATA;
    assign commit_gap   = gap_pending;

    // Gap bookkeeping
    // gap_pending resets to 1, so the first stored descriptor after a port
    // reset carries a gap and the record in flight is closed even when the
    // reset cut no frame.
    always @(posedge clk or posedge rst)
        if (rst) begin
            gap_pending <= 1'b1;
            run_marked  <= 1'b0;
        end else if (marker_write) begin
            gap_pending <= 1'b0;
            run_marked  <= 1'b1;
        end else if (frame_good && (!header_sync || sync_stored)) begin
            gap_pending <= 1'b0;
            run_marked  <= 1'b0;
        end else if (gap_found || discard && !run_marked) begin
            gap_pending <= 1'b1;
        end

    // Frame state
    always @(posedge clk or posedge rst)
        if (rst) begin
            state        <= STATE_IDLE;
            word_index   <= 7'd0;
            words_left   <= 7'd0;
            payload_last <= 1'b0;
        end else if (lost_alignment) begin
            state <= STATE_IDLE;
        end else if (slot_present) begin
            if (is_start) begin
                state      <= STATE_HEADER;
                word_index <= 7'd0;
            end else begin
                case (state)
                    STATE_IDLE:
                        if (is_data)
                            state <= STATE_JUNK;
                    STATE_JUNK:
                        if (is_idle || is_end)
                            state <= STATE_IDLE;
                    STATE_HEADER:
                        if (!is_data) begin
                            state <= is_idle ? STATE_IDLE : STATE_JUNK;
                        end else if (header_bad) begin
                            state <= STATE_JUNK;
                        end else begin
                            word_index <= word_index + 7'd1;
                            if (word_index[1:0] == 2'd0)
                                words_left <= h0_last_word;
                            if (word_index[1:0] == 2'd2)
                                payload_last <= words_left == 7'd0;
                            if (word_index[1:0] == 2'd3) begin
                                word_index <= 7'd0;
                                state      <= header_sync ? STATE_CHECK : STATE_PAYLOAD;
                            end
                        end
                    STATE_PAYLOAD:
                        if (!is_data) begin
                            state <= is_idle ? STATE_IDLE : STATE_JUNK;
                        end else begin
                            word_index   <= word_index + 7'd1;
                            words_left   <= words_left - 7'd1;
                            payload_last <= words_left == 7'd1;
                            if (payload_last)
                                state <= STATE_CHECK;
                        end
                    STATE_CHECK:
                        if (!is_data) begin
                            state <= is_idle ? STATE_IDLE : STATE_JUNK;
                        end else begin
                            state <= STATE_END;
                        end
                    STATE_END:
                        state <= is_end || is_idle ? STATE_IDLE : STATE_JUNK;
                    default:
                        state <= STATE_IDLE;
                endcase
            end
        end

    // CRC
    // Over a 32-bit word the CRC step is linear in the state XOR the word, so
    // the register holds the state with the newest word already folded in
    // and each slot costs one XOR tree per bit. After the CRC word itself the
    // register is the CRC XOR the sent CRC, all ones for a good frame. /S/
    // loads CRC_START, the state that one step turns into the usual initial
    // value 0xFFFFFFFF. Every data slot is folded in whatever the state,
    // which keeps the frame state out of the CRC path.
    localparam [31:0] CRC_START = 32'h9226F562;
    genvar      g;

    generate
        for (g = 0; g < 32; g = g + 1) begin : crc_bits
            localparam [4:0]  BIT = g;
            localparam [31:0] ROW = crc_row(BIT);

            assign crc_shifted[g] = ^(crc & ROW);
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst) begin
            crc       <= CRC_START;
            crc_match <= 1'b0;
        end else if (slot_present && is_start) begin
            crc       <= CRC_START;
            crc_match <= 1'b0;
        end else if (slot_present && is_data) begin
            crc       <= crc_next;
            crc_match <= crc_next == 32'hFFFFFFFF;
        end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (crc_match != (crc == 32'hFFFFFFFF))
            $error("rx_framer: crc_match differs from the CRC register");
`endif

    // Header fields
    // These registers have no reset. The commit stage samples them after the
    // /T/ slot, and an asynchronous port reset at that moment must not change
    // them under it.
    always @(posedge clk)
        if (slot_present && is_data && state == STATE_HEADER)
            case (word_index[1:0])
                2'd0: begin
                    header_sync         <= h0_type == KIND_SYNC;
                    header_length       <= h0_length;
                    header_first_valid  <= h0_first_valid;
                    header_first_offset <= h0_first_offset;
                end
                2'd1:    header_record_count <= word;
                2'd2:    header_byte_count   <= word;
                default: header_credit_count <= word;
            endcase

    // Payload writes
    always @(posedge clk or posedge rst)
        if (rst) begin
            payload_write <= 1'b0;
            payload_addr  <= 10'd0;
            payload_data  <= 32'd0;
        end else begin
            payload_write <= slot_present && is_data && state == STATE_PAYLOAD;
            payload_addr  <= {slot_base + {3'd0, word_index[6]}, word_index[5:0]};
            payload_data  <= word;
        end

endmodule
