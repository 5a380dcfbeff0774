// Receive descriptors, written in clk_rx and read in clk_core
//
// Every descriptor goes into a block RAM of 32 entries addressed by the whole
// pointer. At most 16 data descriptors are held, because each one holds a
// receive FIFO slot until it is read, and a sync or loss descriptor is written
// only into an empty FIFO, so the 17 entries in use never share an address.
module rx_descriptor_ram (
    input  wire        write_clk,
    input  wire        write_enable,
    input  wire [4:0]  write_addr,
    input  wire [59:0] write_data,

    input  wire        read_clk,
    input  wire [4:0]  read_addr,
    output reg  [59:0] read_data
);

    (* ram_style = "block" *)
    reg  [59:0] memory [0:31];

    always @(posedge write_clk)
        if (write_enable)
            memory[write_addr] <= write_data;

    // Read
    // The block RAM reads at every core edge, so its output is the entry at
    // the address of the cycle before. The dispatcher keeps its pointer for
    // at least two cycles after each step, and it takes read_data only once
    // the descriptor is committed, a cycle after the write pointer reaches
    // the first synchronizer flop, when the entry has settled.
    always @(posedge read_clk)
        read_data <= memory[read_addr];

endmodule
