// Receive descriptors, written in clk_rx and read in clk_core
//
// Data descriptors go into a 16-entry block RAM, which is enough because
// each one holds a receive FIFO slot until it is read. A sync or loss
// descriptor is written only into an empty FIFO, so at most one is held and
// it is always the oldest. It goes into registers of its own with the pointer
// it was written at, and a read at that pointer takes its fields from there.
module rx_descriptor_ram (
    input  wire        write_clk,
    input  wire        write_rst,
    input  wire        write_enable,
    input  wire [4:0]  write_addr,
    input  wire [59:0] write_data,
    input  wire [4:0]  read_seen,

    input  wire        read_clk,
    input  wire [4:0]  read_addr,
    output wire [59:0] read_data
);

    localparam [1:0] KIND_DATA = 2'd0;

    // Data descriptors
    (* ram_style = "block" *)
    reg  [57:0] memory [0:15];
    wire        data_write  = write_enable && write_data[59:58] == KIND_DATA;
    wire        other_write = write_enable && !data_write;

    always @(posedge write_clk)
        if (data_write)
            memory[write_addr[3:0]] <= write_data[57:0];

    // Sync and loss descriptor
    // other_valid drops once the core has moved past the descriptor, long
    // before the pointer can come round to other_pointer again.
    reg        other_valid;
    reg [4:0]  other_pointer;
    reg [35:0] other_fields;

    always @(posedge write_clk or posedge write_rst)
        if (write_rst) begin
            other_valid   <= 1'b0;
            other_pointer <= 5'd0;
        end else if (other_write) begin
            other_valid   <= 1'b1;
            other_pointer <= write_addr;
        end else if (read_seen != other_pointer) begin
            other_valid <= 1'b0;
        end

    always @(posedge write_clk)
        if (other_write)
            other_fields <= {write_data[59:56], write_data[35:4]};

    // Read
    // The block RAM reads at every core edge, so its output is the entry at
    // the address of the cycle before. The dispatcher keeps its pointer for
    // at least two cycles after each step, and it takes read_data only once
    // the descriptor is committed, a cycle after the write pointer reaches
    // the first synchronizer flop, when both stores have settled. The
    // dispatcher reads no length, offset or slot from a sync or loss
    // descriptor, so those come from the RAM as they are.
    reg  [57:0] data_entry;
    wire        other_read = other_valid && read_addr == other_pointer;

    always @(posedge read_clk)
        data_entry <= memory[read_addr[3:0]];

    assign read_data = other_read ? {other_fields[35:32], data_entry[55:36], other_fields[31:0],
                                     data_entry[3:0]} :
                                    {KIND_DATA, data_entry};

endmodule
