// Tokenizer outputs of one byte pair
//
// The step applies the grammar to the taken bytes of a pair and gives the value
// entry and the key bytes they produce. It runs a cycle
// after parser_advance, on registered copies of that cycle's inputs, with the
// bytes that parser_advance took and the state it found between them, so each
// byte is decoded on its own and the step repeats the same decisions.
module parser_step (
    input  wire        run,
    input  wire [1:0]  take,

    input  wire [3:0]  state,
    input  wire [3:0]  middle_state,
    input  wire        lost,
    input  wire        token_number,
    input  wire        middle_number,
    input  wire        awaiting_value,
    input  wire        middle_awaiting,
    input  wire [3:0]  depth,
    input  wire        count_one,
    input  wire        result_enters,

    input  wire [3:0]  pair_class0,
    input  wire [3:0]  pair_class1,

    output reg  [1:0]  data,

    output reg         entry_start,
    output reg         entry_end,
    output reg         entry_orphan,
    output reg  [2:0]  entry_vtype,

    output reg         key_begin,
    output reg         key_end,
    output reg  [1:0]  key_valid,
    output reg  [1:0]  key_escaped
);

    // Byte classes, expanded from the codes given by the parser
    localparam C_QUOTE   = 0;
    localparam C_ESCAPED = 1;
    localparam C_OPEN    = 2;
    localparam C_BRACE   = 3;
    localparam C_CLOSE   = 4;
    localparam C_COLON   = 5;
    localparam C_COMMA   = 6;
    localparam C_BLANK   = 7;
    localparam C_DELIM   = 8;
    localparam C_TRUE    = 9;
    localparam C_FALSE   = 10;
    localparam C_NULL    = 11;
    localparam C_ENDS    = 12;
    localparam C_ESCAPER = 13;

    function [13:0] expand;
        input [3:0] code;
        begin
            expand            = 14'b0;
            expand[C_TRUE]    = code == 4'd1;
            expand[C_FALSE]   = code == 4'd2;
            expand[C_NULL]    = code == 4'd3;
            expand[C_QUOTE]   = code == 4'd4;
            expand[C_ENDS]    = code == 4'd5;
            expand[C_ESCAPER] = code == 4'd6;
            expand[C_ESCAPED] = code == 4'd8;
            expand[C_BRACE]   = code == 4'd9;
            expand[C_OPEN]    = code == 4'd9 || code == 4'd10;
            expand[C_CLOSE]   = code == 4'd11;
            expand[C_COLON]   = code == 4'd12;
            expand[C_COMMA]   = code == 4'd13;
            expand[C_BLANK]   = code == 4'd14;
            expand[C_DELIM]   = code == 4'd4 || code >= 4'd9;
        end
    endfunction

    // Tokenizer states
    localparam S_PRE    = 4'd0;
    localparam S_OPEN   = 4'd1;
    localparam S_NEXT   = 4'd2;
    localparam S_KEY    = 4'd3;
    localparam S_COLON  = 4'd4;
    localparam S_VALUE  = 4'd5;
    localparam S_STRING = 4'd6;
    localparam S_TOKEN  = 4'd7;
    localparam S_AFTER  = 4'd8;
    localparam S_SKIP   = 4'd9;
    localparam S_POST   = 4'd10;
    localparam S_BAD    = 4'd11;

    // Value types
    localparam [2:0] V_STRING = 3'd0;
    localparam [2:0] V_NUMBER = 3'd1;
    localparam [2:0] V_TRUE   = 3'd2;
    localparam [2:0] V_FALSE  = 3'd3;
    localparam [2:0] V_NULL   = 3'd4;
    localparam [2:0] V_OBJECT = 3'd5;
    localparam [2:0] V_ARRAY  = 3'd6;

    wire depth_one = depth == 4'd1;

    reg  [3:0]  s;
    reg         lo;
    reg         tn;
    reg         aw;
    reg         error;
    reg         skip_byte;
    reg  [13:0] cl;
    reg         present;

    integer k;
    always @* begin
        s  = state;
        lo = lost;
        tn = token_number;
        aw = awaiting_value;

        error        = 1'b0;
        skip_byte    = 1'b0;
        cl           = 14'b0;
        present      = 1'b0;
        data         = 2'b00;
        entry_start  = 1'b0;
        entry_end    = 1'b0;
        entry_orphan = 1'b0;
        entry_vtype  = V_STRING;
        key_begin    = 1'b0;
        key_end      = 1'b0;
        key_valid    = 2'b00;
        key_escaped  = 2'b00;

        // At most one byte of a pair moves the state, so the depth and skip
        // count flags of the pair's start hold for both bytes.
        for (k = 0; k < 2; k = k + 1) begin
            cl        = expand(k == 0 ? pair_class0 : pair_class1);
            present   = take[k];
            error     = 1'b0;
            skip_byte = 1'b0;
            if (k == 1) begin
                s  = middle_state;
                tn = middle_number;
                aw = middle_awaiting;
            end

            if (run && present) begin
                // Token end falls through to the after-value rules
                if (s == S_TOKEN && cl[C_DELIM]) begin
                    entry_end = 1'b1;
                    s = S_AFTER;
                end

                case (s)
                    S_PRE:
                        if (cl[C_BRACE])
                            s = S_OPEN;
                        else if (!cl[C_BLANK])
                            s = S_BAD;

                    S_OPEN, S_NEXT:
                        if (cl[C_QUOTE]) begin
                            s         = S_KEY;
                            key_begin = 1'b1;
                        end else if (cl[C_CLOSE] && s == S_OPEN)
                            s = depth_one ? S_POST : S_AFTER;
                        else if (!cl[C_BLANK])
                            error = 1'b1;

                    // A backslash that starts an escape is dropped, and the
                    // byte after it goes to the key unit marked escaped.
                    S_KEY:
                        if (cl[C_ENDS]) begin
                            s       = S_COLON;
                            key_end = 1'b1;
                            aw      = 1'b1;
                        end else begin
                            key_valid[k]   = !cl[C_ESCAPER];
                            key_escaped[k] = cl[C_ESCAPED];
                        end

                    S_COLON:
                        if (cl[C_COLON])
                            s = S_VALUE;
                        else if (!cl[C_BLANK])
                            error = 1'b1;

                    S_VALUE:
                        if (cl[C_QUOTE]) begin
                            s           = S_STRING;
                            aw          = 1'b0;
                            entry_start = 1'b1;
                            entry_vtype = V_STRING;
                        end else if (cl[C_OPEN]) begin
                            aw          = 1'b0;
                            entry_start = 1'b1;
                            entry_end   = 1'b1;
                            entry_vtype = cl[C_BRACE] ? V_OBJECT : V_ARRAY;
                            if (cl[C_BRACE] && result_enters && depth != 4'd8)
                                s = S_OPEN;
                            else
                                s = S_SKIP;
                        end else if (cl[C_CLOSE] || cl[C_COMMA] || cl[C_COLON])
                            error = 1'b1;
                        else if (!cl[C_BLANK]) begin
                            s           = S_TOKEN;
                            aw          = 1'b0;
                            entry_start = 1'b1;
                            tn          = !(cl[C_TRUE] || cl[C_FALSE] || cl[C_NULL]);
                            entry_vtype = cl[C_TRUE] ? V_TRUE : cl[C_FALSE] ? V_FALSE
                                        : cl[C_NULL] ? V_NULL : V_NUMBER;
                            data[k]     = tn;
                        end

                    S_STRING:
                        if (cl[C_ENDS]) begin
                            s         = S_AFTER;
                            entry_end = 1'b1;
                        end else
                            data[k] = 1'b1;

                    S_TOKEN:
                        data[k] = tn;

                    S_AFTER:
                        if (cl[C_COMMA])
                            s = S_NEXT;
                        else if (cl[C_CLOSE])
                            s = depth_one ? S_POST : S_AFTER;
                        else if (!cl[C_BLANK])
                            error = 1'b1;

                    S_SKIP:
                        skip_byte = 1'b1;

                    S_POST:
                        if (!cl[C_BLANK])
                            s = S_BAD;

                    default: ;
                endcase

                // A grammar error turns into a skip to the end of the record
                // that counts from the depth reached.
                if (error) begin
                    entry_orphan = aw;
                    aw           = 1'b0;
                    lo           = 1'b1;
                    s            = S_SKIP;
                    if (cl[C_CLOSE] && depth_one)
                        s = S_POST;
                end

                if (skip_byte && cl[C_CLOSE] && count_one)
                    s = lo ? S_POST : S_AFTER;
            end
        end
    end

endmodule
