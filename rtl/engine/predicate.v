// Predicate: three-valued OR of products over the comparator outcomes
//
// The care and invert masks of both banks are kept in LUT RAM, split into four
// groups so that four products are evaluated per cycle, from the cycle the record
// end is taken. The outcomes are read in place, so the next record must not start
// until the last group has been evaluated. A blank record gives false and a
// malformed one unknown, whatever the products say.
module predicate #(
    parameter SLOTS = 16
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             term_write,
    input  wire             term_bank,
    input  wire [3:0]       term_index,
    input  wire             term_invert,
    input  wire [SLOTS-1:0] term_mask,

    input  wire             evaluate,
    input  wire             blank,
    input  wire             malformed,
    input  wire             bank,
    input  wire [SLOTS-1:0] outcome_true,
    input  wire [SLOTS-1:0] outcome_unknown,

    output reg              vu_valid,
    input  wire             vu_ready,
    output reg  [1:0]       vu_verdict,
    output reg              vu_malformed,
    output wire             reading,
    output wire             busy
);

    localparam VERDICT_FALSE   = 2'd0;
    localparam VERDICT_TRUE    = 2'd1;
    localparam VERDICT_UNKNOWN = 2'd2;

    integer g;

    // Evaluation state
    reg        active;
    reg        done;
    reg [1:0]  group;
    reg        record_blank;
    reg        record_malformed;
    reg [3:0]  stage_true;
    reg [3:0]  stage_unknown;
    reg        any_true;
    reg        any_unknown;

    wire [SLOTS-1:0] outcome_false = ~outcome_true & ~outcome_unknown;

    // The masks are read one cycle ahead into registers. While idle they hold
    // group 0 of the bank, so the record end cycle can use them at once.
    wire [1:0] read_group    = evaluate ? 2'd1 : (active ? group + 2'd1 : 2'd0);
    wire [2:0] read_address  = {bank, read_group};
    wire [2:0] write_address = {term_bank, term_index[3:2]};

    // Four products per cycle
    reg [3:0] group_true;
    reg [3:0] group_unknown;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : term
            localparam [1:0] GROUP = k;

            reg [SLOTS-1:0] care [0:7];
            reg [SLOTS-1:0] invert [0:7];

            // Zero masks make every product false until the host writes a query
            initial
                for (g = 0; g < 8; g = g + 1) begin
                    care[g]   = {SLOTS{1'b0}};
                    invert[g] = {SLOTS{1'b0}};
                end

            always @(posedge clk)
                if (term_write && term_index[1:0] == GROUP && !term_invert)
                    care[write_address] <= term_mask;

            always @(posedge clk)
                if (term_write && term_index[1:0] == GROUP && term_invert)
                    invert[write_address] <= term_mask;

            reg [SLOTS-1:0] care_mask;
            reg [SLOTS-1:0] invert_mask;

            always @(posedge clk) begin
                care_mask   <= care[read_address];
                invert_mask <= invert[read_address];
            end

            wire literal_false   = |(care_mask & ((~invert_mask & outcome_false) |
                                                  (invert_mask & outcome_true)));
            wire literal_unknown = |(care_mask & outcome_unknown);
            wire product_false   = literal_false || ~|care_mask;

            always @(*) begin
                group_true[k]    = !product_false && !literal_unknown;
                group_unknown[k] = !product_false && literal_unknown;
            end
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst) begin
            active           <= 1'b0;
            done             <= 1'b0;
            group            <= 2'd0;
            record_blank     <= 1'b0;
            record_malformed <= 1'b0;
            stage_true       <= 4'd0;
            stage_unknown    <= 4'd0;
            any_true         <= 1'b0;
            any_unknown      <= 1'b0;
        end else if (evaluate) begin
            active           <= 1'b1;
            done             <= 1'b0;
            group            <= 2'd1;
            record_blank     <= blank;
            record_malformed <= malformed;
            stage_true       <= group_true;
            stage_unknown    <= group_unknown;
            any_true         <= 1'b0;
            any_unknown      <= 1'b0;
        end else begin
            done <= active && group == 2'd3;
            if (active) begin
                group         <= group + 2'd1;
                active        <= group != 2'd3;
                stage_true    <= group_true;
                stage_unknown <= group_unknown;
                any_true      <= any_true || |stage_true;
                any_unknown   <= any_unknown || |stage_unknown;
            end
        end

    wire result_true    = any_true || |stage_true;
    wire result_unknown = any_unknown || |stage_unknown;

    // Verdict
    always @(posedge clk or posedge rst)
        if (rst) begin
            vu_valid     <= 1'b0;
            vu_verdict   <= VERDICT_FALSE;
            vu_malformed <= 1'b0;
        end else if (done) begin
            vu_valid     <= 1'b1;
            vu_malformed <= !record_blank && record_malformed;
            if (record_blank)
                vu_verdict <= VERDICT_FALSE;
            else if (record_malformed)
                vu_verdict <= VERDICT_UNKNOWN;
            else if (result_true)
                vu_verdict <= VERDICT_TRUE;
            else if (result_unknown)
                vu_verdict <= VERDICT_UNKNOWN;
            else
                vu_verdict <= VERDICT_FALSE;
        end else if (vu_ready) begin
            vu_valid <= 1'b0;
        end

    assign reading = active;
    assign busy    = active || done || vu_valid;

endmodule
