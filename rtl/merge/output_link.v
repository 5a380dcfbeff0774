// Result merger, output FIFO, output framer and the storage credit streams
module output_link (
    input  wire         clk_core,
    input  wire         rst_core,
    input  wire         clk_tx,
    input  wire         rst_tx,
    input  wire         rst_tx_path,

    input  wire [3:0]   job_valid,
    output wire [3:0]   job_ready,
    input  wire [7:0]   job_kind,
    input  wire [3:0]   job_engine,
    input  wire [127:0] job_seq,
    input  wire [127:0] job_last_seq,
    input  wire [7:0]   job_flags,
    input  wire [15:0]  job_query_id,

    input  wire [7:0]   co_avail,
    input  wire [111:0] co_length,
    input  wire [7:0]   co_final,
    output wire [7:0]   co_start,
    input  wire [7:0]   co_valid,
    output wire [7:0]   co_ready,
    input  wire [511:0] co_data,
    input  wire [31:0]  co_count,
    input  wire [7:0]   co_last,

    input  wire         slot_ready,
    output wire [63:0]  slot_data,
    output wire [7:0]   slot_k,

    input  wire         tx_credit,
    output wire         tx_credit_seen,
    input  wire [127:0] rx_credit_limit,
    input  wire [3:0]   rx_credit_valid,
    output wire [3:0]   rx_credit,

    output wire         ev_tx_frame,
    output wire [13:0]  ev_tx_bytes,
    output wire         ev_tx_stall,
    output wire         ev_tx_resent
);

    wire        fifo_write;
    wire [63:0] fifo_write_data;
    wire        fifo_space;
    wire        fifo_commit;
    wire [13:0] fifo_commit_length;
    wire [31:0] fifo_commit_byte_count;
    wire        fifo_descriptor_space;

    merger merge (
        .clk_core               (clk_core),
        .rst_core               (rst_core),
        .job_valid              (job_valid),
        .job_ready              (job_ready),
        .job_kind               (job_kind),
        .job_engine             (job_engine),
        .job_seq                (job_seq),
        .job_last_seq           (job_last_seq),
        .job_flags              (job_flags),
        .job_query_id           (job_query_id),
        .co_avail               (co_avail),
        .co_length              (co_length),
        .co_final               (co_final),
        .co_start               (co_start),
        .co_valid               (co_valid),
        .co_ready               (co_ready),
        .co_data                (co_data),
        .co_count               (co_count),
        .co_last                (co_last),
        .fifo_write             (fifo_write),
        .fifo_write_data        (fifo_write_data),
        .fifo_space             (fifo_space),
        .fifo_commit            (fifo_commit),
        .fifo_commit_length     (fifo_commit_length),
        .fifo_commit_byte_count (fifo_commit_byte_count),
        .fifo_descriptor_space  (fifo_descriptor_space)
    );

    wire [4:0]  descriptor_write;
    wire [3:0]  descriptor_index;
    wire [13:0] descriptor_length;
    wire [31:0] descriptor_byte_count;
    wire [4:0]  descriptor_free;
    wire        read_enable;
    wire [10:0] read_address;
    wire [63:0] read_data;

    output_fifo fifo (
        .clk_core                 (clk_core),
        .rst_core                 (rst_core),
        .write                    (fifo_write),
        .write_data               (fifo_write_data),
        .space                    (fifo_space),
        .commit                   (fifo_commit),
        .commit_length            (fifo_commit_length),
        .commit_byte_count        (fifo_commit_byte_count),
        .descriptor_space         (fifo_descriptor_space),
        .clk_tx                   (clk_tx),
        .rst_tx_path              (rst_tx_path),
        .tx_descriptor_write      (descriptor_write),
        .tx_descriptor_index      (descriptor_index),
        .tx_descriptor_length     (descriptor_length),
        .tx_descriptor_byte_count (descriptor_byte_count),
        .tx_descriptor_free       (descriptor_free),
        .tx_read_enable           (read_enable),
        .tx_read_address          (read_address),
        .tx_read_data             (read_data)
    );

    tx_link link (
        .clk_tx                (clk_tx),
        .rst_tx                (rst_tx),
        .rst_tx_path           (rst_tx_path),
        .credit_line           (tx_credit),
        .tx_credit_seen        (tx_credit_seen),
        .descriptor_write      (descriptor_write),
        .descriptor_index      (descriptor_index),
        .descriptor_length     (descriptor_length),
        .descriptor_byte_count (descriptor_byte_count),
        .descriptor_free       (descriptor_free),
        .read_enable           (read_enable),
        .read_address          (read_address),
        .read_data             (read_data),
        .slot_ready            (slot_ready),
        .slot_data             (slot_data),
        .slot_k                (slot_k),
        .ev_tx_frame           (ev_tx_frame),
        .ev_tx_bytes           (ev_tx_bytes),
        .ev_tx_stall           (ev_tx_stall),
        .ev_tx_resent          (ev_tx_resent)
    );

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : storage_credit
            credit_tx serializer (
                .clk_tx      (clk_tx),
                .rst_tx      (rst_tx),
                .limit       (rx_credit_limit[32*p +: 32]),
                .limit_valid (rx_credit_valid[p]),
                .credit_line (rx_credit[p])
            );
        end
    endgenerate

endmodule
