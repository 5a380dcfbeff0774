// Committed receive FIFO position and the port's credit account
//
// Every register here is on the data-path reset, so a port reset leaves the
// committed write position, the descriptor write pointer and the credit
// account where they were and the core side never sees them move back. A
// commit from the framer is registered once, then the descriptor is written
// and the pointer stepped by one in the same cycle. The Gray copy of the
// pointer follows a cycle later, after the descriptor has settled.
module rx_commit (
    input  wire        clk,
    input  wire        rst,

    input  wire        commit,
    input  wire        commit_store,
    input  wire [1:0]  commit_kind,
    input  wire        commit_gap,
    input  wire        discard,

    input  wire [9:0]  header_length,
    input  wire        header_first_valid,
    input  wire [8:0]  header_first_offset,
    input  wire [31:0] header_record_count,
    input  wire [31:0] header_byte_count,
    input  wire [31:0] header_credit_count,

    input  wire [4:0]  read_pointer_seen,
    input  wire [4:0]  freed_seen,

    output reg  [3:0]  slot_base,
    output reg  [4:0]  free_slots,
    output reg         queue_empty,

    output wire        descriptor_write,
    output wire [4:0]  descriptor_addr,
    output wire [59:0] descriptor_data,
    output reg  [4:0]  write_pointer,
    output reg  [4:0]  discard_count,
    output wire        gap_found,

    output reg  [31:0] credit_limit,
    output reg         credit_limit_valid
);

    localparam [4:0] WINDOW = 5'd16;

    // Commit stage
    // The framer's commit can change at any moment under an asynchronous port
    // reset. Only its kind and the sync frame's store flag are sampled, and
    // the rest follows from the kind, so any mix of old and new bits is one
    // whole commit or none.
    localparam KIND_DATA = 2'd0;
    localparam KIND_SYNC = 2'd1;
    localparam KIND_LOSS = 2'd2;

    reg       stage_valid;
    reg [1:0] stage_kind;
    reg       stage_sync_store;
    reg       stage_gap;

    always @(posedge clk or posedge rst)
        if (rst) begin
            stage_valid      <= 1'b0;
            stage_kind       <= KIND_DATA;
            stage_sync_store <= 1'b0;
            stage_gap        <= 1'b0;
        end else begin
            stage_valid      <= commit;
            stage_kind       <= commit_kind;
            stage_sync_store <= commit_store;
            stage_gap        <= commit_gap;
        end

    wire       stage_data   = stage_valid && stage_kind == KIND_DATA;
    wire       stage_sync   = stage_valid && stage_kind == KIND_SYNC;
    wire       stage_loss   = stage_valid && stage_kind[1];
    wire       stage_store  = stage_data || stage_loss || stage_sync && stage_sync_store;
    wire       stage_header = stage_data || stage_sync;
    wire [1:0] stage_slots  = !stage_data ? 2'd0 : header_length > 10'd256 ? 2'd2 : 2'd1;

    // Byte count check
    // header_byte_count is compared with the count expected from the last
    // good header, so the descriptor needs no byte count. header_mismatch is
    // registered and settles long before the frame's /T/. A mismatch on a
    // sync frame that is not stored goes back to the framer as a gap and
    // rides on the next descriptor as a counted mismatch.
    reg [31:0] expected_bytes;
    reg        expected_bytes_valid;
    reg        header_mismatch;
    reg        mismatch_pending;

    wire stage_mismatch = stage_header && header_mismatch;

    assign gap_found = stage_mismatch && !stage_store;

    always @(posedge clk or posedge rst)
        if (rst) begin
            expected_bytes       <= 32'd0;
            expected_bytes_valid <= 1'b0;
            header_mismatch      <= 1'b0;
            mismatch_pending     <= 1'b0;
        end else begin
            header_mismatch <= expected_bytes_valid && header_byte_count != expected_bytes;
            if (stage_header) begin
                expected_bytes       <= header_byte_count + {22'd0, header_length};
                expected_bytes_valid <= 1'b1;
            end
            if (stage_store)
                mismatch_pending <= 1'b0;
            else if (gap_found)
                mismatch_pending <= 1'b1;
        end

    // Descriptor write
    assign descriptor_write = stage_store;
    assign descriptor_addr  = write_pointer;
    assign descriptor_data  = {stage_loss ? KIND_LOSS : stage_kind, stage_gap || stage_mismatch,
                               stage_mismatch || mismatch_pending, header_length,
                               header_first_valid, header_first_offset, header_record_count,
                               slot_base};

    // Committed position
    reg [4:0] written;

    always @(posedge clk or posedge rst)
        if (rst) begin
            write_pointer <= 5'd0;
            slot_base     <= 4'd0;
            written       <= 5'd0;
        end else begin
            write_pointer <= write_pointer + {4'd0, stage_store};
            slot_base     <= slot_base + {2'd0, stage_slots};
            written       <= written + {3'd0, stage_slots};
        end

    // Framer inputs
    // Both flags are registered to keep the Gray decode out of the framer's
    // paths. free_slots then lags a commit by a cycle, which the next header
    // cannot reach, and queue_empty counts a commit from the cycle it is asked.
    // free_slots is WINDOW less the slots in use, taken as WINDOW + freed_seen
    // (freed_seen with bit 4 inverted) less written in a single subtraction.
    wire [4:0] window_freed = {!freed_seen[4], freed_seen[3:0]};

    always @(posedge clk or posedge rst)
        if (rst) begin
            free_slots  <= WINDOW;
            queue_empty <= 1'b0;
        end else begin
            free_slots  <= window_freed - written;
            queue_empty <= write_pointer == read_pointer_seen && !stage_valid &&
                           !(commit && commit_store);
        end

    // Discarded frames
    always @(posedge clk or posedge rst)
        if (rst)
            discard_count <= 5'd0;
        else if (discard)
            discard_count <= discard_count + 5'd1;

    // Credit account
    // The sender's credit_count for its next frame is the last good header's
    // count plus that frame's slots. It is taken from every good header, so
    // credits of discarded frames come back at the next one. The limit adds
    // the registered free_slots to the count delayed by the same cycle,
    // because a commit raises one and lowers the other and a limit from a mix
    // of the two could run a frame ahead of the FIFO. The frame's slots join
    // free_slots in a short add so that one 32-bit carry chain remains.
    reg [31:0] expected;
    reg [1:0]  expected_slots;
    reg [31:0] expected_seen;
    reg [1:0]  slots_seen;
    reg        expected_valid;
    reg        seen_valid;

    wire [4:0] limit_step = free_slots + {3'd0, slots_seen};

    always @(posedge clk or posedge rst)
        if (rst) begin
            expected           <= 32'd0;
            expected_slots     <= 2'd0;
            expected_seen      <= 32'd0;
            slots_seen         <= 2'd0;
            expected_valid     <= 1'b0;
            seen_valid         <= 1'b0;
            credit_limit       <= 32'd0;
            credit_limit_valid <= 1'b0;
        end else begin
            if (stage_header) begin
                expected       <= header_credit_count;
                expected_slots <= stage_slots;
                expected_valid <= 1'b1;
            end
            expected_seen      <= expected;
            slots_seen         <= expected_slots;
            seen_valid         <= expected_valid;
            credit_limit       <= expected_seen + {27'd0, limit_step};
            credit_limit_valid <= seen_valid;
        end

endmodule
