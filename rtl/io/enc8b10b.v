// 8b/10b encoder with running disparity, code[0] is bit a and goes out first.
// The tables and the disparity part are separate modules so that a pipeline
// can register the tables, and this module joins them back to back.
module enc8b10b (
    input  wire [7:0] data,
    input  wire       k,
    input  wire       rd_in,
    output wire [9:0] code,
    output wire       rd_out
);

    wire [5:0] six_negative;
    wire       six_unbalanced;
    wire       six_flip;
    wire [3:0] four_negative;
    wire       four_unbalanced;
    wire       four_flip;
    wire       alternate_at_negative;
    wire       alternate_at_positive;

    enc8b10b_lookup lookup (
        .data(data),
        .k(k),
        .six_negative(six_negative),
        .six_unbalanced(six_unbalanced),
        .six_flip(six_flip),
        .four_negative(four_negative),
        .four_unbalanced(four_unbalanced),
        .four_flip(four_flip),
        .alternate_at_negative(alternate_at_negative),
        .alternate_at_positive(alternate_at_positive)
    );

    enc8b10b_apply apply (
        .rd_in(rd_in),
        .six_negative(six_negative),
        .six_unbalanced(six_unbalanced),
        .six_flip(six_flip),
        .four_negative(four_negative),
        .four_unbalanced(four_unbalanced),
        .four_flip(four_flip),
        .alternate_at_negative(alternate_at_negative),
        .alternate_at_positive(alternate_at_positive),
        .code(code),
        .rd_out(rd_out)
    );

endmodule
