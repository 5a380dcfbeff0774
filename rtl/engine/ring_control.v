// Record bookkeeping of one engine's ring
//
// Every record gets a descriptor in a block RAM table when it closes. The offer
// walker hands complete records to the parser in order, the verdict walker pairs
// them with the value unit's verdicts, and the tail copies kept records out and
// frees their space. Between the walkers the records move through two short
// queues, so only the offer walker reads the table. A record that passes 8192
// bytes is passed on while still open and copied out as its bytes arrive.
module ring_control (
    input  wire        clk,
    input  wire        rst,

    input  wire        wr_valid,
    output wire        wr_ready,
    input  wire [1:0]  wr_kind,
    input  wire [2:0]  wr_count,
    input  wire        wr_last,
    input  wire [31:0] wr_seq,

    output wire        data_beat,
    output wire [13:2] beat_pointer,
    output wire        record_first,
    output wire        record_close,
    output wire        block_end,
    input  wire        record_done,

    input  wire        commit_bank,
    input  wire [3:0]  commit_query_id,
    output reg         engine_bank,

    output wire        rec_valid,
    input  wire        rec_ready,
    output wire [13:0] rec_addr,
    output wire [13:0] rec_length,
    output wire        rec_bank,

    input  wire        vu_valid,
    output wire        vu_ready,
    input  wire [1:0]  vu_verdict,
    input  wire        vu_malformed,

    output reg         vd_valid,
    input  wire        vd_ready,
    output reg  [2:0]  vd_kind,
    output reg         vd_malformed,
    output reg  [31:0] vd_seq,
    output reg  [13:0] vd_length,
    output reg  [3:0]  vd_query_id,

    output wire        co_avail,
    output wire [13:0] co_length,
    output wire        co_final,
    input  wire        co_start,

    output wire        chunk_start,
    output wire [10:0] chunk_word,
    input  wire        beat_taken,
    input  wire        chunk_done
);

    localparam KIND_DATA  = 2'd0;
    localparam KIND_EPOCH = 2'd1;
    localparam KIND_ABORT = 2'd2;

    localparam TYPE_NORMAL   = 2'd0;
    localparam TYPE_ABORTED  = 2'd1;
    localparam TYPE_OVERSIZE = 2'd2;

    localparam VERDICT_REJECT   = 3'd0;
    localparam VERDICT_ACCEPT   = 3'd1;
    localparam VERDICT_HOST     = 3'd2;
    localparam VERDICT_OVERSIZE = 3'd3;
    localparam VERDICT_ABORTED  = 3'd4;

    localparam [14:0] CHUNK_BYTES = 15'd4096;

    function [14:0] block_round;
        input [14:0] pointer;
        block_round = {pointer[14:4] + {10'd0, pointer[3:0] != 4'd0}, 4'd0};
    endfunction

    // Pointers
    reg [14:0] write_pointer;
    reg [14:0] free_pointer;
    reg [10:0] head_index;
    reg [10:0] complete_index;
    reg [10:0] offer_index;

    // Offer walker state
    localparam OFFER_IDLE   = 2'd0;
    localparam OFFER_FETCH  = 2'd1;
    localparam OFFER_LOADED = 2'd2;

    reg [1:0]  offer_state;
    reg [13:0] offer_start;
    reg [31:0] offer_seq;
    reg [14:0] offer_end;
    reg [1:0]  offer_type;
    reg        open_passed;

    // Query bank state
    reg        bank_loading;
    reg [3:0]  query_id;
    wire       flip;

    // Write side
    reg        record_open;
    reg        record_oversize;
    reg [13:0] record_length;
    reg [31:0] record_seq;
    reg        space_ready;
    reg        mark_pending;
    reg [10:0] mark_index;

    assign wr_ready = !bank_loading && (wr_kind == KIND_DATA  ? space_ready :
                                        wr_kind == KIND_EPOCH ? !mark_pending : 1'b1);

    wire wr_fire     = wr_valid && wr_ready;
    wire abort_fire  = wr_fire && wr_kind == KIND_ABORT && record_open;
    wire epoch_fire  = wr_fire && wr_kind == KIND_EPOCH;
    wire close_fire  = data_beat && wr_last || abort_fire;

    wire [13:0] length_sum = (record_open ? record_length : 14'd0) + {11'd0, wr_count};
    wire        passes     = record_open && record_oversize || length_sum[13] && |length_sum[12:0];
    // An abort closes the record at the write pointer, so its count is masked
    // and both closes share one adder and one rounding step.
    wire [2:0]  close_count = wr_kind == KIND_DATA ? wr_count : 3'd0;
    wire [14:0] close_end   = write_pointer + {12'd0, close_count};
    wire [1:0]  close_type = data_beat ? (passes ? TYPE_OVERSIZE : TYPE_NORMAL) :
                             (record_oversize ? TYPE_OVERSIZE : TYPE_ABORTED);
    wire [31:0] close_seq  = record_open ? record_seq : wr_seq;

    assign data_beat    = wr_fire && wr_kind == KIND_DATA;
    assign beat_pointer = write_pointer[13:2];
    assign record_first = data_beat && !record_open;
    assign record_close = close_fire;
    assign block_end    = data_beat && (write_pointer[3:2] == 2'd3 || wr_last) &&
                          !(wr_last && wr_count == 3'd0 && write_pointer[3:2] == 2'd0);

    always @(posedge clk or posedge rst)
        if (rst) begin
            write_pointer   <= 15'd0;
            head_index      <= 11'd0;
            record_open     <= 1'b0;
            record_oversize <= 1'b0;
            record_length   <= 14'd0;
            record_seq      <= 32'd0;
        end else if (data_beat) begin
            if (!record_open)
                record_seq <= wr_seq;
            if (wr_last) begin
                write_pointer   <= block_round(close_end);
                head_index      <= head_index + 1'b1;
                record_open     <= 1'b0;
                record_oversize <= 1'b0;
            end else begin
                write_pointer   <= {write_pointer[14:2] + 13'd1, 2'b00};
                record_open     <= 1'b1;
                record_oversize <= passes;
                record_length   <= length_sum;
            end
        end else if (abort_fire) begin
            write_pointer   <= block_round(close_end);
            head_index      <= head_index + 1'b1;
            record_open     <= 1'b0;
            record_oversize <= 1'b0;
        end

    // Descriptor table
    wire        table_read = offer_state == OFFER_IDLE && offer_index != complete_index;
    wire [48:0] table_data;

    ring_ram #(
        .WIDTH      (49),
        .ADDR_WIDTH (10)
    ) descriptors (
        .clk          (clk),
        .write_enable (close_fire),
        .write_addr   (head_index[9:0]),
        .write_data   ({close_seq, close_end, close_type}),
        .read_enable  (table_read),
        .read_addr    (offer_index[9:0]),
        .read_data    (table_data)
    );

    // Ends of oversize records
    // At most two closed oversize records can wait in a 16 KB ring, because each
    // one that has not started its copy-out holds more than 8192 bytes. The
    // writer is still held before a third could close.
    wire        oversize_end_empty;
    wire [2:0]  oversize_end_count;
    wire [15:0] oversize_end_head;
    wire        oversize_end_pop;
    wire        oversize_end_aborted = oversize_end_head[15];
    wire [14:0] oversize_end         = oversize_end_head[14:0];

    ring_queue #(
        .WIDTH      (16),
        .ADDR_WIDTH (2)
    ) oversize_ends (
        .clk       (clk),
        .rst       (rst),
        .push      (close_fire && close_type == TYPE_OVERSIZE),
        .push_data ({abort_fire, close_end}),
        .pop       (oversize_end_pop),
        .head_data (oversize_end_head),
        .empty     (oversize_end_empty),
        /* verilator lint_off PINCONNECTEMPTY */
        // the writer is held by the count, two entries short of full
        .full      (),
        /* verilator lint_on PINCONNECTEMPTY */
        .count     (oversize_end_count)
    );

    // Write readiness
    wire [14:0] ring_used  = write_pointer - free_pointer;
    wire [10:0] table_used = head_index - offer_index;

    // The ready flag is registered from the previous cycle's state, so two more
    // beats can land after a limit is crossed. The limits of 16352 ring bytes
    // and 1022 descriptors leave room for them, at up to 16 bytes and one
    // descriptor a beat. They are tested bit by bit (0x3fe0 and 0x3fe), as is
    // the record limit of 8192 bytes in passes, because a compare against a
    // constant is otherwise given a carry chain.
    wire ring_over  = ring_used[14] || &ring_used[13:5] && |ring_used[4:0];
    wire table_over = table_used[10] || &table_used[9:0];

    always @(posedge clk or posedge rst)
        if (rst)
            space_ready <= 1'b0;
        else
            space_ready <= !ring_over && !table_over && oversize_end_count <= 3'd2;

    always @(posedge clk or posedge rst)
        if (rst)
            complete_index <= 11'd0;
        else if (record_done)
            complete_index <= complete_index + 1'b1;

    // Query bank
    always @(posedge clk or posedge rst)
        if (rst) begin
            bank_loading <= 1'b1;
            engine_bank  <= 1'b0;
            query_id     <= 4'd0;
            mark_pending <= 1'b0;
            mark_index   <= 11'd0;
        end else begin
            bank_loading <= 1'b0;
            if (bank_loading || flip) begin
                engine_bank <= commit_bank;
                query_id    <= commit_query_id;
            end
            if (epoch_fire) begin
                mark_pending <= 1'b1;
                mark_index   <= record_open ? head_index + 1'b1 : head_index;
            end else if (flip) begin
                mark_pending <= 1'b0;
            end
        end

    // Offer walker

    wire        verdict_empty;
    wire        verdict_full;
    wire [62:0] verdict_head;
    wire        verdict_room = !verdict_full;

    wire        mark_here   = mark_pending && mark_index == offer_index;
    wire [13:0] offer_span  = {offer_end[13:4] - offer_start[13:4], offer_end[3:0]};
    wire        offer_ready = offer_state == OFFER_LOADED && !mark_here && !bank_loading;

    wire take_normal   = offer_ready && offer_type == TYPE_NORMAL && verdict_room && rec_ready;
    wire take_aborted  = offer_ready && offer_type == TYPE_ABORTED && verdict_room;
    wire take_oversize = offer_ready && offer_type == TYPE_OVERSIZE && (verdict_room || open_passed);
    wire pass_open     = offer_state == OFFER_IDLE && offer_index == head_index && record_open &&
                         record_oversize && !open_passed && !mark_here && !bank_loading &&
                         verdict_room;
    wire offer_advance = take_normal || take_aborted || take_oversize;

    wire        verdict_push = take_normal || take_aborted || take_oversize && !open_passed ||
                               pass_open;
    // Entry select
    // A push from the idle state can only be an open oversize record passed
    // on, and every other push comes from a loaded offer. The state selects
    // the entry, because pass_open runs through the index compares and the
    // queue flags. Only the sequence number and type are selected. The length
    // and end of an oversize entry are never read, because its verdict has no
    // length and its release takes the end from the oversize queue.
    wire        push_open     = offer_state == OFFER_IDLE;
    wire [62:0] verdict_entry = {push_open ? record_seq : offer_seq, offer_span, offer_end,
                                 push_open ? TYPE_OVERSIZE : offer_type};

    assign rec_valid  = offer_ready && offer_type == TYPE_NORMAL && verdict_room;
    assign rec_addr   = offer_start;
    assign rec_length = offer_span;
    assign rec_bank   = engine_bank;

    always @(posedge clk or posedge rst)
        if (rst) begin
            offer_state <= OFFER_IDLE;
            offer_index <= 11'd0;
            offer_start <= 14'd0;
            offer_seq   <= 32'd0;
            offer_end   <= 15'd0;
            offer_type  <= TYPE_NORMAL;
            open_passed <= 1'b0;
        end else begin
            case (offer_state)
                OFFER_IDLE:
                    if (table_read)
                        offer_state <= OFFER_FETCH;
                OFFER_FETCH: begin
                    offer_seq   <= table_data[48:17];
                    offer_end   <= table_data[16:2];
                    offer_type  <= table_data[1:0];
                    offer_state <= OFFER_LOADED;
                end
                default:
                    if (offer_advance) begin
                        offer_index <= offer_index + 1'b1;
                        offer_start <= {offer_end[13:4] + {9'd0, offer_end[3:0] != 4'd0}, 4'd0};
                        offer_state <= OFFER_IDLE;
                    end
            endcase
            if (pass_open)
                open_passed <= 1'b1;
            else if (take_oversize)
                open_passed <= 1'b0;
        end

    // Verdict walker
    wire [31:0] verdict_seq    = verdict_head[62:31];
    wire [13:0] verdict_length = verdict_head[30:17];
    wire [14:0] verdict_end    = verdict_head[16:2];
    wire [1:0]  verdict_type   = verdict_head[1:0];

    wire        release_empty;
    wire        release_full;
    wire [16:0] release_head;
    wire        release_room = !release_full;
    wire        release_pop;

    wire verdict_open  = !verdict_empty && !vd_valid && release_room;
    wire verdict_value = vu_valid && vu_ready;
    wire verdict_other = verdict_open && verdict_type != TYPE_NORMAL;
    wire verdict_pop   = verdict_value || verdict_other;
    // A pop takes a value unit verdict exactly when the head is a normal
    // record, so the head type alone selects what the pop writes.
    wire verdict_normal = verdict_type == TYPE_NORMAL;
    wire verdict_keep   = verdict_normal ? vu_verdict != 2'd0 : verdict_type == TYPE_OVERSIZE;

    assign vu_ready = verdict_open && verdict_normal;

    ring_queue #(
        .WIDTH      (63),
        .ADDR_WIDTH (4)
    ) verdict_queue (
        .clk       (clk),
        .rst       (rst),
        .push      (verdict_push),
        .push_data (verdict_entry),
        .pop       (verdict_pop),
        .head_data (verdict_head),
        .empty     (verdict_empty),
        .full      (verdict_full),
        /* verilator lint_off PINCONNECTEMPTY */
        .count     ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    always @(posedge clk or posedge rst)
        if (rst) begin
            vd_valid     <= 1'b0;
            vd_kind      <= VERDICT_REJECT;
            vd_malformed <= 1'b0;
            vd_seq       <= 32'd0;
            vd_length    <= 14'd0;
            vd_query_id  <= 4'd0;
        end else if (verdict_pop) begin
            vd_valid     <= 1'b1;
            vd_seq       <= verdict_seq;
            vd_query_id  <= query_id;
            vd_malformed <= verdict_normal && vu_verdict[1] && vu_malformed;
            vd_length    <= verdict_type == TYPE_OVERSIZE ? 14'd0 : verdict_length;
            if (verdict_normal)
                vd_kind <= vu_verdict == 2'd0 ? VERDICT_REJECT :
                           vu_verdict == 2'd1 ? VERDICT_ACCEPT : VERDICT_HOST;
            else
                vd_kind <= verdict_type == TYPE_OVERSIZE ? VERDICT_OVERSIZE : VERDICT_ABORTED;
        end else if (vd_ready) begin
            vd_valid <= 1'b0;
        end

    // An epoch mark takes effect only when every earlier record has given its
    // verdict, so one query ID register serves both the offers and the verdicts.
    assign flip = mark_here && verdict_empty && !vd_valid && !bank_loading;

    // Tail and copy-out
    localparam TAIL_IDLE  = 2'd0;
    localparam TAIL_OFFER = 2'd1;
    localparam TAIL_COPY  = 2'd2;

    ring_queue #(
        .WIDTH      (17),
        .ADDR_WIDTH (4)
    ) release_queue (
        .clk       (clk),
        .rst       (rst),
        .push      (verdict_pop),
        .push_data ({verdict_keep, verdict_type == TYPE_OVERSIZE, verdict_end}),
        .pop       (release_pop),
        .head_data (release_head),
        .empty     (release_empty),
        .full      (release_full),
        /* verilator lint_off PINCONNECTEMPTY */
        .count     ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    wire        release_keep     = release_head[16];
    wire        release_oversize = release_head[15];
    wire [14:0] release_end      = release_head[14:0];

    reg [1:0]  tail_state;
    reg [13:0] chunk_length;
    reg        chunk_final;

    // A freed record is never oversize, because oversize records are always
    // kept. So record_end serves every release, and one subtraction gives both
    // the normal chunk length and what is left of an oversize record.
    wire [14:0] record_end     = release_oversize ? oversize_end : release_end;
    wire [14:0] end_remaining  = record_end - free_pointer;
    wire [14:0] ring_waiting   = write_pointer - free_pointer;
    wire        chunk_empty    = chunk_length == 14'd0;
    wire        record_freed   = tail_state == TAIL_IDLE && !release_empty && !release_keep;
    wire        chunk_finished = tail_state == TAIL_OFFER && co_start && chunk_empty ||
                                 tail_state == TAIL_COPY && chunk_done;
    wire        record_copied  = chunk_finished && chunk_final;

    assign release_pop      = record_freed || record_copied;
    assign oversize_end_pop = record_copied && release_oversize;

    assign co_avail    = tail_state == TAIL_OFFER;
    assign co_length   = chunk_length;
    assign co_final    = chunk_final;
    assign chunk_start = tail_state == TAIL_OFFER && co_start && !chunk_empty;
    assign chunk_word  = free_pointer[13:3];

    always @(posedge clk or posedge rst)
        if (rst) begin
            tail_state   <= TAIL_IDLE;
            free_pointer <= 15'd0;
            chunk_length <= 14'd0;
            chunk_final  <= 1'b0;
        end else begin
            case (tail_state)
                TAIL_IDLE:
                    if (record_freed) begin
                        free_pointer <= block_round(record_end);
                    end else if (!release_empty && !release_oversize) begin
                        chunk_length <= end_remaining[13:0];
                        chunk_final  <= 1'b1;
                        tail_state   <= TAIL_OFFER;
                    end else if (!release_empty && !oversize_end_empty) begin
                        // A whole chunk left at the end goes out as a full chunk
                        // and the record ends with an empty one, so the chunks do
                        // not depend on when the record closed. A cut record sends
                        // its whole chunks and drops the rest.
                        if (end_remaining >= CHUNK_BYTES) begin
                            chunk_length <= CHUNK_BYTES[13:0];
                            chunk_final  <= 1'b0;
                        end else begin
                            chunk_length <= oversize_end_aborted ? 14'd0 : end_remaining[13:0];
                            chunk_final  <= 1'b1;
                        end
                        tail_state <= TAIL_OFFER;
                    end else if (!release_empty && ring_waiting >= CHUNK_BYTES) begin
                        chunk_length <= CHUNK_BYTES[13:0];
                        chunk_final  <= 1'b0;
                        tail_state   <= TAIL_OFFER;
                    end
                TAIL_OFFER:
                    if (co_start)
                        tail_state <= chunk_empty ? TAIL_IDLE : TAIL_COPY;
                default:
                    if (chunk_done)
                        tail_state <= TAIL_IDLE;
            endcase
            if (record_copied)
                free_pointer <= block_round(record_end);
            else if (tail_state == TAIL_COPY && beat_taken)
                free_pointer <= {free_pointer[14:3] + 12'd1, 3'b000};
        end

`ifndef SYNTHESIS
    // Select check
    always @(posedge clk or posedge rst)
        if (!rst) begin
            if (verdict_push && push_open != pass_open)
                $error("ring_control %m: verdict entry selected by the offer state differs from pass_open");
            if (verdict_pop && verdict_normal != verdict_value)
                $error("ring_control %m: verdict pop with a head type that does not match the value unit handshake");
        end
`endif

endmodule
