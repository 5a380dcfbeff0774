// Exhaustive 8b/10b encode and decode check
`timescale 1ns / 1ps
module tb_code8b10b;

    reg  [7:0] data;
    reg        k;
    reg        rd;
    wire [9:0] code;
    wire       rd_after;

    reg  [9:0] received;
    reg        rd_received;
    wire [7:0] decoded;
    wire       decoded_k;
    wire       decoded_rd;
    wire       error;

    enc8b10b encoder (.data(data), .k(k), .rd_in(rd), .code(code), .rd_out(rd_after));

    dec8b10b decoder (.code(received), .rd_in(rd_received), .data(decoded),
                      .k(decoded_k), .rd_out(decoded_rd), .error(error));

    integer failures;
    integer valid_codes;
    integer ones;
    integer i;
    integer n;

    // The twelve K characters of the code
    function is_control(input [7:0] value);
        is_control = value == 8'h1C || value == 8'h3C || value == 8'h5C || value == 8'h7C
                  || value == 8'h9C || value == 8'hBC || value == 8'hDC || value == 8'hFC
                  || value == 8'hF7 || value == 8'hFB || value == 8'hFD || value == 8'hFE;
    endfunction

    // wanted is written as in the code tables, bit a on the left
    task expect_code(input [7:0] value, input control, input disparity, input [9:0] wanted);
        reg [9:0] wanted_code;
        integer   b;
        begin
            for (b = 0; b < 10; b = b + 1)
                wanted_code[b] = wanted[9 - b];
            data = value;
            k = control;
            rd = disparity;
            #1;
            if (code !== wanted_code) begin
                $display("FAIL encode %s%0d.%0d rd %0d gave %b, wanted %b",
                         control ? "K" : "D", value[4:0], value[7:5], disparity, code, wanted_code);
                failures = failures + 1;
            end
        end
    endtask

    // +corrupt expects a wrong code for K28.5, so the known-code check must fail
    reg corrupt;

    initial begin
        failures = 0;
        corrupt = $test$plusargs("corrupt");

        // known codes
        expect_code(8'hBC, 1'b1, 1'b0, 10'b0011111010 ^ {9'd0, corrupt});
        expect_code(8'hBC, 1'b1, 1'b1, 10'b1100000101);
        expect_code(8'h7C, 1'b1, 1'b0, 10'b0011110011);
        expect_code(8'hFB, 1'b1, 1'b0, 10'b1101101000);
        expect_code(8'hFD, 1'b1, 1'b0, 10'b1011101000);
        expect_code(8'hFE, 1'b1, 1'b0, 10'b0111101000);
        expect_code(8'hF7, 1'b1, 1'b1, 10'b0001010111);
        expect_code(8'hB5, 1'b0, 1'b0, 10'b1010101010);
        expect_code(8'h00, 1'b0, 1'b0, 10'b1001110100);
        expect_code(8'h07, 1'b0, 1'b0, 10'b1110001011);
        expect_code(8'h07, 1'b0, 1'b1, 10'b0001110100);
        expect_code(8'hF1, 1'b0, 1'b0, 10'b1000110111);
        expect_code(8'hEB, 1'b0, 1'b0, 10'b1101001110);
        expect_code(8'hEB, 1'b0, 1'b1, 10'b1101001000);
        expect_code(8'hFF, 1'b0, 1'b0, 10'b1010110001);
        expect_code(8'h77, 1'b0, 1'b1, 10'b0001011100);

        // every character both ways round
        for (i = 0; i < 1024; i = i + 1) begin
            data = i[7:0];
            k = i[8];
            rd = i[9];
            if (!k || is_control(data)) begin
                #1;
                ones = 0;
                for (n = 0; n < 10; n = n + 1)
                    ones = ones + code[n];
                if (ones != 5 && ones != (rd ? 4 : 6)) begin
                    $display("FAIL disparity of %h k %0d rd %0d: %0d ones", data, k, rd, ones);
                    failures = failures + 1;
                end
                received = code;
                rd_received = rd;
                #1;
                if (error || decoded !== data || decoded_k !== k || decoded_rd !== rd_after) begin
                    $display("FAIL round trip %h k %0d rd %0d", data, k, rd);
                    failures = failures + 1;
                end
            end
        end

        // every 10-bit word: exactly 268 are legal at each disparity
        for (n = 0; n < 2; n = n + 1) begin
            valid_codes = 0;
            for (i = 0; i < 1024; i = i + 1) begin
                received = i[9:0];
                rd_received = n[0];
                #1;
                valid_codes = valid_codes + !error;
            end
            if (valid_codes != 268) begin
                $display("FAIL %0d legal codes at rd %0d", valid_codes, n);
                failures = failures + 1;
            end
        end

        if (failures == 0)
            $display("PASS tb_code8b10b");
        else
            $display("FAIL tb_code8b10b: %0d failures", failures);
        $finish;
    end

endmodule
