// Counter that steps by at most one per source cycle, carried in Gray code
module gray_sync #(
    parameter WIDTH = 8
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire [WIDTH-1:0] src_count,

    input  wire             dst_clk,
    input  wire             dst_rst,
    output wire [WIDTH-1:0] dst_count
);

    reg [WIDTH-1:0] src_gray;
    (* async_reg = "true" *) reg [WIDTH-1:0] meta;
    (* async_reg = "true" *) reg [WIDTH-1:0] stable;
    reg [WIDTH-1:0] binary;
    integer i;

    always @(posedge src_clk or posedge src_rst)
        if (src_rst)
            src_gray <= {WIDTH{1'b0}};
        else
            src_gray <= src_count ^ (src_count >> 1);

`ifndef SYNTHESIS
    // A jump of more than one changes several Gray bits at once, and the far
    // side can then sample a value that was never sent.
    reg [WIDTH-1:0] last_count;
    reg             last_valid;

    always @(posedge src_clk or posedge src_rst)
        if (src_rst) begin
            last_valid <= 1'b0;
            last_count <= {WIDTH{1'b0}};
        end else begin
            last_valid <= 1'b1;
            last_count <= src_count;
            if (last_valid && src_count != last_count && src_count != last_count + 1'b1) begin
                $fatal(1, "gray_sync %m: count stepped from %0d to %0d", last_count, src_count);
            end
        end
`endif

    always @(posedge dst_clk or posedge dst_rst)
        if (dst_rst) begin
            meta   <= {WIDTH{1'b0}};
            stable <= {WIDTH{1'b0}};
        end else begin
            meta   <= src_gray;
            stable <= meta;
        end

    always @(*) begin
        binary[WIDTH-1] = stable[WIDTH-1];
        for (i = WIDTH - 2; i >= 0; i = i - 1)
            binary[i] = binary[i+1] ^ stable[i];
    end

    assign dst_count = binary;

endmodule
