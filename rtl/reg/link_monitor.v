// Link monitor of one receive port, in clk_ctrl.
// The port is up while its clock toggles and its lanes are aligned. When the
// clock has been still or the alignment lost for 1 us, we ask the core to
// latch the port's pointer, hold the port reset for 16 cycles once the core
// acknowledges, then wait for the port to come back by itself. While it is
// down, a stopped clock or 100 us without alignment resets it again, with no
// latch request, so that its lane training starts over. The 100 us count
// starts again whenever the port's training restarts.
module link_monitor (
    input  wire clk,
    input  wire rst,

    input  wire rx_alive,
    input  wire restart,
    input  wire aligned,
    input  wire down_ack,

    output reg  down_req,
    output reg  port_reset,
    output reg  retrain,
    output wire port_aligned
);

    // 1 us of clk_ctrl, a 16-cycle port reset and 100 us down
    localparam [5:0]  LIMIT     = 6'd50;
    localparam [3:0]  HOLD_LAST = 4'd15;
    localparam [12:0] DOWN_LAST = 13'd4999;

    localparam STATE_DOWN    = 3'd0;
    localparam STATE_UP      = 3'd1;
    localparam STATE_REQUEST = 3'd2;
    localparam STATE_HOLD    = 3'd3;
    localparam STATE_RELEASE = 3'd4;

    // input synchronizers
    wire alive_seen;
    wire aligned_seen;
    wire ack_seen;
    wire restart_seen;

    sync_bit alive_sync (.clk(clk), .rst(rst), .d(rx_alive), .q(alive_seen));
    sync_bit aligned_sync (.clk(clk), .rst(rst), .d(aligned), .q(aligned_seen));
    sync_bit ack_sync (.clk(clk), .rst(rst), .d(down_ack), .q(ack_seen));
    sync_bit restart_sync (.clk(clk), .rst(rst), .d(restart), .q(restart_seen));

    // clock and alignment timers
    reg       alive_last;
    reg [5:0] still_cycles;
    reg [5:0] misaligned_cycles;

    wire clock_stopped = still_cycles == LIMIT;
    wire alignment_lost = misaligned_cycles == LIMIT;

    always @(posedge clk or posedge rst)
        // The clock timer starts from zero because a control reset alone
        // leaves the ports running, and a stopped clock must first be seen
        // for 1 us before the port is reset.
        if (rst) begin
            alive_last        <= 1'b0;
            still_cycles      <= 6'd0;
            misaligned_cycles <= LIMIT;
        end else begin
            alive_last <= alive_seen;

            if (alive_seen != alive_last)
                still_cycles <= 6'd0;
            else if (!clock_stopped)
                still_cycles <= still_cycles + 6'd1;

            if (aligned_seen)
                misaligned_cycles <= 6'd0;
            else if (!alignment_lost)
                misaligned_cycles <= misaligned_cycles + 6'd1;
        end

    assign port_aligned = aligned_seen && !clock_stopped;

    // retrain sequence
    reg  [2:0]  state;
    reg  [3:0]  hold_count;
    reg  [12:0] down_cycles;
    reg         restart_last;
    wire        down_too_long = down_cycles == DOWN_LAST;

    always @(posedge clk or posedge rst)
        if (rst) begin
            down_cycles  <= 13'd0;
            restart_last <= 1'b0;
        end else begin
            restart_last <= restart_seen;
            if (state != STATE_DOWN || restart_seen != restart_last)
                down_cycles <= 13'd0;
            else if (!down_too_long)
                down_cycles <= down_cycles + 13'd1;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            state      <= STATE_DOWN;
            hold_count <= 4'd0;
            down_req   <= 1'b0;
            port_reset <= 1'b0;
            retrain    <= 1'b0;
        end else begin
            retrain <= 1'b0;

            case (state)
                STATE_DOWN:
                    if (aligned_seen && !clock_stopped) begin
                        state <= STATE_UP;
                    end else if (clock_stopped || down_too_long) begin
                        state      <= STATE_HOLD;
                        port_reset <= 1'b1;
                        hold_count <= HOLD_LAST;
                    end

                STATE_UP:
                    if (clock_stopped || alignment_lost) begin
                        state    <= STATE_REQUEST;
                        down_req <= 1'b1;
                        retrain  <= 1'b1;
                    end

                STATE_REQUEST:
                    if (ack_seen) begin
                        state      <= STATE_HOLD;
                        port_reset <= 1'b1;
                        hold_count <= HOLD_LAST;
                    end

                STATE_HOLD:
                    if (hold_count == 4'd0) begin
                        state      <= STATE_RELEASE;
                        port_reset <= 1'b0;
                        down_req   <= 1'b0;
                    end else begin
                        hold_count <= hold_count - 4'd1;
                    end

                // An acknowledge still high from this retrain would otherwise
                // answer the next request before the core has latched.
                STATE_RELEASE:
                    if (!ack_seen)
                        state <= STATE_DOWN;

                default:
                    state <= STATE_DOWN;
            endcase
        end

endmodule
