// Crossing from the 250 MHz capture clock into its own divided 125 MHz clock.
// The capture side pairs two IDDRX1F outputs into four bits per lane and
// writes them every second cycle into a 16-entry LUT RAM per lane, with a
// Gray-coded write count. Both clocks come from the same forwarded clock, so
// the reader starts once four words are seen and then reads one word every
// cycle. It stops and starts over if the count it sees runs dry or too far
// ahead.
module rx_cap_fifo #(
    parameter LANES = 4
) (
    input  wire               clk_cap,
    input  wire               cap_reset,
    input  wire [2*LANES-1:0] pairs,

    input  wire               clk_rx,
    input  wire               rx_reset,
    output reg                word_valid,
    output reg  [4*LANES-1:0] word
);

    localparam [4:0] START_FILL = 5'd4;
    localparam [4:0] MAX_FILL   = 5'd10;

    // Capture side, one register level. The write counter is kept once per
    // lane so that each lane's RAM can sit next to its own pin at 250 MHz.
    // The copies leave reset on the same edge and are always equal, and the
    // copy of lane 0 is the one passed to the read side.
    wire [4:0]         write_count [0:LANES-1];
    reg  [4:0]         read_count;
    wire [4*LANES-1:0] read_word;

    genvar g;
    generate
        for (g = 0; g < LANES; g = g + 1) begin : lane
            reg       second;
            reg [1:0] first_pair;
            reg [4:0] count;
            reg [3:0] ram [0:15];

            always @(posedge clk_cap or posedge cap_reset)
                if (cap_reset) begin
                    second     <= 1'b0;
                    first_pair <= 2'd0;
                    count      <= 5'd0;
                end else begin
                    second <= !second;
                    if (!second)
                        first_pair <= pairs[2*g +: 2];
                    else
                        count <= count + 5'd1;
                end

            always @(posedge clk_cap)
                if (second)
                    ram[count[3:0]] <= {pairs[2*g +: 2], first_pair};

            assign write_count[g] = count;
            assign read_word[4*g +: 4] = ram[read_count[3:0]];
        end
    endgenerate

    // write count into the read clock
    wire [4:0] write_seen;

    gray_sync #(.WIDTH(5)) write_sync (
        .src_clk(clk_cap),
        .src_rst(cap_reset),
        .src_count(write_count[0]),
        .dst_clk(clk_rx),
        .dst_rst(rx_reset),
        .dst_count(write_seen)
    );

    // read side
    reg        running;
    wire [4:0] fill = write_seen - read_count;

    always @(posedge clk_rx or posedge rx_reset)
        if (rx_reset) begin
            read_count <= 5'd0;
            running    <= 1'b0;
            word_valid <= 1'b0;
            word       <= {4*LANES{1'b0}};
        end else begin
            word_valid <= 1'b0;
            if (!running) begin
                if (fill >= START_FILL && fill <= MAX_FILL)
                    running <= 1'b1;
                else if (fill > MAX_FILL)
                    read_count <= write_seen;
            end else if (fill == 5'd0 || fill > MAX_FILL) begin
                running <= 1'b0;
            end else begin
                word       <= read_word;
                word_valid <= 1'b1;
                read_count <= read_count + 5'd1;
            end
        end

endmodule
