// Delay training of one storage lane.
// After the port reset the lane hunts for a comma at a start setting, then
// holds its symbol boundary and walks its DELAYF down and up, judging each
// setting on the lane's own decode errors and on a comma at the held
// boundary: coarse strides of 8 until a
// setting fails or the range ends, then single steps back from the last
// passing setting. Every failure is confirmed deeper in the eye, so a lane
// that has lost its data starts over, and the lane ends at the middle of the
// passing settings once that setting passes a last judgment. A failure whose
// confirmation passes is judged once more before it counts as an edge, so a
// disturbance during one window cannot end a side early. A lane that
// starts over takes the start settings again from 64, unless the judgment that
// failed was made at its own start setting.
module rx_train #(
    parameter SKIP_SYMBOLS   = 8,
    parameter COARSE_SYMBOLS = 16,
    parameter FINE_SYMBOLS   = 24
) (
    input  wire       clk,
    input  wire       rst,

    input  wire       locked,
    input  wire       sym_valid,
    input  wire       sym_error,
    input  wire       sym_comma,
    output reg        hold,
    output reg        relock,
    output reg        resync,
    output reg        restarting,

    output reg        delay_loadn,
    output reg        delay_move,
    output reg        delay_direction,

    output wire       trained,
    output wire [6:0] trained_setting,
    output reg  [7:0] width,
    output reg        low_end,
    output reg        high_end
);

    localparam [6:0] LOAD_SETTING = 7'd64;
    localparam [6:0] TOP          = 7'd127;

    // relock in cycles 1 to 17 of a hunt, lock trusted from cycle 20
    localparam [5:0] FLUSH_CYCLES = 6'd16;
    localparam [5:0] HUNT_CYCLES  = 6'd19;

    localparam [3:0] STATE_LOAD   = 4'd0;
    localparam [3:0] STATE_HUNT   = 4'd1;
    localparam [3:0] STATE_MOVE   = 4'd2;
    localparam [3:0] STATE_JUDGE  = 4'd3;
    localparam [3:0] STATE_DECIDE = 4'd4;
    localparam [3:0] STATE_NEXT   = 4'd5;
    localparam [3:0] STATE_DONE   = 4'd6;
    localparam [3:0] STATE_SETTLE = 4'd7;

    // what a finished move or judgment is for
    localparam [2:0] FOR_START   = 3'd0;
    localparam [2:0] FOR_SEARCH  = 3'd1;
    localparam [2:0] FOR_CONFIRM = 3'd2;
    localparam [2:0] FOR_CENTRE  = 3'd3;
    localparam [2:0] FOR_HUNT    = 3'd4;

    // Start settings are 0.4 ns apart around the bit at 25 and 50 ps steps.
    function [6:0] start_setting;
        input [2:0] index;
        case (index)
            3'd0:    start_setting = 7'd64;
            3'd1:    start_setting = 7'd48;
            3'd2:    start_setting = 7'd80;
            3'd3:    start_setting = 7'd96;
            default: start_setting = 7'd112;
        endcase
    endfunction

    reg  [2:0] start_index;
    wire [2:0] next_start = start_index == 3'd4 ? 3'd0 : start_index + 3'd1;

    reg [3:0] state;
    reg [2:0] purpose;
    reg       fine_window;

    reg [6:0] setting;
    reg [6:0] target;
    reg [6:0] start;
    reg       high_side;
    reg       fine;
    reg [6:0] last_pass;
    reg [6:0] failed_at;
    reg [6:0] suspect;
    reg       recheck;
    reg       edge_found;
    reg [6:0] low_edge;
    reg       passed;
    reg       at_start;

    reg       loading;
    reg       moving;
    reg [5:0] symbols;
    reg       comma_seen;

    // Starting over at the first start setting keeps a lane that lost its
    // data off the pieces of eye that the ends of the range cut.
    wire [2:0] restart_index = at_start ? next_start : 3'd0;

    assign trained = state == STATE_DONE;

    // a trained lane stays at its setting
    assign trained_setting = setting;

    // last judged symbol of the window
    wire [5:0] window_last = fine_window ? FINE_SYMBOLS[5:0] + SKIP_SYMBOLS[5:0] - 6'd1
                                         : COARSE_SYMBOLS[5:0] + SKIP_SYMBOLS[5:0] - 6'd1;

    // Every setting of the search is last_pass plus a step: 8 or 1 outward,
    // toward the side's end, or 8 inward for a confirmation, clamped to the
    // range and to the start. The sums and their tests are registered, so
    // the search takes them a cycle after last_pass or the side changes.
    wire [7:0] outward      = {1'b0, last_pass} + (fine ? (high_side ? 8'h01 : 8'hFF)
                                                         : (high_side ? 8'h08 : 8'hF8));
    wire [6:0] inward       = last_pass + (high_side ? 7'h78 : 7'h08);
    wire       before_start = inward < start;

    reg  [6:0] next_setting;
    reg  [6:0] confirm;
    reg  [6:0] centre;
    reg  [7:0] span;
    reg        side_done;

    always @(posedge clk or posedge rst)
        if (rst) begin
            next_setting <= 7'd0;
            confirm      <= 7'd0;
            centre       <= 7'd0;
            span         <= 8'd0;
            side_done    <= 1'b0;
        end else begin
            if (fine)
                next_setting <= outward[6:0];
            else if (outward[7])
                next_setting <= high_side ? TOP : 7'd0;
            else
                next_setting <= outward[6:0];

            if (high_side ? before_start : !before_start && inward != start)
                confirm <= start;
            else
                confirm <= inward;

            centre    <= {1'b0, low_edge[6:1]} + {1'b0, last_pass[6:1]} + {6'd0, low_edge[0] & last_pass[0]};
            span      <= {1'b0, last_pass} - {1'b0, low_edge} + 8'd1;
            side_done <= edge_found || (fine ? outward[6:0] == failed_at
                                             : last_pass == (high_side ? TOP : 7'd0));
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            state           <= STATE_LOAD;
            purpose         <= FOR_START;
            fine_window     <= 1'b0;
            setting         <= LOAD_SETTING;
            target          <= LOAD_SETTING;
            start_index     <= 3'd0;
            start           <= LOAD_SETTING;
            high_side       <= 1'b0;
            fine            <= 1'b0;
            last_pass       <= 7'd0;
            failed_at       <= 7'd0;
            suspect         <= 7'd0;
            recheck         <= 1'b0;
            edge_found      <= 1'b0;
            low_edge        <= 7'd0;
            passed          <= 1'b0;
            at_start        <= 1'b0;
            loading         <= 1'b0;
            moving          <= 1'b0;
            symbols         <= 6'd0;
            comma_seen      <= 1'b0;
            restarting      <= 1'b0;
            hold            <= 1'b0;
            relock          <= 1'b0;
            resync          <= 1'b0;
            delay_loadn     <= 1'b0;
            delay_move      <= 1'b0;
            delay_direction <= 1'b0;
            width           <= 8'd0;
            low_end         <= 1'b0;
            high_end        <= 1'b0;
        end else begin
            relock     <= 1'b0;
            resync     <= 1'b0;
            restarting <= 1'b0;

            case (state)
                // LOADN low for a cycle returns the DELAYF to DEL_VALUE
                STATE_LOAD:
                    if (!loading) begin
                        loading     <= 1'b1;
                        delay_loadn <= 1'b0;
                        delay_move  <= 1'b0;
                        moving      <= 1'b0;
                        hold        <= 1'b0;
                    end else begin
                        loading     <= 1'b0;
                        delay_loadn <= 1'b1;
                        setting     <= LOAD_SETTING;
                        target      <= start_setting(start_index);
                        purpose     <= FOR_HUNT;
                        high_side   <= 1'b0;
                        fine        <= 1'b0;
                        recheck     <= 1'b0;
                        edge_found  <= 1'b0;
                        low_end     <= 1'b0;
                        high_end    <= 1'b0;
                        hold        <= 1'b0;
                        state       <= STATE_MOVE;
                    end

                // Relock stays high until every bit captured before the last
                // step has gone past the comma search, up to 129 ns on ports
                // 2 and 3, because a comma taken while the delay crossed an
                // edge fixes the boundary one bit off. The lock is trusted a
                // few cycles after that.
                STATE_HUNT:
                    if (symbols != HUNT_CYCLES) begin
                        symbols <= symbols + 6'd1;
                        relock  <= symbols < FLUSH_CYCLES;
                    end else if (locked) begin
                        hold        <= 1'b1;
                        purpose     <= FOR_START;
                        fine_window <= 1'b0;
                        symbols     <= 6'd0;
                        comma_seen  <= 1'b0;
                        state       <= STATE_JUDGE;
                    end

                // One step is MOVE high for a cycle and low for a cycle.
                // DIRECTION is set in the cycle before the first rise and
                // kept for a cycle after the last fall.
                STATE_MOVE:
                    if (!moving) begin
                        if (setting == target) begin
                            resync     <= 1'b1;
                            symbols    <= 6'd0;
                            comma_seen <= 1'b0;
                            if (purpose == FOR_HUNT) begin
                                hold    <= 1'b0;
                                relock  <= 1'b1;
                                state   <= STATE_HUNT;
                            end else begin
                                state   <= STATE_JUDGE;
                            end
                        end else if (delay_direction == (target < setting)) begin
                            moving     <= 1'b1;
                            delay_move <= 1'b1;
                        end else begin
                            delay_direction <= target < setting;
                        end
                    end else begin
                        moving     <= 1'b0;
                        delay_move <= 1'b0;
                        setting    <= setting + (delay_direction ? 7'h7F : 7'h01);
                    end

                // Skipped symbols, then the judged window. A window that
                // has held its symbols goes on until a K28.5 comes at the
                // held boundary, because data one bit off can decode cleanly
                // and a comma cannot.
                STATE_JUDGE:
                    if (sym_valid) begin
                        at_start <= setting == start;
                        if (symbols != window_last)
                            symbols <= symbols + 6'd1;
                        if (symbols >= SKIP_SYMBOLS[5:0]) begin
                            if (sym_comma)
                                comma_seen <= 1'b1;
                            if (sym_error) begin
                                passed <= 1'b0;
                                state  <= STATE_DECIDE;
                            end else if (symbols == window_last && (comma_seen || sym_comma)) begin
                                passed <= 1'b1;
                                state  <= STATE_DECIDE;
                            end
                        end
                    end

                STATE_DECIDE:
                    case (purpose)
                        FOR_START:
                            if (passed) begin
                                start     <= setting;
                                last_pass <= setting;
                                state     <= STATE_SETTLE;
                            end else if (start_index == 3'd4) begin
                                start_index <= 3'd0;
                                restarting  <= 1'b1;
                                state       <= STATE_LOAD;
                            end else begin
                                start_index <= next_start;
                                target      <= start_setting(next_start);
                                purpose     <= FOR_HUNT;
                                state       <= STATE_MOVE;
                            end

                        // A second failure after a passing confirmation is
                        // an edge. A coarse one starts the fine pass and a
                        // fine one closes the side.
                        FOR_SEARCH:
                            if (passed) begin
                                last_pass <= setting;
                                recheck   <= 1'b0;
                                state     <= STATE_SETTLE;
                            end else if (recheck) begin
                                recheck    <= 1'b0;
                                fine       <= 1'b1;
                                edge_found <= fine;
                                state      <= STATE_SETTLE;
                            end else begin
                                if (!fine)
                                    failed_at <= setting;
                                suspect     <= setting;
                                target      <= confirm;
                                purpose     <= FOR_CONFIRM;
                                fine_window <= 1'b1;
                                state       <= STATE_MOVE;
                            end

                        // A passing confirmation sends the lane back to the
                        // setting that failed. A failing one at the start
                        // setting means that the start lies on an edge, so
                        // the lane moves on to the next start setting instead
                        // of taking it again.
                        FOR_CONFIRM:
                            if (!passed) begin
                                start_index <= restart_index;
                                restarting  <= 1'b1;
                                state       <= STATE_LOAD;
                            end else begin
                                target      <= suspect;
                                purpose     <= FOR_SEARCH;
                                recheck     <= 1'b1;
                                fine_window <= 1'b1;
                                state       <= STATE_MOVE;
                            end

                        default:
                            if (passed) begin
                                state <= STATE_DONE;
                            end else begin
                                start_index <= restart_index;
                                restarting  <= 1'b1;
                                state       <= STATE_LOAD;
                            end
                    endcase

                // Pick the next setting of the side, or close the side once
                // its edge is known.
                STATE_SETTLE:
                    state <= STATE_NEXT;

                STATE_NEXT: begin
                    purpose <= FOR_SEARCH;
                    if (side_done) begin
                        edge_found <= 1'b0;
                        if (!high_side) begin
                            low_edge  <= last_pass;
                            low_end   <= !fine;
                            high_side <= 1'b1;
                            fine      <= 1'b0;
                            last_pass <= start;
                            state     <= STATE_SETTLE;
                        end else begin
                            high_end    <= !fine;
                            width       <= span;
                            target      <= centre;
                            purpose     <= FOR_CENTRE;
                            fine_window <= 1'b1;
                            state       <= STATE_MOVE;
                        end
                    end else begin
                        target      <= next_setting;
                        fine_window <= fine;
                        state       <= STATE_MOVE;
                    end
                end

                default: ;
            endcase
        end

endmodule
