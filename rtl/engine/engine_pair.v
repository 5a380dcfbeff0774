// Two filter engines and their shared key store
module engine_pair (
    input  wire         clk,
    input  wire         rst,

    input  wire [1:0]   wr_valid,
    output wire [1:0]   wr_ready,
    input  wire [3:0]   wr_kind,
    input  wire [63:0]  wr_data,
    input  wire [5:0]   wr_count,
    input  wire [1:0]   wr_last,
    input  wire [63:0]  wr_seq,

    output wire [1:0]   vd_valid,
    input  wire [1:0]   vd_ready,
    output wire [5:0]   vd_kind,
    output wire [1:0]   vd_malformed,
    output wire [63:0]  vd_seq,
    output wire [27:0]  vd_length,
    output wire [7:0]   vd_query_id,

    output wire [1:0]   co_avail,
    output wire [27:0]  co_length,
    output wire [1:0]   co_final,
    input  wire [1:0]   co_start,
    output wire [1:0]   co_valid,
    input  wire [1:0]   co_ready,
    output wire [127:0] co_data,
    output wire [7:0]   co_count,
    output wire [1:0]   co_last,

    input  wire         tbl_we,
    input  wire [15:0]  tbl_addr,
    input  wire [31:0]  tbl_wdata,
    input  wire         commit_bank,
    input  wire [3:0]   commit_query_id,
    output wire [1:0]   engine_bank
);

    wire [1:0]   ks_en;
    wire [17:0]  ks_addr;
    wire [1:0]   ks_ready;
    wire [143:0] ks_data;

    key_store keys (
        .clk         (clk),
        .rst         (rst),
        .tbl_we      (tbl_we),
        .tbl_addr    (tbl_addr),
        .tbl_wdata   (tbl_wdata),
        .commit_bank (commit_bank),
        .a_en        (ks_en[0]),
        .a_addr      (ks_addr[8:0]),
        .a_ready     (ks_ready[0]),
        .b_en        (ks_en[1]),
        .b_addr      (ks_addr[17:9]),
        .b_ready     (ks_ready[1]),
        .read_data   (ks_data)
    );

    genvar n;
    generate
        for (n = 0; n < 2; n = n + 1) begin : engines
            engine unit (
                .clk             (clk),
                .rst             (rst),
                .wr_valid        (wr_valid[n]),
                .wr_ready        (wr_ready[n]),
                .wr_kind         (wr_kind[2*n +: 2]),
                .wr_data         (wr_data[32*n +: 32]),
                .wr_count        (wr_count[3*n +: 3]),
                .wr_last         (wr_last[n]),
                .wr_seq          (wr_seq[32*n +: 32]),
                .vd_valid        (vd_valid[n]),
                .vd_ready        (vd_ready[n]),
                .vd_kind         (vd_kind[3*n +: 3]),
                .vd_malformed    (vd_malformed[n]),
                .vd_seq          (vd_seq[32*n +: 32]),
                .vd_length       (vd_length[14*n +: 14]),
                .vd_query_id     (vd_query_id[4*n +: 4]),
                .co_avail        (co_avail[n]),
                .co_length       (co_length[14*n +: 14]),
                .co_final        (co_final[n]),
                .co_start        (co_start[n]),
                .co_valid        (co_valid[n]),
                .co_ready        (co_ready[n]),
                .co_data         (co_data[64*n +: 64]),
                .co_count        (co_count[4*n +: 4]),
                .co_last         (co_last[n]),
                .tbl_we          (tbl_we),
                .tbl_addr        (tbl_addr),
                .tbl_wdata       (tbl_wdata),
                .commit_bank     (commit_bank),
                .commit_query_id (commit_query_id),
                .engine_bank     (engine_bank[n]),
                .ks_en           (ks_en[n]),
                .ks_addr         (ks_addr[9*n +: 9]),
                .ks_ready        (ks_ready[n]),
                .ks_data         (ks_data)
            );
        end
    endgenerate

endmodule
