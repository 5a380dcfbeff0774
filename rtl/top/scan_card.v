// Scan-offload card top level. Four storage ports feed four engine pairs, the
// merger returns accepted records on the output link, and the register port
// loads queries over SPI. Every domain gets its own reset, released in its own
// clock, and the data-path reset also holds the ports and the transmit side.
module scan_card (
    input  wire [3:0]  rx_clk_p,
    input  wire [15:0] rx_lane_p,
    output wire [3:0]  rx_credit_p,

    output wire        tx_clk_p,
    output wire [7:0]  tx_lane_p,
    input  wire        tx_credit_p,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,

    input  wire        osc_25m,
    output wire [3:0]  status_led
);

    // clocks
    wire eclk_tx;
    wire clk_tx;
    wire clk_core;
    wire clk_ctrl;
    wire tx_locked;
    wire core_locked;

    card_clocks clocks (
        .osc_25m    (osc_25m),
        .eclk_tx    (eclk_tx),
        .clk_tx     (clk_tx),
        .clk_core   (clk_core),
        .clk_ctrl   (clk_ctrl),
        .tx_locked  (tx_locked),
        .core_locked(core_locked)
    );

    // resets
    wire       soft_rst_core;
    wire [3:0] soft_rst_port;
    wire       soft_rst_tx;
    wire [3:0] retrain_rst_port;

    wire power_on      = !core_locked || !tx_locked;
    wire datapath_hold = power_on || soft_rst_core;

    wire       rst_ctrl;
    wire       rst_core;
    wire [3:0] rst_core_port;
    wire [3:0] rst_core_pair;
    wire       rst_core_registers;
    wire       rst_core_por;
    wire       rst_tx;
    wire       rst_tx_path;

    reset_sync ctrl_reset     (.clk(clk_ctrl), .rst_in(!core_locked),               .rst_out(rst_ctrl));
    reset_sync core_por_reset (.clk(clk_core), .rst_in(power_on),                   .rst_out(rst_core_por));
    reset_sync tx_reset       (.clk(clk_tx),   .rst_in(datapath_hold || soft_rst_tx), .rst_out(rst_tx));
    reset_sync tx_path_reset  (.clk(clk_tx),   .rst_in(datapath_hold),              .rst_out(rst_tx_path));

    // The core reset drives about 14,000 flip-flops, so each storage port,
    // engine pair, the output side (rst_core) and the register port take a
    // copy of their own.
    wire [3:0] rst_core_pair_fabric;

    reset_sync #(.COPIES(10)) core_reset (
        .clk    (clk_core),
        .rst_in (datapath_hold),
        .rst_out({rst_core_registers, rst_core, rst_core_pair_fabric, rst_core_port})
    );

    // A pair reset reaches about 2,800 flip-flops across its band. In the
    // fabric these were the nets that the router ripped up and routed again
    // most often, so each one is driven onto a global network.
    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : pair_reset
            DCCA buffer (.CLKI(rst_core_pair_fabric[pair]), .CE(1'b1), .CLKO(rst_core_pair[pair]));
        end
    endgenerate

    // storage ports
    wire [3:0]   clk_rx;
    wire [3:0]   rst_rx;
    wire [3:0]   rst_rx_path;
    wire [275:0] training_rx;
    wire [275:0] training_ctrl;
    wire [3:0]   training_update;
    wire [3:0]   rx_alive;
    wire [3:0]   training_restart;
    wire [3:0]   aligned;
    wire [3:0]   down_req;
    wire [3:0]   down_ack;

    wire [127:0] credit_limit_rx;
    wire [3:0]   credit_limit_rx_valid;
    wire [127:0] credit_limit_tx;
    wire [3:0]   credit_limit_tx_valid;

    wire         tbl_we;
    wire [15:0]  tbl_addr;
    wire [31:0]  tbl_wdata;
    wire         commit_bank;
    wire [3:0]   commit_query_id;
    wire         epoch_req;
    wire [7:0]   engine_bank;

    wire [3:0]   job_valid;
    wire [3:0]   job_ready;
    wire [7:0]   job_kind;
    wire [3:0]   job_engine;
    wire [127:0] job_seq;
    wire [127:0] job_last_seq;
    wire [7:0]   job_flags;
    wire [15:0]  job_query_id;

    wire [3:0]   merge_job_valid;
    wire [3:0]   merge_job_ready;
    wire [7:0]   merge_job_kind;
    wire [3:0]   merge_job_engine;
    wire [127:0] merge_job_seq;
    wire [127:0] merge_job_last_seq;
    wire [7:0]   merge_job_flags;
    wire [15:0]  merge_job_query_id;

    wire [7:0]   co_avail;
    wire [111:0] co_length;
    wire [7:0]   co_final;
    wire [7:0]   co_start;
    wire [7:0]   co_valid;
    wire [7:0]   co_ready;
    wire [511:0] co_data;
    wire [31:0]  co_count;
    wire [7:0]   co_last;

    wire [3:0]   ev_record;
    wire [3:0]   ev_accepted;
    wire [3:0]   ev_host_evaluate;
    wire [3:0]   ev_rejected;
    wire [3:0]   ev_oversize;
    wire [3:0]   ev_frame;
    wire [3:0]   ev_frame_error;
    wire [3:0]   ev_stall;
    wire [3:0]   ev_lost;
    wire [127:0] ev_lost_count;
    wire [39:0]  ev_bytes;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : storage
            wire        slot_valid;
            wire [31:0] slot_data;
            wire [3:0]  slot_k;
            wire        slot_error;

            wire [1:0]  wr_valid;
            wire [1:0]  wr_ready;
            wire [3:0]  wr_kind;
            wire [63:0] wr_data;
            wire [5:0]  wr_count;
            wire [1:0]  wr_last;
            wire [63:0] wr_seq;

            wire [1:0]  vd_valid;
            wire [1:0]  vd_ready;
            wire [5:0]  vd_kind;
            wire [1:0]  vd_malformed;
            wire [63:0] vd_seq;
            wire [27:0] vd_length;
            wire [7:0]  vd_query_id;

            wire port_hold = datapath_hold || soft_rst_port[port] || retrain_rst_port[port];

            // Ports 0 and 1 have the left side's two edge-clock dividers, so
            // ports 2 and 3 capture at 250 MHz and gear in the fabric.
            rx_phy #(.STYLE(port < 2 ? 0 : 1)) phy (
                .pad_clk   (rx_clk_p[port]),
                .pad_lane  (rx_lane_p[4*port +: 4]),
                .rst_rx    (rst_rx[port]),
                .rst_rx_path(rst_rx_path[port]),
                .clk_rx    (clk_rx[port]),
                .rx_alive  (rx_alive[port]),
                .slot_valid(slot_valid),
                .slot_data (slot_data),
                .slot_k    (slot_k),
                .slot_error(slot_error),
                .aligned   (aligned[port]),
                .training  (training_rx[69*port +: 69]),
                .training_restart(training_restart[port])
            );

            wire rst_rx_fabric;

            reset_sync rx_reset      (.clk(clk_rx[port]), .rst_in(port_hold),     .rst_out(rst_rx_fabric));

            // The receive logic of ports 2 and 3 crowds the tiles beside
            // their capture regions, so their port resets use the last two
            // spare global networks. Ports 0 and 1 stay in the fabric.
            if (port >= 2) begin : rx_reset_global
                DCCA buffer (.CLKI(rst_rx_fabric), .CE(1'b1), .CLKO(rst_rx[port]));
            end else begin : rx_reset_fabric
                assign rst_rx[port] = rst_rx_fabric;
            end
            reset_sync rx_path_reset (.clk(clk_rx[port]), .rst_in(datapath_hold), .rst_out(rst_rx_path[port]));

            rx_port receive (
                .clk_rx            (clk_rx[port]),
                .rst_rx            (rst_rx[port]),
                .rst_rx_path       (rst_rx_path[port]),
                .slot_valid        (slot_valid),
                .slot_data         (slot_data),
                .slot_k            (slot_k),
                .slot_error        (slot_error),
                .aligned           (aligned[port]),
                .credit_limit      (credit_limit_rx[32*port +: 32]),
                .credit_limit_valid(credit_limit_rx_valid[port]),
                .clk_core          (clk_core),
                .rst_core          (rst_core_port[port]),
                .wr_valid          (wr_valid),
                .wr_ready          (wr_ready),
                .wr_kind           (wr_kind),
                .wr_data           (wr_data),
                .wr_count          (wr_count),
                .wr_last           (wr_last),
                .wr_seq            (wr_seq),
                .vd_valid          (vd_valid),
                .vd_ready          (vd_ready),
                .vd_kind           (vd_kind),
                .vd_malformed      (vd_malformed),
                .vd_seq            (vd_seq),
                .vd_length         (vd_length),
                .vd_query_id       (vd_query_id),
                .job_valid         (job_valid[port]),
                .job_ready         (job_ready[port]),
                .job_kind          (job_kind[2*port +: 2]),
                .job_engine        (job_engine[port]),
                .job_seq           (job_seq[32*port +: 32]),
                .job_last_seq      (job_last_seq[32*port +: 32]),
                .job_flags         (job_flags[2*port +: 2]),
                .job_query_id      (job_query_id[4*port +: 4]),
                .epoch_req         (epoch_req),
                .down_req          (down_req[port]),
                .down_ack          (down_ack[port]),
                .ev_record         (ev_record[port]),
                .ev_accepted       (ev_accepted[port]),
                .ev_host_evaluate  (ev_host_evaluate[port]),
                .ev_rejected       (ev_rejected[port]),
                .ev_oversize       (ev_oversize[port]),
                .ev_frame          (ev_frame[port]),
                .ev_frame_error    (ev_frame_error[port]),
                .ev_stall          (ev_stall[port]),
                .ev_lost           (ev_lost[port]),
                .ev_lost_count     (ev_lost_count[32*port +: 32]),
                .ev_bytes          (ev_bytes[10*port +: 10])
            );

            engine_pair engines (
                .clk            (clk_core),
                .rst            (rst_core_pair[port]),
                .wr_valid       (wr_valid),
                .wr_ready       (wr_ready),
                .wr_kind        (wr_kind),
                .wr_data        (wr_data),
                .wr_count       (wr_count),
                .wr_last        (wr_last),
                .wr_seq         (wr_seq),
                .vd_valid       (vd_valid),
                .vd_ready       (vd_ready),
                .vd_kind        (vd_kind),
                .vd_malformed   (vd_malformed),
                .vd_seq         (vd_seq),
                .vd_length      (vd_length),
                .vd_query_id    (vd_query_id),
                .co_avail       (co_avail[2*port +: 2]),
                .co_length      (co_length[28*port +: 28]),
                .co_final       (co_final[2*port +: 2]),
                .co_start       (co_start[2*port +: 2]),
                .co_valid       (co_valid[2*port +: 2]),
                .co_ready       (co_ready[2*port +: 2]),
                .co_data        (co_data[128*port +: 128]),
                .co_count       (co_count[8*port +: 8]),
                .co_last        (co_last[2*port +: 2]),
                .tbl_we         (tbl_we),
                .tbl_addr       (tbl_addr),
                .tbl_wdata      (tbl_wdata),
                .commit_bank    (commit_bank),
                .commit_query_id(commit_query_id),
                .engine_bank    (engine_bank[2*port +: 2])
            );

            // Job slice toward the merger
            skid_buffer #(.WIDTH(73)) job_slice (
                .clk       (clk_core),
                .rst       (rst_core_port[port]),
                .in_valid  (job_valid[port]),
                .in_ready  (job_ready[port]),
                .in_data   ({job_kind[2*port +: 2], job_engine[port], job_seq[32*port +: 32],
                             job_last_seq[32*port +: 32], job_flags[2*port +: 2],
                             job_query_id[4*port +: 4]}),
                .out_valid (merge_job_valid[port]),
                .out_ready (merge_job_ready[port]),
                .out_data  ({merge_job_kind[2*port +: 2], merge_job_engine[port],
                             merge_job_seq[32*port +: 32], merge_job_last_seq[32*port +: 32],
                             merge_job_flags[2*port +: 2], merge_job_query_id[4*port +: 4]})
            );

            // The limit is a jumping count, so it crosses as a held word.
            cdc_word #(.WIDTH(33)) credit_crossing (
                .src_clk   (clk_rx[port]),
                .src_rst   (rst_rx_path[port]),
                .src_data  ({credit_limit_rx_valid[port], credit_limit_rx[32*port +: 32]}),
                .dst_clk   (clk_tx),
                .dst_rst   (rst_tx_path),
                .dst_data  ({credit_limit_tx_valid[port], credit_limit_tx[32*port +: 32]}),
                /* verilator lint_off PINCONNECTEMPTY */
                .dst_valid (),
                .dst_update()
                /* verilator lint_on PINCONNECTEMPTY */
            );

            cdc_word #(.WIDTH(69)) training_crossing (
                .src_clk   (clk_rx[port]),
                .src_rst   (rst_rx_path[port]),
                .src_data  (training_rx[69*port +: 69]),
                .dst_clk   (clk_ctrl),
                .dst_rst   (rst_ctrl),
                .dst_data  (training_ctrl[69*port +: 69]),
                /* verilator lint_off PINCONNECTEMPTY */
                .dst_valid (),
                /* verilator lint_on PINCONNECTEMPTY */
                .dst_update(training_update[port])
            );
        end
    endgenerate

    // output link
    wire        slot_ready;
    wire [63:0] tx_slot_data;
    wire [7:0]  tx_slot_k;
    wire        tx_credit_seen;
    wire        ev_tx_frame;
    wire [13:0] ev_tx_bytes;
    wire        ev_tx_stall;
    wire        ev_tx_resent;

    output_link output_side (
        .clk_core        (clk_core),
        .rst_core        (rst_core),
        .clk_tx          (clk_tx),
        .rst_tx          (rst_tx),
        .rst_tx_path     (rst_tx_path),
        .job_valid       (merge_job_valid),
        .job_ready       (merge_job_ready),
        .job_kind        (merge_job_kind),
        .job_engine      (merge_job_engine),
        .job_seq         (merge_job_seq),
        .job_last_seq    (merge_job_last_seq),
        .job_flags       (merge_job_flags),
        .job_query_id    (merge_job_query_id),
        .co_avail        (co_avail),
        .co_length       (co_length),
        .co_final        (co_final),
        .co_start        (co_start),
        .co_valid        (co_valid),
        .co_ready        (co_ready),
        .co_data         (co_data),
        .co_count        (co_count),
        .co_last         (co_last),
        .slot_ready      (slot_ready),
        .slot_data       (tx_slot_data),
        .slot_k          (tx_slot_k),
        .tx_credit       (tx_credit_p),
        .tx_credit_seen  (tx_credit_seen),
        .rx_credit_limit (credit_limit_tx),
        .rx_credit_valid (credit_limit_tx_valid),
        .rx_credit       (rx_credit_p),
        .ev_tx_frame     (ev_tx_frame),
        .ev_tx_bytes     (ev_tx_bytes),
        .ev_tx_stall     (ev_tx_stall),
        .ev_tx_resent    (ev_tx_resent)
    );

    tx_phy #(.LANES(8)) transmit (
        .clk_tx    (clk_tx),
        .eclk_tx   (eclk_tx),
        .rst_tx    (rst_tx),
        .slot_ready(slot_ready),
        .slot_data (tx_slot_data),
        .slot_k    (tx_slot_k),
        .pad_lane  (tx_lane_p),
        .pad_clk   (tx_clk_p)
    );

    // registers
    wire miso_data;
    wire miso_enable;

    reg_port registers (
        .clk_ctrl        (clk_ctrl),
        .rst_ctrl        (rst_ctrl),
        .spi_sck         (spi_sck),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (miso_data),
        .spi_miso_enable (miso_enable),
        .soft_rst_core   (soft_rst_core),
        .soft_rst_port   (soft_rst_port),
        .soft_rst_tx     (soft_rst_tx),
        .retrain_rst_port(retrain_rst_port),
        .status_led      (status_led),
        .rx_alive        (rx_alive),
        .training_restart(training_restart),
        .aligned         (aligned),
        .down_req        (down_req),
        .down_ack        (down_ack),
        .lane_training   (training_ctrl),
        .lane_training_update(training_update),
        .clk_core        (clk_core),
        .rst_core        (rst_core_registers),
        .rst_core_por    (rst_core_por),
        .tbl_we          (tbl_we),
        .tbl_addr        (tbl_addr),
        .tbl_wdata       (tbl_wdata),
        .commit_bank     (commit_bank),
        .commit_query_id (commit_query_id),
        .epoch_req       (epoch_req),
        .engine_bank     (engine_bank),
        .ev_record       (ev_record),
        .ev_accepted     (ev_accepted),
        .ev_host_evaluate(ev_host_evaluate),
        .ev_rejected     (ev_rejected),
        .ev_oversize     (ev_oversize),
        .ev_frame        (ev_frame),
        .ev_frame_error  (ev_frame_error),
        .ev_stall        (ev_stall),
        .ev_lost         (ev_lost),
        .ev_lost_count   (ev_lost_count),
        .ev_bytes        (ev_bytes),
        .clk_tx          (clk_tx),
        .rst_tx          (rst_tx),
        .ev_tx_frame     (ev_tx_frame),
        .ev_tx_bytes     (ev_tx_bytes),
        .ev_tx_stall     (ev_tx_stall),
        .ev_tx_resent    (ev_tx_resent),
        .tx_credit_seen  (tx_credit_seen)
    );

    assign spi_miso = miso_enable ? miso_data : 1'bz;

endmodule
