// Tokenizer state update, at most one active byte a cycle
//
// A byte is passive when the grammar state ignores it: string bytes inside a
// key or value, token bytes inside a token, blanks between tokens, and every
// byte but a bracket inside a skip. Only the one active byte of a pair moves
// the state, so a single grammar step and a byte select sit in the loop. When
// both bytes of a pair are active we take the first alone and the second in the
// next cycle, except for a few common pairs, such as a key's closing quote and
// its colon, that are recognized when the pair is loaded. The entries and key
// bytes are made a cycle later by parser_step.
module parser_advance (
    input  wire        run,
    input  wire        half,
    input  wire        pair_second,
    input  wire [3:0]  pair_class0,
    input  wire [3:0]  pair_class1,
    input  wire [5:0]  pair_combo,
    input  wire        combo_number,

    input  wire [3:0]  state,
    input  wire        lost,
    input  wire        token_number,
    input  wire        awaiting_value,
    input  wire        depth_one,
    input  wire        depth_full,
    input  wire        count_one,
    input  wire        result_enters,
    input  wire        lookup_busy,
    input  wire        results_crowded,

    output reg         take0,
    output reg         take1,
    output wire        use0,
    output wire        use1,
    output wire        use_combo,
    output wire [13:0] step0,
    output wire [13:0] step1,
    output reg  [6:0]  step_combo,
    output reg  [3:0]  middle_state
);

    // Byte codes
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

    // Tokenizer states
    localparam [3:0] S_PRE    = 4'd0;
    localparam [3:0] S_OPEN   = 4'd1;
    localparam [3:0] S_NEXT   = 4'd2;
    localparam [3:0] S_KEY    = 4'd3;
    localparam [3:0] S_COLON  = 4'd4;
    localparam [3:0] S_VALUE  = 4'd5;
    localparam [3:0] S_STRING = 4'd6;
    localparam [3:0] S_TOKEN  = 4'd7;
    localparam [3:0] S_AFTER  = 4'd8;
    localparam [3:0] S_SKIP   = 4'd9;
    localparam [3:0] S_POST   = 4'd10;
    localparam [3:0] S_BAD    = 4'd11;

    // Count and depth selects
    localparam [2:0] N_KEEP       = 3'd0;
    localparam [2:0] N_UP         = 3'd1;
    localparam [2:0] N_DOWN       = 3'd2;
    localparam [2:0] N_ONE        = 3'd3;
    localparam [2:0] N_DEPTH      = 3'd4;
    localparam [2:0] N_DEPTH_UP   = 3'd5;
    localparam [2:0] N_DEPTH_DOWN = 3'd6;
    localparam [2:0] N_ZERO       = 3'd7;

    function in_string_byte;
        input [3:0] code;
        in_string_byte = code == CODE_STRING || code == CODE_ESCAPER || code == CODE_ESCAPED;
    endfunction

    function token_byte;
        input [3:0] code;
        token_byte = code == CODE_OTHER || code == CODE_TRUE || code == CODE_FALSE
                     || code == CODE_NULL;
    endfunction

    function active;
        input [3:0] st;
        input [3:0] code;
        case (st)
            S_KEY, S_STRING: active = code == CODE_ENDS;
            S_TOKEN:         active = !token_byte(code);
            S_SKIP:          active = code == CODE_BRACE || code == CODE_BRACKET
                                      || code == CODE_CLOSE;
            S_BAD:           active = 1'b0;
            default:         active = code != CODE_BLANK;
        endcase
    endfunction

    // Grammar step on one active byte, packed as state, lost, token number,
    // awaiting value, count select, depth select and key end, from the top
    function [13:0] step;
        input [3:0] code;
        input [3:0] from_state;
        input       was_lost;
        input       was_number;
        input       was_awaiting;
        input       at_depth_one;
        input       at_depth_full;
        input       at_count_one;
        input       enters;
        reg   [3:0] next;
        reg         next_lost;
        reg         next_number;
        reg         next_awaiting;
        reg   [2:0] count_next;
        reg   [2:0] depth_next;
        reg         ends_key;
        reg         error;
        begin
            next          = from_state;
            next_lost     = was_lost;
            next_number   = was_number;
            next_awaiting = was_awaiting;
            count_next    = N_KEEP;
            depth_next    = N_KEEP;
            ends_key      = 1'b0;
            error         = 1'b0;

            case (from_state)
                S_PRE:
                    if (code == CODE_BRACE) begin
                        next       = S_OPEN;
                        depth_next = N_ONE;
                    end else
                        next = S_BAD;

                S_OPEN, S_NEXT:
                    if (code == CODE_QUOTE)
                        next = S_KEY;
                    else if (code == CODE_CLOSE && from_state == S_OPEN) begin
                        next       = at_depth_one ? S_POST : S_AFTER;
                        depth_next = N_DOWN;
                    end else
                        error = 1'b1;

                S_KEY: begin
                    next          = S_COLON;
                    next_awaiting = 1'b1;
                    ends_key      = 1'b1;
                end

                S_COLON:
                    if (code == CODE_COLON)
                        next = S_VALUE;
                    else
                        error = 1'b1;

                S_VALUE:
                    if (code == CODE_QUOTE) begin
                        next          = S_STRING;
                        next_awaiting = 1'b0;
                    end else if (code == CODE_BRACE || code == CODE_BRACKET) begin
                        next_awaiting = 1'b0;
                        if (code == CODE_BRACE && enters && !at_depth_full) begin
                            next       = S_OPEN;
                            depth_next = N_UP;
                        end else begin
                            next       = S_SKIP;
                            count_next = N_ONE;
                        end
                    end else if (token_byte(code)) begin
                        next          = S_TOKEN;
                        next_awaiting = 1'b0;
                        next_number   = !(code == CODE_TRUE || code == CODE_FALSE
                                          || code == CODE_NULL);
                    end else
                        error = 1'b1;

                S_STRING:
                    next = S_AFTER;

                S_TOKEN, S_AFTER:
                    if (code == CODE_COMMA)
                        next = S_NEXT;
                    else if (code == CODE_CLOSE) begin
                        next       = at_depth_one ? S_POST : S_AFTER;
                        depth_next = N_DOWN;
                    end else if (code == CODE_BLANK)
                        next = S_AFTER;
                    else
                        error = 1'b1;

                S_SKIP:
                    if (code == CODE_CLOSE) begin
                        if (at_count_one)
                            next = was_lost ? S_POST : S_AFTER;
                        count_next = N_DOWN;
                    end else
                        count_next = N_UP;

                S_POST:
                    next = S_BAD;

                default: ;
            endcase

            // Grammar errors count brackets to the end of the record, from
            // the depth reached, with the erring byte counted too.
            if (error) begin
                next_awaiting = 1'b0;
                next_lost     = 1'b1;
                depth_next    = N_ZERO;
                next          = S_SKIP;
                if (code == CODE_CLOSE) begin
                    count_next = N_DEPTH_DOWN;
                    if (at_depth_one)
                        next = S_POST;
                end else if (code == CODE_BRACE || code == CODE_BRACKET)
                    count_next = N_DEPTH_UP;
                else
                    count_next = N_DEPTH;
            end

            step = {next, next_lost, next_number, next_awaiting, count_next, depth_next,
                    ends_key};
        end
    endfunction

    // A key end needs the lookup unit
    function blocked;
        input [3:0] code;
        input [3:0] from_state;
        input       busy;
        input       crowded;
        blocked = from_state == S_KEY && code == CODE_ENDS && (busy || crowded);
    endfunction

    // Byte select
    // Both bytes are stepped from the same state and the active one is picked
    // at the end. After an active first byte the second is taken with it only
    // if it is passive in every state the first can lead to: a string byte, a
    // blank unless the first byte starts a token, or a token byte after a
    // token start.
    wire active0  = !half && active(state, pair_class0);
    wire active1  = pair_second && active(state, pair_class1);
    wire blocked0 = blocked(pair_class0, state, lookup_busy, results_crowded);
    wire blocked1 = blocked(pair_class1, state, lookup_busy, results_crowded);
    wire starts   = state == S_VALUE && token_byte(pair_class0);
    wire follows  = pair_second && (in_string_byte(pair_class1)
                                    || (pair_class1 == CODE_BLANK && !starts)
                                    || (token_byte(pair_class1) && starts));

    // Common pairs of two active bytes, found when the pair was loaded, are
    // taken whole when the state is the one the pattern starts from.
    wire combo = !half && pair_second
                 && ((pair_combo[0] && state == S_KEY)
                  || (pair_combo[1] && state == S_COLON)
                  || (pair_combo[2] && state == S_COLON)
                  || (pair_combo[3] && state == S_VALUE)
                  || (pair_combo[4] && (state == S_AFTER || state == S_TOKEN))
                  || (pair_combo[5] && state == S_STRING));

    // A taken pattern gives the state, token number, awaiting value and key
    // end, from the top, and leaves the count and depth alone.
    always @* begin
        step_combo = {S_NEXT, token_number, awaiting_value, 1'b0};
        if (pair_combo[0])
            step_combo = {S_VALUE, token_number, 1'b1, 1'b1};
        else if (pair_combo[1])
            step_combo = {S_STRING, token_number, 1'b0, 1'b0};
        else if (pair_combo[2])
            step_combo = {S_TOKEN, combo_number, 1'b0, 1'b0};
        else if (pair_combo[3])
            step_combo = {S_NEXT, token_number, 1'b0, 1'b0};
        else if (pair_combo[4])
            step_combo = {S_KEY, token_number, awaiting_value, 1'b0};
    end

    // State between the two bytes, for the output step a cycle later
    always @* begin
        middle_state = state;
        if (combo) begin
            if (pair_combo[0])
                middle_state = S_COLON;
            else if (pair_combo[1] || pair_combo[2])
                middle_state = S_VALUE;
            else if (pair_combo[3])
                middle_state = S_TOKEN;
            else if (pair_combo[4])
                middle_state = S_NEXT;
            else
                middle_state = S_AFTER;
        end else if (active0)
            middle_state = step0[13:10];
    end

    // The parser picks a step with use_combo, use0 or use1 and keeps its
    // state when none is set, with each step's count and depth worked out
    // beforehand.
    assign step0 = step(pair_class0, state, lost, token_number, awaiting_value,
                        depth_one, depth_full, count_one, result_enters);
    assign step1 = step(pair_class1, state, lost, token_number, awaiting_value,
                        depth_one, depth_full, count_one, result_enters);
    assign use_combo = run && combo && !blocked0;
    assign use0      = run && active0 && !blocked0 && !combo;
    assign use1      = run && !active0 && active1 && !blocked1;

    always @* begin
        if (!run) begin
            take0 = 1'b0;
            take1 = 1'b0;
        end else if (active0) begin
            take0 = !blocked0;
            take1 = !blocked0 && (follows || combo);
        end else begin
            take0 = !half;
            take1 = pair_second && !(active1 && blocked1);
        end
    end

endmodule
