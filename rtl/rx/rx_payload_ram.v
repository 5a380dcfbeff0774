// Receive FIFO payload, 1024 words written in clk_rx and read in clk_core
module rx_payload_ram (
    input  wire        write_clk,
    input  wire        write_enable,
    input  wire [9:0]  write_addr,
    input  wire [31:0] write_data,

    input  wire        read_clk,
    input  wire        read_enable,
    input  wire [9:0]  read_addr,
    output reg  [31:0] read_data
);

    reg [31:0] memory [0:1023];

    always @(posedge write_clk)
        if (write_enable)
            memory[write_addr] <= write_data;

    always @(posedge read_clk)
        if (read_enable)
            read_data <= memory[read_addr];

endmodule
