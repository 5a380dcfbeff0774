// Receive descriptors in distributed RAM, written in clk_rx and read in clk_core
module rx_descriptor_ram (
    input  wire        write_clk,
    input  wire        write_enable,
    input  wire [4:0]  write_addr,
    input  wire [90:0] write_data,

    input  wire [4:0]  read_addr,
    output wire [90:0] read_data
);

    reg [90:0] memory [0:31];

    always @(posedge write_clk)
        if (write_enable)
            memory[write_addr] <= write_data;

    assign read_data = memory[read_addr];

endmodule
