// Order FIFO and verdict collector of one port
//
// The dispatcher pushes one entry per record, naming its engine, and one per
// loss notice, in sequence order. The collector pops them in that order, waits
// for the named engine's verdict and passes a job to the merger for every
// record that leaves the card and every notice. An oversize verdict comes
// while its record is still being written, and its job goes out at once
// because every earlier entry has already gone.
module rx_collect (
    input  wire        clk,
    input  wire        rst,

    input  wire        order_push,
    input  wire [1:0]  order_kind,
    input  wire [31:0] loss_first,
    input  wire [31:0] loss_end,
    output reg         order_room,
    output reg         loss_room,
    output wire [1:0]  entry_taken,

    input  wire [1:0]  vd_valid,
    output wire [1:0]  vd_ready,
    input  wire [5:0]  vd_kind,
    input  wire [1:0]  vd_malformed,
    input  wire [63:0] vd_seq,
    input  wire [7:0]  vd_query_id,

    output reg         job_valid,
    input  wire        job_ready,
    output reg  [1:0]  job_kind,
    output reg         job_engine,
    output reg  [31:0] job_seq,
    output reg  [31:0] job_last_seq,
    output reg  [1:0]  job_flags,
    output reg  [3:0]  job_query_id,

    output reg         ev_accepted,
    output reg         ev_host_evaluate,
    output reg         ev_rejected,
    output reg         ev_oversize,
    output reg         ev_lost,
    output reg  [31:0] ev_lost_count
);

    localparam ENTRY_LOSS = 2'd2;

    localparam VERDICT_REJECT   = 3'd0;
    localparam VERDICT_ACCEPT   = 3'd1;
    localparam VERDICT_HOST     = 3'd2;
    localparam VERDICT_OVERSIZE = 3'd3;

    localparam JOB_RECORD   = 2'd0;
    localparam JOB_OVERSIZE = 2'd1;
    localparam JOB_LOSS     = 2'd2;

    localparam ORDER_DEPTH = 2048;
    localparam LOSS_DEPTH  = 16;

    // Order FIFO
    // Every record holds at least one 16-byte block of its ring until its
    // verdict is taken, so two 16 KB rings hold at most 2048 records without
    // a verdict, and only loss entries can fill the FIFO before the rings.
    // Both room flags are registered from the pointers alone and leave one
    // entry spare for the push that can land while they update. They test
    // the count below ORDER_DEPTH - 1 or LOSS_DEPTH - 1 bit by bit, which
    // takes fewer cells than a compare on a carry chain.
    reg  [1:0]  order_memory [0:ORDER_DEPTH-1];
    reg  [11:0] order_write;
    reg  [11:0] order_read;
    reg  [1:0]  order_data;
    reg         order_fetching;
    reg         head_valid;
    reg  [1:0]  head_kind;
    wire        head_pop;

    wire        order_fetch = !order_fetching && !head_valid && order_read != order_write;
    wire [11:0] order_used  = order_write - order_read;

    always @(posedge clk)
        if (order_push)
            order_memory[order_write[10:0]] <= order_kind;

    always @(posedge clk)
        if (order_fetch)
            order_data <= order_memory[order_read[10:0]];

    always @(posedge clk or posedge rst)
        if (rst) begin
            order_write    <= 12'd0;
            order_read     <= 12'd0;
            order_fetching <= 1'b0;
            order_room     <= 1'b0;
            head_valid     <= 1'b0;
            head_kind      <= 2'd0;
        end else begin
            if (order_push)
                order_write <= order_write + 12'd1;
            if (order_fetch)
                order_read <= order_read + 12'd1;
            order_fetching <= order_fetch;
            order_room     <= !order_used[11] && !(&order_used[10:0]);
            if (order_fetching) begin
                head_valid <= 1'b1;
                head_kind  <= order_data;
            end else if (head_pop) begin
                head_valid <= 1'b0;
            end
        end

    // Loss FIFO
    // The head is read from LUT RAM at the next read position and registered
    // once more, which keeps the RAM output off the carry chains of the jobs. It is ready two cycles after a pop, a cycle
    // before the order FIFO can show its next entry. A loss entry reaches
    // the order FIFO head at least three cycles after its push, once its
    // write has passed both registers, so a read that meets the write of the
    // same entry does not matter.
    // An entry holds the first lost number and the one after the last, so
    // the lost count takes a single subtraction.
    (* ram_style = "distributed", no_rw_check *)
    reg  [63:0] loss_memory [0:LOSS_DEPTH-1];
    reg  [63:0] loss_read_data;
    reg  [63:0] loss_head;
    reg  [4:0]  loss_write;
    reg  [4:0]  loss_read;
    wire        loss_push = order_push && order_kind == ENTRY_LOSS;
    wire        loss_pop;
    wire [4:0]  loss_next = loss_read + {4'd0, loss_pop};
    wire [4:0]  loss_used = loss_write - loss_read;

    always @(posedge clk)
        if (loss_push)
            loss_memory[loss_write[3:0]] <= {loss_end, loss_first};

    always @(posedge clk) begin
        loss_read_data <= loss_memory[loss_next[3:0]];
        loss_head      <= loss_read_data;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            loss_write <= 5'd0;
            loss_read  <= 5'd0;
            loss_room  <= 1'b0;
        end else begin
            if (loss_push)
                loss_write <= loss_write + 5'd1;
            if (loss_pop)
                loss_read <= loss_next;
            loss_room <= !loss_used[4] && !(&loss_used[3:0]);
        end

    // Verdicts
    wire       waiting      = head_valid && !job_valid;
    wire       head_engine  = head_kind[0];
    wire       head_loss    = head_kind == ENTRY_LOSS;
    wire       verdict_take = waiting && !head_loss && vd_valid[head_engine];
    wire [2:0] verdict_kind = vd_kind[3*head_engine +: 3];
    wire       loss_take    = waiting && head_loss;

    assign vd_ready    = {waiting && !head_loss && head_engine, waiting && !head_loss && !head_engine};
    assign entry_taken = {verdict_take && head_engine, verdict_take && !head_engine};
    assign head_pop    = verdict_take || loss_take;
    assign loss_pop    = loss_take;

    // Jobs
    wire verdict_job = verdict_kind == VERDICT_ACCEPT || verdict_kind == VERDICT_HOST ||
                       verdict_kind == VERDICT_OVERSIZE;

    always @(posedge clk or posedge rst)
        if (rst) begin
            job_valid    <= 1'b0;
            job_kind     <= JOB_RECORD;
            job_engine   <= 1'b0;
            job_seq      <= 32'd0;
            job_last_seq <= 32'd0;
            job_flags    <= 2'd0;
            job_query_id <= 4'd0;
        end else if (verdict_take) begin
            job_valid    <= verdict_job;
            job_kind     <= verdict_kind == VERDICT_OVERSIZE ? JOB_OVERSIZE : JOB_RECORD;
            job_engine   <= head_engine;
            job_seq      <= vd_seq[32*head_engine +: 32];
            job_last_seq <= vd_seq[32*head_engine +: 32];
            job_flags    <= {verdict_kind == VERDICT_HOST && vd_malformed[head_engine],
                             verdict_kind == VERDICT_HOST};
            job_query_id <= vd_query_id[4*head_engine +: 4];
        end else if (loss_take) begin
            job_valid    <= 1'b1;
            job_kind     <= JOB_LOSS;
            job_engine   <= 1'b0;
            job_seq      <= loss_head[31:0];
            job_last_seq <= loss_head[63:32] - 32'd1;
            job_flags    <= 2'd0;
            job_query_id <= 4'd0;
        end else if (job_ready) begin
            job_valid <= 1'b0;
        end

    // Port events
    always @(posedge clk or posedge rst)
        if (rst) begin
            ev_accepted      <= 1'b0;
            ev_host_evaluate <= 1'b0;
            ev_rejected      <= 1'b0;
            ev_oversize      <= 1'b0;
            ev_lost          <= 1'b0;
            ev_lost_count    <= 32'd0;
        end else begin
            ev_accepted      <= verdict_take && verdict_kind == VERDICT_ACCEPT;
            ev_host_evaluate <= verdict_take && verdict_kind == VERDICT_HOST;
            ev_rejected      <= verdict_take && verdict_kind == VERDICT_REJECT;
            ev_oversize      <= verdict_take && verdict_kind == VERDICT_OVERSIZE;
            ev_lost          <= loss_take;
            if (loss_take)
                ev_lost_count <= loss_head[63:32] - loss_head[31:0];
        end

endmodule
