// Event queue between the tokenizer and the value unit
//
// The tokenizer writes one entry a cycle without waiting for key lookups. An
// entry that starts a value waits at the head of the queue for its key's result,
// and the result decides whether the value is sent with its path mask, sent as
// unknown or dropped. Entries are expanded here into the value unit's events.
module parser_events (
    input  wire        clk,
    input  wire        rst,

    input  wire        push,
    input  wire [26:0] push_entry,
    output wire        full,

    input  wire        result_valid,
    input  wire        result_unknown,
    input  wire [15:0] result_complete,
    output reg         results_crowded,

    output reg         ev_valid,
    input  wire        ev_ready,
    output reg  [2:0]  ev_kind,
    output reg         ev_bank,
    output reg  [15:0] ev_paths,
    output reg  [2:0]  ev_vtype,
    output reg  [15:0] ev_data,
    output reg  [1:0]  ev_count,
    output reg         ev_malformed,
    output reg         ev_blank
);

    localparam K_RECORD_START = 2'd0;
    localparam K_VALUE        = 2'd1;
    localparam K_RECORD_END   = 2'd2;
    localparam K_ORPHAN       = 2'd3;

    localparam E_RECORD_START = 3'd0;
    localparam E_VALUE_START  = 3'd1;
    localparam E_VALUE_BYTES  = 3'd2;
    localparam E_VALUE_END    = 3'd3;
    localparam E_RECORD_END   = 3'd4;

    localparam V_UNKNOWN = 3'd7;

    // Counter helpers
    // The compares with a fixed limit and the steps of one are written bit by
    // bit so that they map to LUTs. A carry chain this short takes more cells
    // once packed.
    function at_least;
        input [5:0] value;
        input [5:0] limit;
        integer     j;
        begin
            at_least = 1'b1;
            for (j = 0; j < 6; j = j + 1)
                at_least = (value[j] & ~limit[j]) | ((value[j] ~^ limit[j]) & at_least);
        end
    endfunction

    function [5:0] step_up;
        input [5:0] value;
        integer     j;
        for (j = 0; j < 6; j = j + 1)
            step_up[j] = value[j] ^ ((value & ((6'd1 << j) - 6'd1)) == ((6'd1 << j) - 6'd1));
    endfunction

    function [5:0] step_down;
        input [5:0] value;
        integer     j;
        for (j = 0; j < 6; j = j + 1)
            step_down[j] = value[j] ^ ((value & ((6'd1 << j) - 6'd1)) == 6'd0);
    endfunction

    // Entry queue
    // The queue is deep enough to hold the start of the next record while the
    // value unit walks its slots for the last value of the current one.
    reg [26:0] entries [0:31];
    reg [4:0]  entry_write;
    reg [4:0]  entry_read;
    reg [5:0]  entry_count;
    wire       entry_pop;

    // Two entries can be on their way in when the tokenizer sees this, and
    // the flag is registered with the count.
    reg full_flag;
    assign full = full_flag;

    // Push arrives late in the cycle, so it only selects between precomputed
    // pointer and count values.
    // The pointers wrap, so the top bit of their next values is not used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0] entry_write_next = step_up({1'b0, entry_write});
    wire [5:0] entry_read_next  = step_up({1'b0, entry_read});
    /* verilator lint_on UNUSEDSIGNAL */
    wire [5:0] entry_count_up   = step_up(entry_count);
    wire [5:0] entry_count_down = step_down(entry_count);

    always @(posedge clk)
        if (push)
            entries[entry_write] <= push_entry;

    // Head entry
    // The head is kept in a register so that the pop decision starts from
    // flops. It loads the entry after it from the RAM on a pop, and takes the
    // entry being pushed when the queue holds at most the head, because that
    // entry has not reached the RAM yet.
    reg  [26:0] head;
    reg         beyond_head;
    wire [26:0] after_head = entries[entry_read_next[4:0]];

    always @(posedge clk) begin
        if (entry_pop)
            head <= beyond_head ? after_head : push_entry;
        else if (entry_count == 6'd0)
            head <= push_entry;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            entry_write <= 5'd0;
            entry_read  <= 5'd0;
            entry_count <= 6'd0;
            full_flag   <= 1'b0;
            beyond_head <= 1'b0;
        end else begin
            if (push)
                entry_write <= entry_write_next[4:0];
            if (entry_pop)
                entry_read <= entry_read_next[4:0];
            if (push && !entry_pop) begin
                entry_count <= entry_count_up;
                full_flag   <= at_least(entry_count, 6'd29);
                beyond_head <= entry_count != 6'd0;
            end else if (!push && entry_pop) begin
                entry_count <= entry_count_down;
                full_flag   <= at_least(entry_count, 6'd31);
                beyond_head <= at_least(entry_count, 6'd3);
            end
        end

    // Result queue
    // Each result keeps a flag for an empty mask, worked out as it is written.
    reg [17:0] results [0:15];
    reg [3:0]  result_write;
    reg [3:0]  result_read;
    reg [4:0]  result_count;
    wire       result_pop;

    // Keys may end only while four slots are left. Three cover the two keys
    // that can be on their way to the store and one key whose value never
    // started. The fourth lets the flag follow the registered count a cycle
    // late, so it does not wait on the value unit's ready.
    // The pop arrives late in the cycle, so it only selects between
    // precomputed counts.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0] result_count_up   = step_up({1'b0, result_count});
    wire [5:0] result_count_down = step_down({1'b0, result_count});
    wire [5:0] result_write_next = step_up({2'b0, result_write});
    wire [5:0] result_read_next  = step_up({2'b0, result_read});
    /* verilator lint_on UNUSEDSIGNAL */
    wire       result_both       = result_valid == result_pop;
    wire [4:0] result_count_next = result_both ? result_count
                                 : result_valid ? result_count_up[4:0] : result_count_down[4:0];
    wire       crowded_next      = at_least({1'b0, result_count}, 6'd12);

    always @(posedge clk)
        if (result_valid)
            results[result_write] <= {result_complete == 16'b0, result_unknown, result_complete};

    always @(posedge clk or posedge rst)
        if (rst) begin
            result_write    <= 4'd0;
            result_read     <= 4'd0;
            result_count    <= 5'd0;
            results_crowded <= 1'b0;
        end else begin
            results_crowded <= crowded_next;
            if (result_valid)
                result_write <= result_write_next[3:0];
            if (result_pop)
                result_read <= result_read_next[3:0];
            result_count <= result_count_next;
        end

`ifndef SYNTHESIS
    // The head register holds a copy of the oldest entry, so the RAM would
    // take a 33rd entry over it. The margin is 32 all the same.
    always @(posedge clk)
        if (push && !entry_pop && entry_count == 6'd32)
            $error("parser_events: write to a full queue, entry past 32");

    always @(posedge clk)
        if (result_valid && !result_pop && result_count == 5'd16)
            $error("parser_events: write to a full queue, result past 16");
`endif

    // Head entry fields
    wire [1:0]  head_kind  = head[1:0];
    wire        head_start = head[2];
    wire        head_end   = head[3];
    wire [2:0]  head_vtype = head[6:4];
    wire [15:0] head_data  = head[22:7];
    wire [1:0]  head_count = head[24:23];
    wire        head_flag  = head[25];
    wire        head_blank = head[26];

    wire [17:0] head_result  = results[result_read];
    wire        have_entry   = entry_count != 6'd0;
    wire        have_result  = result_count != 5'd0;

    // Expansion
    localparam P_FRESH   = 2'd0;
    localparam P_BYTES   = 2'd1;
    localparam P_END     = 2'd2;
    localparam P_UNKNOWN = 2'd3;

    reg [1:0]  step;
    reg        dropping;
    reg [15:0] value_paths;

    reg        emit;
    reg [2:0]  emit_kind;
    reg [15:0] emit_paths;
    reg [2:0]  emit_vtype;
    reg        pop_entry;
    reg        pop_result;
    reg [1:0]  next_step;
    reg        next_dropping;
    reg [15:0] next_paths;

    wire can_emit = !ev_valid || ev_ready;

    always @* begin
        emit          = 1'b0;
        emit_kind     = E_VALUE_START;
        emit_paths    = value_paths;
        emit_vtype    = head_vtype;
        pop_entry     = 1'b0;
        pop_result    = 1'b0;
        next_step     = step;
        next_dropping = dropping;
        next_paths    = value_paths;

        if (have_entry)
            case (head_kind)
                K_RECORD_START: begin
                    emit      = 1'b1;
                    emit_kind = E_RECORD_START;
                    pop_entry = 1'b1;
                end

                K_RECORD_END: begin
                    emit          = 1'b1;
                    emit_kind     = E_RECORD_END;
                    pop_entry     = 1'b1;
                    next_dropping = 1'b0;
                end

                K_ORPHAN:
                    if (have_result) begin
                        pop_result = 1'b1;
                        pop_entry  = 1'b1;
                    end

                K_VALUE:
                    case (step)
                        P_FRESH:
                            if (head_start) begin
                                if (have_result) begin
                                    pop_result = 1'b1;
                                    next_paths = head_result[15:0];
                                    if (head_result[17]) begin
                                        pop_entry     = 1'b1;
                                        next_dropping = !head_end;
                                    end else if (head_result[16]) begin
                                        emit       = 1'b1;
                                        emit_vtype = V_UNKNOWN;
                                        emit_paths = head_result[15:0];
                                        next_step  = P_UNKNOWN;
                                    end else begin
                                        emit          = 1'b1;
                                        emit_paths    = head_result[15:0];
                                        next_dropping = 1'b0;
                                        if (head_count != 2'd0)
                                            next_step = P_BYTES;
                                        else if (head_end)
                                            next_step = P_END;
                                        else
                                            pop_entry = 1'b1;
                                    end
                                end
                            end else if (dropping) begin
                                pop_entry     = 1'b1;
                                next_dropping = !head_end;
                            end else if (head_count != 2'd0) begin
                                emit      = 1'b1;
                                emit_kind = E_VALUE_BYTES;
                                if (head_end)
                                    next_step = P_END;
                                else
                                    pop_entry = 1'b1;
                            end else begin
                                emit      = head_end;
                                emit_kind = E_VALUE_END;
                                pop_entry = 1'b1;
                            end

                        P_BYTES: begin
                            emit      = 1'b1;
                            emit_kind = E_VALUE_BYTES;
                            if (head_end)
                                next_step = P_END;
                            else begin
                                next_step = P_FRESH;
                                pop_entry = 1'b1;
                            end
                        end

                        P_END: begin
                            emit      = 1'b1;
                            emit_kind = E_VALUE_END;
                            next_step = P_FRESH;
                            pop_entry = 1'b1;
                        end

                        default: begin
                            emit          = 1'b1;
                            emit_kind     = E_VALUE_END;
                            next_step     = P_FRESH;
                            pop_entry     = 1'b1;
                            next_dropping = !head_end;
                        end
                    endcase
            endcase
    end

    // The value unit's ready comes late in the cycle, so it only gates the
    // decisions at the end.
    wire       emit_now   = emit && can_emit;
    wire [1:0] step_now   = can_emit ? next_step : step;
    wire       drop_now   = can_emit ? next_dropping : dropping;
    wire [15:0] paths_now = can_emit ? next_paths : value_paths;

    assign entry_pop  = pop_entry && can_emit;
    assign result_pop = pop_result && can_emit;

    always @(posedge clk or posedge rst)
        if (rst) begin
            step     <= P_FRESH;
            dropping <= 1'b0;
            ev_valid <= 1'b0;
        end else begin
            step     <= step_now;
            dropping <= drop_now;
            if (can_emit)
                ev_valid <= emit;
        end

    always @(posedge clk) begin
        value_paths <= paths_now;
        if (emit_now) begin
            ev_kind      <= emit_kind;
            ev_bank      <= head_flag;
            ev_paths     <= emit_paths;
            ev_vtype     <= emit_vtype;
            ev_data      <= head_data;
            ev_count     <= head_count;
            ev_malformed <= head_flag;
            ev_blank     <= head_blank;
        end
    end

endmodule
