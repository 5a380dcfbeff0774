// Comparator bank: three-valued outcome of every slot for the current record
//
// One cycle after a value starts, the slots bound to its new paths that need no
// constant are settled from the value type, and the others are marked pending.
// At the value end the captured value sits in a numeric and a string lane, and
// the pending slots are walked one constant read per cycle through a five-stage
// pipeline (select, address, RAM read, compare, write back).
module compare_bank #(
    parameter SLOTS = 16
) (
    input  wire               clk,
    input  wire               rst,

    input  wire               record_start,
    input  wire               value_start,
    input  wire [15:0]        value_paths,
    input  wire [2:0]         value_type,
    input  wire               value_end,
    input  wire               bank,

    input  wire [4*SLOTS-1:0] slot_op,
    input  wire [4*SLOTS-1:0] slot_path,
    input  wire [6*SLOTS-1:0] slot_length,

    input  wire [255:0]       string_bytes,
    input  wire [5:0]         string_length,
    input  wire               string_has_u,
    input  wire [5:0]         string_u_position,
    input  wire [63:0]        number_value,
    input  wire               number_integer,

    input  wire [3:0]         constant_write,
    input  wire [7:0]         constant_address,
    input  wire [31:0]        constant_data,

    output reg  [SLOTS-1:0]   outcome_true,
    output reg  [SLOTS-1:0]   outcome_unknown,
    output wire               pending_any,
    output wire               settling,
    output reg                busy
);

    localparam OP_INT_EQ     = 4'd1;
    localparam OP_INT_RANGE  = 4'd2;
    localparam OP_STR_EQ     = 4'd3;
    localparam OP_STR_PREFIX = 4'd4;
    localparam OP_IS_TRUE    = 4'd5;
    localparam OP_IS_FALSE   = 4'd6;
    localparam OP_IS_NULL    = 4'd7;
    localparam OP_EXISTS     = 4'd8;

    localparam TYPE_STRING  = 3'd0;
    localparam TYPE_NUMBER  = 3'd1;
    localparam TYPE_TRUE    = 3'd2;
    localparam TYPE_FALSE   = 3'd3;
    localparam TYPE_NULL    = 3'd4;
    localparam TYPE_UNKNOWN = 3'd7;

    localparam READS = 2 * SLOTS;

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
    reg [SLOTS-1:0] needs_walk;
    reg [SLOTS-1:0] start_true;
    reg [SLOTS-1:0] start_unknown;
    reg [SLOTS-1:0] string_slot;
    reg [SLOTS-1:0] second_read;

    reg [3:0] op;
    reg       numeric_op;
    reg       string_op;

    always @(*)
        for (s = 0; s < SLOTS; s = s + 1) begin
            op         = slot_op[4*s +: 4];
            numeric_op = op == OP_INT_EQ || op == OP_INT_RANGE;
            string_op  = op == OP_STR_EQ || op == OP_STR_PREFIX;

            string_slot[s] = string_op;
            second_read[s] = string_op && slot_length[6*s +: 6] > 6'd16;

            if (start_type == TYPE_UNKNOWN) begin
                needs_walk[s]    = 1'b0;
                start_true[s]    = 1'b0;
                start_unknown[s] = op >= OP_INT_EQ && op <= OP_EXISTS;
            end else begin
                needs_walk[s]    = (numeric_op && start_type == TYPE_NUMBER) ||
                                   (string_op && start_type == TYPE_STRING);
                start_true[s]    = (op == OP_IS_TRUE && start_type == TYPE_TRUE) ||
                                   (op == OP_IS_FALSE && start_type == TYPE_FALSE) ||
                                   (op == OP_IS_NULL && start_type == TYPE_NULL) ||
                                   op == OP_EXISTS;
                start_unknown[s] = 1'b0;
            end
        end

    reg [SLOTS-1:0] pending;

    always @(posedge clk or posedge rst)
        if (rst)
            pending <= {SLOTS{1'b0}};
        else if (record_start || value_end)
            pending <= {SLOTS{1'b0}};
        else if (start_valid)
            pending <= start_bound & needs_walk;

    assign pending_any = |pending;

    // Value lanes
    reg [63:0]  lane_number;
    reg         lane_integer;
    reg [255:0] lane_bytes;
    reg [5:0]   lane_length;
    reg         lane_has_u;
    reg [5:0]   lane_u_position;

    wire walk_load = value_end && pending_any;

    // The lanes follow the capture while no walk runs and hold during a walk. The
    // enable is then a register, which matters for a load of over 300 flip-flops.
    always @(posedge clk or posedge rst)
        if (rst) begin
            lane_number     <= 64'd0;
            lane_integer    <= 1'b0;
            lane_bytes      <= 256'd0;
            lane_length     <= 6'd0;
            lane_has_u      <= 1'b0;
            lane_u_position <= 6'd0;
        end else if (!busy) begin
            lane_number     <= number_value;
            lane_integer    <= number_integer;
            lane_bytes      <= string_bytes;
            lane_length     <= string_length;
            lane_has_u      <= string_has_u;
            lane_u_position <= string_u_position;
        end

    // Read list, two entries per slot
    reg [READS-1:0] reads;
    reg [READS-1:0] string_reads;
    reg [READS-1:0] pending_reads;

    always @(*)
        for (s = 0; s < SLOTS; s = s + 1) begin
            pending_reads[2*s]     = pending[s];
            pending_reads[2*s + 1] = pending[s] && second_read[s];
        end

    wire [READS-1:0] lowest = reads & (~reads + {{(READS-1){1'b0}}, 1'b1});

    reg [5:0]       read_index;
    reg             read_string;
    reg             read_last;
    reg [READS-1:0] index_bit;
    reg [READS-1:0] second_of_slot;
    integer b;

    // Lowest pending read
    always @(*) begin
        for (b = 0; b < 6; b = b + 1) begin
            for (j = 0; j < READS; j = j + 1)
                index_bit[j] = j[b];
            read_index[b] = |(lowest & index_bit);
        end

        for (j = 0; j < READS; j = j + 1)
            second_of_slot[j] = j % 2 == 1 && reads[j];
        read_last   = ~|((lowest << 1) & second_of_slot);
        read_string = |(lowest & string_reads);
    end

    wire read_any = |reads;

    always @(posedge clk or posedge rst)
        if (rst) begin
            reads        <= {READS{1'b0}};
            string_reads <= {READS{1'b0}};
        end else if (record_start) begin
            reads <= {READS{1'b0}};
        end else if (walk_load) begin
            reads <= pending_reads;
            for (s = 0; s < SLOTS; s = s + 1)
                string_reads[2*s +: 2] <= {1'b1, string_slot[s]};
        end else begin
            reads <= reads & ~lowest;
        end

    // Stage A, read address registered ahead of the RAM
    reg       a_valid;
    reg [4:0] a_slot;
    reg       a_half;
    reg       a_string;
    reg       a_last;

    always @(posedge clk or posedge rst)
        if (rst) begin
            a_valid  <= 1'b0;
            a_slot   <= 5'd0;
            a_half   <= 1'b0;
            a_string <= 1'b0;
            a_last   <= 1'b0;
        end else begin
            a_valid  <= read_any;
            a_slot   <= read_index[5:1];
            a_half   <= read_index[0];
            a_string <= read_string;
            a_last   <= read_last;
        end

    // Constant RAMs
    wire [7:0]   read_address = {bank, a_slot, a_string, a_half};
    wire [127:0] constant;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : lane
            value_constant_ram #(
                .ADDRESS_BITS (8)
            ) ram (
                .clk           (clk),
                .write_enable  (constant_write[k]),
                .write_address (constant_address),
                .write_data    (constant_data),
                .read_enable   (a_valid),
                .read_address  (read_address),
                .read_data     (constant[32*k +: 32])
            );
        end
    endgenerate

    // Stage B, RAM read in flight
    reg       b_valid;
    reg [4:0] b_slot;
    reg       b_half;
    reg       b_last;

    always @(posedge clk or posedge rst)
        if (rst) begin
            b_valid <= 1'b0;
            b_slot  <= 5'd0;
            b_half  <= 1'b0;
            b_last  <= 1'b0;
        end else begin
            b_valid <= a_valid;
            b_slot  <= a_slot;
            b_half  <= a_half;
            b_last  <= a_last;
        end

    // Stage C, constant registered
    wire [3:0] op_of [0:31];
    wire [5:0] length_of [0:31];

    genvar m;
    generate
        for (m = 0; m < 32; m = m + 1) begin : slot
            if (m < SLOTS) begin : used
                assign op_of[m]     = slot_op[4*m +: 4];
                assign length_of[m] = slot_length[6*m +: 6];
            end else begin : unused
                assign op_of[m]     = 4'd0;
                assign length_of[m] = 6'd0;
            end
        end
    endgenerate

    reg         c_valid;
    reg [4:0]   c_slot;
    reg         c_half;
    reg         c_last;
    reg [3:0]   c_op;
    reg [5:0]   c_length;
    reg [127:0] c_constant;

    always @(posedge clk or posedge rst)
        if (rst) begin
            c_valid    <= 1'b0;
            c_slot     <= 5'd0;
            c_half     <= 1'b0;
            c_last     <= 1'b0;
            c_op       <= 4'd0;
            c_length   <= 6'd0;
            c_constant <= 128'd0;
        end else begin
            c_valid    <= b_valid;
            c_slot     <= b_slot;
            c_half     <= b_half;
            c_last     <= b_last;
            c_op       <= op_of[b_slot];
            c_length   <= length_of[b_slot];
            c_constant <= constant;
        end

    // Numeric lane compare
    // Each 64-bit compare is split into 32-bit halves here and joined in stage D
    wire signed [31:0] value_upper = lane_number[63:32];
    wire signed [31:0] low_upper   = c_constant[63:32];
    wire signed [31:0] high_upper  = c_constant[127:96];
    wire        [31:0] value_lower = lane_number[31:0];
    wire        [31:0] low_lower   = c_constant[31:0];
    wire        [31:0] high_lower  = c_constant[95:64];

    // String lane compare, one half of the constant per read
    wire [127:0] lane_half = c_half ? lane_bytes[255:128] : lane_bytes[127:0];

    reg [15:0] byte_match;

    always @(*)
        for (j = 0; j < 16; j = j + 1)
            byte_match[j] = lane_half[8*j +: 8] == c_constant[8*j +: 8] ||
                            {1'b0, c_half, j[3:0]} >= c_length;

    wire string_length_ok = (c_op == OP_STR_EQ) ? lane_length == c_length
                                                : lane_length >= c_length;
    wire string_u_unknown = lane_has_u && (c_op == OP_STR_EQ || lane_u_position < c_length);

    // Stage D, write back
    reg       d_valid;
    reg [4:0] d_slot;
    reg       d_half;
    reg       d_last;
    reg       d_numeric;
    reg       d_int_eq;
    reg       d_integer;
    reg       d_upper_equal_low;
    reg       d_upper_below_low;
    reg       d_lower_equal_low;
    reg       d_lower_below_low;
    reg       d_upper_equal_high;
    reg       d_upper_above_high;
    reg       d_lower_above_high;
    reg       d_half_match;
    reg       d_length_ok;
    reg       d_u_unknown;

    always @(posedge clk or posedge rst)
        if (rst) begin
            d_valid            <= 1'b0;
            d_slot             <= 5'd0;
            d_half             <= 1'b0;
            d_last             <= 1'b0;
            d_numeric          <= 1'b0;
            d_int_eq           <= 1'b0;
            d_integer          <= 1'b0;
            d_upper_equal_low  <= 1'b0;
            d_upper_below_low  <= 1'b0;
            d_lower_equal_low  <= 1'b0;
            d_lower_below_low  <= 1'b0;
            d_upper_equal_high <= 1'b0;
            d_upper_above_high <= 1'b0;
            d_lower_above_high <= 1'b0;
            d_half_match       <= 1'b0;
            d_length_ok        <= 1'b0;
            d_u_unknown        <= 1'b0;
        end else begin
            d_valid            <= c_valid;
            d_slot             <= c_slot;
            d_half             <= c_half;
            d_last             <= c_last;
            d_numeric          <= c_op == OP_INT_EQ || c_op == OP_INT_RANGE;
            d_int_eq           <= c_op == OP_INT_EQ;
            d_integer          <= lane_integer;
            d_upper_equal_low  <= value_upper == low_upper;
            d_upper_below_low  <= value_upper < low_upper;
            d_lower_equal_low  <= value_lower == low_lower;
            d_lower_below_low  <= value_lower < low_lower;
            d_upper_equal_high <= value_upper == high_upper;
            d_upper_above_high <= value_upper > high_upper;
            d_lower_above_high <= value_lower > high_lower;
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
    wire number_equal   = d_upper_equal_low && d_lower_equal_low;
    wire number_low_ok  = !d_upper_below_low && !(d_upper_equal_low && d_lower_below_low);
    wire number_high_ok = !d_upper_above_high && !(d_upper_equal_high && d_lower_above_high);
    wire number_true    = d_integer && (d_int_eq ? number_equal : number_low_ok && number_high_ok);

    wire result_unknown = d_numeric ? !d_integer : d_u_unknown;
    wire result_true    = d_numeric ? number_true
                                    : !d_u_unknown && d_length_ok && string_match;

    // Outcomes
    always @(posedge clk or posedge rst)
        if (rst) begin
            outcome_true    <= {SLOTS{1'b0}};
            outcome_unknown <= {SLOTS{1'b0}};
        end else if (record_start) begin
            outcome_true    <= {SLOTS{1'b0}};
            outcome_unknown <= {SLOTS{1'b0}};
        end else begin
            if (start_valid)
                for (s = 0; s < SLOTS; s = s + 1)
                    if (start_bound[s]) begin
                        outcome_true[s]    <= start_true[s];
                        outcome_unknown[s] <= start_unknown[s];
                    end

            // A value start never binds a slot that is still in the walk, because
            // that slot's path already has a value.
            if (d_valid && d_last)
                for (s = 0; s < SLOTS; s = s + 1)
                    if (d_slot == s[4:0]) begin
                        outcome_true[s]    <= result_true;
                        outcome_unknown[s] <= result_unknown;
                    end
        end

    // Busy is registered from the stage ahead of each one to keep ev_ready shallow
    always @(posedge clk or posedge rst)
        if (rst)
            busy <= 1'b0;
        else
            busy <= walk_load || |(reads & ~lowest) || read_any || a_valid || b_valid || c_valid;

endmodule
