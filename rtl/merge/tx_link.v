// Output link framer. Between frames it sends idle slots, /A/ on every
// sixteenth, and it starts a data frame (/S/, header, payload, CRC, /T/) when
// a committed frame is waiting and the host's credit covers it, or a sync frame
// after 10 us without credit. A frame is published, which frees it in the
// output FIFO and moves frame_number and byte_count on, five slots after its
// /T/. The published state is on the data-path reset alone, so after a
// transmit reset the framer starts again from it and an interrupted frame is
// sent again whole.
module tx_link #(
    parameter SYNC_CYCLES    = 1250,
    parameter PREAMBLE_SLOTS = 64
) (
    input  wire        clk_tx,
    input  wire        rst_tx,
    input  wire        rst_tx_path,

    input  wire        credit_line,
    output wire        tx_credit_seen,

    input  wire [4:0]  descriptor_write,
    output wire [3:0]  descriptor_index,
    input  wire [13:0] descriptor_length,
    input  wire [31:0] descriptor_byte_count,
    output wire [4:0]  descriptor_free,
    output wire        read_enable,
    output wire [10:0] read_address,
    input  wire [63:0] read_data,

    input  wire        slot_ready,
    output reg  [63:0] slot_data,
    output reg  [7:0]  slot_k,

    output reg         ev_tx_frame,
    output reg  [13:0] ev_tx_bytes,
    output reg         ev_tx_stall,
    output reg         ev_tx_resent
);

    localparam [63:0] SLOT_IDLE  = {8{8'hBC}};
    localparam [63:0] SLOT_ALIGN = {8{8'h7C}};
    localparam [63:0] SLOT_START = {8{8'hFB}};
    localparam [63:0] SLOT_END   = {8{8'hFD}};

    localparam TYPE_DATA = 8'd1;
    localparam TYPE_SYNC = 8'd2;

    localparam IDLE    = 3'd0;
    localparam HEADER  = 3'd1;
    localparam PAYLOAD = 3'd2;
    localparam CHECK   = 3'd3;
    localparam FINISH  = 3'd4;

    localparam PUBLISH_SLOTS = 3'd5;

    // CRC-32 of zlib over one word, byte 0 first
    function [31:0] crc_word;
        input [31:0] crc;
        input [63:0] data;
        integer i;
        begin
            crc_word = crc;
            for (i = 0; i < 64; i = i + 1)
                crc_word = (crc_word >> 1) ^ ({32{crc_word[0] ^ data[i]}} & 32'hEDB88320);
        end
    endfunction

    // The bit-serial form maps into a chain twelve LUTs deep, so each CRC bit
    // is written as one XOR over its taps in {crc, data}, which the tools
    // build as a balanced tree.
    function [95:0] crc_taps;
        input [4:0] bit_index;
        integer b;
        reg [31:0] response;
        begin
            for (b = 0; b < 96; b = b + 1) begin
                response = b < 32 ? crc_word(32'd1 << b, 64'd0) : crc_word(32'd0, 64'd1 << (b - 32));
                crc_taps[b] = response[bit_index];
            end
        end
    endfunction

    // Host credit
    wire [31:0] credit_limit;
    wire        credit_valid;

    credit_rx host_credit (
        .clk_tx       (clk_tx),
        .rst_tx       (rst_tx),
        .credit_line  (credit_line),
        .credit_limit (credit_limit),
        .credit_valid (credit_valid)
    );

    assign tx_credit_seen = credit_valid;

    // Published state, kept through a transmit reset
    reg  [4:0]  published_descriptor;
    reg  [10:0] published_word;
    reg  [7:0]  published_frame_number;
    reg  [31:0] published_byte_count;
    reg  [7:0]  fresh_frame_number;
    reg         publish;
    reg  [4:0]  snapshot_descriptor;
    reg  [10:0] snapshot_word;
    reg  [7:0]  snapshot_frame_number;
    reg  [31:0] snapshot_byte_count;
    reg  [13:0] snapshot_length;

    // Working state
    reg         reload;
    reg  [4:0]  working_descriptor;
    reg  [10:0] working_word;
    reg  [7:0]  working_frame_number;
    reg  [31:0] working_byte_count;
    reg         publish_pending;
    reg  [2:0]  publish_slots;

    // Sequencer
    reg  [2:0]  state;
    reg  [6:0]  preamble;
    reg  [3:0]  idle_slots;
    reg  [1:0]  settle;
    reg  [10:0] sync_timer;
    reg         sync_due;
    reg         frame_data;
    reg  [13:0] frame_length;
    reg  [10:0] frame_words;
    reg  [10:0] frame_span;
    reg  [63:0] header;
    reg  [31:0] crc;
    reg         crc_pending;

    // Payload prefetch
    reg  [10:0] fetch_address;
    reg  [10:0] fetch_words;
    reg         fetch_returning;
    reg  [63:0] queue [0:3];
    reg  [1:0]  queue_head;
    reg  [1:0]  queue_tail;
    reg  [2:0]  queue_count;

    // Credit and start decision
    reg         waiting;
    reg  [13:0] waiting_length;
    reg  [31:0] waiting_byte_count;
    reg  [31:0] available;

    // CRC of the word just loaded
    wire [31:0] crc_next;

    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : crc_bit
            localparam [95:0] TAPS = crc_taps(g);
            assign crc_next[g] = ^({slot_data, crc} & TAPS);
        end
    endgenerate

    reg  covered;
    reg  no_credit;

    // Credit against the waiting frame. The length has 14 bits, so credit
    // above bit 13 covers any frame and only the low bits take a carry chain.
    wire available_high = available[30:14] != 17'd0;
    wire available_fits = available[13:0] >= waiting_length;

    wire preamble_done = preamble == PREAMBLE_SLOTS;
    wire ready_data    = waiting && covered;
    wire may_launch    = state == IDLE && preamble_done && settle <= 2'd1 && !reload;

    // The start is decided a cycle ahead, from the same inputs as the frame
    // prepared in that cycle. slot_ready is never high twice in a row, so
    // the cycle before a start always prepares.
    reg  launch_data;
    reg  launch_sync;

    wire start_data = state == IDLE && launch_data;
    wire start_sync = state == IDLE && launch_sync;

    wire [10:0] waiting_words = waiting_length[13:3] + {10'd0, waiting_length[2:0] != 3'd0};
    wire        fetch         = fetch_words != 11'd0 && queue_count + {2'd0, fetch_returning} < 3'd3;

    assign descriptor_index = working_descriptor[3:0];
    assign descriptor_free  = published_descriptor;
    assign read_enable      = fetch;
    assign read_address     = fetch_address;

    // Publish. The snapshot and the publish flag are on the data-path reset
    // too, so a transmit reset that lands on the publish edge leaves the
    // published words either all old or all new.
    always @(posedge clk_tx or posedge rst_tx_path)
        if (rst_tx_path) begin
            published_descriptor   <= 5'd0;
            published_word         <= 11'd0;
            published_frame_number <= 8'd0;
            published_byte_count   <= 32'd0;
            fresh_frame_number     <= 8'd0;
            publish                <= 1'b0;
            snapshot_descriptor    <= 5'd0;
            snapshot_word          <= 11'd0;
            snapshot_frame_number  <= 8'd0;
            snapshot_byte_count    <= 32'd0;
            snapshot_length        <= 14'd0;
        end else begin
            publish <= publish_pending && slot_ready && publish_slots == 3'd1;
            if (publish) begin
                published_descriptor   <= snapshot_descriptor;
                published_word         <= snapshot_word;
                published_frame_number <= snapshot_frame_number;
                published_byte_count   <= snapshot_byte_count;
            end

            if (slot_ready && state == FINISH && frame_data) begin
                snapshot_descriptor   <= working_descriptor + 5'd1;
                snapshot_word         <= working_word + frame_span;
                snapshot_frame_number <= working_frame_number + 8'd1;
                snapshot_byte_count   <= working_byte_count + {18'd0, frame_length};
                snapshot_length       <= frame_length;
            end

            if (slot_ready && start_data && working_frame_number == fresh_frame_number)
                fresh_frame_number <= working_frame_number + 8'd1;
        end

    // Counter events
    always @(posedge clk_tx or posedge rst_tx)
        if (rst_tx) begin
            ev_tx_frame  <= 1'b0;
            ev_tx_bytes  <= 14'd0;
            ev_tx_stall  <= 1'b0;
            ev_tx_resent <= 1'b0;
        end else begin
            ev_tx_frame  <= publish;
            ev_tx_bytes  <= publish ? snapshot_length : 14'd0;
            ev_tx_stall  <= state == IDLE && preamble_done && waiting && !covered;
            ev_tx_resent <= slot_ready && start_data && working_frame_number != fresh_frame_number;
        end

    // Working state and the credit pipeline
    always @(posedge clk_tx or posedge rst_tx)
        if (rst_tx) begin
            reload               <= 1'b1;
            working_descriptor   <= 5'd0;
            working_word         <= 11'd0;
            working_frame_number <= 8'd0;
            working_byte_count   <= 32'd0;
            publish_pending      <= 1'b0;
            publish_slots        <= 3'd0;
            waiting              <= 1'b0;
            waiting_length       <= 14'd0;
            waiting_byte_count   <= 32'd0;
            available            <= 32'd0;
            covered              <= 1'b0;
            no_credit            <= 1'b1;
        end else begin
            reload <= 1'b0;
            if (reload) begin
                working_descriptor   <= published_descriptor;
                working_word         <= published_word;
                working_frame_number <= published_frame_number;
                working_byte_count   <= published_byte_count;
            end else if (slot_ready && state == FINISH && frame_data) begin
                working_descriptor   <= working_descriptor + 5'd1;
                working_word         <= working_word + frame_span;
                working_frame_number <= working_frame_number + 8'd1;
                working_byte_count   <= working_byte_count + {18'd0, frame_length};
            end

            if (slot_ready && state == FINISH && frame_data) begin
                publish_pending <= 1'b1;
                publish_slots   <= PUBLISH_SLOTS;
            end else if (slot_ready && publish_pending) begin
                publish_slots   <= publish_slots - 3'd1;
                publish_pending <= publish_slots != 3'd1;
            end

            // The start decision trails these inputs by three cycles. Everything
            // that can withdraw it moves only when /T/ is loaded, and settle
            // holds the next start back until they have caught up.
            waiting            <= descriptor_write != working_descriptor && !reload;
            waiting_length     <= descriptor_length;
            waiting_byte_count <= descriptor_byte_count;
            available          <= credit_limit - working_byte_count;
            covered            <= credit_valid && !available[31] && (available_high || available_fits);
            no_credit          <= !credit_valid || available[31] ||
                                  (waiting ? !available_high && !available_fits : available == 32'd0);
        end

    // Slot sequencer
    always @(posedge clk_tx or posedge rst_tx)
        if (rst_tx) begin
            state        <= IDLE;
            slot_data    <= SLOT_IDLE;
            slot_k       <= 8'hFF;
            preamble     <= 7'd0;
            // tx_gear sends its own reset idle and then the one held here
            idle_slots   <= 4'd2;
            settle       <= 2'd0;
            sync_timer   <= 11'd0;
            sync_due     <= 1'b0;
            frame_data   <= 1'b0;
            frame_length <= 14'd0;
            frame_words  <= 11'd0;
            frame_span   <= 11'd0;
            header       <= 64'd0;
            launch_data  <= 1'b0;
            launch_sync  <= 1'b0;
            crc          <= 32'hFFFFFFFF;
            crc_pending  <= 1'b0;
        end else begin
            if (settle != 2'd0)
                settle <= settle - 2'd1;

            // Sync timer
            if (state != IDLE || !preamble_done || !no_credit) begin
                sync_timer <= 11'd0;
            end else if (sync_timer == SYNC_CYCLES - 1) begin
                sync_timer <= 11'd0;
                sync_due   <= 1'b1;
            end else begin
                sync_timer <= sync_timer + 11'd1;
            end

            crc_pending <= 1'b0;
            if (crc_pending)
                crc <= crc_next;

            launch_data <= may_launch && ready_data;
            launch_sync <= may_launch && !ready_data && sync_due;

            // Frame prepared while idle
            if (state == IDLE && !slot_ready) begin
                frame_data   <= ready_data;
                frame_length <= ready_data ? waiting_length : 14'd0;
                frame_words  <= ready_data ? waiting_words : 11'd0;
                frame_span   <= ready_data ? waiting_words : 11'd0;
                header       <= {ready_data ? waiting_byte_count : working_byte_count,
                                 working_frame_number,
                                 ready_data ? TYPE_DATA : TYPE_SYNC,
                                 ready_data ? {2'd0, waiting_length} : 16'd0};
                crc          <= 32'hFFFFFFFF;
            end

            if (slot_ready) begin
                case (state)
                    IDLE: begin
                        if (start_data || start_sync) begin
                            slot_data <= SLOT_START;
                            slot_k    <= 8'hFF;
                            sync_due  <= 1'b0;
                            state     <= HEADER;
                        end else begin
                            slot_data  <= idle_slots == 4'd15 ? SLOT_ALIGN : SLOT_IDLE;
                            slot_k     <= 8'hFF;
                            idle_slots <= idle_slots + 4'd1;
                            if (!preamble_done)
                                preamble <= preamble + 7'd1;
                        end
                    end

                    HEADER: begin
                        slot_data   <= header;
                        slot_k      <= 8'h00;
                        crc_pending <= 1'b1;
                        state       <= frame_words == 11'd0 ? CHECK : PAYLOAD;
                    end

                    PAYLOAD: begin
                        slot_data   <= queue[queue_head];
                        slot_k      <= 8'h00;
                        crc_pending <= 1'b1;
                        frame_words <= frame_words - 11'd1;
                        if (frame_words == 11'd1)
                            state <= CHECK;
                    end

                    CHECK: begin
                        slot_data <= {32'd0, ~crc};
                        slot_k    <= 8'h00;
                        state     <= FINISH;
                    end

                    default: begin
                        slot_data <= SLOT_END;
                        slot_k    <= 8'hFF;
                        settle    <= 2'd3;
                        state     <= IDLE;
                    end
                endcase
            end
        end

    // Payload prefetch, three words ahead
    always @(posedge clk_tx or posedge rst_tx)
        if (rst_tx) begin
            fetch_address   <= 11'd0;
            fetch_words     <= 11'd0;
            fetch_returning <= 1'b0;
            queue_head      <= 2'd0;
            queue_tail      <= 2'd0;
            queue_count     <= 3'd0;
        end else begin
            fetch_returning <= fetch;
            if (slot_ready && start_data) begin
                fetch_address <= working_word;
                fetch_words   <= frame_span;
            end else if (fetch) begin
                fetch_address <= fetch_address + 11'd1;
                fetch_words   <= fetch_words - 11'd1;
            end

            if (fetch_returning) begin
                queue[queue_tail] <= read_data;
                queue_tail        <= queue_tail + 2'd1;
            end
            if (slot_ready && state == PAYLOAD)
                queue_head <= queue_head + 2'd1;
            queue_count <= queue_count + {2'd0, fetch_returning} - {2'd0, slot_ready && state == PAYLOAD};
        end

endmodule
