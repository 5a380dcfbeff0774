// Descriptor store at its fullest: a loss descriptor and then 16 data descriptors
`timescale 1ns/1ps
module rx_descriptor_tb;

    reg         clk_rx   = 1'b0;
    reg         clk_core = 1'b0;
    reg         write_enable = 1'b0;
    reg  [4:0]  write_addr   = 5'd0;
    reg  [59:0] write_data   = 60'd0;
    reg  [4:0]  read_addr    = 5'd0;
    wire [59:0] read_data;

    rx_descriptor_ram dut (
        .write_clk    (clk_rx),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data),
        .read_clk     (clk_core),
        .read_addr    (read_addr),
        .read_data    (read_data)
    );

    always #4 clk_rx = !clk_rx;
    always #5.5 clk_core = !clk_core;

    // Descriptor n: data kind with every field from n, or a sync or loss
    // kind whose length, offset and slot are not compared
    function [59:0] descriptor;
        input integer n;
        input [1:0]   kind;
        begin
            descriptor = {kind, n[0], n[1], n[9:0] ^ 10'h155, n[2], n[8:0] ^ 9'h0AA,
                          32'hC0DE_0000 + n[31:0], n[3:0] ^ 4'h9};
        end
    endfunction

    localparam [59:0] COMPARED_OTHER = {4'hF, 20'd0, 32'hFFFF_FFFF, 4'h0};
    localparam [59:0] COMPARED_DATA  = {60{1'b1}};

    integer failures = 0;
    integer checks   = 0;
    integer n;
    reg     corrupt;

    task write_descriptor(input integer pointer, input [1:0] kind);
        begin
            @(negedge clk_rx);
            write_enable = 1'b1;
            write_addr   = pointer[4:0];
            write_data   = descriptor(pointer, kind);
            @(negedge clk_rx);
            write_enable = 1'b0;
        end
    endtask

    task read_descriptor(input integer pointer, input [1:0] kind);
        reg [59:0] mask;
        reg [59:0] wanted;
        begin
            @(negedge clk_core);
            read_addr = pointer[4:0];
            @(posedge clk_core);
            #1;
            mask   = kind == 2'd0 ? COMPARED_DATA : COMPARED_OTHER;
            wanted = descriptor(pointer, kind);
            if (corrupt && pointer == 0)
                wanted[4] = !wanted[4];
            if ((read_data & mask) !== (wanted & mask)) begin
                $display("FAIL descriptor %0d: read %015x, wrote %015x", pointer, read_data, wanted);
                failures = failures + 1;
            end
            checks = checks + 1;
        end
    endtask

    initial begin
        corrupt = $test$plusargs("corrupt");
        #20;

        // a loss descriptor into the empty store, then 16 data descriptors
        write_descriptor(0, 2'd2);
        for (n = 1; n <= 16; n = n + 1)
            write_descriptor(n, 2'd0);

        // all 17 read back in order, the core moving on after each
        for (n = 0; n <= 16; n = n + 1) begin
            read_descriptor(n, n == 0 ? 2'd2 : 2'd0);
            @(negedge clk_rx);
        end

        // a sync descriptor into the empty store, and a pointer that wraps
        write_descriptor(17, 2'd1);
        read_descriptor(17, 2'd1);
        @(negedge clk_rx);
        for (n = 18; n < 50; n = n + 1) begin
            write_descriptor(n, 2'd0);
            read_descriptor(n, 2'd0);
            @(negedge clk_rx);
        end

        if (failures == 0)
            $display("PASS rx_descriptor_tb: %0d descriptors", checks);
        else
            $display("rx_descriptor_tb: %0d failures in %0d descriptors", failures, checks);
        $finish;
    end

endmodule
