// Result merger. The four ports are served round-robin, one chunk at a time:
// each entry is an 8-byte tag followed by the chunk that the port's engine
// copies out, or by the last lost sequence number of a loss notice. Tags and
// bytes go through an 8-byte funnel into whole words of the output FIFO, and
// a frame is committed with its descriptor when it reaches 4096 bytes, when
// the next entry would take it past 8200 bytes, or after 2 us without an entry.
module merger #(
    parameter CLOSE_IDLE_CYCLES = 180
) (
    input  wire         clk_core,
    input  wire         rst_core,

    input  wire [3:0]   job_valid,
    output reg  [3:0]   job_ready,
    input  wire [7:0]   job_kind,
    input  wire [3:0]   job_engine,
    input  wire [127:0] job_seq,
    input  wire [127:0] job_last_seq,
    input  wire [7:0]   job_flags,
    input  wire [15:0]  job_query_id,

    input  wire [7:0]   co_avail,
    input  wire [111:0] co_length,
    input  wire [7:0]   co_final,
    output reg  [7:0]   co_start,
    input  wire [7:0]   co_valid,
    output wire [7:0]   co_ready,
    input  wire [511:0] co_data,
    input  wire [31:0]  co_count,
    input  wire [7:0]   co_last,

    output reg          fifo_write,
    output reg  [63:0]  fifo_write_data,
    input  wire         fifo_space,
    output reg          fifo_commit,
    output reg  [13:0]  fifo_commit_length,
    output reg  [31:0]  fifo_commit_byte_count,
    input  wire         fifo_descriptor_space
);

    localparam KIND_RECORD   = 2'd0;
    localparam KIND_OVERSIZE = 2'd1;
    localparam KIND_LOSS     = 2'd2;

    localparam FRAME_LIMIT = 14'd8200;

    // frame_room is what the next chunk may hold, 8200 bytes less the frame
    // and the chunk's own tag, and goes negative on a frame of 8193 or more
    localparam [14:0] ROOM_EMPTY = {1'b0, FRAME_LIMIT} - 15'd8;
    localparam FRAME_CLOSE = 14'd4096;
    localparam CHUNK_BYTES = 14'd4096;

    localparam SELECT = 3'd0;
    localparam CHECK  = 3'd1;
    localparam START  = 3'd2;
    localparam COPY   = 3'd3;
    localparam LOSS   = 3'd4;
    localparam FLUSH  = 3'd5;
    localparam COMMIT = 3'd6;

    reg  [2:0]  state;
    reg  [1:0]  last_port;
    reg  [3:0]  empty_last_due;
    reg  [13:0] frame_bytes;
    reg  [14:0] frame_room;
    reg  [31:0] byte_count;
    reg  [7:0]  idle_cycles;

    // Entry being served
    reg  [1:0]  entry_port;
    reg  [2:0]  entry_engine;
    reg  [1:0]  entry_kind;
    reg  [13:0] entry_length;
    reg         entry_final;
    reg         entry_split;
    reg         entry_tag_only;
    reg  [31:0] entry_seq;
    reg  [31:0] entry_last_seq;
    reg  [1:0]  entry_flags;
    reg  [3:0]  entry_query_id;
    reg  [7:0]  copy_engine;

    // Beat stage and funnel
    reg         beat_valid;
    reg  [63:0] beat_data;
    reg  [3:0]  beat_count;
    reg  [55:0] hold_data;
    reg  [2:0]  hold_count;

    wire beat_free = !beat_valid || fifo_space;

    // The entry is compared against the frame room once its length is
    // registered. Neither changes between CHECK and START.
    wire entry_fits = frame_bytes == 14'd0 || !frame_room[14] && entry_length <= frame_room[13:0];

    // Port readiness and entry sizes
    reg  [3:0]  port_ready;
    reg  [13:0] port_length [0:3];
    reg  [2:0]  port_engine [0:3];
    integer p;

    always @(*)
        for (p = 0; p < 4; p = p + 1) begin
            port_engine[p] = {p[1:0], job_engine[p]};
            if (empty_last_due[p])
                port_length[p] = 14'd0;
            else if (job_kind[2*p +: 2] == KIND_LOSS)
                port_length[p] = 14'd4;
            else
                port_length[p] = co_length[14*port_engine[p] +: 14];
            port_ready[p] = job_valid[p] && !job_ready[p] &&
                            (empty_last_due[p] || job_kind[2*p +: 2] == KIND_LOSS ||
                             co_avail[port_engine[p]] && !co_start[port_engine[p]]);
        end

    // Round-robin pick, starting after the last port served
    reg [1:0] pick;
    reg       any_ready;
    reg [1:0] candidate;
    integer   k;

    always @(*) begin
        pick      = last_port;
        any_ready = 1'b0;
        for (k = 4; k >= 1; k = k - 1) begin
            candidate = last_port + k[1:0];
            if (port_ready[candidate]) begin
                pick      = candidate;
                any_ready = 1'b1;
            end
        end
    end

    // Selected engine
    wire [63:0] engine_data  = co_data[64*entry_engine +: 64];
    wire [3:0]  engine_count = co_count[4*entry_engine +: 4];
    wire        engine_last  = co_last[entry_engine];
    wire        take         = state == COPY && co_valid[entry_engine] && beat_free;

    assign co_ready = beat_free ? copy_engine : 8'd0;

    // Short beats carry stale ring bytes above their count, and those must
    // never reach the link, so they are cleared on the way in.
    reg [63:0] engine_mask;
    integer b;

    always @(*)
        for (b = 0; b < 8; b = b + 1)
            engine_mask[8*b +: 8] = (b < engine_count) ? 8'hFF : 8'h00;

    wire [63:0] tag = {7'd0,
                       entry_kind == KIND_RECORD && entry_flags[1],
                       entry_kind == KIND_LOSS,
                       entry_kind == KIND_OVERSIZE && (entry_tag_only || entry_final && !entry_split),
                       entry_kind == KIND_OVERSIZE,
                       entry_kind == KIND_RECORD && entry_flags[0],
                       entry_kind == KIND_LOSS ? 4'd0 : entry_query_id,
                       entry_port,
                       entry_length,
                       entry_seq};

    // Funnel
    wire [119:0] combined = {64'd0, hold_data} | ({56'd0, beat_data} << {hold_count, 3'b000});
    wire [3:0]   total    = {1'b0, hold_count} + beat_count;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            state                  <= SELECT;
            last_port              <= 2'd3;
            empty_last_due         <= 4'd0;
            frame_bytes            <= 14'd0;
            frame_room             <= ROOM_EMPTY;
            byte_count             <= 32'd0;
            idle_cycles            <= 8'd0;
            entry_port             <= 2'd0;
            entry_engine           <= 3'd0;
            entry_kind             <= KIND_RECORD;
            entry_length           <= 14'd0;
            entry_final            <= 1'b0;
            entry_split            <= 1'b0;
            entry_tag_only         <= 1'b0;
            entry_seq              <= 32'd0;
            entry_last_seq         <= 32'd0;
            entry_flags            <= 2'd0;
            entry_query_id         <= 4'd0;
            copy_engine            <= 8'd0;
            job_ready              <= 4'd0;
            co_start               <= 8'd0;
            beat_valid             <= 1'b0;
            beat_data              <= 64'd0;
            beat_count             <= 4'd0;
            hold_data              <= 56'd0;
            hold_count             <= 3'd0;
            fifo_write             <= 1'b0;
            fifo_write_data        <= 64'd0;
            fifo_commit            <= 1'b0;
            fifo_commit_length     <= 14'd0;
            fifo_commit_byte_count <= 32'd0;
        end else begin
            job_ready   <= 4'd0;
            co_start    <= 8'd0;
            fifo_write  <= 1'b0;
            fifo_commit <= 1'b0;

            // Beat into the funnel
            if (beat_valid && fifo_space) begin
                beat_valid <= 1'b0;
                if (total[3]) begin
                    fifo_write      <= 1'b1;
                    fifo_write_data <= combined[63:0];
                    hold_data       <= combined[119:64];
                    hold_count      <= total[2:0];
                end else begin
                    hold_data  <= combined[55:0];
                    hold_count <= total[2:0];
                end
            end

            case (state)
                SELECT: begin
                    if (frame_bytes >= FRAME_CLOSE) begin
                        state <= FLUSH;
                    end else if (any_ready) begin
                        entry_port <= pick;
                        state      <= CHECK;
                    end else if (frame_bytes != 14'd0) begin
                        if (idle_cycles == CLOSE_IDLE_CYCLES - 1) begin
                            idle_cycles <= 8'd0;
                            state       <= FLUSH;
                        end else begin
                            idle_cycles <= idle_cycles + 8'd1;
                        end
                    end
                end

                CHECK: begin
                    entry_engine   <= port_engine[entry_port];
                    entry_kind     <= empty_last_due[entry_port] ? KIND_OVERSIZE : job_kind[2*entry_port +: 2];
                    entry_length   <= port_length[entry_port];
                    entry_final    <= co_final[port_engine[entry_port]];
                    entry_split    <= !empty_last_due[entry_port] && job_kind[2*entry_port +: 2] == KIND_OVERSIZE &&
                                      co_final[port_engine[entry_port]] && port_length[entry_port] == CHUNK_BYTES;
                    entry_tag_only <= empty_last_due[entry_port];
                    entry_seq      <= job_seq[32*entry_port +: 32];
                    entry_last_seq <= job_last_seq[32*entry_port +: 32];
                    entry_flags    <= job_flags[2*entry_port +: 2];
                    entry_query_id <= job_query_id[4*entry_port +: 4];
                    state          <= START;
                end

                START: begin
                    if (!entry_fits) begin
                        state <= FLUSH;
                    end else if (beat_free) begin
                        beat_valid  <= 1'b1;
                        beat_data   <= tag;
                        beat_count  <= 4'd8;
                        frame_bytes <= frame_bytes + entry_length + 14'd8;
                        frame_room  <= frame_room - {1'b0, entry_length} - 15'd8;
                        idle_cycles <= 8'd0;
                        last_port   <= entry_port;

                        if (entry_kind == KIND_LOSS) begin
                            state <= LOSS;
                        end else if (entry_tag_only) begin
                            empty_last_due[entry_port] <= 1'b0;
                            job_ready[entry_port]      <= 1'b1;
                            state                      <= SELECT;
                        end else begin
                            co_start[entry_engine] <= 1'b1;
                            if (entry_length == 14'd0) begin
                                job_ready[entry_port] <= entry_final;
                                state                 <= SELECT;
                            end else begin
                                copy_engine[entry_engine] <= 1'b1;
                                state                     <= COPY;
                            end
                        end
                    end
                end

                // An oversize record whose last chunk is a full 4096 bytes
                // still ends with an empty last fragment, so that chunk goes
                // out without last and an empty tag follows it.
                COPY: begin
                    if (take) begin
                        beat_valid <= 1'b1;
                        beat_data  <= engine_data & engine_mask;
                        beat_count <= engine_count;
                        if (engine_last) begin
                            copy_engine <= 8'd0;
                            if (entry_split)
                                empty_last_due[entry_port] <= 1'b1;
                            else
                                job_ready[entry_port] <= entry_final;
                            state <= SELECT;
                        end
                    end
                end

                LOSS: begin
                    if (beat_free) begin
                        beat_valid            <= 1'b1;
                        beat_data             <= {32'd0, entry_last_seq};
                        beat_count            <= 4'd4;
                        job_ready[entry_port] <= 1'b1;
                        state                 <= SELECT;
                    end
                end

                // Pad the last word of the frame
                FLUSH: begin
                    if (!beat_valid && fifo_space) begin
                        if (hold_count != 3'd0) begin
                            fifo_write      <= 1'b1;
                            fifo_write_data <= {8'd0, hold_data};
                            hold_data       <= 56'd0;
                            hold_count      <= 3'd0;
                        end
                        state <= COMMIT;
                    end
                end

                default: begin
                    if (fifo_descriptor_space) begin
                        fifo_commit            <= 1'b1;
                        fifo_commit_length     <= frame_bytes;
                        fifo_commit_byte_count <= byte_count;
                        byte_count             <= byte_count + {18'd0, frame_bytes};
                        frame_bytes            <= 14'd0;
                        frame_room             <= ROOM_EMPTY;
                        idle_cycles            <= 8'd0;
                        state                  <= SELECT;
                    end
                end
            endcase
        end

endmodule
