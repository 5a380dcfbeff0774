// One filter engine: record ring, parser and value unit
//
// Records written by the dispatcher wait whole in the ring until the parser
// takes them in order. The value unit's verdict closes each record, and the
// ring then hands the verdict to the collector and keeps or frees the bytes.
module engine (
    input  wire         clk,
    input  wire         rst,

    input  wire         wr_valid,
    output wire         wr_ready,
    input  wire [1:0]   wr_kind,
    input  wire [31:0]  wr_data,
    input  wire [2:0]   wr_count,
    input  wire         wr_last,
    input  wire [31:0]  wr_seq,

    output wire         vd_valid,
    input  wire         vd_ready,
    output wire [2:0]   vd_kind,
    output wire         vd_malformed,
    output wire [31:0]  vd_seq,
    output wire [13:0]  vd_length,
    output wire [3:0]   vd_query_id,

    // A normal record of 8192 bytes is one chunk, so the length needs 14 bits.
    output wire         co_avail,
    output wire [13:0]  co_length,
    output wire         co_final,
    input  wire         co_start,
    output wire         co_valid,
    input  wire         co_ready,
    output wire [63:0]  co_data,
    output wire [3:0]   co_count,
    output wire         co_last,

    input  wire         tbl_we,
    input  wire [15:0]  tbl_addr,
    input  wire [31:0]  tbl_wdata,
    input  wire         commit_bank,
    input  wire [3:0]   commit_query_id,
    output wire         engine_bank,

    output wire         ks_en,
    output wire [8:0]   ks_addr,
    input  wire         ks_ready,
    input  wire [159:0] ks_data
);

    wire        ring_rec_valid;
    wire        ring_rec_ready;
    wire [13:0] ring_rec_addr;
    wire [13:0] ring_rec_length;
    wire        ring_rec_bank;
    wire        rec_valid;
    wire        rec_ready;
    wire [13:0] rec_addr;
    wire [13:0] rec_length;
    wire        rec_bank;
    wire        rd_en;
    wire [10:0] rd_addr;
    wire [63:0] rd_data;
    wire        sum_en;
    wire [9:0]  sum_addr;
    wire [13:0] sum_data;

    wire        ev_valid;
    wire        ev_ready;
    wire [2:0]  ev_kind;
    wire        ev_bank;
    wire [15:0] ev_paths;
    wire [2:0]  ev_vtype;
    wire [15:0] ev_data;
    wire [1:0]  ev_count;
    wire        ev_malformed;
    wire        ev_blank;

    wire        vu_valid;
    wire        vu_ready;
    wire [1:0]  vu_verdict;
    wire        vu_malformed;

    ring_store ring (
        .clk             (clk),
        .rst             (rst),
        .wr_valid        (wr_valid),
        .wr_ready        (wr_ready),
        .wr_kind         (wr_kind),
        .wr_data         (wr_data),
        .wr_count        (wr_count),
        .wr_last         (wr_last),
        .wr_seq          (wr_seq),
        .vd_valid        (vd_valid),
        .vd_ready        (vd_ready),
        .vd_kind         (vd_kind),
        .vd_malformed    (vd_malformed),
        .vd_seq          (vd_seq),
        .vd_length       (vd_length),
        .vd_query_id     (vd_query_id),
        .co_avail        (co_avail),
        .co_length       (co_length),
        .co_final        (co_final),
        .co_start        (co_start),
        .co_valid        (co_valid),
        .co_ready        (co_ready),
        .co_data         (co_data),
        .co_count        (co_count),
        .co_last         (co_last),
        .commit_bank     (commit_bank),
        .commit_query_id (commit_query_id),
        .engine_bank     (engine_bank),
        .rec_valid       (ring_rec_valid),
        .rec_ready       (ring_rec_ready),
        .rec_addr        (ring_rec_addr),
        .rec_length      (ring_rec_length),
        .rec_bank        (ring_rec_bank),
        .rd_en           (rd_en),
        .rd_addr         (rd_addr),
        .rd_data         (rd_data),
        .sum_en          (sum_en),
        .sum_addr        (sum_addr),
        .sum_data        (sum_data),
        .vu_valid        (vu_valid),
        .vu_ready        (vu_ready),
        .vu_verdict      (vu_verdict),
        .vu_malformed    (vu_malformed)
    );

    // Record offer stage
    // The ring and the parser of one engine can be placed far apart, and the
    // offer decision was the longest core path of the placed card, so the
    // offer crosses in a register. The ring refills it while the parser works
    // through the record before.
    reg        offer_full;
    reg [13:0] offer_addr;
    reg [13:0] offer_length;
    reg        offer_bank;

    assign ring_rec_ready = !offer_full;

    always @(posedge clk or posedge rst)
        if (rst)
            offer_full <= 1'b0;
        else if (!offer_full)
            offer_full <= ring_rec_valid;
        else if (rec_ready)
            offer_full <= 1'b0;

    always @(posedge clk)
        if (!offer_full) begin
            offer_addr   <= ring_rec_addr;
            offer_length <= ring_rec_length;
            offer_bank   <= ring_rec_bank;
        end

    assign rec_valid  = offer_full;
    assign rec_addr   = offer_addr;
    assign rec_length = offer_length;
    assign rec_bank   = offer_bank;

    parser parse (
        .clk          (clk),
        .rst          (rst),
        .tbl_we       (tbl_we),
        .tbl_addr     (tbl_addr),
        .tbl_wdata    (tbl_wdata),
        .commit_bank  (commit_bank),
        .rec_valid    (rec_valid),
        .rec_ready    (rec_ready),
        .rec_addr     (rec_addr),
        .rec_length   (rec_length),
        .rec_bank     (rec_bank),
        .rd_en        (rd_en),
        .rd_addr      (rd_addr),
        .rd_data      (rd_data),
        .sum_en       (sum_en),
        .sum_addr     (sum_addr),
        .sum_data     (sum_data),
        .ks_en        (ks_en),
        .ks_addr      (ks_addr),
        .ks_ready     (ks_ready),
        .ks_data      (ks_data),
        .ev_valid     (ev_valid),
        .ev_ready     (ev_ready),
        .ev_kind      (ev_kind),
        .ev_bank      (ev_bank),
        .ev_paths     (ev_paths),
        .ev_vtype     (ev_vtype),
        .ev_data      (ev_data),
        .ev_count     (ev_count),
        .ev_malformed (ev_malformed),
        .ev_blank     (ev_blank)
    );

    value_unit values (
        .clk          (clk),
        .rst          (rst),
        .ev_valid     (ev_valid),
        .ev_ready     (ev_ready),
        .ev_kind      (ev_kind),
        .ev_bank      (ev_bank),
        .ev_paths     (ev_paths),
        .ev_vtype     (ev_vtype),
        .ev_data      (ev_data),
        .ev_count     (ev_count),
        .ev_malformed (ev_malformed),
        .ev_blank     (ev_blank),
        .vu_valid     (vu_valid),
        .vu_ready     (vu_ready),
        .vu_verdict   (vu_verdict),
        .vu_malformed (vu_malformed),
        .tbl_we       (tbl_we),
        .tbl_addr     (tbl_addr),
        .tbl_wdata    (tbl_wdata),
        .commit_bank  (commit_bank)
    );

endmodule
