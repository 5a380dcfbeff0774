// Record parser: fetch, tokenizer and path matcher
//
// The parser takes one complete record at a time from the ring, fetches it a
// word ahead and tokenizes a byte pair per cycle, or one byte when both bytes
// of the pair move the grammar state. Keys stream into the key unit, which
// hashes them and looks up one dictionary entry, and values leave through the
// event queue, which holds each one until its key's result is known. An object
// or array that no live path reaches is counted through. At a block boundary
// the summary of the next block, read ahead, tells whether the close lies in
// that block. If it does not, the skip controller walks the later summaries
// and lands the tokenizer in the closing block. An object whose key is still
// being looked up is entered at once, and the live mask is applied when each
// result comes back. If the key turns out to lead nowhere, the object is
// turned into a skip from wherever the tokenizer stands.
module parser (
    input  wire         clk,
    input  wire         rst,

    input  wire         tbl_we,
    input  wire [15:0]  tbl_addr,
    input  wire [31:0]  tbl_wdata,
    input  wire         commit_bank,

    input  wire         rec_valid,
    output wire         rec_ready,
    // Records start on a 16-byte block, so the low address bits are zero.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [13:0]  rec_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [13:0]  rec_length,
    input  wire         rec_bank,

    output wire         rd_en,
    output wire [10:0]  rd_addr,
    input  wire [63:0]  rd_data,

    output wire         sum_en,
    output wire [9:0]   sum_addr,
    input  wire [13:0]  sum_data,

    output wire         ks_en,
    output wire [8:0]   ks_addr,
    input  wire         ks_ready,
    input  wire [159:0] ks_data,

    output wire         ev_valid,
    input  wire         ev_ready,
    output wire [2:0]   ev_kind,
    output wire         ev_bank,
    output wire [15:0]  ev_paths,
    output wire [2:0]   ev_vtype,
    output wire [15:0]  ev_data,
    output wire [1:0]   ev_count,
    output wire         ev_malformed,
    output wire         ev_blank
);

    // Byte codes
    // Strings are tracked when a pair is loaded, ahead of the tokenizer. A quote
    // outside a string always opens one, whatever the grammar state, so the
    // string and escape state never depends on the tokenizer. Each byte is
    // reduced to one of the codes of parser_step, with brackets and punctuation
    // inside strings coded as string bytes.
    localparam [3:0] CODE_OTHER   = 4'd0;
    localparam [3:0] CODE_TRUE    = 4'd1;
    localparam [3:0] CODE_FALSE   = 4'd2;
    localparam [3:0] CODE_NULL    = 4'd3;
    localparam [3:0] CODE_QUOTE   = 4'd4;
    localparam [3:0] CODE_ENDS    = 4'd5;
    localparam [3:0] CODE_ESCAPER = 4'd6;
    localparam [3:0] CODE_STRING  = 4'd7;
    localparam [3:0] CODE_ESCAPED = 4'd8;
    localparam [3:0] CODE_BRACE   = 4'd9;
    localparam [3:0] CODE_BRACKET = 4'd10;
    localparam [3:0] CODE_CLOSE   = 4'd11;
    localparam [3:0] CODE_COLON   = 4'd12;
    localparam [3:0] CODE_COMMA   = 4'd13;
    localparam [3:0] CODE_BLANK   = 4'd14;

    // Code of a byte read outside strings
    function [3:0] raw_code;
        input [7:0] c;
        begin
            case (c)
                8'h22:                      raw_code = CODE_QUOTE;
                8'h7B:                      raw_code = CODE_BRACE;
                8'h5B:                      raw_code = CODE_BRACKET;
                8'h7D, 8'h5D:               raw_code = CODE_CLOSE;
                8'h3A:                      raw_code = CODE_COLON;
                8'h2C:                      raw_code = CODE_COMMA;
                8'h20, 8'h09, 8'h0D, 8'h0A: raw_code = CODE_BLANK;
                8'h74:                      raw_code = CODE_TRUE;
                8'h66:                      raw_code = CODE_FALSE;
                8'h6E:                      raw_code = CODE_NULL;
                default:                    raw_code = CODE_OTHER;
            endcase
        end
    endfunction

    // Code of one byte given the string state, with the string and escape
    // state after it on top. The quote and backslash flags come from the
    // word buffer, so the string state does not wait for the byte decode.
    function [5:0] classify;
        input [4:0] raw;
        input       quote;
        input       in_string;
        input       escaped;
        reg   [3:0] code;
        begin
            if (!in_string)
                code = raw[3:0];
            else if (escaped)
                code = CODE_ESCAPED;
            else if (quote)
                code = CODE_ENDS;
            else if (raw[4])
                code = CODE_ESCAPER;
            else
                code = CODE_STRING;
            classify = {in_string ? escaped || !quote : quote,
                        in_string && !escaped && raw[4], code};
        end
    endfunction

    // Byte pairs that the tokenizer can take whole even though both bytes are
    // active, one flag per pattern: key end then colon, colon then string,
    // colon then token, token start then comma, comma then key, string end
    // then comma. The tokenizer checks the state each pattern needs.
    // The flags are found from the raw codes and the string state before the
    // pair, because a byte that is coded outside strings leaves the string
    // state closed, and this keeps the byte classifier out of the path.
    function [5:0] combo;
        input [3:0] first;
        input [3:0] second;
        input       first_quote;
        input       in_string;
        input       escaped;
        reg         outside;
        reg         string_end;
        reg         first_token;
        reg         second_token;
        begin
            outside      = !in_string;
            string_end   = in_string && !escaped && first_quote;
            first_token  = first == CODE_OTHER || first == CODE_TRUE || first == CODE_FALSE
                           || first == CODE_NULL;
            second_token = second == CODE_OTHER || second == CODE_TRUE || second == CODE_FALSE
                           || second == CODE_NULL;
            combo = {string_end && second == CODE_COMMA,
                     outside && first == CODE_COMMA && second == CODE_QUOTE,
                     outside && first_token && second == CODE_COMMA,
                     outside && first == CODE_COLON && second_token,
                     outside && first == CODE_COLON && second == CODE_QUOTE,
                     string_end && second == CODE_COLON};
        end
    endfunction

    // Tokenizer states
    localparam S_PRE    = 4'd0;
    localparam S_VALUE  = 4'd5;
    localparam S_STRING = 4'd6;
    localparam S_TOKEN  = 4'd7;
    localparam S_AFTER  = 4'd8;
    localparam S_SKIP   = 4'd9;
    localparam S_POST   = 4'd10;
    localparam S_BAD    = 4'd11;

    // Record phases
    localparam R_IDLE = 2'd0;
    localparam R_RUN  = 2'd1;
    localparam R_SKIP = 2'd2;
    localparam R_END  = 2'd3;

    // Queue entry kinds
    localparam [1:0] K_RECORD_START = 2'd0;
    localparam [1:0] K_VALUE        = 2'd1;
    localparam [1:0] K_RECORD_END   = 2'd2;
    localparam [1:0] K_ORPHAN       = 2'd3;

    reg  [1:0]  phase;
    reg  [10:0] base_word;
    reg  [9:0]  base_block;
    reg  [13:0] length_less_one;
    reg         bank;
    reg  [3:0]  record_deepest;

    wire        queue_full;
    wire        results_crowded;
    wire        key_busy;
    wire        key_pending;
    wire        skip_done;
    wire [9:0]  land_offset;
    wire [13:0] land_count;
    wire        land_string;
    wire        land_escape;

    // Objects entered before their key's result
    reg  [7:0]  pending;
    reg  [15:0] pending_seq;
    reg  [1:0]  key_seq;
    reg  [1:0]  result_seq;
    reg         convert;
    reg  [2:0]  convert_level;
    reg         convert_push;
    reg         convert_orphan;
    reg         error_hold;

    wire        take_record = phase == R_IDLE && rec_valid && !queue_full;
    assign rec_ready = phase == R_IDLE && !queue_full;

    // Record limits
    // The limits are taken from the offset of the record's last byte, so each
    // test on the fetch and load positions is an equality.
    wire [9:0]  last_block = length_less_one[13:4];
    wire        odd_length = !length_less_one[0];

    // Fetch restart, at a record start or a skip landing, as a byte pair index
    reg         restart;
    reg  [12:0] restart_pair;

    // Word fetch, four words ahead
    // The buffer has eight places although four are used, because a
    // four-place memory is not mapped to LUT RAM and its flop and mux
    // version adds levels to the load path.
    reg  [10:0] fetch_addr;
    reg  [10:0] fetch_last;
    reg         fetch_done;
    reg  [1:0]   read_pipe;
    (* ram_style = "distributed" *)
    reg  [79:0]  words [0:7];
    reg  [2:0]   word_write;
    reg  [2:0]   word_read;
    reg  [3:0]   word_count;

    wire [3:0]  words_owed = word_count + {3'b0, read_pipe[0]} + {3'b0, read_pipe[1]};
    wire        issue = phase == R_RUN && !restart && !fetch_done && words_owed < 4'd4;

    assign rd_en   = issue;
    assign rd_addr = fetch_addr;

    // Pair register
    reg         pair_valid;
    reg  [7:0]  pair_byte0;
    reg  [7:0]  pair_byte1;
    reg  [3:0]  pair_class0;
    reg  [3:0]  pair_class1;
    reg  [5:0]  pair_combo;
    reg         pair_number;
    reg         lexical_string;
    reg         lexical_escape;
    reg         restart_string;
    reg         restart_escape;

    reg         pair_second;
    reg         pair_last;
    reg         pair_block_start;
    reg  [9:0]  pair_block;
    reg  [13:0] load_offset;

    // Pair queue
    // Classified pairs wait in a queue of two ahead of the pair register. The
    // queue loads while its registered fill is below two, so the word
    // buffer's read position and the byte decode never wait on the take, and
    // the take only selects the next pair register. Whether a pair can be
    // loaded is kept in a register, worked out for both outcomes of this
    // cycle's load.
    wire        pair_done;
    reg         can_load;
    reg  [1:0]  queue_fill;
    reg         queue_write;
    reg         queue_read;
    reg  [44:0] queue_first;
    reg  [44:0] queue_second;
    wire [44:0] queue_head = queue_read ? queue_second : queue_first;
    wire        load_pair = queue_fill != 2'd2 && can_load && !restart && phase == R_RUN;
    wire        pair_take = (!pair_valid || pair_done) && queue_fill != 2'd0 && !restart
                            && phase == R_RUN;
    wire [79:0] head_word = words[word_read];
    reg  [15:0] head_pair;
    reg  [1:0]  head_quote;
    reg  [1:0]  head_backslash;

    always @*
        case (load_offset[2:1])
            2'd0:    {head_backslash, head_quote, head_pair} = head_word[19:0];
            2'd1:    {head_backslash, head_quote, head_pair} = head_word[39:20];
            2'd2:    {head_backslash, head_quote, head_pair} = head_word[59:40];
            default: {head_backslash, head_quote, head_pair} = head_word[79:60];
        endcase

    wire [4:0]  head_raw0 = {head_backslash[0], raw_code(head_pair[7:0])};
    wire [4:0]  head_raw1 = {head_backslash[1], raw_code(head_pair[15:8])};
    wire [5:0]  lexical0  = classify(head_raw0, head_quote[0], lexical_string, lexical_escape);
    wire [5:0]  lexical1  = classify(head_raw1, head_quote[1], lexical0[5], lexical0[4]);

    // The second byte is a plain token byte when it is outside a string and
    // has no code of its own. Only the first byte's quote flag decides the
    // string state, so this skips the second classify.
    wire        inside0   = lexical_string ? lexical_escape || !head_quote[0] : head_quote[0];
    wire        number1   = !inside0 && head_raw1[3:0] == CODE_OTHER;

    reg  [79:0] arriving;
    integer     a;
    always @*
        for (a = 0; a < 4; a = a + 1)
            arriving[20*a +: 20] = {rd_data[16*a + 8 +: 8] == 8'h5C, rd_data[16*a +: 8] == 8'h5C,
                                    rd_data[16*a + 8 +: 8] == 8'h22, rd_data[16*a +: 8] == 8'h22,
                                    rd_data[16*a +: 16]};

    // A pair is the record's last when it holds the last byte or the byte
    // before it. Pairs are loaded only below the record length, so an
    // equality on the pair offset is enough.
    reg         pairs_left;
    wire        last_pair      = load_offset[13:1] == length_less_one[13:1];
    wire        pair_ends_word = load_offset[2:1] == 2'd3 || last_pair;
    wire        word_pop  = load_pair && pair_ends_word;
    wire        word_arrive = read_pipe[1] && !restart;

    wire [3:0]  words_kept  = word_count + {3'b0, word_arrive};
    wire        load_after  = (words_kept != {3'b0, pair_ends_word}) && !last_pair;
    wire        still_load  = words_kept != 4'd0 && pairs_left;

    always @(posedge clk or posedge rst)
        if (rst) begin
            read_pipe  <= 2'b00;
            word_count <= 4'd0;
            pair_valid <= 1'b0;
            queue_fill <= 2'd0;
            can_load   <= 1'b0;
            fetch_done <= 1'b1;
            pairs_left <= 1'b0;
        end else if (restart) begin
            read_pipe  <= 2'b00;
            word_count <= 4'd0;
            pair_valid <= 1'b0;
            queue_fill <= 2'd0;
            can_load   <= 1'b0;
            fetch_done <= 1'b0;
            pairs_left <= 1'b1;
        end else begin
            read_pipe  <= {read_pipe[0], issue};
            can_load   <= load_pair ? load_after : still_load;
            if (word_arrive && !word_pop)
                word_count <= word_count + 4'd1;
            else if (!word_arrive && word_pop)
                word_count <= word_count - 4'd1;
            if (pair_take)
                pair_valid <= 1'b1;
            else if (pair_done)
                pair_valid <= 1'b0;
            if (load_pair && !pair_take)
                queue_fill <= queue_fill + 2'd1;
            else if (!load_pair && pair_take)
                queue_fill <= queue_fill - 2'd1;
            if (issue && fetch_addr == fetch_last)
                fetch_done <= 1'b1;
            if (load_pair && last_pair)
                pairs_left <= 1'b0;
        end

    always @(posedge clk)
        if (word_arrive)
            words[word_write] <= arriving;

    always @(posedge clk) begin
        if (restart) begin
            fetch_addr     <= base_word + restart_pair[12:2];
            fetch_last     <= base_word + length_less_one[13:3];
            word_write     <= 3'd0;
            word_read      <= 3'd0;
            load_offset    <= {restart_pair, 1'b0};
            lexical_string <= restart_string;
            lexical_escape <= restart_escape;
        end else begin
            if (issue)
                fetch_addr <= fetch_addr + 11'd1;
            if (word_arrive)
                word_write <= word_write + 3'd1;
            if (word_pop)
                word_read <= word_read + 3'd1;
            if (load_pair) begin
                load_offset    <= load_offset + 14'd2;
                lexical_string <= lexical1[5];
                lexical_escape <= lexical1[4];
            end
        end
    end

    wire [44:0] queue_entry = {load_offset[3:0] == 4'd2 && load_offset[13:4] != last_block,
                load_offset[3:0] == 4'd0 && load_offset[13:4] != last_block,
                load_offset[13:4], last_pair, !(last_pair && odd_length), number1,
                combo(head_raw0[3:0], head_raw1[3:0], head_quote[0], lexical_string,
                      lexical_escape),
                lexical1[3:0], lexical0[3:0], head_pair};

    // The pair at offset 2 of a block reads the next block's summary when it
    // reaches the pair register, not the queue, so the summary is still held
    // when the next block's first pair is tested.
    always @(posedge clk) begin
        if (restart) begin
            queue_write <= 1'b0;
            queue_read  <= 1'b0;
        end else begin
            if (load_pair)
                queue_write <= !queue_write;
            if (pair_take)
                queue_read <= !queue_read;
        end
        if (load_pair && !queue_write)
            queue_first <= queue_entry;
        if (load_pair && queue_write)
            queue_second <= queue_entry;
        if (pair_take)
            {pair_block_start, pair_block, pair_last, pair_second, pair_number, pair_combo,
             pair_class1, pair_class0, pair_byte1, pair_byte0} <= queue_head[43:0];
    end


    // Tables
    wire [31:0] seed;
    wire [5:0]  bucket;
    wire [6:0]  displacement;
    wire [63:0] path_lengths;
    wire [7:0]  deepest_lengths;

    parser_tables tables (
        .clk             (clk),
        .tbl_we          (tbl_we),
        .tbl_addr        (tbl_addr),
        .tbl_wdata       (tbl_wdata),
        .commit_bank     (commit_bank),
        .bank            (bank),
        .seed            (seed),
        .bucket          (bucket),
        .displacement    (displacement),
        .path_lengths    (path_lengths),
        .deepest_lengths (deepest_lengths)
    );

    // Tokenizer state
    reg  [3:0]   state;
    reg  [13:0]  skip_count;
    reg          count_one;
    reg          depth_one;
    reg          half;
    reg          lost;
    reg  [3:0]   depth;
    reg          token_number;
    reg          awaiting_value;
    reg          result_held;
    reg  [2:0]   lookups;
    reg          result_enters;
    reg          result_unwanted;
    reg          landed;
    reg          key_end_pending;

    wire        result_valid;
    wire        result_unknown;
    wire [15:0] result_complete;
    wire [15:0] result_continue;
    wire [3:0]  result_level;

    reg         stage_valid;
    reg         stage_unknown;
    reg  [15:0] stage_complete;
    reg  [15:0] stage_continue;
    reg         stage_goes;
    reg  [3:0]  stage_level;

    reg  hand_off;
    reg  enters_here;

    wire run = phase == R_RUN && !restart && pair_valid && !queue_full && !hand_off && !convert
               && !error_hold;

    // State update
    wire        take0;
    wire        take1;
    wire        use0;
    wire        use1;
    wire        use_combo;
    wire [13:0] step0;
    wire [13:0] step1;
    wire [6:0]  step_combo;
    wire [3:0]  middle_state;
    wire        lookup_busy = key_busy || key_end_pending;

    parser_advance advance (
        .run             (run),
        .half            (half),
        .pair_second     (pair_second),
        .pair_class0     (pair_class0),
        .pair_class1     (pair_class1),
        .pair_combo      (pair_combo),
        .combo_number    (pair_number),
        .state           (state),
        .lost            (lost),
        .token_number    (token_number),
        .awaiting_value  (awaiting_value),
        .depth_one       (depth_one),
        .depth_full      (depth == 4'd8),
        .count_one       (count_one),
        .result_enters   (enters_here),
        .lookup_busy     (lookup_busy),
        .results_crowded (results_crowded),
        .take0           (take0),
        .take1           (take1),
        .use0            (use0),
        .use1            (use1),
        .use_combo       (use_combo),
        .step0           (step0),
        .step1           (step1),
        .step_combo      (step_combo),
        .middle_state    (middle_state)
    );

    // Skip count and depth
    // Every candidate and its flag is ready from the registers, and each
    // step's choice is resolved before the final pick between the two steps.
    // The keep attribute stops synthesis from sharing one adder behind the
    // select.
    localparam [2:0] N_KEEP       = 3'd0;
    localparam [2:0] N_UP         = 3'd1;
    localparam [2:0] N_DOWN       = 3'd2;
    localparam [2:0] N_ONE        = 3'd3;
    localparam [2:0] N_DEPTH      = 3'd4;
    localparam [2:0] N_DEPTH_UP   = 3'd5;
    localparam [2:0] N_DEPTH_DOWN = 3'd6;

    // The depth steps are written bit by bit, because a four-bit carry chain
    // takes more cells than the few LUTs it replaces.
    wire        count_two  = skip_count == 14'd2;
    wire [3:0]  depth_up   = {depth[3] ^ (&depth[2:0]), depth[2] ^ (&depth[1:0]),
                              depth[1] ^ depth[0], !depth[0]};
    wire [3:0]  depth_down = {depth[3] ^ !(|depth[2:0]), depth[2] ^ !(|depth[1:0]),
                              depth[1] ^ !depth[0], !depth[0]};
    (* keep *) wire [13:0] count_up        = skip_count + 14'd1;
    (* keep *) wire [13:0] count_down      = skip_count - 14'd1;
    (* keep *) wire [13:0] depth_wide_up   = {9'b0, &depth, depth_up};
    (* keep *) wire [13:0] depth_wide_down = {{10{depth == 4'd0}}, depth_down};

    // Count and depth after each step's select, with the flag of one on top.
    // The functions take every signal they read as an argument so that
    // simulation follows all of them.
    function [14:0] count_after;
        input [2:0]  select;
        input [13:0] now;
        input        now_one;
        input        now_two;
        input [13:0] up;
        input [13:0] down;
        input [3:0]  level;
        input        level_one;
        input [13:0] level_up;
        input [13:0] level_down;
        case (select)
            N_UP:         count_after = {1'b0, up};
            N_DOWN:       count_after = {now_two, down};
            N_ONE:        count_after = {1'b1, 14'd1};
            N_DEPTH:      count_after = {level_one, 10'b0, level};
            N_DEPTH_UP:   count_after = {level == 4'd0, level_up};
            N_DEPTH_DOWN: count_after = {level == 4'd2, level_down};
            default:      count_after = {now_one, now};
        endcase
    endfunction

    function [4:0] depth_after;
        input [2:0]  select;
        input [3:0]  level;
        input        level_one;
        input [3:0]  level_up;
        input [3:0]  level_down;
        case (select)
            N_KEEP:  depth_after = {level_one, level};
            N_UP:    depth_after = {level == 4'd0, level_up};
            N_DOWN:  depth_after = {level == 4'd2, level_down};
            N_ONE:   depth_after = {1'b1, 4'd1};
            default: depth_after = {1'b0, 4'd0};
        endcase
    endfunction

    wire [14:0] count0 = count_after(step0[6:4], skip_count, count_one, count_two, count_up,
                                     count_down, depth, depth_one, depth_wide_up,
                                     depth_wide_down);
    wire [14:0] count1 = count_after(step1[6:4], skip_count, count_one, count_two, count_up,
                                     count_down, depth, depth_one, depth_wide_up,
                                     depth_wide_down);
    wire [4:0]  depth0 = depth_after(step0[3:1], depth, depth_one, depth_wide_up[3:0],
                                     depth_wide_down[3:0]);
    wire [4:0]  depth1 = depth_after(step1[3:1], depth, depth_one, depth_wide_up[3:0],
                                     depth_wide_down[3:0]);

    wire [3:0]  s         = use_combo ? step_combo[6:3] : use0 ? step0[13:10]
                          : use1 ? step1[13:10] : state;
    wire        tn        = use_combo ? step_combo[2] : use0 ? step0[8] : use1 ? step1[8]
                          : token_number;
    wire        aw        = use_combo ? step_combo[1] : use0 ? step0[7] : use1 ? step1[7]
                          : awaiting_value;
    wire        lo        = use0 ? step0[9] : use1 ? step1[9] : lost;
    wire [14:0] count_all = use0 ? count0 : use1 ? count1 : {count_one, skip_count};
    wire [4:0]  depth_all = use0 ? depth0 : use1 ? depth1 : {depth_one, depth};
    wire        key_ended = (use_combo && step_combo[0]) || (use0 && step0[0])
                         || (use1 && step1[0]);

    // Enter decision
    // A brace is entered when the latest key's result leads a path into it,
    // or when that result is not back yet and some path of the query is
    // longer than the depth. Otherwise it is skipped at once. The flag follows
    // the depth a cycle late, which is soon enough because a key lies between
    // every depth step and the next value. Some path is longer than the depth
    // exactly when the deepest length of the record's bank is, so only that
    // one value is compared.
    wire        deeper      = record_deepest > depth;
    wire        held_next   = !key_ended && (stage_valid ? lookups == 3'd1 : result_held);
    wire        enters_next = stage_valid ? stage_goes : result_enters;

    always @(posedge clk)
        enters_here <= deeper && (!held_next || enters_next);

`ifndef SYNTHESIS
    // The check works from all sixteen lengths, so it also catches a wrong
    // deepest length.
    reg  [15:0] paths_deeper;
    integer     path;

    always @*
        for (path = 0; path < 16; path = path + 1)
            paths_deeper[path] = path_lengths[4*path +: 4] > depth;

    wire none_deeper = paths_deeper == 16'b0;

    always @(posedge clk)
        if (run && state == S_VALUE
            && enters_here != (!none_deeper && (!result_held || result_enters)))
            $error("parser: value reached before the enter flag follows the depth");

    always @(posedge clk)
        if (take_record && tables.deepest_stale[rec_bank])
            $error("parser: record taken before the deepest length of its bank settled");
`endif

    // Outputs a cycle later
    // The step sees registered copies of this cycle's inputs and the bytes
    // taken, so it repeats the same decisions. Its outputs are the entries,
    // the key bytes and the live mask writes, none of which feed back.
    reg        late_run;
    reg [1:0]  late_take;
    reg [3:0]  late_state;
    reg [3:0]  late_middle_state;
    reg        late_middle_number;
    reg        late_middle_awaiting;
    reg        late_lost;
    reg        late_token_number;
    reg        late_awaiting_value;
    reg [3:0]  late_depth;
    reg        late_count_one;
    reg        late_result_enters;
    reg [3:0]  late_class0;
    reg [3:0]  late_class1;
    reg [7:0]  late_byte0;
    reg [7:0]  late_byte1;

    always @(posedge clk or posedge rst)
        if (rst) begin
            late_run        <= 1'b0;
            key_end_pending <= 1'b0;
        end else begin
            late_run        <= take0 || take1;
            key_end_pending <= key_ended;
        end

    always @(posedge clk) begin
        late_take           <= {take1, take0};
        late_state           <= state;
        late_middle_state    <= middle_state;
        late_middle_number   <= use0 ? step0[8] : token_number;
        late_middle_awaiting <= use0 ? step0[7] : awaiting_value;
        late_lost           <= lost;
        late_token_number   <= token_number;
        late_awaiting_value <= awaiting_value;
        late_depth          <= depth;
        late_count_one      <= count_one;
        late_result_enters  <= enters_here;
        late_class0         <= pair_class0;
        late_class1         <= pair_class1;
        late_byte0          <= pair_byte0;
        late_byte1          <= pair_byte1;
    end

    wire [1:0] data;
    wire       entry_start;
    wire       entry_end;
    wire       entry_orphan;
    wire [2:0] entry_vtype;
    wire       key_begin;
    wire       key_end;
    wire [1:0] key_valid;
    wire [1:0] key_escaped;

    parser_step step (
        .run             (late_run),
        .take            (late_take),
        .state           (late_state),
        .middle_state    (late_middle_state),
        .lost            (late_lost),
        .token_number    (late_token_number),
        .middle_number   (late_middle_number),
        .awaiting_value  (late_awaiting_value),
        .middle_awaiting (late_middle_awaiting),
        .depth           (late_depth),
        .count_one       (late_count_one),
        .result_enters   (late_result_enters),
        .pair_class0     (late_class0),
        .pair_class1     (late_class1),
        .data            (data),
        .entry_start     (entry_start),
        .entry_end       (entry_end),
        .entry_orphan    (entry_orphan),
        .entry_vtype     (entry_vtype),
        .key_begin       (key_begin),
        .key_end         (key_end),
        .key_valid       (key_valid),
        .key_escaped     (key_escaped)
    );

    // Value bytes of the pair, packed from byte 0 up
    wire [1:0]  entry_count = {1'b0, data[0]} + {1'b0, data[1]};
    wire [15:0] entry_data  = data[0] ? {late_byte1, late_byte0} : {8'h00, late_byte1};
    wire [15:0] key_bytes   = {late_byte1, late_byte0};

    assign pair_done = (half || take0) && (!pair_second || take1);

    // Once the key's result shows that no path ends here, the value's middle
    // entries are left out, so the queue fills only with wanted bytes. Its start
    // and end entries still go in to keep the queue paired with the results.
    wire entry_push = late_run && (entry_start || entry_end || entry_orphan
                              || (entry_count != 2'd0 && !(result_held && result_unwanted)));

    // Record phases
    wire        record_tail = pair_done && pair_last && pair_valid;
    wire        end_ready   = phase == R_END && !late_run && !key_pending && !key_end_pending
                              && !queue_full && pending == 8'b0 && !convert && !convert_push;
    wire        push_orphan = end_ready && awaiting_value;
    wire        push_end    = end_ready && !awaiting_value;
    wire        malformed   = state == S_BAD || (state != S_POST && state != S_PRE);

    always @(posedge clk or posedge rst)
        if (rst) begin
            phase   <= R_IDLE;
            restart <= 1'b0;
        end else begin
            restart <= 1'b0;
            case (phase)
                R_IDLE:
                    if (take_record) begin
                        phase   <= rec_length == 14'd0 ? R_END : R_RUN;
                        restart <= 1'b1;
                    end
                R_RUN:
                    if (hand_off)
                        phase <= R_SKIP;
                    else if (record_tail)
                        phase <= R_END;
                R_SKIP:
                    if (skip_done) begin
                        phase   <= R_RUN;
                        restart <= 1'b1;
                    end
                default:
                    if (push_end)
                        phase <= R_IDLE;
            endcase
        end

    always @(posedge clk) begin
        if (take_record) begin
            base_word       <= rec_addr[13:3];
            base_block      <= rec_addr[13:4];
            length_less_one <= rec_length - 14'd1;
            bank            <= rec_bank;
            record_deepest  <= rec_bank ? deepest_lengths[7:4] : deepest_lengths[3:0];
            restart_pair    <= 13'd0;
            restart_string  <= 1'b0;
            restart_escape  <= 1'b0;
        end
        if (phase == R_SKIP && skip_done) begin
            restart_pair    <= {pair_block + land_offset + 10'd1, 3'b0};
            restart_string  <= land_string;
            restart_escape  <= land_escape;
        end
    end

    // Result stage
    // The live mask of the level above is applied as each result comes
    // back. Results come back in key order, so the last result of a level
    // before any key inside an object is that object's own key. A result one
    // level below the staged one takes the mask from the stage, because the
    // stage's write has not landed yet. Level 1 keys need no mask, since an
    // entry's masks hold only the query's paths.
    (* ram_style = "distributed" *)
    reg  [15:0] live [0:7];
    wire [3:0]  parent_level = result_level - 4'd1;
    wire [15:0] parent_live  = result_level == 4'd1 ? 16'hFFFF
                             : stage_valid && stage_level == parent_level ? stage_continue
                             : live[parent_level[2:0]];
    wire [15:0] masked_continue = result_continue & parent_live;

    always @(posedge clk or posedge rst)
        if (rst)
            stage_valid <= 1'b0;
        else
            stage_valid <= result_valid;

    always @(posedge clk) begin
        if (result_valid) begin
            stage_unknown  <= result_unknown;
            stage_complete <= result_complete & parent_live;
            stage_continue <= masked_continue;
            stage_goes     <= masked_continue != 16'b0;
            stage_level    <= result_level;
        end
        if (stage_valid)
            live[stage_level[2:0]] <= stage_continue;
        if (stage_valid) begin
            result_enters   <= stage_goes;
            result_unwanted <= !stage_unknown && stage_complete == 16'b0;
        end
    end

    // Pending objects
    // An object entered before its key's result is pending at the level of
    // its key, with the key's number. Key and result numbers run freely,
    // because the last results of a record can come back after the next
    // record is taken, and at most four lookups are outstanding. A result
    // that leads nowhere arms the conversion of its object into a skip.
    wire [2:0]  depth_slot  = depth[2:0];
    wire [2:0]  stage_slot  = stage_level[2:0];
    wire        brace_taken = state == S_VALUE && enters_here && depth != 4'd8
                              && ((use0 && pair_class0 == CODE_BRACE)
                               || (use1 && pair_class1 == CODE_BRACE));
    wire        early       = brace_taken && !result_held;
    wire [1:0]  brace_seq   = key_seq - 2'd1;
    wire        stage_mine  = pending[stage_slot] && pending_seq[2*stage_slot +: 2] == result_seq;
    wire        stage_brace = early && brace_seq == result_seq;
    wire        decided     = stage_valid && (stage_mine || stage_brace);

    // The conversion waits for any walk to land, because the walk keeps the
    // live count and skip_count is stale until the landing. It also waits
    // while the event queue is full, because it pushes an entry two cycles
    // later, as a tokenizer step does, and the queue's margin has room for
    // just the two entries of the steps before the flag rose.
    wire        convert_now = convert && (phase == R_RUN || phase == R_END) && !restart
                              && !hand_off && !queue_full;
    wire        converting  = convert_now && pending[convert_level];
    wire [13:0] open_over   = (state == S_SKIP ? skip_count : 14'd0) + {10'b0, depth}
                              - {11'b0, convert_level};

    // Levels below a depth, for the flags that a close or a conversion clears
    function [7:0] below;
        input [3:0] level;
        integer     b;
        for (b = 0; b < 8; b = b + 1)
            below[b] = b < level;
    endfunction

    // A close clears its level's flag a cycle late, from the depth register,
    // to keep the flags out of the tokenizer's own paths. A result in that
    // cycle can only arm a conversion that then finds the flag clear. The
    // error's skip zeroes the depth, so the flags are kept while lost is set.
    reg  [7:0]  pending_next;
    always @* begin
        pending_next = pending;
        if (!lost)
            pending_next = pending_next & below(depth);
        if (early)
            pending_next[depth_slot] = 1'b1;
        if (decided && stage_goes)
            pending_next[stage_slot] = 1'b0;
        if (convert_now)
            pending_next = pending_next & below({1'b0, convert_level});
    end

    // A grammar error's skip counts closes without moving the depth, so it
    // could pass a pending object's close unseen. The tokenizer stops until
    // every pending result is back.
    wire lost_next = run ? lo : lost && !converting;

    always @(posedge clk or posedge rst)
        if (rst) begin
            pending        <= 8'b0;
            key_seq        <= 2'd0;
            result_seq     <= 2'd0;
            convert        <= 1'b0;
            convert_push   <= 1'b0;
            convert_orphan <= 1'b0;
            error_hold     <= 1'b0;
        end else begin
            pending    <= take_record ? 8'b0 : pending_next;
            error_hold <= !take_record && lost_next && pending != 8'b0;
            if (key_ended)
                key_seq <= key_seq + 2'd1;
            if (stage_valid)
                result_seq <= result_seq + 2'd1;

            if (convert_now)
                convert <= 1'b0;
            else if (decided && !stage_goes)
                convert <= 1'b1;

            convert_push   <= converting && (awaiting_value || state == S_STRING
                                             || state == S_TOKEN);
            convert_orphan <= awaiting_value;
        end

    // One enable per level, because an indexed part-select write is mapped
    // as a shifter in front of every bit.
    integer slot;
    always @(posedge clk) begin
        for (slot = 0; slot < 8; slot = slot + 1)
            if (early && depth_slot == slot[2:0])
                pending_seq[2*slot +: 2] <= brace_seq;
        if (decided && !stage_goes && !convert)
            convert_level <= stage_slot;
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (lookups > 3'd4)
            $error("parser: more than four lookups outstanding");

    always @(posedge clk)
        if (stage_valid && stage_brace && stage_level != depth)
            $error("parser: result of an entered brace at another level");

    always @(posedge clk)
        if (converting && open_over[13])
            $error("parser: object turned into a skip after its close");
`endif

    // Tokenizer registers
    always @(posedge clk or posedge rst)
        if (rst) begin
            state          <= S_PRE;
            half           <= 1'b0;
            awaiting_value <= 1'b0;
            result_held    <= 1'b0;
            lookups        <= 3'd0;
            landed         <= 1'b0;
        end else begin
            // A landing inside a block has not read the next summary ahead,
            // so the next block's first pair is not tested either.
            if (take_record)
                landed <= 1'b0;
            else if (phase == R_SKIP && skip_done)
                landed <= 1'b1;
            else if (pair_done && pair_block_start && pair_valid)
                landed <= 1'b0;

            if (take_record) begin
                state          <= S_PRE;
                half           <= 1'b0;
                lost           <= 1'b0;
                depth          <= 4'd0;
                depth_one      <= 1'b0;
                awaiting_value <= 1'b0;
            end else if (phase == R_SKIP && skip_done) begin
                skip_count <= land_count;
                count_one  <= land_count == 14'd1;
                half       <= 1'b0;
            end else if (run) begin
                state          <= s;
                skip_count     <= count_all[13:0];
                count_one      <= count_all[14];
                lost           <= lo;
                depth          <= depth_all[3:0];
                depth_one      <= depth_all[4];
                token_number   <= tn;
                awaiting_value <= aw;
                half           <= (half || take0) && !pair_done;
            end else if (converting) begin
                // A count of exactly the level is left only by a grammar
                // error on the object's own close, which the skip would have
                // ended on.
                state          <= open_over == 14'd0 ? S_AFTER : S_SKIP;
                skip_count     <= open_over;
                count_one      <= open_over == 14'd1;
                depth          <= {1'b0, convert_level};
                depth_one      <= convert_level == 3'd1;
                lost           <= 1'b0;
                awaiting_value <= 1'b0;
            end else if (push_orphan)
                awaiting_value <= 1'b0;

            // A result is the latest key's only when no other lookup is
            // still outstanding.
            if (key_ended && !stage_valid)
                lookups <= lookups + 3'd1;
            else if (!key_ended && stage_valid)
                lookups <= lookups - 3'd1;
            if (key_ended)
                result_held <= 1'b0;
            else if (stage_valid)
                result_held <= lookups == 3'd1;
        end

    // Key unit
    parser_key key (
        .clk             (clk),
        .rst             (rst),
        .key_begin       (late_run && key_begin),
        .key_level       (late_depth),
        .key_valid       (late_run ? key_valid : 2'b00),
        .key_bytes       (key_bytes),
        .key_escaped     (key_escaped),
        .key_end         (late_run && key_end),
        .key_busy        (key_busy),
        .key_pending     (key_pending),
        .bank            (bank),
        .seed            (seed),
        .bucket          (bucket),
        .displacement    (displacement),
        .path_lengths    (path_lengths),
        .ks_en           (ks_en),
        .ks_addr         (ks_addr),
        .ks_ready        (ks_ready),
        .ks_data         (ks_data),
        .result_valid    (result_valid),
        .result_unknown  (result_unknown),
        .result_complete (result_complete),
        .result_continue (result_continue),
        .result_level    (result_level)
    );

    // Event queue
    reg [26:0] entry;
    always @* begin
        entry = 27'b0;
        if (take_record)
            entry = {1'b0, rec_bank, 18'b0, 3'b0, 1'b0, 1'b0, K_RECORD_START};
        else if (push_orphan)
            entry = {20'b0, 3'b0, 1'b1, 1'b1, K_ORPHAN};
        else if (push_end)
            entry = {state == S_PRE, malformed && state != S_PRE, 18'b0, 3'b0, 2'b0, K_RECORD_END};
        else if (convert_push)
            entry = {20'b0, 3'b0, 1'b1, convert_orphan, convert_orphan ? K_ORPHAN : K_VALUE};
        else
            entry = {2'b0, entry_count, entry_data, entry_vtype, entry_end, entry_start,
                     entry_orphan ? K_ORPHAN : K_VALUE};
    end

    // Entries are staged for a cycle on their way into the queue, which
    // reports full early enough for the entries still on their way.
    reg        entry_staged;
    reg [26:0] entry_stage;

    wire       entry_next = take_record || push_orphan || push_end || convert_push || entry_push;

    always @(posedge clk or posedge rst)
        if (rst)
            entry_staged <= 1'b0;
        else
            entry_staged <= entry_next;

`ifndef SYNTHESIS
    // Queue margins
    // The queue's flags only count what is queued, so these checks add the
    // entries and results still on their way. Either sum above a capacity
    // means that a source pushed past the margin, even where pops hid it.
    always @(posedge clk)
        if ({2'b0, take_record} + {2'b0, push_orphan} + {2'b0, push_end} + {2'b0, convert_push}
            + {2'b0, entry_push} > 3'd1)
            $error("parser: two event queue entries in one cycle");

    always @(posedge clk)
        if ({1'b0, events.entry_count} + {6'b0, entry_staged} + {6'b0, entry_next} > 7'd32)
            $error("parser: event entries past the queue's 32");

    always @(posedge clk)
        if ({1'b0, events.result_count} + {3'b0, lookups} > 6'd16)
            $error("parser: key results past the queue's 16");
`endif

    always @(posedge clk)
        entry_stage <= entry;

    parser_events events (
        .clk             (clk),
        .rst             (rst),
        .push            (entry_staged),
        .push_entry      (entry_stage),
        .full            (queue_full),
        .result_valid    (stage_valid),
        .result_unknown  (stage_unknown),
        .result_complete (stage_complete),
        .results_crowded (results_crowded),
        .ev_valid        (ev_valid),
        .ev_ready        (ev_ready),
        .ev_kind         (ev_kind),
        .ev_bank         (ev_bank),
        .ev_paths        (ev_paths),
        .ev_vtype        (ev_vtype),
        .ev_data         (ev_data),
        .ev_count        (ev_count),
        .ev_malformed    (ev_malformed),
        .ev_blank        (ev_blank)
    );

    // Summary of the next block
    // It is read while the pair at offset 2 of a block is loaded, so the first
    // pair of the next block is tested against its own summary even when it
    // stalls, and it is caught from its own read because the summary port
    // does not hold its data.
    wire        walk_en;
    wire [9:0]  walk_addr;
    wire [9:0]  next_block = base_block + pair_block + 10'd1;
    reg         ahead_read;
    reg  [1:0]  ahead_pipe;
    reg  [5:0]  ahead_net;
    reg  [5:0]  ahead_low_less_one;

    assign sum_en   = walk_en || ahead_read;
    assign sum_addr = walk_en ? walk_addr : next_block;

    always @(posedge clk or posedge rst)
        if (rst) begin
            ahead_read <= 1'b0;
            ahead_pipe <= 2'b00;
        end else begin
            ahead_read <= pair_take && queue_head[44];
            ahead_pipe <= {ahead_pipe[0], ahead_read && !walk_en};
        end

    always @(posedge clk)
        if (ahead_pipe[1]) begin
            ahead_net          <= sum_data[5:0];
            ahead_low_less_one <= sum_data[11:6] - 6'd1;
        end

    // Boundary test
    // The test runs beside the tokenizer on the count before the block's first
    // pair and only sets registers, so the skip loop stays as short as before.
    // When the close is in the block, the tokenizer counts on through it.
    // Otherwise the pair just taken is dropped and the walk starts a block
    // later, with that block's net count added. A landing block is tokenized
    // from its start, so its first pair is not tested.
    wire        boundary = run && !half && pair_block_start && state == S_SKIP && !landed;
    wire        close_ahead = $signed({1'b0, skip_count} + {{9{ahead_low_less_one[5]}},
                                                           ahead_low_less_one}) < 15'sd0;
    reg  [13:0] walk_count;

    always @(posedge clk or posedge rst)
        if (rst)
            hand_off <= 1'b0;
        else
            hand_off <= boundary && !close_ahead;

    always @(posedge clk)
        if (boundary)
            walk_count <= skip_count + {{8{ahead_net[5]}}, ahead_net};

`ifndef SYNTHESIS
    always @(posedge clk)
        if (hand_off && state != S_SKIP)
            $error("parser: skip closed in a block that its summary passed over");
`endif

    // Skip controller
    skip_controller skip (
        .clk          (clk),
        .rst          (rst),
        .start        (hand_off),
        .cancel       (1'b0),
        .start_block  (next_block),
        .blocks_after (last_block + ~pair_block),
        .start_count  (walk_count),
        .sum_en       (walk_en),
        .sum_addr     (walk_addr),
        .sum_data     (sum_data),
        .done         (skip_done),
        .land_offset  (land_offset),
        .land_count   (land_count),
        .land_string  (land_string),
        .land_escape  (land_escape)
    );

endmodule
