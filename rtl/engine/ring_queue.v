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

    output reg              empty,
    output reg              full,
    output wire [ADDR_WIDTH:0] count
);

    localparam [ADDR_WIDTH:0] DEPTH = 1 << ADDR_WIDTH;

    reg [WIDTH-1:0]    memory [0:DEPTH - 1];
    reg [ADDR_WIDTH:0] write_pointer;
    reg [ADDR_WIDTH:0] read_pointer;

    always @(posedge clk)
        if (push)
            memory[write_pointer[ADDR_WIDTH-1:0]] <= push_data;

    wire [ADDR_WIDTH:0] write_next = write_pointer + 1'b1;
    wire [ADDR_WIDTH:0] read_next  = read_pointer + 1'b1;

    always @(posedge clk or posedge rst)
        if (rst) begin
            write_pointer <= {(ADDR_WIDTH + 1){1'b0}};
            read_pointer  <= {(ADDR_WIDTH + 1){1'b0}};
        end else begin
            if (push)
                write_pointer <= write_next;
            if (pop)
                read_pointer <= read_next;
        end

    assign head_data = memory[read_pointer[ADDR_WIDTH-1:0]];
    assign count     = write_pointer - read_pointer;

    // Registered flags
    // The flags are kept equal to count == 0 and count == DEPTH, so that a
    // caller's handshake does not run through the pointer compare. The compares
    // against one entry short are taken from registers only, so push and pop
    // pass a single LUT on their way into the flags. They compare the pointer
    // increments, so a queue whose count is not used needs no subtraction.
    wire last_one  = write_pointer == read_next;
    wire last_free = write_next == {~read_pointer[ADDR_WIDTH], read_pointer[ADDR_WIDTH-1:0]};

    always @(posedge clk or posedge rst)
        if (rst) begin
            empty <= 1'b1;
            full  <= 1'b0;
        end else if (push && !pop) begin
            empty <= 1'b0;
            full  <= last_free;
        end else if (pop && !push) begin
            empty <= last_one;
            full  <= 1'b0;
        end

`ifndef SYNTHESIS
`ifndef FORMAL
    // Flag check
    always @(posedge clk or posedge rst)
        if (!rst) begin
            if (empty != (count == {(ADDR_WIDTH + 1){1'b0}}) || full != (count == DEPTH))
                $error("ring_queue %m: a registered flag differs from the count %0d", count);
            if (push && !pop && full)
                $error("ring_queue %m: push into a full queue");
            if (pop && empty)
                $error("ring_queue %m: pop from an empty queue");
        end
`endif
`endif

`ifdef FORMAL
    // Proof of the flags
    reg formal_started = 1'b0;

    always @(posedge clk)
        formal_started <= 1'b1;

    always @(*) begin
        assume(rst == !formal_started);
        if (!rst) begin
            assume(!(push && !pop && full));
            assume(!(pop && empty));
            assert(count <= DEPTH);
            assert(empty == (count == {(ADDR_WIDTH + 1){1'b0}}));
            assert(full == (count == DEPTH));
        end
    end
`endif

endmodule
