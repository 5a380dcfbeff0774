// Key dictionary of an engine pair, shared by both parsers
//
// The store holds both banks of the dictionary as 512 words of 144 bits in four
// block RAMs. A 36-bit block RAM port exists only in pseudo dual-port mode, so
// the store has one write port and one read port, and the read port is shared
// by the two parsers and the table writes. A table write covers only 32 of the
// 144 bits, so each one reads its word as it arrives and writes it back merged
// two cycles later, which lets table writes come every cycle.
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

    output reg  [143:0] read_data
);

    reg [143:0] ram [0:511];

    // Dictionary writes
    // Words 2 to 7 of an entry are not stored. Words 0 and 8 to 11 land in
    // the entry's first RAM word, 1 and 12 to 15 in its second.
    wire       dictionary_write = tbl_we && tbl_addr[15:11] == 5'b00100
                                  && (tbl_addr[3:0] < 4'd2 || tbl_addr[3]);
    wire [8:0] write_word       = {~commit_bank, tbl_addr[10:4],
                                   tbl_addr[3:2] == 2'b11 || tbl_addr[3:0] == 4'd1};

    // Merge pipeline
    reg        waiting_valid;
    reg [8:0]  waiting_addr;
    reg [3:0]  waiting_slot;
    reg [31:0] waiting_data;
    reg        merge_valid;
    reg [8:0]  merge_addr;
    reg [3:0]  merge_slot;
    reg [31:0] merge_data;

    always @(posedge clk or posedge rst)
        if (rst) begin
            waiting_valid <= 1'b0;
            merge_valid   <= 1'b0;
        end else begin
            waiting_valid <= dictionary_write;
            merge_valid   <= waiting_valid;
        end

    always @(posedge clk) begin
        waiting_addr <= write_word;
        waiting_slot <= tbl_addr[3:0];
        waiting_data <= tbl_wdata;
        merge_addr   <= waiting_addr;
        merge_slot   <= waiting_slot;
        merge_data   <= waiting_data;
    end

    // The two merges before this one reach the RAM too late for its read, so
    // their words are forwarded when the address matches, the newer first.
    reg         last_valid;
    reg [8:0]   last_addr;
    reg [143:0] last_word;
    reg         before_valid;
    reg [8:0]   before_addr;
    reg [143:0] before_word;
    reg [143:0] merged;

    always @* begin
        if (last_valid && last_addr == merge_addr)
            merged = last_word;
        else if (before_valid && before_addr == merge_addr)
            merged = before_word;
        else
            merged = read_data;
        case (merge_slot)
            4'd0:    merged[143:128] = {5'b0, merge_data[15], merge_data[11:8], merge_data[5:0]};
            4'd1:    merged[143:128] = merge_data[15:0];
            default: merged[32*merge_slot[1:0] +: 32] = merge_data;
        endcase
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            last_valid   <= 1'b0;
            before_valid <= 1'b0;
        end else begin
            last_valid   <= merge_valid;
            before_valid <= last_valid;
        end

    always @(posedge clk) begin
        last_addr   <= merge_addr;
        last_word   <= merged;
        before_addr <= last_addr;
        before_word <= last_word;
    end

    // Read arbitration
    // A table write takes the read port in the cycle it arrives, and the
    // parsers take turns when both ask.
    reg  turn;
    assign a_ready = !dictionary_write && (!b_en || !turn);
    assign b_ready = !dictionary_write && (!a_en || turn);

    wire       read_any  = dictionary_write || (a_en && a_ready) || (b_en && b_ready);
    wire [8:0] read_addr = dictionary_write ? write_word : (a_en && a_ready) ? a_addr : b_addr;

    always @(posedge clk or posedge rst)
        if (rst)
            turn <= 1'b0;
        else if (a_en && b_en && !dictionary_write)
            turn <= !turn;

    // Two-cycle read, merged write
    reg [143:0] read_word;

    always @(posedge clk) begin
        if (merge_valid)
            ram[merge_addr] <= merged;
        if (read_any)
            read_word <= ram[read_addr];
        read_data <= read_word;
    end

endmodule
