// Output FIFO between the merger (clk_core) and tx_link (clk_tx). The payload
// is 2048 words of 8 bytes in block RAM, and a 16-entry descriptor FIFO holds
// the length and byte_count of every committed frame. Only the descriptor
// pointers cross, in Gray code. The core frees a frame's payload words when the
// transmit side's published descriptor pointer passes it, so space comes back
// only at frame ends.
module output_fifo (
    input  wire         clk_core,
    input  wire         rst_core,
    input  wire         write,
    input  wire [63:0]  write_data,
    output reg          space,
    input  wire         commit,
    input  wire [13:0]  commit_length,
    input  wire [31:0]  commit_byte_count,
    output reg          descriptor_space,

    input  wire         clk_tx,
    input  wire         rst_tx_path,
    output wire [4:0]   tx_descriptor_write,
    input  wire [3:0]   tx_descriptor_index,
    output wire [13:0]  tx_descriptor_length,
    output wire [31:0]  tx_descriptor_byte_count,
    input  wire [4:0]   tx_descriptor_free,
    input  wire         tx_read_enable,
    input  wire [10:0]  tx_read_address,
    output reg  [63:0]  tx_read_data
);

    // Payload, written before its frame is committed
    reg [63:0] payload [0:2047];
    reg [10:0] write_address;

    always @(posedge clk_core)
        if (write)
            payload[write_address] <= write_data;

    always @(posedge clk_tx)
        if (tx_read_enable)
            tx_read_data <= payload[tx_read_address];

    // Descriptors
    reg [13:0] descriptor_length     [0:15];
    reg [31:0] descriptor_byte_count [0:15];
    reg [10:0] frame_words           [0:15];
    reg [4:0]  descriptor_write;

    always @(posedge clk_core)
        if (commit) begin
            descriptor_length[descriptor_write[3:0]]     <= commit_length;
            descriptor_byte_count[descriptor_write[3:0]] <= commit_byte_count;
            frame_words[descriptor_write[3:0]]           <= commit_length[13:3] + {10'd0, commit_length[2:0] != 3'd0};
        end

    assign tx_descriptor_length     = descriptor_length[tx_descriptor_index];
    assign tx_descriptor_byte_count = descriptor_byte_count[tx_descriptor_index];

    // Pointer crossings
    wire [4:0] descriptor_free;

    gray_sync #(.WIDTH(5)) write_crossing (
        .src_clk   (clk_core),
        .src_rst   (rst_core),
        .src_count (descriptor_write),
        .dst_clk   (clk_tx),
        .dst_rst   (rst_tx_path),
        .dst_count (tx_descriptor_write)
    );

    gray_sync #(.WIDTH(5)) free_crossing (
        .src_clk   (clk_tx),
        .src_rst   (rst_tx_path),
        .src_count (tx_descriptor_free),
        .dst_clk   (clk_core),
        .dst_rst   (rst_core),
        .dst_count (descriptor_free)
    );

    // Space accounting in the core
    reg  [4:0]  retire;
    reg         release_valid;
    reg  [10:0] release_words;
    reg  [11:0] used;

    wire [11:0] used_next = used + {11'd0, write} - (release_valid ? {1'b0, release_words} : 12'd0);
    wire [4:0]  descriptors_held = descriptor_write - retire;

    // The merger decides on a word one cycle before it is written here, and
    // space lags used by another cycle, so two words may be in flight unseen.
    // Stopping at 2045 keeps the FIFO from ever holding more than 2047. The
    // limit is tested bit by bit (2045 is 0x7fd), because a compare against a
    // constant is otherwise given a carry chain.
    wire used_over = used_next[11] || &used_next[10:1];

    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            write_address    <= 11'd0;
            descriptor_write <= 5'd0;
            retire           <= 5'd0;
            release_valid    <= 1'b0;
            release_words    <= 11'd0;
            used             <= 12'd0;
            space            <= 1'b0;
            descriptor_space <= 1'b0;
        end else begin
            if (write)
                write_address <= write_address + 11'd1;
            if (commit)
                descriptor_write <= descriptor_write + 5'd1;

            release_valid <= retire != descriptor_free;
            if (retire != descriptor_free) begin
                retire        <= retire + 5'd1;
                release_words <= frame_words[retire[3:0]];
            end

            used             <= used_next;
            space            <= !used_over;
            descriptor_space <= descriptors_held < 5'd15;
        end

endmodule
