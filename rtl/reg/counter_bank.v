// Event counters of one clock domain held in RAM, with snapshot copies read
// from another clock. Each event has a narrow free-running tally that
// holds the low bits of its count. At the end of every sweep all tallies are
// sampled at once, and during the next sweep each counter in turn folds its
// sample into its full count, and into its copy when a snapshot was requested,
// so one snapshot is consistent across the whole bank.
module counter_bank #(
    parameter                   COUNTERS     = 40,
    parameter                   INDEX_WIDTH  = 6,
    parameter [6*COUNTERS-1:0]  TALLY_WIDTHS = {COUNTERS{6'd6}},
    parameter                   BLOCK_RAM    = 1
) (
    input  wire                     clk,
    input  wire                     rst,
    input  wire [COUNTERS-1:0]      events,
    // A tally takes only as many amount bits as it is wide.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [32*COUNTERS-1:0]   amounts,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                     snapshot,

    input  wire                     read_clk,
    input  wire                     read_select,
    input  wire [INDEX_WIDTH-1:0]   read_address,
    output reg  [31:0]              read_data
);

    // widest tally below 32 bits, the only ones that can wrap
    function integer widest_wrapping;
        input [6*COUNTERS-1:0] widths;
        integer k;
        integer width;
        begin
            widest_wrapping = 1;
            for (k = 0; k < COUNTERS; k = k + 1) begin
                width = {26'd0, widths[6*k +: 6]};
                if (width < 32 && width > widest_wrapping)
                    widest_wrapping = width;
            end
        end
    endfunction

    localparam integer COMPARE_WIDTH = widest_wrapping(TALLY_WIDTHS);

    // sweep position
    reg  [INDEX_WIDTH-1:0] index;
    wire                   sweep_end = {{(32 - INDEX_WIDTH){1'b0}}, index} == COUNTERS - 1;

    // A one-hot copy of the index picks the sample with an AND-OR tree,
    // which takes fewer LUTs than a binary multiplexer.
    reg [COUNTERS-1:0] turn;

    always @(posedge clk or posedge rst)
        if (rst) begin
            index <= {INDEX_WIDTH{1'b0}};
            turn  <= {{(COUNTERS - 1){1'b0}}, 1'b1};
        end else begin
            index <= sweep_end ? {INDEX_WIDTH{1'b0}} : index + 1'b1;
            turn  <= {turn[COUNTERS-2:0], turn[COUNTERS-1]};
        end

    // tallies and their samples
    wire [32*COUNTERS-1:0] samples;
    wire [32*COUNTERS-1:0] low_masks;
    wire [32*COUNTERS-1:0] steps;

    genvar i;
    generate
        for (i = 0; i < COUNTERS; i = i + 1) begin : tally
            localparam integer WIDTH = {26'd0, TALLY_WIDTHS[6*i +: 6]};
            localparam [32:0]  STEP  = 33'd1 << WIDTH;
            localparam [32:0]  MASK  = STEP - 33'd1;

            reg [WIDTH-1:0] count;
            reg [WIDTH-1:0] sample;

            always @(posedge clk or posedge rst)
                if (rst) begin
                    count  <= {WIDTH{1'b0}};
                    sample <= {WIDTH{1'b0}};
                end else begin
                    if (events[i])
                        count <= count + amounts[32*i +: WIDTH];
                    if (sweep_end)
                        sample <= count;
                end

            if (WIDTH < 32) begin : narrow
                assign samples[32*i +: 32] = {{(32 - WIDTH){1'b0}}, sample};
            end else begin : full
                assign samples[32*i +: 32] = sample;
            end

            assign low_masks[32*i +: 32] = MASK[31:0];
            assign steps[32*i +: 32]     = STEP[31:0];
        end
    endgenerate

    // sweep kinds
    reg clear_sweep;
    reg copy_sweep;
    reg copy_pending;

    // The first sweep after reset reads every count as 0 and so writes zeros
    // over whatever the RAMs held, since they have no reset of their own.
    // Every sample is still 0 then.
    always @(posedge clk or posedge rst)
        if (rst) begin
            clear_sweep  <= 1'b1;
            copy_sweep   <= 1'b0;
            copy_pending <= 1'b0;
        end else if (sweep_end) begin
            clear_sweep  <= 1'b0;
            copy_sweep   <= copy_pending || snapshot;
            copy_pending <= 1'b0;
        end else if (snapshot) begin
            copy_pending <= 1'b1;
        end

    // fetch
    reg [31:0] picked;
    integer    k;

    always @(*) begin
        picked = 32'd0;
        for (k = 0; k < COUNTERS; k = k + 1)
            picked = picked | (samples[32*k +: 32] & {32{turn[k]}});
    end

    reg [31:0]            count_read;
    reg [INDEX_WIDTH-1:0] fetch_index;
    reg [31:0]            fetch_sample;
    reg [31:0]            fetch_mask;
    reg [31:0]            fetch_step;
    reg                   fetch_clear;
    reg                   fetch_copy;

    // Data stages have no reset, so constant mask and step bits fold away.
    always @(posedge clk) begin
        fetch_index  <= index;
        fetch_sample <= picked;
        fetch_mask   <= low_masks[32*index +: 32];
        fetch_step   <= steps[32*index +: 32];
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            fetch_clear <= 1'b1;
            fetch_copy  <= 1'b0;
        end else begin
            fetch_clear <= clear_sweep;
            fetch_copy  <= copy_sweep;
        end

    // split into high and low bits
    // The count's low bits are the previous sample, and the high bits count
    // the times the tally wrapped. A 32-bit tally has no high bits.
    reg [INDEX_WIDTH-1:0]   split_index;
    reg [31:0]              split_sample;
    reg [31:0]              split_high;
    reg [COMPARE_WIDTH-1:0] split_low;
    reg [31:0]              split_step;
    reg                     split_copy;

    always @(posedge clk) begin
        split_index  <= fetch_index;
        split_sample <= fetch_sample;
        split_high   <= count_read & ~fetch_mask;
        split_low    <= count_read[COMPARE_WIDTH-1:0] & fetch_mask[COMPARE_WIDTH-1:0];
        split_step   <= fetch_step;
    end

    always @(posedge clk or posedge rst)
        if (rst)
            split_copy <= 1'b1;
        else
            split_copy <= fetch_copy || fetch_clear;

    // update
    // A tally wraps at most once per sweep, and a sample below the previous
    // one means it did.
    wire        wrapped = split_sample[COMPARE_WIDTH-1:0] < split_low;
    wire [31:0] raised  = split_high + split_step;

    reg [INDEX_WIDTH-1:0] update_index;
    reg [31:0]            update_count;
    reg                   update_copy;

    always @(posedge clk) begin
        update_index <= split_index;
        update_count <= (wrapped ? raised : split_high) | split_sample;
    end

    always @(posedge clk or posedge rst)
        if (rst)
            update_copy <= 1'b0;
        else
            update_copy <= split_copy;

    // count and copy memories
    // A count is written back three cycles after it is read, and read again
    // COUNTERS cycles later, so the bank needs more than three counters.
    // Copies are written only in the sweep after a snapshot request, and the
    // register port never loads a word from them then, so their read needs
    // no synchronizer.
    generate
        if (BLOCK_RAM) begin : block_memory
            (* ram_style = "block" *)
            reg [31:0] counts [0:COUNTERS-1];
            (* ram_style = "block" *)
            reg [31:0] copies [0:COUNTERS-1];

            always @(posedge clk) begin
                if (clear_sweep)
                    count_read <= 32'd0;
                else
                    count_read <= counts[index];
                counts[update_index] <= update_count;
                if (update_copy)
                    copies[update_index] <= update_count;
            end

            always @(posedge read_clk)
                if (read_select)
                    read_data <= copies[read_address];
                else
                    read_data <= 32'd0;
        end else begin : lut_memory
            (* ram_style = "distributed" *)
            reg [31:0] counts [0:COUNTERS-1];
            (* ram_style = "distributed" *)
            reg [31:0] copies [0:COUNTERS-1];

            always @(posedge clk) begin
                if (clear_sweep)
                    count_read <= 32'd0;
                else
                    count_read <= counts[index];
                counts[update_index] <= update_count;
                if (update_copy)
                    copies[update_index] <= update_count;
            end

            always @(posedge read_clk)
                if (read_select)
                    read_data <= copies[read_address];
                else
                    read_data <= 32'd0;
        end
    endgenerate

endmodule
