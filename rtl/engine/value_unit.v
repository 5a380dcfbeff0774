// Value unit: captures the values of queried paths and gives each record's verdict
//
// The first value of each path is captured, then tested against the comparator
// slots bound to that path, and the predicate over the slot outcomes is
// evaluated at the record end. The unit holds both banks of the comparator slots
// and products, written from the table bus into the bank that is not committed.
module value_unit #(
    parameter SLOTS = 16
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        ev_valid,
    output wire        ev_ready,
    input  wire [2:0]  ev_kind,
    input  wire        ev_bank,
    input  wire [15:0] ev_paths,
    input  wire [2:0]  ev_vtype,
    input  wire [15:0] ev_data,
    input  wire [1:0]  ev_count,
    input  wire        ev_malformed,
    input  wire        ev_blank,

    output wire        vu_valid,
    input  wire        vu_ready,
    output wire [1:0]  vu_verdict,
    output wire        vu_malformed,

    input  wire        tbl_we,
    input  wire [15:0] tbl_addr,
    input  wire [31:0] tbl_wdata,
    input  wire        commit_bank
);

    localparam KIND_RECORD_START = 3'd0;
    localparam KIND_VALUE_START  = 3'd1;
    localparam KIND_VALUE_BYTES  = 3'd2;
    localparam KIND_VALUE_END    = 3'd3;
    localparam KIND_RECORD_END   = 3'd4;

    integer s;

    localparam [31:0] SLOT_COUNT = SLOTS;

    // Table decode
    wire       shadow_bank   = ~commit_bank;
    wire       slot_write    = tbl_we && tbl_addr[15:9] == 7'h09 &&
                               {27'd0, tbl_addr[8:4]} < SLOT_COUNT;
    wire       product_write = tbl_we && tbl_addr[15:5] == 11'h0a0;
    wire [4:0] write_slot    = tbl_addr[8:4];
    wire [3:0] write_word    = tbl_addr[3:0];

    // Slot configuration, both banks
    reg [4*SLOTS-1:0]  op_bank0;
    reg [4*SLOTS-1:0]  op_bank1;
    reg [4*SLOTS-1:0]  path_bank0;
    reg [4*SLOTS-1:0]  path_bank1;
    reg [6*SLOTS-1:0]  length_bank0;
    reg [6*SLOTS-1:0]  length_bank1;

    // The tables take no reset because the committed query must survive a core
    // reset. They start from zero, so every slot is off.
    initial begin
        op_bank0     = {4*SLOTS{1'b0}};
        op_bank1     = {4*SLOTS{1'b0}};
        path_bank0   = {4*SLOTS{1'b0}};
        path_bank1   = {4*SLOTS{1'b0}};
        length_bank0 = {6*SLOTS{1'b0}};
        length_bank1 = {6*SLOTS{1'b0}};
    end

    always @(posedge clk)
        for (s = 0; s < SLOTS; s = s + 1)
            if (slot_write && write_word == 4'd0 && write_slot == s[4:0]) begin
                if (shadow_bank) begin
                    op_bank1[4*s +: 4]     <= tbl_wdata[3:0];
                    path_bank1[4*s +: 4]   <= tbl_wdata[7:4];
                    length_bank1[6*s +: 6] <= tbl_wdata[13:8];
                end else begin
                    op_bank0[4*s +: 4]     <= tbl_wdata[3:0];
                    path_bank0[4*s +: 4]   <= tbl_wdata[7:4];
                    length_bank0[6*s +: 6] <= tbl_wdata[13:8];
                end
            end

    // Constant writes, one 32-bit lane of a 128-bit RAM word
    // Words 1 to 4 of a slot hold low and high, words 8 to 15 the string.
    wire constant_word = write_word >= 4'd1 && write_word <= 4'd4;
    wire string_word   = write_word[3];

    reg [3:0]  constant_write;
    reg [7:0]  constant_address;
    reg [31:0] constant_data;

    always @(posedge clk or posedge rst)
        if (rst) begin
            constant_write   <= 4'd0;
            constant_address <= 8'd0;
            constant_data    <= 32'd0;
        end else begin
            constant_write <= 4'd0;
            if (slot_write && constant_word) begin
                constant_write   <= 4'd1 << (write_word - 4'd1);
                constant_address <= {shadow_bank, write_slot, 2'b00};
            end
            if (slot_write && string_word) begin
                constant_write   <= 4'd1 << write_word[1:0];
                constant_address <= {shadow_bank, write_slot, 1'b1, write_word[2]};
            end
            constant_data <= tbl_wdata;
        end

    // Product writes
    reg             term_write;
    reg             term_bank;
    reg [3:0]       term_index;
    reg             term_invert;
    reg [SLOTS-1:0] term_mask;

    always @(posedge clk or posedge rst)
        if (rst) begin
            term_write  <= 1'b0;
            term_bank   <= 1'b0;
            term_index  <= 4'd0;
            term_invert <= 1'b0;
            term_mask   <= {SLOTS{1'b0}};
        end else begin
            term_write  <= product_write;
            term_bank   <= shadow_bank;
            term_index  <= tbl_addr[4:1];
            term_invert <= tbl_addr[0];
            term_mask   <= tbl_wdata[SLOTS-1:0];
        end

    // Event register
    // Every event is registered before it is used, so ev_ready depends on
    // registers alone and no path runs from the parser through this unit. The
    // kind is held one-hot to keep the handshake and the predicate start shallow.
    reg        is_record_start;
    reg        is_value_start;
    reg        is_value_bytes;
    reg        is_value_end;
    reg        is_record_end;
    reg        event_bank;
    reg [15:0] event_paths;
    reg [2:0]  event_vtype;
    reg        event_malformed;
    reg        event_blank;

    reg  record_bank;
    reg  copy_bank;
    wire walk_busy;
    wire pending_any;
    wire value_settling;
    wire predicate_reading;
    wire predicate_busy;

    wire record_start_idle = !walk_busy && !value_settling && !predicate_reading;
    wire record_start_done = record_start_idle && record_bank == event_bank &&
                             copy_bank == event_bank;
    wire value_end_done    = !value_settling && (!walk_busy || !pending_any);
    wire record_end_done   = !walk_busy && !value_settling && !predicate_busy;

    wire event_waits = (is_record_start && !record_start_done) ||
                       (is_value_end && !value_end_done) ||
                       (is_record_end && !record_end_done);

    // Nothing is taken during reset or in the first cycle after it
    reg running;

    always @(posedge clk or posedge rst)
        if (rst)
            running <= 1'b0;
        else
            running <= 1'b1;

    assign ev_ready = running && !event_waits;

    wire load = ev_valid && ev_ready;

    always @(posedge clk or posedge rst)
        if (rst) begin
            is_record_start <= 1'b0;
            is_value_start  <= 1'b0;
            is_value_bytes  <= 1'b0;
            is_value_end    <= 1'b0;
            is_record_end   <= 1'b0;
            event_bank      <= 1'b0;
            event_paths     <= 16'd0;
            event_vtype     <= 3'd0;
            event_malformed <= 1'b0;
            event_blank     <= 1'b0;
        end else if (ev_ready) begin
            is_record_start <= ev_valid && ev_kind == KIND_RECORD_START;
            is_value_start  <= ev_valid && ev_kind == KIND_VALUE_START;
            is_value_bytes  <= ev_valid && ev_kind == KIND_VALUE_BYTES;
            is_value_end    <= ev_valid && ev_kind == KIND_VALUE_END;
            is_record_end   <= ev_valid && ev_kind == KIND_RECORD_END;
            event_bank      <= ev_bank;
            event_paths     <= ev_paths;
            event_vtype     <= ev_vtype;
            event_malformed <= ev_malformed;
            event_blank     <= ev_blank;
        end

    wire record_start = is_record_start && record_start_done;
    wire value_start  = is_value_start;
    wire value_bytes  = is_value_bytes;
    wire value_end    = is_value_end && value_end_done;
    wire record_end   = is_record_end && record_end_done;

    // Record state, first value wins
    reg [15:0] have_value;

    always @(posedge clk or posedge rst)
        if (rst)
            have_value <= 16'd0;
        else if (record_start)
            have_value <= 16'd0;
        else if (value_start)
            have_value <= have_value | event_paths;

    wire [15:0] new_paths = event_paths & ~have_value;

    // Record bank
    // The comparators and the predicate read a registered copy of the bank's slot
    // configuration and masks, so a record start that changes the bank waits two
    // cycles while the copies reload. This keeps the bank select off the paths
    // from the event register, at the cost of two cycles at an epoch flip.
    always @(posedge clk or posedge rst)
        if (rst) begin
            record_bank <= 1'b0;
            copy_bank   <= 1'b0;
        end else begin
            copy_bank <= record_bank;
            if (is_record_start && record_start_idle)
                record_bank <= event_bank;
        end

    reg [4*SLOTS-1:0] slot_op;
    reg [4*SLOTS-1:0] slot_path;
    reg [6*SLOTS-1:0] slot_length;

    always @(posedge clk) begin
        slot_op     <= record_bank ? op_bank1 : op_bank0;
        slot_path   <= record_bank ? path_bank1 : path_bank0;
        slot_length <= record_bank ? length_bank1 : length_bank0;
    end

    // Capture
    wire [255:0] string_bytes;
    wire [5:0]   string_length;
    wire         string_has_u;
    wire [5:0]   string_u_position;
    wire [63:0]  number_value;
    wire         number_integer;

    value_capture capture (
        .clk               (clk),
        .rst               (rst),
        .load              (load),
        .load_data         (ev_data),
        .load_count        (ev_count),
        .start             (value_start),
        .start_type        (event_vtype),
        .beat              (value_bytes),
        .string_bytes      (string_bytes),
        .string_length     (string_length),
        .string_has_u      (string_has_u),
        .string_u_position (string_u_position),
        .number_value      (number_value),
        .number_integer    (number_integer)
    );

    // Comparators
    wire [SLOTS-1:0] outcome_true;
    wire [SLOTS-1:0] outcome_unknown;

    compare_bank #(
        .SLOTS (SLOTS)
    ) comparators (
        .clk               (clk),
        .rst               (rst),
        .record_start      (record_start),
        .value_start       (value_start),
        .value_paths       (new_paths),
        .value_type        (event_vtype),
        .value_end         (value_end),
        .bank              (record_bank),
        .slot_op           (slot_op),
        .slot_path         (slot_path),
        .slot_length       (slot_length),
        .string_bytes      (string_bytes),
        .string_length     (string_length),
        .string_has_u      (string_has_u),
        .string_u_position (string_u_position),
        .number_value      (number_value),
        .number_integer    (number_integer),
        .constant_write    (constant_write),
        .constant_address  (constant_address),
        .constant_data     (constant_data),
        .outcome_true      (outcome_true),
        .outcome_unknown   (outcome_unknown),
        .pending_any       (pending_any),
        .settling          (value_settling),
        .busy              (walk_busy)
    );

    // Verdict
    predicate #(
        .SLOTS (SLOTS)
    ) verdict (
        .clk             (clk),
        .rst             (rst),
        .term_write      (term_write),
        .term_bank       (term_bank),
        .term_index      (term_index),
        .term_invert     (term_invert),
        .term_mask       (term_mask),
        .evaluate        (record_end),
        .blank           (event_blank),
        .malformed       (event_malformed),
        .bank            (record_bank),
        .outcome_true    (outcome_true),
        .outcome_unknown (outcome_unknown),
        .vu_valid        (vu_valid),
        .vu_ready        (vu_ready),
        .vu_verdict      (vu_verdict),
        .vu_malformed    (vu_malformed),
        .reading         (predicate_reading),
        .busy            (predicate_busy)
    );

endmodule
