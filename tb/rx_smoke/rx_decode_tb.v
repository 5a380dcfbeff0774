// Every 10-bit code at both disparities through dec8b10b_rom against dec8b10b
`timescale 1ns/1ps
module rx_decode_tb;

    reg         clk = 1'b0;
    reg  [9:0]  code_a = 10'h3FF;
    reg  [9:0]  code_b = 10'd0;
    wire [12:0] entry_a;
    wire [12:0] entry_b;

    dec8b10b_rom rom (
        .clk(clk),
        .read_a(1'b1),
        .code_a(code_a),
        .entry_a(entry_a),
        .read_b(1'b1),
        .code_b(code_b),
        .entry_b(entry_b)
    );

    // reference for both disparities of code_a
    wire [7:0] data_0;
    wire [7:0] data_1;
    wire       k_0;
    wire       k_1;
    wire       rd_0;
    wire       rd_1;
    wire       error_0;
    wire       error_1;

    dec8b10b reference_0 (.code(code_a), .rd_in(1'b0), .data(data_0), .k(k_0), .rd_out(rd_0), .error(error_0));
    dec8b10b reference_1 (.code(code_a), .rd_in(1'b1), .data(data_1), .k(k_1), .rd_out(rd_1), .error(error_1));

    always #4 clk = !clk;

    integer    failures = 0;
    integer    checked  = 0;
    integer    c;
    reg        corrupt;
    reg [12:0] wanted;
    reg [12:0] got;

    initial begin
        corrupt = $test$plusargs("corrupt");
        for (c = 0; c < 1024; c = c + 1) begin
            @(negedge clk);
            code_a = c[9:0];
            code_b = ~c[9:0];
            @(posedge clk);
            #1;
            wanted = {rd_1, rd_0, error_1, error_0, k_0, data_0};
            // The fault run expects the wrong character for K28.5 at negative disparity
            if (corrupt && c == 10'h17C)
                wanted[0] = !wanted[0];
            got = entry_a;
            // data and k are checked only where the code word is legal
            if (error_0 && error_1)
                got[8:0] = wanted[8:0];
            if (got !== wanted) begin
                $display("FAIL code %03x: rom %04x, dec8b10b %04x", c[9:0], entry_a, wanted);
                failures = failures + 1;
            end
            checked = checked + 1;
        end
        if (entry_b !== rom.table_memory[10'h000]) begin
            $display("FAIL port b: %04x", entry_b);
            failures = failures + 1;
        end
        if (failures == 0 && checked == 1024)
            $display("PASS rx_decode_tb: %0d codes", checked);
        else
            $display("rx_decode_tb: %0d failures in %0d codes", failures, checked);
        $finish;
    end

endmodule
