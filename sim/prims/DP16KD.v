// Behavioral DP16KD for simulation, GSR and reset release not modeled
`timescale 1ns / 1ps
module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    /* verilator lint_off UNUSEDPARAM */
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter GSR                 = "ENABLED",
    parameter INIT_DATA           = "STATIC",
    /* verilator lint_on UNUSEDPARAM */
    parameter [319:0] INITVAL_00 = 320'h0,
    parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0,
    parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0,
    parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0,
    parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0,
    parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0,
    parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0,
    parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0,
    parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0,
    parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0,
    parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0,
    parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0,
    parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0,
    parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0,
    parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0,
    parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0,
    parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0,
    parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0,
    parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0,
    parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0,
    parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0,
    parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0,
    parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0,
    parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0,
    parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0,
    parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0,
    parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0,
    parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0,
    parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0,
    parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0,
    parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0,
    parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0,
    parameter [319:0] INITVAL_3F = 320'h0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
                DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2,
                ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6,
                DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6,
                DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2,
                ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6,
                DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // Configuration
    /* verilator lint_off WIDTHEXPAND */
    localparam WIDTH       = DATA_WIDTH_A;
    localparam WIDE        = WIDTH == 36;
    localparam THROUGH_A   = WRITEMODE_A == "WRITETHROUGH";
    localparam THROUGH_B   = WRITEMODE_B == "WRITETHROUGH";
    localparam OLD_A       = WRITEMODE_A == "READBEFOREWRITE";
    localparam OLD_B       = WRITEMODE_B == "READBEFOREWRITE";
    localparam OUTREG_A    = REGMODE_A == "OUTREG";
    localparam OUTREG_B    = REGMODE_B == "OUTREG";
    localparam ASYNC_RESET = RESETMODE == "ASYNC";
    localparam INVERT_A    = CLKAMUX == "INV";
    localparam INVERT_B    = CLKBMUX == "INV";

    localparam LEGAL_MODES = (THROUGH_A || OLD_A || WRITEMODE_A == "NORMAL")
                          && (THROUGH_B || OLD_B || WRITEMODE_B == "NORMAL")
                          && (OUTREG_A || REGMODE_A == "NOREG") && (OUTREG_B || REGMODE_B == "NOREG")
                          && (ASYNC_RESET || RESETMODE == "SYNC");
    /* verilator lint_on WIDTHEXPAND */

    function legal_width(input integer width);
        legal_width = width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
    endfunction

    // Mixed port widths are not modeled, because the card uses none
    initial begin
        if (!legal_width(WIDTH) || DATA_WIDTH_B != WIDTH || !LEGAL_MODES)
            $fatal(1, "DP16KD %m: unsupported configuration, widths %0d and %0d", DATA_WIDTH_A, DATA_WIDTH_B);
    end

    // Array and initial contents
    // The array is held as 1024 words of 18 bits. A narrow word is a field of
    // an 18-bit word picked by the low address bits, and the ninth bits are
    // reached only at x9 and wider. A 36-bit word is the pair of 18-bit words
    // 2w and 2w + 1, low half first. INITVAL strings and the Yosys block RAM
    // mapping use the same layout.
    localparam [20479:0] INITVAL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    /* verilator lint_off MULTIDRIVEN */
    reg [17:0] memory [0:1023];
    /* verilator lint_on MULTIDRIVEN */

    integer word;
    initial
        for (word = 0; word < 1024; word = word + 1)
            memory[word] = INITVAL[(word / 16) * 320 + (word % 16) * 20 +: 18];

    // Narrow word fields
    /* verilator lint_off UNUSEDSIGNAL */
    function integer field_offset(input integer width, input [13:0] address);
    /* verilator lint_on UNUSEDSIGNAL */
        case (width)
            1:       field_offset = address[3] * 9 + address[2] * 4 + address[1] * 2 + {31'd0, address[0]};
            2:       field_offset = address[3] * 9 + address[2] * 4 + address[1] * 2;
            4:       field_offset = address[3] * 9 + address[2] * 4;
            9:       field_offset = address[3] * 9;
            default: field_offset = 0;
        endcase
    endfunction

    // At x18 the two low address bits are the byte enables
    function [17:0] field_mask(input integer width, input [13:0] address);
        if (width >= 18)
            field_mask = {{9{address[1]}}, {9{address[0]}}};
        else
            field_mask = ((18'd1 << width) - 18'd1) << field_offset(width, address);
    endfunction

    function [17:0] field_read(input integer width, input [13:0] address, input [17:0] stored);
        field_read = (stored >> field_offset(width, address)) & ((18'd1 << width) - 18'd1);
    endfunction

    function [17:0] field_merge(input integer width, input [13:0] address, input [17:0] stored,
                                input [17:0] data);
        field_merge = (stored & ~field_mask(width, address))
                    | ((data << field_offset(width, address)) & field_mask(width, address));
    endfunction

    // Port pins
    wire [17:0] data_a, data_b;
    wire [13:0] address_a, address_b;

    assign data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
                     DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    assign data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6,
                     DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2,
                        ADA1, ADA0};
    assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2,
                        ADB1, ADB0};

    wire clock_a = INVERT_A ? ~CLKA : CLKA;
    wire clock_b = INVERT_B ? ~CLKB : CLKB;

    wire enable_a = CEA && {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    wire enable_b = CEB && {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

    wire async_reset_a = ASYNC_RESET && RSTA;
    wire async_reset_b = ASYNC_RESET && RSTB;
    wire sync_reset_a  = !ASYNC_RESET && RSTA;
    wire sync_reset_b  = !ASYNC_RESET && RSTB;

    // Read and write fields
    wire [9:0]  word_a    = address_a[13:4];
    wire [9:0]  word_b    = address_b[13:4];
    wire [17:0] mask_a    = field_mask(WIDTH, address_a);
    wire [17:0] mask_b    = field_mask(WIDTH, address_b);
    wire [17:0] aligned_a = field_merge(WIDTH, address_a, 18'd0, data_a);
    wire [17:0] aligned_b = field_merge(WIDTH, address_b, 18'd0, data_b);
    wire [17:0] old_a     = field_read(WIDTH, address_a, memory[word_a]);
    wire [17:0] old_b     = field_read(WIDTH, address_b, memory[word_b]);
    wire [17:0] new_a     = field_read(WIDTH, address_a, (memory[word_a] & ~mask_a) | aligned_a);
    wire [17:0] new_b     = field_read(WIDTH, address_b, (memory[word_b] & ~mask_b) | aligned_b);

    // The x36 mode writes on A with ADA[3:0] as byte enables and reads on B
    wire [9:0]  pair_a      = {address_a[13:5], 1'b0};
    wire [9:0]  pair_b      = {address_b[13:5], 1'b0};
    wire [35:0] wide_data_a = {data_b, data_a};
    wire [35:0] wide_mask_a = {{9{address_a[3]}}, {9{address_a[2]}}, {9{address_a[1]}}, {9{address_a[0]}}};
    wire [35:0] wide_old_b  = {memory[pair_b | 10'd1], memory[pair_b]};

    // Writes
    // Every bit is written alone, so the two ports can write different fields
    // of one 18-bit word in the same cycle.
    integer bit_a, bit_b;

    always @(posedge clock_a)
        if (enable_a && WEA) begin
            if (WIDE) begin
                for (bit_a = 0; bit_a < 36; bit_a = bit_a + 1)
                    if (wide_mask_a[bit_a])
                        memory[bit_a < 18 ? pair_a : pair_a | 10'd1][bit_a % 18] <= wide_data_a[bit_a];
            end else begin
                for (bit_a = 0; bit_a < 18; bit_a = bit_a + 1)
                    if (mask_a[bit_a])
                        memory[word_a][bit_a] <= aligned_a[bit_a];
            end
        end

    always @(posedge clock_b)
        if (enable_b && WEB && !WIDE)
            for (bit_b = 0; bit_b < 18; bit_b = bit_b + 1)
                if (mask_b[bit_b])
                    memory[word_b][bit_b] <= aligned_b[bit_b];

    // Read latches
    // A synchronous reset acts whatever the clock enable, and a write in the
    // same cycle still reaches the array.
    reg [17:0] latch_a;
    reg [35:0] latch_b;

    initial begin
        latch_a = 18'd0;
        latch_b = 36'd0;
    end

    always @(posedge clock_a or posedge async_reset_a)
        if (async_reset_a || sync_reset_a)
            latch_a <= 18'd0;
        else if (enable_a && !WIDE) begin
            if (!WEA || OLD_A)
                latch_a <= old_a;
            else if (THROUGH_A)
                latch_a <= new_a;
        end

    always @(posedge clock_b or posedge async_reset_b)
        if (async_reset_b || sync_reset_b)
            latch_b <= 36'd0;
        else if (enable_b) begin
            if (WIDE)
                latch_b <= wide_old_b;
            else if (!WEB || OLD_B)
                latch_b <= {18'd0, old_b};
            else if (THROUGH_B)
                latch_b <= {18'd0, new_b};
        end

    // Output registers
    reg [17:0] register_a;
    reg [35:0] register_b;

    initial begin
        register_a = 18'd0;
        register_b = 36'd0;
    end

    always @(posedge clock_a or posedge async_reset_a)
        if (async_reset_a || sync_reset_a)
            register_a <= 18'd0;
        else if (OCEA)
            register_a <= latch_a;

    always @(posedge clock_b or posedge async_reset_b)
        if (async_reset_b || sync_reset_b)
            register_b <= 36'd0;
        else if (OCEB)
            register_b <= latch_b;

    // Outputs
    // At x36 DOA carries the low half of the B read and DOB the high half.
    wire [17:0] out_a = OUTREG_A ? register_a : latch_a;
    wire [35:0] out_b = OUTREG_B ? register_b : latch_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
            DOA4, DOA3, DOA2, DOA1, DOA0} =
        WIDE ? out_b[17:0] : out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
            DOB4, DOB3, DOB2, DOB1, DOB0} =
        WIDE ? out_b[35:18] : out_b[17:0];

endmodule
