// Asynchronous assert, synchronous release
module reset_sync #(
    parameter STAGES = 3,
    parameter COPIES = 1
) (
    input  wire              clk,
    input  wire              rst_in,
    output wire [COPIES-1:0] rst_out
);

    (* async_reg = "true" *) reg [STAGES-2:0] chain;

    always @(posedge clk or posedge rst_in)
        if (rst_in)
            chain <= {(STAGES-1){1'b1}};
        else
            chain <= chain << 1;

    // Last stage
    // A wide reset gets several copies of the last stage, each for one part
    // of the logic, so that no single reset net spans the die. Every copy
    // samples the same stage and leaves reset in the same cycle, and keep
    // stops synthesis from merging the copies back into one.
    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : last
            // The register port also samples the core and transmit resets as
            // levels in other clocks.
            /* verilator lint_off SYNCASYNCNET */
            reg stage;
            /* verilator lint_on SYNCASYNCNET */

            (* keep *)
            always @(posedge clk or posedge rst_in)
                if (rst_in)
                    stage <= 1'b1;
                else
                    stage <= chain[STAGES-2];

            assign rst_out[copy] = stage;
        end
    endgenerate

endmodule
