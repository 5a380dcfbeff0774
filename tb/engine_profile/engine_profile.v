// Cycle profile of both parsers of engine_tb's engine pair
`timescale 1ns / 1ps
module engine_profile;

    parameter FIRST = 40;
    parameter LAST  = 190;

    // One record of engine 0 can be printed cycle by cycle with +trace=N
    integer trace_record;
    initial
        if (!$value$plusargs("trace=%d", trace_record))
            trace_record = -1;

    genvar n;
    generate
        for (n = 0; n < 2; n = n + 1) begin : side
            integer taken = 0;
            integer window = 0;
            integer whole = 0;
            integer split_first = 0;
            integer split_second = 0;
            integer key_held = 0;
            integer crowded_held = 0;
            integer object_held = 0;
            integer convert_held = 0;
            integer early = 0;
            integer converted = 0;
            integer other_held = 0;
            integer fetch = 0;
            integer full = 0;
            integer skip = 0;
            integer record_end = 0;
            integer idle = 0;
            integer bytes = 0;
            integer keys = 0;
            integer reads = 0;
            integer refused = 0;
            integer events = 0;
            integer setup = 0;
            integer spacing = 0;
            integer spacings = 0;
            integer last_key = 0;
            reg     first_pair = 1'b0;
            reg     key_seen = 1'b0;
            reg [8*24-1:0] what;

            wire in_window = taken >= FIRST && taken < LAST;

            always @(posedge engine_tb.clk) begin
                if (engine_tb.dut.engines[n].unit.parse.take_record) begin
                    taken = taken + 1;
                    key_seen = 1'b0;
                end
                if (in_window) begin
                    window = window + 1;
                    if (engine_tb.dut.engines[n].unit.parse.take_record)
                        first_pair = 1'b1;
                    if (first_pair)
                        setup = setup + 1;
                    if (engine_tb.dut.engines[n].unit.parse.take0
                        || engine_tb.dut.engines[n].unit.parse.take1)
                        first_pair = 1'b0;

                    if (engine_tb.dut.engines[n].unit.parse.phase == 2'd0) begin
                        idle = idle + 1;
                        what = "idle";
                    end else if (engine_tb.dut.engines[n].unit.parse.phase == 2'd2 || engine_tb.dut.engines[n].unit.parse.hand_off) begin
                        skip = skip + 1;
                        what = "skip";
                    end else if (engine_tb.dut.engines[n].unit.parse.phase == 2'd3) begin
                        record_end = record_end + 1;
                        what = "record end";
                    end else if (engine_tb.dut.engines[n].unit.parse.restart || !engine_tb.dut.engines[n].unit.parse.pair_valid) begin
                        fetch = fetch + 1;
                        what = "fetch and restart";
                    end else if (engine_tb.dut.engines[n].unit.parse.queue_full) begin
                        full = full + 1;
                        what = "event queue full";
                    end else if (engine_tb.dut.engines[n].unit.parse.pair_done) begin
                        if (engine_tb.dut.engines[n].unit.parse.half) begin
                            split_second = split_second + 1;
                            what = "split pair, second byte";
                        end else begin
                            whole = whole + 1;
                            what = "pair taken whole";
                        end
                    end else if (engine_tb.dut.engines[n].unit.parse.take0 || engine_tb.dut.engines[n].unit.parse.take1) begin
                        split_first = split_first + 1;
                        what = "split pair, first byte";
                    end else if (engine_tb.dut.engines[n].unit.parse.convert || engine_tb.dut.engines[n].unit.parse.error_hold) begin
                        convert_held = convert_held + 1;
                        what = "held for a conversion";
                    end else if (engine_tb.dut.engines[n].unit.parse.state == 4'd3 && engine_tb.dut.engines[n].unit.parse.lookup_busy) begin
                        key_held = key_held + 1;
                        what = "key end held, lookup";
                    end else if (engine_tb.dut.engines[n].unit.parse.state == 4'd3 && engine_tb.dut.engines[n].unit.parse.results_crowded) begin
                        crowded_held = crowded_held + 1;
                        what = "key end held, results";
                    end else if (engine_tb.dut.engines[n].unit.parse.state == 4'd5) begin
                        object_held = object_held + 1;
                        what = "object held for its key";
                    end else begin
                        other_held = other_held + 1;
                        what = "other hold";
                    end

                    if (n == 0 && taken == trace_record)
                        $display("engine_profile trace: cycle %0d phase %0d state %0d depth %0d pair %s%s take %b%b pending %b result %b %0s",
                                 window, engine_tb.dut.engines[n].unit.parse.phase, engine_tb.dut.engines[n].unit.parse.state, engine_tb.dut.engines[n].unit.parse.depth,
                                 engine_tb.dut.engines[n].unit.parse.pair_valid ? engine_tb.dut.engines[n].unit.parse.pair_byte0 : 8'h2e,
                                 engine_tb.dut.engines[n].unit.parse.pair_valid && engine_tb.dut.engines[n].unit.parse.pair_second ? engine_tb.dut.engines[n].unit.parse.pair_byte1 : 8'h2e,
                                 engine_tb.dut.engines[n].unit.parse.take0, engine_tb.dut.engines[n].unit.parse.take1, engine_tb.dut.engines[n].unit.parse.pending,
                                 engine_tb.dut.engines[n].unit.parse.stage_valid, what);

                    bytes = bytes + (engine_tb.dut.engines[n].unit.parse.take0 ? 1 : 0)
                                  + (engine_tb.dut.engines[n].unit.parse.take1 ? 1 : 0);
                    if (engine_tb.dut.engines[n].unit.parse.key_ended)
                        keys = keys + 1;
                    if (engine_tb.dut.engines[n].unit.parse.early)
                        early = early + 1;
                    if (engine_tb.dut.engines[n].unit.parse.converting)
                        converted = converted + 1;

                    // Spacing of key ends at level 1 within a record
                    if (engine_tb.dut.engines[n].unit.parse.key_ended
                        && engine_tb.dut.engines[n].unit.parse.depth == 4'd1) begin
                        if (key_seen) begin
                            spacing = spacing + window - last_key;
                            spacings = spacings + 1;
                        end
                        key_seen = 1'b1;
                        last_key = window;
                    end
                    if (engine_tb.dut.ks_en[n])
                        if (engine_tb.dut.ks_ready[n])
                            reads = reads + 1;
                        else
                            refused = refused + 1;
                    if (engine_tb.dut.engines[n].unit.values.ev_valid
                        && engine_tb.dut.engines[n].unit.values.ev_ready)
                        events = events + 1;
                end
            end
        end
    endgenerate

    task show(input integer e, input string name, input integer count);
        $display("engine_profile: engine %0d %-28s %0d.%02d", e, name,
                 count / (LAST - FIRST), count * 100 / (LAST - FIRST) % 100);
    endtask

    task report(input integer e, input integer window, input integer whole, input integer split_first,
                input integer split_second, input integer key_held, input integer crowded_held,
                input integer object_held, input integer convert_held, input integer other_held,
                input integer fetch,
                input integer full, input integer skip, input integer record_end, input integer idle,
                input integer bytes, input integer keys, input integer early, input integer converted,
                input integer reads, input integer refused,
                input integer events, input integer setup, input integer spacing,
                input integer spacings);
        begin
            $display("engine_profile: engine %0d, records %0d to %0d, a record:", e, FIRST, LAST);
            show(e, "cycles", window);
            show(e, "pairs taken whole", whole);
            show(e, "split pairs, first byte", split_first);
            show(e, "split pairs, second byte", split_second);
            show(e, "key end held for lookup", key_held);
            show(e, "key end held, results full", crowded_held);
            show(e, "object held for its key", object_held);
            show(e, "held for a conversion", convert_held);
            show(e, "other holds", other_held);
            show(e, "fetch and restart", fetch);
            show(e, "event queue full", full);
            show(e, "skip", skip);
            show(e, "record end", record_end);
            show(e, "idle", idle);
            show(e, "bytes taken", bytes);
            show(e, "keys", keys);
            show(e, "objects entered early", early);
            show(e, "objects turned into skips", converted);
            show(e, "key store reads", reads);
            show(e, "key store refusals", refused);
            show(e, "value events", events);
            show(e, "take to first byte", setup);
            $display("engine_profile: engine %0d %-28s %0d.%02d", e, "level 1 key spacing",
                     spacings ? spacing / spacings : 0, spacings ? spacing * 100 / spacings % 100 : 0);
        end
    endtask

    initial begin
        wait (side[0].taken >= LAST && side[1].taken >= LAST);
        report(0, side[0].window, side[0].whole, side[0].split_first, side[0].split_second,
               side[0].key_held, side[0].crowded_held, side[0].object_held, side[0].convert_held,
               side[0].other_held,
               side[0].fetch, side[0].full, side[0].skip, side[0].record_end, side[0].idle,
               side[0].bytes, side[0].keys, side[0].early, side[0].converted, side[0].reads, side[0].refused, side[0].events,
               side[0].setup, side[0].spacing, side[0].spacings);
        report(1, side[1].window, side[1].whole, side[1].split_first, side[1].split_second,
               side[1].key_held, side[1].crowded_held, side[1].object_held, side[1].convert_held,
               side[1].other_held,
               side[1].fetch, side[1].full, side[1].skip, side[1].record_end, side[1].idle,
               side[1].bytes, side[1].keys, side[1].early, side[1].converted, side[1].reads, side[1].refused, side[1].events,
               side[1].setup, side[1].spacing, side[1].spacings);
    end

endmodule
