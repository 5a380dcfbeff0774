// Small first-word-fall-through queue in distributed RAM
module ring_queue #(
    parameter WIDTH      = 16,
    parameter ADDR_WIDTH = 4
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head_data,

    output wire             empty,
    output wire [ADDR_WIDTH:0] count
);

    reg [WIDTH-1:0]    memory [0:(1 << ADDR_WIDTH) - 1];
    reg [ADDR_WIDTH:0] write_pointer;
    reg [ADDR_WIDTH:0] read_pointer;

    always @(posedge clk)
        if (push)
            memory[write_pointer[ADDR_WIDTH-1:0]] <= push_data;

    always @(posedge clk or posedge rst)
        if (rst) begin
            write_pointer <= {(ADDR_WIDTH + 1){1'b0}};
            read_pointer  <= {(ADDR_WIDTH + 1){1'b0}};
        end else begin
            if (push)
                write_pointer <= write_pointer + 1'b1;
            if (pop)
                read_pointer <= read_pointer + 1'b1;
        end

    assign head_data = memory[read_pointer[ADDR_WIDTH-1:0]];
    assign count     = write_pointer - read_pointer;
    assign empty     = write_pointer == read_pointer;

endmodule
