// Committed query bank and ID, and tracking of the engines' switch.
// A commit flips commit_bank, loads commit_query_id and pulses epoch_req to
// the dispatchers. The switch is pending while any engine's bank differs from
// commit_bank. Everything here is on the power-on reset so that the running
// query survives a core reset, after which every engine takes commit_bank.
module query_state (
    input  wire       clk,
    input  wire       rst_por,
    input  wire       core_running,

    input  wire       commit,
    input  wire [3:0] commit_id,
    input  wire [7:0] engine_bank,

    output reg        commit_bank,
    output reg  [3:0] commit_query_id,
    output reg        epoch_req,
    output reg        pending,
    output reg  [7:0] switched
);

    wire [7:0] behind = engine_bank ^ {8{commit_bank}};

    always @(posedge clk or posedge rst_por)
        if (rst_por) begin
            commit_bank     <= 1'b0;
            commit_query_id <= 4'd0;
            epoch_req       <= 1'b0;
            pending         <= 1'b0;
            switched        <= 8'hFF;
        end else begin
            epoch_req <= commit;

            if (commit) begin
                commit_bank     <= !commit_bank;
                commit_query_id <= commit_id;
            end

            // Pending rises in the same cycle as the flip, so that the
            // control side sees it before the commit handshake goes idle.
            // While the core is in reset nothing is pending, since every
            // engine takes commit_bank when the reset ends.
            if (commit) begin
                pending  <= 1'b1;
                switched <= 8'h00;
            end else if (core_running) begin
                pending  <= |behind;
                switched <= ~behind;
            end else begin
                pending  <= 1'b0;
                switched <= 8'hFF;
            end
        end

endmodule
