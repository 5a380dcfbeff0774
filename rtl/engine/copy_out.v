// Copy-out datapath: reads a chunk from the ring in spare read cycles and
// streams it to the merger eight bytes a beat
module copy_out (
    input  wire        clk,
    input  wire        rst,

    input  wire        chunk_start,
    input  wire [10:0] chunk_word,
    input  wire [13:0] chunk_length,

    output wire        read_request,
    output reg  [10:0] read_word,
    input  wire        read_grant,
    input  wire [63:0] ring_data,

    output wire        co_valid,
    input  wire        co_ready,
    output wire [63:0] co_data,
    output wire [3:0]  co_count,
    output wire        co_last,

    output wire        beat_taken,
    output wire        chunk_done
);

    localparam BUFFER_WORDS = 4;

    reg [10:0] words_to_read;
    reg        part_to_read;
    reg [3:0]  last_count;
    reg [2:0]  reserved;
    reg [1:0]  grant_delay;

    wire        buffer_empty;
    wire [63:0] buffer_head;

    // The words still to read are the whole words left plus a partial last
    // one, which is read first so that the load needs no adder. The beats
    // still to send are those words plus the reserved ones, because every
    // chunk starts with nothing reserved.
    wire whole_none = words_to_read == 11'd0;
    wire words_none = whole_none && !part_to_read;
    wire words_one  = part_to_read ? whole_none : words_to_read == 11'd1;

    assign read_request = !words_none && reserved < BUFFER_WORDS;
    assign co_valid     = !buffer_empty;
    assign co_data      = buffer_head;
    assign co_last      = words_one && reserved == 3'd0 || words_none && reserved == 3'd1;
    assign co_count     = co_last ? last_count : 4'd8;
    assign beat_taken   = co_valid && co_ready;
    assign chunk_done   = beat_taken && co_last;

    wire read_issued = read_request && read_grant;

    // Read issue
    always @(posedge clk or posedge rst)
        if (rst) begin
            words_to_read <= 11'd0;
            part_to_read  <= 1'b0;
            last_count    <= 4'd8;
            read_word     <= 11'd0;
            reserved      <= 3'd0;
            grant_delay   <= 2'd0;
        end else begin
            if (chunk_start) begin
                words_to_read <= chunk_length[13:3];
                part_to_read  <= chunk_length[2:0] != 3'd0;
                last_count    <= chunk_length[2:0] == 3'd0 ? 4'd8 : {1'b0, chunk_length[2:0]};
                read_word     <= chunk_word;
            end else begin
                if (read_issued) begin
                    if (part_to_read)
                        part_to_read <= 1'b0;
                    else
                        words_to_read <= words_to_read - 1'b1;
                    read_word <= read_word + 1'b1;
                end
            end
            reserved    <= reserved + {2'd0, read_issued} - {2'd0, beat_taken};
            grant_delay <= {grant_delay[0], read_issued};
        end

    // Beat buffer
    ring_queue #(
        .WIDTH      (64),
        .ADDR_WIDTH (2)
    ) buffer (
        .clk       (clk),
        .rst       (rst),
        .push      (grant_delay[1]),
        .push_data (ring_data),
        .pop       (beat_taken),
        .head_data (buffer_head),
        .empty     (buffer_empty),
        /* verilator lint_off PINCONNECTEMPTY */
        // reserved already bounds the fill
        .full      (),
        .count     ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

endmodule
