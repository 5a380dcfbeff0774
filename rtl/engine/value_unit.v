// Value unit: captures the values of queried paths and gives each record's verdict
//
// The first value of each path is captured, then tested against the comparator
// slots bound to that path, and the predicate over the slot outcomes is
// evaluated once the record's last walk has drained. The next record's events
// are taken meanwhile, so one record can be closed while the next is open. The
// unit holds both banks of the comparator slots and products, written from the
// table bus into the bank that is not committed.
module value_unit #(
    parameter SLOTS = 18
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

    localparam OP_INT_EQ     = 4'd1;
    localparam OP_INT_RANGE  = 4'd2;
    localparam OP_STR_EQ     = 4'd3;
    localparam OP_STR_PREFIX = 4'd4;
    localparam OP_IS_TRUE    = 4'd5;
    localparam OP_IS_FALSE   = 4'd6;
    localparam OP_IS_NULL    = 4'd7;
    localparam OP_EXISTS     = 4'd8;

    integer s;

    localparam [31:0] SLOT_COUNT = SLOTS;

    // Table RAM layout, four 36-bit lanes of 512 words
    // Word {0, bank, slot, string, half} holds a slot's constants: low and high in
    // word {0, 0}, string bytes 0 to 15 and 16 to 31 in {1, 0} and {1, 1}, and the
    // slot word (op, path, length) in lane 0 of {0, 1}. Word {1, bank, 00000, g}
    // holds products 4g to 4g+3, one per lane, care in bits 17:0 and invert in
    // bits 35:18.
    wire       shadow_bank   = ~commit_bank;
    wire       slot_write    = tbl_we && tbl_addr[15:9] == 7'h09 &&
                               {27'd0, tbl_addr[8:4]} < SLOT_COUNT;
    wire       product_write = tbl_we && tbl_addr[15:5] == 11'h0a0;
    wire [4:0] write_slot    = tbl_addr[8:4];
    wire [3:0] write_word    = tbl_addr[3:0];
    wire       config_word   = write_word == 4'd0;
    wire       constant_word = write_word >= 4'd1 && write_word <= 4'd4;
    wire       string_word   = write_word[3];
    wire       invert_word   = tbl_addr[0];

    reg [3:0]  table_lane;
    reg [3:0]  table_bytes;
    reg [7:0]  table_address;

    always @(*) begin
        table_lane    = 4'd0;
        table_bytes   = 4'b1111;
        table_address = {1'b0, write_slot, 2'b01};
        if (slot_write && config_word)
            table_lane = 4'd1;
        if (slot_write && constant_word) begin
            table_lane    = 4'd1 << (write_word - 4'd1);
            table_address = {1'b0, write_slot, 2'b00};
        end
        if (slot_write && string_word) begin
            table_lane    = 4'd1 << write_word[1:0];
            table_address = {1'b0, write_slot, 1'b1, write_word[2]};
        end
        if (product_write) begin
            table_lane    = 4'd1 << tbl_addr[2:1];
            table_bytes   = invert_word ? 4'b1100 : 4'b0011;
            table_address = {6'b100000, tbl_addr[4:3]};
        end
    end

    wire [143:0] ram_data;

    reg [15:0] ram_write;
    reg [8:0]  ram_write_address;
    reg [35:0] ram_write_data;

    always @(posedge clk or posedge rst)
        if (rst) begin
            ram_write         <= 16'd0;
            ram_write_address <= 9'd0;
            ram_write_data    <= 36'd0;
        end else begin
            ram_write         <= {{4{table_lane[3]}}, {4{table_lane[2]}},
                                  {4{table_lane[1]}}, {4{table_lane[0]}}} &
                                 {4{table_bytes}};
            ram_write_address <= {table_address[7], shadow_bank, table_address[6:0]};
            ram_write_data    <= {product_write && invert_word ? tbl_wdata[17:0] : {4'd0, tbl_wdata[31:18]},
                                  tbl_wdata[17:0]};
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

    wire walk_busy;
    wire walk_free;
    wire pending_any;
    wire closed_listed;
    wire value_settling;
    wire predicate_reading;
    wire predicate_busy;
    reg  closing;

    // A record end waits while the last record is still closed, so at most one
    // record waits for its verdict and the verdicts keep the record order.
    wire full_idle         = !walk_busy && !value_settling && !closing && !predicate_reading;
    wire record_start_done;
    wire value_end_done    = !value_settling && (walk_free || !pending_any);
    wire record_end_done   = !value_settling && !closing && !predicate_reading;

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

    wire record_start = record_start_done;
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

    // Slot words of the record's bank
    // The comparators read every slot word at once, so the words of one bank are
    // copied from the table RAM into registers, one slot a cycle, after the four
    // product groups. A record start that asks for another bank waits for the
    // copy, which costs SLOTS + 7 cycles once per query switch. A slot word or
    // care mask written into the loaded bank marks the copy stale, and it is
    // loaded again while no record is open. After a reset the committed bank is
    // loaded the same way.
    reg [4*SLOTS-1:0] slot_path;
    reg [SLOTS-1:0]   slot_active;
    reg [SLOTS-1:0]   slot_numeric;
    reg [SLOTS-1:0]   slot_string;
    reg [SLOTS-1:0]   slot_long;
    reg [SLOTS-1:0]   slot_exists;
    reg [2*SLOTS-1:0] slot_true_type;

    reg       open_record;
    reg       fresh;
    reg       loaded;
    reg       loaded_bank;
    reg       loading;
    reg       load_clean;
    reg [4:0] load_step;
    reg       load_read;
    reg [4:0] load_read_step;
    reg       load_write;
    reg [4:0] load_write_step;
    reg [13:0] load_word;

    localparam [31:0] LAST_STEP = SLOTS + 3;

    wire [13:0] slot_word;
    wire        load_last    = {27'd0, load_step} == LAST_STEP;
    wire        load_product = load_step[4:2] == 3'd0;
    wire [4:0]  load_slot    = load_step - 5'd4;
    wire        load_busy    = loading || load_read || load_write;
    wire        load_idle    = full_idle && !load_busy;
    wire        load_switch  = is_record_start && load_idle &&
                               !(loaded && loaded_bank == event_bank);
    wire        load_reload  = !is_record_start && !open_record && load_idle && !loaded;
    wire        load_start   = load_switch || load_reload;
    wire        load_bank    = load_switch ? event_bank : (fresh ? commit_bank : loaded_bank);
    wire        watch_bank   = load_start ? load_bank : loaded_bank;
    wire        stale_hit    = (slot_write && config_word || product_write && !invert_word) &&
                               shadow_bank == watch_bank;

    wire        load_write_product = load_write_step[4:2] == 3'd0;
    wire        load_write_word    = load_write && !load_write_product;
    wire [4:0]  load_write_slot    = load_write_step - 5'd4;

    assign record_start_done = is_record_start && !load_busy && loaded &&
                               loaded_bank == event_bank;

    always @(posedge clk or posedge rst)
        if (rst) begin
            open_record     <= 1'b0;
            fresh           <= 1'b1;
            loaded          <= 1'b0;
            loaded_bank     <= 1'b0;
            loading         <= 1'b0;
            load_clean      <= 1'b0;
            load_step       <= 5'd0;
            load_read       <= 1'b0;
            load_read_step  <= 5'd0;
            load_write      <= 1'b0;
            load_write_step <= 5'd0;
        end else begin
            if (record_start)
                open_record <= 1'b1;
            else if (record_end)
                open_record <= 1'b0;

            load_read       <= loading;
            load_read_step  <= load_step;
            load_write      <= load_read;
            load_write_step <= load_read_step;

            if (load_start) begin
                fresh       <= 1'b0;
                loading     <= 1'b1;
                load_step   <= 5'd0;
                loaded_bank <= load_bank;
            end else if (loading) begin
                load_step <= load_step + 5'd1;
                if (load_last)
                    loading <= 1'b0;
            end

            if (load_start)
                load_clean <= !stale_hit;
            else if (stale_hit)
                load_clean <= 1'b0;

            if (load_start || stale_hit)
                loaded <= 1'b0;
            else if (load_write && !load_read)
                loaded <= load_clean;
        end

    // Slots 16 and up that no product names
    // An image written for the 16 slots of the first release leaves the upper
    // slots as the query before last wrote them. No product of such an image
    // names them, so they are loaded as off and cost no walk. Only the upper
    // bits of the care masks are read.
    /* verilator lint_off UNUSEDSIGNAL */
    reg [SLOTS-1:0] load_care;
    reg [SLOTS-1:0] product_named;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk)
        load_care <= ram_data[0 +: SLOTS] | ram_data[36 +: SLOTS] |
                     ram_data[72 +: SLOTS] | ram_data[108 +: SLOTS];

    always @(posedge clk)
        if (load_start)
            product_named <= {SLOTS{1'b0}};
        else if (load_write && load_write_product)
            product_named <= product_named | load_care;

    // Slot being written, one-hot
    // A copy runs its steps back to back, so a one marked at the first slot's
    // read and shifted once a cycle lines up with each slot's write.
    reg [SLOTS-1:0] write_select;

    always @(posedge clk or posedge rst)
        if (rst)
            write_select <= {SLOTS{1'b0}};
        else
            write_select <= {write_select[SLOTS-2:0], load_read && load_read_step == 5'd4};

    reg write_named;

    always @(*) begin
        write_named = 1'b1;
        for (s = 16; s < SLOTS; s = s + 1)
            if (write_select[s])
                write_named = product_named[s];
    end

    // Op decode, once per slot as it is loaded
    // The slot word is registered first because the RAM output arrives late.
    always @(posedge clk)
        load_word <= slot_word;

    wire [3:0] word_op      = write_named ? load_word[3:0] : 4'd0;
    wire [5:0] word_length  = load_word[13:8];
    wire       word_string  = word_op == OP_STR_EQ || word_op == OP_STR_PREFIX;
    wire       word_numeric = word_op == OP_INT_EQ || word_op == OP_INT_RANGE;
    wire       word_equal   = word_op == OP_INT_EQ || word_op == OP_STR_EQ;
    wire [1:0] word_type    = word_op == OP_IS_TRUE  ? 2'd1 :
                              word_op == OP_IS_FALSE ? 2'd2 :
                              word_op == OP_IS_NULL  ? 2'd3 : 2'd0;

    always @(posedge clk)
        for (s = 0; s < SLOTS; s = s + 1)
            if (write_select[s]) begin
                slot_path[4*s +: 4]      <= load_word[7:4];
                slot_active[s]           <= word_op >= OP_INT_EQ && word_op <= OP_EXISTS;
                slot_numeric[s]          <= word_numeric;
                slot_string[s]           <= word_string;
                slot_long[s]             <= word_string && word_length > 6'd16;
                slot_exists[s]           <= word_op == OP_EXISTS;
                slot_true_type[2*s +: 2] <= word_type;
            end

    // Capture
    wire         string_buffer;
    wire [5:0]   string_length;
    wire         string_has_u;
    wire [5:0]   string_u_position;
    wire [63:0]  number_magnitude;
    wire         number_negative;
    wire         number_integer;
    wire         string_swap;
    wire         string_read_buffer;
    wire         string_read_half;
    wire [127:0] string_read_bytes;

    value_capture capture (
        .clk               (clk),
        .rst               (rst),
        .load              (load),
        .load_data         (ev_data),
        .load_count        (ev_count),
        .start             (value_start),
        .start_type        (event_vtype),
        .beat              (value_bytes),
        .swap              (string_swap),
        .string_buffer     (string_buffer),
        .string_length     (string_length),
        .string_has_u      (string_has_u),
        .string_u_position (string_u_position),
        .number_magnitude  (number_magnitude),
        .number_negative   (number_negative),
        .number_integer    (number_integer),
        .read_buffer       (string_read_buffer),
        .read_half         (string_read_half),
        .read_bytes        (string_read_bytes)
    );

    // Comparators
    wire [SLOTS-1:0] outcome_true;
    wire [SLOTS-1:0] outcome_unknown;
    wire             constant_read;
    wire [6:0]       constant_address;
    wire [127:0]     constant = {ram_data[139:108], ram_data[103:72], ram_data[67:36],
                                 ram_data[31:0]};

    // Closed record
    // The predicate starts once no read of the closed record is left in the
    // walk list. From the next cycle the walk issues no read for four cycles,
    // and the predicate reads its product groups in the last three of them and
    // in the cycle before, which the idle port spends on group 0. The last read
    // of the closed record writes back by the cycle the predicate starts.
    reg       closing_blank;
    reg       closing_malformed;
    reg [3:0] claim;

    wire claim_start = closing && claim == 4'd0 && !predicate_busy && !closed_listed;
    wire evaluate    = claim[2];
    wire walk_hold   = |claim;

    always @(posedge clk or posedge rst)
        if (rst) begin
            closing <= 1'b0;
            claim   <= 4'd0;
        end else begin
            claim <= {claim[2:0], claim_start};
            if (record_end)
                closing <= 1'b1;
            else if (evaluate)
                closing <= 1'b0;
        end

    always @(posedge clk)
        if (record_end) begin
            closing_blank     <= event_blank;
            closing_malformed <= event_malformed;
        end

    compare_bank #(
        .SLOTS (SLOTS)
    ) comparators (
        .clk                (clk),
        .rst                (rst),
        .record_start       (record_start),
        .record_end         (record_end),
        .hold               (walk_hold),
        .value_start        (value_start),
        .value_paths        (new_paths),
        .value_type         (event_vtype),
        .value_end          (value_end),
        .slot_path          (slot_path),
        .slot_active        (slot_active),
        .slot_numeric       (slot_numeric),
        .slot_string        (slot_string),
        .slot_long          (slot_long),
        .slot_exists        (slot_exists),
        .slot_true_type     (slot_true_type),
        .walk_word_write    (load_write_word),
        .walk_word_slot     (load_write_slot),
        .walk_word_data     ({word_numeric, word_equal, word_length}),
        .string_buffer      (string_buffer),
        .string_length      (string_length),
        .string_has_u       (string_has_u),
        .string_u_position  (string_u_position),
        .number_magnitude   (number_magnitude),
        .number_negative    (number_negative),
        .number_integer     (number_integer),
        .string_swap        (string_swap),
        .string_read_buffer (string_read_buffer),
        .string_read_half   (string_read_half),
        .string_read_bytes  (string_read_bytes),
        .constant_read      (constant_read),
        .constant_address   (constant_address),
        .constant           (constant),
        .outcome_true       (outcome_true),
        .outcome_unknown    (outcome_unknown),
        .pending_any        (pending_any),
        .closed_listed      (closed_listed),
        .settling           (value_settling),
        .walk_free          (walk_free),
        .busy               (walk_busy)
    );

    // Verdict
    wire [1:0] mask_group;

    predicate #(
        .SLOTS (SLOTS)
    ) verdict (
        .clk             (clk),
        .rst             (rst),
        .evaluate        (evaluate),
        .blank           (closing_blank),
        .malformed       (closing_malformed),
        .outcome_true    (outcome_true),
        .outcome_unknown (outcome_unknown),
        .mask_group      (mask_group),
        .masks           (ram_data),
        .vu_valid        (vu_valid),
        .vu_ready        (vu_ready),
        .vu_verdict      (vu_verdict),
        .vu_malformed    (vu_malformed),
        .reading         (predicate_reading),
        .busy            (predicate_busy)
    );

    // Table RAM
    // The walk, the slot word load and the predicate never read in the same
    // cycle, and an idle port rests on the predicate's first group.
    reg [8:0] ram_read_address;

    always @(*)
        if (constant_read)
            ram_read_address = {1'b0, loaded_bank, constant_address};
        else if (loading)
            ram_read_address = load_product ? {1'b1, loaded_bank, 5'd0, load_step[1:0]}
                                            : {1'b0, loaded_bank, load_slot, 2'b01};
        else
            ram_read_address = {1'b1, loaded_bank, 5'd0, mask_group};

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : table_lane_ram
            value_constant_ram #(
                .ADDRESS_BITS (9)
            ) ram (
                .clk           (clk),
                .write_enable  (ram_write[4*k +: 4]),
                .write_address (ram_write_address),
                .write_data    (ram_write_data),
                .read_address  (ram_read_address),
                .read_data     (ram_data[36*k +: 36])
            );
        end
    endgenerate

    assign slot_word = ram_data[13:0];

endmodule
