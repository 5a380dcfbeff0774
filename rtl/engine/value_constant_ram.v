// One 32-bit lane of the comparator constants, a block RAM with a registered read
module value_constant_ram #(
    parameter ADDRESS_BITS = 8
) (
    input  wire                    clk,

    input  wire                    write_enable,
    input  wire [ADDRESS_BITS-1:0] write_address,
    input  wire [31:0]             write_data,

    input  wire                    read_enable,
    input  wire [ADDRESS_BITS-1:0] read_address,
    output reg  [31:0]             read_data
);

    // A read and a write never meet on one word, because the host writes only the
    // bank that no record uses, so the RAM needs no collision bypass.
    (* ram_style = "block", no_rw_check *)
    reg [31:0] memory [0:(1<<ADDRESS_BITS)-1];

    // Start from zero so that a slot the host never wrote reads a defined constant
    integer i;
    initial
        for (i = 0; i < (1 << ADDRESS_BITS); i = i + 1)
            memory[i] = 32'd0;

    always @(posedge clk)
        if (write_enable)
            memory[write_address] <= write_data;

    always @(posedge clk)
        if (read_enable)
            read_data <= memory[read_address];

endmodule
