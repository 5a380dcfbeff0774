// Designer's smoke test of the record ring, with the testbench in every neighbour's place
`timescale 1ns / 1ps

module engine_smoke;

    localparam MAX_RECORDS = 4096;
    localparam MAX_BYTES   = 131072;
    localparam TIME_LIMIT  = 3000000;

    localparam KIND_DATA  = 2'd0;
    localparam KIND_EPOCH = 2'd1;
    localparam KIND_ABORT = 2'd2;

    reg clk = 1'b0;
    reg rst = 1'b0;

    // The reset is raised after time zero so that it is an edge.
    initial #1 rst = 1'b1;

    always #5 clk = ~clk;

    // Ports
    reg         wr_valid = 1'b0;
    wire        wr_ready;
    reg  [1:0]  wr_kind  = 2'd0;
    reg  [31:0] wr_data  = 32'd0;
    reg  [2:0]  wr_count = 3'd0;
    reg         wr_last  = 1'b0;
    reg  [31:0] wr_seq   = 32'd0;

    wire        vd_valid;
    reg         vd_ready = 1'b0;
    wire [2:0]  vd_kind;
    wire        vd_malformed;
    wire [31:0] vd_seq;
    wire [13:0] vd_length;
    wire [3:0]  vd_query_id;

    wire        co_avail;
    wire [13:0] co_length;
    wire        co_final;
    reg         co_start = 1'b0;
    wire        co_valid;
    reg         co_ready = 1'b0;
    wire [63:0] co_data;
    wire [3:0]  co_count;
    wire        co_last;

    reg         commit_bank     = 1'b1;
    reg  [3:0]  commit_query_id = 4'd5;
    wire        engine_bank;

    wire        rec_valid;
    reg         rec_ready = 1'b0;
    wire [13:0] rec_addr;
    wire [13:0] rec_length;
    wire        rec_bank;
    reg         rd_en   = 1'b0;
    reg  [10:0] rd_addr = 11'd0;
    wire [63:0] rd_data;
    reg         sum_en   = 1'b0;
    reg  [9:0]  sum_addr = 10'd0;
    wire [13:0] sum_data;

    wire        vu_valid;
    wire        vu_ready;
    wire [1:0]  vu_verdict;
    wire        vu_malformed;

    ring_store dut (
        .clk (clk), .rst (rst),
        .wr_valid (wr_valid), .wr_ready (wr_ready), .wr_kind (wr_kind), .wr_data (wr_data),
        .wr_count (wr_count), .wr_last (wr_last), .wr_seq (wr_seq),
        .vd_valid (vd_valid), .vd_ready (vd_ready), .vd_kind (vd_kind),
        .vd_malformed (vd_malformed), .vd_seq (vd_seq), .vd_length (vd_length),
        .vd_query_id (vd_query_id),
        .co_avail (co_avail), .co_length (co_length), .co_final (co_final),
        .co_start (co_start), .co_valid (co_valid), .co_ready (co_ready),
        .co_data (co_data), .co_count (co_count), .co_last (co_last),
        .commit_bank (commit_bank), .commit_query_id (commit_query_id),
        .engine_bank (engine_bank),
        .rec_valid (rec_valid), .rec_ready (rec_ready), .rec_addr (rec_addr),
        .rec_length (rec_length), .rec_bank (rec_bank),
        .rd_en (rd_en), .rd_addr (rd_addr), .rd_data (rd_data),
        .sum_en (sum_en), .sum_addr (sum_addr), .sum_data (sum_data),
        .vu_valid (vu_valid), .vu_ready (vu_ready), .vu_verdict (vu_verdict),
        .vu_malformed (vu_malformed)
    );

    // Nothing may be taken or offered while the ring is in reset.
    reg paused = 1'b0;

    always @(posedge clk)
        if ($isunknown({wr_ready, vd_valid, rec_valid, co_avail, co_valid, vu_ready, engine_bank,
                        co_start ? {co_length, co_final} : 15'd0,
                        vd_valid ? {vd_kind, vd_malformed, vd_seq, vd_length, vd_query_id} : 54'd0,
                        rec_valid ? {rec_addr, rec_length, rec_bank} : 29'd0,
                        co_valid ? {co_count, co_last} : 5'd0}))
            fail("unknown control output", 0);

    always @(posedge clk)
        if (dut.data_beat && dut.control.ring_used + 4 > 16384)
            fail("beat written over unfreed bytes", dut.control.ring_used);

    always @(posedge clk)
        if (rst && (wr_valid && wr_ready || vd_valid || rec_valid || co_avail || co_valid || vu_ready))
            fail("port active in reset", 0);

    // Script
    // Each record has its bytes in content[], the bytes written before an
    // abort (or -1), and whether an epoch mark goes ahead of it.
    reg [7:0]   content [0:MAX_BYTES-1];
    integer     record_offset [0:MAX_RECORDS-1];
    integer     record_length [0:MAX_RECORDS-1];
    integer     record_abort  [0:MAX_RECORDS-1];
    reg [31:0]  record_seq    [0:MAX_RECORDS-1];
    reg         record_mark   [0:MAX_RECORDS-1];
    reg [3:0]   record_query  [0:MAX_RECORDS-1];
    reg         record_bank   [0:MAX_RECORDS-1];
    integer     record_count;
    integer     content_used;
    integer     seed;
    integer     errors;
    integer     corrupt;

    task fail;
        input [8*64-1:0] what;
        input integer    detail;
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("FAIL %0s (%0d) at %0t", what, detail, $time);
        end
    endtask

    task add_record;
        input integer length;
        input integer abort_at;
        input         mark;
        integer       i;
        begin
            record_offset[record_count] = content_used;
            record_length[record_count] = length;
            record_abort[record_count]  = abort_at;
            record_mark[record_count]   = mark;
            record_seq[record_count]    = record_count == 0 ? 32'd1000 :
                                          record_seq[record_count-1] + 1 + ($random(seed) & 1);
            for (i = 0; i < length; i = i + 1)
                content[content_used + i] = noise($random(seed));
            content_used = content_used + length;
            record_count = record_count + 1;
        end
    endtask

    task add_text;
        input [8*96-1:0] text;
        integer          length;
        integer          i;
        begin
            length = 96;
            while (length > 0 && text[8*length-1 -: 8] == 8'd0)
                length = length - 1;
            add_record(length, -1, 1'b0);
            for (i = 0; i < length; i = i + 1)
                content[record_offset[record_count-1] + i] = text[8*(length-1-i) +: 8];
        end
    endtask

    function [7:0] noise;
        input integer value;
        reg [3:0] pick;
        begin
            pick = value[3:0];
            case (pick)
                4'd0:    noise = "{";
                4'd1:    noise = "}";
                4'd2:    noise = "[";
                4'd3:    noise = "]";
                4'd4:    noise = 8'h22;
                4'd5:    noise = 8'h5c;
                4'd6:    noise = ":";
                4'd7:    noise = ",";
                default: noise = "a" + {4'd0, value[7:4]};
            endcase
        end
    endfunction

    // Expected results
    function [2:0] expected_kind;
        input integer r;
        begin
            if (record_abort[r] >= 0)
                expected_kind = record_abort[r] > 8192 ? 3'd3 : 3'd4;
            else if (record_length[r] > 8192)
                expected_kind = 3'd3;
            else
                expected_kind = record_seq[r] % 3 == 0 ? 3'd0 :
                                record_seq[r] % 3 == 1 ? 3'd1 : 3'd2;
        end
    endfunction

    function expected_malformed;
        input integer r;
        expected_malformed = expected_kind(r) == 3'd2 && record_seq[r][0];
    endfunction

    function is_offered;
        input integer r;
        is_offered = record_abort[r] < 0 && record_length[r] <= 8192;
    endfunction

    function is_kept;
        input integer r;
        is_kept = expected_kind(r) >= 3'd1 && expected_kind(r) <= 3'd3;
    endfunction

    // Block summary of record r, block b, worked byte by byte
    function [13:0] expected_summary;
        input integer r;
        input integer b;
        integer i;
        integer count;
        integer low;
        reg     in_string;
        reg     escaped;
        reg     start_in_string;
        reg     start_escaped;
        reg [7:0] c;
        begin
            in_string = 1'b0;
            escaped   = 1'b0;
            count     = 0;
            low       = 0;
            start_in_string = 1'b0;
            start_escaped   = 1'b0;
            for (i = 0; i < record_length[r] && i < 16 * b + 16; i = i + 1) begin
                if (i == 16 * b) begin
                    start_in_string = in_string;
                    start_escaped   = escaped;
                    count = 0;
                    low   = 0;
                end
                c = content[record_offset[r] + i];
                if (escaped)
                    escaped = 1'b0;
                else if (in_string && c == 8'h22)
                    in_string = 1'b0;
                else if (in_string && c == 8'h5c)
                    escaped = 1'b1;
                else if (!in_string && c == 8'h22)
                    in_string = 1'b1;
                else if (!in_string && (c == "{" || c == "["))
                    count = count + 1;
                else if (!in_string && (c == "}" || c == "]"))
                    count = count - 1;
                if (count < low)
                    low = count;
            end
            expected_summary = {start_escaped, start_in_string, low[5:0], count[5:0]};
        end
    endfunction

    // Dispatcher
    integer write_record;
    integer write_beats;

    task send_beat;
        input [1:0]  kind;
        input [31:0] data;
        input [2:0]  count;
        input        last;
        input [31:0] seq;
        begin
            wr_valid <= 1'b1;
            wr_kind  <= kind;
            wr_data  <= data;
            wr_count <= count;
            wr_last  <= last;
            wr_seq   <= seq;
            @(posedge clk);
            while (!wr_ready)
                @(posedge clk);
            wr_valid <= 1'b0;
            write_beats = write_beats + 1;
            if (($random(seed) & 7) == 0)
                repeat ($random(seed) & 3)
                    @(posedge clk);
        end
    endtask

    task send_mark;
        input       bank;
        input [3:0] query;
        begin
            while (engine_bank != commit_bank)
                @(posedge clk);
            commit_bank     <= bank;
            commit_query_id <= query;
            @(posedge clk);
            send_beat(KIND_EPOCH, 32'd0, 3'd0, 1'b1, 32'd0);
        end
    endtask

    task send_record;
        input integer r;
        integer       stop;
        integer       beats;
        integer       beat;
        integer       count;
        reg [31:0]    data;
        integer       k;
        begin
            if (record_mark[r])
                send_mark(record_bank[r], record_query[r]);
            stop  = record_abort[r] >= 0 ? record_abort[r] : record_length[r];
            beats = stop == 0 ? 1 : (stop + 3) / 4;
            for (beat = 0; beat < beats; beat = beat + 1) begin
                count = stop - 4 * beat > 4 ? 4 : stop - 4 * beat;
                data  = 32'd0;
                for (k = 0; k < count; k = k + 1)
                    data[8*k +: 8] = content[record_offset[r] + 4 * beat + k];
                if (count > 0 || record_abort[r] < 0)
                    send_beat(KIND_DATA, data, count[2:0],
                              record_abort[r] < 0 && beat == beats - 1, record_seq[r]);
            end
            if (record_abort[r] >= 0)
                send_beat(KIND_ABORT, 32'd0, 3'd0, 1'b1, record_seq[r]);
        end
    endtask

    // Parser
    // Reads are checked two cycles after the request, as the ring promises.
    integer    parse_index;
    integer    parse_record;
    reg        read_check      [0:1];
    reg [63:0] read_expect     [0:1];
    reg [63:0] read_mask       [0:1];
    reg        summary_check   [0:1];
    reg [13:0] summary_expect  [0:1];
    reg [63:0] next_expect;
    reg [63:0] next_mask;
    reg [13:0] next_summary;

    integer words_checked     = 0;
    integer summaries_checked = 0;
    integer most_descriptors  = 0;
    integer most_ring_bytes   = 0;

    always @(posedge clk) begin
        words_checked     <= words_checked + read_check[1];
        summaries_checked <= summaries_checked + summary_check[1];
        if (dut.control.table_used > most_descriptors)
            most_descriptors <= dut.control.table_used;
        if (dut.control.ring_used > most_ring_bytes)
            most_ring_bytes <= dut.control.ring_used;
        if (read_check[1] && (rd_data & read_mask[1]) != (read_expect[1] & read_mask[1])) begin
            fail("ring word", parse_record);
            $display("  read %h, expected %h under mask %h", rd_data, read_expect[1], read_mask[1]);
        end
        if (summary_check[1] && sum_data != summary_expect[1])
            fail("block summary", parse_record);
        read_check[1]     <= read_check[0];
        read_expect[1]    <= read_expect[0];
        read_mask[1]      <= read_mask[0];
        read_check[0]     <= rd_en;
        read_expect[0]    <= next_expect;
        read_mask[0]      <= next_mask;
        summary_check[1]  <= summary_check[0];
        summary_expect[1] <= summary_expect[0];
        summary_check[0]  <= sum_en;
        summary_expect[0] <= next_summary;
    end

    // Value unit queue
    reg [1:0] value_verdict [0:MAX_RECORDS-1];
    reg       value_bad     [0:MAX_RECORDS-1];
    integer   value_head;
    integer   value_tail;
    reg       value_go = 1'b0;

    assign vu_valid     = value_head != value_tail && value_go;
    assign vu_verdict   = value_verdict[value_head % MAX_RECORDS];
    assign vu_malformed = value_bad[value_head % MAX_RECORDS];

    always @(posedge clk) begin
        if (vu_valid && vu_ready)
            value_head <= value_head + 1;
        value_go <= ($random(seed) & 3) != 0;
    end

    task parse_one;
        integer r;
        integer address;
        integer length;
        integer words;
        integer w;
        integer k;
        integer byte_index;
        reg [63:0] word_expect;
        reg [63:0] word_mask;
        begin
            while (parse_record < record_count && !is_offered(parse_record))
                parse_record = parse_record + 1;
            r       = parse_record;
            address = rec_addr;
            length  = rec_length;
            if (r >= record_count)
                fail("offer beyond the script", rec_length);
            if (length != record_length[r])
                fail("offered length", r);
            if (address % 16 != 0)
                fail("offered address", address);
            if (rec_bank !== record_bank[r])
                fail("offered bank", r);
            repeat ($random(seed) & 3)
                @(posedge clk);
            rec_ready <= 1'b1;
            @(posedge clk);
            rec_ready <= 1'b0;

            // Record words
            words = (length + 7) / 8;
            for (w = 0; w < words; w = w + 1) begin
                word_mask   = 64'd0;
                word_expect = 64'd0;
                for (k = 0; k < 8; k = k + 1) begin
                    byte_index = 8 * w + k;
                    if (byte_index < length) begin
                        word_mask[8*k +: 8]   = 8'hff;
                        word_expect[8*k +: 8] = content[record_offset[r] + byte_index];
                    end
                end
                if (corrupt && r == 7 && w == 1)
                    word_expect[7:0] = word_expect[7:0] ^ 8'h01;
                next_expect <= word_expect;
                next_mask   <= word_mask;
                rd_en   <= 1'b1;
                rd_addr <= (address / 8 + w) % 2048;
                @(posedge clk);
                rd_en <= 1'b0;
                if ($random(seed) & 1)
                    @(posedge clk);
            end

            // Block summaries
            for (w = 0; w < (length + 15) / 16; w = w + 1) begin
                next_summary <= expected_summary(r, w);
                sum_en   <= 1'b1;
                sum_addr <= (address / 16 + w) % 1024;
                @(posedge clk);
                sum_en <= 1'b0;
            end
            @(posedge clk);
            @(posedge clk);

            value_verdict[value_tail % MAX_RECORDS] = expected_kind(r) == 3'd0 ? 2'd0 :
                                                      expected_kind(r) == 3'd1 ? 2'd1 : 2'd2;
            value_bad[value_tail % MAX_RECORDS]     = expected_malformed(r);
            value_tail  = value_tail + 1;
            parse_index = parse_index + 1;
            parse_record = parse_record + 1;
        end
    endtask

    initial begin
        parse_index  = 0;
        parse_record = 0;
        value_head   = 0;
        value_tail   = 0;
        read_check[0] = 1'b0;
        read_check[1] = 1'b0;
        summary_check[0] = 1'b0;
        summary_check[1] = 1'b0;
        next_expect  = 64'd0;
        next_mask    = 64'd0;
        next_summary = 14'd0;
        @(negedge rst);
        forever begin
            @(posedge clk);
            if (rec_valid && !paused)
                parse_one;
        end
    end

    // Verdict collector
    integer verdict_record;
    integer stall_until;
    integer merge_stall_until;

    always @(posedge clk)
        if (!rst) begin
            if (vd_valid && vd_ready) begin
                if (verdict_record >= record_count) begin
                    fail("verdict beyond the script", vd_seq);
                end else begin
                    if (vd_seq !== record_seq[verdict_record])
                        fail("verdict sequence", verdict_record);
                    if (vd_kind !== expected_kind(verdict_record))
                        fail("verdict kind", verdict_record);
                    if (vd_malformed !== expected_malformed(verdict_record))
                        fail("verdict malformed flag", verdict_record);
                    if (vd_query_id !== record_query[verdict_record])
                        fail("verdict query ID", verdict_record);
                    if (vd_kind == 3'd4 && vd_length != record_abort[verdict_record])
                        fail("aborted length", verdict_record);
                    if (vd_kind <= 3'd2 && vd_length != record_length[verdict_record])
                        fail("verdict length", verdict_record);
                end
                verdict_record = verdict_record + 1;
            end
            vd_ready <= $time < stall_until || paused ? 1'b0 : ($random(seed) & 3) != 0;
        end

    // Merger
    integer copy_record;
    integer copy_position;
    integer copy_beat;
    integer chunk_bytes;
    integer chunks_seen;
    integer records_copied;

    task copy_chunk;
        integer r;
        integer written;
        integer k;
        integer beats;
        begin
            while (copy_record < record_count && !is_kept(copy_record))
                copy_record = copy_record + 1;
            r = copy_record;
            written = record_abort[r] >= 0 ? record_abort[r] : record_length[r];
            chunk_bytes = co_length;
            if (r >= record_count)
                fail("chunk beyond the script", chunk_bytes);
            else if (expected_kind(r) != 3'd3) begin
                if (!co_final || chunk_bytes != record_length[r])
                    fail("record chunk", r);
            end else if (!co_final) begin
                if (chunk_bytes != 4096)
                    fail("oversize chunk length", r);
            end else if (written - copy_position >= 4096) begin
                fail("oversize final chunk with a whole chunk left", r);
            end else if (record_abort[r] >= 0) begin
                if (chunk_bytes != 0)
                    fail("aborted oversize final chunk", r);
            end else if (chunk_bytes != written - copy_position) begin
                fail("oversize final chunk", r);
            end
            repeat ($random(seed) & 7)
                @(posedge clk);
            while ($time < merge_stall_until)
                @(posedge clk);
            if (co_length != chunk_bytes)
                fail("chunk length changed while offered", r);
            co_start <= 1'b1;
            @(posedge clk);
            co_start <= 1'b0;
            chunks_seen = chunks_seen + 1;

            beats = (chunk_bytes + 7) / 8;
            copy_beat = 0;
            while (copy_beat < beats) begin
                co_ready <= ($random(seed) & 3) != 0;
                @(posedge clk);
                if (co_valid && co_ready) begin
                    for (k = 0; k < co_count; k = k + 1)
                        if (co_data[8*k +: 8] !== content[record_offset[r] + copy_position + k])
                            fail("copy-out byte", r);
                    if (co_last != (copy_beat == beats - 1))
                        fail("copy-out last flag", r);
                    if (co_count != (copy_beat == beats - 1 && chunk_bytes % 8 != 0 ?
                                     chunk_bytes % 8 : 8))
                        fail("copy-out count", r);
                    copy_position = copy_position + co_count;
                    copy_beat = copy_beat + 1;
                end
            end
            co_ready <= 1'b0;
            if (co_final) begin
                records_copied = records_copied + 1;
                copy_record   = copy_record + 1;
                copy_position = 0;
            end
        end
    endtask

    initial begin
        copy_record   = 0;
        copy_position = 0;
        chunks_seen   = 0;
        records_copied = 0;
        @(negedge rst);
        forever begin
            @(posedge clk);
            if (co_valid)
                fail("copy-out beat outside a chunk", copy_record);
            if (co_avail && !paused)
                copy_chunk;
        end
    end

    // Records and run
    integer r;
    integer phase_start;
    integer kept;
    integer offered;
    integer cycles;

    initial begin
        errors         = 0;
        record_count   = 0;
        content_used   = 0;
        verdict_record = 0;
        stall_until    = 0;
        merge_stall_until = 0;
        write_beats    = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        corrupt = $test$plusargs("corrupt");

        // Short and aligned lengths, escapes across beats and blocks
        add_record(0, -1, 1'b0);
        add_record(1, -1, 1'b0);
        add_text("{\"user\":{\"name\":\"Alexandra Smith\",\"city\":\"Berlin\"},\"status\":\"pending\"}");
        add_text("{\"a\":\"q\\\"}{[\\\\\",\"b\":[1,{\"c\":\"\\\\\\\"\"}],\"d\":\"]]]\"}");
        add_text("{\"k\":\"abcdefghijklm\\\\\",\"x\":[[[[[[[[[[[[[[[[[[]]]]]]]]]]]]]]]]]]}");
        add_record(15, -1, 1'b0);
        add_record(16, -1, 1'b0);
        add_record(17, -1, 1'b0);
        add_record(31, -1, 1'b0);
        add_record(100, -1, 1'b1);
        add_record(1000, -1, 1'b0);
        add_record(8192, -1, 1'b0);
        add_record(50, -1, 1'b0);
        add_record(64, 48, 1'b0);
        add_record(9000, -1, 1'b0);
        add_record(40, -1, 1'b1);
        add_record(20000, -1, 1'b0);
        add_record(12000, 10000, 1'b0);
        add_record(12288, -1, 1'b0);
        add_record(8193, -1, 1'b0);
        add_record(16000, 12288, 1'b0);
        add_record(12288, -1, 1'b0);
        for (r = 0; r < 300; r = r + 1)
            add_record($random(seed) & 63, -1, r == 150);
        for (r = 0; r < 1200; r = r + 1)
            add_record(1, -1, 1'b0);
        for (r = 0; r < 1100; r = r + 1)
            add_record(0, -1, 1'b0);
        add_record(3, -1, 1'b0);

        // Banks and query IDs in force
        for (r = 0; r < record_count; r = r + 1) begin
            if (r == 0) begin
                record_bank[r]  = 1'b1;
                record_query[r] = 4'd5;
            end else if (record_mark[r]) begin
                record_bank[r]  = !record_bank[r-1];
                record_query[r] = record_query[r-1] + 4'd3;
            end else begin
                record_bank[r]  = record_bank[r-1];
                record_query[r] = record_query[r-1];
            end
        end

        kept    = 0;
        offered = 0;
        for (r = 0; r < record_count; r = r + 1) begin
            kept    = kept + is_kept(r);
            offered = offered + is_offered(r);
        end

        repeat (5)
            @(posedge clk);
        rst <= 1'b0;

        // The merger stalls while the longest record and the one-byte records
        // arrive, and the collector while the empty records arrive, so the ring
        // and the table both fill. It also stalls while the records of 12288
        // bytes and the one cut at 12288 arrive, so that they close before
        // their copy-out reaches the last whole chunk.
        for (write_record = 0; write_record < record_count; write_record = write_record + 1) begin
            if (record_length[write_record] == 20000 || record_length[write_record] == 12288 ||
                record_abort[write_record] == 12288 || write_record == record_count - 2301)
                merge_stall_until = $time + 100000;
            if (write_record == record_count - 1101)
                stall_until = $time + 40000;
            send_record(write_record);
        end
        send_mark(1'b0, 4'd9);

        cycles = 0;
        while ((verdict_record < record_count || records_copied < kept || engine_bank != 1'b0) &&
               cycles < TIME_LIMIT) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        repeat (200)
            @(posedge clk);

        if (cycles >= TIME_LIMIT)
            fail("time-out", verdict_record);
        if (verdict_record != record_count)
            fail("verdicts seen", verdict_record);
        if (parse_index != offered)
            fail("records parsed", parse_index);
        if (records_copied != kept)
            fail("records copied out", records_copied);
        if (words_checked == 0 || summaries_checked == 0)
            fail("no ring reads checked", words_checked);
        if (most_descriptors < 1000 || most_ring_bytes < 16340)
            fail("ring never filled", most_ring_bytes);
        if (engine_bank !== 1'b0 || dut.control.query_id !== 4'd9)
            fail("final epoch mark", engine_bank);
        if (dut.control.write_pointer != dut.control.free_pointer)
            fail("ring not empty at the end", dut.control.write_pointer - dut.control.free_pointer);
        // Reset in mid-record with records waiting and an epoch mark offered,
        // then a beat offered in the first cycle after the reset ends
        paused = 1'b1;
        repeat (20)
            @(posedge clk);
        for (r = 0; r < 3; r = r + 1) begin
            send_beat(KIND_DATA, 32'h2c7b7b22, 3'd4, 1'b0, 32'd7);
            send_beat(KIND_DATA, 32'h5d5d, 3'd2, 1'b1, 32'd7);
        end
        send_beat(KIND_DATA, 32'h61616161, 3'd4, 1'b0, 32'd8);
        repeat (30)
            @(posedge clk);
        if (!rec_valid)
            fail("no offer before the reset", 0);
        phase_start = record_count;
        add_record(10, -1, 1'b0);
        add_record(0, -1, 1'b0);
        add_record(33, -1, 1'b0);
        add_record(9000, -1, 1'b0);
        add_record(200, -1, 1'b0);
        for (r = phase_start; r < record_count; r = r + 1) begin
            record_bank[r]  = 1'b0;
            record_query[r] = 4'd12;
            kept    = kept + is_kept(r);
            offered = offered + is_offered(r);
        end
        wr_valid <= 1'b1;
        wr_kind  <= KIND_EPOCH;
        wr_data  <= 32'd0;
        wr_count <= 3'd0;
        wr_last  <= 1'b1;
        rst      <= 1'b1;
        repeat (3)
            @(posedge clk);
        commit_bank     <= 1'b0;
        commit_query_id <= 4'd12;
        wr_valid        <= 1'b0;
        parse_record    = phase_start;
        verdict_record  = phase_start;
        copy_record     = phase_start;
        copy_position   = 0;
        value_head      = value_tail;
        @(posedge clk);
        rst <= 1'b0;
        paused = 1'b0;
        write_record = phase_start;
        send_record(write_record);
        for (write_record = phase_start + 1; write_record < record_count;
             write_record = write_record + 1)
            send_record(write_record);

        cycles = 0;
        while ((verdict_record < record_count || records_copied < kept) && cycles < TIME_LIMIT) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        repeat (200)
            @(posedge clk);
        if (cycles >= TIME_LIMIT)
            fail("time-out after the reset", verdict_record);
        if (parse_index != offered)
            fail("records parsed after the reset", parse_index);
        if (records_copied != kept)
            fail("records copied out after the reset", records_copied);
        if (dut.control.write_pointer != dut.control.free_pointer)
            fail("ring not empty after the reset run", dut.control.write_pointer);

        $display("engine_smoke: %0d records, %0d parsed, %0d kept, %0d chunks, %0d beats written",
                 record_count, parse_index, kept, chunks_seen, write_beats);
        $display("engine_smoke: %0d words and %0d summaries checked, at most %0d descriptors and %0d ring bytes in use",
                 words_checked, summaries_checked, most_descriptors, most_ring_bytes);
        if (errors == 0)
            $display("PASS engine_smoke");
        else
            $display("FAIL engine_smoke: %0d errors", errors);
        $finish;
    end

    initial begin
        #(10 * (TIME_LIMIT + 400000));
        $display("FAIL engine_smoke: simulation time limit");
        $finish;
    end

endmodule
