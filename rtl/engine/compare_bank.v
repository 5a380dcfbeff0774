// Comparator bank: three-valued outcome of every slot for the current record
//
// One cycle after a value starts, the slots bound to its new paths that need no
// constant are settled from the value type, and the others are marked pending.
// At the value end the captured value is held in a numeric lane and in one of
// the capture's two string buffers, and the pending slots are walked one constant
// read per cycle through a five-stage pipeline (select, address, RAM read,
// compare, write back). The next value's walk loads as soon as the walk list is
// empty, so two walks can share the pipeline, also across a record end. The
// record end copies the live outcomes into a closed set for the predicate, and
// the reads still in the walk then write their outcomes there.
module compare_bank #(
    parameter SLOTS = 18
) (
    input  wire               clk,
    input  wire               rst,

    input  wire               record_start,
    input  wire               record_end,
    input  wire               hold,
    input  wire               value_start,
    input  wire [15:0]        value_paths,
    input  wire [2:0]         value_type,
    input  wire               value_end,

    input  wire [4*SLOTS-1:0] slot_path,
    input  wire [SLOTS-1:0]   slot_active,
    input  wire [SLOTS-1:0]   slot_numeric,
    input  wire [SLOTS-1:0]   slot_string,
    input  wire [SLOTS-1:0]   slot_long,
    input  wire [SLOTS-1:0]   slot_exists,
    input  wire [2*SLOTS-1:0] slot_true_type,

    input  wire               walk_word_write,
    input  wire [4:0]         walk_word_slot,
    input  wire [7:0]         walk_word_data,

    input  wire               string_buffer,
    input  wire [5:0]         string_length,
    input  wire               string_has_u,
    input  wire [5:0]         string_u_position,
    input  wire [63:0]        number_magnitude,
    input  wire               number_negative,
    input  wire               number_integer,

    output wire               string_swap,
    output wire               string_read_buffer,
    output wire               string_read_half,
    input  wire [127:0]       string_read_bytes,

    output reg                constant_read,
    output wire [6:0]         constant_address,
    input  wire [127:0]       constant,

    output reg  [SLOTS-1:0]   outcome_true,
    output reg  [SLOTS-1:0]   outcome_unknown,
    output wire               pending_any,
    output wire               closed_listed,
    output wire               settling,
    output reg                walk_free,
    output reg                busy
);

    localparam TYPE_STRING  = 3'd0;
    localparam TYPE_NUMBER  = 3'd1;
    localparam TYPE_TRUE    = 3'd2;
    localparam TYPE_FALSE   = 3'd3;
    localparam TYPE_NULL    = 3'd4;
    localparam TYPE_UNKNOWN = 3'd7;

    integer s;
    integer j;

    // Bound slots, registered at value start
    reg [SLOTS-1:0] bound;
    reg [SLOTS-1:0] start_bound;
    reg [2:0]       start_type;
    reg             start_valid;

    always @(*)
        for (s = 0; s < SLOTS; s = s + 1)
            bound[s] = value_paths[slot_path[4*s +: 4]];

    always @(posedge clk or posedge rst)
        if (rst) begin
            start_valid <= 1'b0;
            start_bound <= {SLOTS{1'b0}};
            start_type  <= 3'd0;
        end else begin
            start_valid <= value_start;
            start_bound <= bound;
            start_type  <= value_type;
        end

    assign settling = start_valid;

    // Settle by type one cycle after value start
    // A slot's true type is 1, 2 or 3 for is_true, is_false and is_null, and 0
    // for every other op.
    wire       type_unknown = start_type == TYPE_UNKNOWN;
    wire       type_number  = start_type == TYPE_NUMBER;
    wire       type_string  = start_type == TYPE_STRING;
    wire [1:0] type_code    = start_type == TYPE_TRUE  ? 2'd1 :
                              start_type == TYPE_FALSE ? 2'd2 :
                              start_type == TYPE_NULL  ? 2'd3 : 2'd0;

    reg [SLOTS-1:0] needs_walk;
    reg [SLOTS-1:0] start_true;
    reg [SLOTS-1:0] start_unknown;

    always @(*)
        for (s = 0; s < SLOTS; s = s + 1) begin
            needs_walk[s]    = (slot_numeric[s] && type_number) ||
                               (slot_string[s] && type_string);
            start_true[s]    = !type_unknown &&
                               (slot_exists[s] || (slot_true_type[2*s +: 2] != 2'd0 &&
                                                   slot_true_type[2*s +: 2] == type_code));
            start_unknown[s] = type_unknown && slot_active[s];
        end

    // The flag is registered beside the list, because the value end and the
    // walk load both wait on it and ev_ready follows them into the parser.
    reg [SLOTS-1:0] pending;
    reg             pending_flag;

    always @(posedge clk or posedge rst)
        if (rst) begin
            pending      <= {SLOTS{1'b0}};
            pending_flag <= 1'b0;
        end else if (record_start || value_end) begin
            pending      <= {SLOTS{1'b0}};
            pending_flag <= 1'b0;
        end else if (start_valid) begin
            pending      <= start_bound & needs_walk;
            pending_flag <= |(start_bound & needs_walk);
        end

    assign pending_any = pending_flag;

    // Value lanes
    // A negative number is held as the ones' complement of its magnitude, one
    // below its value, and the compares add the missing one as a carry-in. This
    // keeps a negation carry chain out of the capture.
    //
    // The walk load swaps the capture's string buffers, so the next value is
    // written into the buffer that the walk does not read, and the buffer number
    // travels with each read. The lanes load one cycle after the walk load,
    // because the last read of the previous walk can still be in stage B then.
    // The capture keeps the value for that cycle, since the next value start
    // reaches it one cycle later at the earliest.
    reg [63:0] lane_number;
    reg        lane_negative;
    reg        lane_integer;
    reg [5:0]  lane_length;
    reg        lane_has_u;
    reg [5:0]  lane_u_position;
    reg        lane_load;
    reg        walk_buffer;

    wire walk_load = value_end && pending_any;

    assign string_swap = walk_load;

    always @(posedge clk or posedge rst)
        if (rst) begin
            lane_load   <= 1'b0;
            walk_buffer <= 1'b0;
        end else begin
            lane_load <= walk_load;
            if (walk_load)
                walk_buffer <= string_buffer;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            lane_number     <= 64'd0;
            lane_negative   <= 1'b0;
            lane_integer    <= 1'b0;
            lane_length     <= 6'd0;
            lane_has_u      <= 1'b0;
            lane_u_position <= 6'd0;
        end else if (lane_load) begin
            lane_number     <= number_magnitude ^ {64{number_negative}};
            lane_negative   <= number_negative;
            lane_integer    <= number_integer;
            lane_length     <= string_length;
            lane_has_u      <= string_has_u;
            lane_u_position <= string_u_position;
        end

    // Walk list
    // A string slot with a constant over 16 bytes stays at the head of the list
    // for a second read of the upper half.
    reg [SLOTS-1:0] walk;
    reg [SLOTS-1:0] walk_long;
    reg [SLOTS-1:0] walk_string;
    reg             walk_half;
    reg             walk_record;

    wire [SLOTS-1:0] lowest    = walk & (~walk + {{(SLOTS-1){1'b0}}, 1'b1});
    wire             walk_any  = |walk;
    wire             read_long = |(lowest & walk_long);
    wire             read_last = walk_half || !read_long;

    reg [4:0] read_slot;

    always @(*) begin
        read_slot = 5'd0;
        for (s = 0; s < SLOTS; s = s + 1)
            if (lowest[s])
                read_slot = read_slot | s[4:0];
    end

    wire [SLOTS-1:0] walk_rest = walk & ~(lowest & ~(walk_long & {SLOTS{!walk_half}}));
    wire [SLOTS-1:0] walk_next = hold ? walk : walk_rest;

    // Record bit, toggled at each record end and carried by every read
    reg record_bit;

    always @(posedge clk or posedge rst)
        if (rst)
            record_bit <= 1'b0;
        else if (record_end)
            record_bit <= !record_bit;

    always @(posedge clk or posedge rst)
        if (rst) begin
            walk        <= {SLOTS{1'b0}};
            walk_long   <= {SLOTS{1'b0}};
            walk_string <= {SLOTS{1'b0}};
            walk_half   <= 1'b0;
            walk_record <= 1'b0;
        end else if (walk_load) begin
            walk        <= pending;
            walk_long   <= slot_long;
            walk_string <= slot_string;
            walk_half   <= 1'b0;
            walk_record <= record_bit;
        end else if (!hold) begin
            walk      <= walk_rest;
            walk_half <= read_long && !walk_half;
        end

    // Taken from the registered empty flag, because walk_any comes out of the
    // lowest-slot carry chain, too late for the predicate's claim
    assign closed_listed = !walk_free && walk_record != record_bit;

    // Walk list empty in this cycle, registered to keep ev_ready shallow
    always @(posedge clk or posedge rst)
        if (rst)
            walk_free <= 1'b1;
        else
            walk_free <= !walk_load && !(|walk_next);

    // Stage A, read address registered ahead of the RAM
    reg [4:0] a_slot;
    reg       a_half;
    reg       a_string;
    reg       a_last;
    reg       a_buffer;
    reg       a_record;

    always @(posedge clk or posedge rst)
        if (rst) begin
            constant_read <= 1'b0;
            a_slot        <= 5'd0;
            a_half        <= 1'b0;
            a_string      <= 1'b0;
            a_last        <= 1'b0;
            a_buffer      <= 1'b0;
            a_record      <= 1'b0;
        end else begin
            constant_read <= walk_any && !hold;
            a_slot        <= read_slot;
            a_half        <= walk_half;
            a_string      <= |(lowest & walk_string);
            a_last        <= read_last;
            a_buffer      <= walk_buffer;
            a_record      <= walk_record;
        end

    assign constant_address = {a_slot, a_string, a_half};

    // Stage B, RAM read in flight
    // A walk reads its string buffer here while the value after next may
    // already stream into the same buffer. Its first byte is written two cycles
    // after the next walk load at the earliest, and by then the last read of this
    // walk has left stage B.
    reg       b_valid;
    reg [4:0] b_slot;
    reg       b_half;
    reg       b_last;
    reg       b_buffer;
    reg       b_record;

    always @(posedge clk or posedge rst)
        if (rst) begin
            b_valid  <= 1'b0;
            b_slot   <= 5'd0;
            b_half   <= 1'b0;
            b_last   <= 1'b0;
            b_buffer <= 1'b0;
            b_record <= 1'b0;
        end else begin
            b_valid  <= constant_read;
            b_slot   <= a_slot;
            b_half   <= a_half;
            b_last   <= a_last;
            b_buffer <= a_buffer;
            b_record <= a_record;
        end

    assign string_read_buffer = b_buffer;
    assign string_read_half   = b_half;

    // Stage C, constant, string half and value registered
    // The walk reads each slot's numeric and equality flags and const_length
    // from a LUT RAM, written as the slot words are loaded. Each read takes its
    // own copy of the lanes, which the next walk reloads.
    reg [7:0] walk_word [0:31];

    integer w;
    initial
        for (w = 0; w < 32; w = w + 1)
            walk_word[w] = 8'd0;

    always @(posedge clk)
        if (walk_word_write)
            walk_word[walk_word_slot] <= walk_word_data;

    reg         c_valid;
    reg [4:0]   c_slot;
    reg         c_half;
    reg         c_last;
    reg         c_record;
    reg         c_numeric;
    reg         c_equal;
    reg [5:0]   c_length;
    reg [127:0] c_constant;
    reg [127:0] c_bytes;
    reg [63:0]  c_number;
    reg         c_negative;
    reg         c_integer;
    reg [5:0]   c_value_length;
    reg         c_has_u;
    reg [5:0]   c_u_position;

    always @(posedge clk or posedge rst)
        if (rst) begin
            c_valid        <= 1'b0;
            c_slot         <= 5'd0;
            c_half         <= 1'b0;
            c_last         <= 1'b0;
            c_record       <= 1'b0;
            c_numeric      <= 1'b0;
            c_equal        <= 1'b0;
            c_length       <= 6'd0;
            c_constant     <= 128'd0;
            c_bytes        <= 128'd0;
            c_number       <= 64'd0;
            c_negative     <= 1'b0;
            c_integer      <= 1'b0;
            c_value_length <= 6'd0;
            c_has_u        <= 1'b0;
            c_u_position   <= 6'd0;
        end else begin
            c_valid        <= b_valid;
            c_slot         <= b_slot;
            c_half         <= b_half;
            c_last         <= b_last;
            c_record       <= b_record;
            {c_numeric, c_equal, c_length} <= walk_word[b_slot];
            c_constant     <= constant;
            c_bytes        <= string_read_bytes;
            c_number       <= lane_number;
            c_negative     <= lane_negative;
            c_integer      <= lane_integer;
            c_value_length <= lane_length;
            c_has_u        <= lane_has_u;
            c_u_position   <= lane_u_position;
        end

    // Numeric lane compare
    // Both differences are taken 65 bits wide, so neither can overflow. The
    // value is c_number plus c_negative, low - value is zero or negative when
    // the value reaches low, and value - high - 1 is negative when it stays at
    // or below high. The extra low bit brings c_negative into each subtractor,
    // so each difference is one carry chain.
    wire [64:0] value_wide = {c_negative, c_number};
    wire [64:0] low_wide   = {c_constant[63], c_constant[63:0]};
    wire [64:0] high_wide  = {c_constant[127], c_constant[127:64]};

    /* verilator lint_off UNUSEDSIGNAL */
    wire [65:0] low_difference  = {low_wide, 1'b0} - {value_wide, c_negative};
    wire [65:0] high_difference = {value_wide, c_negative} - {high_wide, 1'b1};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        low_zero        = low_difference[65:1] == 65'd0;

    // String lane compare, one half of the constant per read
    // Byte j of the half counts while 16 * c_half + j is below c_length
    wire [15:0] below_low = ~(16'hffff << c_length[3:0]);
    wire        all_used  = c_length[5] || (!c_half && c_length[4]);
    wire        some_used = !c_half || c_length[4];
    wire [15:0] byte_used = {16{all_used}} | ({16{some_used}} & below_low);

    reg [15:0] byte_match;

    always @(*)
        for (j = 0; j < 16; j = j + 1)
            byte_match[j] = c_bytes[8*j +: 8] == c_constant[8*j +: 8] || !byte_used[j];

    wire string_length_ok = c_equal ? c_value_length == c_length : c_value_length >= c_length;
    wire string_u_unknown = c_has_u && (c_equal || c_u_position < c_length);

    // Stage D, write back
    reg       d_valid;
    reg [4:0] d_slot;
    reg       d_half;
    reg       d_last;
    reg       d_record;
    reg       d_numeric;
    reg       d_int_eq;
    reg       d_integer;
    reg       d_number_equal;
    reg       d_low_ok;
    reg       d_high_ok;
    reg       d_half_match;
    reg       d_length_ok;
    reg       d_u_unknown;

    always @(posedge clk or posedge rst)
        if (rst) begin
            d_valid            <= 1'b0;
            d_slot             <= 5'd0;
            d_half             <= 1'b0;
            d_last             <= 1'b0;
            d_record           <= 1'b0;
            d_numeric          <= 1'b0;
            d_int_eq           <= 1'b0;
            d_integer          <= 1'b0;
            d_number_equal     <= 1'b0;
            d_low_ok           <= 1'b0;
            d_high_ok          <= 1'b0;
            d_half_match       <= 1'b0;
            d_length_ok        <= 1'b0;
            d_u_unknown        <= 1'b0;
        end else begin
            d_valid            <= c_valid;
            d_slot             <= c_slot;
            d_half             <= c_half;
            d_last             <= c_last;
            d_record           <= c_record;
            d_numeric          <= c_numeric;
            d_int_eq           <= c_equal;
            d_integer          <= c_integer;
            d_number_equal     <= low_zero;
            d_low_ok           <= low_difference[65] || low_zero;
            d_high_ok          <= high_difference[65];
            d_half_match       <= &byte_match;
            d_length_ok        <= string_length_ok;
            d_u_unknown        <= string_u_unknown;
        end

    reg first_half_match;

    always @(posedge clk or posedge rst)
        if (rst)
            first_half_match <= 1'b0;
        else if (d_valid && !d_half)
            first_half_match <= d_half_match;

    wire string_match   = d_half_match && (!d_half || first_half_match);
    wire number_true    = d_integer && (d_int_eq ? d_number_equal : d_low_ok && d_high_ok);

    wire result_unknown = d_numeric ? !d_integer : d_u_unknown;
    wire result_true    = d_numeric ? number_true
                                    : !d_u_unknown && d_length_ok && string_match;

    // Outcomes, live and closed
    // A value start never binds a slot that is still in the walk of its own
    // record, because that slot's path already has a value. A write of the
    // closed record in the cycle of the record end goes to the closed set with
    // the copy.
    reg [SLOTS-1:0] live_true;
    reg [SLOTS-1:0] live_unknown;

    wire write_any    = d_valid && d_last;
    wire write_closed = write_any && (d_record != record_bit || record_end);

    genvar t;
    generate
        for (t = 0; t < SLOTS; t = t + 1) begin : outcome
            localparam [4:0] SLOT = t;

            wire settle = start_valid && start_bound[t];
            wire write  = write_any && d_slot == SLOT;

            always @(posedge clk or posedge rst)
                if (rst) begin
                    live_true[t]    <= 1'b0;
                    live_unknown[t] <= 1'b0;
                end else if (record_start) begin
                    live_true[t]    <= 1'b0;
                    live_unknown[t] <= 1'b0;
                end else if (write && !write_closed) begin
                    live_true[t]    <= result_true;
                    live_unknown[t] <= result_unknown;
                end else if (settle) begin
                    live_true[t]    <= start_true[t];
                    live_unknown[t] <= start_unknown[t];
                end

            always @(posedge clk or posedge rst)
                if (rst) begin
                    outcome_true[t]    <= 1'b0;
                    outcome_unknown[t] <= 1'b0;
                end else if (write && write_closed) begin
                    outcome_true[t]    <= result_true;
                    outcome_unknown[t] <= result_unknown;
                end else if (record_end) begin
                    outcome_true[t]    <= live_true[t];
                    outcome_unknown[t] <= live_unknown[t];
                end
        end
    endgenerate

    // Busy is registered from the stage ahead of each one to keep ev_ready shallow
    always @(posedge clk or posedge rst)
        if (rst)
            busy <= 1'b0;
        else
            busy <= walk_load || walk_any || constant_read || b_valid || c_valid;

endmodule
