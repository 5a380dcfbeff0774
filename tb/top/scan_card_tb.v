// Self-checking testbench of the whole card, driven by a case directory
`timescale 1ns / 1fs
module scan_card_tb;

    // oscillator
    integer osc_ppm;
    reg     osc_25m;

    initial begin
        osc_25m = 1'b0;
        if ($value$plusargs("osc_ppm=%d", osc_ppm) == 0)
            osc_ppm = 0;
        /* verilator lint_off ZERODLY */
        forever #(20.0 * 1.0e6 / (1.0e6 + osc_ppm)) osc_25m = !osc_25m;
        /* verilator lint_on ZERODLY */
    end

    // card
    wire [3:0]  rx_clk_p;
    wire [15:0] rx_lane_p;
    wire [3:0]  rx_credit_p;
    wire        tx_clk_p;
    wire [7:0]  tx_lane_p;
    reg         tx_credit_p;
    reg         spi_sck;
    reg         spi_cs_n;
    reg         spi_mosi;
    wire        spi_miso;
    wire [3:0]  status_led;

    scan_card card (
        .rx_clk_p   (rx_clk_p),
        .rx_lane_p  (rx_lane_p),
        .rx_credit_p(rx_credit_p),
        .tx_clk_p   (tx_clk_p),
        .tx_lane_p  (tx_lane_p),
        .tx_credit_p(tx_credit_p),
        .spi_sck    (spi_sck),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .osc_25m    (osc_25m),
        .status_led (status_led)
    );

    // internal reset nets
    // The netlist has none of these names, so a gate-level run leaves them
    // tied off and cannot run the reset steps.
`ifdef SCAN_CARD_NETLIST
    wire [3:0] card_rx_reset = 4'd0;
    wire [3:0] card_rx_clock = 4'd0;
    wire       card_tx_reset = 1'b0;
    wire       card_tx_clock = 1'b0;
    wire       card_core_reset = 1'b0;
    wire       card_core_clock = 1'b0;
    wire       card_ctrl_reset = 1'b0;
    wire       card_ctrl_clock = 1'b0;
    wire       card_table_write = 1'b0;
