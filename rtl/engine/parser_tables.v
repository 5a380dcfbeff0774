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
    output wire [63:0] path_lengths
);

    // Table storage has no reset because the committed query must survive a
    // core reset.
    reg [31:0] seed_bank0;
    reg [31:0] seed_bank1;
    // Writes land in the shadow bank, and no record is parsed under that bank
    // while table writes are accepted, so the RAM needs no collision bypass.
    (* ram_style = "block", no_rw_check *)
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

    // Read side
    // The displacement is read in every cycle and comes a cycle after its
    // bucket.
    always @(posedge clk)
        displacement_read <= displacement_bank[{bank, bucket}];

    assign seed         = bank ? seed_bank1 : seed_bank0;
    assign displacement = displacement_read;
    assign path_lengths = bank ? length_bank1 : length_bank0;

endmodule
