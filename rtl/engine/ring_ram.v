// Simple dual-port RAM with a registered read, inferred as block RAM
module ring_ram #(
    parameter WIDTH      = 8,
    parameter ADDR_WIDTH = 11
) (
    input  wire                  clk,

    input  wire                  write_enable,
    input  wire [ADDR_WIDTH-1:0] write_addr,
    input  wire [WIDTH-1:0]      write_data,

    input  wire                  read_enable,
    input  wire [ADDR_WIDTH-1:0] read_addr,
    output reg  [WIDTH-1:0]      read_data
);

    reg [WIDTH-1:0] memory [0:(1 << ADDR_WIDTH) - 1];

    always @(posedge clk)
        if (write_enable)
            memory[write_addr] <= write_data;

    always @(posedge clk)
        if (read_enable)
            read_data <= memory[read_addr];

endmodule
