// Lane deskew on /A/ for one port.
// Each lane writes its symbols into a small FIFO. While the port is not
// aligned, a lane drops symbols until an alignment marker (the first /A/ of a
// run) is at its head, and the port aligns when every lane shows a marker at
// once. From then on a slot leaves whenever every lane has a symbol. A slot
// with a lane error or with /A/ on only some lanes is passed on flagged and
// then costs the alignment, as does a lane that loses lock or overflows.
// Nothing is taken while enable is low, during the lanes' delay training.
module rx_deskew #(
    parameter LANES = 4
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               enable,
    input  wire [LANES-1:0]   lane_valid,
    input  wire [LANES-1:0]   lane_locked,
    input  wire [LANES*8-1:0] lane_data,
    input  wire [LANES-1:0]   lane_k,
    input  wire [LANES-1:0]   lane_error,
    output reg                restart,
    output reg                slot_valid,
    output reg  [LANES*8-1:0] slot_data,
    output reg  [LANES-1:0]   slot_k,
    output reg                slot_error,
    output reg                aligned
);

    localparam [7:0] ALIGN_SYMBOL = 8'h7C;

    wire [LANES-1:0]   empty;
    wire [LANES-1:0]   full;
    wire [LANES-1:0]   head_marker;
    wire [LANES-1:0]   head_align;
    wire [LANES-1:0]   head_error;
    wire [LANES-1:0]   head_k;
    wire [LANES*8-1:0] head_data;
    wire [LANES-1:0]   pop;

    // lane FIFOs of eight symbols: /A/, marker, error, k, data
    genvar g;
    generate
        for (g = 0; g < LANES; g = g + 1) begin : lane
            reg  [11:0] fifo [0:7];
            reg  [3:0]  write_pointer;
            reg  [3:0]  read_pointer;
            reg         previous_align;
            wire        is_align = lane_k[g] && lane_data[g*8 +: 8] == ALIGN_SYMBOL;
            wire [11:0] head = fifo[read_pointer[2:0]];

            always @(posedge clk)
                if (lane_valid[g])
                    fifo[write_pointer[2:0]] <= {is_align, is_align && !previous_align, lane_error[g],
                                                 lane_k[g], lane_data[g*8 +: 8]};

            always @(posedge clk or posedge rst)
                if (rst) begin
                    write_pointer  <= 4'd0;
                    read_pointer   <= 4'd0;
                    previous_align <= 1'b0;
                end else if (restart || !enable) begin
                    write_pointer  <= 4'd0;
                    read_pointer   <= 4'd0;
                    previous_align <= 1'b0;
                end else begin
                    if (lane_valid[g]) begin
                        write_pointer  <= write_pointer + 4'd1;
                        previous_align <= is_align;
                    end
                    if (pop[g])
                        read_pointer <= read_pointer + 4'd1;
                end

            assign empty[g]         = write_pointer == read_pointer;
            assign full[g]          = (write_pointer - read_pointer) == 4'd8;
            assign head_marker[g]   = head[10];
            assign head_error[g]    = head[9];
            assign head_k[g]        = head[8];
            assign head_data[g*8 +: 8] = head[7:0];
            assign head_align[g]    = head[11];
        end
    endgenerate

    // pop decision
    wire all_ready   = ~|empty;
    wire all_markers = &(lane_locked & ~empty & head_marker);
    wire pop_all     = aligned ? all_ready : all_markers;
    wire [LANES-1:0] pop_hunting = ~empty & (~head_marker | full);

    assign pop = pop_all ? {LANES{1'b1}} : (aligned ? {LANES{1'b0}} : pop_hunting);

    reg  [LANES-1:0] locked_before;
    wire mismatch  = |head_align && !(&head_align);
    wire bad_slot  = pop_all && (|head_error || mismatch);
    wire lost_lock = |(~lane_locked & locked_before);
    wire overflow  = |(full & lane_valid & ~pop);

    always @(posedge clk or posedge rst)
        if (rst) begin
            locked_before <= {LANES{1'b0}};
            restart       <= 1'b0;
            aligned       <= 1'b0;
            slot_valid    <= 1'b0;
            slot_data     <= {LANES*8{1'b0}};
            slot_k        <= {LANES{1'b0}};
            slot_error    <= 1'b0;
        end else begin
            locked_before <= lane_locked & ~{LANES{restart || !enable}};
            slot_valid    <= 1'b0;
            restart       <= 1'b0;

            if (restart || !enable) begin
                aligned <= 1'b0;
            end else begin
                if (pop_all) begin
                    slot_valid <= 1'b1;
                    aligned    <= 1'b1;
                    slot_error <= |head_error || mismatch;
                    slot_data  <= head_data;
                    slot_k     <= head_k;
                end

                if (bad_slot || lost_lock || (aligned && overflow))
                    restart <= 1'b1;
            end
        end

endmodule
