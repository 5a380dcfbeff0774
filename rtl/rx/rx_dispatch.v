// Receive FIFO reader: gaps, record numbering and record writes into the engines
//
// The dispatcher takes committed descriptors in order and reads the payload
// one word per cycle. Each word is rotated onto the bytes held from the last
// one, cut at newlines into beats of up to four bytes, so every record starts
// in a fresh beat and goes whole to one engine of the pair. At a flagged
// descriptor or a loss marker it waits until every byte before the gap has
// left, aborts and names the record in flight, drops bytes up to the next
// record start and renumbers from the next header.
module rx_dispatch (
    input  wire        clk,
    input  wire        rst,

    input  wire [4:0]  descriptor_write_pointer,
    output reg  [4:0]  descriptor_read_pointer,
    input  wire [59:0] descriptor_data,

    output wire        payload_read,
    output wire [9:0]  payload_addr,
    input  wire [31:0] payload_data,
    output reg  [4:0]  freed_count,

    output wire [1:0]  wr_valid,
    input  wire [1:0]  wr_ready,
    output wire [3:0]  wr_kind,
    output wire [63:0] wr_data,
    output wire [5:0]  wr_count,
    output wire [1:0]  wr_last,
    output wire [63:0] wr_seq,

    output wire        order_push,
    output wire [1:0]  order_kind,
    output wire [31:0] loss_first,
    output wire [31:0] loss_end,
    input  wire        order_room,
    input  wire        loss_room,
    input  wire [1:0]  entry_taken,

    input  wire        epoch_req,
    input  wire        down_req,
    output reg         down_ack,

    output wire        ev_record,
    output wire        ev_frame,
    output wire [9:0]  ev_bytes,
    output wire        ev_mismatch,
    output wire        ev_stall
);

    localparam KIND_DATA = 2'd0;
    localparam KIND_LOSS = 2'd2;

    localparam BEAT_DATA  = 2'd0;
    localparam BEAT_EPOCH = 2'd1;
    localparam BEAT_ABORT = 2'd2;

    localparam ENTRY_LOSS = 2'd2;

    localparam STATE_IDLE   = 3'd0;
    localparam STATE_CHECK  = 3'd1;
    localparam STATE_GAP    = 3'd2;
    localparam STATE_NOTICE = 3'd3;
    localparam STATE_HEADER = 3'd4;
    localparam STATE_FEED   = 3'd5;
    localparam STATE_NUMBER = 3'd6;

    localparam [7:0] NEWLINE = 8'h0A;

    // Port down latch
    wire       down_seen;
    reg        latch_pending;
    reg [4:0]  latch_pointer;
    wire       latch_taken;

    sync_bit down_sync (.clk(clk), .rst(rst), .d(down_req), .q(down_seen));

    always @(posedge clk or posedge rst)
        if (rst) begin
            down_ack      <= 1'b0;
            latch_pending <= 1'b0;
            latch_pointer <= 5'd0;
        end else begin
            if (latch_taken)
                latch_pending <= 1'b0;
            if (down_seen && !down_ack) begin
                down_ack      <= 1'b1;
                latch_pending <= 1'b1;
                latch_pointer <= descriptor_write_pointer;
            end else if (!down_seen && down_ack) begin
                down_ack <= 1'b0;
            end
        end

    // Current descriptor
    reg  [2:0]  state;
    reg  [1:0]  frame_kind;
    reg         frame_gap;
    reg         frame_mismatch;
    reg  [9:0]  frame_length;
    reg         frame_first_valid;
    reg  [8:0]  frame_first_offset;
    reg  [31:0] frame_record_count;
    reg  [3:0]  frame_slot;

    wire [1:0]  frame_slots = frame_length > 10'd256 ? 2'd2 : 2'd1;

    // Record state
    reg  [31:0] record_number;
    wire [31:0] record_next = record_number + 32'd1;
    reg         numbered;
    reg         dropping;
    reg         engine_open;
    reg         open_engine;
    reg         last_engine;
    reg         gap_in_flight;
    reg         gap_then_header;
    reg  [12:0] balance;

    // No beat is in flight while dropping, so the record number and the end
    // of a loss entry share one choice between the header's count and the
    // next number.
    wire        number_from_frame = state == STATE_HEADER && dropping;
    wire [31:0] number_pick       = number_from_frame ? frame_record_count : record_next;

    // Records started in a gap
    // renumber_loss is registered, and STATE_NUMBER gives it a cycle to settle
    // after the record count or the record number has changed.
    wire [31:0] renumber_step = frame_record_count - record_number;
    reg         renumber_loss;

    always @(posedge clk or posedge rst)
        if (rst)
            renumber_loss <= 1'b0;
        else
            renumber_loss <= numbered && !renumber_step[31] && renumber_step != 32'd0;

    // Feeder
    reg         feed_active;
    reg         feed_first;
    reg  [6:0]  feed_word;
    reg  [6:0]  feed_last_word;
    reg  [1:0]  feed_shift;
    reg  [1:0]  feed_tail;
    reg         pipe_valid;
    reg  [1:0]  pipe_start;
    reg  [1:0]  pipe_end;
    reg         raw_valid;
    reg  [1:0]  raw_start;
    reg  [1:0]  raw_end;
    reg  [31:0] raw_data;

    // Word queue between the RAM and the byte buffer
    reg  [39:0] word_queue [0:3];
    reg  [2:0]  word_write;
    reg  [2:0]  word_read;
    wire [2:0]  word_count = word_write - word_read;
    wire [2:0]  in_flight  = {2'd0, pipe_valid} + {2'd0, raw_valid};
    wire        feed_issue = feed_active && word_count + in_flight < 3'd4;

    wire        feed_end   = feed_word == feed_last_word;
    wire [1:0]  issue_shift = feed_first ? feed_shift : 2'd0;
    wire [1:0]  issue_end   = feed_end ? feed_tail : 2'd3;

    assign payload_read = feed_issue;
    assign payload_addr = {frame_slot + {3'd0, feed_word[6]}, feed_word[5:0]};

    // Beat assembly
    // hold keeps the first hold_count bytes of a beat whose end has not yet
    // arrived, and head_byte is the first byte of the head word still to be
    // read. A beat is the held bytes followed by the word's bytes, so one
    // rotation of the word by head_byte - hold_count serves the beat and the
    // next held bytes.
    // A record that ends on a four-byte boundary sees its newline only in
    // the next beat and so ends with an empty beat.
    // Words are queued as read, with their first and last byte. skip is zero
    // until the head word has given a beat and stays, so a zero skip stands
    // for the word's own first byte.
    reg  [23:0] hold;
    reg  [1:0]  hold_count;
    reg  [1:0]  skip;

    wire [39:0] word_head  = word_queue[word_read[1:0]];
    wire        word_valid = word_count != 3'd0;
    wire [31:0] word_bytes = word_head[31:0];
    wire [3:0]  word_lines = word_head[35:32];
    wire [1:0]  word_end   = word_head[37:36];
    wire [1:0]  word_start = word_head[39:38];
    wire [2:0]  word_size  = {1'b0, word_end} + 3'd1;
    wire [1:0]  head_byte  = skip == 2'd0 ? word_start : skip;

    wire [1:0]  rotation   = head_byte - hold_count;
    wire [63:0] doubled    = {word_bytes, word_bytes};
    wire [31:0] rotated    = doubled[8*rotation +: 32];
    wire [31:0] merged;
    wire [3:0]  newline_at = word_lines & (4'b1111 << head_byte) & ~(4'b1111 << word_size);
    wire [2:0]  avail      = {1'b0, hold_count} + word_size - {1'b0, head_byte};
    genvar      g;

    generate
        for (g = 0; g < 4; g = g + 1) begin : position
            localparam [2:0] INDEX = g;

            if (g < 3) begin : held_byte
                assign merged[8*g +: 8] = INDEX < {1'b0, hold_count} ? hold[8*g +: 8] :
                                                                       rotated[8*g +: 8];
            end else begin : word_byte
                assign merged[8*g +: 8] = rotated[8*g +: 8];
            end
        end
    endgenerate

    // first newline in the word from head_byte on, and its place in the beat
    wire       found    = |newline_at;
    wire [1:0] line_end = newline_at[0] ? 2'd0 : newline_at[1] ? 2'd1 :
                          newline_at[2] ? 2'd2 : 2'd3;
    wire [2:0] line_at  = {1'b0, line_end} - {1'b0, head_byte} + {1'b0, hold_count};

    wire        beat_found = found && !line_at[2];
    wire        beat_full  = !beat_found && avail[2];
    wire [2:0]  beat_size  = beat_found ? line_at : 3'd4;
    wire [31:0] beat_data  = merged & (beat_size == 3'd0 ? 32'h0000_0000 :
                                       beat_size == 3'd1 ? 32'h0000_00FF :
                                       beat_size == 3'd2 ? 32'h0000_FFFF :
                                       beat_size == 3'd3 ? 32'h00FF_FFFF : 32'hFFFF_FFFF);

    wire        beat_ready = word_valid && (beat_found || beat_full);

    // Cut beats
    // Beats wait in a two-entry queue, so the buffer never looks at the
    // output side and the output side never looks into the buffer.
    reg  [35:0] held_0;
    reg  [35:0] held_1;
    reg         held_write;
    reg         held_read;
    reg  [1:0]  held_count;
    wire        held_take;

    wire        beat_cut    = beat_ready && held_count != 2'd2;
    wire [35:0] held_head   = held_read ? held_1 : held_0;
    wire        held_valid  = held_count != 2'd0;
    wire [31:0] held_data   = held_head[31:0];
    wire [2:0]  held_size   = held_head[34:32];
    wire        held_last   = held_head[35];

    always @(posedge clk or posedge rst)
        if (rst) begin
            held_0     <= 36'd0;
            held_1     <= 36'd0;
            held_write <= 1'b0;
            held_read  <= 1'b0;
            held_count <= 2'd0;
        end else begin
            if (beat_cut) begin
                if (held_write)
                    held_1 <= {beat_found, beat_size, beat_data};
                else
                    held_0 <= {beat_found, beat_size, beat_data};
                held_write <= !held_write;
            end
            if (held_take)
                held_read <= !held_read;
            held_count <= held_count + {1'b0, beat_cut} - {1'b0, held_take};
        end

    // quiet is registered to keep the buffer state out of the output mux. Once
    // it is seen in STATE_GAP nothing can refill the buffer, so it stays true.
    reg  quiet;

    always @(posedge clk or posedge rst)
        if (rst)
            quiet <= 1'b0;
        else
            quiet <= !feed_active && !pipe_valid && !raw_valid && !word_valid && held_count == 2'd0;

    // Output queue
    reg  [70:0] out_entry_0;
    reg  [70:0] out_entry_1;
    reg         out_write;
    reg         out_read;
    reg  [1:0]  out_count;

    wire [70:0] out_head     = out_read ? out_entry_1 : out_entry_0;
    wire        out_valid    = out_count != 2'd0;
    wire        out_engine   = out_head[70];
    wire [1:0]  out_kind     = out_head[69:68];
    wire        out_room     = out_count != 2'd2;
    wire        out_pop      = out_valid && wr_ready[out_engine];

    // Output arbitration
    // Epoch marks go out at once, between two beats of a record if need be.
    // A ring places a mark that comes during its open record after that
    // record, which is the port's next record boundary.
    reg  [1:0]  epoch_pending;

    wire abort_push  = state == STATE_GAP && quiet && engine_open && out_room;
    wire epoch_push  = |epoch_pending && out_room && !abort_push;
    wire epoch_to    = !epoch_pending[0];

    // A new record goes to the engine with fewer records waiting for their
    // verdicts, and a tie to the other engine than the last record's.
    wire record_start = !engine_open;
    wire chosen       = balance[12] ? 1'b0 : balance != 13'd0 ? 1'b1 : !last_engine;
    wire beat_engine  = engine_open ? open_engine : chosen;
    wire beat_push    = held_valid && out_room && !abort_push && !epoch_push &&
                        (!record_start || order_room);

    wire        out_push = abort_push || epoch_push || beat_push;

    assign held_take = beat_push;
    wire [70:0] out_new  = abort_push ? {open_engine, BEAT_ABORT, 32'd0, 3'd0, 1'b1, record_number} :
                           epoch_push ? {epoch_to, BEAT_EPOCH, 32'd0, 3'd0, 1'b1, record_number} :
                           {beat_engine, BEAT_DATA, held_data, held_size, held_last, record_number};

    assign wr_valid = {out_valid && out_engine, out_valid && !out_engine};
    assign wr_kind  = {out_engine ? out_kind : BEAT_DATA, out_engine ? BEAT_DATA : out_kind};
    assign wr_data  = {2{out_head[67:36]}};
    assign wr_count = {2{out_head[35:33]}};
    assign wr_last  = {2{out_head[32]}};
    assign wr_seq   = {2{out_head[31:0]}};

    always @(posedge clk or posedge rst)
        if (rst) begin
            out_write <= 1'b0;
            out_read  <= 1'b0;
            out_count <= 2'd0;
        end else begin
            if (out_push)
                out_write <= !out_write;
            if (out_pop)
                out_read <= !out_read;
            out_count <= out_count + {1'b0, out_push} - {1'b0, out_pop};
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            out_entry_0 <= 71'd0;
            out_entry_1 <= 71'd0;
        end else if (out_push) begin
            if (out_write)
                out_entry_1 <= out_new;
            else
                out_entry_0 <= out_new;
        end

    always @(posedge clk or posedge rst)
        if (rst)
            epoch_pending <= 2'b00;
        else if (epoch_req)
            epoch_pending <= 2'b11;
        else if (epoch_push)
            epoch_pending[epoch_to] <= 1'b0;

    // Order entries and losses
    wire notice_push   = state == STATE_NOTICE && gap_in_flight && order_room && loss_room;
    wire notice_wait   = state == STATE_NOTICE && gap_in_flight && !(order_room && loss_room);
    wire renumber_push = state == STATE_HEADER && dropping && renumber_loss &&
                         order_room && loss_room;
    wire renumber_wait = state == STATE_HEADER && dropping && renumber_loss &&
                         !(order_room && loss_room);

    assign order_push = beat_push && record_start || notice_push || renumber_push;
    assign order_kind = notice_push || renumber_push ? ENTRY_LOSS : {1'b0, beat_engine};
    assign loss_first = record_number;
    assign loss_end   = number_pick;

    // Descriptor walk
    wire descriptor_ready = descriptor_read_pointer != descriptor_write_pointer;
    wire latch_here       = latch_pending && descriptor_read_pointer == latch_pointer;

    assign latch_taken = state == STATE_IDLE && latch_here;

    wire header_done = state == STATE_HEADER && !renumber_wait;
    wire feed_start  = header_done && frame_kind == KIND_DATA && (!dropping || frame_first_valid);
    wire frame_skip  = header_done && frame_kind == KIND_DATA && dropping && !frame_first_valid;
    wire [8:0] feed_offset = dropping ? frame_first_offset : 9'd0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state                   <= STATE_IDLE;
            descriptor_read_pointer <= 5'd0;
            frame_kind              <= KIND_DATA;
            frame_gap               <= 1'b0;
            frame_mismatch          <= 1'b0;
            frame_length            <= 10'd0;
            frame_first_valid       <= 1'b0;
            frame_first_offset      <= 9'd0;
            frame_record_count      <= 32'd0;
            frame_slot              <= 4'd0;
            gap_in_flight           <= 1'b0;
            gap_then_header         <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE:
                    if (latch_here) begin
                        gap_then_header <= 1'b0;
                        state           <= STATE_GAP;
                    end else if (descriptor_ready) begin
                        frame_kind     <= descriptor_data[59:58];
                        frame_gap      <= descriptor_data[57];
                        frame_mismatch <= descriptor_data[56];
                        if (descriptor_data[59:58] != KIND_LOSS)
                            frame_record_count <= descriptor_data[35:4];
                        if (descriptor_data[59:58] == KIND_DATA) begin
                            frame_length       <= descriptor_data[55:46];
                            frame_first_valid  <= descriptor_data[45];
                            frame_first_offset <= descriptor_data[44:36];
                            frame_slot         <= descriptor_data[3:0];
                        end
                        descriptor_read_pointer <= descriptor_read_pointer + 5'd1;
                        state                   <= STATE_CHECK;
                    end
                STATE_CHECK:
                    if (frame_kind == KIND_LOSS || frame_gap) begin
                        gap_then_header <= frame_kind != KIND_LOSS;
                        state           <= STATE_GAP;
                    end else begin
                        state <= dropping ? STATE_NUMBER : STATE_HEADER;
                    end
                STATE_NUMBER:
                    state <= STATE_HEADER;
                STATE_GAP:
                    if (quiet && (!engine_open || abort_push)) begin
                        gap_in_flight <= engine_open || hold_count != 2'd0;
                        state         <= STATE_NOTICE;
                    end
                STATE_NOTICE:
                    if (!notice_wait)
                        state <= gap_then_header ? STATE_NUMBER : STATE_IDLE;
                STATE_HEADER:
                    if (feed_start)
                        state <= STATE_FEED;
                    else if (header_done)
                        state <= STATE_IDLE;
                STATE_FEED:
                    if (feed_issue && feed_end)
                        state <= STATE_IDLE;
                default:
                    state <= STATE_IDLE;
            endcase
        end

    // Numbering and gaps
    always @(posedge clk or posedge rst)
        if (rst) begin
            record_number  <= 32'd0;
            numbered       <= 1'b0;
            dropping       <= 1'b1;
            engine_open    <= 1'b0;
            open_engine    <= 1'b0;
            last_engine    <= 1'b1;
        end else begin
            if (beat_push) begin
                if (record_start)
                    last_engine <= beat_engine;
                open_engine <= beat_engine;
                engine_open <= !held_last;
                if (held_last)
                    record_number <= number_pick;
            end

            if (abort_push)
                engine_open <= 1'b0;

            if (state == STATE_NOTICE && !notice_wait) begin
                dropping <= 1'b1;
                if (gap_in_flight)
                    record_number <= number_pick;
            end

            if (header_done && dropping) begin
                record_number <= number_pick;
                numbered <= 1'b1;
                if (feed_start)
                    dropping <= 1'b0;
            end
        end

    // Engine balance
    // balance is the engine 0 count of records waiting for a verdict less
    // the engine 1 count, each at most 2048.
    wire       start_0 = beat_push && record_start && !beat_engine;
    wire       start_1 = beat_push && record_start && beat_engine;
    wire [1:0] raise   = {1'b0, start_0} + {1'b0, entry_taken[1]};
    wire [1:0] lower   = {1'b0, start_1} + {1'b0, entry_taken[0]};
    wire [2:0] step    = {1'b0, raise} - {1'b0, lower};

    always @(posedge clk or posedge rst)
        if (rst)
            balance <= 13'd0;
        else
            balance <= balance + {{10{step[2]}}, step};

    // Payload reads
    always @(posedge clk or posedge rst)
        if (rst) begin
            feed_active    <= 1'b0;
            feed_first     <= 1'b0;
            feed_word      <= 7'd0;
            feed_last_word <= 7'd0;
            feed_shift     <= 2'd0;
            feed_tail      <= 2'd0;
        end else if (feed_start) begin
            feed_active    <= 1'b1;
            feed_first     <= 1'b1;
            feed_word      <= feed_offset[8:2];
            feed_shift     <= feed_offset[1:0];
            feed_last_word <= frame_length[8:2] - {6'd0, frame_length[1:0] == 2'd0};
            feed_tail      <= frame_length[1:0] - 2'd1;
        end else if (feed_issue) begin
            feed_first <= 1'b0;
            feed_word  <= feed_word + 7'd1;
            if (feed_end)
                feed_active <= 1'b0;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            pipe_valid <= 1'b0;
            pipe_start <= 2'd0;
            pipe_end   <= 2'd0;
            raw_valid  <= 1'b0;
            raw_start  <= 2'd0;
            raw_end    <= 2'd0;
            raw_data   <= 32'd0;
        end else begin
            pipe_valid <= feed_issue;
            pipe_start <= issue_shift;
            pipe_end   <= issue_end;
            raw_valid  <= pipe_valid;
            raw_start  <= pipe_start;
            raw_end    <= pipe_end;
            raw_data   <= payload_data;
        end

    // Beat assembly steps
    // After a full beat the rest of the word moves into hold, unless a
    // newline lies in it, in which case the word stays at the head for
    // the beat that ends there.
    wire       flush      = state == STATE_NOTICE && !notice_wait;
    wire       word_step  = word_valid && (!beat_ready || beat_cut);
    wire [2:0] after_line = {1'b0, line_end} + 3'd1;
    wire       word_stays = beat_found ? after_line != word_size : beat_full && found;
    wire       word_take  = word_step && !word_stays;

    always @(posedge clk or posedge rst)
        if (rst) begin
            hold       <= 24'd0;
            hold_count <= 2'd0;
            skip       <= 2'd0;
        end else if (flush) begin
            hold_count <= 2'd0;
        end else if (word_step) begin
            if (beat_found) begin
                hold_count <= 2'd0;
                skip       <= word_stays ? after_line[1:0] : 2'd0;
            end else if (beat_full && found) begin
                hold_count <= 2'd0;
                skip       <= rotation;
            end else begin
                hold       <= beat_full ? rotated[23:0] : merged[23:0];
                hold_count <= avail[1:0];
                skip       <= 2'd0;
            end
        end

    // Word queue
    reg  [3:0]  raw_lines;
    integer     k;

    always @(*)
        for (k = 0; k < 4; k = k + 1)
            raw_lines[k] = raw_data[8*k +: 8] == NEWLINE;

    always @(posedge clk)
        if (raw_valid)
            word_queue[word_write[1:0]] <= {raw_start, raw_end, raw_lines, raw_data};

    always @(posedge clk or posedge rst)
        if (rst) begin
            word_write <= 3'd0;
            word_read  <= 3'd0;
        end else begin
            if (raw_valid)
                word_write <= word_write + 3'd1;
            if (word_take)
                word_read <= word_read + 3'd1;
        end

    // Freed credits
    reg  [4:0] free_pending;
    wire [1:0] free_add = frame_skip ? frame_slots :
                          feed_start && feed_offset[8] ? 2'd1 :
                          feed_issue && (feed_word[5:0] == 6'd63 || feed_end) ? 2'd1 : 2'd0;
    wire       free_step = free_pending != 5'd0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            free_pending <= 5'd0;
            freed_count  <= 5'd0;
        end else begin
            free_pending <= free_pending + {3'd0, free_add} - {4'd0, free_step};
            if (free_step)
                freed_count <= freed_count + 5'd1;
        end

    // Events
    assign ev_record   = beat_push && record_start;
    assign ev_frame    = state == STATE_CHECK && frame_kind == KIND_DATA;
    assign ev_bytes    = frame_length;
    assign ev_mismatch = state == STATE_CHECK && frame_mismatch;
    assign ev_stall    = out_valid && !wr_ready[out_engine];

endmodule
