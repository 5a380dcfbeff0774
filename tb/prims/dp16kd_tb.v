// DP16KD model against a plain memory, one instance per configuration
`timescale 1ns / 1ps
module dp16kd_tb;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg running = 1'b0;

    // Configurations
    // The card maps x2, x9 and x18 RAMs in READBEFOREWRITE with an
    // asynchronous reset, and x36 RAMs with either reset mode, all without
    // the output register. The other widths and modes are checked too.
    wire [13:0] failures;
    wire [13:0] finished;

    dp16kd_check #(.WIDTH(2),  .WRITEMODE("READBEFOREWRITE"), .REGMODE("NOREG"),  .RESETMODE("ASYNC"), .SEED(1))
        x2_old     (.clk(clk), .running(running), .failed(failures[0]),  .finished(finished[0]));
    dp16kd_check #(.WIDTH(9),  .WRITEMODE("READBEFOREWRITE"), .REGMODE("NOREG"),  .RESETMODE("ASYNC"), .SEED(2))
        x9_old     (.clk(clk), .running(running), .failed(failures[1]),  .finished(finished[1]));
    dp16kd_check #(.WIDTH(18), .WRITEMODE("READBEFOREWRITE"), .REGMODE("NOREG"),  .RESETMODE("ASYNC"), .SEED(3))
        x18_old    (.clk(clk), .running(running), .failed(failures[2]),  .finished(finished[2]));
    dp16kd_check #(.WIDTH(36), .WRITEMODE("NORMAL"),          .REGMODE("NOREG"),  .RESETMODE("ASYNC"), .SEED(4))
        x36_async  (.clk(clk), .running(running), .failed(failures[3]),  .finished(finished[3]));
    dp16kd_check #(.WIDTH(36), .WRITEMODE("NORMAL"),          .REGMODE("NOREG"),  .RESETMODE("SYNC"),  .SEED(5))
        x36_sync   (.clk(clk), .running(running), .failed(failures[4]),  .finished(finished[4]));
    dp16kd_check #(.WIDTH(18), .WRITEMODE("NORMAL"),          .REGMODE("NOREG"),  .RESETMODE("SYNC"),  .SEED(6))
        x18_normal (.clk(clk), .running(running), .failed(failures[5]),  .finished(finished[5]));
    dp16kd_check #(.WIDTH(18), .WRITEMODE("WRITETHROUGH"),    .REGMODE("NOREG"),  .RESETMODE("SYNC"),  .SEED(7))
        x18_new    (.clk(clk), .running(running), .failed(failures[6]),  .finished(finished[6]));
    dp16kd_check #(.WIDTH(9),  .WRITEMODE("NORMAL"),          .REGMODE("OUTREG"), .RESETMODE("SYNC"),  .SEED(8))
        x9_normal_outreg (.clk(clk), .running(running), .failed(failures[7]),  .finished(finished[7]));
    dp16kd_check #(.WIDTH(9),  .WRITEMODE("WRITETHROUGH"),    .REGMODE("OUTREG"), .RESETMODE("ASYNC"), .SEED(9))
        x9_new_outreg    (.clk(clk), .running(running), .failed(failures[8]),  .finished(finished[8]));
    dp16kd_check #(.WIDTH(18), .WRITEMODE("READBEFOREWRITE"), .REGMODE("OUTREG"), .RESETMODE("ASYNC"), .SEED(10))
        x18_old_outreg   (.clk(clk), .running(running), .failed(failures[9]),  .finished(finished[9]));
    dp16kd_check #(.WIDTH(36), .WRITEMODE("NORMAL"),          .REGMODE("OUTREG"), .RESETMODE("SYNC"),  .SEED(11))
        x36_outreg       (.clk(clk), .running(running), .failed(failures[10]), .finished(finished[10]));
    dp16kd_check #(.WIDTH(2),  .WRITEMODE("WRITETHROUGH"),    .REGMODE("NOREG"),  .RESETMODE("SYNC"),  .SEED(12))
        x2_new           (.clk(clk), .running(running), .failed(failures[11]), .finished(finished[11]));
    dp16kd_check #(.WIDTH(1),  .WRITEMODE("NORMAL"),          .REGMODE("OUTREG"), .RESETMODE("ASYNC"), .SEED(13))
        x1_normal_outreg (.clk(clk), .running(running), .failed(failures[12]), .finished(finished[12]));
    dp16kd_check #(.WIDTH(4),  .WRITEMODE("READBEFOREWRITE"), .REGMODE("NOREG"),  .RESETMODE("SYNC"),  .SEED(14))
        x4_old           (.clk(clk), .running(running), .failed(failures[13]), .finished(finished[13]));

    // Initial contents
    // Two words of INITVAL_00 and one of INITVAL_3F, read back at x18
    wire [17:0] init_out;
    reg  [13:0] init_address = 14'd0;
    reg         init_failed = 1'b0;

    DP16KD #(
        .DATA_WIDTH_A (18),
        .DATA_WIDTH_B (18),
        .INITVAL_00   (320'h3ffff_00000_2a5a5),
        .INITVAL_3F   ({20'h15a5a, 300'h0})
    ) rom (
        .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
        .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0), .DIA7(1'b0), .DIA6(1'b0),
        .DIA5(1'b0), .DIA4(1'b0), .DIA3(1'b0), .DIA2(1'b0), .DIA1(1'b0), .DIA0(1'b0),
        .ADA13(init_address[13]), .ADA12(init_address[12]), .ADA11(init_address[11]),
        .ADA10(init_address[10]), .ADA9(init_address[9]), .ADA8(init_address[8]),
        .ADA7(init_address[7]), .ADA6(init_address[6]), .ADA5(init_address[5]),
        .ADA4(init_address[4]), .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b0), .ADA0(1'b0),
        .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(1'b0), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .DOA17(init_out[17]), .DOA16(init_out[16]), .DOA15(init_out[15]), .DOA14(init_out[14]),
        .DOA13(init_out[13]), .DOA12(init_out[12]), .DOA11(init_out[11]), .DOA10(init_out[10]),
        .DOA9(init_out[9]), .DOA8(init_out[8]), .DOA7(init_out[7]), .DOA6(init_out[6]),
        .DOA5(init_out[5]), .DOA4(init_out[4]), .DOA3(init_out[3]), .DOA2(init_out[2]),
        .DOA1(init_out[1]), .DOA0(init_out[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
        .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .ADB13(1'b0), .ADB12(1'b0), .ADB11(1'b0), .ADB10(1'b0), .ADB9(1'b0), .ADB8(1'b0),
        .ADB7(1'b0), .ADB6(1'b0), .ADB5(1'b0), .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0),
        .ADB1(1'b0), .ADB0(1'b0),
        .CEB(1'b0), .OCEB(1'b0), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOB17(), .DOB16(), .DOB15(), .DOB14(), .DOB13(), .DOB12(), .DOB11(), .DOB10(), .DOB9(),
        .DOB8(), .DOB7(), .DOB6(), .DOB5(), .DOB4(), .DOB3(), .DOB2(), .DOB1(), .DOB0()
    );

    task read_init(input [9:0] word, input [17:0] expected);
        begin
            @(negedge clk) init_address = {word, 4'd0};
            @(negedge clk);
            if (init_out !== expected) begin
                $display("FAIL dp16kd init: word %0d read %05x, expected %05x", word, init_out, expected);
                init_failed = 1'b1;
                if ($test$plusargs("stop"))
                    $fatal(1);
            end
        end
    endtask

    initial begin
        read_init(10'd0,    18'h2a5a5);
        read_init(10'd1,    18'h00000);
        read_init(10'd2,    18'h3ffff);
        read_init(10'd1023, 18'h15a5a);
        read_init(10'd3,    18'h00000);

        running = 1'b1;
        wait (&finished);
        if (|failures || init_failed) begin
            $display("FAIL dp16kd: %0d of 14 configurations failed, initial contents %s",
                     count_ones(failures), init_failed ? "wrong" : "right");
            $fatal(1);
        end
        $display("PASS dp16kd: 14 configurations and the initial contents");
        $finish;
    end

    function integer count_ones(input [13:0] bits);
        integer index;
        begin
            count_ones = 0;
            for (index = 0; index < 14; index = index + 1)
                count_ones = count_ones + bits[index];
        end
    endfunction

endmodule

// One DP16KD configuration under random traffic on both ports
module dp16kd_check #(
    parameter WIDTH     = 18,
    parameter WRITEMODE = "NORMAL",
    parameter REGMODE   = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter SEED      = 1
) (
    input  wire clk,
    input  wire running,
    output reg  failed,
    output reg  finished
);

    // Geometry
    // At x36 port A only writes and port B only reads.
    localparam WIDE        = WIDTH == 36;
    localparam DATA        = WIDE ? 18 : WIDTH;
    localparam UNIT_BITS   = WIDTH == 1 ? 0 : WIDTH == 2 ? 1 : WIDTH == 4 ? 2 : WIDTH == 9 ? 3 : WIDTH == 18 ? 4 : 5;
    localparam INDEX_BITS  = 14 - UNIT_BITS;
    localparam ENABLES     = WIDTH == 36 ? 4 : WIDTH == 18 ? 2 : 1;
    localparam WINDOW      = 24;
    localparam CYCLES      = 2000;

    localparam THROUGH     = WRITEMODE == "WRITETHROUGH";
    localparam OLD         = WRITEMODE == "READBEFOREWRITE";
    localparam OUTREG      = REGMODE == "OUTREG";
    localparam ASYNC       = RESETMODE == "ASYNC";

    // Stimulus
    reg                  enable_a, enable_b, write_a, write_b, output_enable_a, output_enable_b;
    reg                  reset_a, reset_b;
    reg [INDEX_BITS-1:0] index_a, index_b;
    reg [3:0]            bytes_a, bytes_b;
    reg [35:0]           data_a, data_b;

    // The low address bits are zero, or the byte enables at x18 and x36
    wire [13:0] address_a = ({{UNIT_BITS{1'b0}}, index_a} << UNIT_BITS) | (ENABLES > 1 ? bytes_a : 4'd0);
    wire [13:0] address_b = ({{UNIT_BITS{1'b0}}, index_b} << UNIT_BITS) | (ENABLES > 1 && !WIDE ? bytes_b : 4'd0);

    wire [17:0] pins_a = data_a[17:0];
    wire [17:0] pins_b = WIDE ? data_a[35:18] : data_b[17:0];
    wire [17:0] out_a, out_b;

    DP16KD #(
        .DATA_WIDTH_A (WIDTH),
        .DATA_WIDTH_B (WIDTH),
        .REGMODE_A    (REGMODE),
        .REGMODE_B    (REGMODE),
        .RESETMODE    (RESETMODE),
        .WRITEMODE_A  (WRITEMODE),
        .WRITEMODE_B  (WRITEMODE),
        .GSR          ("DISABLED")
    ) ram (
        .DIA17(pins_a[17]), .DIA16(pins_a[16]), .DIA15(pins_a[15]), .DIA14(pins_a[14]),
        .DIA13(pins_a[13]), .DIA12(pins_a[12]), .DIA11(pins_a[11]), .DIA10(pins_a[10]),
        .DIA9(pins_a[9]), .DIA8(pins_a[8]), .DIA7(pins_a[7]), .DIA6(pins_a[6]),
        .DIA5(pins_a[5]), .DIA4(pins_a[4]), .DIA3(pins_a[3]), .DIA2(pins_a[2]),
        .DIA1(pins_a[1]), .DIA0(pins_a[0]),
        .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
        .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]),
        .ADA5(address_a[5]), .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]),
        .ADA1(address_a[1]), .ADA0(address_a[0]),
        .CEA(enable_a), .OCEA(output_enable_a), .CLKA(clk), .WEA(write_a), .RSTA(reset_a),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .DOA17(out_a[17]), .DOA16(out_a[16]), .DOA15(out_a[15]), .DOA14(out_a[14]),
        .DOA13(out_a[13]), .DOA12(out_a[12]), .DOA11(out_a[11]), .DOA10(out_a[10]),
        .DOA9(out_a[9]), .DOA8(out_a[8]), .DOA7(out_a[7]), .DOA6(out_a[6]),
        .DOA5(out_a[5]), .DOA4(out_a[4]), .DOA3(out_a[3]), .DOA2(out_a[2]),
        .DOA1(out_a[1]), .DOA0(out_a[0]),
        .DIB17(pins_b[17]), .DIB16(pins_b[16]), .DIB15(pins_b[15]), .DIB14(pins_b[14]),
        .DIB13(pins_b[13]), .DIB12(pins_b[12]), .DIB11(pins_b[11]), .DIB10(pins_b[10]),
        .DIB9(pins_b[9]), .DIB8(pins_b[8]), .DIB7(pins_b[7]), .DIB6(pins_b[6]),
        .DIB5(pins_b[5]), .DIB4(pins_b[4]), .DIB3(pins_b[3]), .DIB2(pins_b[2]),
        .DIB1(pins_b[1]), .DIB0(pins_b[0]),
        .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
        .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]),
        .ADB5(address_b[5]), .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]),
        .ADB1(address_b[1]), .ADB0(address_b[0]),
        .CEB(enable_b), .OCEB(output_enable_b), .CLKB(clk), .WEB(write_b), .RSTB(reset_b),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOB17(out_b[17]), .DOB16(out_b[16]), .DOB15(out_b[15]), .DOB14(out_b[14]),
        .DOB13(out_b[13]), .DOB12(out_b[12]), .DOB11(out_b[11]), .DOB10(out_b[10]),
        .DOB9(out_b[9]), .DOB8(out_b[8]), .DOB7(out_b[7]), .DOB6(out_b[6]),
        .DOB5(out_b[5]), .DOB4(out_b[4]), .DOB3(out_b[3]), .DOB2(out_b[2]),
        .DOB1(out_b[1]), .DOB0(out_b[0])
    );

    // Reference
    // A plain memory of WIDTH-bit words with the documented port behavior.
    reg  [WIDTH-1:0] reference [0:WINDOW-1];
    reg  [WIDTH-1:0] latch_a, latch_b, register_a, register_b;
    wire [WIDTH-1:0] mask_a = byte_mask(bytes_a);
    wire [WIDTH-1:0] mask_b = byte_mask(bytes_b);
    wire [WIDTH-1:0] merged_a = (reference[index_a] & ~mask_a) | (data_a[WIDTH-1:0] & mask_a);
    wire [WIDTH-1:0] merged_b = (reference[index_b] & ~mask_b) | (data_b[WIDTH-1:0] & mask_b);
    integer          word;

    function [WIDTH-1:0] byte_mask(input [3:0] bytes);
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1)
                byte_mask[bit_index] = ENABLES == 1 ? 1'b1 : bytes[bit_index / 9];
        end
    endfunction

    initial begin
        for (word = 0; word < WINDOW; word = word + 1)
            reference[word] = {WIDTH{1'b0}};
        latch_a = {WIDTH{1'b0}};
        latch_b = {WIDTH{1'b0}};
        register_a = {WIDTH{1'b0}};
        register_b = {WIDTH{1'b0}};
    end

    wire async_a = ASYNC && reset_a;
    wire async_b = ASYNC && reset_b;

    always @(posedge clk) begin
        if (enable_a && write_a)
            reference[index_a] <= merged_a;
        if (enable_b && write_b && !WIDE)
            reference[index_b] <= merged_b;
    end

    always @(posedge clk or posedge async_a)
        if (reset_a) begin
            latch_a <= {WIDTH{1'b0}};
            register_a <= {WIDTH{1'b0}};
        end else begin
            if (enable_a && !WIDE && (!write_a || OLD))
                latch_a <= reference[index_a];
            else if (enable_a && !WIDE && THROUGH)
                latch_a <= merged_a;
            if (output_enable_a)
                register_a <= latch_a;
        end

    always @(posedge clk or posedge async_b)
        if (reset_b) begin
            latch_b <= {WIDTH{1'b0}};
            register_b <= {WIDTH{1'b0}};
        end else begin
            if (enable_b && (!write_b || WIDE || OLD))
                latch_b <= reference[index_b];
            else if (enable_b && THROUGH)
                latch_b <= merged_b;
            if (output_enable_b)
                register_b <= latch_b;
        end

    wire [WIDTH-1:0] expected_a = OUTREG ? register_a : latch_a;
    wire [WIDTH-1:0] expected_b = OUTREG ? register_b : latch_b;
    wire [35:0]      seen_b     = {out_b, out_a};
    wire [WIDTH-1:0] seen_a     = out_a[DATA-1:0];
    wire [WIDTH-1:0] seen_wide  = seen_b[WIDTH-1:0];

    // Traffic
    // Addresses stay in a small window so reads often hit written words. The
    // ports never touch the same word in one cycle, because the result of a
    // collision is not defined.
    integer seed = SEED;
    integer cycle;
    integer compared = 0;

    task compare;
        begin
            if (!WIDE && seen_a !== expected_a) begin
                $display("FAIL dp16kd %m: cycle %0d port A read %h, expected %h", cycle, seen_a, expected_a);
                failed = 1'b1;
            end
            if (WIDE ? seen_wide !== expected_b : out_b[DATA-1:0] !== expected_b) begin
                $display("FAIL dp16kd %m: cycle %0d port B read %h, expected %h", cycle, WIDE ? seen_wide : out_b[DATA-1:0],
                         expected_b);
                failed = 1'b1;
            end
            compared = compared + 1;
            if (failed && $test$plusargs("stop"))
                $fatal(1);
        end
    endtask

    initial begin
        failed = 1'b0;
        finished = 1'b0;
        {enable_a, enable_b, write_a, write_b, output_enable_a, output_enable_b} = 6'd0;
        {reset_a, reset_b} = 2'd0;
        {index_a, index_b, bytes_a, bytes_b} = 0;
        {data_a, data_b} = 72'd0;

        wait (running);
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            compare;

            enable_a = ($random(seed) & 7) != 0;
            enable_b = ($random(seed) & 7) != 0;
            write_a  = ($random(seed) & 1) != 0 && cycle < CYCLES - 200;
            write_b  = ($random(seed) & 3) == 0 && !WIDE;
            output_enable_a = ($random(seed) & 3) != 0;
            output_enable_b = ($random(seed) & 3) != 0;
            reset_a = ($random(seed) & 63) == 0;
            reset_b = ($random(seed) & 63) == 0;
            index_a = $unsigned($random(seed)) % WINDOW;
            index_b = $unsigned($random(seed)) % WINDOW;
            bytes_a = $random(seed);
            bytes_b = $random(seed);
            data_a  = {$random(seed), $random(seed)};
            data_b  = {$random(seed), $random(seed)};
            if (index_a == index_b && (write_a || write_b))
                enable_b = 1'b0;

            // An asynchronous reset must clear the outputs before the next edge
            #1 compare;
        end
        $display("dp16kd %m: %0d comparisons", compared);
        finished = 1'b1;
    end

endmodule
