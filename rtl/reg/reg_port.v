// We decode the host's register accesses from SPI in clk_ctrl, and keep the
// soft resets, link monitors and refusal count there. Table writes and commits
// cross to clk_core as one held word each. A SNAPSHOT write makes every domain
// copy its own counters as of one of its cycles, so counter reads return copies
// that stand still while they are read. The port counters live in block RAM.
module reg_port (
    input  wire          clk_ctrl,
    input  wire          rst_ctrl,

    // SPI
    input  wire          spi_sck,
    input  wire          spi_cs_n,
    input  wire          spi_mosi,
    output wire          spi_miso,
    output wire          spi_miso_enable,

    // soft resets and status
    output wire          soft_rst_core,
    output wire [3:0]    soft_rst_port,
    output wire          soft_rst_tx,
    output wire [3:0]    retrain_rst_port,
    output reg  [3:0]    status_led,

    // link monitors and lane training, the training words already in clk_ctrl
    input  wire [3:0]    rx_alive,
    input  wire [3:0]    training_restart,
    input  wire [3:0]    aligned,
    output wire [3:0]    down_req,
    input  wire [3:0]    down_ack,
    input  wire [275:0]  lane_training,
    input  wire [3:0]    lane_training_update,

    // core side
    input  wire          clk_core,
    // rst_core is also synchronized as a level, to tell clk_ctrl and the
    // power-on logic of clk_core that the core is in reset.
    /* verilator lint_off SYNCASYNCNET */
    input  wire          rst_core,
    /* verilator lint_on SYNCASYNCNET */
    input  wire          rst_core_por,

    output wire          tbl_we,
    output wire [15:0]   tbl_addr,
    output wire [31:0]   tbl_wdata,
    output wire          commit_bank,
    output wire [3:0]    commit_query_id,
    output wire          epoch_req,
    input  wire [7:0]    engine_bank,

    input  wire [3:0]    ev_record,
    input  wire [3:0]    ev_accepted,
    input  wire [3:0]    ev_host_evaluate,
    input  wire [3:0]    ev_rejected,
    input  wire [3:0]    ev_oversize,
    input  wire [3:0]    ev_frame,
    input  wire [3:0]    ev_frame_error,
    input  wire [3:0]    ev_stall,
    input  wire [3:0]    ev_lost,
    input  wire [127:0]  ev_lost_count,
    input  wire [39:0]   ev_bytes,

    // transmit side
    input  wire          clk_tx,
    // rst_tx is also synchronized as a level, to tell clk_ctrl that the
    // transmit side is in reset.
    /* verilator lint_off SYNCASYNCNET */
    input  wire          rst_tx,
    /* verilator lint_on SYNCASYNCNET */
    input  wire          ev_tx_frame,
    input  wire [13:0]   ev_tx_bytes,
    input  wire          ev_tx_stall,
    input  wire          ev_tx_resent,
    input  wire          tx_credit_seen
);

    localparam [31:0] ID_VALUE      = 32'h4A53_4346;
    localparam [31:0] VERSION_VALUE = 32'h0002_0000;
    localparam [31:0] SLOTS_VALUE   = 32'd18;

    // SPI slave
    wire        write_strobe;
    wire [15:0] write_address;
    wire [31:0] write_data;
    wire [15:0] read_address;
    reg  [31:0] read_data;

    spi_slave spi (
        .clk             (clk_ctrl),
        .rst             (rst_ctrl),
        .spi_sck         (spi_sck),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .spi_miso_enable (spi_miso_enable),
        .write_strobe    (write_strobe),
        .write_address   (write_address),
        .write_data      (write_data),
        .read_address    (read_address),
        .read_data       (read_data)
    );

    // write decode
    wire write_reset    = write_strobe && write_address == 16'h0002;
    wire write_commit   = write_strobe && write_address == 16'h0004;
    wire write_snapshot = write_strobe && write_address == 16'h0006;
    wire write_table    = write_strobe &&
                          (write_address[15:12] == 4'h1 || write_address[15:12] == 4'h2);

    // soft resets
    reg [5:0] reset_bits;

    always @(posedge clk_ctrl or posedge rst_ctrl)
        if (rst_ctrl)
            reset_bits <= 6'd0;
        else if (write_reset)
            reset_bits <= write_data[5:0];

    assign soft_rst_core = reset_bits[0];
    assign soft_rst_port = reset_bits[4:1];
    assign soft_rst_tx   = reset_bits[5];

    // core state seen from clk_ctrl
    wire query_pending;
    wire core_reset_seen;
    wire pending_seen;
    wire credit_seen;

    sync_bit #(.RESET_VALUE(1'b1)) core_reset_ctrl_sync (
        .clk(clk_ctrl), .rst(rst_ctrl), .d(rst_core), .q(core_reset_seen));

    sync_bit pending_sync (
        .clk(clk_ctrl), .rst(rst_ctrl), .d(query_pending), .q(pending_seen));

    wire tx_reset_seen;

    sync_bit #(.RESET_VALUE(1'b1)) tx_reset_ctrl_sync (
        .clk(clk_ctrl), .rst(rst_ctrl), .d(rst_tx), .q(tx_reset_seen));

    sync_bit credit_sync (
        .clk(clk_ctrl), .rst(rst_ctrl), .d(tx_credit_seen), .q(credit_seen));

    // table writes and commits
    wire table_busy;
    reg  [31:0] table_refused;

    // A commit's acknowledge leaves clk_core in the same cycle as the core's
    // pending flag, so pending_seen is up before the handshake goes idle and
    // no table write can slip in between.
    wire table_request = write_table || write_commit;
    wire table_locked  = pending_seen || reset_bits[0] || core_reset_seen || table_busy;
    wire table_start   = table_request && !table_locked;

    always @(posedge clk_ctrl or posedge rst_ctrl)
        if (rst_ctrl)
            table_refused <= 32'd0;
        else if (table_request && table_locked)
            table_refused <= table_refused + 32'd1;

    wire [48:0] table_word;
    wire        table_pulse;
    wire        core_reset_core_seen;
    wire        core_running = !core_reset_core_seen;

    sync_bit #(.RESET_VALUE(1'b1)) core_reset_core_sync (
        .clk(clk_core), .rst(rst_core_por), .d(rst_core), .q(core_reset_core_seen));

    // The core end runs on the power-on reset and waits while the core is
    // in reset, so that a core reset can neither lose nor repeat a commit.
    event_handshake #(.WIDTH(49)) table_link (
        .src_clk    (clk_ctrl),
        .src_rst    (rst_ctrl),
        .src_start  (table_start),
        .src_data   ({write_commit, write_address, write_data}),
        .src_busy   (table_busy),
        .dst_clk    (clk_core),
        .dst_rst    (rst_core_por),
        .dst_enable (core_running),
        .dst_pulse  (table_pulse),
        .dst_data   (table_word)
    );

    assign tbl_we    = table_pulse && !table_word[48];
    assign tbl_addr  = table_word[47:32];
    assign tbl_wdata = table_word[31:0];

    // query state
    wire [7:0] engines_switched;

    query_state query (
        .clk             (clk_core),
        .rst_por         (rst_core_por),
        .core_running    (core_running),
        .commit          (table_pulse && table_word[48]),
        .commit_id       (table_word[3:0]),
        .engine_bank     (engine_bank),
        .commit_bank     (commit_bank),
        .commit_query_id (commit_query_id),
        .epoch_req       (epoch_req),
        .pending         (query_pending),
        .switched        (engines_switched)
    );

    wire [11:0] query_status;

    /* verilator lint_off PINCONNECTEMPTY */
    // The status word is resent all the time and reads 0 until it first
    // arrives, so neither flag is used.
    cdc_word #(.WIDTH(12)) query_status_link (
        .src_clk    (clk_core),
        .src_rst    (rst_core_por),
        .src_data   ({commit_query_id, engines_switched}),
        .dst_clk    (clk_ctrl),
        .dst_rst    (rst_ctrl),
        .dst_data   (query_status),
        .dst_valid  (),
        .dst_update ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // link monitors
    wire [3:0] port_aligned;
    wire [3:0] retrain;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : monitor
            link_monitor link (
                .clk          (clk_ctrl),
                .rst          (rst_ctrl),
                .rx_alive     (rx_alive[p]),
                .restart      (training_restart[p]),
                .aligned      (aligned[p]),
                .down_ack     (down_ack[p]),
                .down_req     (down_req[p]),
                .port_reset   (retrain_rst_port[p]),
                .retrain      (retrain[p]),
                .port_aligned (port_aligned[p])
            );
        end
    endgenerate

    // Lane training words read 0 while the data path is in reset and until
    // the port's crossing has delivered a word from after it, since a port
    // whose clock has stopped sends none.
    reg [3:0] training_fresh;

    always @(posedge clk_ctrl or posedge rst_ctrl)
        if (rst_ctrl)
            training_fresh <= 4'd0;
        else if (core_reset_seen)
            training_fresh <= 4'd0;
        else
            training_fresh <= training_fresh | lane_training_update;

    wire [1:0]  training_port  = read_address[3:2];
    wire [68:0] training_word  = lane_training[69*training_port +: 69];
    wire [16:0] training_lane  = training_word[17*read_address[1:0] +: 17];
    wire [31:0] training_value = training_fresh[training_port]
                               ? {training_word[68], 13'd0, training_lane[16:7], 1'b0, training_lane[6:0]}
                               : 32'd0;

    always @(posedge clk_ctrl or posedge rst_ctrl)
        if (rst_ctrl)
            status_led <= 4'd0;
        else
            status_led <= port_aligned;

    // snapshot requests
    wire core_snapshot;
    wire tx_snapshot;

    // A SNAPSHOT write that meets a handshake still in flight, which happens
    // only while that domain is held in reset, is merged with it.
    /* verilator lint_off PINCONNECTEMPTY */
    // The snapshot handshakes carry no word and need no busy flag.
    event_handshake #(.WIDTH(1)) core_snapshot_link (
        .src_clk    (clk_ctrl),
        .src_rst    (rst_ctrl),
        .src_start  (write_snapshot),
        .src_data   (1'b0),
        .src_busy   (),
        .dst_clk    (clk_core),
        .dst_rst    (rst_core),
        .dst_enable (1'b1),
        .dst_pulse  (core_snapshot),
        .dst_data   ()
    );

    event_handshake #(.WIDTH(1)) tx_snapshot_link (
        .src_clk    (clk_ctrl),
        .src_rst    (rst_ctrl),
        .src_start  (write_snapshot),
        .src_data   (1'b0),
        .src_busy   (),
        .dst_clk    (clk_tx),
        .dst_rst    (rst_tx),
        .dst_enable (1'b1),
        .dst_pulse  (tx_snapshot),
        .dst_data   ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // port counters
    // The bank index is 4*kind + port, where kind is the block offset with the
    // retrains word left out, so offsets 9 and 10 are kinds 8 and 9.
    localparam CORE_COUNTERS = 40;

    // A sweep of the bank takes 40 cycles. A 6-bit tally covers 40 events,
    // and a 16-bit one 40 frames of up to 1023 bytes. A loss notice can name
    // up to 2**32 - 1 records, so lost has a full 32-bit tally.
    localparam [6*CORE_COUNTERS-1:0] CORE_TALLY_WIDTHS =
        {{4{6'd6}}, {4{6'd16}}, {8{6'd6}}, {4{6'd32}}, {20{6'd6}}};

    wire [CORE_COUNTERS-1:0]    core_events;
    wire [32*CORE_COUNTERS-1:0] core_amounts;

    generate
        for (p = 0; p < 4; p = p + 1) begin : port_events
            assign core_events[4*0 + p] = ev_record[p];
            assign core_events[4*1 + p] = ev_accepted[p];
            assign core_events[4*2 + p] = ev_host_evaluate[p];
            assign core_events[4*3 + p] = ev_rejected[p];
            assign core_events[4*4 + p] = ev_oversize[p];
            assign core_events[4*5 + p] = ev_lost[p];
            assign core_events[4*6 + p] = ev_frame[p];
            assign core_events[4*7 + p] = ev_frame_error[p];
            assign core_events[4*8 + p] = ev_frame[p];
            assign core_events[4*9 + p] = ev_stall[p];

            assign core_amounts[32*(4*5 + p) +: 32] = ev_lost_count[32*p +: 32];
            assign core_amounts[32*(4*8 + p) +: 32] = {22'd0, ev_bytes[10*p +: 10]};
        end
    endgenerate

    assign core_amounts[32*(4*5)-1:0]         = {(4*5){32'd1}};
    assign core_amounts[32*(4*8)-1:32*(4*6)]  = {(4*2){32'd1}};
    assign core_amounts[32*CORE_COUNTERS-1:32*(4*9)] = {4{32'd1}};

    // Each bank reads 0 unless its own counters are addressed, so the
    // copies are simply ORed.
    wire        port_block     = read_address[15:6] == 10'h004;
    wire [3:0]  counter_offset = read_address[3:0];
    wire [3:0]  counter_kind   = counter_offset - {3'd0, counter_offset[3]};
    wire        core_selected  = port_block && counter_offset != 4'd8 &&
                                 counter_offset <= 4'd10 && !core_reset_seen;
    wire        retrain_selected = port_block && counter_offset == 4'd8;
    wire        tx_selected    = read_address[15:2] == 14'h0050 && !tx_reset_seen;
    wire [31:0] core_copy;

    counter_bank #(
        .COUNTERS     (CORE_COUNTERS),
        .INDEX_WIDTH  (6),
        .TALLY_WIDTHS (CORE_TALLY_WIDTHS)
    ) core_counters (
        .clk          (clk_core),
        .rst          (rst_core),
        .events       (core_events),
        .amounts      (core_amounts),
        .snapshot     (core_snapshot),
        .read_clk     (clk_ctrl),
        .read_select  (core_selected),
        .read_address ({counter_kind, read_address[5:4]}),
        .read_data    (core_copy)
    );

    // retrain counters
    // Every retrain is followed by at least 16 cycles of port reset, so a
    // sweep of four cycles sees at most one and a 2-bit tally has room. The
    // bank is in LUT RAM to keep the register port within four block RAMs.
    wire [31:0] retrain_copy;

    counter_bank #(
        .COUNTERS     (4),
        .INDEX_WIDTH  (2),
        .TALLY_WIDTHS ({4{6'd2}}),
        .BLOCK_RAM    (0)
    ) retrain_counters (
        .clk          (clk_ctrl),
        .rst          (rst_ctrl),
        .events       (retrain),
        .amounts      ({4{32'd1}}),
        .snapshot     (write_snapshot),
        .read_clk     (clk_ctrl),
        .read_select  (retrain_selected),
        .read_address (read_address[5:4]),
        .read_data    (retrain_copy)
    );

    // output link counters
    // A sweep takes four cycles, so 3-bit tallies cover the pulses and a
    // 16-bit one four frames of up to 16383 bytes.
    wire [31:0] tx_copy;

    counter_bank #(
        .COUNTERS     (4),
        .INDEX_WIDTH  (2),
        .TALLY_WIDTHS ({6'd3, 6'd3, 6'd16, 6'd3})
    ) tx_counters (
        .clk          (clk_tx),
        .rst          (rst_tx),
        .events       ({ev_tx_resent, ev_tx_stall, ev_tx_frame, ev_tx_frame}),
        .amounts      ({32'd1, 32'd1, 18'd0, ev_tx_bytes, 32'd1}),
        .snapshot     (tx_snapshot),
        .read_clk     (clk_ctrl),
        .read_select  (tx_selected),
        .read_address (read_address[1:0]),
        .read_data    (tx_copy)
    );

    // register reads
    wire [31:0] status_word = {8'd0, query_status[7:0],
                               query_status[11:8], 3'd0, pending_seen,
                               3'd0, credit_seen, port_aligned};

    // Core and transmit copies are read straight into clk_ctrl. They change
    // only in the sweep after a SNAPSHOT write, which ends within about 90
    // core cycles (1 us at 90 MHz) of the write, and the next read data is
    // loaded at least 32 SCK periods later, so these paths carry no timing
    // requirement. Core and transmit copies read 0 while their domain is in
    // reset, as they are cleared only when it ends.
    reg [31:0] register_value;

    always @(*) begin
        register_value = 32'd0;
        case (read_address)
            16'h0000: register_value = ID_VALUE;
            16'h0001: register_value = VERSION_VALUE;
            16'h0002: register_value = {26'd0, reset_bits};
            16'h0003: register_value = status_word;
            16'h0005: register_value = table_refused;
            16'h0007: register_value = SLOTS_VALUE;
            16'h0180, 16'h0181, 16'h0182, 16'h0183, 16'h0184, 16'h0185, 16'h0186, 16'h0187,
            16'h0188, 16'h0189, 16'h018A, 16'h018B, 16'h018C, 16'h018D, 16'h018E, 16'h018F:
                      register_value = training_value;
            default:  register_value = core_copy | retrain_copy | tx_copy;
        endcase
    end

    always @(posedge clk_ctrl or posedge rst_ctrl)
        if (rst_ctrl)
            read_data <= 32'd0;
        else
            read_data <= register_value;

endmodule
