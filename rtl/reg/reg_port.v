// We decode the host's register accesses from SPI in clk_ctrl, and keep the
// soft resets, link monitors and refusal count there. Table writes and commits
// cross to clk_core as one held word each. A SNAPSHOT write makes every domain
// copy its own counters in one of its cycles, so counter reads return copies
// that stand still while they are read.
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

    // link monitors
    input  wire [3:0]    rx_alive,
    input  wire [3:0]    aligned,
    output wire [3:0]    down_req,
    input  wire [3:0]    down_ack,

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
    input  wire          rst_tx,
    input  wire          ev_tx_frame,
    input  wire [13:0]   ev_tx_bytes,
    input  wire          ev_tx_stall,
    input  wire          ev_tx_resent,
    input  wire          tx_credit_seen
);

    localparam [31:0] ID_VALUE      = 32'h4A53_4346;
    localparam [31:0] VERSION_VALUE = 32'h0001_0000;
    localparam [31:0] SLOTS_VALUE   = 32'd16;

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
                .aligned      (aligned[p]),
                .down_ack     (down_ack[p]),
                .down_req     (down_req[p]),
                .port_reset   (retrain_rst_port[p]),
                .retrain      (retrain[p]),
                .port_aligned (port_aligned[p])
            );
        end
    endgenerate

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

    // counters, 16 words a port and the output link as a fifth block
    wire [32*80-1:0] counter_words;

    generate
        for (p = 0; p < 4; p = p + 1) begin : port_counters
            wire [31:0] lost_amount  = ev_lost[p] ? ev_lost_count[32*p +: 32] : 32'd0;
            wire [9:0]  bytes_amount = ev_frame[p] ? ev_bytes[10*p +: 10] : 10'd0;
            wire [32*16-1:0] words;

            event_counter records (.clk(clk_core), .rst(rst_core), .amount(ev_record[p]),
                .snapshot(core_snapshot), .copy(words[32*0 +: 32]));
            event_counter accepted (.clk(clk_core), .rst(rst_core), .amount(ev_accepted[p]),
                .snapshot(core_snapshot), .copy(words[32*1 +: 32]));
            event_counter host_evaluate (.clk(clk_core), .rst(rst_core), .amount(ev_host_evaluate[p]),
                .snapshot(core_snapshot), .copy(words[32*2 +: 32]));
            event_counter rejected (.clk(clk_core), .rst(rst_core), .amount(ev_rejected[p]),
                .snapshot(core_snapshot), .copy(words[32*3 +: 32]));
            event_counter oversize (.clk(clk_core), .rst(rst_core), .amount(ev_oversize[p]),
                .snapshot(core_snapshot), .copy(words[32*4 +: 32]));
            event_counter #(.AMOUNT_WIDTH(32)) lost (.clk(clk_core), .rst(rst_core),
                .amount(lost_amount), .snapshot(core_snapshot), .copy(words[32*5 +: 32]));
            event_counter frames (.clk(clk_core), .rst(rst_core), .amount(ev_frame[p]),
                .snapshot(core_snapshot), .copy(words[32*6 +: 32]));
            event_counter frame_errors (.clk(clk_core), .rst(rst_core), .amount(ev_frame_error[p]),
                .snapshot(core_snapshot), .copy(words[32*7 +: 32]));
            event_counter retrains (.clk(clk_ctrl), .rst(rst_ctrl), .amount(retrain[p]),
                .snapshot(write_snapshot), .copy(words[32*8 +: 32]));
            event_counter #(.AMOUNT_WIDTH(10)) bytes (.clk(clk_core), .rst(rst_core),
                .amount(bytes_amount), .snapshot(core_snapshot), .copy(words[32*9 +: 32]));
            event_counter stall_cycles (.clk(clk_core), .rst(rst_core), .amount(ev_stall[p]),
                .snapshot(core_snapshot), .copy(words[32*10 +: 32]));

            assign words[32*16-1:32*11] = {(32*5){1'b0}};
            assign counter_words[512*p +: 512] = words;
        end
    endgenerate

    wire [13:0] tx_bytes_amount = ev_tx_frame ? ev_tx_bytes : 14'd0;
    wire [32*16-1:0] tx_words;

    event_counter tx_frames (.clk(clk_tx), .rst(rst_tx), .amount(ev_tx_frame),
        .snapshot(tx_snapshot), .copy(tx_words[32*0 +: 32]));
    event_counter #(.AMOUNT_WIDTH(14)) tx_bytes (.clk(clk_tx), .rst(rst_tx),
        .amount(tx_bytes_amount), .snapshot(tx_snapshot), .copy(tx_words[32*1 +: 32]));
    event_counter tx_credit_stall_cycles (.clk(clk_tx), .rst(rst_tx), .amount(ev_tx_stall),
        .snapshot(tx_snapshot), .copy(tx_words[32*2 +: 32]));
    event_counter tx_resent_frames (.clk(clk_tx), .rst(rst_tx), .amount(ev_tx_resent),
        .snapshot(tx_snapshot), .copy(tx_words[32*3 +: 32]));

    assign tx_words[32*16-1:32*4] = {(32*12){1'b0}};
    assign counter_words[2048 +: 512] = tx_words;

    // register reads
    wire [31:0] status_word = {8'd0, query_status[7:0],
                               query_status[11:8], 3'd0, pending_seen,
                               3'd0, credit_seen, port_aligned};

    // Core and transmit copies are read straight into clk_ctrl. They change
    // only while a snapshot handshake runs, which ends within a microsecond of
    // the SNAPSHOT write, and the next read data is loaded at least 32 SCK
    // periods later, so these paths carry no timing requirement.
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
            default:
                if (read_address[15:7] == 9'h002 && read_address[6:0] < 7'd80)
                    register_value = counter_words[32*read_address[6:0] +: 32];
        endcase
    end

    always @(posedge clk_ctrl or posedge rst_ctrl)
        if (rst_ctrl)
            read_data <= 32'd0;
        else
            read_data <= register_value;

endmodule
