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
