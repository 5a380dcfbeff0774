// Key decoder, hash and dictionary lookup
//
// Key bytes arrive from the tokenizer up to two a cycle and are decoded, hashed
// and captured two cycles later. When the key ends we derive the dictionary
// index from the hash, read the entry from the key store and compare level,
// length and every byte, so the result is an exact match. A key of up to 16
// bytes takes one store word and a longer one two. Up to two keys can be on
// their way to the store while a third is read, and the tokenizer holds a key
// end whenever the staged slot might still be taken when that key reaches it.
// The result is the entry's raw outcome with the key's level, and the parser
// applies the live mask of the level above when the result comes back.
module parser_key (
    input  wire         clk,
    input  wire         rst,

    input  wire         key_begin,
    input  wire [3:0]   key_level,
    input  wire [1:0]   key_valid,
    input  wire [15:0]  key_bytes,
    input  wire [1:0]   key_escaped,
    input  wire         key_end,
    output reg          key_busy,
    output reg          key_pending,

    input  wire         bank,
    input  wire [31:0]  seed,
    output wire [5:0]   bucket,
    input  wire [6:0]   displacement,
    input  wire [63:0]  path_lengths,

    output reg          ks_en,
    output reg  [8:0]   ks_addr,
    input  wire         ks_ready,
    input  wire [159:0] ks_data,

    output reg          result_valid,
    output reg          result_unknown,
    output reg  [15:0]  result_complete,
    output reg  [15:0]  result_continue,
    output reg  [3:0]   result_level
);

    localparam [5:0] LENGTH_OVER = 6'd33;

    // Input stage
    reg        in_begin;
    reg [3:0]  in_level;
    reg [1:0]  in_valid;
    reg [15:0] in_bytes;
    reg [1:0]  in_escaped;
    reg        in_end;

    always @(posedge clk or posedge rst)
        if (rst) begin
            in_begin <= 1'b0;
            in_valid <= 2'b00;
            in_end   <= 1'b0;
        end else begin
            in_begin <= key_begin;
            in_valid <= key_valid;
            in_end   <= key_end;
        end

    always @(posedge clk) begin
        if (key_begin)
            in_level <= key_level;
        in_bytes   <= key_bytes;
        in_escaped <= key_escaped;
    end

    // Escape decode
    function [8:0] decode;
        input [7:0] raw;
        input       escaped;
        begin
            decode = {1'b0, raw};
            if (escaped)
                case (raw)
                    8'h62: decode = 9'h008;
                    8'h66: decode = 9'h00C;
                    8'h6E: decode = 9'h00A;
                    8'h72: decode = 9'h00D;
                    8'h74: decode = 9'h009;
                    8'h75: decode = 9'h175;
                    default: decode = {1'b0, raw};
                endcase
        end
    endfunction

    wire [8:0] decoded_0 = decode(in_bytes[7:0], in_escaped[0]);
    wire [8:0] decoded_1 = decode(in_bytes[15:8], in_escaped[1]);

    // Decoded bytes, packed from byte 0 up
    reg        byte_begin;
    reg        byte_end;
    reg [3:0]  byte_level;
    reg [1:0]  count;
    reg [7:0]  char_0;
    reg [7:0]  char_1;
    reg [12:0] pair_term;
    reg        has_u;

    always @(posedge clk or posedge rst)
        if (rst) begin
            byte_begin <= 1'b0;
            byte_end   <= 1'b0;
            count      <= 2'd0;
        end else begin
            byte_begin <= in_begin;
            byte_end   <= in_end;
            count      <= {1'b0, in_valid[0]} + {1'b0, in_valid[1]};
        end

    always @(posedge clk) begin
        byte_level <= in_level;
        char_0     <= in_valid[0] ? decoded_0[7:0] : decoded_1[7:0];
        char_1     <= decoded_1[7:0];
        pair_term  <= {decoded_0[7:0], 5'b0} + {5'b0, decoded_0[7:0]} + {5'b0, decoded_1[7:0]};
        has_u      <= (in_valid[0] & decoded_0[8]) | (in_valid[1] & decoded_1[8]);
    end

    // Hash and capture
    reg [31:0]  hash;
    reg [5:0]   length;
    reg         unknown;
    reg [255:0] capture;
    reg [3:0]   level;

    wire [31:0] hash_base    = byte_begin ? (seed ^ {4'b0, byte_level, 24'b0}) : hash;
    wire [5:0]  length_base  = byte_begin ? 6'd0 : length;
    wire        unknown_base = byte_begin ? 1'b0 : unknown;

    // One byte folds as h*33 + c and two as h*1089 + 33*c0 + c1, with
    // 1089 = 1024 + 64 + 1. The terms are reduced with carry-save stages so
    // that each fold has a single carry chain.
    wire [31:0] one_a     = hash_base;
    wire [31:0] one_b     = {hash_base[26:0], 5'b0};
    wire [31:0] one_c     = {24'b0, char_0};
    wire [31:0] one_sum   = one_a ^ one_b ^ one_c;
    wire [31:0] one_carry = {(one_a[30:0] & one_b[30:0]) | (one_a[30:0] & one_c[30:0])
                             | (one_b[30:0] & one_c[30:0]), 1'b0};
    wire [31:0] hash_one  = one_sum + one_carry;

    wire [31:0] two_a      = hash_base;
    wire [31:0] two_b      = {hash_base[25:0], 6'b0};
    wire [31:0] two_c      = {hash_base[21:0], 10'b0};
    wire [31:0] two_d      = {19'b0, pair_term};
    wire [31:0] two_sum1   = two_a ^ two_b ^ two_c;
    wire [31:0] two_carry1 = {(two_a[30:0] & two_b[30:0]) | (two_a[30:0] & two_c[30:0])
                              | (two_b[30:0] & two_c[30:0]), 1'b0};
    wire [31:0] two_sum2   = two_sum1 ^ two_carry1 ^ two_d;
    wire [31:0] two_carry2 = {(two_sum1[30:0] & two_carry1[30:0]) | (two_sum1[30:0] & two_d[30:0])
                              | (two_carry1[30:0] & two_d[30:0]), 1'b0};
    wire [31:0] hash_two   = two_sum2 + two_carry2;

    wire [6:0] length_sum = {1'b0, length_base} + {5'b0, count};

    always @(posedge clk) begin
        if (byte_begin || count != 2'd0) begin
            hash    <= count == 2'd2 ? hash_two : count == 2'd1 ? hash_one : hash_base;
            length  <= length_sum > {1'b0, LENGTH_OVER} ? LENGTH_OVER : length_sum[5:0];
            unknown <= unknown_base | has_u;
        end
        if (byte_begin)
            level <= byte_level;
    end

    // Of two bytes taken together one lands on an even place and one on an
    // odd place, so each capture byte needs only its own write enable. A flag
    // per place marks the bytes of this key, and the compare ignores the rest.
    wire [7:0]  even_char = length_base[0] ? char_1 : char_0;
    wire [7:0]  odd_char  = length_base[0] ? char_0 : char_1;
    reg  [31:0] capture_write;
    reg  [31:0] present;

    integer i;
    always @*
        for (i = 0; i < 32; i = i + 1)
            capture_write[i] = (count != 2'd0 && length_base == i[5:0])
                               || (count == 2'd2 && length_base == i[5:0] - 6'd1);

    integer k;
    always @(posedge clk)
        for (k = 0; k < 32; k = k + 1) begin
            if (capture_write[k])
                capture[8*k +: 8] <= k[0] ? odd_char : even_char;
            if (byte_begin || capture_write[k])
                present[k] <= capture_write[k];
        end

    // Index and path-length masks
    // The displacement table is a block RAM, so its word for this bucket
    // comes a cycle after the hash is final. The index is finished then, and
    // a key taken in that cycle uses it directly.
    wire [6:0] folded_index = hash[14:8] ^ hash[30:24];
    assign bucket = hash[5:0] ^ hash[21:16];

    reg [15:0] ends_here;
    reg [15:0] goes_on;
    integer p;
    always @* begin
        for (p = 0; p < 16; p = p + 1) begin
            ends_here[p] = path_lengths[4*p +: 4] == level;
            goes_on[p]   = path_lengths[4*p +: 4] > level;
        end
    end

    // Staged lookup
    // The key's index and compare data are staged a cycle after its hash is
    // final, so the next key can stream in while the key store is read for
    // this one. Lookups leave the stage in order, and a key that cannot match
    // or is unknown leaves only when no read is under way, so results stay in
    // order too. The bank goes with the lookup because the next record, under
    // another bank, can start while the store is still read.
    reg         index_pending;
    reg         index_settle;
    reg         staged_valid;
    reg         staged_direct;
    reg         staged_long;
    reg [6:0]   staged_folded;
    reg [6:0]   staged_index;
    reg [255:0] staged_bytes;
    reg [31:0]  staged_present;
    reg [5:0]   staged_length;
    reg [3:0]   staged_level;
    reg [15:0]  staged_ends;
    reg [15:0]  staged_goes;
    reg         staged_unknown;
    reg         staged_bank;

    // Store reads
    // A long key reads its second word first, so every result is formed on
    // the first word, which also holds the entry's fields and path mask.
    localparam B_IDLE      = 2'd0;
    localparam B_READ_LOW  = 2'd1;
    localparam B_READ_HIGH = 2'd2;
    localparam B_WAIT      = 2'd3;

    reg [1:0]   state;
    reg [1:0]   state_next;
    reg [6:0]   index;
    reg         index_bank;
    reg [255:0] compare_bytes;
    reg [5:0]   compare_length;
    reg [3:0]   compare_level;
    reg [31:0]  beyond;
    reg [15:0]  compare_ends;
    reg [15:0]  compare_goes;
    reg [1:0]   low_pipe;
    reg [1:0]   high_pipe;
    reg         high_equal_held;

    wire finishing = state == B_WAIT && low_pipe[1];
    wire take      = staged_valid && (state == B_IDLE || (finishing && !staged_direct));
    wire staged_on = index_pending || (staged_valid && !take);

    always @* begin
        ks_en   = state == B_READ_LOW || state == B_READ_HIGH;
        ks_addr = {index_bank, index, state == B_READ_HIGH};
    end

    always @* begin
        state_next = state;
        case (state)
            B_READ_HIGH:
                if (ks_ready)
                    state_next = B_READ_LOW;
            B_READ_LOW:
                if (ks_ready)
                    state_next = B_WAIT;
            B_WAIT:
                if (low_pipe[1])
                    state_next = B_IDLE;
            default: ;
        endcase
        if (take && !staged_direct)
            state_next = staged_long ? B_READ_HIGH : B_READ_LOW;
    end

    // Key end hold
    // A key that the tokenizer ends now reaches index_pending four cycles
    // later, and key ends lie at least three cycles apart. One key ahead of
    // it in the input stages or the staged slot is therefore taken in time
    // when the compare is idle or its last read has been granted, which
    // leaves a fixed two cycles to the result. A compare still waiting for
    // the shared read port can wait without bound, so the key end is held.
    wire [2:0] ahead = {2'b0, key_end} + {2'b0, in_end} + {2'b0, byte_end}
                     + {2'b0, index_pending} + {2'b0, staged_valid && !take};
    wire       compare_settles = state_next == B_IDLE || state_next == B_WAIT;

    // Entry compare
    // Each half of the key has its own comparator, so neither waits on a
    // select of the half. Bytes past the key's length always compare equal.
    wire [10:0] meta = ks_data[138:128];
    wire [15:0] mask = ks_data[159:144];
    reg  [15:0] low_equal;
    reg  [15:0] high_equal;
    integer b;
    always @*
        for (b = 0; b < 16; b = b + 1) begin
            low_equal[b]  = ks_data[8*b +: 8] == compare_bytes[8*b +: 8] || beyond[b];
            high_equal[b] = ks_data[8*b +: 8] == compare_bytes[128 + 8*b +: 8] || beyond[16 + b];
        end

    wire meta_equal = meta[10] && meta[9:6] == compare_level && meta[5:0] == compare_length;
    wire        hit     = high_equal_held & meta_equal & (&low_equal);
    wire [15:0] matched = mask & {16{hit}};

    // Lookup control
    always @(posedge clk or posedge rst)
        if (rst) begin
            index_pending <= 1'b0;
            index_settle  <= 1'b0;
            staged_valid  <= 1'b0;
            state         <= B_IDLE;
            low_pipe      <= 2'b00;
            high_pipe     <= 2'b00;
            result_valid  <= 1'b0;
            key_busy      <= 1'b0;
            key_pending   <= 1'b0;
        end else begin
            key_busy      <= ahead > 3'd1 || (ahead == 3'd1 && !compare_settles);
            key_pending   <= ahead != 3'd0;
            index_pending <= byte_end;
            index_settle  <= index_pending;
            staged_valid  <= staged_on;
            result_valid  <= finishing || (take && staged_direct);
            low_pipe      <= {low_pipe[0], state == B_READ_LOW && ks_ready};
            high_pipe     <= {high_pipe[0], state == B_READ_HIGH && ks_ready};
            state         <= state_next;
        end

    always @(posedge clk) begin
        if (index_pending) begin
            staged_folded  <= folded_index;
            staged_direct  <= unknown || length == LENGTH_OVER;
            staged_long    <= length > 6'd16;
            staged_bytes   <= capture;
            staged_present <= present;
            staged_length  <= length;
            staged_level   <= level;
            staged_ends    <= ends_here;
            staged_goes    <= goes_on;
            staged_unknown <= unknown;
            staged_bank    <= bank;
        end
        if (index_settle)
            staged_index <= staged_folded ^ displacement;
        if (take) begin
            index          <= index_settle ? staged_folded ^ displacement : staged_index;
            index_bank     <= staged_bank;
            compare_length <= staged_length;
            compare_level  <= staged_level;
            compare_ends   <= staged_ends;
            compare_goes   <= staged_goes;
            compare_bytes  <= staged_bytes;
            beyond         <= ~staged_present;
        end
        if (take)
            high_equal_held <= !staged_long;
        else if (high_pipe[1])
            high_equal_held <= &high_equal;

        // Results, from a finished read or from a key taken without one. An
        // unknown key is reported on every path at least as long as its level.
        if (finishing) begin
            result_unknown  <= 1'b0;
            result_complete <= matched & compare_ends;
            result_continue <= matched & compare_goes;
            result_level    <= compare_level;
        end else if (take && staged_direct) begin
            result_unknown  <= staged_unknown;
            result_complete <= staged_unknown ? staged_ends | staged_goes : 16'b0;
            result_continue <= 16'b0;
            result_level    <= staged_level;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (index_pending && staged_valid && !take)
            $error("parser_key: a key reaches the staged slot before the last one is taken");
`endif

endmodule
