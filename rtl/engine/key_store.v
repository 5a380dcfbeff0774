// Key dictionary of an engine pair, shared by both parsers
//
// The store holds both banks of the dictionary as 512 words of 160 bits. The
// key bytes sit in four block RAMs of 32 bits and the entry fields in a fifth.
// An entry's first field word holds level, length and path mask together, so
// a key of up to 16 bytes needs one read. Every table write lands whole in one
// RAM or in one half of a field word, and no word is read back and merged. The
// single read port is shared by the two parsers, and it is still refused in the
// cycle a table write lands so that ks_ready keeps its meaning.
module key_store (
    input  wire         clk,
    input  wire         rst,

    input  wire         tbl_we,
    input  wire [15:0]  tbl_addr,
    input  wire [31:0]  tbl_wdata,
    input  wire         commit_bank,

    input  wire         a_en,
    input  wire [8:0]   a_addr,
    output wire         a_ready,

    input  wire         b_en,
    input  wire [8:0]   b_addr,
    output wire         b_ready,

    output reg  [159:0] read_data,
    output reg  [159:0] b_read_data
);

    // A read and a write of one word in the same cycle are left undefined,
    // which saves a collision bypass on every bit. Writes go to the shadow
    // bank, and no engine reads that bank while table writes are accepted.
    (* no_rw_check *)
    reg [31:0] key_ram0 [0:511];
    (* no_rw_check *)
    reg [31:0] key_ram1 [0:511];
    (* no_rw_check *)
    reg [31:0] key_ram2 [0:511];
    (* no_rw_check *)
    reg [31:0] key_ram3 [0:511];
    (* no_rw_check *)
    reg [31:0] field_ram [0:511];

    // Both banks read as zero at power-on, as the block RAMs do after
    // configuration, so a word the host never wrote has a defined value.
    integer word;
    initial
        for (word = 0; word < 512; word = word + 1) begin
            key_ram0[word]  = 32'd0;
            key_ram1[word]  = 32'd0;
            key_ram2[word]  = 32'd0;
            key_ram3[word]  = 32'd0;
            field_ram[word] = 32'd0;
        end

    // Dictionary writes
    // Words 2 to 7 of an entry are not stored. Words 0, 1 and 8 to 11 land in
    // the entry's first RAM word, 12 to 15 in its second.
    wire       dictionary_write = tbl_we && tbl_addr[15:11] == 5'b00100
                                  && (tbl_addr[3:0] < 4'd2 || tbl_addr[3]);
    wire [8:0] write_word       = {~commit_bank, tbl_addr[10:4], tbl_addr[3:2] == 2'b11};

    // Registered write
    reg        write_valid;
    reg [8:0]  write_addr;
    reg [2:0]  write_slot;
    reg [31:0] write_data;

    always @(posedge clk or posedge rst)
        if (rst)
            write_valid <= 1'b0;
        else
            write_valid <= dictionary_write;

    always @(posedge clk) begin
        write_addr <= write_word;
        write_slot <= {tbl_addr[3], tbl_addr[1:0]};
        write_data <= tbl_wdata;
    end

    wire        fields_write = write_valid && !write_slot[2] && !write_slot[0];
    wire        mask_write   = write_valid && !write_slot[2] && write_slot[0];
    wire [15:0] fields_data  = {5'b0, write_data[15], write_data[11:8], write_data[5:0]};
    wire [3:0]  key_write;

    assign key_write[0] = write_valid && write_slot[2] && write_slot[1:0] == 2'd0;
    assign key_write[1] = write_valid && write_slot[2] && write_slot[1:0] == 2'd1;
    assign key_write[2] = write_valid && write_slot[2] && write_slot[1:0] == 2'd2;
    assign key_write[3] = write_valid && write_slot[2] && write_slot[1:0] == 2'd3;

    // Read arbitration
    // The parsers take turns when both ask. A read is refused in the cycle of
    // the registered write rather than in the cycle the table bus asks, because
    // the address decode from the pair's table bus register ran on through
    // ks_ready into the parser's key staging.
    reg  turn;
    assign a_ready = !write_valid && (!b_en || !turn);
    assign b_ready = !write_valid && (!a_en || turn);

    wire       read_any  = (a_en && a_ready) || (b_en && b_ready);
    wire [8:0] read_addr = (a_en && a_ready) ? a_addr : b_addr;

    always @(posedge clk or posedge rst)
        if (rst)
            turn <= 1'b0;
        else if (a_en && b_en && !write_valid)
            turn <= !turn;

    // Two-cycle read
    reg [159:0] read_word;

    always @(posedge clk) begin
        if (key_write[0])
            key_ram0[write_addr] <= write_data;
        if (read_any)
            read_word[31:0] <= key_ram0[read_addr];
    end

    always @(posedge clk) begin
        if (key_write[1])
            key_ram1[write_addr] <= write_data;
        if (read_any)
            read_word[63:32] <= key_ram1[read_addr];
    end

    always @(posedge clk) begin
        if (key_write[2])
            key_ram2[write_addr] <= write_data;
        if (read_any)
            read_word[95:64] <= key_ram2[read_addr];
    end

    always @(posedge clk) begin
        if (key_write[3])
            key_ram3[write_addr] <= write_data;
        if (read_any)
            read_word[127:96] <= key_ram3[read_addr];
    end

    always @(posedge clk) begin
        if (fields_write)
            field_ram[write_addr][15:0] <= fields_data;
        if (mask_write)
            field_ram[write_addr][31:16] <= write_data[15:0];
        if (read_any)
            read_word[159:128] <= field_ram[read_addr];
    end

    // Output copies
    // Each parser has its own copy, so the placer can put each next to its
    // compare. The shared copy was the longest path of the engine pair placed
    // alone, with most of its delay in the route to the farther engine. keep
    // stops synthesis from merging the two.
    (* keep *)
    always @(posedge clk) begin
        read_data   <= read_word;
        b_read_data <= read_word;
    end

endmodule
