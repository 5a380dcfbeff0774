// 8b/10b disparity and code check on the fields of dec8b10b_lookup
module dec8b10b_check (
    input  wire       rd_in,
    input  wire [1:0] six_form,
    input  wire       six_balanced,
    input  wire       complemented,
    input  wire [1:0] four_form,
    input  wire       four_unbalanced,
    input  wire       k,
    input  wire       k28,
    input  wire       alternate,
    input  wire       primary,
    input  wire       low_set,
    input  wire       high_set,
    output wire       rd_out,
    output wire       error
);

    localparam [1:0] NEGATIVE = 2'd1;
    localparam [1:0] POSITIVE = 2'd2;
    localparam [1:0] EITHER   = 2'd3;

    wire rd_middle = six_balanced ? rd_in : six_form == NEGATIVE;
    wire rd_check  = complemented ? !rd_middle : rd_middle;

    wire six_ok  = six_form == EITHER || (six_form == NEGATIVE && !rd_in)
                || (six_form == POSITIVE && rd_in);
    wire four_ok = four_form == EITHER || (four_form == NEGATIVE && !rd_check)
                || (four_form == POSITIVE && rd_check);

    // D.x.A7 only where the encoder must avoid a run of five, and K.x.7
    wire alternate_legal = k || (low_set && four_form == NEGATIVE)
                        || (high_set && four_form == POSITIVE);
    wire primary_legal = !k28 && !(low_set && four_form == NEGATIVE)
                      && !(high_set && four_form == POSITIVE);
    wire seven_ok = (!alternate || alternate_legal) && (!primary || primary_legal);

    assign error = !six_ok || !four_ok || !seven_ok;

    // follow the line's own disparity so one error does not cascade
    wire rd_after = four_unbalanced ? four_form == NEGATIVE : rd_check;

    assign rd_out = complemented ? !rd_after : rd_after;

endmodule
