// Record ring of one engine with its indexer, bookkeeping and copy-out
//
// The ring holds 16 KB as 2048 words of eight bytes, one block RAM per byte
// lane, and the dispatcher writes half a word per beat. The indexer writes a
// summary of every 16-byte block into its own block RAM. The parser owns the
// ring's read port whenever it asks and copy-out takes the cycles it leaves.
// Both reads return two cycles after the request.
module ring_store (
    input  wire        clk,
    input  wire        rst,

    input  wire        wr_valid,
    output wire        wr_ready,
    input  wire [1:0]  wr_kind,
    input  wire [31:0] wr_data,
    input  wire [2:0]  wr_count,
    input  wire        wr_last,
    input  wire [31:0] wr_seq,

    output wire        vd_valid,
    input  wire        vd_ready,
    output wire [2:0]  vd_kind,
    output wire        vd_malformed,
    output wire [31:0] vd_seq,
    output wire [13:0] vd_length,
    output wire [3:0]  vd_query_id,

    output wire        co_avail,
    output wire [13:0] co_length,
    output wire        co_final,
    input  wire        co_start,
    output wire        co_valid,
    input  wire        co_ready,
    output wire [63:0] co_data,
    output wire [3:0]  co_count,
    output wire        co_last,

    input  wire        commit_bank,
    input  wire [3:0]  commit_query_id,
    output wire        engine_bank,

    output wire        rec_valid,
    input  wire        rec_ready,
    output wire [13:0] rec_addr,
    output wire [13:0] rec_length,
    output wire        rec_bank,
    input  wire        rd_en,
    input  wire [10:0] rd_addr,
    output reg  [63:0] rd_data,
    input  wire        sum_en,
    input  wire [9:0]  sum_addr,
    output reg  [13:0] sum_data,

    input  wire        vu_valid,
    output wire        vu_ready,
    input  wire [1:0]  vu_verdict,
    input  wire        vu_malformed
);

    genvar lane;

    wire        data_beat;
    wire [13:2] beat_pointer;
    wire        record_first;
    wire        record_close;
    wire        block_end;
    wire        record_done;
    wire        summary_write;
    wire [9:0]  summary_addr;
    wire [13:0] summary_data;
    wire        chunk_start;
    wire [10:0] chunk_word;
    wire        beat_taken;
    wire        chunk_done;
    wire        copy_request;
    wire [10:0] copy_word;

    // Bookkeeping
    ring_control control (
        .clk             (clk),
        .rst             (rst),
        .wr_valid        (wr_valid),
        .wr_ready        (wr_ready),
        .wr_kind         (wr_kind),
        .wr_count        (wr_count),
        .wr_last         (wr_last),
        .wr_seq          (wr_seq),
        .data_beat       (data_beat),
        .beat_pointer    (beat_pointer),
        .record_first    (record_first),
        .record_close    (record_close),
        .block_end       (block_end),
        .record_done     (record_done),
        .commit_bank     (commit_bank),
        .commit_query_id (commit_query_id),
        .engine_bank     (engine_bank),
        .rec_valid       (rec_valid),
        .rec_ready       (rec_ready),
        .rec_addr        (rec_addr),
        .rec_length      (rec_length),
        .rec_bank        (rec_bank),
        .vu_valid        (vu_valid),
        .vu_ready        (vu_ready),
        .vu_verdict      (vu_verdict),
        .vu_malformed    (vu_malformed),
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
        .chunk_start     (chunk_start),
        .chunk_word      (chunk_word),
        .beat_taken      (beat_taken),
        .chunk_done      (chunk_done)
    );

    // Byte lanes
    wire        ring_read  = rd_en || copy_request;
    wire [10:0] ring_word  = rd_en ? rd_addr : copy_word;
    wire [63:0] lane_data;
    reg         ring_read_done;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            localparam HALF = lane / 4;

            ring_ram #(
                .WIDTH      (8),
                .ADDR_WIDTH (11)
            ) lane_memory (
                .clk          (clk),
                .write_enable (data_beat && beat_pointer[2] == HALF[0]),
                .write_addr   (beat_pointer[13:3]),
                .write_data   (wr_data[8 * (lane % 4) +: 8]),
                .read_enable  (ring_read),
                .read_addr    (ring_word),
                .read_data    (lane_data[8 * lane +: 8])
            );
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst)
            ring_read_done <= 1'b0;
        else
            ring_read_done <= ring_read;

    always @(posedge clk)
        if (ring_read_done)
            rd_data <= lane_data;

    // Block summaries
    wire [13:0] summary_read;
    reg         summary_read_done;

    indexer index (
        .clk            (clk),
        .rst            (rst),
        .beat_valid     (data_beat),
        .beat_data      (wr_data),
        .beat_count     (wr_count),
        .beat_first     (record_first),
        .beat_offset    (beat_pointer[3:2]),
        .beat_block     (beat_pointer[13:4]),
        .beat_block_end (block_end),
        .record_close   (record_close),
        .summary_write  (summary_write),
        .summary_addr   (summary_addr),
        .summary_data   (summary_data),
        .record_done    (record_done)
    );

    ring_ram #(
        .WIDTH      (14),
        .ADDR_WIDTH (10)
    ) summaries (
        .clk          (clk),
        .write_enable (summary_write),
        .write_addr   (summary_addr),
        .write_data   (summary_data),
        .read_enable  (sum_en),
        .read_addr    (sum_addr),
        .read_data    (summary_read)
    );

    always @(posedge clk or posedge rst)
        if (rst)
            summary_read_done <= 1'b0;
        else
            summary_read_done <= sum_en;

    always @(posedge clk)
        if (summary_read_done)
            sum_data <= summary_read;

    // Copy-out
    copy_out copy (
        .clk          (clk),
        .rst          (rst),
        .chunk_start  (chunk_start),
        .chunk_word   (chunk_word),
        .chunk_length (co_length),
        .read_request (copy_request),
        .read_word    (copy_word),
        .read_grant   (!rd_en),
        .ring_data    (rd_data),
        .co_valid     (co_valid),
        .co_ready     (co_ready),
        .co_data      (co_data),
        .co_count     (co_count),
        .co_last      (co_last),
        .beat_taken   (beat_taken),
        .chunk_done   (chunk_done)
    );

endmodule
