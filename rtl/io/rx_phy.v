// Receive side of one storage port: trained input delays, capture, gearing,
// comma alignment, lane deskew and 8b/10b decode. STYLE 0 captures through
// the port's edge clock, an edge-clock divider and IDDRX2F. STYLE 1 captures
// with IDDRX1F on the forwarded clock as a primary clock and crosses into a
// 125 MHz clock that a fabric flop divides from it. Both give four bits per
// lane per clk_rx cycle to the same lane and deskew logic, which also sets
// each lane's DELAYF.
module rx_phy #(
    parameter STYLE = 0
) (
    input  wire        pad_clk,
    input  wire [3:0]  pad_lane,
    input  wire        rst_rx,
    input  wire        rst_rx_path,

    output wire        clk_rx,
    output wire        rx_alive,
    output wire        slot_valid,
    output wire [31:0] slot_data,
    output wire [3:0]  slot_k,
    output wire        slot_error,
    output wire        aligned,
    output reg  [68:0] training,
    output wire        training_restart
);

    wire [15:0] words;
    wire        words_valid;
    wire [3:0]  delay_loadn;
    wire [3:0]  delay_move;
    wire [3:0]  delay_direction;

    // The search never runs the delay into either end, so CFLAG is not read.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]  delay_end;
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        if (STYLE == 0) begin : edge_capture
            wire eclk;
            wire [3:0] delayed;

            ECLKSYNCB edge_sync (
                .ECLKI(pad_clk),
                .STOP(1'b0),
                .ECLKO(eclk)
            );

            CLKDIVF #(.DIV("2.0")) divider (
                .CLKI(eclk),
                .RST(1'b0),
                .ALIGNWD(1'b0),
                .CDIVX(clk_rx)
            );

            genvar k;
            for (k = 0; k < 4; k = k + 1) begin : lane
                DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(64)) delay (
                    .A(pad_lane[k]),
                    .LOADN(delay_loadn[k]),
                    .MOVE(delay_move[k]),
                    .DIRECTION(delay_direction[k]),
                    .Z(delayed[k]),
                    .CFLAG(delay_end[k])
                );

                IDDRX2F capture (
                    .D(delayed[k]),
                    .SCLK(clk_rx),
                    .ECLK(eclk),
                    .RST(rst_rx),
                    .ALIGNWD(1'b0),
                    .Q0(words[4*k]),
                    .Q1(words[4*k+1]),
                    .Q2(words[4*k+2]),
                    .Q3(words[4*k+3])
                );
            end

            assign words_valid = 1'b1;
        end else begin : primary_capture
            wire       clk_cap = pad_clk;
            wire       cap_reset;
            wire [3:0] delayed;
            wire [7:0] pairs;

            reset_sync cap_reset_sync (
                .clk(clk_cap),
                .rst_in(rst_rx),
                .rst_out(cap_reset)
            );

            genvar k;
            for (k = 0; k < 4; k = k + 1) begin : lane
                DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(64)) delay (
                    .A(pad_lane[k]),
                    .LOADN(delay_loadn[k]),
                    .MOVE(delay_move[k]),
                    .DIRECTION(delay_direction[k]),
                    .Z(delayed[k]),
                    .CFLAG(delay_end[k])
                );

                IDDRX1F capture (
                    .D(delayed[k]),
                    .SCLK(clk_cap),
                    .RST(cap_reset),
                    .Q0(pairs[2*k]),
                    .Q1(pairs[2*k+1])
                );
            end

            // The divider runs through reset, because the reset of clk_rx is
            // released by this clock.
            reg half;

            initial half = 1'b0;

            always @(posedge clk_cap)
                half <= !half;

            assign clk_rx = half;

            rx_cap_fifo #(.LANES(4)) crossing (
                .clk_cap(clk_cap),
                .cap_reset(cap_reset),
                .pairs(pairs),
                .clk_rx(clk_rx),
                .rx_reset(rst_rx),
                .word_valid(words_valid),
                .word(words)
            );
        end
    endgenerate

    // clock activity
    reg [2:0] alive_count;

    initial alive_count = 3'd0;

    always @(posedge clk_rx)
        alive_count <= alive_count + 3'd1;

    assign rx_alive = alive_count[2];

    // training, alignment, deskew and decode
    wire        trained;
    wire [67:0] training_result;

    rx_align align (
        .clk(clk_rx),
        .rst(rst_rx),
        .words_valid(words_valid),
        .words(words),
        .slot_valid(slot_valid),
        .slot_data(slot_data),
        .slot_k(slot_k),
        .slot_error(slot_error),
        .aligned(aligned),
        .delay_loadn(delay_loadn),
        .delay_move(delay_move),
        .delay_direction(delay_direction),
        .trained(trained),
        .training_result(training_result),
        .training_restart(training_restart)
    );

    // Results of the last training survive a port reset, so they are kept on
    // the data-path reset and taken as the port's training completes.
    reg trained_before;

    always @(posedge clk_rx or posedge rst_rx)
        if (rst_rx)
            trained_before <= 1'b0;
        else
            trained_before <= trained;

    always @(posedge clk_rx or posedge rst_rx_path)
        if (rst_rx_path)
            training <= 69'd0;
        else if (trained && !trained_before)
            training <= {1'b1, training_result};

endmodule
