// Smoke test of one rx_port with engine and merger stubs
`timescale 1ns / 1ps

module rx_smoke_tb;

    // Clocks and resets
    reg clk_rx   = 1'b0;
    reg clk_core = 1'b0;

    always #4.000 clk_rx = !clk_rx;
    always #5.556 clk_core = !clk_core;

    reg rst_rx      = 1'b1;
    reg rst_rx_path = 1'b1;
    reg rst_core    = 1'b1;

    // Port under test
    reg         slot_valid = 1'b0;
    reg  [31:0] slot_data  = 32'd0;
    reg  [3:0]  slot_k     = 4'd0;
    reg         slot_error = 1'b0;
    reg         aligned    = 1'b0;
    wire [31:0] credit_limit;
    wire        credit_limit_valid;

    wire [1:0]  wr_valid;
    reg  [1:0]  wr_ready = 2'b00;
    wire [3:0]  wr_kind;
    wire [63:0] wr_data;
    wire [5:0]  wr_count;
    wire [1:0]  wr_last;
    wire [63:0] wr_seq;

    reg  [1:0]  vd_valid;
    wire [1:0]  vd_ready;
    reg  [5:0]  vd_kind;
    reg  [63:0] vd_seq;

    wire        job_valid;
    reg         job_ready = 1'b0;
    wire [1:0]  job_kind;
    wire        job_engine;
    wire [31:0] job_seq;
    wire [31:0] job_last_seq;
    wire [1:0]  job_flags;
    wire [3:0]  job_query_id;

    reg         epoch_req = 1'b0;
    reg         down_req  = 1'b0;
    wire        down_ack;

    wire ev_record, ev_accepted, ev_host_evaluate, ev_rejected, ev_oversize;
    wire ev_frame, ev_frame_error, ev_stall, ev_lost;
    wire [31:0] ev_lost_count;
    wire [9:0]  ev_bytes;

    rx_port dut (
        .clk_rx             (clk_rx),
        .rst_rx             (rst_rx),
        .rst_rx_path        (rst_rx_path),
        .slot_valid         (slot_valid),
        .slot_data          (slot_data),
        .slot_k             (slot_k),
        .slot_error         (slot_error),
        .aligned            (aligned),
        .credit_limit       (credit_limit),
        .credit_limit_valid (credit_limit_valid),
        .clk_core           (clk_core),
        .rst_core           (rst_core),
        .wr_valid           (wr_valid),
        .wr_ready           (wr_ready),
        .wr_kind            (wr_kind),
        .wr_data            (wr_data),
        .wr_count           (wr_count),
        .wr_last            (wr_last),
        .wr_seq             (wr_seq),
        .vd_valid           (vd_valid),
        .vd_ready           (vd_ready),
        .vd_kind            (vd_kind),
        .vd_malformed       (2'b00),
        .vd_seq             (vd_seq),
        .vd_length          (28'd0),
        .vd_query_id        (8'h21),
        .job_valid          (job_valid),
        .job_ready          (job_ready),
        .job_kind           (job_kind),
        .job_engine         (job_engine),
        .job_seq            (job_seq),
        .job_last_seq       (job_last_seq),
        .job_flags          (job_flags),
        .job_query_id       (job_query_id),
        .epoch_req          (epoch_req),
        .down_req           (down_req),
        .down_ack           (down_ack),
        .ev_record          (ev_record),
        .ev_accepted        (ev_accepted),
        .ev_host_evaluate   (ev_host_evaluate),
        .ev_rejected        (ev_rejected),
        .ev_oversize        (ev_oversize),
        .ev_frame           (ev_frame),
        .ev_frame_error     (ev_frame_error),
        .ev_stall           (ev_stall),
        .ev_lost            (ev_lost),
        .ev_lost_count      (ev_lost_count),
        .ev_bytes           (ev_bytes)
    );

    integer log;
    integer failures = 0;
    reg     corrupt;
    reg     rate_mode;

    // Slot sender
    localparam [31:0] IDLE  = 32'hBCBCBCBC;
    localparam [31:0] ALIGN = 32'h7C7C7C7C;
    localparam [31:0] START = 32'hFBFBFBFB;
    localparam [31:0] STOP  = 32'hFDFDFDFD;

    integer slot_phase = 0;
    integer idle_count = 0;

    task send_slot(input [3:0] k, input [31:0] data);
        begin
            repeat (1 + slot_phase) @(posedge clk_rx);
            slot_phase <= 1 - slot_phase;
            slot_valid <= 1'b1;
            slot_k     <= k;
            slot_data  <= data;
            @(posedge clk_rx);
            slot_valid <= 1'b0;
        end
    endtask

    task send_idle;
        begin
            idle_count = idle_count + 1;
            send_slot(4'hF, idle_count % 16 == 0 ? ALIGN : IDLE);
        end
    endtask

    reg [31:0] sync_words [0:4];
    reg [31:0] frame_words [0:135];

    task send_sync;
        integer w;
        begin
            send_slot(4'hF, START);
            for (w = 0; w < 5; w = w + 1)
                send_slot(4'h0, sync_words[w]);
            send_slot(4'hF, STOP);
            send_idle;
        end
    endtask

    // Credit a data frame may use, modulo 2**32
    function credit_ok(input [31:0] limit, input [31:0] used, input [31:0] need);
        reg [31:0] room;
        begin
            room      = limit - used;
            credit_ok = !room[31] && room >= need;
        end
    endfunction

    // Frame file
    integer     frames_file;
    integer     scanned;
    reg [8*8:1] tag;
    reg [31:0]  credit_count;
    integer     credits, fate, stop_slot, epoch_mark, word_total, w, waited;
    reg         epoch_toggle = 1'b0;
    reg         sending_done = 1'b0;
    reg [8*200:1] comment;

    initial begin
        corrupt   = $test$plusargs("corrupt");
        rate_mode = $test$plusargs("rate");
        log = $fopen("rx_smoke.log", "w");
        frames_file = $fopen("frames.txt", "r");
        if (frames_file == 0) begin
            $display("FAIL cannot open frames.txt");
            $finish;
        end
        scanned = $fgets(comment, frames_file);

        #100;
        rst_core    = 1'b0;
        @(posedge clk_rx);
        rst_rx_path <= 1'b0;
        rst_rx      <= 1'b0;
        aligned     <= 1'b1;
        repeat (64) send_idle;

        scanned = $fscanf(frames_file, "%s %h %d %d %d %d %d", tag, credit_count, credits, fate,
                          stop_slot, epoch_mark, word_total);
        while (scanned == 7 && tag != "end") begin
            for (w = 0; w < 5; w = w + 1)
                scanned = $fscanf(frames_file, "%h", sync_words[w]);
            for (w = 0; w < word_total; w = w + 1)
                scanned = $fscanf(frames_file, "%h", frame_words[w]);

            if (epoch_mark)
                epoch_toggle = !epoch_toggle;

            if (fate != 2) begin
                // The first header of the run and the wait for credit both send syncs
                waited = 0;
                if (!credit_limit_valid)
                    send_sync;
                while (!(credit_limit_valid && credit_ok(credit_limit, credit_count, credits))) begin
                    send_idle;
                    waited = waited + 1;
                    if (waited % 100 == 0)
                        send_sync;
                end

                send_slot(4'hF, fate == 1 ? IDLE : START);
                if (stop_slot > 0) begin
                    for (w = 0; w < stop_slot - 1; w = w + 1)
                        send_slot(4'h0, frame_words[w]);
                    port_down;
                end else begin
                    for (w = 0; w < word_total; w = w + 1)
                        send_slot(4'h0, frame_words[w]);
                    send_slot(4'hF, STOP);
                    repeat (1 + w % 3) send_idle;
                end
            end

            scanned = $fscanf(frames_file, "%s %h %d %d %d %d %d", tag, credit_count, credits,
                              fate, stop_slot, epoch_mark, word_total);
        end
        sending_done = 1'b1;
    end

    // Port down and retrain, as the link monitor runs it
    task port_down;
        begin
            @(posedge clk_rx);
            aligned  <= 1'b0;
            repeat (20) @(posedge clk_rx);
            down_req <= 1'b1;
            wait (down_ack);
            rst_rx   <= 1'b1;
            repeat (40) @(posedge clk_rx);
            down_req <= 1'b0;
            wait (!down_ack);
            @(posedge clk_rx);
            rst_rx   <= 1'b0;
            aligned  <= 1'b1;
            repeat (64) send_idle;
        end
    endtask

    // Epoch request pulse
    reg epoch_seen = 1'b0;

    always @(posedge clk_core) begin
        epoch_req  <= epoch_toggle != epoch_seen;
        epoch_seen <= epoch_toggle;
    end

    // Engine stubs
    reg [7:0]   record_bytes [0:1][0:16383];
    integer     record_length [0:1];
    reg         record_open [0:1];
    reg         record_oversize [0:1];
    reg [31:0]  record_seq [0:1];
    reg [34:0]  verdicts [0:1][0:1023];
    integer     verdict_write [0:1];
    integer     verdict_read [0:1];
    integer     e, b, epochs0 = 0, epochs1 = 0;

    initial begin
        for (e = 0; e < 2; e = e + 1) begin
            record_length[e] = 0;
            record_open[e]   = 1'b0;
            record_oversize[e] = 1'b0;
            verdict_write[e] = 0;
            verdict_read[e]  = 0;
        end
    end

    function [2:0] verdict_of(input integer length);
        verdict_of = length % 3 == 0 ? 3'd1 : length % 3 == 1 ? 3'd2 : 3'd0;
    endfunction

    always @(posedge clk_core) begin
        for (e = 0; e < 2; e = e + 1)
            if (wr_valid[e] && wr_ready[e]) begin
                case (wr_kind[2*e +: 2])
                    2'd0: begin
                        if (!record_open[e]) begin
                            record_open[e]   = 1'b1;
                            record_seq[e]    = wr_seq[32*e +: 32];
                            record_length[e] = 0;
                        end
                        if (wr_seq[32*e +: 32] != record_seq[e]) begin
                            $fdisplay(log, "FAIL engine %0d sequence changed inside a record", e);
                            failures = failures + 1;
                        end
                        if (wr_count[3*e +: 3] > 4 || !wr_last[e] && wr_count[3*e +: 3] != 4) begin
                            $fdisplay(log, "FAIL engine %0d short beat inside a record", e);
                            failures = failures + 1;
                        end
                        for (b = 0; b < wr_count[3*e +: 3]; b = b + 1)
                            record_bytes[e][record_length[e] + b] = wr_data[32*e + 8*b +: 8];
                        record_length[e] = record_length[e] + wr_count[3*e +: 3];

                        // An oversize verdict comes as soon as the record passes 8192 bytes
                        if (record_length[e] > 8192 && !record_oversize[e]) begin
                            record_oversize[e] = 1'b1;
                            verdicts[e][verdict_write[e] % 1024] = {3'd3, record_seq[e]};
                            verdict_write[e] = verdict_write[e] + 1;
                        end

                        if (wr_last[e]) begin
                            if (corrupt && record_seq[e] == 12 && record_length[e] > 0)
                                record_bytes[e][0] = record_bytes[e][0] ^ 8'h01;
                            $fwrite(log, "record %0d %0d ", e, record_seq[e]);
                            for (b = 0; b < record_length[e]; b = b + 1)
                                $fwrite(log, "%02x", record_bytes[e][b]);
                            $fwrite(log, "%s\n", record_length[e] == 0 ? "-" : "");
                            if (!record_oversize[e]) begin
                                verdicts[e][verdict_write[e] % 1024] = {verdict_of(record_length[e]),
                                                                         record_seq[e]};
                                verdict_write[e] = verdict_write[e] + 1;
                            end
                            record_open[e]     = 1'b0;
                            record_oversize[e] = 1'b0;
                        end
                    end
                    2'd1: begin
                        $fdisplay(log, "epoch %0d", e);
                        if (e == 0) epochs0 = epochs0 + 1; else epochs1 = epochs1 + 1;
                    end
                    default: begin
                        if (record_open[e]) begin
                            $fdisplay(log, "abort %0d %0d", e, record_seq[e]);
                            if (!record_oversize[e]) begin
                                verdicts[e][verdict_write[e] % 1024] = {3'd4, record_seq[e]};
                                verdict_write[e] = verdict_write[e] + 1;
                            end
                            record_open[e]     = 1'b0;
                            record_oversize[e] = 1'b0;
                        end else begin
                            $fdisplay(log, "FAIL engine %0d abort with no open record", e);
                            failures = failures + 1;
                        end
                    end
                endcase
            end

        for (e = 0; e < 2; e = e + 1)
            if (vd_valid[e] && vd_ready[e])
                verdict_read[e] = verdict_read[e] + 1;
    end

    // The engines stop taking beats for 40 us, so the receive FIFO fills and
    // the sender waits for credit behind sync frames.
    // In the rate run the engines stop from 10 us to 40 us and then take a
    // beat every cycle, so the full receive FIFO drains at the dispatcher's rate.
    always @(posedge clk_core) begin
        if (rate_mode)
            wr_ready <= $time > 10000 && $time < 40000 ? 2'b00 : 2'b11;
        else
            wr_ready <= $time > 40000 && $time < 80000 ? 2'b00 :
                        {$random} % 4 != 0 ? 2'b11 & $random : 2'b00;
        job_ready <= rate_mode || {$random} % 3 != 0;
    end

    // Drain rate, from the release until the receive FIFO is first empty
    integer drain_bytes  = 0;
    integer drain_cycles = 0;
    reg     draining     = 1'b0;
    reg     drained      = 1'b0;
    wire    fifo_empty   = dut.dispatch.descriptor_read_pointer == dut.write_pointer_seen &&
                           dut.dispatch.state == 3'd0 && !dut.dispatch.word_valid;

    always @(posedge clk_core) begin
        if (rate_mode && !drained && $time >= 40000) begin
            draining <= 1'b1;
            if (draining && fifo_empty && dut.dispatch.hold_count == 2'd0) begin
                drained  <= 1'b1;
                draining <= 1'b0;
            end
        end
        if (draining) begin
            drain_cycles = drain_cycles + 1;
            for (e = 0; e < 2; e = e + 1)
                if (wr_valid[e] && wr_ready[e] && wr_kind[2*e +: 2] == 2'd0)
                    drain_bytes = drain_bytes + wr_count[3*e +: 3];
        end
    end

    always @(*) begin
        for (e = 0; e < 2; e = e + 1) begin
            vd_valid[e]        = verdict_read[e] != verdict_write[e];
            vd_kind[3*e +: 3]  = verdicts[e][verdict_read[e] % 1024][34:32];
            vd_seq[32*e +: 32] = verdicts[e][verdict_read[e] % 1024][31:0];
        end
    end

    // Merger stub
    always @(posedge clk_core)
        if (job_valid && job_ready)
            $fdisplay(log, "job %0d %0d %0d %0d %0d %0d", job_kind, job_engine, job_seq,
                      job_last_seq, job_flags, job_query_id);

    // Counters
    integer frames_counted = 0, bytes_counted = 0, lost_counted = 0;

    always @(posedge clk_core) begin
        if (ev_frame) begin
            frames_counted = frames_counted + 1;
            bytes_counted  = bytes_counted + ev_bytes;
        end
        if (ev_lost)
            lost_counted = lost_counted + ev_lost_count;
    end

    // Crossing and occupancy assertions
    reg [4:0] last_write_pointer = 5'd0;
    reg [4:0] last_read_pointer  = 5'd0;
    integer   descriptors_written = 0;
    integer   descriptors_read    = 0;
    reg [4:0] last_freed         = 5'd0;
    integer   peak_descriptors   = 0;
    wire [4:0] descriptors_held  = dut.write_pointer - dut.read_pointer_seen;

    always @(posedge clk_rx) begin
        if (dut.write_pointer - last_write_pointer > 5'd1) begin
            $fdisplay(log, "FAIL descriptor write pointer stepped by more than one");
            failures = failures + 1;
        end
        last_write_pointer <= dut.write_pointer;
        if (descriptors_held > peak_descriptors)
            peak_descriptors = descriptors_held;
        if (descriptors_held > 5'd17) begin
            $fdisplay(log, "FAIL descriptor FIFO holds more than 17 entries");
            failures = failures + 1;
        end
        if (dut.committed.stage_header && dut.committed.header_mismatch !==
            (dut.committed.expected_bytes_valid &&
             dut.header_byte_count != dut.committed.expected_bytes)) begin
            $fdisplay(log, "FAIL byte count check not settled at the commit");
            failures = failures + 1;
        end
        if (dut.committed.descriptor_write && dut.committed.descriptor_data[59:58] != 2'd0 &&
            dut.read_pointer_seen != dut.write_pointer) begin
            $fdisplay(log, "FAIL sync or loss descriptor written into a FIFO that is not empty");
            failures = failures + 1;
        end
        // The store has 32 entries, so a write that finds 32 descriptors
        // unread overwrites the oldest of them.
        if (dut.committed.descriptor_write) begin
            if (descriptors_written - descriptors_read >= 32) begin
                $fdisplay(log, "FAIL an unread descriptor overwritten");
                failures = failures + 1;
            end
            descriptors_written = descriptors_written + 1;
        end
    end

    always @(posedge clk_core) begin
        if (dut.descriptor_read_pointer - last_read_pointer > 5'd1 ||
            dut.freed_count - last_freed > 5'd1) begin
            $fdisplay(log, "FAIL a core-side Gray count stepped by more than one");
            failures = failures + 1;
        end
        last_read_pointer <= dut.descriptor_read_pointer;
        if (dut.descriptor_read_pointer != last_read_pointer)
            descriptors_read = descriptors_read + 1;
        last_freed        <= dut.freed_count;
    end

    // The framer checks a header's room against free_slots a cycle early,
    // which holds only if the last data frame's commit is at least three
    // cycles back. Loss markers and sync frames take no slots.
    integer since_commit = 100;

    always @(posedge clk_rx) begin
        if (dut.framer.slot_present && dut.framer.is_data && dut.framer.state == 3'd1 &&
            dut.framer.word_index[1:0] == 2'd0 && since_commit < 3) begin
            $fdisplay(log, "FAIL header checked %0d cycles after a commit", since_commit);
            failures = failures + 1;
        end
        since_commit = dut.commit && dut.commit_kind == 2'd0 ? 0 : since_commit + 1;
    end

    // Coverage of the descriptor kinds and of a resume in a frame's second slot
    integer stored_data = 0, stored_sync = 0, stored_loss = 0, flagged_data = 0;
    integer second_slot_resumes = 0;

    always @(posedge clk_rx)
        if (dut.committed.descriptor_write)
            case (dut.committed.descriptor_data[59:58])
                2'd0: begin
                    stored_data = stored_data + 1;
                    if (dut.committed.descriptor_data[57])
                        flagged_data = flagged_data + 1;
                end
                2'd1: stored_sync = stored_sync + 1;
                default: stored_loss = stored_loss + 1;
            endcase

    always @(posedge clk_core)
        if (dut.dispatch.feed_start && dut.dispatch.feed_offset[8])
            second_slot_resumes = second_slot_resumes + 1;

    // No unknown output once the resets are released
    wire [511:0] core_outputs = {wr_valid, wr_kind, wr_data, wr_count, wr_last, wr_seq, vd_ready,
                                 job_valid, job_kind, job_engine, job_seq, job_last_seq,
                                 job_flags, job_query_id, down_ack, ev_record, ev_accepted,
                                 ev_host_evaluate, ev_rejected, ev_oversize, ev_frame,
                                 ev_frame_error, ev_stall, ev_lost, ev_lost_count, ev_bytes};
    reg          unknown_reported = 1'b0;

    always @(posedge clk_core)
        if (!rst_core && $time > 200 && ^core_outputs === 1'bx && !unknown_reported) begin
            $fdisplay(log, "FAIL unknown value on a core-side output at %0d ns", $time);
            failures = failures + 1;
            unknown_reported <= 1'b1;
        end

    always @(posedge clk_rx)
        if (!rst_rx_path && $time > 200 && ^{credit_limit, credit_limit_valid} === 1'bx) begin
            $fdisplay(log, "FAIL unknown value on the credit outputs at %0d ns", $time);
            failures = failures + 1;
        end

    // End of run
    initial begin
        wait (sending_done);
        repeat (200) send_idle;
        #20000;
        $fdisplay(log, "epochs %0d %0d", epochs0, epochs1);
        $fdisplay(log, "counters %0d %0d %0d", frames_counted, bytes_counted, lost_counted);
        $fdisplay(log, "credit_limit %0d %08x", credit_limit_valid, credit_limit);
        $fdisplay(log, "peak_descriptors %0d", peak_descriptors);
        $fdisplay(log, "drain %0d %0d", drain_bytes, drain_cycles);
        $fdisplay(log, "coverage %0d %0d %0d %0d %0d", stored_data, stored_sync, stored_loss,
                  flagged_data, second_slot_resumes);
        $fdisplay(log, "failures %0d", failures);
        $fdisplay(log, "done");
        $fclose(log);
        $display("rx_smoke_tb: done at %0d ns, %0d assertion failures", $time, failures);
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL rx_smoke_tb: time-out");
        $finish;
    end

endmodule