`else
    wire [3:0] card_rx_reset = card.rst_rx;
    wire [3:0] card_rx_clock = card.clk_rx;
    wire       card_tx_reset = card.rst_tx;
    wire       card_tx_clock = card.clk_tx;
    wire       card_core_reset = card.rst_core;
    wire       card_core_clock = card.clk_core;
    wire       card_ctrl_reset = card.rst_ctrl;
    wire       card_ctrl_clock = card.clk_ctrl;
    wire       card_table_write = card.tbl_we;
`endif

    // storage ports
    // The defaults drift every port clock against the oscillator and skew
    // the lanes by up to three slots (30 bits). Plusargs override them.
    reg          start;
    wire [3:0]   sent_clock;
    wire [15:0]  sent_lanes;
    wire [127:0] frames_done;
    wire [127:0] frames_total;
    wire [127:0] sender_errors;

    storage_sender #(.PORT(0), .DEFAULT_PPM(100), .DEFAULT_SKEW("0:7:19:30")) port0 (
        .start(start), .credit_line(rx_credit_p[0]),
        .card_reset(card_rx_reset[0]), .card_clock(card_rx_clock[0]), .card_aligned(status_led[0]),
        .link_clock(sent_clock[0]), .lanes(sent_lanes[3:0]),
        .frames_done(frames_done[31:0]), .frames_total(frames_total[31:0]), .errors(sender_errors[31:0])
    );

    storage_sender #(.PORT(1), .DEFAULT_PPM(-100), .DEFAULT_SKEW("30:0:12:3")) port1 (
        .start(start), .credit_line(rx_credit_p[1]),
        .card_reset(card_rx_reset[1]), .card_clock(card_rx_clock[1]), .card_aligned(status_led[1]),
        .link_clock(sent_clock[1]), .lanes(sent_lanes[7:4]),
        .frames_done(frames_done[63:32]), .frames_total(frames_total[63:32]), .errors(sender_errors[63:32])
    );

    storage_sender #(.PORT(2), .DEFAULT_PPM(60), .DEFAULT_SKEW("11:0:30:5")) port2 (
        .start(start), .credit_line(rx_credit_p[2]),
        .card_reset(card_rx_reset[2]), .card_clock(card_rx_clock[2]), .card_aligned(status_led[2]),
        .link_clock(sent_clock[2]), .lanes(sent_lanes[11:8]),
        .frames_done(frames_done[95:64]), .frames_total(frames_total[95:64]), .errors(sender_errors[95:64])
    );

    storage_sender #(.PORT(3), .DEFAULT_PPM(-40), .DEFAULT_SKEW("4:30:0:17")) port3 (
        .start(start), .credit_line(rx_credit_p[3]),
        .card_reset(card_rx_reset[3]), .card_clock(card_rx_clock[3]), .card_aligned(status_led[3]),
        .link_clock(sent_clock[3]), .lanes(sent_lanes[15:12]),
        .frames_done(frames_done[127:96]), .frames_total(frames_total[127:96]), .errors(sender_errors[127:96])
    );

    // board channel, a plain wire unless the case has channel.txt
    genvar bp;
    generate
        for (bp = 0; bp < 4; bp = bp + 1) begin : board
            lane_channel #(.PORT(bp)) channel (
                .frames_done(frames_done[32*bp +: 32]),
                .clock_in   (sent_clock[bp]),
                .lanes_in   (sent_lanes[4*bp +: 4]),
                .clock_out  (rx_clk_p[bp]),
                .lanes_out  (rx_lane_p[4*bp +: 4])
            );
        end
    endgenerate

    function integer port_done;
        input integer port;
        begin
            port_done = frames_done[32*port +: 32];
        end
    endfunction

    function integer port_total;
        input integer port;
        begin
            port_total = frames_total[32*port +: 32];
        end
    endfunction

    function all_done;
        input integer least;
        integer p;
        begin
            all_done = 1;
            for (p = 0; p < 4; p = p + 1)
                if (port_done(p) < least && port_done(p) < port_total(p))
                    all_done = 0;
        end
    endfunction

    // run state
    reg [8*512-1:0] case_dir;
    reg [8*600-1:0] path;
    integer failures;
    integer checks;
    real    start_time;
    integer log_file;
    integer training_file;

    initial begin
        training_file = 0;
        failures = 0;
        checks = 0;
        start = 1'b0;
        start_time = 0.0;
        log_file = 0;
        if ($value$plusargs("case=%s", case_dir) == 0) begin
            $display("FAIL no +case");
            $finish;
        end
        if ($value$plusargs("log=%s", path) != 0) begin
            $sformat(path, "%0s/tb_log.txt", path);
            log_file = $fopen(path, "w");
            if (log_file == 0)
                $display("FAIL cannot open the run log");
            if ($value$plusargs("log=%s", path) != 0) begin
                $sformat(path, "%0s/training_log.txt", path);
                training_file = $fopen(path, "w");
            end
        end
    end

    reg [8*240-1:0] message;

    task fail;
        input [8*240-1:0] text;
        begin
            $display("FAIL %0.3f us: %0s", $realtime / 1000.0, text);
            failures = failures + 1;
        end
    endtask

    // host credit, 64 ns a bit, messages back to back with two idle bits
    localparam real CREDIT_BIT_NS = 64.0;
    localparam integer MAX_LIMITS = 64;

    real       limit_time [0:MAX_LIMITS-1];
    reg [31:0] limit_value [0:MAX_LIMITS-1];
    integer    limit_total;

    task load_limits;
        // the generator's banner line is skipped
        /* verilator lint_off UNUSEDSIGNAL */
        reg [8*1024-1:0] line;
        /* verilator lint_on UNUSEDSIGNAL */
        reg [8*16-1:0]   token;
        integer file, status, time_ns;
        reg [31:0] limit;
        begin
            limit_total = 0;
            $sformat(path, "%0s/tx_credit.txt", case_dir);
            file = $fopen(path, "r");
            if (file == 0) begin
                fail("cannot open tx_credit.txt");
            end else begin
                status = $fgets(line, file);
                token = "";
                while (token != "end") begin
                    status = $fscanf(file, "%s", token);
                    if (status != 1) begin
                        fail("tx_credit.txt ends without end");
                        token = "end";
                    end else if (token == "limit" && limit_total < MAX_LIMITS) begin
                        status = $fscanf(file, "%d %h", time_ns, limit);
                        if (status != 2)
                            fail("a limit line of tx_credit.txt cannot be read");
                        limit_time[limit_total] = time_ns;
                        limit_value[limit_total] = limit;
                        limit_total = limit_total + 1;
                    end else if (token != "end") begin
                        fail("tx_credit.txt has an unknown line");
                        token = "end";
                    end
                end
                $fclose(file);
            end
        end
    endtask

    function [7:0] crc8_step;
        input [7:0] crc;
        input [7:0] value;
        integer i;
        reg [7:0] c;
        begin
            c = crc ^ value;
            for (i = 0; i < 8; i = i + 1)
                c = c[7] ? {c[6:0], 1'b0} ^ 8'h07 : {c[6:0], 1'b0};
            crc8_step = c;
        end
    endfunction

    // A transmit reset cuts the message on the line, and the next one starts
    // at the release, so its start bit meets the first tx cycle. The line
    // stays high for at least 12 bits after a cut message, as the interface
    // asks, so a reset shorter than that starts it later.
    localparam real CUT_IDLE_NS = 12 * CREDIT_BIT_NS;

    real    host_cut_time;
    reg     host_cut;
    reg     host_access;
    integer tx_cycles;
    integer tx_release_cycle;
    real    tx_release_time;

    initial begin
        tx_cycles = 0;
        tx_release_cycle = 0;
        tx_release_time = 0.0;
        host_access = 1'b0;
    end

    // Cycle counts advance before any register of that edge, so a release
    // seen at an edge reads a count that already holds it.
    /* verilator lint_off BLKSEQ */
    always @(posedge card_tx_clock)
        tx_cycles = tx_cycles + 1;
    /* verilator lint_on BLKSEQ */

    task send_credit_bit;
        input value;
        begin
            if (card_tx_reset === 1'b1 && !host_cut) begin
                host_cut = 1'b1;
                host_cut_time = $realtime;
            end
            if (!host_cut && host_access) begin
                host_access = 1'b0;
                $display("access transmit: credit start bit %0.3f ns after the transmit reset fell, tx cycle %0d",
                         $realtime - tx_release_time, tx_cycles - tx_release_cycle + 1);
                if (log_file != 0)
                    $fwrite(log_file, "tx_release %0.3f %0d\n", tx_release_time, tx_cycles - tx_release_cycle + 1);
            end
            if (!host_cut) begin
                tx_credit_p = value;
                #(CREDIT_BIT_NS);
            end
        end
    endtask

    task send_credit_character;
        input [7:0] value;
        integer i;
        begin
            send_credit_bit(1'b0);
            for (i = 0; i < 8; i = i + 1)
                send_credit_bit(value[i]);
            send_credit_bit(1'b1);
        end
    endtask

    reg [31:0] host_limit;
    reg [7:0]  host_crc;
    integer    host_messages;
    integer    l;

    initial begin
        tx_credit_p = 1'b1;
        host_messages = 0;
        host_cut = 1'b0;
        host_cut_time = 0.0;
        load_limits;
        wait (start);
        forever begin
            host_limit = 32'd0;
            for (l = 0; l < limit_total; l = l + 1)
                if ($realtime - start_time >= limit_time[l])
                    host_limit = limit_value[l];
            host_crc = 8'd0;
            for (l = 0; l < 4; l = l + 1)
                host_crc = crc8_step(host_crc, host_limit[8*l +: 8]);

            send_credit_character(8'hA5);
            for (l = 0; l < 4; l = l + 1)
                send_credit_character(host_limit[8*l +: 8]);
            send_credit_character(host_crc);
            // The card can take a message from the middle of its stop bit
            if (!host_cut) begin
                if (log_file != 0)
                    $fwrite(log_file, "host %0.3f %0d\n", $realtime - CREDIT_BIT_NS / 2.0, host_limit);
                send_credit_bit(1'b1);
                send_credit_bit(1'b1);
            end
            if (!host_cut)
                host_messages = host_messages + 1;

            if (host_cut) begin
                tx_credit_p = 1'b1;
                while (card_tx_reset === 1'b1)
                    @(card_tx_reset);
                tx_release_cycle = tx_cycles;
                tx_release_time = $realtime;
                /* verilator lint_off ZERODLY */
                if ($realtime < host_cut_time + CUT_IDLE_NS)
                    #(host_cut_time + CUT_IDLE_NS - $realtime);
                /* verilator lint_on ZERODLY */
                host_cut = 1'b0;
                host_access = 1'b1;
            end
        end
    end

    // storage credit lines after a transmit reset
    // Every release is logged with the line's last rise and its first fall
    // after the release, or with -1 when no message follows before the next
    // reset or the end of the run.
    reg  [3:0] gap_pending;
    real       gap_release;

    initial begin
        gap_pending = 4'd0;
        gap_release = 0.0;
    end

    task log_credit_gap;
        input integer port;
        input real    rise;
        input real    fall;
        begin
            if (log_file != 0)
                $fwrite(log_file, "credit_gap %0d %0.3f %0.3f %0.3f\n", port, gap_release, rise, fall);
            gap_pending[port] = 1'b0;
        end
    endtask

    task close_credit_gaps;
        integer p;
        begin
            for (p = 0; p < 4; p = p + 1)
                if (gap_pending[p])
                    log_credit_gap(p, -1.0, -1.0);
        end
    endtask

    /* verilator lint_off BLKSEQ */
    always @(negedge card_tx_reset) begin
        close_credit_gaps;
        gap_release = $realtime;
        gap_pending = 4'hf;
    end

    genvar cp;
    generate
        for (cp = 0; cp < 4; cp = cp + 1) begin : credit_gap
            real rise;

            initial rise = 0.0;

            always @(posedge rx_credit_p[cp])
                rise = $realtime;

            always @(negedge rx_credit_p[cp])
                if (gap_pending[cp])
                    log_credit_gap(cp, rise, $realtime);
        end
    endgenerate
    /* verilator lint_on BLKSEQ */

    // output link capture
    // Data and the forwarded clock leave the card on the same edge, so the
    // capture samples a quarter clock period after each edge, where a board
    // receiver would center its sampling.
    localparam real SAMPLE_DELAY_NS = 1.0;

    integer capture_file;
    integer captured;
    integer capture_unknown;
    reg     capturing;

    // A golden capture can be replayed in place of the card's output to test
    // the capture and check path alone.
    reg [8*512-1:0] replay_name;
    integer replay_file;
    reg     replay_clock;
    reg [7:0] replay_lanes;
    reg     replay_done;
    integer replay_status;
    reg     replaying;

    wire       link_clock = replaying ? replay_clock : tx_clk_p;
    wire [7:0] link_lanes = replaying ? replay_lanes : tx_lane_p;

    initial begin
        captured = 0;
        capture_unknown = 0;
        capture_file = 0;
        capturing = 1'b0;
        replay_clock = 1'b0;
        replay_lanes = 8'd0;
        replay_done = 1'b0;
        replaying = $value$plusargs("replay=%s", replay_name) != 0;
        if ($value$plusargs("capture=%s", path) == 0) begin
            fail("no +capture");
        end else begin
            capture_file = $fopen(path, "w");
            if (capture_file == 0)
                fail("cannot open the capture file");
            else
                capturing = 1'b1;
        end

        if (replaying) begin
            // The replayed card starts no frame before it has credit
            wait (host_messages > 0);
            replay_file = $fopen(replay_name, "r");
            if (replay_file == 0) begin
                fail("cannot open the replay file");
                replay_done = 1'b1;
            end
            while (!replay_done) begin
                replay_status = $fscanf(replay_file, "%h", replay_lanes);
                if (replay_status != 1) begin
                    replay_done = 1'b1;
                end else begin
                    replay_clock = !replay_clock;
                    #(2.0);
                end
            end
            capturing = 1'b0;
        end
    end

    // Sample times go to the run log at every gap in the clock and every
    // 4096 samples, which is enough to time each frame.
    real last_sample;

    initial last_sample = 0.0;

    always @(link_clock)
        if (capturing) begin
            #(SAMPLE_DELAY_NS);
            if (capturing) begin
                $fwrite(capture_file, "%h\n", link_lanes);
                if (log_file != 0 && (captured % 4096 == 0 || $realtime - last_sample > 3.0))
                    $fwrite(log_file, "sample %0d %0.3f\n", captured, $realtime);
                last_sample = $realtime;
                captured = captured + 1;
                if ($isunknown(link_lanes)) begin
                    if (capture_unknown == 0)
                        fail("unknown bit on tx_lane_p");
                    capture_unknown = capture_unknown + 1;
                end
            end
        end

    // control outputs must never be unknown once the card is out of reset
    reg     armed;
    integer unknown_outputs;

    integer unknown_miso;

    initial begin
        armed = 1'b0;
        unknown_outputs = 0;
        unknown_miso = 0;
    end

    reg [16:0] outputs_seen;

    always @(armed or tx_clk_p or tx_lane_p or rx_credit_p or status_led) begin
        outputs_seen = {tx_clk_p, tx_lane_p, rx_credit_p, status_led};
        if (armed && $isunknown(outputs_seen)) begin
            if (unknown_outputs == 0)
                $display("FAIL %0.3f us: unknown control output, tx_clk_p tx_lane_p rx_credit_p status_led %b",
                         $realtime / 1000.0, outputs_seen);
            unknown_outputs = unknown_outputs + 1;
        end
    end

    // port status and retrains
    real    led_fall [0:3];
    real    led_rise [0:3];
    reg     [3:0] led_last;
    integer retrain_waiting [0:3];
    integer lp;

    initial begin
        led_last = 4'd0;
        for (lp = 0; lp < 4; lp = lp + 1) begin
            led_fall[lp] = -1.0;
            led_rise[lp] = -1.0;
            retrain_waiting[lp] = 0;
        end
    end

    always @(status_led) begin
        for (lp = 0; lp < 4; lp = lp + 1)
            if ((status_led[lp] === 1'b1) != led_last[lp]) begin
                if (led_last[lp])
                    led_fall[lp] = $realtime;
                else
                    led_rise[lp] = $realtime;
                led_last[lp] = !led_last[lp];
                if (log_file != 0)
                    $fwrite(log_file, "led %0d %0d %0.3f\n", lp, led_last[lp], $realtime);
            end
    end

    function integer sender_disturbances;
        input integer port;
        case (port)
            0: sender_disturbances = port0.disturbances;
            1: sender_disturbances = port1.disturbances;
            2: sender_disturbances = port2.disturbances;
            default: sender_disturbances = port3.disturbances;
        endcase
    endfunction

    function real sender_disturb_start;
        input integer port;
        case (port)
            0: sender_disturb_start = port0.disturb_start;
            1: sender_disturb_start = port1.disturb_start;
            2: sender_disturb_start = port2.disturb_start;
            default: sender_disturb_start = port3.disturb_start;
        endcase
    endfunction

    function real sender_disturb_end;
        input integer port;
        case (port)
            0: sender_disturb_end = port0.disturb_end;
            1: sender_disturb_end = port1.disturb_end;
            2: sender_disturb_end = port2.disturb_end;
            default: sender_disturb_end = port3.disturb_end;
        endcase
    endfunction

    function sender_began_aligned;
        input integer port;
        case (port)
            0: sender_began_aligned = port0.began_aligned;
            1: sender_began_aligned = port1.began_aligned;
            2: sender_began_aligned = port2.began_aligned;
            default: sender_began_aligned = port3.began_aligned;
        endcase
    endfunction

    function real sender_first_frame;
        input integer port;
        case (port)
            0: sender_first_frame = port0.first_frame_time;
            1: sender_first_frame = port1.first_frame_time;
            2: sender_first_frame = port2.first_frame_time;
            default: sender_first_frame = port3.first_frame_time;
        endcase
    endfunction

    // A retrain runs from the end of the disturbance (clock restart, slip or
    // reset release) to the port's status_led rising again, and on to the
    // first data frame that the port is granted credit for. A disturbance
    // while the port trains has no drop to wait for, and a retrain that
    // another disturbance cuts before status_led is back is not timed.
    task automatic watch_retrains;
        input integer port;
        integer seen;
        reg     aligned;
        real    began, ended, deadline, rose;
        begin
            seen = 0;
            forever begin
                while (sender_disturbances(port) <= seen)
                    #(100.0);
                seen = seen + 1;
                began = sender_disturb_start(port);
                ended = sender_disturb_end(port);
                aligned = sender_began_aligned(port);
                retrain_waiting[port] = 1;

                deadline = ended + 100000.0;
                while (aligned && led_fall[port] < began && $realtime < deadline
                       && sender_disturbances(port) == seen)
                    #(100.0);
                while ((!aligned || led_fall[port] >= began) && led_rise[port] < ended
                       && $realtime < deadline + 900000.0 && sender_disturbances(port) == seen)
                    #(100.0);
                if (led_rise[port] < ended && sender_disturbances(port) > seen) begin
                    $display("retrain port %0d: cut by another disturbance at %0.3f us", port,
                             sender_disturb_start(port) / 1000.0);
                    rose = -2.0;
                end else if (aligned && led_fall[port] < began) begin
                    $display("retrain port %0d: status_led did not drop", port);
                    rose = -1.0;
                end else if (led_rise[port] < ended) begin
                    $display("retrain port %0d: status_led not back after 1 ms", port);
                    rose = -1.0;
                end else begin
                    rose = led_rise[port];
                    $display("retrain port %0d %0.3f us", port, (rose - ended) / 1000.0);
                end
                if (log_file != 0)
                    $fwrite(log_file, "retrain %0d %0.3f %0.3f %0.3f\n", port, began, ended, rose);

                retrain_waiting[port] = 2;
                while (rose > -1.5 && sender_first_frame(port) < 0.0 && sender_disturbances(port) == seen
                       && port_done(port) < port_total(port))
                    #(100.0);
                if (rose < -1.5) begin
                    retrain_waiting[port] = 0;
                end else if (sender_first_frame(port) >= 0.0 && sender_disturbances(port) == seen) begin
                    $display("retrain port %0d first frame %0.3f us", port,
                             (sender_first_frame(port) - ended) / 1000.0);
                    if (log_file != 0)
                        $fwrite(log_file, "granted %0d %0.3f %0.3f\n", port, ended, sender_first_frame(port));
                end else begin
                    $display("retrain port %0d: no data frame after it", port);
                end
                retrain_waiting[port] = 0;
            end
        end
    endtask

    initial watch_retrains(0);
    initial watch_retrains(1);
    initial watch_retrains(2);
    initial watch_retrains(3);

    // SPI master, mode 0 at 5 MHz
    localparam real SCK_HALF_NS = 100.0;
    localparam real CS_HIGH_NS = 500.0;
    localparam integer MAX_BURST = 256;

    reg [31:0] burst_words [0:MAX_BURST-1];
    integer    transfers;
    real       sck_last_rise;

    // After a data-path reset the testbench holds the reset itself until the
    // next transfer is under way, and releases it just before the rising
    // SCK edge that fetches a read word or completes a written word. That
    // edge then meets the first core cycle after the release.
    reg     core_access;
    reg     ctrl_access;
    reg     table_access;
    integer core_cycles;
    integer core_release_cycle;
    integer ctrl_cycles;
    integer ctrl_release_cycle;

    initial begin
        core_access = 1'b0;
        ctrl_access = 1'b0;
        table_access = 1'b0;
        core_cycles = 0;
        core_release_cycle = 0;
        ctrl_cycles = 0;
        ctrl_release_cycle = 0;
    end

    /* verilator lint_off BLKSEQ */
    always @(posedge card_core_clock) begin
        core_cycles = core_cycles + 1;
        if (table_access && card_table_write === 1'b1) begin
            table_access = 1'b0;
            $display("access core: table write taken in core cycle %0d after the release",
                     core_cycles - core_release_cycle + 1);
        end
    end

    always @(posedge card_ctrl_clock)
        ctrl_cycles = ctrl_cycles + 1;
    /* verilator lint_on BLKSEQ */

    // Data-path resets after the start, from the rise to the fall of rst_core
    real core_reset_rise;

    initial core_reset_rise = 0.0;

    always @(posedge card_core_reset)
        core_reset_rise <= $realtime;

    always @(negedge card_core_reset)
        if (start && log_file != 0)
            $fwrite(log_file, "core_reset %0.3f %0.3f\n", core_reset_rise, $realtime);

    task release_core;
        input [8*16-1:0] what;
        begin
`ifndef SCAN_CARD_NETLIST
            release card.soft_rst_core;
`endif
            while (card_core_reset === 1'b1)
                @(card_core_reset);
            core_release_cycle = core_cycles;
            core_access = 1'b0;
            $display("access core: %0s at the core reset release, core cycle %0d", what,
                     core_cycles - core_release_cycle + 1);
            if (log_file != 0)
                $fwrite(log_file, "core_release %0.3f %0d\n", $realtime, core_cycles - core_release_cycle + 1);
        end
    endtask

    task spi_byte;
        input  [7:0] out_value;
        output [7:0] in_value;
        input        hold_last;
        integer i;
        begin
            for (i = 7; i >= 0; i = i - 1) begin
                spi_mosi = out_value[i];
                #(SCK_HALF_NS);
                if (hold_last && i == 0 && core_access)
                    release_core("SCK edge");
                spi_sck = 1'b1;
                sck_last_rise = $realtime;
                in_value[i] = spi_miso;
                if ($isunknown(spi_miso)) begin
                    if (unknown_miso == 0)
                        $display("FAIL %0.3f us: unknown spi_miso while selected", $realtime / 1000.0);
                    unknown_miso = unknown_miso + 1;
                end
                #(SCK_HALF_NS);
                spi_sck = 1'b0;
            end
        end
    endtask

    task spi_select;
        begin
            if (ctrl_access) begin
                ctrl_access = 1'b0;
                $display("access control: spi_cs_n falls in ctrl cycle %0d after the control reset release",
                         ctrl_cycles - ctrl_release_cycle + 1);
                if (log_file != 0)
                    $fwrite(log_file, "ctrl_release %0.3f %0d\n", $realtime, ctrl_cycles - ctrl_release_cycle + 1);
            end
            spi_cs_n = 1'b0;
            #(SCK_HALF_NS);
        end
    endtask

    task spi_release;
        begin
            #(SCK_HALF_NS);
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            #(CS_HIGH_NS);
            transfers = transfers + 1;
        end
    endtask

    task spi_write;
        input [15:0] address;
        input integer count;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [7:0]  ignored;
        /* verilator lint_on UNUSEDSIGNAL */
        integer i, b;
        begin
            if (core_access && (address[15:12] == 4'h1 || address[15:12] == 4'h2))
                table_access = 1'b1;
            spi_select;
            spi_byte(8'h02, ignored, 1'b0);
            spi_byte(address[15:8], ignored, 1'b0);
            spi_byte(address[7:0], ignored, 1'b0);
            for (i = 0; i < count; i = i + 1)
                for (b = 3; b >= 0; b = b - 1)
                    spi_byte(burst_words[i][8*b +: 8], ignored, i == 0 && b == 0);
            spi_release;
        end
    endtask

    task spi_read;
        input [15:0] address;
        input integer count;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [7:0]  ignored;
        /* verilator lint_on UNUSEDSIGNAL */
        reg   [7:0]  value;
        integer i, b;
        begin
            spi_select;
            spi_byte(8'h03, ignored, 1'b0);
            spi_byte(address[15:8], ignored, 1'b0);
            spi_byte(address[7:0], ignored, 1'b0);
            spi_byte(8'h00, ignored, 1'b1);
            for (i = 0; i < count; i = i + 1)
                for (b = 3; b >= 0; b = b - 1) begin
                    spi_byte(8'h00, value, 1'b0);
                    burst_words[i][8*b +: 8] = value;
                end
            spi_release;
        end
    endtask

    // watchdog
    // A wait that sees no frame sent on any port for stall_us fails, and so
    // does a run longer than limit_us.
    integer stall_us;
    integer limit_us;
    real    last_progress;
    integer progress_mark;

    wire [31:0] frames_sent_total = frames_done[31:0] + frames_done[63:32] + frames_done[95:64]
                                    + frames_done[127:96];

    task report_ports;
        integer p;
        begin
            for (p = 0; p < 4; p = p + 1)
                $display("port %0d: %0d of %0d frames sent", p, port_done(p), port_total(p));
            $display("port credit limits %0d %0d %0d %0d, credit messages %0d %0d %0d %0d",
                     port0.credit_limit, port1.credit_limit, port2.credit_limit, port3.credit_limit,
                     port0.credit_messages, port1.credit_messages, port2.credit_messages,
                     port3.credit_messages);
            $display("sync frames %0d %0d %0d %0d, host credit messages %0d, captured %0d samples",
                     port0.sync_sent, port1.sync_sent, port2.sync_sent, port3.sync_sent,
                     host_messages, captured);
        end
    endtask

    task finish_run;
        integer p;
        begin
            if (capture_file != 0) begin
                capturing = 1'b0;
                $fclose(capture_file);
                capture_file = 0;
            end
            for (p = 0; p < 4; p = p + 1)
                failures = failures + sender_errors[32*p +: 32];
            if (unknown_outputs + unknown_miso > 0)
                $display("FAIL unknown control outputs seen %0d times, spi_miso %0d times",
                         unknown_outputs, unknown_miso);
            failures = failures + unknown_outputs + unknown_miso;
            report_ports;
            close_credit_gaps;
            for (p = 0; p < 4; p = p + 1)
                if (retrain_waiting[p] == 1)
                    $display("retrain port %0d: status_led not back by the end of the run", p);
                else if (retrain_waiting[p] == 2)
                    $display("retrain port %0d: no data frame after it by the end of the run", p);
            if (log_file != 0)
                $fclose(log_file);
            if (training_file != 0)
                $fclose(training_file);
            $display("scan_card_tb: simulated %0.3f us, %0d SPI transfers, %0d register checks",
                     $realtime / 1000.0, transfers, checks);
            if (failures == 0)
                $display("scan_card_tb: PASS");
            else
                $display("scan_card_tb: FAIL, %0d failures", failures);
            $finish;
        end
    endtask

    initial begin
        if ($value$plusargs("limit_us=%d", limit_us) == 0)
            limit_us = 20000;
        /* verilator lint_off ZERODLY */
        #(limit_us * 1000.0);
        /* verilator lint_on ZERODLY */
        $sformat(message, "run limit of %0d us reached", limit_us);
        fail(message);
        finish_run;
    end

    task wait_for_frames;
        input integer least;
        input [8*16-1:0] step;
        begin
            last_progress = $realtime;
            progress_mark = frames_sent_total;
            while (!all_done(least)) begin
                #(100.0);
                if (frames_sent_total != progress_mark) begin
                    progress_mark = frames_sent_total;
                    last_progress = $realtime;
                end else if ($realtime - last_progress > stall_us * 1000.0) begin
                    $sformat(message, "%0s: no frame sent for %0d us", step, stall_us);
                    fail(message);
                    finish_run;
                end
            end
        end
    endtask

    // register script
    /* verilator lint_off UNUSEDSIGNAL */
    reg [8*1024-1:0] line;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [8*16-1:0]   token;
    integer          script;
    integer          status;
    reg [15:0]       address;
    integer          count;
    integer          value;
    integer          i;
    reg [31:0]       expected [0:MAX_BURST-1];
    reg [31:0]       mask [0:MAX_BURST-1];
    reg [31:0]       word;
    reg [31:0]       word_mask;
    reg [15:0]       register_address;
    reg [31:0]       poll_mask;
    reg [31:0]       poll_value;
    real             deadline;
    reg [3:0]        led_before;
    integer          settle_us;
    integer          tail_us;

    initial begin
        spi_sck = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        transfers = 0;
        sck_last_rise = 0.0;
        if ($value$plusargs("stall_us=%d", stall_us) == 0)
            stall_us = 500;
        if ($value$plusargs("settle_us=%d", settle_us) == 0)
            settle_us = 10;

        // A longer tail after wait_done is for diagnosis only, and a run that
        // needs it has failed its case.
        if ($value$plusargs("tail_us=%d", tail_us) == 0)
            tail_us = 0;

        $sformat(path, "%0s/spi.txt", case_dir);
        script = $fopen(path, "r");
        if (script == 0) begin
            fail("cannot open spi.txt");
            finish_run;
        end
        status = $fgets(line, script);

        // The PLL model locks 2 us after the oscillator starts
        /* verilator lint_off ZERODLY */
        #(settle_us * 1000.0);
        /* verilator lint_on ZERODLY */
        armed = 1'b1;

        token = "";
        while (token != "end") begin
            status = $fscanf(script, "%s", token);
            if (status == 1 && core_access && token != "write" && token != "read" && token != "commit"
                && token != "poll")
                release_core("no transfer");
            if (status != 1) begin
                fail("spi.txt ends without end");
                token = "end";
            end else if (token == "reset") begin
                status = $fscanf(script, "%h %d", word, value);
                if (status != 2 || word > 32'h3F) begin
                    fail("a reset step cannot be read");
                    finish_run;
                end
`ifdef SCAN_CARD_NETLIST
                fail("reset steps need the card's internal reset nets");
                finish_run;
`endif
                burst_words[0] = word;
                deadline = $realtime;
                led_before = status_led;
                spi_write(16'h0002, 1);
                if (training_file != 0)
                    $fwrite(training_file, "reset %h %0.3f %0.3f %b\n", word[7:0], deadline, $realtime, led_before);
                /* verilator lint_off ZERODLY */
                #(value * 1.0);
                /* verilator lint_on ZERODLY */
`ifndef SCAN_CARD_NETLIST
                if (word[0])
                    force card.soft_rst_core = 1'b1;
`endif
                burst_words[0] = 32'd0;
                spi_write(16'h0002, 1);
                core_access = word[0];
            end else if (token == "reset_ctrl") begin
                status = $fscanf(script, "%d", value);
                if (status != 1) begin
                    fail("a reset_ctrl step cannot be read");
                    finish_run;
                end
`ifdef SCAN_CARD_NETLIST
                fail("reset steps need the card's internal reset nets");
                finish_run;
`else
                force card.ctrl_reset.rst_in = 1'b1;
                if (training_file != 0)
                    $fwrite(training_file, "reset 40 %0.3f %0.3f %b\n", $realtime, $realtime, status_led);
                /* verilator lint_off ZERODLY */
                #(value * 1.0);
                /* verilator lint_on ZERODLY */
                release card.ctrl_reset.rst_in;
`endif
                while (card_ctrl_reset === 1'b1)
                    @(card_ctrl_reset);
                ctrl_release_cycle = ctrl_cycles;
                ctrl_access = 1'b1;
            end else if (token == "write") begin
                status = $fscanf(script, "%h %d", address, count);
                if (status != 2 || count < 1 || count > MAX_BURST) begin
                    fail("a write step cannot be read");
                    finish_run;
                end
                for (i = 0; i < count; i = i + 1) begin
                    status = $fscanf(script, "%h", word);
                    burst_words[i] = word;
                end
                spi_write(address[15:0], count);
                if (log_file != 0 && address[15:0] <= 16'h0006 && address[15:0] + count[15:0] > 16'h0006)
                    $fwrite(log_file, "snapshot %0.3f\n", $realtime - 2.0 * SCK_HALF_NS - CS_HIGH_NS);
            end else if (token == "read") begin
                status = $fscanf(script, "%h %d", address, count);
                if (status != 2 || count < 1 || count > MAX_BURST) begin
                    fail("a read step cannot be read");
                    finish_run;
                end
                for (i = 0; i < count; i = i + 1) begin
                    status = $fscanf(script, "%h %h", word, word_mask);
                    expected[i] = word;
                    mask[i] = word_mask;
                end
                spi_read(address[15:0], count);
                for (i = 0; i < count; i = i + 1) begin
                    checks = checks + 1;
                    register_address = address[15:0] + i[15:0];
                    if (log_file != 0)
                        $fwrite(log_file, "read %0.3f %04x %08x\n", $realtime, register_address, burst_words[i]);
                    if (((burst_words[i] ^ expected[i]) & mask[i]) != 0) begin
                        $sformat(message, "register 0x%04x read 0x%08x, expected 0x%08x in mask 0x%08x",
                                 register_address, burst_words[i], expected[i], mask[i]);
                        fail(message);
                    end
                end
            end else if (token == "record") begin
                // read for the training check, which compares the words
                status = $fscanf(script, "%h %d", address, count);
                if (status != 2 || count < 1 || count > MAX_BURST) begin
                    fail("a record step cannot be read");
                    finish_run;
                end
                deadline = $realtime;
                spi_read(address[15:0], count);
                for (i = 0; i < count; i = i + 1) begin
                    register_address = address[15:0] + i[15:0];
                    $display("register 0x%04x 0x%08x", register_address, burst_words[i]);
                    if (training_file != 0)
                        $fwrite(training_file, "register %04x %08x %0.3f\n", register_address, burst_words[i],
                                deadline);
                end
            end else if (token == "commit") begin
                status = $fscanf(script, "%d", value);
                burst_words[0] = value;
                spi_write(16'h0004, 1);
                $display("commit %0d at %0.3f us, ports at %0d %0d %0d %0d frames", value,
                         $realtime / 1000.0, port_done(0), port_done(1), port_done(2), port_done(3));

                // The rising SCK edge that completes the word is the commit time of the switch rule
                if (log_file != 0)
                    $fwrite(log_file, "commit %0.3f %0d\n", sck_last_rise, value);
            end else if (token == "poll") begin
                status = $fscanf(script, "%h %h %h %d", address, poll_mask, poll_value, value);
                if (status != 4) begin
                    fail("a poll step cannot be read");
                    finish_run;
                end
                deadline = $realtime + value;
                spi_read(address[15:0], 1);
                while (((burst_words[0] ^ poll_value) & poll_mask) != 0 && $realtime < deadline)
                    spi_read(address[15:0], 1);
                checks = checks + 1;
                if (((burst_words[0] ^ poll_value) & poll_mask) != 0) begin
                    $sformat(message, "poll of register 0x%04x timed out after %0d ns, read 0x%08x, mask 0x%08x",
                             address[15:0], value, burst_words[0], poll_mask);
                    fail(message);
                end
            end else if (token == "start") begin
                start_time = $realtime;
                start = 1'b1;
                if (log_file != 0)
                    $fwrite(log_file, "start %0.3f\n", $realtime);
            end else if (token == "wait_frames") begin
                status = $fscanf(script, "%d", value);
                $display("wait_frames %0d from %0.3f us, ports at %0d %0d %0d %0d frames", value,
                         $realtime / 1000.0, port_done(0), port_done(1), port_done(2), port_done(3));
                wait_for_frames(value, "wait_frames");
            end else if (token == "wait") begin
                status = $fscanf(script, "%d", value);
                /* verilator lint_off ZERODLY */
                #(value * 1.0);
                /* verilator lint_on ZERODLY */
            end else if (token == "wait_done") begin
                status = $fscanf(script, "%d", value);
                wait_for_frames(32'h7FFFFFFF, "wait_done");
                /* verilator lint_off ZERODLY */
                #(value * 1.0 + tail_us * 1000.0);
                /* verilator lint_on ZERODLY */
                if (capture_file != 0) begin
                    capturing = 1'b0;
                    $fclose(capture_file);
                    capture_file = 0;
                end
                if (log_file != 0)
                    $fwrite(log_file, "done %0.3f\n", $realtime);
            end else if (token != "end") begin
                $sformat(message, "unknown step %0s in spi.txt", token);
                fail(message);
                finish_run;
            end
        end
        finish_run;
    end

endmodule
