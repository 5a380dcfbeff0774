// Designer's smoke test of the parser with its key store
`timescale 1ns / 1ps
module parser_smoke_tb;

    parameter STIMULUS = "build/engine_parser/smoke";
    parameter LOG      = "build/engine_parser/smoke/events.log";
    reg [31:0] stall_setting;
    wire       stalls = stall_setting != 0;
    initial
        if (!$value$plusargs("stalls=%d", stall_setting))
            stall_setting = 1;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5.555 clk = ~clk;

    // Stimulus
    reg [63:0] ring    [0:2047];
    reg [13:0] summary [0:1023];
    reg [31:0] records [0:255];
    reg [48:0] tables  [0:1023];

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

    // Table writes, back to back when the gap is 0
    reg [31:0] table_gap;
    initial
        if (!$value$plusargs("table_gap=%d", table_gap))
            table_gap = 3;

    integer t;
    initial begin
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        t = 0;
        @(posedge clk);
        while (tables[t] != 49'h1ffffffffffff) begin
            commit_bank <= ~tables[t][48];
            tbl_we      <= 1'b1;
            tbl_addr    <= tables[t][47:32];
            tbl_wdata   <= tables[t][31:0];
            @(posedge clk);
            if (table_gap != 0) begin
                tbl_we <= 1'b0;
                repeat (table_gap) @(posedge clk);
            end
            t = t + 1;
        end
        tbl_we <= 1'b0;
        repeat (8) @(posedge clk);
        commit_bank <= 1'b0;
        tables_done <= 1'b1;
    end

    // Stall pattern
    reg [15:0] lfsr = 16'hACE1;
    always @(posedge clk)
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

    // Records
    reg         rec_valid = 1'b0;
    wire        rec_ready;
    reg  [13:0] rec_addr = 14'b0;
    reg  [13:0] rec_length = 14'b0;
    reg         rec_bank = 1'b0;
    integer     r = 0;

    always @(posedge clk)
        if (tables_done) begin
            if (rec_valid && rec_ready)
                r = r + 1;
            rec_valid  <= records[r] != 32'hffffffff;
            rec_addr   <= records[r][29:16];
            rec_length <= records[r][13:0];
            rec_bank   <= records[r][15];
            if (rec_valid && rec_ready) begin
                rec_valid  <= records[r] != 32'hffffffff;
                rec_addr   <= records[r][29:16];
                rec_length <= records[r][13:0];
                rec_bank   <= records[r][15];
            end
        end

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

    // Key store, with port B contending when stalls are on
    wire         ks_en;
    wire [8:0]   ks_addr;
    wire         ks_ready;
    wire [159:0] ks_data;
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
        .b_en        (stalls && lfsr[3:2] == 2'b00),
        .b_addr      (9'd0),
        .b_ready     (other_ready),
        .read_data   (ks_data)
    );

    // Parser
    wire        ev_valid;
    wire        ev_ready = !stalls || lfsr[1:0] != 2'b00;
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
        .rec_bank     (rec_bank),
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

    // Skip landings, by the state the landing block starts in
    integer skips = 0;
    integer land_string = 0;
    integer land_escape = 0;
    integer land_quote = 0;
    reg [9:0] land_block;

    always @(posedge clk)
        if (dut.phase == 2'd2 && dut.skip_done) begin
            land_block = dut.base_block + dut.pair_block + dut.land_offset;
            skips       = skips + 1;
            land_string = land_string + dut.land_string;
            land_escape = land_escape + dut.land_escape;
            land_quote  = land_quote + (ring[{land_block, 1'b0}][7:0] == 8'h22);
        end

    // Event log
    integer log;
    integer cycle = 0;
    integer idle = 0;
    integer ends = 0;
    initial log = $fopen(LOG, "w");

    always @(posedge clk) begin
        cycle = cycle + 1;
        idle  = idle + 1;
        if (rec_valid && rec_ready)
            $fwrite(log, "C %0d\n", cycle);
        if (ev_valid && ev_ready) begin
            idle = 0;
            case (ev_kind)
                3'd0: $fwrite(log, "R %0d\n", ev_bank);
                3'd1: $fwrite(log, "S %04x %0d\n", ev_paths, ev_vtype);
                3'd2: $fwrite(log, "B %0d %04x\n", ev_count, ev_data);
                3'd3: $fwrite(log, "E\n");
                3'd4: begin
                    $fwrite(log, "X %0d %0d\n", ev_malformed, ev_blank);
                    ends = ends + 1;
                end
                default: $fwrite(log, "? %0d\n", ev_kind);
            endcase
        end
        if (tables_done && records[r] == 32'hffffffff && idle > 200) begin
            $fwrite(log, "DONE %0d %0d %0d %0d %0d\n", cycle, skips, land_string, land_quote,
                    land_escape);
            $fclose(log);
            $finish;
        end
        if (idle > 20000) begin
            $fwrite(log, "HUNG %0d\n", cycle);
            $fclose(log);
            $finish;
        end
    end

endmodule
