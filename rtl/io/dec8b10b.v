// 8b/10b decoder with running disparity, code[0] is bit a, the first received.
// The lookup and the disparity check are separate modules so that a pipeline
// can register the lookup, and this module joins them back to back.
module dec8b10b (
    input  wire [9:0] code,
    input  wire       rd_in,
    output wire [7:0] data,
    output wire       k,
    output wire       rd_out,
    output wire       error
);

    wire [1:0] six_form;
    wire       six_balanced;
    wire       complemented;
    wire [1:0] four_form;
    wire       four_unbalanced;
    wire       k28;
    wire       alternate;
    wire       primary;
    wire       low_set;
    wire       high_set;

    dec8b10b_lookup lookup (
        .code(code),
        .data(data),
        .k(k),
        .six_form(six_form),
        .six_balanced(six_balanced),
        .complemented(complemented),
        .four_form(four_form),
        .four_unbalanced(four_unbalanced),
        .k28(k28),
        .alternate(alternate),
        .primary(primary),
        .low_set(low_set),
        .high_set(high_set)
    );

    dec8b10b_check check (
        .rd_in(rd_in),
        .six_form(six_form),
        .six_balanced(six_balanced),
        .complemented(complemented),
        .four_form(four_form),
        .four_unbalanced(four_unbalanced),
        .k(k),
        .k28(k28),
        .alternate(alternate),
        .primary(primary),
        .low_set(low_set),
        .high_set(high_set),
        .rd_out(rd_out),
        .error(error)
    );

endmodule
