// Lane delay training of rx_phy in both capture styles, from tx_phy through
// lanes with their own skew and jitter
`timescale 1ns / 1ps
module tb_lane_training;

    localparam real OSC_PERIOD = 40.0;
    localparam real BIT_NS     = 2.0;

    reg osc_25m = 1'b0;
    always #(OSC_PERIOD / 2.0) osc_25m = !osc_25m;

    // plusargs
    integer step_fs;
    integer jitter_ps;
    integer spread_ps;
    integer stop_at_ns;
    integer stop_ns;
    integer slip_at_ns;
    integer run_us;
    integer pattern;
    integer skew_set;
    integer max_loads;
    integer credit_frames;
    reg     trace;

    initial begin
        if (!$value$plusargs("delayf_step_fs=%d", step_fs))  step_fs = 25000;
        if (!$value$plusargs("jitter_ps=%d", jitter_ps))     jitter_ps = 0;
        if (!$value$plusargs("spread_ps=%d", spread_ps))     spread_ps = 0;
        if (!$value$plusargs("stop_at_ns=%d", stop_at_ns))   stop_at_ns = 0;
        if (!$value$plusargs("stop_ns=%d", stop_ns))         stop_ns = 500;
        if (!$value$plusargs("slip_at_ns=%d", slip_at_ns))   slip_at_ns = 0;
        if (!$value$plusargs("run_us=%d", run_us))           run_us = 150;
        if (!$value$plusargs("pattern=%d", pattern))         pattern = 0;
        if (!$value$plusargs("skews=%d", skew_set))          skew_set = 0;
        if (!$value$plusargs("max_loads=%d", max_loads))     max_loads = 1;
        if (!$value$plusargs("credit_frames=%d", credit_frames)) credit_frames = 0;
        trace = $test$plusargs("trace");
    end

    // clocks and transmitter
    wire eclk_tx;
    wire clk_tx;
    wire clk_core;
    wire clk_ctrl;
    wire tx_locked;
    wire core_locked;

    card_clocks clocks (
        .osc_25m(osc_25m),
        .eclk_tx(eclk_tx),
        .clk_tx(clk_tx),
        .clk_core(clk_core),
        .clk_ctrl(clk_ctrl),
        .tx_locked(tx_locked),
        .core_locked(core_locked)
    );

    reg  tx_reset_request = 1'b0;
    wire rst_tx;

    reset_sync tx_reset_sync (.clk(clk_tx), .rst_in(tx_reset_request), .rst_out(rst_tx));

    wire        slot_ready;
    reg  [63:0] slot_data;
    reg  [7:0]  slot_k;
    wire [7:0]  pad_lane;
    wire        pad_clk;

    tx_phy #(.LANES(8)) transmitter (
        .clk_tx(clk_tx),
        .eclk_tx(eclk_tx),
        .rst_tx(rst_tx),
        .slot_ready(slot_ready),
        .slot_data(slot_data),
        .slot_k(slot_k),
        .pad_lane(pad_lane),
        .pad_clk(pad_clk)
    );

    // Traffic: frames of 135 slots with a single idle slot between them, as
    // at full rate, and /A/ in every sixteenth idle slot. Pattern 0 sends
    // counting bytes, 1 the text "1,2,3,4,5,6,", 2 a run of 0x4A in the
    // middle of each frame, and 3 the text and counting bytes in turn, ten
    // slots of each. With credit_frames the sender keeps the credit rule of
    // the interface. While a port is not aligned it starts at most that many
    // frames (5 frames of 536 bytes take 15 of the 16 credits) and otherwise
    // sends idles, and the count starts again once both ports are aligned.
    localparam [7:0] IDLE  = 8'hBC;
    localparam [7:0] ALIGN = 8'h7C;
    localparam [7:0] START = 8'hFB;
    localparam [7:0] STOP  = 8'hFD;

    integer frame_left = 0;
    integer idle_left  = 64;
    integer idle_count = 0;
    integer sent       = 0;
    integer unaligned_frames = 0;
    wire    both_aligned;
    integer b;
    reg [63:0] next_data;
    reg [7:0]  next_k;
    reg [7:0]  neutral [0:11];

    // "1,2,3,4,5,6," is D17.1 to D22.1 and D12.1, neutral in both sub-blocks
    initial begin
        neutral[0] = 8'h31; neutral[1] = 8'h2C; neutral[2]  = 8'h32; neutral[3]  = 8'h2C;
        neutral[4] = 8'h33; neutral[5] = 8'h2C; neutral[6]  = 8'h34; neutral[7]  = 8'h2C;
        neutral[8] = 8'h35; neutral[9] = 8'h2C; neutral[10] = 8'h36; neutral[11] = 8'h2C;
    end

    task next_slot;
        begin
            next_k = 8'h00;
            if (frame_left > 0) begin
                frame_left = frame_left - 1;
                if (frame_left == 0) begin
                    next_data = {8{STOP}};
                    next_k = 8'hFF;
                    idle_left = 1;
                end else begin
                    for (b = 0; b < 8; b = b + 1)
                        case (pattern)
                            1:       next_data[8*b +: 8] = neutral[(sent * 8 + b) % 12];
                            3:       next_data[8*b +: 8] = frame_left % 20 < 10 ? neutral[(sent * 8 + b) % 12]
                                                                                : sent[7:0] * 8'd8 + b[7:0];
                            2:       next_data[8*b +: 8] = (frame_left > 40 && frame_left < 100) ? 8'h4A
                                                          : sent[7:0] + b[7:0];
                            default: next_data[8*b +: 8] = sent[7:0] * 8'd8 + b[7:0];
                        endcase
                end
            end else if (idle_left > 0) begin
                idle_left = idle_left - 1;
                next_data = (idle_count % 16 == 15) ? {8{ALIGN}} : {8{IDLE}};
                next_k = 8'hFF;
                idle_count = idle_count + 1;
            end else if (credit_frames > 0 && !both_aligned && unaligned_frames >= credit_frames) begin
                next_data = (idle_count % 16 == 15) ? {8{ALIGN}} : {8{IDLE}};
                next_k = 8'hFF;
                idle_count = idle_count + 1;
            end else begin
                next_data = {8{START}};
                next_k = 8'hFF;
                frame_left = 135;
                if (both_aligned)
                    unaligned_frames = 0;
                else
                    unaligned_frames = unaligned_frames + 1;
            end
        end
    endtask

    initial begin
        next_slot;
        slot_data = next_data;
        slot_k = next_k;
    end

    always @(posedge clk_tx)
        if (!rst_tx && slot_ready) begin
            sent = sent + 1;
            next_slot;
            slot_data <= next_data;
            slot_k    <= next_k;
        end

    // Board: each lane lags the forwarded clock by a bit and its own offset,
    // so its transitions fall -0.8 to 0.8 ns from a clock edge, with jitter
    // drawn anew for every edge. A slip delays lane 2 of each port by one
    // more bit.
    integer offset_ps [0:7];
    integer seed = 11;
    integer slip_ps = 0;

    initial begin
        case (skew_set)
            1: begin
                // eyes that hold only one or two of the start settings
                offset_ps[0] = -410; offset_ps[1] = 390;  offset_ps[2] = -10;  offset_ps[3] = 190;
                offset_ps[4] = -610; offset_ps[5] = 590;  offset_ps[6] = -210; offset_ps[7] = 0;
            end
            default: begin
                offset_ps[0] = -800; offset_ps[1] = -350; offset_ps[2] = 150;  offset_ps[3] = 700;
                offset_ps[4] = -600; offset_ps[5] = -100; offset_ps[6] = 390;  offset_ps[7] = 800;
            end
        endcase
    end

    reg  clock_running = 1'b1;
    wire forwarded_clock = pad_clk & clock_running;
    reg  [7:0] lane_out = 8'd0;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : board
            integer jitter;
            integer spread;

            always @(pad_lane[g]) begin
                jitter = jitter_ps > 0 ? $dist_normal(seed, 0, jitter_ps) : 0;
                spread = spread_ps > 0 ? ($random(seed) % (spread_ps + 1)) : 0;
                lane_out[g] <= #((2000 + offset_ps[g] + jitter + spread + (g % 4 == 2 ? slip_ps : 0)) / 1000.0)
                               pad_lane[g];
            end
        end
    endgenerate

    // receivers
    reg  rx_reset_request = 1'b0;
    wire [1:0]   clk_rx;
    wire [1:0]   rst_rx;
    wire [1:0]   rx_alive;
    wire [1:0]   rx_valid;
    wire [63:0]  rx_data;
    wire [7:0]   rx_k;
    wire [1:0]   rx_error;
    wire [1:0]   rx_aligned;
    wire [137:0] training;

    assign both_aligned = &rx_aligned;

    generate
        for (g = 0; g < 2; g = g + 1) begin : port
            reset_sync rx_reset_sync (.clk(clk_rx[g]), .rst_in(rx_reset_request), .rst_out(rst_rx[g]));

            rx_phy #(.STYLE(g)) receiver (
                .pad_clk(forwarded_clock),
                .pad_lane(lane_out[4*g +: 4]),
                .rst_rx(rst_rx[g]),
                .rst_rx_path(rst_rx[g]),
                .clk_rx(clk_rx[g]),
                .rx_alive(rx_alive[g]),
                .slot_valid(rx_valid[g]),
                .slot_data(rx_data[32*g +: 32]),
                .slot_k(rx_k[4*g +: 4]),
                .slot_error(rx_error[g]),
                .aligned(rx_aligned[g]),
                .training(training[69*g +: 69])
            );
        end
    endgenerate

    // Restarts: every LOADN fall after the first of a training is one.
    integer loads [0:7];
    integer k;

    initial for (k = 0; k < 8; k = k + 1) loads[k] = 0;

    generate
        for (g = 0; g < 8; g = g + 1) begin : watch
            wire loadn = g < 4 ? port[0].receiver.delay_loadn[g % 4] : port[1].receiver.delay_loadn[g % 4];

            wire [3:0] train_state = g < 4 ? port[0].receiver.align.lane[g % 4].delay.state
                                           : port[1].receiver.align.lane[g % 4].delay.state;
            wire [6:0] train_setting = g < 4 ? port[0].receiver.align.lane[g % 4].delay.setting
                                             : port[1].receiver.align.lane[g % 4].delay.setting;
            wire       train_passed = g < 4 ? port[0].receiver.align.lane[g % 4].delay.passed
                                            : port[1].receiver.align.lane[g % 4].delay.passed;

            always @(train_state)
                if (trace && train_state == 4'd4)
                    $display("%t lane %0d judged setting %0d: %s", $realtime, g, train_setting,
                             train_passed ? "pass" : "fail");

            always @(negedge loadn)
                if (!rx_reset_request) begin
                    loads[g] = loads[g] + 1;
                    if (trace)
                        $display("%t lane %0d loads its delay (%0d)", $realtime, g, loads[g]);
                end
        end
    endgenerate

    realtime trained_at [0:1];
    realtime aligned_at [0:1];
    realtime released_at;
    realtime disturbed_at;

    generate
        for (g = 0; g < 2; g = g + 1) begin : times
            always @(posedge training[69*g + 68])
                trained_at[g] = $realtime;
            always @(posedge rx_aligned[g])
                if (aligned_at[g] == 0.0)
                    aligned_at[g] = $realtime;
        end
    endgenerate

    // Expected result: the passing settings are those whose sampling point
    // lies in the same bit as at the start setting, and the lane is trained
    // to the middle of them, rounded down.
    integer failures = 0;
    integer expected;
    integer got_setting, got_width;
    integer tolerance;
    integer n;
    real    lag;

    // A transition that lands on the sampling edge is taken after the sample,
    // as the models order them.
    function integer bit_of;
        input real lag_ns;
        input integer setting;
        begin
            bit_of = $rtoi($ceil((lag_ns + setting * step_fs / 1.0e6 + 100.0 * BIT_NS) / BIT_NS));
        end
    endfunction

    // A start setting whose sampling point lies within the jitter and a step
    // of a transition may pass or fail, so the lane may take the eye on
    // either side of it or go on to the next start setting. Every eye it may
    // take is accepted.
    integer accepted_count;
    integer accepted_low [0:11];
    integer accepted_high [0:11];

    task add_eye;
        input real lag_ns;
        input integer setting;
        integer low, high, m;
        begin
            if (setting >= 0 && setting <= 127) begin
                low = setting;
                high = setting;
                for (m = setting; m >= 0 && bit_of(lag_ns, m) == bit_of(lag_ns, setting); m = m - 1)
                    low = m;
                for (m = setting; m <= 127 && bit_of(lag_ns, m) == bit_of(lag_ns, setting); m = m + 1)
                    high = m;
                accepted_low[accepted_count] = low;
                accepted_high[accepted_count] = high;
                accepted_count = accepted_count + 1;
            end
        end
    endtask

    task find_eyes;
        input real lag_ns;
        integer index, candidate, margin_steps;
        real    phase, margin;
        reg     done;
        begin
            accepted_count = 0;
            done = 1'b0;
            margin = (4.0 * jitter_ps + spread_ps) / 1000.0 + step_fs / 1.0e6;
            margin_steps = $rtoi(margin * 1.0e6 / step_fs) + 1;
            for (index = 0; index < 5 && !done; index = index + 1) begin
                case (index)
                    0: candidate = 64;
                    1: candidate = 48;
                    2: candidate = 80;
                    3: candidate = 96;
                    default: candidate = 112;
                endcase
                phase = lag_ns + candidate * step_fs / 1.0e6 + 100.0 * BIT_NS;
                phase = phase - BIT_NS * $floor(phase / BIT_NS);
                if (phase > margin && phase < BIT_NS - margin) begin
                    add_eye(lag_ns, candidate);
                    done = 1'b1;
                end else begin
                    add_eye(lag_ns, candidate - margin_steps);
                    add_eye(lag_ns, candidate + margin_steps);
                end
            end
        end
    endtask

    task check_lane;
        input integer lane;
        reg [16:0] result;
        integer e, best;
        begin
            result = training[69 * (lane / 4) + 17 * (lane % 4) +: 17];
            got_setting = result[6:0];
            got_width = result[14:7];
            lag = (2000 + offset_ps[lane] + (lane % 4 == 2 ? slip_ps : 0)) / 1000.0;
            find_eyes(lag);
            tolerance = 1 + (4 * jitter_ps + spread_ps) * 1000 / step_fs / 2;
            best = -1;
            for (e = 0; e < accepted_count; e = e + 1) begin
                expected = (accepted_low[e] + accepted_high[e]) / 2;
                if (got_setting <= expected + tolerance && got_setting >= expected - tolerance)
                    best = e;
            end
            if (best < 0)
                best = 0;
            expected = (accepted_low[best] + accepted_high[best]) / 2;
            $display("lane %0d: lag %0.3f ns, trained %0d, width %0d, ends %b; eye %0d to %0d, middle %0d, loads %0d",
                     lane, lag, got_setting, got_width, result[16:15], accepted_low[best],
                     accepted_high[best], expected, loads[lane]);
            if (accepted_count == 0 || got_setting > expected + tolerance || got_setting < expected - tolerance) begin
                $display("FAIL lane %0d: trained %0d, expected %0d within %0d", lane, got_setting,
                         expected, tolerance);
                failures = failures + 1;
            end
        end
    endtask

    // Slowest training from the release of the port reset, 33.4 us without
    // data frames and 26.56 us of waits on 16 credits of frames
    localparam real TRAIN_NS = 65160.0;

    integer p;

    initial begin
        released_at = 0.0;
        trained_at[0] = 0.0;
        trained_at[1] = 0.0;
        aligned_at[0] = 0.0;
        aligned_at[1] = 0.0;
        #1;
        tx_reset_request = 1'b1;
        rx_reset_request = 1'b1;
        wait (tx_locked);
        #100;
        tx_reset_request = 1'b0;
        #200;
        rx_reset_request = 1'b0;
        released_at = $realtime;
        disturbed_at = $realtime;

        if (stop_at_ns > 0) begin
            #(stop_at_ns);
            clock_running = 1'b0;
            #(stop_ns);
            clock_running = 1'b1;
            disturbed_at = $realtime;
            if (trace)
                $display("%t forwarded clock back after %0d ns", $realtime, stop_ns);
        end
        if (slip_at_ns > 0) begin
            #(slip_at_ns - stop_at_ns);
            slip_ps = 2000;
            disturbed_at = $realtime;
            if (trace)
                $display("%t lane 2 of each port slips by a bit", $realtime);
        end

        #(run_us * 1000.0 - stop_at_ns - slip_at_ns);
        for (p = 0; p < 2; p = p + 1) begin
            $display("port %0d (STYLE %0d): trained %0.2f us and aligned %0.2f us after the release",
                     p, p, (trained_at[p] - released_at) / 1000.0, (aligned_at[p] - released_at) / 1000.0);
            if (trained_at[p] == 0.0 || aligned_at[p] == 0.0) begin
                $display("FAIL port %0d did not train and align", p);
                failures = failures + 1;
            end else if (disturbed_at == released_at && trained_at[p] - released_at > TRAIN_NS) begin
                $display("FAIL port %0d trained later than %0.1f us after the release", p, TRAIN_NS / 1000.0);
                failures = failures + 1;
            end else if (aligned_at[p] - disturbed_at > 100000.0) begin
                $display("FAIL port %0d aligned later than 100 us after the last disturbance", p);
                failures = failures + 1;
            end
        end
        for (k = 0; k < 8; k = k + 1)
            if (loads[k] > max_loads) begin
                $display("FAIL lane %0d started over %0d times, more than %0d", k, loads[k], max_loads);
                failures = failures + 1;
            end
        for (k = 0; k < 8; k = k + 1)
            check_lane(k);
        if (failures == 0)
            $display("PASS tb_lane_training");
        else
            $display("FAIL tb_lane_training: %0d failures", failures);
        $finish;
    end

endmodule
