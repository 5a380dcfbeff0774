// Hash seed, displacement and path-length tables of the parser, two banks
module parser_tables (
    input  wire        clk,

    input  wire        tbl_we,
    input  wire [15:0] tbl_addr,
    input  wire [31:0] tbl_wdata,
    input  wire        commit_bank,

    input  wire        bank,
    output wire [31:0] seed,
    input  wire [5:0]  bucket,
    output wire [6:0]  displacement,
    output wire [63:0] path_lengths,
    output wire [7:0]  deepest_lengths
);

    // Table storage has no reset because the committed query must survive a
    // core reset.
    reg [31:0] seed_bank0;
    reg [31:0] seed_bank1;
    // Writes land in the shadow bank, and no record is parsed under that bank
    // while table writes are accepted, so the RAM needs no collision bypass.
    // The table is LUT RAM because the card's block RAM sites are nearly all
    // taken, and a full block RAM row crowds the routing around it.
    (* ram_style = "distributed", no_rw_check *)
    reg [6:0]  displacement_bank [0:127];
    reg [6:0]  displacement_read;
    reg [63:0] length_bank0;
    reg [63:0] length_bank1;

    // Both banks read as zero at power-on, as the device starts after
    // configuration, so a table the host never wrote has a defined value.
    integer entry;
    initial begin
        seed_bank0   = 32'd0;
        seed_bank1   = 32'd0;
        length_bank0 = 64'd0;
        length_bank1 = 64'd0;
        for (entry = 0; entry < 128; entry = entry + 1)
            displacement_bank[entry] = 7'd0;
    end

    wire shadow = ~commit_bank;

    // Write decode
    always @(posedge clk) begin
        if (tbl_we && tbl_addr == 16'h1040) begin
            if (shadow)
                seed_bank1 <= tbl_wdata;
            else
                seed_bank0 <= tbl_wdata;
        end
        if (tbl_we && tbl_addr[15:6] == 10'b0001_0000_00)
            displacement_bank[{shadow, tbl_addr[5:0]}] <= tbl_wdata[6:0];
    end

    // One enable per path length, so each one is written without a shifter
    integer p;
    always @(posedge clk)
        for (p = 0; p < 16; p = p + 1)
            if (tbl_we && tbl_addr == 16'h1080 + p[15:0]) begin
                if (shadow)
                    length_bank1[4*p +: 4] <= tbl_wdata[3:0];
                else
                    length_bank0[4*p +: 4] <= tbl_wdata[3:0];
            end

    // Deepest path length of each bank
    // A LUT-RAM copy of both banks' lengths is read by a free-running sweep,
    // one bank every 16 cycles, and the running maximum is kept at the end of
    // each bank's pass, so the value settles at most 48 cycles after the last
    // length write to its bank. Only a COMMIT, a later SPI word, makes the
    // shadow bank a record's bank. Words complete at least 32 SCK periods
    // apart, and the oversampled SCK takes two clk_ctrl cycles a period or
    // more, which is 1.28 us or 115 core cycles.
    (* ram_style = "distributed" *)
    reg [3:0] length_copy [0:31];
    reg [4:0] sweep;
    reg [3:0] sweep_max;
    reg [3:0] deepest_bank0;
    reg [3:0] deepest_bank1;

    initial begin
        sweep         = 5'd0;
        sweep_max     = 4'd0;
        deepest_bank0 = 4'd0;
        deepest_bank1 = 4'd0;
        for (entry = 0; entry < 32; entry = entry + 1)
            length_copy[entry] = 4'd0;
    end

    wire       length_write = tbl_we && tbl_addr[15:4] == 12'h108;
    wire [3:0] swept        = length_copy[sweep];
    wire [3:0] running      = sweep[3:0] == 4'd0 || swept > sweep_max ? swept : sweep_max;

    always @(posedge clk) begin
        if (length_write)
            length_copy[{shadow, tbl_addr[3:0]}] <= tbl_wdata[3:0];

        sweep     <= sweep + 5'd1;
        sweep_max <= running;
        if (sweep == 5'd15)
            deepest_bank0 <= running;
        if (sweep == 5'd31)
            deepest_bank1 <= running;
    end

    assign deepest_lengths = {deepest_bank1, deepest_bank0};

`ifndef SYNTHESIS
    // A bank is stale from a length write until a whole pass has run after
    // it, and the parser's record check reads the flags.
    /* verilator lint_off UNUSEDSIGNAL */ reg [1:0] deepest_stale; /* verilator lint_on UNUSEDSIGNAL */
    reg       pass_written;
    wire      swept_write = length_write && shadow == sweep[4];

    initial begin
        deepest_stale = 2'b00;
        pass_written  = 1'b0;
    end

    always @(posedge clk) begin
        pass_written <= (sweep[3:0] != 4'd0 && pass_written) || swept_write;
        if (sweep[3:0] == 4'd15 && !pass_written && !swept_write)
            deepest_stale[sweep[4]] <= 1'b0;
        if (length_write)
            deepest_stale[shadow] <= 1'b1;
    end
`endif

    // Read side
    // The displacement is read in every cycle and comes a cycle after its
    // bucket.
    always @(posedge clk)
        displacement_read <= displacement_bank[{bank, bucket}];

    assign seed         = bank ? seed_bank1 : seed_bank0;
    assign displacement = displacement_read;
    assign path_lengths = bank ? length_bank1 : length_bank0;

endmodule
