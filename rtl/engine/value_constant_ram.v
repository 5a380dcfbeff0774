// One 36-bit lane of the value unit's table RAM, a block RAM with a registered read
module value_constant_ram #(
    parameter ADDRESS_BITS = 9
) (
    input  wire                    clk,

    input  wire [3:0]              write_enable,
    input  wire [ADDRESS_BITS-1:0] write_address,
    input  wire [35:0]             write_data,

    input  wire [ADDRESS_BITS-1:0] read_address,
    output reg  [35:0]             read_data
);

    // A read and a write never meet on one word, because the host writes only the
    // bank that no record uses, so the RAM needs no collision bypass.
    (* ram_style = "block", no_rw_check *)
    reg [35:0] memory [0:(1<<ADDRESS_BITS)-1];

    // Start from zero so that a word the host never wrote reads a defined value
    integer i;
    initial
        for (i = 0; i < (1 << ADDRESS_BITS); i = i + 1)
            memory[i] = 36'd0;

    // Nine-bit write bytes
    integer k;
    always @(posedge clk)
        for (k = 0; k < 4; k = k + 1)
            if (write_enable[k])
                memory[write_address][9*k +: 9] <= write_data[9*k +: 9];

    always @(posedge clk)
        read_data <= memory[read_address];

endmodule
