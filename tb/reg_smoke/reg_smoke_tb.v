// Designer's smoke test of reg_port over SPI
`timescale 1ns / 1ps

module reg_smoke_tb;

    // SPI at 5 MHz
    localparam real SCK_HALF = 100.0;

    integer errors = 0;

    task check(input condition, input [8*64-1:0] message);
        begin
            if (condition !== 1'b1) begin
                errors = errors + 1;
                $display("reg_smoke: FAIL at %0t: %0s", $realtime, message);
            end
        end
    endtask

    // clocks
    reg clk_ctrl = 1'b0;
    reg clk_core = 1'b0;
    reg clk_tx   = 1'b0;

    // +core_half=<ns> slows clk_core, which must trip the copy-read check
    real core_half = 5.555;

    initial
        if ($value$plusargs("core_half=%f", core_half))
            $display("reg_smoke: clk_core half period %0.3f ns", core_half);

    always #10.0         clk_ctrl = !clk_ctrl;
    always #(core_half)  clk_core = !clk_core;
    always #4.0          clk_tx   = !clk_tx;

    // resets as the top combines them
    reg  power_on = 1'b1;
    wire soft_rst_core;
    wire [3:0] soft_rst_port;
    wire soft_rst_tx;
    wire rst_ctrl;
    wire rst_core;
    wire rst_core_por;
    wire rst_tx;

    reset_sync ctrl_reset (.clk(clk_ctrl), .rst_in(power_on), .rst_out(rst_ctrl));
    reset_sync core_por_reset (.clk(clk_core), .rst_in(power_on), .rst_out(rst_core_por));
    reset_sync core_reset (.clk(clk_core), .rst_in(power_on || soft_rst_core), .rst_out(rst_core));
    reset_sync tx_reset (.clk(clk_tx), .rst_in(power_on || soft_rst_core || soft_rst_tx),
                         .rst_out(rst_tx));

    // SPI pins
    reg  spi_sck  = 1'b0;
    reg  spi_cs_n = 1'b1;
    reg  spi_mosi = 1'b0;
    wire spi_miso;
    wire spi_miso_enable;

    // receive ports
    reg  [3:0] rx_clock_on = 4'b0111;
    reg  [3:0] rx_aligned  = 4'b0000;
    reg  [3:0] rx_clk      = 4'b0000;
    reg  [1:0] rx_divider [0:3];
    reg  [3:0] rx_alive    = 4'b0000;
    wire [3:0] down_req;
    reg  [3:0] down_ack    = 4'b0000;
    wire [3:0] retrain_rst_port;
    wire [3:0] status_led;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : rx_clocks
            initial rx_divider[g] = 2'd0;
            always #4.0 if (rx_clock_on[g]) rx_clk[g] = !rx_clk[g];
            always @(posedge rx_clk[g]) begin
                rx_divider[g] <= rx_divider[g] + 2'd1;
                if (rx_divider[g] == 2'd3)
                    rx_alive[g] <= !rx_alive[g];
            end
        end
    endgenerate

    // rx_port stand-in: acknowledge down_req once seen in clk_core, and keep
    // the acknowledge for ack_linger cycles after down_req falls
    reg [3:0] down_req_meta = 4'b0000;
    reg [3:0] down_req_core = 4'b0000;
    integer   ack_linger = 0;
    integer   linger_left [0:3];
    realtime  req_rose [0:3];
    realtime  ack_rose [0:3];
    integer   q;

    initial
        for (q = 0; q < 4; q = q + 1) begin
            linger_left[q] = 0;
            req_rose[q] = 0.0;
            ack_rose[q] = 0.0;
        end

    // With model_port_resets set, the stand-in also behaves as rx_dispatch does
    // in a core reset and gives no acknowledge, and a port in reset shows no
    // alignment. The plain tests leave both out. +alignment_kept keeps ports
    // aligned in reset, which the port reset cases must catch.
    reg model_port_resets = 1'b0;
    reg alignment_kept    = 1'b0;

    initial
        if ($test$plusargs("alignment_kept")) begin
            alignment_kept = 1'b1;
            $display("reg_smoke: ports keep their alignment in reset");
        end

    wire [3:0] port_held  = soft_rst_port | {4{soft_rst_core}} | retrain_rst_port;
    wire [3:0] aligned_in = model_port_resets && !alignment_kept ? rx_aligned & ~port_held :
                                                                   rx_aligned;

    always @(posedge clk_core) begin
        down_req_meta <= down_req;
        down_req_core <= down_req_meta;
        for (q = 0; q < 4; q = q + 1)
            if (model_port_resets && rst_core) begin
                down_ack[q] <= 1'b0;
                linger_left[q] = 0;
            end else if (down_req_core[q]) begin
                down_ack[q] <= 1'b1;
                linger_left[q] = ack_linger;
            end else if (linger_left[q] > 0) begin
                linger_left[q] = linger_left[q] - 1;
            end else begin
                down_ack[q] <= 1'b0;
            end
    end

    // A port reset of a port-down must answer an acknowledge of the current
    // down_req. The resets of a port that is already down have no down_req.
    generate
        for (g = 0; g < 4; g = g + 1) begin : down_order
            always @(posedge down_req[g]) req_rose[g] = $realtime;
            always @(posedge down_ack[g]) ack_rose[g] = $realtime;
            always @(posedge retrain_rst_port[g])
                if (down_req[g])
                    check(ack_rose[g] > req_rose[g], "port reset before its acknowledge");
        end
    endgenerate

    // engines: each flips some cycles after epoch_req, unless held
    wire        tbl_we;
    wire [15:0] tbl_addr;
    wire [31:0] tbl_wdata;
    wire        commit_bank;
    wire [3:0]  commit_query_id;
    wire        epoch_req;
    reg  [7:0]  engine_bank = 8'h00;
    reg  [7:0]  engine_hold = 8'h00;
    integer     engine_wait [0:7];
    integer     epochs = 0;
    integer     e;

    initial for (e = 0; e < 8; e = e + 1) engine_wait[e] = 0;

    always @(posedge clk_core) begin
        if (epoch_req)
            epochs = epochs + 1;
        for (e = 0; e < 8; e = e + 1) begin
            if (rst_core) begin
                engine_bank[e] <= commit_bank;
                engine_wait[e] = 0;
            end else if (epoch_req) begin
                engine_wait[e] = 10 + 7 * e;
            end else if (engine_wait[e] > 1) begin
                engine_wait[e] = engine_wait[e] - 1;
            end else if (engine_wait[e] == 1 && !engine_hold[e]) begin
                engine_wait[e] = 0;
                engine_bank[e] <= commit_bank;
            end
        end
    end

    // table bus log
    reg [15:0] table_addr_log [0:63];
    reg [31:0] table_data_log [0:63];
    integer    table_writes = 0;
    realtime   table_write_time = 0.0;

    always @(posedge clk_core)
        if (tbl_we) begin
            table_addr_log[table_writes] = tbl_addr;
            table_data_log[table_writes] = tbl_wdata;
            table_writes = table_writes + 1;
            table_write_time = $realtime;
        end

    // commit, snapshot and retrain events as the domains see them
    realtime epoch_time = 0.0;
    integer  core_snapshots = 0;
    integer  retrain_pulses [0:3];
    integer  m;

    initial for (m = 0; m < 4; m = m + 1) retrain_pulses[m] = 0;

    always @(posedge clk_core) begin
        if (epoch_req)
            epoch_time = $realtime;
        if (dut.core_snapshot)
            core_snapshots = core_snapshots + 1;
    end

    integer tx_snapshots = 0;

    always @(posedge clk_tx)
        if (dut.tx_snapshot)
            tx_snapshots = tx_snapshots + 1;

    always @(posedge clk_ctrl)
        for (m = 0; m < 4; m = m + 1)
            if (dut.retrain[m])
                retrain_pulses[m] = retrain_pulses[m] + 1;

    // port and link events
    reg [3:0]   ev_record = 0, ev_accepted = 0, ev_host_evaluate = 0, ev_rejected = 0;
    reg [3:0]   ev_oversize = 0, ev_frame = 0, ev_frame_error = 0, ev_stall = 0, ev_lost = 0;
    reg [127:0] ev_lost_count = 0;
    reg [39:0]  ev_bytes = 0;
    reg         ev_tx_frame = 0, ev_tx_stall = 0, ev_tx_resent = 0;
    reg [13:0]  ev_tx_bytes = 0;
    reg         tx_credit_seen = 1'b0;

    // full-rate events: every pulse in every cycle with the widest amounts
    reg  [3:0]   flood_core = 4'b0000;
    reg          flood_tx   = 1'b0;
    wire [39:0]  port_bytes;
    wire [127:0] port_lost_count;

    generate
        for (g = 0; g < 4; g = g + 1) begin : flood_amounts
            assign port_bytes[10*g +: 10] = flood_core[g] ? 10'd1023 : ev_bytes[10*g +: 10];
            assign port_lost_count[32*g +: 32] =
                flood_core[g] ? 32'hFFFF_FFFF : ev_lost_count[32*g +: 32];
        end
    endgenerate

    integer flood_core_cycles = 0;
    integer flood_tx_cycles   = 0;
    integer snapshot_core_cycles = 0;
    integer snapshot_tx_cycles   = 0;

    always @(posedge clk_core)
        if (flood_core[0] && !rst_core)
            flood_core_cycles = flood_core_cycles + 1;

    always @(posedge clk_tx)
        if (flood_tx && !rst_tx)
            flood_tx_cycles = flood_tx_cycles + 1;

    always @(posedge clk_ctrl)
        if (dut.write_snapshot) begin
            snapshot_core_cycles = flood_core_cycles;
            snapshot_tx_cycles   = flood_tx_cycles;
        end

    reg_port dut (
        .clk_ctrl         (clk_ctrl),
        .rst_ctrl         (rst_ctrl),
        .spi_sck          (spi_sck),
        .spi_cs_n         (spi_cs_n),
        .spi_mosi         (spi_mosi),
        .spi_miso         (spi_miso),
        .spi_miso_enable  (spi_miso_enable),
        .soft_rst_core    (soft_rst_core),
        .soft_rst_port    (soft_rst_port),
        .soft_rst_tx      (soft_rst_tx),
        .retrain_rst_port (retrain_rst_port),
        .status_led       (status_led),
        .rx_alive         (rx_alive),
        .training_restart (4'b0000),
        .aligned          (aligned_in),
        .down_req         (down_req),
        .down_ack         (down_ack),
        .lane_training    (276'd0),
        .lane_training_update(4'd0),
        .clk_core         (clk_core),
        .rst_core         (rst_core),
        .rst_core_por     (rst_core_por),
        .tbl_we           (tbl_we),
        .tbl_addr         (tbl_addr),
        .tbl_wdata        (tbl_wdata),
        .commit_bank      (commit_bank),
        .commit_query_id  (commit_query_id),
        .epoch_req        (epoch_req),
        .engine_bank      (engine_bank),
        .ev_record        (ev_record | flood_core),
        .ev_accepted      (ev_accepted | flood_core),
        .ev_host_evaluate (ev_host_evaluate | flood_core),
        .ev_rejected      (ev_rejected | flood_core),
        .ev_oversize      (ev_oversize | flood_core),
        .ev_frame         (ev_frame | flood_core),
        .ev_frame_error   (ev_frame_error | flood_core),
        .ev_stall         (ev_stall | flood_core),
        .ev_lost          (ev_lost | flood_core),
        .ev_lost_count    (port_lost_count),
        .ev_bytes         (port_bytes),
        .clk_tx           (clk_tx),
        .rst_tx           (rst_tx),
        .ev_tx_frame      (ev_tx_frame | flood_tx),
        .ev_tx_bytes      (flood_tx ? 14'h3FFF : ev_tx_bytes),
        .ev_tx_stall      (ev_tx_stall | flood_tx),
        .ev_tx_resent     (ev_tx_resent | flood_tx),
        .tx_credit_seen   (tx_credit_seen)
    );

    // MISO timing at 5 MHz: settled 100 ns before each rising edge, and
    // never changing within 20 ns after one
    realtime miso_changed = 0.0;
    realtime sck_rose = -1000.0;

    always @(spi_miso) begin
        miso_changed = $realtime;
        if (!spi_cs_n)
            check($realtime - sck_rose >= 20.0, "MISO changed too soon after SCK rose");
    end

    always @(posedge spi_sck) begin
        sck_rose = $realtime;
        check($realtime - miso_changed >= 100.0, "MISO not settled 100 ns before SCK rose");
    end

    always @(spi_cs_n or spi_miso_enable)
        #0.1 check(spi_miso_enable == !spi_cs_n, "MISO enable does not follow CS_N");

    // Counter copies cross into clk_ctrl without synchronizers, so when the
    // SPI slave loads a counter word, no snapshot handshake or copy sweep may
    // have been running in the last eight clk_ctrl cycles.
    reg reading_counters = 1'b0;

    // Copies of a domain in reset read 0, so only the time after it counts.
    wire core_copying = !dut.core_reset_seen && (dut.core_snapshot_link.src_busy ||
                        dut.core_counters.copy_pending || dut.core_counters.copy_sweep ||
                        dut.core_counters.fetch_copy || dut.core_counters.split_copy ||
                        dut.core_counters.update_copy);
    wire tx_copying   = !dut.tx_reset_seen && (dut.tx_snapshot_link.src_busy ||
                        dut.tx_counters.copy_pending || dut.tx_counters.copy_sweep ||
                        dut.tx_counters.fetch_copy || dut.tx_counters.split_copy ||
                        dut.tx_counters.update_copy);
    wire ctrl_copying = dut.retrain_counters.copy_pending || dut.retrain_counters.copy_sweep ||
                        dut.retrain_counters.fetch_copy || dut.retrain_counters.split_copy ||
                        dut.retrain_counters.update_copy;

    reg [7:0] copying_history = 8'd0;

    wire word_load = dut.spi.sck_rise &&
                     ((dut.spi.phase == 3'd2 && dut.spi.bit_count == 5'd7) ||
                      (dut.spi.phase == 3'd4 && dut.spi.bit_count == 5'd31));

    always @(posedge clk_ctrl) begin
        copying_history <= {copying_history[6:0], core_copying || tx_copying || ctrl_copying};
        if (reading_counters && word_load)
            check(copying_history == 8'd0 && !core_copying && !tx_copying && !ctrl_copying,
                  "counter word loaded during a snapshot sweep");
    end

    // SPI master
    reg [31:0] read_word;
    reg [7:0]  discard;

    task spi_bit(input value, output sampled);
        begin
            spi_mosi = value;
            #(SCK_HALF);
            spi_sck = 1'b1;
            sampled = spi_miso;
            #(SCK_HALF);
            spi_sck = 1'b0;
        end
    endtask

    task spi_byte(input [7:0] value, output [7:0] sampled);
        integer i;
        begin
            for (i = 7; i >= 0; i = i - 1)
                spi_bit(value[i], sampled[i]);
        end
    endtask

    task spi_header(input [7:0] command, input [15:0] address);
        reg [7:0] ignored;
        begin
            spi_cs_n = 1'b0;
            spi_byte(command, ignored);
            spi_byte(address[15:8], ignored);
            spi_byte(address[7:0], ignored);
        end
    endtask

    task spi_end;
        begin
            #(SCK_HALF);
            spi_cs_n = 1'b1;
            #400;
        end
    endtask

    task spi_word_out(input [31:0] value);
        reg [7:0] ignored;
        integer i;
        begin
            for (i = 3; i >= 0; i = i - 1)
                spi_byte(value[8*i +: 8], ignored);
        end
    endtask

    task spi_word_in(output [31:0] value);
        integer i;
        begin
            for (i = 3; i >= 0; i = i - 1)
                spi_byte(8'h00, value[8*i +: 8]);
        end
    endtask

    task reg_write(input [15:0] address, input [31:0] value);
        begin
            spi_header(8'h02, address);
            spi_word_out(value);
            spi_end;
        end
    endtask

    task reg_read(input [15:0] address, output [31:0] value);
        reg [7:0] ignored;
        begin
            reading_counters = address[15:8] == 8'h01;
            spi_header(8'h03, address);
            spi_byte(8'h00, ignored);
            spi_word_in(value);
            spi_end;
            reading_counters = 1'b0;
        end
    endtask

    task expect_read(input [15:0] address, input [31:0] expected, input [8*64-1:0] message);
        begin
            reg_read(address, read_word);
            if (read_word !== expected)
                $display("reg_smoke: read 0x%04h gave 0x%08h, expected 0x%08h",
                         address, read_word, expected);
            check(read_word === expected, message);
        end
    endtask

    task expect_zero(input [15:0] address);
        begin
            reg_read(address, read_word);
            if (read_word !== 32'd0)
                $display("reg_smoke: read 0x%04h gave 0x%08h", address, read_word);
            check(read_word === 32'd0, "write-only or reserved word reads 0");
        end
    endtask

    // a write whose last data bit is never clocked, unless +cut_late asks
    // for the whole word to show that the check can fail
    reg cut_late = 1'b0;

    initial
        if ($test$plusargs("cut_late")) begin
            cut_late = 1'b1;
            $display("reg_smoke: cut writes send their last bit");
        end

    task write_cut(input [15:0] address, input [31:0] value);
        reg sampled;
        integer i;
        begin
            spi_header(8'h02, address);
            for (i = 31; i >= (cut_late ? 0 : 1); i = i - 1)
                spi_bit(value[i], sampled);
            spi_end;
        end
    endtask

    // burst read of a counter block
    reg [31:0] counter_word [0:15];

    task read_counters(input [15:0] address, input integer count);
        integer i;
        begin
            reading_counters = 1'b1;
            spi_header(8'h03, address);
            spi_byte(8'h00, discard);
            for (i = 0; i < count; i = i + 1)
                spi_word_in(counter_word[i]);
            spi_end;
            reading_counters = 1'b0;
        end
    endtask

    // A flooded port counts one of every unit event, 1023 bytes and 2**32 - 1
    // lost records per cycle, so its block shows one count n and its
    // multiples, with n between the flood cycles at the SNAPSHOT write and
    // the cycles the copy can take after it.
    reg [31:0] port_base [0:3][0:10];
    reg [31:0] port_delta [0:3][0:10];
    reg [31:0] tx_base [0:3];
    reg [31:0] tx_delta [0:3];

    task take_port(input integer port, input base);
        integer i;
        begin
            read_counters(16'h0100 + 16 * port, 11);
            for (i = 0; i < 11; i = i + 1)
                if (base)
                    port_base[port][i] = counter_word[i];
                else
                    port_delta[port][i] = counter_word[i] - port_base[port][i];
        end
    endtask

    task take_tx(input base);
        integer i;
        begin
            read_counters(16'h0140, 4);
            for (i = 0; i < 4; i = i + 1)
                if (base)
                    tx_base[i] = counter_word[i];
                else
                    tx_delta[i] = counter_word[i] - tx_base[i];
        end
    endtask

    task check_flooded_port(input integer port, input integer low, input integer high);
        reg [31:0] n;
        integer i;
        begin
            n = port_delta[port][0];
            $display("reg_smoke: port %0d counted %0d flood cycles, window %0d to %0d",
                     port, n, low, high);
            check(n >= low && n <= high, "flooded count outside the snapshot window");
            for (i = 1; i < 11; i = i + 1)
                if (i != 5 && i != 8 && i != 9)
                    check(port_delta[port][i] == n, "unit counters of one snapshot differ");
            check(port_delta[port][5] == -n, "lost is not n times 2**32 - 1");
            check(port_delta[port][8] == 32'd0, "retrains moved under the flood");
            check(port_delta[port][9] == n * 32'd1023, "bytes is not n times 1023");
        end
    endtask

    task check_flooded_tx(input integer low, input integer high);
        reg [31:0] n;
        begin
            n = tx_delta[0];
            $display("reg_smoke: output link counted %0d flood cycles, window %0d to %0d",
                     n, low, high);
            check(n >= low && n <= high, "flooded output count outside the snapshot window");
            check(tx_delta[2] == n && tx_delta[3] == n, "output counters of one snapshot differ");
            check(tx_delta[1] == n * 32'd16383, "output bytes is not n times 16383");
        end
    endtask

    // event pulses in their own domains
    task core_events(input integer port, input integer count, input [9:0] bytes,
                     input [31:0] lost);
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) begin
                @(posedge clk_core);
                ev_record[port]            <= 1'b1;
                ev_accepted[port]          <= 1'b1;
                ev_frame[port]             <= 1'b1;
                ev_bytes[10*port +: 10]    <= bytes;
                ev_stall[port]             <= 1'b1;
                ev_lost[port]              <= 1'b1;
                ev_lost_count[32*port +: 32] <= lost;
                @(posedge clk_core);
                ev_record   <= 0;
                ev_accepted <= 0;
                ev_frame    <= 0;
                ev_stall    <= 0;
                ev_lost     <= 0;
                ev_bytes    <= 40'hFF_FFFF_FFFF;
                ev_lost_count <= {128{1'b1}};
            end
        end
    endtask

    task tx_events(input integer count, input [13:0] bytes);
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) begin
                @(posedge clk_tx);
                ev_tx_frame  <= 1'b1;
                ev_tx_bytes  <= bytes;
                ev_tx_resent <= 1'b1;
                @(posedge clk_tx);
                ev_tx_frame  <= 1'b0;
                ev_tx_resent <= 1'b0;
                ev_tx_bytes  <= 14'h3FFF;
            end
        end
    endtask

    // retrain observation
    integer reset_cycles = 0;
    integer reset_cycles_before = 0;

    always @(posedge clk_ctrl)
        if (retrain_rst_port[2] === 1'b1)
            reset_cycles = reset_cycles + 1;

    reg [3:0] down_seen = 4'b0000;
    realtime  clock_stopped = 0.0;
    realtime  down_req_rose = 0.0;
    realtime  reset_fell = 0.0;

    always @(posedge down_req[2])
        down_req_rose = $realtime;

    always @(negedge retrain_rst_port[2])
        reset_fell = $realtime;

    always @(posedge clk_ctrl)
        if (!rst_ctrl)
            down_seen <= down_seen | down_req;

    // test sequence
    integer start_writes;
    integer start_epochs;
    integer start_snapshots;
    integer start_tx_snapshots;
    integer start_retrains [0:3];
    integer port_index;
    reg     old_bank;
    reg [31:0] refused_before;

    // flood cycles before the counters restarted after the last core reset
    integer core_reset_mark = 0;

    always @(negedge rst_core)
        core_reset_mark = flood_core_cycles;

    realtime monitor_req_rose = 0.0;
    realtime reset_port_rose = 0.0;

    always @(posedge down_req[1])
        monitor_req_rose = $realtime;

    always @(posedge soft_rst_port[1])
        reset_port_rose = $realtime;

    initial begin
        $timeformat(-9, 1, " ns", 1);
        #200;
        power_on = 1'b0;
        #2000;

        // no unknown control output once the resets have ended
        check(^{spi_miso, spi_miso_enable, soft_rst_core, soft_rst_port, soft_rst_tx,
                retrain_rst_port, status_led, down_req, tbl_we, tbl_addr, tbl_wdata,
                commit_bank, commit_query_id, epoch_req} !== 1'bx, "unknown output after reset");

        // identity and a plain register write
        expect_read(16'h0000, 32'h4A53_4346, "ID");
        expect_read(16'h0001, 32'h0002_0000, "VERSION");
        expect_read(16'h0007, 32'd18, "SLOTS");
        reg_write(16'h0002, 32'h0000_0020);
        check(soft_rst_tx && !soft_rst_core && soft_rst_port == 4'd0, "RESET bit 5 drives soft_rst_tx");
        expect_read(16'h0002, 32'h0000_0020, "RESET reads back");
        reg_write(16'h0002, 32'h0000_0000);
        check(!soft_rst_tx, "RESET cleared");

        // burst read with auto-increment
        spi_header(8'h03, 16'h0000);
        spi_byte(8'h00, discard);
        spi_word_in(read_word);
        check(read_word == 32'h4A53_4346, "burst word 0");
        spi_word_in(read_word);
        check(read_word == 32'h0002_0000, "burst word 1");
        spi_word_in(read_word);
        check(read_word == 32'h0000_0000, "burst word 2");
        spi_end;

        // table writes reach the table bus in order
        start_writes = table_writes;
        spi_header(8'h02, 16'h1000);
        spi_word_out(32'h0000_0011);
        spi_word_out(32'h0000_0022);
        spi_word_out(32'hDEAD_BEEF);
        spi_byte(8'h55, discard);
        spi_end;
        #1000;
        check(table_writes == start_writes + 3, "three table writes, the partial word dropped");
        check(table_addr_log[start_writes] == 16'h1000 && table_data_log[start_writes] == 32'h11,
              "table write 0");
        check(table_addr_log[start_writes + 1] == 16'h1001 && table_data_log[start_writes + 1] == 32'h22,
              "table write 1");
        check(table_addr_log[start_writes + 2] == 16'h1002 &&
              table_data_log[start_writes + 2] == 32'hDEAD_BEEF, "table write 2");

        // commit while engine 5 lags, then refused writes while pending
        engine_hold = 8'h20;
        old_bank = commit_bank;
        start_epochs = epochs;
        reg_write(16'h0004, 32'h0000_0005);
        check(commit_bank == !old_bank && commit_query_id == 4'd5, "commit flips the bank");
        check(epochs == start_epochs + 1, "one epoch request");
        #2000;
        expect_read(16'h0003, 32'h00DF_5100, "STATUS while engine 5 lags");
        start_writes = table_writes;
        reg_write(16'h1040, 32'h1234_5678);
        reg_write(16'h0004, 32'h0000_0006);
        #1000;
        check(table_writes == start_writes, "no table write while pending");
        check(commit_query_id == 4'd5 && epochs == start_epochs + 1, "second commit refused");
        expect_read(16'h0005, 32'd2, "TABLE_REFUSED counts both");
        engine_hold = 8'h00;
        #2000;
        expect_read(16'h0003, 32'h00FF_5000, "STATUS after the switch");
        reg_write(16'h1040, 32'h1234_5678);
        #1000;
        check(table_writes == start_writes + 1 && table_addr_log[start_writes] == 16'h1040,
              "table write accepted after the switch");

        // a core reset completes a pending switch and refuses table writes
        engine_hold = 8'hFF;
        reg_write(16'h0004, 32'h0000_0007);
        reg_write(16'h0002, 32'h0000_0001);
        start_writes = table_writes;
        reg_write(16'h1041, 32'h0000_0001);
        check(table_writes == start_writes, "table write refused in core reset");
        reg_write(16'h0002, 32'h0000_0000);
        engine_hold = 8'h00;
        #2000;
        check(engine_bank == {8{commit_bank}} && commit_query_id == 4'd7,
              "engines on the committed bank after core reset");
        expect_read(16'h0003, 32'h00FF_7000, "STATUS after core reset");
        expect_read(16'h0005, 32'd3, "TABLE_REFUSED after core reset");

        // snapshot copies stay put until the next snapshot
        core_events(1, 7, 10'd100, 32'd5);
        tx_events(2, 14'd1000);
        reg_write(16'h0006, 32'h0);
        expect_read(16'h0110, 32'd7, "port 1 records");
        expect_read(16'h0111, 32'd7, "port 1 accepted");
        expect_read(16'h0115, 32'd35, "port 1 lost");
        expect_read(16'h0116, 32'd7, "port 1 frames");
        expect_read(16'h0119, 32'd700, "port 1 bytes");
        expect_read(16'h011A, 32'd7, "port 1 stall cycles");
        expect_read(16'h0100, 32'd0, "port 0 records");
        expect_read(16'h0140, 32'd2, "output frames");
        expect_read(16'h0141, 32'd2000, "output bytes");
        expect_read(16'h0143, 32'd2, "output resent frames");
        core_events(1, 3, 10'd1, 32'd1);
        tx_events(1, 14'd1);
        expect_read(16'h0110, 32'd7, "port 1 records held");
        expect_read(16'h0140, 32'd2, "output frames held");
        reg_write(16'h0006, 32'h0);
        expect_read(16'h0110, 32'd10, "port 1 records after snapshot");
        expect_read(16'h0119, 32'd703, "port 1 bytes after snapshot");
        expect_read(16'h0141, 32'd2001, "output bytes after snapshot");

        // link monitors: port 3 never had a clock, port 2 loses its clock
        rx_aligned = 4'b0111;
        #3000;
        check(status_led == 4'b0111, "ports 0 to 2 aligned");
        rx_clock_on[2] = 1'b0;
        clock_stopped = $realtime;
        reset_cycles_before = reset_cycles;
        #3000;
        $display("reg_smoke: port 2 clock stopped, down_req after %0t, port reset released after %0t",
                 down_req_rose - clock_stopped, reset_fell - clock_stopped);
        check(down_seen == 4'b0100 && down_req == 4'b0000, "port 2 went down and down_req dropped");
        check(reset_cycles - reset_cycles_before >= 32,
              "port 2 reset held for 16 cycles and again while its clock is stopped");
        rx_aligned[2] = 1'b0;
        #3000;
        check(status_led == 4'b0011, "port 2 stays down without its clock");
        rx_clock_on[2] = 1'b1;
        #2000;
        rx_aligned[2] = 1'b1;
        #2000;
        check(status_led == 4'b0111 && down_seen == 4'b0100, "port 2 back, no other port went down");
        // port 1 rides out a short loss of alignment but not a long one
        rx_aligned[1] = 1'b0;
        #500;
        rx_aligned[1] = 1'b1;
        #2000;
        check(down_seen == 4'b0100, "500 ns without alignment is no retrain");
        rx_aligned[1] = 1'b0;
        #2000;
        check(down_seen == 4'b0110 && down_req == 4'b0000, "port 1 retrained");
        rx_aligned[1] = 1'b1;
        #1000;
        check(status_led == 4'b0111, "port 1 back");

        // a second loss while the last acknowledge still lingers
        ack_linger = 400;
        rx_aligned[1] = 1'b0;
        #2000;
        rx_aligned[1] = 1'b1;
        #1000;
        rx_aligned[1] = 1'b0;
        #2000;
        rx_aligned[1] = 1'b1;
        #5000;
        check(down_req == 4'b0000, "no down_req left");
        ack_linger = 0;
        check(status_led == 4'b0111, "port 1 back again");

        reg_write(16'h0006, 32'h0);
        expect_read(16'h0118, 32'd2, "port 1 retrains");
        expect_read(16'h0128, 32'd1, "port 2 retrains");
        expect_read(16'h0138, 32'd0, "port 3 retrains");

        // every counter of ports 0 and 3 and the output link in every cycle
        reg_write(16'h0006, 32'h0);
        take_port(0, 1'b1);
        take_port(3, 1'b1);
        take_tx(1'b1);
        @(posedge clk_core);
        flood_core <= 4'b1001;
        @(posedge clk_tx);
        flood_tx <= 1'b1;
        #5000;
        reg_write(16'h0006, 32'h0);
        take_port(0, 1'b0);
        check_flooded_port(0, snapshot_core_cycles, snapshot_core_cycles + 100);
        take_port(3, 1'b0);
        check_flooded_port(3, snapshot_core_cycles, snapshot_core_cycles + 100);
        check(port_delta[3][0] == port_delta[0][0], "ports 0 and 3 copied at different cycles");
        take_tx(1'b0);
        check_flooded_tx(snapshot_tx_cycles, snapshot_tx_cycles + 20);

        // the copy stands still while the counters run on
        #3000;
        expect_read(16'h0100, port_base[0][0] + port_delta[0][0], "port 0 records held while counting");
        expect_read(16'h0141, tx_base[1] + tx_delta[1], "output bytes held while counting");
        reg_write(16'h0006, 32'h0);
        take_port(0, 1'b0);
        check_flooded_port(0, snapshot_core_cycles, snapshot_core_cycles + 100);

        // exact totals once the flood stops
        @(posedge clk_core);
        flood_core <= 4'b0000;
        @(posedge clk_tx);
        flood_tx <= 1'b0;
        #1000;
        reg_write(16'h0006, 32'h0);
        take_port(0, 1'b0);
        check_flooded_port(0, flood_core_cycles, flood_core_cycles);
        take_port(3, 1'b0);
        check_flooded_port(3, flood_core_cycles, flood_core_cycles);
        take_tx(1'b0);
        check_flooded_tx(flood_tx_cycles, flood_tx_cycles);

        // a core reset clears the port and output counters, not the retrains
        reg_write(16'h0002, 32'h0000_0001);
        expect_read(16'h0100, 32'd0, "port 0 records read 0 in core reset");
        expect_read(16'h0141, 32'd0, "output bytes read 0 in core reset");
        reg_write(16'h0002, 32'h0000_0000);
        #2000;
        expect_read(16'h0119, 32'd0, "port 1 bytes cleared by the core reset");
        expect_read(16'h0140, 32'd0, "output frames cleared by the core reset");
        core_events(0, 2, 10'd9, 32'd3);
        reg_write(16'h0006, 32'h0);
        expect_read(16'h0100, 32'd2, "port 0 records restart at 0");
        expect_read(16'h0105, 32'd6, "port 0 lost restarts at 0");
        expect_read(16'h0109, 32'd18, "port 0 bytes restart at 0");
        expect_read(16'h0118, 32'd2, "port 1 retrains survive the core reset");

        // reads of write-only and reserved words
        expect_zero(16'h0004);
        expect_zero(16'h0006);
        expect_zero(16'h0008);
        expect_zero(16'h00FF);
        expect_zero(16'h010B);
        expect_zero(16'h013F);
        expect_zero(16'h0144);
        expect_zero(16'h0FFF);
        expect_zero(16'h1040);
        expect_zero(16'h2000);
        expect_zero(16'hFFFF);

        // writes to read-only words
        start_writes = table_writes;
        start_epochs = epochs;
        reg_read(16'h0005, refused_before);
        reg_write(16'h0000, 32'hFFFF_FFFF);
        reg_write(16'h0003, 32'hFFFF_FFFF);
        reg_write(16'h0005, 32'h0000_0000);
        reg_write(16'h0007, 32'h0000_0000);
        reg_write(16'h0100, 32'h0000_0000);
        expect_read(16'h0000, 32'h4A53_4346, "ID after a write to it");
        expect_read(16'h0005, refused_before, "TABLE_REFUSED unchanged by writes to read-only words");
        expect_read(16'h0007, 32'd18, "SLOTS after a write to it");
        expect_read(16'h0100, 32'd2, "counter copy unchanged by a write to it");
        check(table_writes == start_writes && epochs == start_epochs && !soft_rst_core &&
              soft_rst_port == 4'd0 && !soft_rst_tx, "writes to read-only words have no effect");

        // an unknown command, and transfers cut short
        spi_header(8'h05, 16'h0002);
        spi_word_out(32'h0000_003F);
        spi_end;
        check(!soft_rst_core && soft_rst_port == 4'd0 && !soft_rst_tx, "unknown command ignored");
        spi_cs_n = 1'b0;
        spi_byte(8'h02, discard);
        spi_byte(8'h00, discard);
        spi_end;
        start_writes = table_writes;
        write_cut(16'h1041, 32'h0000_0001);
        #1000;
        check(table_writes == start_writes, "table write cut one bit short reached the bus");
        spi_header(8'h03, 16'h0000);
        spi_byte(8'h00, discard);
        spi_byte(8'h00, discard);
        spi_end;
        expect_read(16'h0000, 32'h4A53_4346, "whole transfer after cut ones");

        // the same table word written twice
        start_writes = table_writes;
        reg_write(16'h1040, 32'hAAAA_0001);
        reg_write(16'h1040, 32'hAAAA_0002);
        #1000;
        check(table_writes == start_writes + 2 &&
              table_addr_log[start_writes] == 16'h1040 && table_data_log[start_writes] == 32'hAAAA_0001 &&
              table_addr_log[start_writes + 1] == 16'h1040 &&
              table_data_log[start_writes + 1] == 32'hAAAA_0002,
              "two writes to one table word reach the bus in order");

        // table writes, then a COMMIT inside a burst of control words
        start_writes = table_writes;
        start_epochs = epochs;
        spi_header(8'h02, 16'h107E);
        spi_word_out(32'h0000_0001);
        spi_word_out(32'h0000_0002);
        spi_word_out(32'h0000_0003);
        spi_end;
        spi_header(8'h02, 16'h0003);
        spi_word_out(32'hFFFF_FFFF);
        spi_word_out(32'h0000_0009);
        spi_word_out(32'h0000_0000);
        spi_end;
        check(table_writes == start_writes + 3 && table_addr_log[start_writes] == 16'h107E &&
              table_addr_log[start_writes + 2] == 16'h1080,
              "reserved table words go on the table bus like the others");
        check(epochs == start_epochs + 1 && commit_query_id == 4'd9, "COMMIT inside a burst");
        check(table_write_time < epoch_time, "table writes reach the bus ahead of the commit");
        #2000;
        reg_read(16'h0003, read_word);
        check(read_word[23:8] == 16'hFF90, "switch to query 9 complete");

        // a commit with the active query ID
        old_bank = commit_bank;
        start_epochs = epochs;
        reg_write(16'h0004, 32'h0000_0009);
        check(commit_bank == !old_bank && epochs == start_epochs + 1 && commit_query_id == 4'd9,
              "commit with the active ID switches banks");
        #2000;
        reg_read(16'h0003, read_word);
        check(read_word[23:8] == 16'hFF90, "switch with the active ID complete");

        // RESET and SNAPSHOT while a switch is pending
        engine_hold = 8'h08;
        reg_write(16'h0004, 32'h0000_000A);
        #2000;
        reg_read(16'h0005, refused_before);
        core_events(2, 4, 10'd1, 32'd1);
        reg_write(16'h0006, 32'h0);
        expect_read(16'h0120, 32'd4, "SNAPSHOT taken while a switch is pending");
        reg_write(16'h0002, 32'h0000_0020);
        check(soft_rst_tx, "RESET written while a switch is pending");
        reg_write(16'h0002, 32'h0000_0000);
        reg_write(16'h0000, 32'h0000_0000);
        expect_read(16'h0005, refused_before, "RESET, SNAPSHOT and ID writes not refused while pending");
        reg_read(16'h0003, read_word);
        check(read_word[8] && read_word[23:16] == 8'hF7, "switch still pending on engine 3");
        engine_hold = 8'h00;
        #2000;
        reg_read(16'h0003, read_word);
        check(read_word[23:8] == 16'hFFA0, "switch to query 10 complete");

        // SNAPSHOT and COMMIT during a core reset
        @(posedge clk_core);
        flood_core <= 4'b0001;
        reg_write(16'h0002, 32'h0000_0001);
        start_snapshots = core_snapshots;
        reg_write(16'h0006, 32'h0);
        reg_write(16'h0006, 32'h0);
        reg_write(16'h0004, 32'h0000_000B);
        expect_read(16'h0100, 32'd0, "port 0 records read 0 while the core is in reset");
        check(core_snapshots == start_snapshots, "no core snapshot while the core is in reset");
        reg_write(16'h0002, 32'h0000_0000);
        #3000;
        check(core_snapshots == start_snapshots + 1,
              "two SNAPSHOT writes held through a core reset are taken once");
        check(commit_query_id == 4'd10, "COMMIT refused in core reset");
        reg_read(16'h0100, read_word);
        $display("reg_smoke: snapshot held through the core reset copied %0d records", read_word);
        check(read_word > 0 && read_word < 100, "held SNAPSHOT copies the counts of the first sweep");

        // two SNAPSHOT writes in a row
        start_snapshots = core_snapshots;
        reg_write(16'h0006, 32'h0);
        reg_write(16'h0006, 32'h0);
        #1000;
        check(core_snapshots == start_snapshots + 2, "two SNAPSHOT writes in a row make two copies");
        reg_read(16'h0100, read_word);
        $display("reg_smoke: second of two snapshots copied %0d records, write at %0d",
                 read_word, snapshot_core_cycles - core_reset_mark);
        check(read_word + 2 >= snapshot_core_cycles - core_reset_mark &&
              read_word <= snapshot_core_cycles - core_reset_mark + 100,
              "copy is that of the second SNAPSHOT");
        @(posedge clk_core);
        flood_core <= 4'b0000;

        // SNAPSHOT during a transmit reset
        @(posedge clk_tx);
        flood_tx <= 1'b1;
        reg_write(16'h0002, 32'h0000_0020);
        start_snapshots    = core_snapshots;
        start_tx_snapshots = tx_snapshots;
        reg_write(16'h0006, 32'h0);
        expect_read(16'h0140, 32'd0, "output frames read 0 in transmit reset");
        check(tx_snapshots == start_tx_snapshots && core_snapshots == start_snapshots + 1,
              "port counters copied at once, output link held in transmit reset");
        reg_write(16'h0002, 32'h0000_0000);
        #1000;
        check(tx_snapshots == start_tx_snapshots + 1, "held SNAPSHOT taken when the transmit reset ends");
        reg_read(16'h0140, read_word);
        $display("reg_smoke: snapshot held through the transmit reset copied %0d frames", read_word);
        check(read_word > 0 && read_word < 16, "held SNAPSHOT copies the first transmit sweep");
        @(posedge clk_tx);
        flood_tx <= 1'b0;

        // port resets meeting the link monitors
        model_port_resets = 1'b1;
        #1000;
        check(status_led == 4'b0111, "ports 0 to 2 up before the port reset cases");
        for (port_index = 0; port_index < 4; port_index = port_index + 1)
            start_retrains[port_index] = retrain_pulses[port_index];

        reg_write(16'h0002, 32'h0000_0004);
        #3000;
        check(retrain_pulses[1] == start_retrains[1] + 1 && down_req == 4'd0 &&
              status_led == 4'b0101, "port held by RESET taken down by its monitor");
        reg_write(16'h0002, 32'h0000_0000);
        #2000;
        check(status_led == 4'b0111 && retrain_pulses[1] == start_retrains[1] + 1,
              "port back after RESET with one retrain");

        fork
            reg_write(16'h0002, 32'h0000_0004);
            begin
                #10100;
                rx_aligned[1] = 1'b0;
            end
        join
        $display("reg_smoke: RESET reached port 1 %0t after its link monitor's down_req",
                 reset_port_rose - monitor_req_rose);
        #3000;
        check(retrain_pulses[1] == start_retrains[1] + 2 && down_req == 4'd0,
              "RESET that meets a port-down gives one retrain");
        rx_aligned[1] = 1'b1;
        #1000;
        check(status_led[1] == 1'b0, "port stays down while RESET holds it");
        reg_write(16'h0002, 32'h0000_0000);
        #2000;
        check(status_led == 4'b0111 && retrain_pulses[1] == start_retrains[1] + 2,
              "port back after RESET and port-down together");

        rx_aligned[1] = 1'b0;
        #2000;
        check(retrain_pulses[1] == start_retrains[1] + 3 && down_req == 4'd0, "port 1 retraining");
        reg_write(16'h0002, 32'h0000_0004);
        rx_aligned[1] = 1'b1;
        #2000;
        check(status_led[1] == 1'b0 && retrain_pulses[1] == start_retrains[1] + 3,
              "RESET during a retrain holds the port with no second retrain");
        reg_write(16'h0002, 32'h0000_0000);
        #2000;
        check(status_led == 4'b0111 && retrain_pulses[1] == start_retrains[1] + 3,
              "port back after RESET during a retrain");

        reg_write(16'h0002, 32'h0000_0001);
        #2000;
        check(down_req == 4'b0111, "down requests wait while the core is in reset");
        reg_write(16'h0002, 32'h0000_0000);
        #3000;
        check(down_req == 4'd0 && status_led == 4'b0111, "ports back after the core reset");
        check(retrain_pulses[0] == start_retrains[0] + 1 && retrain_pulses[1] == start_retrains[1] + 4 &&
              retrain_pulses[2] == start_retrains[2] + 1 && retrain_pulses[3] == start_retrains[3],
              "core reset counts one retrain on every port that was up");
        reg_write(16'h0006, 32'h0);
        expect_read(16'h0118, 32'd6, "port 1 retrains after the port reset cases");
        expect_read(16'h0128, 32'd2, "port 2 retrains after the port reset cases");
        model_port_resets = 1'b0;

        if (errors == 0)
            $display("reg_smoke: PASS");
        else
            $display("reg_smoke: FAIL with %0d errors", errors);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("reg_smoke: FAIL, time-out");
        $finish;
    end

endmodule
