// Designer's rate run of the parser with the value unit, back-to-back records.
// With PAIR set a second parser takes the same records and shares the key store.
`timescale 1ns / 1ps
module parser_rate_tb;

    parameter STIMULUS = "build/engine_parser/rate/plain";
    parameter STUB     = 0;
    parameter PAIR     = 0;
    parameter SLOTS    = 18;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5.555 clk = ~clk;

    reg [63:0] ring    [0:2047];
    reg [13:0] summary [0:1023];
    reg [31:0] records [0:255];
    reg [48:0] tables  [0:4095];

    initial begin
        $readmemh({STIMULUS, "/ring.hex"}, ring);
        $readmemh({STIMULUS, "/summary.hex"}, summary);
        $readmemh({STIMULUS, "/records.hex"}, records);
        $readmemh({STIMULUS, "/tables.hex"}, tables);
    end

    // Table bus
    reg        tbl_we = 1'b0;
    reg [15:0] tbl_addr = 16'b0;
    reg [31:0] tbl_wdata = 32'b0;
    reg        commit_bank = 1'b1;
    reg        tables_done = 1'b0;

    integer t;
    initial begin
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        t = 0;
        while (tables[t] != 49'h1ffffffffffff) begin
            @(posedge clk);
            commit_bank <= ~tables[t][48];
            tbl_we      <= 1'b1;
            tbl_addr    <= tables[t][47:32];
            tbl_wdata   <= tables[t][31:0];
            @(posedge clk);
            tbl_we <= 1'b0;
            repeat (3) @(posedge clk);
            t = t + 1;
        end
        repeat (8) @(posedge clk);
        commit_bank <= 1'b0;
        tables_done <= 1'b1;
    end

    // Records, offered back to back
    wire        rec_ready;
    integer     r = 0;
    wire        rec_valid  = tables_done && records[r] != 32'hffffffff;
    wire [13:0] rec_addr   = records[r][29:16];
    wire [13:0] rec_length = records[r][13:0];

    // Ring and summary reads
    wire        rd_en;
    wire [10:0] rd_addr;
    reg  [63:0] rd_stage;
    reg  [63:0] rd_data;
    wire        sum_en;
    wire [9:0]  sum_addr;
    reg  [13:0] sum_stage;
    reg  [13:0] sum_data;

    always @(posedge clk) begin
        rd_stage  <= rd_en ? ring[rd_addr] : 64'hx;
        rd_data   <= rd_stage;
        sum_stage <= sum_en ? summary[sum_addr] : 14'hx;
        sum_data  <= sum_stage;
    end

    wire         ks_en;
    wire [8:0]   ks_addr;
    wire         ks_ready;
    wire [159:0] ks_data;
    wire         other_en;
    wire [8:0]   other_addr;
    wire         other_ready;

    key_store keys (
        .clk         (clk),
        .rst         (rst),
        .tbl_we      (tbl_we),
        .tbl_addr    (tbl_addr),
        .tbl_wdata   (tbl_wdata),
        .commit_bank (commit_bank),
        .a_en        (ks_en),
        .a_addr      (ks_addr),
        .a_ready     (ks_ready),
        .b_en        (other_en),
        .b_addr      (other_addr),
        .b_ready     (other_ready),
        .read_data   (ks_data)
    );

    wire        ev_valid;
    wire        unit_ready;
    wire        ev_ready = STUB != 0 || unit_ready;
    wire [2:0]  ev_kind;
    wire        ev_bank;
    wire [15:0] ev_paths;
    wire [2:0]  ev_vtype;
    wire [15:0] ev_data;
    wire [1:0]  ev_count;
    wire        ev_malformed;
    wire        ev_blank;

    parser dut (
        .clk          (clk),
        .rst          (rst),
        .tbl_we       (tbl_we),
        .tbl_addr     (tbl_addr),
        .tbl_wdata    (tbl_wdata),
        .commit_bank  (commit_bank),
        .rec_valid    (rec_valid),
        .rec_ready    (rec_ready),
        .rec_addr     (rec_addr),
        .rec_length   (rec_length),
        .rec_bank     (1'b0),
        .rd_en        (rd_en),
        .rd_addr      (rd_addr),
        .rd_data      (rd_data),
        .sum_en       (sum_en),
        .sum_addr     (sum_addr),
        .sum_data     (sum_data),
        .ks_en        (ks_en),
        .ks_addr      (ks_addr),
        .ks_ready     (ks_ready),
        .ks_data      (ks_data),
        .ev_valid     (ev_valid),
        .ev_ready     (ev_ready),
        .ev_kind      (ev_kind),
        .ev_bank      (ev_bank),
        .ev_paths     (ev_paths),
        .ev_vtype     (ev_vtype),
        .ev_data      (ev_data),
        .ev_count     (ev_count),
        .ev_malformed (ev_malformed),
        .ev_blank     (ev_blank)
    );

    wire       vu_valid;
    wire [1:0] vu_verdict;
    wire       vu_malformed;

    value_unit #(
        .SLOTS (SLOTS)
    ) values (
        .clk          (clk),
        .rst          (rst),
        .ev_valid     (ev_valid),
        .ev_ready     (unit_ready),
        .ev_kind      (ev_kind),
        .ev_bank      (ev_bank),
        .ev_paths     (ev_paths),
        .ev_vtype     (ev_vtype),
        .ev_data      (ev_data),
        .ev_count     (ev_count),
        .ev_malformed (ev_malformed),
        .ev_blank     (ev_blank),
        .vu_valid     (vu_valid),
        .vu_ready     (1'b1),
        .vu_verdict   (vu_verdict),
        .vu_malformed (vu_malformed),
        .tbl_we       (tbl_we),
        .tbl_addr     (tbl_addr),
        .tbl_wdata    (tbl_wdata),
        .commit_bank  (commit_bank)
    );

    // Second parser of the pair, on the same records
    generate
        if (PAIR != 0) begin : pair
            integer     r = 0;
            wire        rec_ready;
            wire        rec_valid  = tables_done && records[r] != 32'hffffffff;
            wire        rd_en;
            wire [10:0] rd_addr;
            reg  [63:0] rd_stage;
            reg  [63:0] rd_data;
            wire        sum_en;
            wire [9:0]  sum_addr;
            reg  [13:0] sum_stage;
            reg  [13:0] sum_data;
            wire        ev_valid;
            wire        ev_ready;
            wire [2:0]  ev_kind;
            wire        ev_bank;
            wire [15:0] ev_paths;
            wire [2:0]  ev_vtype;
            wire [15:0] ev_data;
            wire [1:0]  ev_count;
            wire        ev_malformed;
            wire        ev_blank;
            wire        vu_valid;
            wire [1:0]  vu_verdict;
            wire        vu_malformed;

            always @(posedge clk) begin
                rd_stage  <= rd_en ? ring[rd_addr] : 64'hx;
                rd_data   <= rd_stage;
                sum_stage <= sum_en ? summary[sum_addr] : 14'hx;
                sum_data  <= sum_stage;
                if (rec_valid && rec_ready)
                    r = r + 1;
            end

            parser twin (
                .clk          (clk),
                .rst          (rst),
                .tbl_we       (tbl_we),
                .tbl_addr     (tbl_addr),
                .tbl_wdata    (tbl_wdata),
                .commit_bank  (commit_bank),
                .rec_valid    (rec_valid),
                .rec_ready    (rec_ready),
                .rec_addr     (records[r][29:16]),
                .rec_length   (records[r][13:0]),
                .rec_bank     (1'b0),
                .rd_en        (rd_en),
                .rd_addr      (rd_addr),
                .rd_data      (rd_data),
                .sum_en       (sum_en),
                .sum_addr     (sum_addr),
                .sum_data     (sum_data),
                .ks_en        (other_en),
                .ks_addr      (other_addr),
                .ks_ready     (other_ready),
                .ks_data      (ks_data),
                .ev_valid     (ev_valid),
                .ev_ready     (ev_ready),
                .ev_kind      (ev_kind),
                .ev_bank      (ev_bank),
                .ev_paths     (ev_paths),
                .ev_vtype     (ev_vtype),
                .ev_data      (ev_data),
                .ev_count     (ev_count),
                .ev_malformed (ev_malformed),
                .ev_blank     (ev_blank)
            );

            value_unit #(
                .SLOTS (SLOTS)
            ) twin_values (
                .clk          (clk),
                .rst          (rst),
                .ev_valid     (ev_valid),
                .ev_ready     (ev_ready),
                .ev_kind      (ev_kind),
                .ev_bank      (ev_bank),
                .ev_paths     (ev_paths),
                .ev_vtype     (ev_vtype),
                .ev_data      (ev_data),
                .ev_count     (ev_count),
                .ev_malformed (ev_malformed),
                .ev_blank     (ev_blank),
                .vu_valid     (vu_valid),
                .vu_ready     (1'b1),
                .vu_verdict   (vu_verdict),
                .vu_malformed (vu_malformed),
                .tbl_we       (tbl_we),
                .tbl_addr     (tbl_addr),
                .tbl_wdata    (tbl_wdata),
                .commit_bank  (commit_bank)
            );
        end else begin : alone
            assign other_en   = 1'b0;
            assign other_addr = 9'd0;
        end
    endgenerate

    // Figures
    integer cycle = 0;
    integer take_first = 0;
    integer take_last = 0;
    integer verdicts = 0;
    integer accepted = 0;
    integer verdict_first = 0;
    integer verdict_last = 0;
    integer first_take = 0;
    integer first_end = 0;
    integer first_verdict = 0;
    integer bytes_taken = 0;

    // Cycles of records 8 to 31 by what the parser was doing
    integer busy_bytes = 0;
    integer busy_idle = 0;
    integer busy_fetch = 0;
    integer busy_wait = 0;
    integer busy_split = 0;
    integer busy_full = 0;
    integer busy_skip = 0;
    integer busy_end = 0;
    integer skipping = 0;

    always @(posedge clk)
        if (r >= 9 && r <= 32 && verdicts < 32) begin
            if (dut.phase != 2'd0 && dut.state == 4'd9)
                skipping = skipping + 1;
            if (dut.phase == 2'd0)
                busy_idle = busy_idle + 1;
            else if (dut.phase == 2'd2 || dut.hand_off)
                busy_skip = busy_skip + 1;
            else if (dut.phase == 2'd3)
                busy_end = busy_end + 1;
            else if (dut.restart || !dut.pair_valid)
                busy_fetch = busy_fetch + 1;
            else if (dut.queue_full)
                busy_full = busy_full + 1;
            else if (dut.pair_done)
                busy_bytes = busy_bytes + 1;
            else if (dut.take0 || dut.take1)
                busy_split = busy_split + 1;
            else
                busy_wait = busy_wait + 1;
        end

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (rec_valid && rec_ready) begin
            if (r == 0)
                first_take = cycle;
            if (r == 8)
                take_first = cycle;
            if (r >= 8 && r <= 30)
                bytes_taken = bytes_taken + rec_length;
            take_last = cycle;
            r = r + 1;
        end
        if (ev_valid && ev_ready && ev_kind == 3'd4 && first_end == 0)
            first_end = cycle;
        if (STUB != 0 ? ev_valid && ev_kind == 3'd4 : vu_valid) begin
            if (verdicts == 0)
                first_verdict = cycle;
            if (verdicts == 8)
                verdict_first = cycle;
            verdict_last = cycle;
            verdicts = verdicts + 1;
            accepted = accepted + (STUB != 0 ? !ev_malformed : vu_verdict == 2'd1 && !vu_malformed);
        end
        if (verdicts == 32) begin
            $display("parser_rate: first record, take to record end event %0d cycles, to verdict %0d cycles",
                     first_end - first_take, first_verdict - first_take);
            $display("parser_rate: records 8 to 31, %0d cycles a record taken, %0d cycles a verdict",
                     (take_last - take_first) / 23, (verdict_last - verdict_first) / 23);
            $display("parser_rate: records 8 to 30, %0d bytes, %0d cycles from take to take, %0d cycles from verdict to verdict",
                     bytes_taken, take_last - take_first, verdict_last - verdict_first);
            $display("parser_rate: records 8 to 31, cycles a record: %0d.%0d pairs, %0d.%0d split pairs, %0d.%0d fetch, %0d.%0d key wait, %0d.%0d queue full, %0d.%0d skip, %0d.%0d end, %0d.%0d idle",
                     busy_bytes / 24, (busy_bytes * 10 / 24) % 10, busy_split / 24, (busy_split * 10 / 24) % 10,
                     busy_fetch / 24, (busy_fetch * 10 / 24) % 10,
                     busy_wait / 24, (busy_wait * 10 / 24) % 10, busy_full / 24, (busy_full * 10 / 24) % 10,
                     busy_skip / 24, (busy_skip * 10 / 24) % 10, busy_end / 24, (busy_end * 10 / 24) % 10,
                     busy_idle / 24, (busy_idle * 10 / 24) % 10);
            $display("parser_rate: records 8 to 31, %0d.%0d cycles a record in a skip",
                     skipping / 24, (skipping * 10 / 24) % 10);
            if (STUB != 0)
                $display("parser_rate: stub, %0d of 32 records not malformed", accepted);
            else
                $display("parser_rate: %0d of 32 verdicts true", accepted);
            $finish;
        end
        if (cycle > 100000) begin
            $display("parser_rate: FAIL, %0d verdicts after %0d cycles", verdicts, cycle);
            $finish;
        end
    end

endmodule
