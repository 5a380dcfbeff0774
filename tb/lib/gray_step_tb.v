// Gray counter crossing, stepping by one or jumping
`timescale 1ns/1ps
module gray_step_tb;
    parameter JUMP = 0;

    reg        clk_source = 1'b0;
    reg        clk_destination = 1'b0;
    reg        rst = 1'b1;
    reg  [7:0] count = 8'd0;
    wire [7:0] seen;
    integer    step;

    always #5 clk_source = ~clk_source;
    always #3.7 clk_destination = ~clk_destination;

    gray_sync #(.WIDTH(8)) crossing (
        .src_clk  (clk_source),
        .src_rst  (rst),
        .src_count(count),
        .dst_clk  (clk_destination),
        .dst_rst  (rst),
        .dst_count(seen)
    );

    // the far side never sees a value ahead of the source
    always @(posedge clk_destination)
        if (!rst && seen > count) begin
            $display("FAIL gray_step: saw %0d ahead of %0d", seen, count);
            $fatal(1);
        end

    initial begin
        #22 rst = 1'b0;
        for (step = 0; step < 200; step = step + 1)
            @(posedge clk_source) count <= count + ((JUMP && step == 100) ? 8'd5 : {7'd0, step[0]});
        repeat (8) @(posedge clk_source);
        if (seen != count) begin
            $display("FAIL gray_step: settled at %0d, source %0d", seen, count);
            $fatal(1);
        end
        $display("PASS gray_step");
        $finish;
    end
endmodule
