// Predicate: three-valued OR of products over the comparator outcomes
//
// The care and invert masks of four products come from one read of the table RAM,
// so the sixteen products are evaluated in four cycles from the cycle evaluate
// is raised. While idle the RAM is kept on group 0, so that cycle can use it at
// once. The outcomes are the comparator bank's closed set, which the next record
// end overwrites, so that record end waits until the last group has been
// evaluated. A blank record gives false and a malformed one unknown, whatever
// the products say.
module predicate #(
    parameter SLOTS = 18
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             evaluate,
    input  wire             blank,
    input  wire             malformed,
    input  wire [SLOTS-1:0] outcome_true,
    input  wire [SLOTS-1:0] outcome_unknown,

    output wire [1:0]       mask_group,
    // Mask bits above SLOTS are unused below 18 slots
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [143:0]     masks,
    /* verilator lint_on UNUSEDSIGNAL */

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

    // Evaluation state
    reg        active;
    reg        done;
    reg [1:0]  group;
    reg        record_blank;
    reg        record_malformed;
    reg        any_true;
    reg        any_unknown;

    wire [SLOTS-1:0] outcome_false = ~outcome_true & ~outcome_unknown;

    assign mask_group = evaluate ? 2'd1 : (active ? group + 2'd1 : 2'd0);

    // Four products per cycle, care in bits 17:0 of a lane and invert in 35:18
    // The masks are registered straight after the RAM, whose clock-to-output
    // leaves no room for the product logic. The register takes the place of the
    // product stage, so each group is added into the verdict as it is evaluated.
    reg [3:0] group_true;
    reg [3:0] group_unknown;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : term
            reg [SLOTS-1:0] care_mask;
            reg [SLOTS-1:0] invert_mask;

            always @(posedge clk) begin
                care_mask   <= masks[36*k +: SLOTS];
                invert_mask <= masks[36*k + 18 +: SLOTS];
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
            any_true         <= 1'b0;
            any_unknown      <= 1'b0;
        end else if (evaluate) begin
            active           <= 1'b1;
            done             <= 1'b0;
            group            <= 2'd1;
            record_blank     <= blank;
            record_malformed <= malformed;
            any_true         <= 1'b0;
            any_unknown      <= 1'b0;
        end else begin
            done <= active && group == 2'd3;
            if (active) begin
                group       <= group + 2'd1;
                active      <= group != 2'd3;
                any_true    <= any_true || |group_true;
                any_unknown <= any_unknown || |group_unknown;
            end
        end

    wire result_true    = any_true || |group_true;
    wire result_unknown = any_unknown || |group_unknown;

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
