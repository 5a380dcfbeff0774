// One receive lane: comma alignment, symbol gearing and 8b/10b decode.
// Four bits arrive per cycle, oldest in bit 0, and a symbol ends on two
// cycles out of five. While hunting, every position where a 10-bit symbol
// could end this cycle is checked for a comma, and the first one found fixes
// the symbol boundary, so alignment takes one comma and needs no bit slips.
// Once locked, a comma seen off the boundary or a decode error is reported
// with the next symbol, and the lane hunts again unless the port holds it.
module rx_lane (
    input  wire       clk,
    input  wire       rst,
    input  wire       restart,
    input  wire       hold,
    input  wire       bits_valid,
    input  wire [3:0] bits,
    output reg        sym_valid,
    output reg  [7:0] sym_data,
    output reg        sym_k,
    output reg        sym_error,
    output reg        locked
);

    // bit history, newest in bit 0, with the comma flags of each candidate
    // symbol computed a cycle early to keep them off the gearing path
    reg  [12:0] history;
    reg  [2:0]  group;
    reg         fresh;
    reg  [3:0]  comma;
    wire [12:0] history_next = {history[8:0], bits[0], bits[1], bits[2], bits[3]};
    reg  [3:0]  comma_next;
    reg  [9:0]  candidate [0:3];
    integer     j;
    integer     n;

    always @(*)
        for (j = 0; j < 4; j = j + 1) begin
            comma_next[j] = history_next[j + 9 -: 7] == 7'b0011111
                         || history_next[j + 9 -: 7] == 7'b1100000;
            for (n = 0; n < 10; n = n + 1)
                candidate[j][n] = history[j + 9 - n];
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            history <= 13'd0;
            group   <= 3'd0;
            fresh   <= 1'b0;
            comma   <= 4'd0;
        end else begin
            fresh <= bits_valid;
            if (bits_valid) begin
                history <= history_next;
                comma   <= comma_next;
                group   <= (group == 3'd4) ? 3'd0 : group + 3'd1;
            end
        end

    // Bit positions count modulo 20 over a five-cycle group, and a symbol
    // boundary is a position modulo 10.
    reg [3:0] residue [0:3];

    always @(*)
        case (group)
            3'd0:    {residue[0], residue[1], residue[2], residue[3]} = {4'd3, 4'd2, 4'd1, 4'd0};
            3'd1:    {residue[0], residue[1], residue[2], residue[3]} = {4'd7, 4'd6, 4'd5, 4'd4};
            3'd2:    {residue[0], residue[1], residue[2], residue[3]} = {4'd1, 4'd0, 4'd9, 4'd8};
            3'd3:    {residue[0], residue[1], residue[2], residue[3]} = {4'd5, 4'd4, 4'd3, 4'd2};
            default: {residue[0], residue[1], residue[2], residue[3]} = {4'd9, 4'd8, 4'd7, 4'd6};
        endcase

    reg  [3:0] boundary;
    reg  [3:0] at_boundary;
    reg  [1:0] first_comma;
    reg  [1:0] end_position;

    always @(*) begin
        for (j = 0; j < 4; j = j + 1)
            at_boundary[j] = residue[j] == boundary;

        first_comma = 2'd0;
        for (j = 3; j >= 0; j = j - 1)
            if (comma[j])
                first_comma = j[1:0];

        end_position = 2'd0;
        for (j = 3; j >= 0; j = j - 1)
            if (at_boundary[j])
                end_position = j[1:0];
    end

    wire misplaced = |(comma & ~at_boundary);

    // symbol boundary and gearing
    reg [9:0] code;
    reg       code_valid;
    reg       code_first;
    reg       slip_pending;
    wire      drop_lock;

    always @(posedge clk or posedge rst)
        if (rst) begin
            locked       <= 1'b0;
            boundary     <= 4'd0;
            code         <= 10'd0;
            code_valid   <= 1'b0;
            code_first   <= 1'b0;
            slip_pending <= 1'b0;
        end else begin
            code_valid <= 1'b0;
            code_first <= 1'b0;

            if (restart || drop_lock) begin
                locked       <= 1'b0;
                slip_pending <= 1'b0;
            end else if (!locked) begin
                if (fresh && |comma) begin
                    locked     <= 1'b1;
                    boundary   <= residue[first_comma];
                    code       <= candidate[first_comma];
                    code_valid <= 1'b1;
                    code_first <= 1'b1;
                end
            end else if (fresh) begin
                if (|at_boundary) begin
                    code         <= candidate[end_position];
                    code_valid   <= 1'b1;
                    slip_pending <= misplaced;
                end else if (misplaced) begin
                    slip_pending <= 1'b1;
                end
            end
        end

    // decode tables, registered
    wire [7:0] looked_data;
    wire       looked_k;
    wire [1:0] looked_six_form;
    wire       looked_six_balanced;
    wire       looked_complemented;
    wire [1:0] looked_four_form;
    wire       looked_four_unbalanced;
    wire [4:0] looked_flags;

    dec8b10b_lookup lookup (
        .code(code),
        .data(looked_data),
        .k(looked_k),
        .six_form(looked_six_form),
        .six_balanced(looked_six_balanced),
        .complemented(looked_complemented),
        .four_form(looked_four_form),
        .four_unbalanced(looked_four_unbalanced),
        .k28(looked_flags[4]),
        .alternate(looked_flags[3]),
        .primary(looked_flags[2]),
        .low_set(looked_flags[1]),
        .high_set(looked_flags[0])
    );

    reg       fields_valid;
    reg       fields_first;
    reg       polarity;
    reg       report_slip;
    reg [7:0] data;
    reg       k;
    reg [1:0] six_form;
    reg       six_balanced;
    reg       complemented;
    reg [1:0] four_form;
    reg       four_unbalanced;
    reg [4:0] flags;

    always @(posedge clk or posedge rst)
        if (rst) begin
            fields_valid    <= 1'b0;
            fields_first    <= 1'b0;
            polarity        <= 1'b0;
            report_slip     <= 1'b0;
            data            <= 8'd0;
            k               <= 1'b0;
            six_form        <= 2'd0;
            six_balanced    <= 1'b0;
            complemented    <= 1'b0;
            four_form       <= 2'd0;
            four_unbalanced <= 1'b0;
            flags           <= 5'd0;
        end else begin
            fields_valid <= code_valid && locked && !restart && !drop_lock;
            fields_first <= code_first;
            polarity     <= code[0];
            report_slip  <= slip_pending && locked && fresh && |at_boundary;
            if (code_valid) begin
                data            <= looked_data;
                k               <= looked_k;
                six_form        <= looked_six_form;
                six_balanced    <= looked_six_balanced;
                complemented    <= looked_complemented;
                four_form       <= looked_four_form;
                four_unbalanced <= looked_four_unbalanced;
                flags           <= looked_flags;
            end
        end

    // Disparity check. Symbols are at least two cycles apart, so the running
    // disparity is always updated before the next symbol needs it. The
    // locking comma sets it from its own polarity.
    reg  disparity;
    wire disparity_in = fields_first ? polarity : disparity;
    wire checked_disparity;
    wire checked_error;

    dec8b10b_check check (
        .rd_in(disparity_in),
        .six_form(six_form),
        .six_balanced(six_balanced),
        .complemented(complemented),
        .four_form(four_form),
        .four_unbalanced(four_unbalanced),
        .k(k),
        .k28(flags[4]),
        .alternate(flags[3]),
        .primary(flags[2]),
        .low_set(flags[1]),
        .high_set(flags[0]),
        .rd_out(checked_disparity),
        .error(checked_error)
    );

    reg slip_flag;

    always @(posedge clk or posedge rst)
        if (rst) begin
            disparity <= 1'b0;
            slip_flag <= 1'b0;
            sym_valid <= 1'b0;
            sym_data  <= 8'd0;
            sym_k     <= 1'b0;
            sym_error <= 1'b0;
        end else begin
            sym_valid <= fields_valid && locked && !restart && !drop_lock;
            if (code_valid)
                slip_flag <= report_slip;
            if (fields_valid) begin
                disparity <= checked_disparity;
                sym_data  <= data;
                sym_k     <= k;
                sym_error <= checked_error || slip_flag;
            end
        end

    assign drop_lock = sym_valid && sym_error && !hold;

endmodule
