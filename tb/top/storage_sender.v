// Storage side of one port for the card testbench
`timescale 1ns / 1fs
module storage_sender #(
    parameter PORT = 0,
    parameter DEFAULT_PPM = 0,
    parameter [8*64-1:0] DEFAULT_SKEW = "0:0:0:0",
    parameter MAX_FRAMES = 4096,
    parameter MAX_WORDS = 1 << 17,
    parameter MAX_EVENTS = 64
) (
    input  wire       start,
    input  wire       credit_line,

    // the port's synchronized receive reset and its clock inside the card,
    // and its status_led bit
    input  wire       card_reset,
    input  wire       card_clock,
    input  wire       card_aligned,

    output reg        link_clock,
    output reg  [3:0] lanes,

    output integer    frames_done,
    output integer    frames_total,
    output integer    errors
);

    localparam [7:0] SYMBOL_IDLE  = 8'hBC;
    localparam [7:0] SYMBOL_ALIGN = 8'h7C;
    localparam [7:0] SYMBOL_START = 8'hFB;
    localparam [7:0] SYMBOL_END   = 8'hFD;

    localparam real SYNC_INTERVAL_NS = 5000.0;

    // 8b/10b, bit a sent first from bit 9
    function [10:0] encode;
        input [7:0] value;
        input       control;
        input       positive;
        reg   [4:0] x;
        reg   [2:0] y;
        reg   [5:0] six;
        reg   [3:0] four;
        reg         alternate;
        reg         middle;
        begin
            x = value[4:0];
            y = value[7:5];

            alternate = 1'b0;
            case (x)
                5'd0:  begin six = 6'b100111; alternate = 1'b1; end
                5'd1:  begin six = 6'b011101; alternate = 1'b1; end
                5'd2:  begin six = 6'b101101; alternate = 1'b1; end
                5'd3:  six = 6'b110001;
                5'd4:  begin six = 6'b110101; alternate = 1'b1; end
                5'd5:  six = 6'b101001;
                5'd6:  six = 6'b011001;
                5'd7:  begin six = 6'b111000; alternate = 1'b1; end
                5'd8:  begin six = 6'b111001; alternate = 1'b1; end
                5'd9:  six = 6'b100101;
                5'd10: six = 6'b010101;
                5'd11: six = 6'b110100;
                5'd12: six = 6'b001101;
                5'd13: six = 6'b101100;
                5'd14: six = 6'b011100;
                5'd15: begin six = 6'b010111; alternate = 1'b1; end
                5'd16: begin six = 6'b011011; alternate = 1'b1; end
                5'd17: six = 6'b100011;
                5'd18: six = 6'b010011;
                5'd19: six = 6'b110010;
                5'd20: six = 6'b001011;
                5'd21: six = 6'b101010;
                5'd22: six = 6'b011010;
                5'd23: begin six = 6'b111010; alternate = 1'b1; end
                5'd24: begin six = 6'b110011; alternate = 1'b1; end
                5'd25: six = 6'b100110;
                5'd26: six = 6'b010110;
                5'd27: begin six = 6'b110110; alternate = 1'b1; end
                5'd28: six = 6'b001110;
                5'd29: begin six = 6'b101110; alternate = 1'b1; end
                5'd30: begin six = 6'b011110; alternate = 1'b1; end
                default: begin six = 6'b101011; alternate = 1'b1; end
            endcase
            if (control && x == 5'd28) begin
                six = 6'b001111;
                alternate = 1'b1;
            end
            if (positive && alternate)
                six = ~six;
            middle = (six[0] + six[1] + six[2] + six[3] + six[4] + six[5] == 3) ? positive : !positive;

            alternate = 1'b1;
            if (control) begin
                case (y)
                    3'd0: four = 4'b1011;
                    3'd1: four = 4'b0110;
                    3'd2: four = 4'b1010;
                    3'd3: four = 4'b1100;
                    3'd4: four = 4'b1101;
                    3'd5: four = 4'b0101;
                    3'd6: four = 4'b1001;
                    default: four = 4'b0111;
                endcase
            end else begin
                case (y)
                    3'd0: four = 4'b1011;
                    3'd1: begin four = 4'b1001; alternate = 1'b0; end
                    3'd2: begin four = 4'b0101; alternate = 1'b0; end
                    3'd3: four = 4'b1100;
                    3'd4: four = 4'b1101;
                    3'd5: begin four = 4'b1010; alternate = 1'b0; end
                    3'd6: begin four = 4'b0110; alternate = 1'b0; end
                    default:
                        if ((!middle && (x == 5'd17 || x == 5'd18 || x == 5'd20))
                            || (middle && (x == 5'd11 || x == 5'd13 || x == 5'd14)))
                            four = 4'b0111;
                        else
                            four = 4'b1110;
                endcase
            end
            if (middle && alternate)
                four = ~four;

            encode = {(four[0] + four[1] + four[2] + four[3] == 2) ? middle : !middle, six, four};
        end
    endfunction

    // settings
    integer ppm;
    integer skew [0:3];
    real    half_period;
    reg [8*64-1:0]  skew_text;
    reg [8*512-1:0] case_dir;
    reg [8*512-1:0] lane_dump_dir;
    reg [8*600-1:0] path;
    integer lane_dump;

    // frames and events from the case
    reg [31:0] words [0:MAX_WORDS-1];
    reg [31:0] sync_words [0:5*MAX_FRAMES-1];
    integer    frame_first [0:MAX_FRAMES-1];
    integer    frame_length [0:MAX_FRAMES-1];
    reg [31:0] frame_credit_count [0:MAX_FRAMES-1];
    integer    frame_credits [0:MAX_FRAMES-1];

    reg [8*16-1:0] event_kind [0:MAX_EVENTS-1];
    integer    event_frame [0:MAX_EVENTS-1];
    integer    event_slot [0:MAX_EVENTS-1];
    integer    event_ns [0:MAX_EVENTS-1];
    integer    event_total;
    integer    log_file;

    // Lane skews in bits, written as 0:7:19:30
    task read_skew;
        reg [7:0] character;
        integer   c, lane;
        begin
            lane = 0;
            skew[0] = 0;
            for (c = 63; c >= 0; c = c - 1) begin
                character = skew_text[8*c +: 8];
                if (character == ":") begin
                    lane = lane + 1;
                    if (lane < 4)
                        skew[lane] = 0;
                end else if (character >= "0" && character <= "9" && lane < 4) begin
                    skew[lane] = 10 * skew[lane] + {24'd0, character} - 48;
                end else if (character != 0) begin
                    lane = 4;
                end
            end
            if (lane != 3)
                $fatal(1, "FAIL port %0d: lane skew %0s is not four bit counts", PORT, skew_text);
        end
    endtask

    // line state
    reg        disparity [0:3];
    reg [63:0] history [0:3];
    integer    idle_count;
    reg [31:0] credit_limit;
    integer    sync_sent;
    reg        trained;
    integer    credit_messages;

    // resets and disturbances
    reg        slot_cut;
    reg        reset_cut;
    reg        expecting_reset;
    reg        watching;
    integer    resets_seen;
    integer    disturbances;
    real       disturb_start;
    real       disturb_end;
    real       first_frame_time;
    integer    keep_rates;
    real       release_time;
    integer    rx_edges;
    integer    release_edges;
    reg        began_aligned;
    integer    training_frame;
    integer    trained_for;
    reg        live;
    integer    gap_event;

    initial begin
        link_clock = 1'b0;
        lanes = 4'd0;
        frames_done = 0;
        frames_total = 0;
        errors = 0;
        event_total = 0;
        idle_count = 0;
        credit_limit = 32'd0;
        sync_sent = 0;
        trained = 1'b0;
        credit_messages = 0;
        lane_dump = 0;
        log_file = 0;
        slot_cut = 1'b0;
        reset_cut = 1'b0;
        expecting_reset = 1'b1;
        watching = 1'b0;
        resets_seen = 0;
        disturbances = 0;
        disturb_start = 0.0;
        disturb_end = 0.0;
        first_frame_time = -1.0;
        keep_rates = 0;
        release_time = 0.0;
        rx_edges = 0;
        release_edges = 0;
        began_aligned = 1'b0;
        training_frame = 0;
        trained_for = 0;
        live = 1'b0;
        gap_event = -1;
    end

    // The edge count advances before the reset synchronizer moves, so the
    // release reads a count that holds its own edge.
    /* verilator lint_off BLKSEQ */
    always @(posedge card_clock)
        rx_edges = rx_edges + 1;

    always @(negedge card_reset) begin
        release_time = $realtime;
        release_edges = rx_edges;
    end
    /* verilator lint_on BLKSEQ */

    task fail;
        input [8*200-1:0] text;
        begin
            $display("FAIL port %0d: %0s", PORT, text);
            errors = errors + 1;
        end
    endtask

    // case files
    task load_frames;
        // the generator's banner line is skipped
        /* verilator lint_off UNUSEDSIGNAL */
        reg [8*1024-1:0] line;
        /* verilator lint_on UNUSEDSIGNAL */
        reg [8*16-1:0]   token;
        integer file, status, index, count, credits, i;
        integer word_top;
        reg [31:0] word;
        begin
            $sformat(path, "%0s/port%0d_frames.txt", case_dir, PORT);
            file = $fopen(path, "r");
            if (file == 0) begin
                fail("cannot open the frames file");
            end else begin
                status = $fgets(line, file);
                word_top = 0;
                token = "";
                while (token != "end") begin
                    status = $fscanf(file, "%s", token);
                    if (status != 1) begin
                        fail("frames file ends without end");
                        token = "end";
                    end else if (token == "frame") begin
                        // Icarus cannot scan into an array element, so values pass through word
                        status = $fscanf(file, "%d %d %d %d", index, word, credits, count);
                        if (status != 4 || index != frames_total || frames_total >= MAX_FRAMES
                            || word_top + count > MAX_WORDS)
                            $fatal(1, "FAIL port %0d: frame line %0d cannot be read", PORT, frames_total);
                        frame_credit_count[frames_total] = word;
                        frame_credits[frames_total] = credits;
                        for (i = 0; i < 5; i = i + 1) begin
                            status = $fscanf(file, "%h", word);
                            sync_words[5 * frames_total + i] = word;
                        end
                        frame_first[frames_total] = word_top;
                        frame_length[frames_total] = count;
                        for (i = 0; i < count; i = i + 1) begin
                            status = $fscanf(file, "%h", word);
                            words[word_top + i] = word;
                        end
                        if (status != 1)
                            $fatal(1, "FAIL port %0d: words of frame %0d cannot be read", PORT, index);
                        word_top = word_top + count;
                        frames_total = frames_total + 1;
                    end else if (token != "end") begin
                        $fatal(1, "FAIL port %0d: unknown token %0s in the frames file", PORT, token);
                    end
                end
                $fclose(file);
            end
        end
    endtask

    task load_events;
        /* verilator lint_off UNUSEDSIGNAL */
        reg [8*1024-1:0] line;
        /* verilator lint_on UNUSEDSIGNAL */
        reg [8*16-1:0]   token;
        integer file, status, frame, slot, ns;
        begin
            $sformat(path, "%0s/port%0d_events.txt", case_dir, PORT);
            file = $fopen(path, "r");
            if (file == 0) begin
                fail("cannot open the events file");
            end else begin
                status = $fgets(line, file);
                token = "";
                while (token != "end") begin
                    status = $fscanf(file, "%s", token);
                    if (status != 1) begin
                        fail("events file ends without end");
                        token = "end";
                    end else if (token != "end") begin
                        if (event_total >= MAX_EVENTS)
                            $fatal(1, "FAIL port %0d: too many events", PORT);
                        event_kind[event_total] = token;
                        status = $fscanf(file, "%d %d %d", frame, slot, ns);
                        event_frame[event_total] = frame;
                        event_slot[event_total] = slot;
                        event_ns[event_total] = ns;
                        if (status != 3 || (token != "stop" && token != "pause" && token != "destroy_start"
                                            && token != "slip" && token != "await_reset"
                                            && token != "keep_aligned" && token != "keep_rates"
                                            && token != "train_stop" && token != "train_slip"
                                            && token != "live_training" && token != "credit_gap"))
                            $fatal(1, "FAIL port %0d: event %0s cannot be read", PORT, token);
                        if (token == "live_training" && (frame != 0 || slot != 0 || ns != 0))
                            $fatal(1, "FAIL port %0d: live_training is given as frame 0 for the whole run", PORT);
                        if ((token == "slip" || token == "train_slip") && (ns < 1 || skew[1] + ns > 63))
                            $fatal(1, "FAIL port %0d: a slip takes lane 1 past 63 bits", PORT);
                        if (token == "credit_gap" && (slot < 1 || slot > 5 || ns < 0))
                            $fatal(1, "FAIL port %0d: credit_gap takes 1 to 5 characters and a gap in ns", PORT);
                        event_total = event_total + 1;
                    end
                end
                $fclose(file);
            end
        end
    endtask

    // Index of the event of a kind at a frame, or -1
    function integer find_event;
        input [8*16-1:0] kind;
        input integer    frame;
        integer i;
        begin
            find_event = -1;
            for (i = 0; i < event_total; i = i + 1)
                if (event_kind[i] == kind && event_frame[i] == frame)
                    find_event = i;
        end
    endfunction

    // line
    // A slot can be cut short at a bit boundary, by the port's reset rising
    // (the sender then stops what it was sending) or falling (the next
    // symbol then starts on the next bit).
    localparam integer WATCH_RISE = 1;
    localparam integer WATCH_FALL = 2;

    task send_slot;
        input [31:0]  data;
        input [3:0]   control;
        input integer watch;
        reg   [10:0]  coded [0:3];
        integer       k, b;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                coded[k] = encode(data[8*k +: 8], control[k], disparity[k]);
                disparity[k] = coded[k][10];
            end

            slot_cut = 1'b0;
            for (b = 9; b >= 0 && !slot_cut; b = b - 1) begin
                if ((watch == WATCH_RISE && watching && card_reset === 1'b1)
                    || (watch == WATCH_FALL && card_reset !== 1'b1)) begin
                    slot_cut = 1'b1;
                end else begin
                    // the period comes from the port's drift at run time
                    /* verilator lint_off ZERODLY */
                    #(half_period);
                    /* verilator lint_on ZERODLY */
                    link_clock = !link_clock;
                    for (k = 0; k < 4; k = k + 1) begin
                        history[k] = {history[k][62:0], coded[k][b]};
                        lanes[k] = history[k][skew[k]];
                    end
                    if (lane_dump != 0)
                        $fwrite(lane_dump, "%h\n", lanes);
                end
            end
            if (slot_cut && watch == WATCH_RISE)
                reset_cut = 1'b1;
        end
    endtask

    // Counting idle slots only, every sixteenth is /A/. The checker needs the
    // /A/ slots of a live training to find the frames that came after the
    // port aligned.
    task send_idle;
        begin
            if (idle_count % 16 == 15) begin
                if (live && log_file != 0 && card_aligned !== 1'b1)
                    $fwrite(log_file, "align %0.3f\n", $realtime);
                send_slot({4{SYMBOL_ALIGN}}, 4'hF, WATCH_RISE);
            end else
                send_slot({4{SYMBOL_IDLE}}, 4'hF, WATCH_RISE);
            idle_count = idle_count + 1;
        end
    endtask

    task send_idles_for;
        input real ns;
        real finish_time;
        begin
            finish_time = $realtime + ns;
            send_idle;
            while ($realtime < finish_time && !reset_cut)
                send_idle;
        end
    endtask

    // After a port reset the first idle is /A/. A receiver cannot see it
    // before it has found a comma, so 64 more idles follow.
    // The card then trains its lane delays and aligns on the first /A/ after
    // that, so the sender idles on until status_led is up and no frame is
    // lost to the training. Disturbances planned for the middle of a
    // training come in this wait. A port with live_training skips the wait
    // and sends frames as its credit allows, so those frames are lost.
    localparam real ALIGN_LIMIT_NS = 1.0e6;

    real    train_began;
    reg     train_again;
    integer planned;

    task train;
        input align_first;
        integer i;
        reg     first;
        begin
            first = align_first;
            trained_for = training_frame;
            train_again = 1'b1;
            while (train_again) begin
                train_again = 1'b0;
                train_began = $realtime;
                idle_count = first ? 15 : 0;
                for (i = 0; i < (first ? 65 : 64) && !reset_cut; i = i + 1) begin
                    send_idle;
                    if (first && i == 0)
                        idle_count = 0;
                end
                first = 1'b0;
                watching = 1'b1;

                while (!live && card_aligned !== 1'b1 && !reset_cut && !train_again
                       && $realtime - train_began < ALIGN_LIMIT_NS) begin
                    send_idle;

                    // A reset during the wait is a disturbance of its own
                    if (reset_cut)
                        expecting_reset = 1'b0;

                    planned = find_event("train_stop", training_frame);
                    if (planned >= 0 && $realtime - train_began >= event_slot[planned]) begin
                        event_kind[planned] = "done";
                        stop_in_training(event_ns[planned]);
                        train_again = 1'b1;
                    end
                    planned = find_event("train_slip", training_frame);
                    if (planned >= 0 && $realtime - train_began >= event_slot[planned]) begin
                        event_kind[planned] = "done";
                        began_aligned = card_aligned === 1'b1;
                        skew[1] = skew[1] + event_ns[planned];
                        note_disturbance($realtime);
                    end
                end
                if (!live && card_aligned !== 1'b1 && !reset_cut && !train_again)
                    fail("status_led not up 1 ms after training began");
            end
            trained = 1'b1;
        end
    endtask

    task send_sync;
        input integer frame;
        integer i;
        begin
            if (log_file != 0)
                $fwrite(log_file, "sync %0d %0.3f %0d\n", frame, $realtime, frame_credit_count[frame]);
            send_slot({4{SYMBOL_START}}, 4'hF, WATCH_RISE);
            for (i = 0; i < 5 && !reset_cut; i = i + 1)
                send_slot(sync_words[5 * frame + i], 4'h0, WATCH_RISE);
            if (!reset_cut)
                send_slot({4{SYMBOL_END}}, 4'hF, WATCH_RISE);
            if (!reset_cut) begin
                send_idle;
                sync_sent = sync_sent + 1;
            end
        end
    endtask

    task note_disturbance;
        input real began;
        begin
            disturb_start = began;
            disturb_end = $realtime;
            first_frame_time = -1.0;
            disturbances = disturbances + 1;
            if (log_file != 0)
                $fwrite(log_file, "disturbance %0.3f %0.3f %0d\n", disturb_start, disturb_end, keep_rates);
            if (!began_aligned)
                $display("port %0d: disturbance at %0.3f us while the port trains", PORT, began / 1000.0);
            keep_rates = 0;
        end
    endtask

    // A stop in mid-training holds the clock low as any stop does. If the link
    // monitor sees it, the port reset that follows is part of it.
    task stop_in_training;
        input integer ns;
        real began;
        begin
            began = $realtime;
            began_aligned = card_aligned === 1'b1;
            expecting_reset = 1'b1;
            /* verilator lint_off ZERODLY */
            #(ns * 1.0);
            /* verilator lint_on ZERODLY */
            note_disturbance(began);
        end
    endtask

    // The sender idles while its port is held in reset, and starts training
    // with /A/ on the first bit after the reset falls, so the symbol reaches
    // the pins in the first rx cycle after the release.
    task ride_reset;
        real began;
        real landed;
        integer cycle;
        begin
            began = $realtime;
            if (!expecting_reset)
                began_aligned = card_aligned === 1'b1;
            reset_cut = 1'b0;
            resets_seen = resets_seen + 1;
            slot_cut = 1'b0;
            while (!slot_cut)
                send_slot({4{SYMBOL_IDLE}}, 4'hF, WATCH_FALL);
            landed = $realtime + half_period;
            cycle = rx_edges - release_edges + 1;
            $display("access port %0d: /A/ at the pins %0.3f ns after the receive reset fell, rx cycle %0d",
                     PORT, landed - release_time, cycle);
            if (log_file != 0)
                $fwrite(log_file, "access %0.3f %0.3f %0d\n", release_time, landed, cycle);
            if (!expecting_reset)
                note_disturbance(began);
            expecting_reset = 1'b1;
            train(1'b1);
        end
    endtask

    task recover;
        begin
            while (reset_cut)
                ride_reset;
            expecting_reset = 1'b0;
        end
    endtask

    // The clock is low at every slot boundary, so a stop holds it low
    task stop_port;
        input integer ns;
        real began;
        begin
            began = $realtime;
            began_aligned = card_aligned === 1'b1;
            expecting_reset = 1'b1;
            /* verilator lint_off ZERODLY */
            #(ns * 1.0);
            /* verilator lint_on ZERODLY */
            note_disturbance(began);
            train(1'b0);
            recover;
        end
    endtask

    // After a slip the sender idles until the card has taken the port down,
    // so that the port reset never meets a data frame. The port can also
    // realign by itself before the link monitor acts, and then the wait ends
    // once status_led is back. It gives up after 20 us. A live sender goes
    // on with its frames instead, so the port finds no /A/ to realign on and
    // the link monitor's reset cuts whatever frame it meets.
    task slip_lane;
        input integer bits;
        real finish_time;
        reg  dropped;
        begin
            expecting_reset = 1'b1;
            began_aligned = card_aligned === 1'b1;
            skew[1] = skew[1] + bits;
            note_disturbance($realtime);
            if (!live) begin
                finish_time = $realtime + 20000.0;
                dropped = 1'b0;
                while (!reset_cut && $realtime < finish_time && !(dropped && card_aligned === 1'b1)) begin
                    send_idle;
                    if (card_aligned !== 1'b1)
                        dropped = 1'b1;
                end
                if (!reset_cut)
                    train(1'b0);
                recover;
            end
        end
    endtask

    // A live sender has no wait in its training, so a train_stop or
    // train_slip of its current training comes between two frames or two
    // idle slots, once its time has come and while status_led is still low.
    reg live_disturbed;

    task disturb_live;
        begin
            live_disturbed = 1'b0;
            if (live && card_aligned !== 1'b1) begin
                planned = find_event("train_stop", trained_for);
                if (planned >= 0 && $realtime - train_began >= event_slot[planned]) begin
                    event_kind[planned] = "done";
                    live_disturbed = 1'b1;
                    stop_port(event_ns[planned]);
                end
                planned = find_event("train_slip", trained_for);
                if (planned >= 0 && $realtime - train_began >= event_slot[planned] && card_aligned !== 1'b1) begin
                    event_kind[planned] = "done";
                    live_disturbed = 1'b1;
                    began_aligned = 1'b0;
                    skew[1] = skew[1] + event_ns[planned];
                    note_disturbance($realtime);
                end
            end
        end
    endtask

    // frame numbers are checked against MAX_FRAMES when the file is read
    /* verilator lint_off UNUSEDSIGNAL */
    function credit_ok;
        input integer frame;
        reg [31:0] room;
        begin
            room = credit_limit - frame_credit_count[frame];
            credit_ok = !room[31] && room >= frame_credits[frame];
        end
    endfunction

    // Sends the frame, or its first slots when stop_after is above 0
    task send_frame;
        input integer frame;
        input integer stop_after;
        input         destroyed;
        integer i, slots;
        real    began;
        begin
            began = $realtime;
            if (first_frame_time < 0.0)
                first_frame_time = began;
            slots = 0;
            if (destroyed)
                send_slot({4{SYMBOL_IDLE}}, 4'hF, WATCH_RISE);
            else
                send_slot({4{SYMBOL_START}}, 4'hF, WATCH_RISE);
            slots = 1;
            for (i = 0; i < frame_length[frame] && !(stop_after > 0 && slots >= stop_after) && !reset_cut;
                 i = i + 1) begin
                send_slot(words[frame_first[frame] + i], 4'h0, WATCH_RISE);
                slots = slots + 1;
            end
            if (!(stop_after > 0 && slots >= stop_after) && !reset_cut)
                send_slot({4{SYMBOL_END}}, 4'hF, WATCH_RISE);
            if (!(stop_after > 0 && slots >= stop_after) && !reset_cut)
                send_idle;
            if (log_file != 0)
                $fwrite(log_file, "frame %0d %0.3f %0.3f %0d %0d %0d %0d\n", frame, began, $realtime,
                        frame_credit_count[frame], frame_credits[frame],
                        words[frame_first[frame]] & 32'h3FF, (stop_after > 0 || reset_cut) ? 1 : 0);
        end
    endtask
    /* verilator lint_on UNUSEDSIGNAL */

    // sender
    integer frame;
    integer lane;
    integer found;
    integer prepared;
    real    last_sync;
    real    wait_began;

    initial begin
        ppm = DEFAULT_PPM;
        skew_text = DEFAULT_SKEW;
        found = 0;
        case (PORT)
            0: found = $value$plusargs("ppm0=%d", ppm) + $value$plusargs("skew0=%s", skew_text);
            1: found = $value$plusargs("ppm1=%d", ppm) + $value$plusargs("skew1=%s", skew_text);
            2: found = $value$plusargs("ppm2=%d", ppm) + $value$plusargs("skew2=%s", skew_text);
            default: found = $value$plusargs("ppm3=%d", ppm) + $value$plusargs("skew3=%s", skew_text);
        endcase
        read_skew;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (skew[lane] < 0 || skew[lane] > 30)
                $fatal(1, "FAIL port %0d: lane skew is 0 to 30 bits", PORT);
            disparity[lane] = 1'b0;
            history[lane] = 64'd0;
        end
        half_period = 2.0 * 1.0e6 / (1.0e6 + ppm);

        if ($value$plusargs("case=%s", case_dir) == 0)
            $fatal(1, "FAIL port %0d: no +case", PORT);
        load_frames;
        load_events;

        live = find_event("live_training", 0) >= 0;
        if ($value$plusargs("lane_dump=%s", lane_dump_dir) != 0) begin
            $sformat(path, "%0s/port%0d_lanes.txt", lane_dump_dir, PORT);
            lane_dump = $fopen(path, "w");
        end
        if ($value$plusargs("log=%s", lane_dump_dir) != 0) begin
            $sformat(path, "%0s/port%0d_log.txt", lane_dump_dir, PORT);
            log_file = $fopen(path, "w");
            if (log_file == 0)
                fail("cannot open the run log");
        end

        // The port comes out of reset within three cycles of its clock
        // starting, so the first training is not watched.
        wait (start);
        train(1'b0);
        recover;

        frame = 0;
        prepared = -1;
        while (frame < frames_total) begin
            if (prepared != frame) begin
                prepared = frame;
                training_frame = frame;
                if (find_event("keep_aligned", frame) >= 0)
                    keep_rates = 1;
                if (find_event("keep_rates", frame) >= 0)
                    keep_rates = 2;

                found = find_event("pause", frame);
                if (found >= 0) begin
                    wait_began = $realtime;
                    send_idles_for(event_ns[found]);
                    if (log_file != 0)
                        $fwrite(log_file, "wait %0.3f %0.3f\n", wait_began, $realtime);
                    recover;
                end

                found = find_event("await_reset", frame);
                if (found >= 0) begin
                    wait_began = $realtime;
                    while (!reset_cut && $realtime - wait_began < 1.0e6)
                        send_idle;
                    if (!reset_cut)
                        fail("no reset of the port came within 1 ms");
                    recover;
                end

                found = find_event("stop", frame);
                if (found >= 0 && event_slot[found] == 0)
                    stop_port(event_ns[found]);

                found = find_event("slip", frame);
                if (found >= 0 && event_slot[found] == 0)
                    slip_lane(event_ns[found]);

                found = find_event("credit_gap", frame);
                if (found >= 0) begin
                    if (gap_event >= 0)
                        fail("a credit_gap event comes before the last one has ended");
                    gap_event = found;
                end
            end
            disturb_live;

            // sync frames after training and every 5 us while credit is short
            wait_began = $realtime;
            if (trained || !credit_ok(frame)) begin
                send_sync(frame);
                last_sync = $realtime;
                trained = 1'b0;
            end
            while (!credit_ok(frame) && !reset_cut) begin
                send_idle;
                disturb_live;
                if (($realtime - last_sync >= SYNC_INTERVAL_NS || live_disturbed) && !reset_cut) begin
                    send_sync(frame);
                    last_sync = $realtime;
                    trained = 1'b0;
                end
            end
            if (log_file != 0 && $realtime > wait_began)
                $fwrite(log_file, "wait %0.3f %0.3f\n", wait_began, $realtime);

            // A reset before the /S/ leaves the frame to be sent after it
            if (!reset_cut) begin
                found = find_event("stop", frame);
                if (found < 0 || event_slot[found] == 0)
                    found = find_event("slip", frame);
                if (found >= 0 && event_slot[found] > 0) begin
                    send_frame(frame, event_slot[found], 1'b0);
                    if (event_kind[found] == "stop")
                        stop_port(event_ns[found]);
                    else
                        slip_lane(event_ns[found]);
                end else begin
                    send_frame(frame, 0, find_event("destroy_start", frame) >= 0);
                end
                frames_done = frames_done + 1;
                frame = frame + 1;
            end
            recover;
        end

        forever begin
            send_idle;
            recover;
        end
    end

    // credit stream from the card, 64 ns a bit
    localparam real BIT_NS = 64.0;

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

    // The line as the receiver hears it. A credit_gap event puts a message
    // with an idle gap inside it in place of the card's line, and the switch
    // both ways is made while the card's line lies between two messages.
    localparam integer TIMEOUT_LIMIT_BITS = 12;

    reg        testing;
    reg        test_line;
    integer    card_characters;
    real       card_stop_end;
    real       card_fall;
    wire       heard = testing ? test_line : credit_line;

    initial begin
        testing = 1'b0;
        test_line = 1'b1;
        card_characters = 0;
        card_stop_end = 0.0;
        card_fall = 0.0;
    end

    /* verilator lint_off BLKSEQ */
    always @(negedge credit_line)
        card_fall = $realtime;
    /* verilator lint_on BLKSEQ */

    always begin
        @(negedge credit_line);
        #(BIT_NS * 9.5);
        card_stop_end = $realtime + BIT_NS / 2.0;
        card_characters = card_characters + 1;
    end

    // The card leaves no idle bit inside a message, so a line still high
    // half a bit after a stop bit lies between two messages.
    task wait_card_gap;
        real limit;
        begin
            limit = $realtime + 100000.0;
            while (!(card_characters > 0 && $realtime >= card_stop_end + BIT_NS / 2.0
                     && card_fall < card_stop_end - 1.0 && credit_line === 1'b1) && $realtime < limit)
                #(BIT_NS / 8.0);
            if ($realtime >= limit)
                fail("no gap between two credit messages for a credit_gap event");
        end
    endtask

    task send_test_character;
        input [7:0] value;
        integer b;
        begin
            test_line = 1'b0;
            #(BIT_NS);
            for (b = 0; b < 8; b = b + 1) begin
                test_line = value[b];
                #(BIT_NS);
            end
            test_line = 1'b1;
            #(BIT_NS);
        end
    endtask

    // A part message repeats the last limit heard, so the sender never gains
    // a credit that the card did not give. Below 12 idle bits the rest of
    // the message follows the gap, and from 12 on a whole message does, as
    // after a message that a transmit reset cuts.
    reg [7:0] test_message [0:5];
    real      test_began;
    real      test_resumed;
    integer   test_index;

    always begin
        wait (gap_event >= 0);
        wait_card_gap;
        testing = 1'b1;
        test_message[0] = 8'hA5;
        {test_message[4], test_message[3], test_message[2], test_message[1]} = credit_limit;
        test_message[5] = 8'd0;
        for (test_index = 1; test_index < 5; test_index = test_index + 1)
            test_message[5] = crc8_step(test_message[5], test_message[test_index]);

        #(2.0 * BIT_NS);
        test_began = $realtime;
        for (test_index = 0; test_index < event_slot[gap_event]; test_index = test_index + 1)
            send_test_character(test_message[test_index]);
        /* verilator lint_off ZERODLY */
        #(event_ns[gap_event] * 1.0);
        /* verilator lint_on ZERODLY */
        test_resumed = $realtime;
        if (event_ns[gap_event] < TIMEOUT_LIMIT_BITS * BIT_NS) begin
            for (test_index = event_slot[gap_event]; test_index < 6; test_index = test_index + 1)
                send_test_character(test_message[test_index]);
        end else begin
            for (test_index = 0; test_index < 6; test_index = test_index + 1)
                send_test_character(test_message[test_index]);
        end
        if (log_file != 0)
            $fwrite(log_file, "gap_test %0.3f %0d %0d %0.3f %0d\n", test_began, event_slot[gap_event],
                    event_ns[gap_event], test_resumed, {test_message[4], test_message[3], test_message[2],
                                                        test_message[1]});

        #(2.0 * BIT_NS);
        wait_card_gap;
        testing = 1'b0;
        gap_event = -1;
    end

    reg [7:0]  character;
    reg [7:0]  message [0:5];
    integer    received;
    integer    i;
    reg [7:0]  crc;
    real       message_start;
    real       character_start;
    real       stop_end;
    integer    timeout_bits;

    // A line idle for timeout_bits or more inside a message drops the part
    // received, as the card does on its own credit input. 0 turns it off.
    initial begin
        received = 0;
        message_start = 0.0;
        character_start = 0.0;
        stop_end = 0.0;
        if ($value$plusargs("credit_timeout=%d", timeout_bits) == 0)
            timeout_bits = 12;
    end

    // Times carry the rounding of the fs time base into ns, so a start bit
    // exactly 12 bits after the stop bit is taken as 12 bits.
    always begin
        @(negedge heard);
        character_start = $realtime;
        if (received > 0 && timeout_bits > 0 && character_start - stop_end >= timeout_bits * BIT_NS - 0.01) begin
            if (log_file != 0)
                $fwrite(log_file, "cut %0.3f %0d %0.3f\n", character_start, received, character_start - stop_end);
            received = 0;
        end
        #(BIT_NS / 2.0);
        if (heard === 1'b0) begin
            for (i = 0; i < 8; i = i + 1) begin
                #(BIT_NS);
                character[i] = heard;
            end
            #(BIT_NS);
            stop_end = $realtime + BIT_NS / 2.0;
            if (heard === 1'b1) begin
                if (received == 0 && character != 8'hA5) begin
                    received = 0;
                end else begin
                    if (received == 0)
                        message_start = character_start;
                    message[received] = character;
                    received = received + 1;
                end
                if (received == 6) begin
                    received = 0;
                    crc = 8'd0;
                    for (i = 1; i < 5; i = i + 1)
                        crc = crc8_step(crc, message[i]);
                    if (crc == message[5]) begin
                        credit_limit = {message[4], message[3], message[2], message[1]};
                        credit_messages = credit_messages + 1;
                        if (log_file != 0)
                            $fwrite(log_file, "credit %0.3f %0.3f %0d\n", message_start, $realtime, credit_limit);
                    end
                end
            end else begin
                received = 0;
            end
        end
    end

endmodule
