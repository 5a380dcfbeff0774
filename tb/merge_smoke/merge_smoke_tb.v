// Designer's smoke test of the merger, output FIFO, tx_link and credit streams
`timescale 1ns / 1ps

module merge_smoke_tb;

    localparam MAX_JOBS   = 64;
    localparam MAX_CHUNKS = 64;
    localparam BIT_NS     = 64;
    localparam RELEASE_NS = 50000;
    localparam TRICKLE_NOTICES = 18;

    integer errors = 0;
    reg     finished = 1'b0;
    reg     corrupt = 1'b0;
    reg [8*256-1:0] out_dir;

    task fail(input [8*80-1:0] message);
        begin
            errors = errors + 1;
            $display("merge_smoke: FAIL at %0t ns: %0s", $realtime, message);
        end
    endtask

    // Clocks and resets
    reg clk_core = 1'b0;
    reg clk_tx   = 1'b0;

    always #5.555 clk_core = !clk_core;
    always #4.0   clk_tx   = !clk_tx;

    reg  power_on = 1'b1;
    reg  soft_rst_tx = 1'b0;
    wire rst_core;
    wire rst_tx;
    wire rst_tx_path;

    reset_sync core_reset (.clk(clk_core), .rst_in(power_on), .rst_out(rst_core));
    reset_sync tx_path_reset (.clk(clk_tx), .rst_in(power_on), .rst_out(rst_tx_path));
    reset_sync tx_reset (.clk(clk_tx), .rst_in(power_on || soft_rst_tx), .rst_out(rst_tx));

    // Jobs, one list per port
    reg  [3:0]   job_valid;
    wire [3:0]   job_ready;
    reg  [7:0]   job_kind;
    reg  [3:0]   job_engine;
    reg  [127:0] job_seq;
    reg  [127:0] job_last_seq;
    reg  [7:0]   job_flags;
    reg  [15:0]  job_query_id;

    reg  [1:0]  list_kind     [0:4*MAX_JOBS-1];
    reg         list_engine   [0:4*MAX_JOBS-1];
    reg  [31:0] list_seq      [0:4*MAX_JOBS-1];
    reg  [31:0] list_last_seq [0:4*MAX_JOBS-1];
    reg  [1:0]  list_flags    [0:4*MAX_JOBS-1];
    integer     list_time     [0:4*MAX_JOBS-1];
    integer     release_time = 0;
    integer     now = 0;
    integer     job_count [0:3];
    integer     job_head  [0:3];

    // Engine copy-out stubs, one chunk list per engine
    reg  [7:0]   co_avail;
    reg  [111:0] co_length;
    reg  [7:0]   co_final;
    wire [7:0]   co_start;
    reg  [7:0]   co_valid;
    wire [7:0]   co_ready;
    reg  [511:0] co_data;
    reg  [31:0]  co_count;
    reg  [7:0]   co_last;

    reg  [13:0] chunk_length [0:8*MAX_CHUNKS-1];
    reg         chunk_final  [0:8*MAX_CHUNKS-1];
    reg  [7:0]  chunk_seed   [0:8*MAX_CHUNKS-1];
    reg  [15:0] chunk_offset [0:8*MAX_CHUNKS-1];
    integer     chunk_count [0:7];
    integer     chunk_head  [0:7];
    integer     beat_delay  [0:7];
    integer     beats_sent  [0:7];
    reg         copying     [0:7];
    reg [31:0]  random_state = 32'h1234_5678;

    // Output link and host credit
    wire        slot_ready;
    wire [63:0] slot_data;
    wire [7:0]  slot_k;
    wire [31:0] lane_word;
    reg         host_credit_line = 1'b1;
    wire        tx_credit_seen;
    wire [3:0]  rx_credit;
    wire        ev_tx_frame;
    wire [13:0] ev_tx_bytes;
    wire        ev_tx_stall;
    wire        ev_tx_resent;

    output_link dut (
        .clk_core        (clk_core),
        .rst_core        (rst_core),
        .clk_tx          (clk_tx),
        .rst_tx          (rst_tx),
        .rst_tx_path     (rst_tx_path),
        .job_valid       (job_valid),
        .job_ready       (job_ready),
        .job_kind        (job_kind),
        .job_engine      (job_engine),
        .job_seq         (job_seq),
        .job_last_seq    (job_last_seq),
        .job_flags       (job_flags),
        .job_query_id    (job_query_id),
        .co_avail        (co_avail),
        .co_length       (co_length),
        .co_final        (co_final),
        .co_start        (co_start),
        .co_valid        (co_valid),
        .co_ready        (co_ready),
        .co_data         (co_data),
        .co_count        (co_count),
        .co_last         (co_last),
        .slot_ready      (slot_ready),
        .slot_data       (slot_data),
        .slot_k          (slot_k),
        .tx_credit       (host_credit_line),
        .tx_credit_seen  (tx_credit_seen),
        .rx_credit_limit ({32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'hDEAD_BEEF}),
        .rx_credit_valid (4'b0001),
        .rx_credit       (rx_credit),
        .ev_tx_frame     (ev_tx_frame),
        .ev_tx_bytes     (ev_tx_bytes),
        .ev_tx_stall     (ev_tx_stall),
        .ev_tx_resent    (ev_tx_resent)
    );

    tx_gear #(.LANES(8)) gear (
        .clk_tx     (clk_tx),
        .rst_tx     (rst_tx),
        .slot_ready (slot_ready),
        .slot_data  (slot_data),
        .slot_k     (slot_k),
        .lane_word  (lane_word)
    );

    // Record bytes
    function [7:0] record_byte;
        input [7:0]  seed;
        input [15:0] index;
        begin
            record_byte = seed * 8'd131 + index[7:0] * 8'd7 + index[15:8] * 8'd13 + 8'd32;
        end
    endfunction

    integer expect_file;
    integer capture_file;

    task write_bytes(input [7:0] seed, input integer first, input integer count);
        integer i;
        begin
            if (count == 0)
                $fwrite(expect_file, "-");
            for (i = first; i < first + count; i = i + 1)
                $fwrite(expect_file, "%02x", record_byte(seed, i[15:0]));
        end
    endtask

    task add_chunk(input integer engine, input integer length, input final_chunk,
                   input [7:0] seed, input integer offset);
        integer n;
        begin
            n = engine * MAX_CHUNKS + chunk_count[engine];
            chunk_length[n] = length[13:0];
            chunk_final[n]  = final_chunk;
            chunk_seed[n]   = seed;
            chunk_offset[n] = offset[15:0];
            chunk_count[engine] = chunk_count[engine] + 1;
        end
    endtask

    task add_job(input integer port, input [1:0] kind, input engine, input [31:0] seq,
                 input [31:0] last_seq, input [1:0] flags);
        integer n;
        begin
            n = port * MAX_JOBS + job_count[port];
            list_kind[n]     = kind;
            list_engine[n]   = engine;
            list_seq[n]      = seq;
            list_last_seq[n] = last_seq;
            list_flags[n]    = flags;
            list_time[n]     = release_time;
            job_count[port]  = job_count[port] + 1;
        end
    endtask

    task add_record(input integer port, input [31:0] seq, input integer length, input [1:0] flags);
        begin
            add_job(port, 2'd0, seq[0], seq, 0, flags);
            add_chunk(2 * port + seq[0], length, 1'b1, seq[7:0] ^ port[7:0], 0);
            $fwrite(expect_file, "record %0d %0d 1:%0s ", port, seq,
                    flags == 2'd0 ? "accept" : flags == 2'd1 ? "host" : "malformed");
            write_bytes(seq[7:0] ^ port[7:0], 0, length);
            $fwrite(expect_file, "\n");
        end
    endtask

    // An oversize record as the engine offers it, whose final chunk may be
    // a full 4096 bytes, or one cut after its first fragment
    task add_oversize(input integer port, input [31:0] seq, input integer length, input cut);
        integer offset;
        begin
            add_job(port, 2'd1, seq[0], seq, 0, 2'd0);
            offset = 0;
            while (length - offset > 4096 || cut && offset < length) begin
                add_chunk(2 * port + seq[0], 4096, 1'b0, seq[7:0] ^ port[7:0], offset);
                offset = offset + 4096;
            end
            add_chunk(2 * port + seq[0], cut ? 0 : length - offset, 1'b1, seq[7:0] ^ port[7:0], offset);
            $fwrite(expect_file, "oversize %0d %0d %0s ", port, seq, cut ? "cut" : "complete");
            write_bytes(seq[7:0] ^ port[7:0], 0, cut ? offset : length);
            $fwrite(expect_file, "\n");
        end
    endtask

    task add_loss(input integer port, input [31:0] first, input [31:0] last);
        begin
            add_job(port, 2'd2, 1'b0, first, last, 2'd0);
            $fwrite(expect_file, "loss %0d %0d %0d\n", port, first, last);
        end
    endtask

    task add_records(input integer port, inout [31:0] seq, input integer count);
        integer i;
        integer length;
        reg [1:0] flags;
        begin
            for (i = 0; i < count; i = i + 1) begin
                random_state = random_state * 32'd1103515245 + 32'd12345;
                length = 1 + random_state[24:16] % 300;
                flags  = random_state[31:29] == 3'd7 ? 2'd1 : random_state[31:29] == 3'd6 ? 2'd3 : 2'd0;
                add_record(port, seq, length, flags);
                seq = seq + 1;
            end
        end
    endtask

    // Scenario
    integer p;
    reg [31:0] seq;

    initial begin
        $timeformat(-9, 0, "", 0);
        if (!$value$plusargs("out=%s", out_dir))
            out_dir = "build/merge/smoke";
        corrupt = $test$plusargs("corrupt");
        expect_file  = $fopen({out_dir, "/expect.txt"}, "w");
        capture_file = $fopen({out_dir, "/capture.txt"}, "w");
        if (expect_file == 0 || capture_file == 0) begin
            $display("merge_smoke: FAIL cannot write into %0s", out_dir);
            $finish;
        end
        $fwrite(expect_file, "queries 1\nallow_cut 1\n");
        for (p = 0; p < 8; p = p + 1) begin
            chunk_count[p] = 0;
            chunk_head[p]  = 0;
        end
        for (p = 0; p < 4; p = p + 1) begin
            job_count[p] = 0;
            job_head[p]  = 0;
        end

        // Single notices 2.5 us apart while the host gives no credit, so
        // that each closes its own frame and the descriptor FIFO fills
        seq = 4000;
        for (p = 0; p < TRICKLE_NOTICES; p = p + 1) begin
            release_time = 500 + 2500 * p;
            add_loss(3, seq, seq);
            seq = seq + 1;
        end

        release_time = RELEASE_NS;
        seq = 100;
        add_records(0, seq, 20);
        add_record(0, seq, 8192, 2'd0);
        seq = seq + 1;
        add_records(0, seq, 20);

        seq = 7;
        add_records(1, seq, 10);
        add_oversize(1, seq, 12288, 1'b0);
        seq = seq + 1;
        add_records(1, seq, 20);

        seq = 32'hFFFF_FF00;
        add_records(2, seq, 8);
        add_oversize(2, seq, 9000, 1'b0);
        seq = seq + 1;
        add_loss(2, seq, seq + 2);
        seq = seq + 3;
        add_records(2, seq, 25);

        seq = 5000;
        add_records(3, seq, 12);
        add_oversize(3, seq, 5000, 1'b1);
        add_loss(3, seq, seq);
        seq = seq + 1;
        add_loss(3, seq, seq + 4);
        seq = seq + 5;
        add_records(3, seq, 25);
        $fclose(expect_file);
    end

    // Job sources
    integer jp;
    integer jn;

    always @(*)
        for (jp = 0; jp < 4; jp = jp + 1) begin
            jn = jp * MAX_JOBS + job_head[jp];
            job_valid[jp]            = !rst_core && job_head[jp] < job_count[jp] && now >= list_time[jn];
            job_kind[2*jp +: 2]      = list_kind[jn];
            job_engine[jp]           = list_engine[jn];
            job_seq[32*jp +: 32]     = list_seq[jn];
            job_last_seq[32*jp +: 32] = list_last_seq[jn];
            job_flags[2*jp +: 2]     = list_flags[jn];
            job_query_id[4*jp +: 4]  = 4'd1;
        end

    always @(posedge clk_core) begin
        now <= $time;
        for (jp = 0; jp < 4; jp = jp + 1)
            if (job_valid[jp] && job_ready[jp])
                job_head[jp] <= job_head[jp] + 1;
    end

    // Copy-out stubs: four cycles from co_start to the first beat, then beats
    // with random bubbles, and stale bytes above the count of a short beat
    integer e;
    integer cn;
    integer i;
    integer index;
    integer remaining;

    always @(*)
        for (e = 0; e < 8; e = e + 1) begin
            cn = e * MAX_CHUNKS + chunk_head[e];
            co_avail[e]            = !rst_core && !copying[e] && chunk_head[e] < chunk_count[e];
            co_length[14*e +: 14]  = chunk_length[cn];
            co_final[e]            = chunk_final[cn];
            remaining              = chunk_length[cn] - 8 * beats_sent[e];
            co_valid[e]            = copying[e] && beat_delay[e] == 0;
            co_last[e]             = remaining <= 8;
            co_count[4*e +: 4]     = remaining >= 8 ? 4'd8 : remaining[3:0];
            for (i = 0; i < 8; i = i + 1) begin
                index = chunk_offset[cn] + 8 * beats_sent[e] + i;
                co_data[64*e + 8*i +: 8] = i < remaining ? record_byte(chunk_seed[cn], index[15:0]) : 8'hEE;
                if (corrupt && e == 3 && chunk_head[e] == 2 && index == 5)
                    co_data[64*e + 8*i +: 8] = ~co_data[64*e + 8*i +: 8];
            end
        end

    initial
        for (e = 0; e < 8; e = e + 1) begin
            copying[e]    = 1'b0;
            beat_delay[e] = 0;
            beats_sent[e] = 0;
        end

    always @(posedge clk_core)
        for (e = 0; e < 8; e = e + 1) begin
            random_state = random_state * 32'd1103515245 + 32'd12345;
            if (co_start[e] && !co_avail[e])
                fail("co_start without co_avail");
            if (co_start[e] && co_avail[e]) begin
                if (co_length[14*e +: 14] == 14'd0) begin
                    chunk_head[e] <= chunk_head[e] + 1;
                end else begin
                    copying[e]    <= 1'b1;
                    beat_delay[e] <= 4;
                    beats_sent[e] <= 0;
                end
            end else if (copying[e]) begin
                if (beat_delay[e] != 0) begin
                    beat_delay[e] <= beat_delay[e] - 1;
                end else if (co_ready[e]) begin
                    beats_sent[e] <= beats_sent[e] + 1;
                    beat_delay[e] <= random_state[31:28] == 4'd0 ? 2 : 0;
                    if (co_last[e]) begin
                        copying[e]    <= 1'b0;
                        chunk_head[e] <= chunk_head[e] + 1;
                    end
                end
            end
        end

    // Host credit: back-to-back messages of the current limit
    reg [31:0] host_limit = 32'd0;
    integer    messages_since_reset = 0;

    function [7:0] crc8;
        input [31:0] value;
        integer b;
        integer j;
        reg [7:0] crc;
        begin
            crc = 8'd0;
            for (b = 0; b < 4; b = b + 1) begin
                crc = crc ^ value[8*b +: 8];
                for (j = 0; j < 8; j = j + 1)
                    crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
            end
            crc8 = crc;
        end
    endfunction

    task send_framed(input [7:0] value, input stop);
        integer j;
        begin
            host_credit_line = 1'b0;
            #(BIT_NS);
            for (j = 0; j < 8; j = j + 1) begin
                host_credit_line = value[j];
                #(BIT_NS);
            end
            host_credit_line = stop;
            #(BIT_NS);
            host_credit_line = 1'b1;
        end
    endtask

    task send_character(input [7:0] value);
        send_framed(value, 1'b1);
    endtask

    task send_message(input [31:0] value, input integer gap_ns);
        integer b;
        begin
            send_character(8'hA5);
            for (b = 0; b < 5; b = b + 1) begin
                #(gap_ns);
                send_character(b < 4 ? value[8*b +: 8] : crc8(value));
            end
        end
    endtask

    integer gap_cases = 0;

    task expect_limit(input [31:0] value, input [8*80-1:0] message);
        begin
            #(2 * BIT_NS);
            gap_cases = gap_cases + 1;
            if (dut.link.host_credit.credit_limit !== value) begin
                $display("merge_smoke: host credit limit %h, expected %h",
                         dut.link.host_credit.credit_limit, value);
                fail(message);
            end
        end
    endtask

    // Gaps inside a message. Each is 32 ns nearer the other side of the rule
    // than its bit count, as jitter on two edges could make it. The cut
    // message's 0xFA makes the mixed message's CRC-8 match, so a receiver
    // without the time-out takes limit 0x0100A5FA instead of the good one.
    task send_gap_cases;
        begin
            send_character(8'hA5);
            send_character(8'hFA);
            #(12 * BIT_NS - 32);
            send_message(32'h0010_0100, 0);
            expect_limit(32'h0010_0100, "cut message mixed into the next");

            send_character(8'hA5);
            send_character(8'h00);
            send_character(8'h02);
            #(12 * BIT_NS - 32);
            send_character(8'h10);
            send_character(8'h00);
            send_character(crc8(32'h0010_0200));
            expect_limit(32'h0010_0100, "message with a long gap taken");

            send_message(32'h0010_0300, 0);
            expect_limit(32'h0010_0300, "message after a dropped one not taken");

            send_message(32'h0010_0400, 10 * BIT_NS + 32);
            expect_limit(32'h0010_0400, "message with 10 idle bits between characters dropped");

            // 0xA5 in the limit and as the CRC-8
            send_message(32'h0082_A5A5, 0);
            expect_limit(32'h0082_A5A5, "message holding 0xA5 bytes not taken");
        end
    endtask

    reg [31:0] message_limit;
    reg        bad_messages_due = 1'b0;
    reg        gap_cases_due = 1'b0;
    reg        gap_cases_done = 1'b0;

    // Three messages with a large limit that the card must ignore, with a
    // bad CRC-8, a wrong first byte and a broken stop bit
    initial begin
        #(200);
        forever begin
            if (gap_cases_due) begin
                gap_cases_due = 1'b0;
                send_gap_cases;
                gap_cases_done = 1'b1;
            end
            if (bad_messages_due) begin
                bad_messages_due = 1'b0;
                message_limit = 32'h0100_0000;
                send_character(8'hA5);
                send_character(message_limit[7:0]);
                send_character(message_limit[15:8]);
                send_character(message_limit[23:16]);
                send_character(message_limit[31:24]);
                send_character(crc8(message_limit) ^ 8'h01);
                #(2 * BIT_NS);
                send_character(8'h5A);
                send_character(message_limit[7:0]);
                send_character(message_limit[15:8]);
                send_character(message_limit[23:16]);
                send_character(message_limit[31:24]);
                send_character(crc8(message_limit));
                #(2 * BIT_NS);
                send_character(8'hA5);
                send_character(message_limit[7:0]);
                send_character(message_limit[15:8]);
                send_framed(message_limit[23:16], 1'b0);
                #(BIT_NS);
                send_character(message_limit[31:24]);
                send_character(crc8(message_limit));
                #(2 * BIT_NS);
            end
            message_limit = host_limit;
            send_character(8'hA5);
            send_character(message_limit[7:0]);
            send_character(message_limit[15:8]);
            send_character(message_limit[23:16]);
            send_character(message_limit[31:24]);
            send_character(crc8(message_limit));
            messages_since_reset = messages_since_reset + 1;
            #(2 * BIT_NS);
        end
    end

    // Storage credit stream of port 0, decoded from its line
    reg [31:0] storage_limit_seen = 32'd0;
    integer    storage_messages = 0;

    integer character_start = 0;

    task receive_character(output [7:0] value);
        integer j;
        begin
            @(negedge rx_credit[0]);
            character_start = $time;
            #(BIT_NS / 2);
            for (j = 0; j < 8; j = j + 1) begin
                #(BIT_NS);
                value[j] = rx_credit[0];
            end
            #(BIT_NS);
            if (rx_credit[0] !== 1'b1)
                fail("storage credit stop bit");
        end
    endtask

    integer tx_resets = 0;

    always @(posedge rst_tx)
        tx_resets = tx_resets + 1;

    // A message cut by the transmit reset fails its check, as the interface
    // allows, and the decoder finds the next 0xA5
    initial begin : storage_decode
        reg [7:0] character [0:5];
        integer c;
        integer resets_before;
        integer message_start;
        integer previous_start;
        integer previous_resets;
        previous_start  = -1;
        previous_resets = 0;
        wait (!rst_tx);
        forever begin
            resets_before = tx_resets;
            receive_character(character[0]);
            message_start = character_start;
            if (character[0] == 8'hA5) begin
                // back to back, two idle bits apart
                if (previous_start >= 0 && tx_resets == previous_resets &&
                    message_start - previous_start != 62 * BIT_NS)
                    fail("storage credit messages not back to back");
                previous_start  = message_start;
                previous_resets = resets_before;
                for (c = 1; c < 6; c = c + 1)
                    receive_character(character[c]);
                if (character[5] != crc8({character[4], character[3], character[2], character[1]}) &&
                    tx_resets == resets_before)
                    fail("storage credit message check");
                storage_limit_seen = {character[4], character[3], character[2], character[1]};
                storage_messages = storage_messages + 1;
            end
        end
    end

    // Ports without a valid limit keep their lines idle
    reg silent_ports_spoke = 1'b0;

    always @(posedge clk_tx)
        if (!rst_tx && rx_credit[3:1] !== 3'b111 && !silent_ports_spoke) begin
            silent_ports_spoke = 1'b1;
            fail("credit stream sent without a valid limit");
        end

    // Capture of the lanes, one byte per bit time, bit k from lane k
    integer bit_time;
    integer lane;
    reg [7:0] sample;

    reg capturing = 1'b0;

    always @(negedge rst_tx)
        if (!finished)
            capturing = 1'b1;

    always @(posedge clk_tx)
        for (bit_time = 0; bit_time < 4 && capturing; bit_time = bit_time + 1) begin
            for (lane = 0; lane < 8; lane = lane + 1)
                sample[lane] = lane_word[4*lane + bit_time];
            $fwrite(capture_file, "%02x\n", sample);
        end

    // Slot monitor: credit, frame order, prefetch and publish
    integer    slot_position = -1;
    reg [15:0] frame_length;
    reg [7:0]  frame_type;
    reg [31:0] frame_byte_count;
    integer    data_frames = 0;
    integer    notice_frames = 0;
    integer    sync_frames = 0;
    integer    resent_events = 0;
    integer    published_bytes = 0;
    integer    stall_cycles = 0;
    integer    messages_at_release = 0;
    integer    idles_since_reset = 0;
    integer    gap_idles = 0;
    integer    shortest_gap = 1000;
    reg        after_end = 1'b0;

    always @(negedge rst_tx) begin
        messages_at_release = messages_since_reset;
        idles_since_reset   = 0;
        after_end           = 1'b0;
    end

    always @(posedge clk_tx) begin
        if (ev_tx_resent)
            resent_events = resent_events + 1;
        if (ev_tx_frame)
            published_bytes = published_bytes + ev_tx_bytes;
        if (ev_tx_stall)
            stall_cycles = stall_cycles + 1;

        if (!rst_tx && slot_ready) begin
            if (dut.link.state == 3'd2 && dut.link.queue_count == 3'd0)
                fail("payload word not fetched in time");
            if (dut.link.state == 3'd4 && dut.link.frame_data && dut.link.publish_pending)
                fail("frame ended before the previous one was published");

            if (slot_k == 8'hFF && (slot_data == {8{8'hBC}} || slot_data == {8{8'h7C}})) begin
                idles_since_reset = idles_since_reset + 1;
                gap_idles         = gap_idles + 1;
            end

            if (slot_k == 8'hFF && slot_data == {8{8'hFB}}) begin
                slot_position = 0;
                if (idles_since_reset < 64)
                    fail("frame within 64 idle slots of a reset");
                if (after_end)
                    fail("frame with no idle slot after the previous one");
                if (gap_idles < shortest_gap && idles_since_reset > gap_idles)
                    shortest_gap = gap_idles;
            end else if (slot_position == 0) begin
                frame_length     = slot_data[15:0];
                frame_type       = slot_data[23:16];
                frame_byte_count = slot_data[63:32];
                slot_position    = 1;
                if (frame_type == 8'd1) begin
                    data_frames = data_frames + 1;
                    if (frame_length == 16'd12)
                        notice_frames = notice_frames + 1;
                    if (frame_byte_count + frame_length > host_limit)
                        fail("data frame beyond the host credit");
                    if (messages_since_reset < messages_at_release + 2)
                        fail("data frame before a fresh credit message");
                end else begin
                    sync_frames = sync_frames + 1;
                end
            end
            after_end = slot_k == 8'hFF && slot_data == {8{8'hFD}};
            if (after_end)
                gap_idles = 0;
        end
    end

    always @(posedge clk_tx)
        if (rst_tx)
            slot_position = -1;

    // Merger rate over the cycles in which it was neither idle nor held by
    // a full FIFO, and whether the descriptor FIFO ever filled
    integer core_cycles = 0;
    integer words_written = 0;
    reg     descriptors_full = 1'b0;

    always @(posedge clk_core)
        if (!rst_core) begin
            if (dut.fifo_write)
                words_written = words_written + 1;
            if (dut.fifo_space && !(dut.merge.state == 3'd6 && !dut.fifo_descriptor_space) &&
                !(dut.merge.state == 3'd0 && !dut.merge.any_ready))
                core_cycles = core_cycles + 1;
            if (!dut.fifo_descriptor_space)
                descriptors_full = 1'b1;
        end

    // Credit schedule, transmit reset and end of run
    initial begin
        #(100);
        power_on = 1'b0;

        #(RELEASE_NS);
        host_limit = 32'd20000;
        wait (data_frames > TRICKLE_NOTICES && ev_tx_stall);
        #(1000);
        bad_messages_due = 1'b1;
        #(20000);
        host_limit = 32'h0010_0000;

        wait (data_frames >= TRICKLE_NOTICES + 8 && dut.link.state == 3'd2);
        #(100);
        soft_rst_tx = 1'b1;
        #(2000);
        soft_rst_tx = 1'b0;

        wait (job_head[0] == job_count[0] && job_head[1] == job_count[1] &&
              job_head[2] == job_count[2] && job_head[3] == job_count[3]);
        wait (dut.link.published_descriptor == dut.fifo.descriptor_write && !dut.merge.fifo_write &&
              dut.merge.state == 3'd0 && dut.merge.frame_bytes == 14'd0);
        gap_cases_due = 1'b1;
        wait (gap_cases_done);
        #(3000);
        finish_run;
    end

    initial begin
        #(2_000_000);
        fail("time-out");
        finish_run;
    end

    task finish_run;
        begin
            if (sync_frames == 0)
                fail("no sync frame while credit was withheld");
            if (resent_events == 0)
                fail("no frame was sent again after the transmit reset");
            if (storage_messages < 2 || storage_limit_seen != 32'hDEAD_BEEF)
                fail("storage credit stream");
            if (!tx_credit_seen)
                fail("tx_credit_seen low");
            if (!gap_cases_done)
                fail("host credit gap cases not run");
            $display("merge_smoke: %0d data frames, %0d sync frames, %0d resent, %0d bytes published",
                     data_frames, sync_frames, resent_events, published_bytes);
            $display("merge_smoke: %0d credit stall cycles, %0d storage credit messages, %0d notice frames",
                     stall_cycles, storage_messages, notice_frames);
            if (!descriptors_full)
                fail("the descriptor FIFO never filled");
            if (notice_frames < TRICKLE_NOTICES - 2)
                fail("notices released 2.5 us apart did not close a frame each");
            $display("merge_smoke: shortest gap between frames %0d idle slots", shortest_gap);
            $display("merge_smoke: %0d host credit gap cases checked", gap_cases);
            $display("merge_smoke: merger wrote %0d words in %0d core cycles that were not held",
                     words_written, core_cycles);
            finished  = 1'b1;
            capturing = 1'b0;
            $fclose(capture_file);
            if (errors == 0)
                $display("merge_smoke: PASS");
            else
                $display("merge_smoke: FAIL %0d errors", errors);
            $finish;
        end
    endtask

endmodule
