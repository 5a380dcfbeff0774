// Self-checking testbench of the engine pair, driven by the case files of tools/engine_case.py
`timescale 1ns / 1ps

module engine_tb;

    localparam MAX_STEPS    = 8192;
    localparam MAX_WORDS    = 1 << 19;
    localparam MAX_TABLE    = 1 << 15;
    localparam MAX_QUERIES  = 16;
    localparam QUEUE        = 4096;
    localparam CHUNK        = 4096;

    localparam STEP_LOAD   = 0;
    localparam STEP_COMMIT = 1;
    localparam STEP_RESET  = 2;
    localparam STEP_RECORD = 3;

    localparam KIND_DATA  = 2'd0;
    localparam KIND_EPOCH = 2'd1;
    localparam KIND_ABORT = 2'd2;

    localparam VERDICT_OVERSIZE = 3'd3;
    localparam VERDICT_ABORTED  = 3'd4;

    reg clk;

    // The monitors sample the reset on the clock while the design takes it asynchronously
    /* verilator lint_off SYNCASYNCNET */
    reg rst = 1'b0;
    /* verilator lint_on SYNCASYNCNET */

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // Engine pair
    reg  [1:0]   wr_valid = 2'b00;
    wire [1:0]   wr_ready;
    reg  [3:0]   wr_kind  = 4'd0;
    reg  [63:0]  wr_data  = 64'd0;
    reg  [5:0]   wr_count = 6'd0;
    reg  [1:0]   wr_last  = 2'b00;
    reg  [63:0]  wr_seq   = 64'd0;

    wire [1:0]   vd_valid;
    wire [1:0]   vd_ready;
    wire [5:0]   vd_kind;
    wire [1:0]   vd_malformed;
    wire [63:0]  vd_seq;
    wire [27:0]  vd_length;
    wire [7:0]   vd_query_id;

    wire [1:0]   co_avail;
    wire [27:0]  co_length;
    wire [1:0]   co_final;
    wire [1:0]   co_start;
    wire [1:0]   co_valid;
    wire [1:0]   co_ready;
    wire [127:0] co_data;
    wire [7:0]   co_count;
    wire [1:0]   co_last;

    reg          tbl_we          = 1'b0;
    reg  [15:0]  tbl_addr        = 16'd0;
    reg  [31:0]  tbl_wdata       = 32'd0;
    reg          commit_bank     = 1'b0;
    reg  [3:0]   commit_query_id = 4'd0;
    wire [1:0]   engine_bank;

    engine_pair dut (
        .clk             (clk),
        .rst             (rst),
        .wr_valid        (wr_valid),
        .wr_ready        (wr_ready),
        .wr_kind         (wr_kind),
        .wr_data         (wr_data),
        .wr_count        (wr_count),
        .wr_last         (wr_last),
        .wr_seq          (wr_seq),
        .vd_valid        (vd_valid),
        .vd_ready        (vd_ready),
        .vd_kind         (vd_kind),
        .vd_malformed    (vd_malformed),
        .vd_seq          (vd_seq),
        .vd_length       (vd_length),
        .vd_query_id     (vd_query_id),
        .co_avail        (co_avail),
        .co_length       (co_length),
        .co_final        (co_final),
        .co_start        (co_start),
        .co_valid        (co_valid),
        .co_ready        (co_ready),
        .co_data         (co_data),
        .co_count        (co_count),
        .co_last         (co_last),
        .tbl_we          (tbl_we),
        .tbl_addr        (tbl_addr),
        .tbl_wdata       (tbl_wdata),
        .commit_bank     (commit_bank),
        .commit_query_id (commit_query_id),
        .engine_bank     (engine_bank)
    );

    // Settings
    string  case_dir;
    integer stall_percent;
    integer seed;
    integer timeout_cycles;
    integer rate_from;
    integer table_gap;
    integer max_steps;
    reg     in_order = 1'b0;

    // Case contents
    integer query_count;
    integer query_first [0:MAX_QUERIES-1];
    integer query_words [0:MAX_QUERIES-1];
    reg [15:0] table_addr [0:MAX_TABLE-1];
    reg [31:0] table_data [0:MAX_TABLE-1];

    integer step_count;
    integer step_type      [0:MAX_STEPS-1];
    integer step_engine    [0:MAX_STEPS-1];
    integer step_seq       [0:MAX_STEPS-1];
    integer step_length    [0:MAX_STEPS-1];
    reg        step_aborted   [0:MAX_STEPS-1];
    reg [2:0]  step_kind      [0:MAX_STEPS-1];
    reg        step_malformed [0:MAX_STEPS-1];
    reg [3:0]  step_query     [0:MAX_STEPS-1];
    integer    step_offset    [0:MAX_STEPS-1];
    integer    step_value     [0:MAX_STEPS-1];
    reg [2:0]  step_copy      [0:MAX_STEPS-1];
    reg [31:0] record_words [0:MAX_WORDS-1];

    // Results
    integer passed = 0;
    integer failed;
    integer flushed = 0;
    integer cycle;
    integer last_progress = 0;
    integer reset_count = 0;
    reg     started = 1'b0;
    reg     released = 1'b0;
    reg     writer_done = 1'b0;

    // Expected verdicts and copy-outs, one queue per engine, holding step indices
    integer verdict_queue [0:2*QUEUE-1];
    integer verdict_head  [0:1];
    integer verdict_tail  [0:1];
    integer copy_queue    [0:2*QUEUE-1];
    integer copy_head     [0:1];
    integer copy_tail     [0:1];

    function [31:0] next_random(input [31:0] state);
        reg [31:0] x;
        begin
            x = state ^ (state << 13);
            x = x ^ (x >> 17);
            next_random = x ^ (x << 5);
        end
    endfunction

    // Step and engine numbers are passed as integers, and only their low bits index
    /* verilator lint_off UNUSEDSIGNAL */
    function [7:0] record_byte(input integer step, input integer index);
    /* verilator lint_on UNUSEDSIGNAL */
        reg [31:0] word;
        begin
            word = record_words[step_offset[step] + index / 4];
            record_byte = word[8 * (index % 4) +: 8];
        end
    endfunction

    task fail_line(input string text);
        begin
            $display("MISMATCH %s", text);
            failed = failed + 1;
        end
    endtask

    task finish_run;
        begin
            $display("engine_tb: %s, %0d records flushed by resets", case_dir, flushed);
            $display("%0d passed, %0d failed", passed, failed);
            $finish;

            // The calling process runs on after $finish in Verilator, so we park it.
            forever @(negedge clk);
        end
    endtask

    // Case files
    task read_tables;
        integer fd, n, q, count, i, address, data;
        string token;
        begin
            fd = $fopen({case_dir, "/tables.txt"}, "r");
            if (fd == 0) begin
                fail_line({"cannot open ", case_dir, "/tables.txt"});
                finish_run;
            end
            n = $fgets(token, fd);
            query_count = 0;
            i = 0;
            forever begin
                n = $fscanf(fd, "%s", token);
                if (n != 1) begin
                    fail_line("tables.txt ends without its end token");
                    finish_run;
                end
                if (token == "end")
                    break;
                if (token != "query" || query_count == MAX_QUERIES) begin
                    fail_line({"tables.txt: unexpected ", token});
                    finish_run;
                end
                n = $fscanf(fd, "%d %d", q, count);
                if (n != 2 || q < 0 || q > 15 || count < 0 || i + count > MAX_TABLE) begin
                    fail_line("tables.txt: bad query line");
                    finish_run;
                end
                query_first[query_count] = i;
                query_words[query_count] = count;
                repeat (count) begin
                    n = $fscanf(fd, "%h %h", address, data);
                    if (n != 2 || address < 32'h1000 || address > 32'h2fff) begin
                        fail_line("tables.txt: bad table word");
                        finish_run;
                    end
                    table_addr[i] = address[15:0];
                    table_data[i] = data;
                    i = i + 1;
                end
                query_count = query_count + 1;
            end
            $fclose(fd);
        end
    endtask

    task read_records;
        integer fd, n, s, words, w, a, b, c, d, e, f, g;
        string token;
        begin
            fd = $fopen({case_dir, "/records.txt"}, "r");
            if (fd == 0) begin
                fail_line({"cannot open ", case_dir, "/records.txt"});
                finish_run;
            end
            n = $fgets(token, fd);
            s = 0;
            words = 0;
            forever begin
                n = $fscanf(fd, "%s", token);
                if (n != 1) begin
                    fail_line("records.txt ends without its end token");
                    finish_run;
                end
                if (token == "end")
                    break;
                if (token == "in_order") begin
                    if (s != 0) begin
                        fail_line("records.txt: in_order after the first step");
                        finish_run;
                    end
                    in_order = 1'b1;
                    continue;
                end
                if (s == MAX_STEPS) begin
                    fail_line("records.txt: too many steps");
                    finish_run;
                end
                step_offset[s] = words;
                if (token == "load") begin
                    n = $fscanf(fd, "%d", a);
                    step_type[s] = STEP_LOAD;
                    step_value[s] = a;
                    if (n != 1 || a >= query_count) begin
                        fail_line("records.txt: bad load step");
                        finish_run;
                    end
                end else if (token == "commit") begin
                    n = $fscanf(fd, "%d", a);
                    step_type[s] = STEP_COMMIT;
                    step_value[s] = a;
                    if (n != 1) begin
                        fail_line("records.txt: bad commit step");
                        finish_run;
                    end
                end else if (token == "reset") begin
                    n = $fscanf(fd, "%d %d", a, b);
                    step_type[s] = STEP_RESET;
                    step_length[s] = a;
                    step_value[s] = b;
                    if (n != 2) begin
                        fail_line("records.txt: bad reset step");
                        finish_run;
                    end
                end else if (token == "record") begin
                    n = $fscanf(fd, "%d %d %d %d %d %d %d", a, b, c, d, e, f, g);
                    if (n != 7 || a < 0 || a > 1 || c < 0 || d < 0 || d > 1 || e < 0 || e > 4 ||
                        f < 0 || f > 1 || g < 0 || g > 15 || words + (c + 3) / 4 > MAX_WORDS) begin
                        fail_line("records.txt: bad record step");
                        finish_run;
                    end
                    step_type[s] = STEP_RECORD;
                    step_engine[s] = a;
                    step_seq[s] = b;
                    step_length[s] = c;
                    step_aborted[s] = d != 0;
                    step_kind[s] = e[2:0];
                    step_malformed[s] = f != 0;
                    step_query[s] = g[3:0];
                    for (w = 0; w < (c + 3) / 4; w = w + 1) begin
                        n = $fscanf(fd, "%h", record_words[words]);
                        if (n != 1) begin
                            fail_line("records.txt: bad record word");
                            finish_run;
                        end
                        words = words + 1;
                    end
                end else begin
                    fail_line({"records.txt: unexpected ", token});
                    finish_run;
                end
                s = s + 1;
            end
            step_count = s;
            $fclose(fd);
        end
    endtask

    // Cycle count and watchdog
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (started && cycle - last_progress > timeout_cycles) begin
            fail_line($sformatf("no transfer for %0d cycles (verdicts waiting %0d and %0d, copies %0d and %0d)",
                                timeout_cycles, verdict_tail[0] - verdict_head[0], verdict_tail[1] - verdict_head[1],
                                copy_tail[0] - copy_head[0], copy_tail[1] - copy_head[1]));
            finish_run;
        end
    end

    // Nothing is accepted in reset
    always @(posedge clk)
        if (rst && (wr_valid & wr_ready) != 2'b00)
            fail_line($sformatf("write accepted in reset at cycle %0d", cycle));

    // No unknown control output after the first reset
    reg [15:0] unknown_seen = 16'd0;

    task check_known(input [3:0] index, input string name, input value_is_unknown);
        if (value_is_unknown && !unknown_seen[index]) begin
            unknown_seen[index] = 1'b1;
            fail_line($sformatf("%s unknown at cycle %0d", name, cycle));
        end
    endtask

    always @(posedge clk) begin
        if (released) begin
            check_known(0, "wr_ready", ^wr_ready === 1'bx);
            check_known(1, "vd_valid", ^vd_valid === 1'bx);
            check_known(2, "co_avail", ^co_avail === 1'bx);
            check_known(3, "co_valid", ^co_valid === 1'bx);
            check_known(4, "engine_bank", ^engine_bank === 1'bx);
            check_known(5, "vd_kind", ^(vd_kind & {{3{vd_valid[1]}}, {3{vd_valid[0]}}}) === 1'bx);
            check_known(6, "vd_seq", ^(vd_seq & {{32{vd_valid[1]}}, {32{vd_valid[0]}}}) === 1'bx);
            check_known(7, "vd_length", ^(vd_length & {{14{vd_valid[1]}}, {14{vd_valid[0]}}}) === 1'bx);
            check_known(8, "vd_query_id", ^(vd_query_id & {{4{vd_valid[1]}}, {4{vd_valid[0]}}}) === 1'bx);
            check_known(9, "vd_malformed", ^(vd_malformed & vd_valid) === 1'bx);
            check_known(10, "co_length", ^(co_length & {{14{co_avail[1]}}, {14{co_avail[0]}}}) === 1'bx);
            check_known(11, "co_final", ^(co_final & co_avail) === 1'bx);
            check_known(12, "co_count", ^(co_count & {{4{co_valid[1]}}, {4{co_valid[0]}}}) === 1'bx);
            check_known(13, "co_last", ^(co_last & co_valid) === 1'bx);
        end
    end

    // Writer and table loader
    // Every process drives at a falling edge and samples 1 ns later, when the
    // outputs for the next rising edge have settled, so none races the design.
    reg [31:0] writer_random;
    reg        reset_pending = 1'b0;
    integer    pending_cycles;
    integer    release_cycle = -1;

    task writer_gap;
        begin
            writer_random = next_random(writer_random);
            while (writer_random % 100 < stall_percent) begin
                @(negedge clk);
                writer_random = next_random(writer_random);
            end
        end
    endtask

    // Called at a falling edge with the beat driven, and returns at the falling
    // edge after it was taken. The engine number is an integer, low bit used.
    /* verilator lint_off UNUSEDSIGNAL */
    task wait_beat(input integer engine);
    /* verilator lint_on UNUSEDSIGNAL */
        reg taken;
        begin
            taken = 1'b0;
            while (!taken) begin
                #1;
                taken = wr_ready[engine];
                @(negedge clk);
            end
            wr_valid[engine] = 1'b0;
            last_progress = cycle;
        end
    endtask

    // With in_order the verdicts are taken in record order across the two
    // engines, as the port's collector takes them, so an engine can wait for
    // a long time while the other one works through a long record.
    function next_in_order(input integer engine);
        integer other;
        begin
            other = 1 - engine;
            next_in_order = verdict_head[other] == verdict_tail[other] ||
                            verdict_head[engine] != verdict_tail[engine] &&
                            verdict_queue[engine * QUEUE + verdict_head[engine] % QUEUE] <
                            verdict_queue[other * QUEUE + verdict_head[other] % QUEUE];
        end
    endfunction

    // Integer engine number and count, low bits used
    /* verilator lint_off UNUSEDSIGNAL */
    task drive_beat(input integer engine, input [1:0] kind, input [31:0] data,
                    input integer count, input last, input integer record_seq);
    /* verilator lint_on UNUSEDSIGNAL */
        begin
            wr_valid[engine] = 1'b1;
            wr_kind[2*engine +: 2] = kind;
            wr_data[32*engine +: 32] = data;
            wr_count[3*engine +: 3] = count[2:0];
            wr_last[engine] = last;
            wr_seq[32*engine +: 32] = record_seq;
        end
    endtask

    // The reset is raised between clock edges and released just after a
    // falling edge, so the next rising edge is the first cycle out of reset.
    task core_reset(input integer cycles);
        integer e;
        begin
            #2;
            rst = 1'b1;
            reset_count = reset_count + 1;
            for (e = 0; e < 2; e = e + 1) begin
                flushed = flushed + verdict_tail[e] - verdict_head[e];
                verdict_head[e] = verdict_tail[e];
                copy_head[e] = copy_tail[e];
            end
            @(negedge clk);
            repeat (cycles) @(negedge clk);
            rst = 1'b0;
            release_cycle = cycle;
            last_progress = cycle;
        end
    endtask

    task push_expectation(input integer step);
        integer e;
        begin
            e = step_engine[step];
            if (verdict_tail[e] - verdict_head[e] >= QUEUE) begin
                fail_line("verdict queue overflow in the testbench");
                finish_run;
            end
            verdict_queue[e * QUEUE + verdict_tail[e] % QUEUE] = step;
            verdict_tail[e] = verdict_tail[e] + 1;
        end
    endtask

    task write_record(input integer step);
        integer e, beats, b, count, length;
        reg [31:0] record_seq;
        begin
            e = step_engine[step];
            length = step_length[step];
            record_seq = step_seq[step];
            beats = (length + 3) / 4;
            if (beats == 0 && !step_aborted[step])
                beats = 1;

            for (b = 0; b < beats; b = b + 1) begin
                if (!reset_pending)
                    writer_gap;
                count = length - 4 * b;
                if (count > 4)
                    count = 4;
                drive_beat(e, KIND_DATA, record_words[step_offset[step] + b], count,
                           !step_aborted[step] && b == beats - 1, record_seq);
                if (reset_pending) begin
                    reset_pending = 1'b0;
                    core_reset(pending_cycles);
                end
                if (b == 0)
                    push_expectation(step);
                wait_beat(e);
            end

            if (beats == 0)
                push_expectation(step);
            if (step_aborted[step]) begin
                writer_gap;
                drive_beat(e, KIND_ABORT, 32'd0, 0, 1'b1, record_seq);
                wait_beat(e);
            end
        end
    endtask

    // Integer query index, low bits used
    /* verilator lint_off UNUSEDSIGNAL */
    task load_tables(input integer q);
    /* verilator lint_on UNUSEDSIGNAL */
        integer i, waited;
        begin
            waited = 0;
            while (engine_bank !== {2{commit_bank}}) begin
                @(negedge clk);
                waited = waited + 1;
                if (waited > timeout_cycles) begin
                    fail_line("switch still pending when the next query is due");
                    finish_run;
                end
            end
            for (i = query_first[q]; i < query_first[q] + query_words[q]; i = i + 1) begin
                writer_gap;
                tbl_we = 1'b1;
                tbl_addr = table_addr[i];
                tbl_wdata = table_data[i];
                @(negedge clk);
                tbl_we = 1'b0;
                repeat (table_gap) @(negedge clk);
                last_progress = cycle;
            end
        end
    endtask

    task commit(input [3:0] query_id);
        integer e;
        begin
            commit_bank = ~commit_bank;
            commit_query_id = query_id;
            for (e = 0; e < 2; e = e + 1) begin
                writer_gap;
                drive_beat(e, KIND_EPOCH, 32'd0, 0, 1'b1, 0);
                wait_beat(e);
            end
        end
    endtask

    // A partial record that the reset will cut, on the engine of the next record
    task start_reset(input integer step);
        integer e, b;
        begin
            e = 0;
            if (step + 1 < step_count && step_type[step + 1] == STEP_RECORD)
                e = step_engine[step + 1];
            for (b = 0; b < step_length[step]; b = b + 1) begin
                writer_gap;
                drive_beat(e, KIND_DATA, 32'h2020_2020, 4, 1'b0, 32'hffff_fff0);
                wait_beat(e);
            end
            reset_pending = 1'b1;
            pending_cycles = step_value[step];
        end
    endtask

    initial begin
        integer s;

        failed = 0;
        cycle = 0;
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = "tests/cases/engine_structure";
        if (!$value$plusargs("stall=%d", stall_percent))
            stall_percent = 30;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("timeout=%d", timeout_cycles))
            timeout_cycles = 100000;
        if (!$value$plusargs("rate_from=%d", rate_from))
            rate_from = -1;
        if (!$value$plusargs("table_gap=%d", table_gap))
            table_gap = 0;
        if (!$value$plusargs("max_steps=%d", max_steps))
            max_steps = MAX_STEPS;
        verdict_head[0] = 0; verdict_head[1] = 0; verdict_tail[0] = 0; verdict_tail[1] = 0;
        copy_head[0] = 0; copy_head[1] = 0; copy_tail[0] = 0; copy_tail[1] = 0;
        writer_random = next_random(seed * 7919 + 13);

        read_tables;
        read_records;
        $display("engine_tb: %s, %0d queries, %0d steps, stalls %0d%%, seed %0d%s",
                 case_dir, query_count, step_count, stall_percent, seed,
                 in_order ? ", verdicts in record order" : "");

        // Power-on reset
        #1 rst = 1'b1;
        repeat (8) @(negedge clk);
        rst = 1'b0;
        released = 1'b1;
        release_cycle = cycle;
        started = 1'b1;
        last_progress = cycle;
        @(negedge clk);

        for (s = 0; s < step_count && s < max_steps; s = s + 1) begin
            case (step_type[s])
                STEP_LOAD:   load_tables(step_value[s]);
                STEP_COMMIT: commit(step_value[s][3:0]);
                STEP_RESET:  start_reset(s);
                default:     write_record(s);
            endcase
        end
        if (reset_pending) begin
            reset_pending = 1'b0;
            core_reset(pending_cycles);
        end
        writer_done = 1'b1;
    end

    // Both engines take the committed bank when the reset ends
    always @(negedge clk)
        if (release_cycle >= 0 && cycle == release_cycle + 3 && engine_bank !== {2{commit_bank}})
            fail_line($sformatf("engine_bank %b after reset, committed bank %b",
                                engine_bank, commit_bank));

    // End of the run
    initial begin
        wait (writer_done);
        while (verdict_tail[0] != verdict_head[0] || verdict_tail[1] != verdict_head[1] ||
               copy_tail[0] != copy_head[0] || copy_tail[1] != copy_head[1])
            @(negedge clk);
        repeat (200) @(negedge clk);
        if (engine_bank !== {2{commit_bank}})
            fail_line($sformatf("engine_bank %b at the end, committed bank %b", engine_bank, commit_bank));
        finish_run;
    end

    // Verdict and copy-out side of each engine
    genvar n;
    generate
        for (n = 0; n < 2; n = n + 1) begin : side
            reg        verdict_ready = 1'b0;
            reg        chunk_start   = 1'b0;
            reg        beat_ready    = 1'b0;
            reg        in_data       = 1'b0;
            reg        stray_seen;
            reg [31:0] verdict_random;
            reg [31:0] copy_random;
            integer    verdicts_taken = 0;
            integer    rate_start_cycle = 0;
            integer    rate_end_cycle = 0;

            assign vd_ready[n] = verdict_ready;
            assign co_start[n] = chunk_start;
            assign co_ready[n] = beat_ready;

            wire [2:0]  kind      = vd_kind[3*n +: 3];
            wire [31:0] verdict_seq = vd_seq[32*n +: 32];
            wire [13:0] length    = vd_length[14*n +: 14];
            wire [3:0]  query_id  = vd_query_id[4*n +: 4];
            wire [13:0] chunk_len = co_length[14*n +: 14];
            wire [63:0] data      = co_data[64*n +: 64];
            wire [3:0]  count     = co_count[4*n +: 4];

            task check_verdict(input [2:0] got_kind, input got_malformed, input [31:0] got_seq,
                               input [13:0] got_length, input [3:0] got_query);
                integer step, errors;
                begin
                    if (verdict_head[n] == verdict_tail[n]) begin
                        fail_line($sformatf("engine %0d verdict kind %0d seq %0d with none expected",
                                            n, got_kind, got_seq));
                    end else begin
                        step = verdict_queue[n * QUEUE + verdict_head[n] % QUEUE];
                        verdict_head[n] = verdict_head[n] + 1;
                        errors = 0;
                        if (got_seq !== step_seq[step]) begin
                            fail_line($sformatf("engine %0d seq %0d: verdict carries seq %0d",
                                                n, step_seq[step], got_seq));
                            errors = errors + 1;
                        end
                        if (got_kind !== step_kind[step]) begin
                            fail_line($sformatf("engine %0d seq %0d: kind %0d, expected %0d",
                                                n, step_seq[step], got_kind, step_kind[step]));
                            errors = errors + 1;
                        end
                        if (step_kind[step] != VERDICT_ABORTED && got_malformed !== step_malformed[step]) begin
                            fail_line($sformatf("engine %0d seq %0d: malformed %0d, expected %0d",
                                                n, step_seq[step], got_malformed, step_malformed[step]));
                            errors = errors + 1;
                        end
                        if (step_kind[step] < VERDICT_OVERSIZE && {18'd0, got_length} !== step_length[step]) begin
                            fail_line($sformatf("engine %0d seq %0d: length %0d, expected %0d",
                                                n, step_seq[step], got_length, step_length[step]));
                            errors = errors + 1;
                        end
                        if (step_kind[step] != VERDICT_ABORTED && got_query !== step_query[step]) begin
                            fail_line($sformatf("engine %0d seq %0d: query ID %0d, expected %0d",
                                                n, step_seq[step], got_query, step_query[step]));
                            errors = errors + 1;
                        end
                        if (errors == 0)
                            passed = passed + 1;

                        // The copy-out follows the kind the engine gave, which is what it
                        // will offer, so a wrong kind is reported once and the run stays in step.
                        if (got_kind >= 1 && got_kind <= VERDICT_OVERSIZE) begin
                            step_copy[step] = got_kind;
                            copy_queue[n * QUEUE + copy_tail[n] % QUEUE] = step;
                            copy_tail[n] = copy_tail[n] + 1;
                        end
                    end
                end
            endtask

            initial begin : verdicts
                reg       take;
                reg [2:0] got_kind;
                reg       got_malformed;
                reg [31:0] got_seq;
                reg [13:0] got_length;
                reg [3:0]  got_query;
                integer    epoch;

                wait (started);
                verdict_random = next_random(seed * 104729 + 31 * n + 7);
                @(negedge clk);
                forever begin
                    verdict_random = next_random(verdict_random);
                    verdict_ready = !rst && verdict_random % 100 >= stall_percent
                                    && (!in_order || next_in_order(n));
                    #1;
                    take = verdict_ready && vd_valid[n];
                    got_kind = kind;
                    got_malformed = vd_malformed[n];
                    got_seq = verdict_seq;
                    got_length = length;
                    got_query = query_id;
                    epoch = reset_count;
                    @(negedge clk);
                    if (take && epoch == reset_count) begin
                        last_progress = cycle;
                        check_verdict(got_kind, got_malformed, got_seq, got_length, got_query);
                        verdicts_taken = verdicts_taken + 1;
                        if (verdicts_taken == rate_from)
                            rate_start_cycle = cycle;
                        rate_end_cycle = cycle;
                    end
                end
            end

            // A beat offered outside a chunk is reported once per run of such cycles
            always @(posedge clk) begin
                if (co_valid[n] === 1'b1 && !in_data && !rst) begin
                    if (stray_seen !== 1'b1)
                        fail_line($sformatf("engine %0d offers a copy-out beat outside a chunk at cycle %0d",
                                            n, cycle));
                    stray_seen <= 1'b1;
                end else begin
                    stray_seen <= 1'b0;
                end
            end

            // Chunks are taken until the engine marks one final, so a record that ends
            // early or late is reported once and the next record stays in step.
            initial begin : copies
                integer step, epoch, chunks, c, expected_length, chunk_bytes;
                integer offset, remaining, errors, i, want, beat_errors;
                reg     expected_final;
                reg     take, got_last, abandon, done;
                reg [63:0] got_data;
                reg [3:0]  got_count;
                reg [13:0] got_chunk_length;
                reg        got_final;

                wait (started);
                copy_random = next_random(seed * 15485863 + 17 * n + 3);
                @(negedge clk);
                forever begin
                    if (copy_head[n] == copy_tail[n]) begin
                        @(negedge clk);
                    end else begin
                        step = copy_queue[n * QUEUE + copy_head[n] % QUEUE];
                        epoch = reset_count;
                        abandon = 1'b0;
                        done = 1'b0;
                        if (step_copy[step] == VERDICT_OVERSIZE)
                            chunks = step_length[step] / CHUNK + 1;
                        else
                            chunks = 1;

                        for (c = 0; !done && !abandon; c = c + 1) begin
                            if (c >= chunks) begin
                                expected_length = 0;
                                expected_final = 1'b1;
                            end else if (step_copy[step] != VERDICT_OVERSIZE) begin
                                expected_length = step_length[step];
                                expected_final = 1'b1;
                            end else if (c < chunks - 1) begin
                                expected_length = CHUNK;
                                expected_final = 1'b0;
                            end else begin
                                expected_length = step_aborted[step] ? 0 : step_length[step] % CHUNK;
                                expected_final = 1'b1;
                            end
                            offset = c * CHUNK;

                            // Chunk start
                            take = 1'b0;
                            while (!take && !abandon) begin
                                copy_random = next_random(copy_random);
                                chunk_start = !rst && copy_random % 100 >= stall_percent;
                                #1;
                                take = chunk_start && co_avail[n];
                                got_chunk_length = chunk_len;
                                got_final = co_final[n];
                                @(negedge clk);
                                chunk_start = 1'b0;
                                abandon = epoch != reset_count;
                            end
                            if (abandon)
                                break;
                            last_progress = cycle;
                            done = got_final;
                            chunk_bytes = {18'd0, got_chunk_length};

                            errors = 0;
                            if (c >= chunks) begin
                                fail_line($sformatf("engine %0d seq %0d: chunk %0d beyond the %0d expected",
                                                    n, step_seq[step], c, chunks));
                                errors = errors + 1;
                            end else begin
                                if (chunk_bytes !== expected_length) begin
                                    fail_line($sformatf("engine %0d seq %0d chunk %0d: co_length %0d, expected %0d",
                                                        n, step_seq[step], c, chunk_bytes, expected_length));
                                    errors = errors + 1;
                                end
                                if (got_final !== expected_final) begin
                                    fail_line($sformatf("engine %0d seq %0d chunk %0d: co_final %0d, expected %0d",
                                                        n, step_seq[step], c, got_final, expected_final));
                                    errors = errors + 1;
                                end
                            end

                            // Data beats, taken until the engine marks the last one
                            remaining = chunk_bytes;
                            got_last = chunk_bytes == 0;
                            beat_errors = 0;
                            in_data = !got_last;
                            while (!got_last && !abandon) begin
                                copy_random = next_random(copy_random);
                                beat_ready = !rst && copy_random % 100 >= stall_percent;
                                #1;
                                take = beat_ready && co_valid[n];
                                got_data = data;
                                got_count = count;
                                got_last = co_last[n];
                                @(negedge clk);
                                abandon = epoch != reset_count;
                                if (take && !abandon) begin
                                    last_progress = cycle;
                                    want = remaining > 8 ? 8 : remaining;
                                    if ({28'd0, got_count} !== want || got_last !== (remaining <= 8)) begin
                                        if (beat_errors == 0)
                                            fail_line($sformatf("engine %0d seq %0d chunk %0d byte %0d: count %0d last %0d, expected %0d and %0d",
                                                                n, step_seq[step], c, chunk_bytes - remaining,
                                                                got_count, got_last, want, remaining <= 8));
                                        beat_errors = beat_errors + 1;
                                    end
                                    for (i = 0; i < want; i = i + 1) begin
                                        if (offset + chunk_bytes - remaining + i >= step_length[step] ||
                                            got_data[8*i +: 8] !== record_byte(step, offset + chunk_bytes - remaining + i)) begin
                                            if (beat_errors == 0)
                                                fail_line($sformatf("engine %0d seq %0d chunk %0d byte %0d: %h, expected %h",
                                                                    n, step_seq[step], c, chunk_bytes - remaining + i,
                                                                    got_data[8*i +: 8],
                                                                    record_byte(step, offset + chunk_bytes - remaining + i)));
                                            beat_errors = beat_errors + 1;
                                        end
                                    end
                                    remaining = remaining - 8;
                                end else begin
                                    got_last = 1'b0;
                                end
                            end
                            beat_ready = 1'b0;
                            in_data = 1'b0;
                            if (!abandon) begin
                                if (remaining > 0 && beat_errors == 0)
                                    fail_line($sformatf("engine %0d seq %0d chunk %0d: last beat with %0d bytes missing",
                                                        n, step_seq[step], c, remaining));
                                if (errors == 0 && beat_errors == 0 && remaining <= 0)
                                    passed = passed + 1;
                            end
                        end

                        if (!abandon && c < chunks)
                            fail_line($sformatf("engine %0d seq %0d: final chunk after %0d of %0d chunks",
                                                n, step_seq[step], c, chunks));
                        if (!abandon)
                            copy_head[n] = copy_head[n] + 1;
                    end
                end
            end
        end
    endgenerate

    // Rate report
    initial begin : rate_report
        integer e, taken, span;

        wait (writer_done);
        while (verdict_tail[0] != verdict_head[0] || verdict_tail[1] != verdict_head[1] ||
               copy_tail[0] != copy_head[0] || copy_tail[1] != copy_head[1])
            @(negedge clk);
        if (rate_from > 0) begin
            if (side[0].verdicts_taken <= rate_from && side[1].verdicts_taken <= rate_from)
                fail_line("rate run too short for its window");
            for (e = 0; e < 2; e = e + 1) begin
                taken = e == 0 ? side[0].verdicts_taken : side[1].verdicts_taken;
                span = e == 0 ? side[0].rate_end_cycle - side[0].rate_start_cycle
                              : side[1].rate_end_cycle - side[1].rate_start_cycle;
                if (taken > rate_from)
                    $display("engine_tb rate: engine %0d %0d.%02d cycles a record over verdicts %0d to %0d",
                             e, span / (taken - rate_from), span * 100 / (taken - rate_from) % 100,
                             rate_from, taken);
            end
        end
    end

endmodule
