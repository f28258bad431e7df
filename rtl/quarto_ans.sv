// ----------------------------------------------------------------------
// quarto_ans.sv  JPEG XL ANS entropy encoder block
// ----------------------------------------------------------------------

module quarto_ans #(
    parameter COST_LANES = 8
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        tok_valid,
    output wire        tok_ready,
    input  wire [31:0] tok_data,

    input  wire        clk_out,
    input  wire        rst_out_n,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [63:0] out_data,
    output wire        out_last,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Scan insertion connects scan_en, scan_in and scan_out after synthesis
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    wire rst_core;
    wire rst_out;

    reset_sync u_rst_core (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .scan_mode (scan_mode),
        .rst       (rst_core)
    );

    reset_sync u_rst_out (
        .clk       (clk_out),
        .rst_n_in  (rst_out_n),
        .scan_mode (scan_mode),
        .rst       (rst_out)
    );

    // ------------------------------------------------------------------
    // Intake
    // ------------------------------------------------------------------

    wire        ln_valid0;
    wire        ln_valid1;
    wire [7:0]  ln_addr;
    wire [1:0]  ln_field;
    wire        ln_set;
    wire        ln_clearing0;
    wire        ln_clearing1;

    wire        st_valid;
    wire [10:0] st_pos;
    wire [30:0] st_entry;
    wire        st_half;
    wire        st_close;
    wire [2:0]  st_close_group;
    wire [8:0]  st_close_len;
    wire        st_tile_end;
    wire        st_rd_active;
    wire        st_rd_half;
    wire [11:0] st_rd_free;
    wire [1:0]  st_pending;

    wire        tile_valid;
    wire        tile_ready;
    wire        tile_set;
    wire [15:0] tile_tileno;
    wire [7:0]  tile_status;
    wire [3:0]  tile_limit;
    wire        set_release;
    wire        set_release_idx;

    tok_intake u_intake (
        .clk             (clk_core),
        .rst             (rst_core),
        .scan_mode       (scan_mode),
        .tok_valid       (tok_valid),
        .tok_ready       (tok_ready),
        .tok_data        (tok_data),
        .ln_valid0       (ln_valid0),
        .ln_valid1       (ln_valid1),
        .ln_addr         (ln_addr),
        .ln_field        (ln_field),
        .ln_set          (ln_set),
        .ln_clearing0    (ln_clearing0),
        .ln_clearing1    (ln_clearing1),
        .st_valid        (st_valid),
        .st_pos          (st_pos),
        .st_entry        (st_entry),
        .st_half         (st_half),
        .st_close        (st_close),
        .st_close_group  (st_close_group),
        .st_close_len    (st_close_len),
        .st_tile_end     (st_tile_end),
        .st_rd_active    (st_rd_active),
        .st_rd_half      (st_rd_half),
        .st_rd_free      (st_rd_free),
        .st_pending      (st_pending),
        .tile_valid      (tile_valid),
        .tile_ready      (tile_ready),
        .tile_set        (tile_set),
        .tile_tileno     (tile_tileno),
        .tile_status     (tile_status),
        .tile_limit      (tile_limit),
        .set_release     (set_release),
        .set_release_idx (set_release_idx)
    );

    // ------------------------------------------------------------------
    // Histogram lanes
    // ------------------------------------------------------------------

    wire [1:0]  hc_ce;
    wire [1:0]  hc_we;
    wire [7:0]  hc_addr0;
    wire [7:0]  hc_addr1;
    wire [63:0] hc_wdata0;
    wire [63:0] hc_wdata1;
    wire        hc_set;
    wire [63:0] hc_rdata0;
    wire [63:0] hc_rdata1;

    wire        hist_l0_s0_ce;
    wire        hist_l0_s0_we;
    wire [7:0]  hist_l0_s0_addr;
    wire [63:0] hist_l0_s0_wdata;
    wire [63:0] hist_l0_s0_rdata;
    wire        hist_l0_s1_ce;
    wire        hist_l0_s1_we;
    wire [7:0]  hist_l0_s1_addr;
    wire [63:0] hist_l0_s1_wdata;
    wire [63:0] hist_l0_s1_rdata;
    wire        hist_l1_s0_ce;
    wire        hist_l1_s0_we;
    wire [7:0]  hist_l1_s0_addr;
    wire [63:0] hist_l1_s0_wdata;
    wire [63:0] hist_l1_s0_rdata;
    wire        hist_l1_s1_ce;
    wire        hist_l1_s1_we;
    wire [7:0]  hist_l1_s1_addr;
    wire [63:0] hist_l1_s1_wdata;
    wire [63:0] hist_l1_s1_rdata;

    hist_lane u_lane0 (
        .clk       (clk_core),
        .rst       (rst_core),
        .scan_mode (scan_mode),
        .in_valid  (ln_valid0),
        .in_addr   (ln_addr),
        .in_field  (ln_field),
        .in_set    (ln_set),
        .clearing  (ln_clearing0),
        .hc_ce     (hc_ce[0]),
        .hc_we     (hc_we[0]),
        .hc_set    (hc_set),
        .hc_addr   (hc_addr0),
        .hc_wdata  (hc_wdata0),
        .hc_rdata  (hc_rdata0),
        .m0_ce     (hist_l0_s0_ce),
        .m0_we     (hist_l0_s0_we),
        .m0_addr   (hist_l0_s0_addr),
        .m0_wdata  (hist_l0_s0_wdata),
        .m0_rdata  (hist_l0_s0_rdata),
        .m1_ce     (hist_l0_s1_ce),
        .m1_we     (hist_l0_s1_we),
        .m1_addr   (hist_l0_s1_addr),
        .m1_wdata  (hist_l0_s1_wdata),
        .m1_rdata  (hist_l0_s1_rdata)
    );

    hist_lane u_lane1 (
        .clk       (clk_core),
        .rst       (rst_core),
        .scan_mode (scan_mode),
        .in_valid  (ln_valid1),
        .in_addr   (ln_addr),
        .in_field  (ln_field),
        .in_set    (ln_set),
        .clearing  (ln_clearing1),
        .hc_ce     (hc_ce[1]),
        .hc_we     (hc_we[1]),
        .hc_set    (hc_set),
        .hc_addr   (hc_addr1),
        .hc_wdata  (hc_wdata1),
        .hc_rdata  (hc_rdata1),
        .m0_ce     (hist_l1_s0_ce),
        .m0_we     (hist_l1_s0_we),
        .m0_addr   (hist_l1_s0_addr),
        .m0_wdata  (hist_l1_s0_wdata),
        .m0_rdata  (hist_l1_s0_rdata),
        .m1_ce     (hist_l1_s1_ce),
        .m1_we     (hist_l1_s1_we),
        .m1_addr   (hist_l1_s1_addr),
        .m1_wdata  (hist_l1_s1_wdata),
        .m1_rdata  (hist_l1_s1_rdata)
    );

    sram_256x64 u_hist_l0_s0 (
        .clk   (clk_core),
        .ce    (hist_l0_s0_ce),
        .we    (hist_l0_s0_we),
        .addr  (hist_l0_s0_addr),
        .wdata (hist_l0_s0_wdata),
        .rdata (hist_l0_s0_rdata)
    );

    sram_256x64 u_hist_l1_s0 (
        .clk   (clk_core),
        .ce    (hist_l1_s0_ce),
        .we    (hist_l1_s0_we),
        .addr  (hist_l1_s0_addr),
        .wdata (hist_l1_s0_wdata),
        .rdata (hist_l1_s0_rdata)
    );

    sram_256x64 u_hist_l0_s1 (
        .clk   (clk_core),
        .ce    (hist_l0_s1_ce),
        .we    (hist_l0_s1_we),
        .addr  (hist_l0_s1_addr),
        .wdata (hist_l0_s1_wdata),
        .rdata (hist_l0_s1_rdata)
    );

    sram_256x64 u_hist_l1_s1 (
        .clk   (clk_core),
        .ce    (hist_l1_s1_ce),
        .we    (hist_l1_s1_we),
        .addr  (hist_l1_s1_addr),
        .wdata (hist_l1_s1_wdata),
        .rdata (hist_l1_s1_rdata)
    );

    // ------------------------------------------------------------------
    // Token store
    // ------------------------------------------------------------------

    wire        ts_valid;
    wire        ts_ready;
    wire        ts_empty;
    wire        ts_last;
    wire        ts_half;
    wire [30:0] ts_entry;

    wire        tok_b0_ce;
    wire        tok_b0_we;
    wire [10:0] tok_b0_addr;
    wire [38:0] tok_b0_wdata;
    wire [38:0] tok_b0_rdata;
    wire        tok_b1_ce;
    wire        tok_b1_we;
    wire [10:0] tok_b1_addr;
    wire [38:0] tok_b1_wdata;
    wire [38:0] tok_b1_rdata;

    token_store u_store (
        .clk            (clk_core),
        .rst            (rst_core),
        .scan_mode      (scan_mode),
        .st_valid       (st_valid),
        .st_pos         (st_pos),
        .st_entry       (st_entry),
        .st_half        (st_half),
        .st_close       (st_close),
        .st_close_group (st_close_group),
        .st_close_len   (st_close_len),
        .st_tile_end    (st_tile_end),
        .st_rd_active   (st_rd_active),
        .st_rd_half     (st_rd_half),
        .st_rd_free     (st_rd_free),
        .st_pending     (st_pending),
        .ts_valid       (ts_valid),
        .ts_ready       (ts_ready),
        .ts_empty       (ts_empty),
        .ts_last        (ts_last),
        .ts_half        (ts_half),
        .ts_entry       (ts_entry),
        .b0_ce          (tok_b0_ce),
        .b0_we          (tok_b0_we),
        .b0_addr        (tok_b0_addr),
        .b0_wdata       (tok_b0_wdata),
        .b0_rdata       (tok_b0_rdata),
        .b1_ce          (tok_b1_ce),
        .b1_we          (tok_b1_we),
        .b1_addr        (tok_b1_addr),
        .b1_wdata       (tok_b1_wdata),
        .b1_rdata       (tok_b1_rdata)
    );

    sram_2048x39 u_tok_b0 (
        .clk   (clk_core),
        .ce    (tok_b0_ce),
        .we    (tok_b0_we),
        .addr  (tok_b0_addr),
        .wdata (tok_b0_wdata),
        .rdata (tok_b0_rdata)
    );

    sram_2048x39 u_tok_b1 (
        .clk   (clk_core),
        .ce    (tok_b1_ce),
        .we    (tok_b1_we),
        .addr  (tok_b1_addr),
        .wdata (tok_b1_wdata),
        .rdata (tok_b1_rdata)
    );

    // ------------------------------------------------------------------
    // Clustering
    // ------------------------------------------------------------------

    wire        ch0_req;
    wire        ch0_we;
    wire [6:0]  ch0_addr;
    wire [63:0] ch0_wdata;
    wire        ch0_gnt;
    wire        ch1_req;
    wire        ch1_we;
    wire [6:0]  ch1_addr;
    wire [63:0] ch1_wdata;
    wire        ch1_gnt;
    wire        ch2_req;
    wire        ch2_we;
    wire [6:0]  ch2_addr;
    wire [63:0] ch2_wdata;
    wire        ch2_gnt;
    wire [63:0] ch_rdata;

    wire        ct_valid;
    wire        ct_ready;
    wire        ct_half;
    wire [3:0]  ct_k;
    wire [95:0] half_map0;
    wire [95:0] half_map1;
    wire [3:0]  half_k0;
    wire [3:0]  half_k1;
    wire [15:0] half_tileno0;
    wire [15:0] half_tileno1;
    wire [7:0]  half_status0;
    wire [7:0]  half_status1;
    wire        hdr_sent;
    wire        hdr_sent_half;

    cluster_engine #(
        .COST_LANES (COST_LANES)
    ) u_cluster (
        .clk             (clk_core),
        .rst             (rst_core),
        .scan_mode       (scan_mode),
        .tile_valid      (tile_valid),
        .tile_ready      (tile_ready),
        .tile_tileno     (tile_tileno),
        .tile_status     (tile_status),
        .tile_limit      (tile_limit),
        .set_release     (set_release),
        .set_release_idx (set_release_idx),
        .hc_ce           (hc_ce),
        .hc_we           (hc_we),
        .hc_addr0        (hc_addr0),
        .hc_addr1        (hc_addr1),
        .hc_wdata0       (hc_wdata0),
        .hc_wdata1       (hc_wdata1),
        .hc_set          (hc_set),
        .hc_rdata0       (hc_rdata0),
        .hc_rdata1       (hc_rdata1),
        .ch0_req         (ch0_req),
        .ch0_we          (ch0_we),
        .ch0_addr        (ch0_addr),
        .ch0_wdata       (ch0_wdata),
        .ch0_gnt         (ch0_gnt),
        .ct_valid        (ct_valid),
        .ct_ready        (ct_ready),
        .ct_half         (ct_half),
        .ct_k            (ct_k),
        .half_map0       (half_map0),
        .half_map1       (half_map1),
        .half_k0         (half_k0),
        .half_k1         (half_k1),
        .half_tileno0    (half_tileno0),
        .half_tileno1    (half_tileno1),
        .half_status0    (half_status0),
        .half_status1    (half_status1),
        .hdr_sent        (hdr_sent),
        .hdr_sent_half   (hdr_sent_half)
    );

    // ------------------------------------------------------------------
    // Cluster histogram memory
    // ------------------------------------------------------------------

    wire        chq_ce;
    wire        chq_we;
    wire [6:0]  chq_addr;
    wire [63:0] chq_wdata;
    wire [63:0] chq_rdata;

    chist_arbiter u_arbiter (
        .clk       (clk_core),
        .rst       (rst_core),
        .scan_mode (scan_mode),
        .ch0_req   (ch0_req),
        .ch0_we    (ch0_we),
        .ch0_addr  (ch0_addr),
        .ch0_wdata (ch0_wdata),
        .ch0_gnt   (ch0_gnt),
        .ch1_req   (ch1_req),
        .ch1_we    (ch1_we),
        .ch1_addr  (ch1_addr),
        .ch1_wdata (ch1_wdata),
        .ch1_gnt   (ch1_gnt),
        .ch2_req   (ch2_req),
        .ch2_we    (ch2_we),
        .ch2_addr  (ch2_addr),
        .ch2_wdata (ch2_wdata),
        .ch2_gnt   (ch2_gnt),
        .ch_rdata  (ch_rdata),
        .chq_ce    (chq_ce),
        .chq_we    (chq_we),
        .chq_addr  (chq_addr),
        .chq_wdata (chq_wdata),
        .chq_rdata (chq_rdata)
    );

    sram_128x64 u_chist (
        .clk   (clk_core),
        .ce    (chq_ce),
        .we    (chq_we),
        .addr  (chq_addr),
        .wdata (chq_wdata),
        .rdata (chq_rdata)
    );

    // ------------------------------------------------------------------
    // Table build
    // ------------------------------------------------------------------

    wire        tl_free;
    wire        tl_start;
    wire        tl_start_ready;
    wire        tl_half;
    wire        tl_fq_we;
    wire [7:0]  tl_fq_addr;
    wire [63:0] tl_fq_wdata;
    wire        tl_al_we;
    wire [7:0]  tl_al_addr;
    wire [31:0] tl_al_wdata;
    wire        tl_pc_shift;
    wire [2:0]  tl_pc_cluster;
    wire [11:0] tl_pc_bound;

    table_build u_table (
        .clk            (clk_core),
        .rst            (rst_core),
        .scan_mode      (scan_mode),
        .ct_valid       (ct_valid),
        .ct_ready       (ct_ready),
        .ct_half        (ct_half),
        .ct_k           (ct_k),
        .ch1_req        (ch1_req),
        .ch1_we         (ch1_we),
        .ch1_addr       (ch1_addr),
        .ch1_wdata      (ch1_wdata),
        .ch1_gnt        (ch1_gnt),
        .ch_rdata       (ch_rdata),
        .tl_free        (tl_free),
        .tl_start       (tl_start),
        .tl_start_ready (tl_start_ready),
        .tl_half        (tl_half),
        .tl_fq_we       (tl_fq_we),
        .tl_fq_addr     (tl_fq_addr),
        .tl_fq_wdata    (tl_fq_wdata),
        .tl_al_we       (tl_al_we),
        .tl_al_addr     (tl_al_addr),
        .tl_al_wdata    (tl_al_wdata),
        .tl_pc_shift    (tl_pc_shift),
        .tl_pc_cluster  (tl_pc_cluster),
        .tl_pc_bound    (tl_pc_bound)
    );

    // ------------------------------------------------------------------
    // Encoder
    // ------------------------------------------------------------------

    wire         fq_ce;
    wire         fq_we;
    wire [7:0]   fq_addr;
    wire [63:0]  fq_wdata;
    wire [63:0]  fq_rdata;
    wire         al_ce;
    wire         al_we;
    wire [7:0]   al_addr;
    wire [31:0]  al_wdata;
    wire [31:0]  al_rdata;

    wire         ow_valid;
    wire         ow_ready;
    wire         ow_bank;
    wire [7:0]   ow_addr;
    wire [127:0] ow_data;
    wire         rel_valid;
    wire [2:0]   rel_group;
    wire [6:0]   rel_rows;
    wire         desc_valid;
    wire         desc_ready;
    wire         desc_half;
    wire [111:0] desc_len;
    wire [47:0]  desc_start;

    ans_encoder u_encoder (
        .clk            (clk_core),
        .rst            (rst_core),
        .scan_mode      (scan_mode),
        .ts_valid       (ts_valid),
        .ts_ready       (ts_ready),
        .ts_empty       (ts_empty),
        .ts_last        (ts_last),
        .ts_half        (ts_half),
        .ts_entry       (ts_entry),
        .half_map0      (half_map0),
        .half_map1      (half_map1),
        .fq_ce          (fq_ce),
        .fq_we          (fq_we),
        .fq_addr        (fq_addr),
        .fq_wdata       (fq_wdata),
        .fq_rdata       (fq_rdata),
        .al_ce          (al_ce),
        .al_we          (al_we),
        .al_addr        (al_addr),
        .al_wdata       (al_wdata),
        .al_rdata       (al_rdata),
        .ow_valid       (ow_valid),
        .ow_ready       (ow_ready),
        .ow_bank        (ow_bank),
        .ow_addr        (ow_addr),
        .ow_data        (ow_data),
        .rel_valid      (rel_valid),
        .rel_group      (rel_group),
        .rel_rows       (rel_rows),
        .desc_valid     (desc_valid),
        .desc_ready     (desc_ready),
        .desc_half      (desc_half),
        .desc_len       (desc_len),
        .desc_start     (desc_start),
        .tl_free        (tl_free),
        .tl_start       (tl_start),
        .tl_start_ready (tl_start_ready),
        .tl_half        (tl_half),
        .tl_fq_we       (tl_fq_we),
        .tl_fq_addr     (tl_fq_addr),
        .tl_fq_wdata    (tl_fq_wdata),
        .tl_al_we       (tl_al_we),
        .tl_al_addr     (tl_al_addr),
        .tl_al_wdata    (tl_al_wdata),
        .tl_pc_shift    (tl_pc_shift),
        .tl_pc_cluster  (tl_pc_cluster),
        .tl_pc_bound    (tl_pc_bound)
    );

    sram_256x64 u_freq (
        .clk   (clk_core),
        .ce    (fq_ce),
        .we    (fq_we),
        .addr  (fq_addr),
        .wdata (fq_wdata),
        .rdata (fq_rdata)
    );

    sram_256x32 u_alias (
        .clk   (clk_core),
        .ce    (al_ce),
        .we    (al_we),
        .addr  (al_addr),
        .wdata (al_wdata),
        .rdata (al_rdata)
    );

    // ------------------------------------------------------------------
    // Output drain
    // ------------------------------------------------------------------

    wire         ob0_ce;
    wire         ob0_we;
    wire [7:0]   ob0_addr;
    wire [127:0] ob0_wdata;
    wire [127:0] ob0_rdata;
    wire         ob1_ce;
    wire         ob1_we;
    wire [7:0]   ob1_addr;
    wire [127:0] ob1_wdata;
    wire [127:0] ob1_rdata;

    wire         ff_valid;
    wire [63:0]  ff_data;
    wire         ff_last;
    wire [3:0]   ff_free;
    wire         ff_drop;

    out_drain u_drain (
        .clk           (clk_core),
        .rst           (rst_core),
        .scan_mode     (scan_mode),
        .desc_valid    (desc_valid),
        .desc_ready    (desc_ready),
        .desc_half     (desc_half),
        .desc_len      (desc_len),
        .desc_start    (desc_start),
        .ow_valid      (ow_valid),
        .ow_ready      (ow_ready),
        .ow_bank       (ow_bank),
        .ow_addr       (ow_addr),
        .ow_data       (ow_data),
        .rel_valid     (rel_valid),
        .rel_group     (rel_group),
        .rel_rows      (rel_rows),
        .half_map0     (half_map0),
        .half_map1     (half_map1),
        .half_k0       (half_k0),
        .half_k1       (half_k1),
        .half_tileno0  (half_tileno0),
        .half_tileno1  (half_tileno1),
        .half_status0  (half_status0),
        .half_status1  (half_status1),
        .hdr_sent      (hdr_sent),
        .hdr_sent_half (hdr_sent_half),
        .ch2_req       (ch2_req),
        .ch2_we        (ch2_we),
        .ch2_addr      (ch2_addr),
        .ch2_wdata     (ch2_wdata),
        .ch2_gnt       (ch2_gnt),
        .ch_rdata      (ch_rdata),
        .ob0_ce        (ob0_ce),
        .ob0_we        (ob0_we),
        .ob0_addr      (ob0_addr),
        .ob0_wdata     (ob0_wdata),
        .ob0_rdata     (ob0_rdata),
        .ob1_ce        (ob1_ce),
        .ob1_we        (ob1_we),
        .ob1_addr      (ob1_addr),
        .ob1_wdata     (ob1_wdata),
        .ob1_rdata     (ob1_rdata),
        .ff_valid      (ff_valid),
        .ff_data       (ff_data),
        .ff_last       (ff_last),
        .ff_free       (ff_free),
        .ff_drop       (ff_drop)
    );

    sram_256x128 u_obuf_0 (
        .clk   (clk_core),
        .ce    (ob0_ce),
        .we    (ob0_we),
        .addr  (ob0_addr),
        .wdata (ob0_wdata),
        .rdata (ob0_rdata)
    );

    sram_256x128 u_obuf_1 (
        .clk   (clk_core),
        .ce    (ob1_ce),
        .we    (ob1_we),
        .addr  (ob1_addr),
        .wdata (ob1_wdata),
        .rdata (ob1_rdata)
    );

    // ------------------------------------------------------------------
    // Output FIFO
    // ------------------------------------------------------------------

    async_fifo u_fifo (
        .clk       (clk_core),
        .rst       (rst_core),
        .scan_mode (scan_mode),
        .clk_out   (clk_out),
        .rst_out   (rst_out),
        .ff_valid  (ff_valid),
        .ff_data   (ff_data),
        .ff_last   (ff_last),
        .ff_free   (ff_free),
        .ff_drop   (ff_drop),
        .out_valid (out_valid),
        .out_data  (out_data),
        .out_last  (out_last),
        .out_ready (out_ready)
    );

endmodule
