// Link receive port behind rx_phy, from frame slots to the engine pair and merger
//
// In clk_rx the framer checks each frame and writes it into the receive FIFO,
// and a good frame is committed by writing its descriptor and stepping the
// Gray-coded descriptor pointer by one. In clk_core the dispatcher cuts the
// committed payload into records for the two engines and frees credits slot by
// slot, and the collector returns jobs to the merger in arrival order.
module rx_port (
    input  wire         clk_rx,
    input  wire         rst_rx,
    input  wire         rst_rx_path,

    input  wire         slot_valid,
    input  wire [31:0]  slot_data,
    input  wire [3:0]   slot_k,
    input  wire         slot_error,
    input  wire         aligned,

    output wire [31:0]  credit_limit,
    output wire         credit_limit_valid,

    input  wire         clk_core,
    input  wire         rst_core,

    output wire [1:0]   wr_valid,
    input  wire [1:0]   wr_ready,
    output wire [3:0]   wr_kind,
    output wire [63:0]  wr_data,
    output wire [5:0]   wr_count,
    output wire [1:0]   wr_last,
    output wire [63:0]  wr_seq,

    input  wire [1:0]   vd_valid,
    output wire [1:0]   vd_ready,
    input  wire [5:0]   vd_kind,
    input  wire [1:0]   vd_malformed,
    input  wire [63:0]  vd_seq,
    /* verilator lint_off UNUSEDSIGNAL */
    // The merger takes record lengths from copy-out, so the collector has no use for them.
    input  wire [27:0]  vd_length,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]   vd_query_id,

    output wire         job_valid,
    input  wire         job_ready,
    output wire [1:0]   job_kind,
    output wire         job_engine,
    output wire [31:0]  job_seq,
    output wire [31:0]  job_last_seq,
    output wire [1:0]   job_flags,
    output wire [3:0]   job_query_id,

    input  wire         epoch_req,
    input  wire         down_req,
    output wire         down_ack,

    output wire         ev_record,
    output wire         ev_accepted,
    output wire         ev_host_evaluate,
    output wire         ev_rejected,
    output wire         ev_oversize,
    output wire         ev_frame,
    output wire         ev_frame_error,
    output wire         ev_stall,
    output wire         ev_lost,
    output wire [31:0]  ev_lost_count,
    output wire [9:0]   ev_bytes
);

    // Framer
    // The framer is on rst_rx, the port reset. The committed position, the
    // descriptor write pointer, the credit account and the discard count are
    // on rst_rx_path, the data-path reset in clk_rx, so a port reset leaves
    // them in place.
    wire        payload_write;
    wire [9:0]  payload_write_addr;
    wire [31:0] payload_write_data;
    wire        commit;
    wire        commit_store;
    wire [1:0]  commit_kind;
    wire        commit_gap;
    wire        discard;
    wire [9:0]  header_length;
    wire        header_first_valid;
    wire [8:0]  header_first_offset;
    wire [31:0] header_record_count;
    wire [31:0] header_byte_count;
    wire [31:0] header_credit_count;
    wire [3:0]  slot_base;
    wire [4:0]  free_slots;
    wire        queue_empty;
    wire        gap_found;

    rx_framer framer (
        .clk                 (clk_rx),
        .rst                 (rst_rx),
        .slot_valid          (slot_valid),
        .slot_data           (slot_data),
        .slot_k              (slot_k),
        .slot_error          (slot_error),
        .aligned             (aligned),
        .slot_base           (slot_base),
        .free_slots          (free_slots),
        .queue_empty         (queue_empty),
        .gap_found           (gap_found),
        .payload_write       (payload_write),
        .payload_addr        (payload_write_addr),
        .payload_data        (payload_write_data),
        .commit              (commit),
        .commit_store        (commit_store),
        .commit_kind         (commit_kind),
        .commit_gap          (commit_gap),
        .discard             (discard),
        .header_length       (header_length),
        .header_first_valid  (header_first_valid),
        .header_first_offset (header_first_offset),
        .header_record_count (header_record_count),
        .header_byte_count   (header_byte_count),
        .header_credit_count (header_credit_count)
    );

    // Committed position and credits
    wire        descriptor_write;
    wire [4:0]  descriptor_write_addr;
    wire [59:0] descriptor_write_data;
    wire [4:0]  write_pointer;
    wire [4:0]  discard_count;
    wire [4:0]  read_pointer_seen;
    wire [4:0]  freed_seen;

    rx_commit committed (
        .clk                 (clk_rx),
        .rst                 (rst_rx_path),
        .commit              (commit),
        .commit_store        (commit_store),
        .commit_kind         (commit_kind),
        .commit_gap          (commit_gap),
        .discard             (discard),
        .header_length       (header_length),
        .header_first_valid  (header_first_valid),
        .header_first_offset (header_first_offset),
        .header_record_count (header_record_count),
        .header_byte_count   (header_byte_count),
        .header_credit_count (header_credit_count),
        .read_pointer_seen   (read_pointer_seen),
        .freed_seen          (freed_seen),
        .slot_base           (slot_base),
        .free_slots          (free_slots),
        .queue_empty         (queue_empty),
        .descriptor_write    (descriptor_write),
        .descriptor_addr     (descriptor_write_addr),
        .descriptor_data     (descriptor_write_data),
        .write_pointer       (write_pointer),
        .discard_count       (discard_count),
        .gap_found           (gap_found),
        .credit_limit        (credit_limit),
        .credit_limit_valid  (credit_limit_valid)
    );

    // Receive FIFO
    wire        payload_read;
    wire [9:0]  payload_read_addr;
    wire [31:0] payload_read_data;
    wire [4:0]  descriptor_read_pointer;
    wire [59:0] descriptor_read_data;

    rx_payload_ram payload (
        .write_clk    (clk_rx),
        .write_enable (payload_write),
        .write_addr   (payload_write_addr),
        .write_data   (payload_write_data),
        .read_clk     (clk_core),
        .read_enable  (payload_read),
        .read_addr    (payload_read_addr),
        .read_data    (payload_read_data)
    );

    rx_descriptor_ram descriptors (
        .write_clk    (clk_rx),
        .write_enable (descriptor_write),
        .write_addr   (descriptor_write_addr),
        .write_data   (descriptor_write_data),
        .read_clk     (clk_core),
        .read_addr    (descriptor_read_pointer),
        .read_data    (descriptor_read_data)
    );

    // Crossings
    // Each of these counts steps by at most one per source cycle.
    wire [4:0] write_pointer_seen;
    wire [4:0] freed_count;
    wire [4:0] discard_seen;

    gray_sync #(.WIDTH(5)) write_pointer_sync (
        .src_clk   (clk_rx),
        .src_rst   (rst_rx_path),
        .src_count (write_pointer),
        .dst_clk   (clk_core),
        .dst_rst   (rst_core),
        .dst_count (write_pointer_seen)
    );

    gray_sync #(.WIDTH(5)) read_pointer_sync (
        .src_clk   (clk_core),
        .src_rst   (rst_core),
        .src_count (descriptor_read_pointer),
        .dst_clk   (clk_rx),
        .dst_rst   (rst_rx_path),
        .dst_count (read_pointer_seen)
    );

    gray_sync #(.WIDTH(5)) freed_sync (
        .src_clk   (clk_core),
        .src_rst   (rst_core),
        .src_count (freed_count),
        .dst_clk   (clk_rx),
        .dst_rst   (rst_rx_path),
        .dst_count (freed_seen)
    );

    gray_sync #(.WIDTH(5)) discard_sync (
        .src_clk   (clk_rx),
        .src_rst   (rst_rx_path),
        .src_count (discard_count),
        .dst_clk   (clk_core),
        .dst_rst   (rst_core),
        .dst_count (discard_seen)
    );

    // Dispatcher
    wire        order_push;
    wire [1:0]  order_kind;
    wire [31:0] loss_first;
    wire [31:0] loss_end;
    wire        order_room;
    wire        loss_room;
    wire [1:0]  entry_taken;
    wire        ev_mismatch;

    rx_dispatch dispatch (
        .clk                      (clk_core),
        .rst                      (rst_core),
        .descriptor_write_pointer (write_pointer_seen),
        .descriptor_read_pointer  (descriptor_read_pointer),
        .descriptor_data          (descriptor_read_data),
        .payload_read             (payload_read),
        .payload_addr             (payload_read_addr),
        .payload_data             (payload_read_data),
        .freed_count              (freed_count),
        .wr_valid                 (wr_valid),
        .wr_ready                 (wr_ready),
        .wr_kind                  (wr_kind),
        .wr_data                  (wr_data),
        .wr_count                 (wr_count),
        .wr_last                  (wr_last),
        .wr_seq                   (wr_seq),
        .order_push               (order_push),
        .order_kind               (order_kind),
        .loss_first               (loss_first),
        .loss_end                 (loss_end),
        .order_room               (order_room),
        .loss_room                (loss_room),
        .entry_taken              (entry_taken),
        .epoch_req                (epoch_req),
        .down_req                 (down_req),
        .down_ack                 (down_ack),
        .ev_record                (ev_record),
        .ev_frame                 (ev_frame),
        .ev_bytes                 (ev_bytes),
        .ev_mismatch              (ev_mismatch),
        .ev_stall                 (ev_stall)
    );

    // Collector
    rx_collect collect (
        .clk              (clk_core),
        .rst              (rst_core),
        .order_push       (order_push),
        .order_kind       (order_kind),
        .loss_first       (loss_first),
        .loss_end         (loss_end),
        .order_room       (order_room),
        .loss_room        (loss_room),
        .entry_taken      (entry_taken),
        .vd_valid         (vd_valid),
        .vd_ready         (vd_ready),
        .vd_kind          (vd_kind),
        .vd_malformed     (vd_malformed),
        .vd_seq           (vd_seq),
        .vd_query_id      (vd_query_id),
        .job_valid        (job_valid),
        .job_ready        (job_ready),
        .job_kind         (job_kind),
        .job_engine       (job_engine),
        .job_seq          (job_seq),
        .job_last_seq     (job_last_seq),
        .job_flags        (job_flags),
        .job_query_id     (job_query_id),
        .ev_accepted      (ev_accepted),
        .ev_host_evaluate (ev_host_evaluate),
        .ev_rejected      (ev_rejected),
        .ev_oversize      (ev_oversize),
        .ev_lost          (ev_lost),
        .ev_lost_count    (ev_lost_count)
    );

    // Frame errors
    // Discarded frames are counted in clk_rx and gaps found by byte_count in
    // the dispatcher. A discard that meets a mismatch pulse waits a cycle.
    reg [4:0] discard_counted;
    wire      discard_new = discard_seen != discard_counted;

    assign ev_frame_error = ev_mismatch || discard_new;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core)
            discard_counted <= 5'd0;
        else if (discard_new && !ev_mismatch)
            discard_counted <= discard_counted + 5'd1;

endmodule
