// 8b/10b encode, the part that follows the running disparity.
// code[0] is bit a and goes out first.
module enc8b10b_apply (
    input  wire       rd_in,
    input  wire [5:0] six_negative,
    input  wire       six_unbalanced,
    input  wire       six_flip,
    input  wire [3:0] four_negative,
    input  wire       four_unbalanced,
    input  wire       four_flip,
    input  wire       alternate_at_negative,
    input  wire       alternate_at_positive,
    output wire [9:0] code,
    output wire       rd_out
);

    wire [5:0] six = (rd_in && six_flip) ? ~six_negative : six_negative;
    wire       rd_middle = six_unbalanced ? !rd_in : rd_in;

    wire       alternate = rd_middle ? alternate_at_positive : alternate_at_negative;
    wire [3:0] four_chosen = alternate ? 4'b0111 : four_negative;
    wire [3:0] four = (rd_middle && four_flip) ? ~four_chosen : four_chosen;

    assign rd_out = four_unbalanced ? !rd_middle : rd_middle;
    assign code = {four[0], four[1], four[2], four[3],
                   six[0], six[1], six[2], six[3], six[4], six[5]};

endmodule
