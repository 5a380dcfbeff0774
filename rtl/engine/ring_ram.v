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

    // A read of the word written in the same cycle is left undefined, which
    // saves a collision bypass on every bit. Every reader stays inside records
    // or chunks that are already written, and the check below reports a
    // collision in simulation.
    (* no_rw_check *)
    reg [WIDTH-1:0] memory [0:(1 << ADDR_WIDTH) - 1];

    always @(posedge clk)
        if (write_enable)
            memory[write_addr] <= write_data;

    always @(posedge clk)
        if (read_enable)
            read_data <= memory[read_addr];

`ifndef SYNTHESIS
    // Collision check
    always @(posedge clk)
        if (write_enable && read_enable && write_addr == read_addr)
            $error("ring_ram %m: read of word %0d in the cycle of its write", read_addr);
`endif

endmodule
