// ----------------------------------------------------------------------
// front_tb.sv  Unit testbench of intake, lanes and token store
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module front_tb;

    // ------------------------------------------------------------------
    // Clock, reset and options
    // ------------------------------------------------------------------

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg rst_request = 1'b1;
    reg scan_mode = 1'b0;

    always #0.4715 clk = !clk;

    string test_name;
    int    seed = 1;
    int    enc_delay = 0;
    int    enc_random = 0;
    int    link_random = 0;
    int    release_delay = 0;
    int    tiles = 6;
    longint cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // ------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------

    reg         tok_valid = 1'b0;
    wire        tok_ready;
    reg  [31:0] tok_data = 32'd0;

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
    reg         tile_ready = 1'b0;
    wire        tile_set;
    wire [15:0] tile_tileno;
    wire [7:0]  tile_status;
    wire [3:0]  tile_limit;
    reg         set_release = 1'b0;
    reg         set_release_idx = 1'b0;

    reg  [1:0]  hc_ce = 2'b00;
    reg  [1:0]  hc_we = 2'b00;
    reg  [7:0]  hc_addr0 = 8'd0;
    reg  [7:0]  hc_addr1 = 8'd0;
    reg  [63:0] hc_wdata0 = 64'd0;
    reg  [63:0] hc_wdata1 = 64'd0;
    reg         hc_set = 1'b0;
    wire [63:0] hc_rdata0;
    wire [63:0] hc_rdata1;

    wire        ts_valid;
    reg         ts_ready = 1'b0;
    wire        ts_empty;
    wire        ts_last;
    wire        ts_half;
    wire [30:0] ts_entry;

    tok_intake u_intake (
        .clk             (clk),
        .rst             (rst),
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

    wire        h00_ce, h00_we, h01_ce, h01_we, h10_ce, h10_we, h11_ce, h11_we;
    wire [7:0]  h00_addr, h01_addr, h10_addr, h11_addr;
    wire [63:0] h00_wdata, h01_wdata, h10_wdata, h11_wdata;
    wire [63:0] h00_rdata, h01_rdata, h10_rdata, h11_rdata;

    hist_lane u_lane0 (
        .clk       (clk),
        .rst       (rst),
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
        .m0_ce     (h00_ce),
        .m0_we     (h00_we),
        .m0_addr   (h00_addr),
        .m0_wdata  (h00_wdata),
        .m0_rdata  (h00_rdata),
        .m1_ce     (h01_ce),
        .m1_we     (h01_we),
        .m1_addr   (h01_addr),
        .m1_wdata  (h01_wdata),
        .m1_rdata  (h01_rdata)
    );

    hist_lane u_lane1 (
        .clk       (clk),
        .rst       (rst),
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
        .m0_ce     (h10_ce),
        .m0_we     (h10_we),
        .m0_addr   (h10_addr),
        .m0_wdata  (h10_wdata),
        .m0_rdata  (h10_rdata),
        .m1_ce     (h11_ce),
        .m1_we     (h11_we),
        .m1_addr   (h11_addr),
        .m1_wdata  (h11_wdata),
        .m1_rdata  (h11_rdata)
    );

    sram_256x64 u_hist_l0_s0 (.clk(clk), .ce(h00_ce), .we(h00_we), .addr(h00_addr), .wdata(h00_wdata), .rdata(h00_rdata));
    sram_256x64 u_hist_l0_s1 (.clk(clk), .ce(h01_ce), .we(h01_we), .addr(h01_addr), .wdata(h01_wdata), .rdata(h01_rdata));
    sram_256x64 u_hist_l1_s0 (.clk(clk), .ce(h10_ce), .we(h10_we), .addr(h10_addr), .wdata(h10_wdata), .rdata(h10_rdata));
    sram_256x64 u_hist_l1_s1 (.clk(clk), .ce(h11_ce), .we(h11_we), .addr(h11_addr), .wdata(h11_wdata), .rdata(h11_rdata));

    wire        b0_ce, b0_we, b1_ce, b1_we;
    wire [10:0] b0_addr, b1_addr;
    wire [38:0] b0_wdata, b1_wdata, b0_rdata, b1_rdata;

    token_store u_store (
        .clk            (clk),
        .rst            (rst),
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
        .b0_ce          (b0_ce),
        .b0_we          (b0_we),
        .b0_addr        (b0_addr),
        .b0_wdata       (b0_wdata),
        .b0_rdata       (b0_rdata),
        .b1_ce          (b1_ce),
        .b1_we          (b1_we),
        .b1_addr        (b1_addr),
        .b1_wdata       (b1_wdata),
        .b1_rdata       (b1_rdata)
    );

    sram_2048x39 u_tok_b0 (.clk(clk), .ce(b0_ce), .we(b0_we), .addr(b0_addr), .wdata(b0_wdata), .rdata(b0_rdata));
    sram_2048x39 u_tok_b1 (.clk(clk), .ce(b1_ce), .we(b1_we), .addr(b1_addr), .wdata(b1_wdata), .rdata(b1_rdata));

    // ------------------------------------------------------------------
    // Cluster histogram arbiter
    // ------------------------------------------------------------------

    reg  [2:0]  ch_req = 3'b000;
    reg  [2:0]  ch_we = 3'b000;
    reg  [6:0]  ch_addr [0:2];
    reg  [63:0] ch_wdata [0:2];
    wire [2:0]  ch_gnt;
    wire [63:0] ch_rdata;
    wire        chq_ce, chq_we;
    wire [6:0]  chq_addr;
    wire [63:0] chq_wdata, chq_rdata;

    chist_arbiter u_arbiter (
        .clk       (clk),
        .rst       (rst),
        .scan_mode (scan_mode),
        .ch0_req   (ch_req[0]),
        .ch0_we    (ch_we[0]),
        .ch0_addr  (ch_addr[0]),
        .ch0_wdata (ch_wdata[0]),
        .ch0_gnt   (ch_gnt[0]),
        .ch1_req   (ch_req[1]),
        .ch1_we    (ch_we[1]),
        .ch1_addr  (ch_addr[1]),
        .ch1_wdata (ch_wdata[1]),
        .ch1_gnt   (ch_gnt[1]),
        .ch2_req   (ch_req[2]),
        .ch2_we    (ch_we[2]),
        .ch2_addr  (ch_addr[2]),
        .ch2_wdata (ch_wdata[2]),
        .ch2_gnt   (ch_gnt[2]),
        .ch_rdata  (ch_rdata),
        .chq_ce    (chq_ce),
        .chq_we    (chq_we),
        .chq_addr  (chq_addr),
        .chq_wdata (chq_wdata),
        .chq_rdata (chq_rdata)
    );

    sram_128x64 u_chist (.clk(clk), .ce(chq_ce), .we(chq_we), .addr(chq_addr), .wdata(chq_wdata), .rdata(chq_rdata));

    // ------------------------------------------------------------------
    // Failure reporting
    // ------------------------------------------------------------------

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
        if (errors > 10)
            $fatal(1, "too many errors");
    endtask

    // ------------------------------------------------------------------
    // Reference model of framing, lanes and steps
    // ------------------------------------------------------------------

    int        m_group;
    int        m_index;
    int        m_status;
    int        m_limit_open;
    int        m_limit_pending;
    int        m_tileno;
    int        m_lane;
    int        m_len [8];
    bit [63:0] m_counts [2][256];
    bit [30:0] m_entries [2048];

    int        exp_tileno [$];
    int        exp_status [$];
    int        exp_limit [$];
    bit [63:0] exp_counts [$];
    bit [33:0] exp_steps [$];
    longint    exp_done [$];
    int        exp_tile_steps [$];
    int        tiles_done = 0;
    longint    tile_done_cycle [$];

    task automatic model_reset();
        m_group = 0;
        m_index = 0;
        m_status = 0;
        m_limit_open = 8;
        m_limit_pending = 8;
        m_tileno = 0;
        m_lane = 0;
        foreach (m_len[g])
            m_len[g] = 0;
        for (int l = 0; l < 2; l++)
            for (int w = 0; w < 256; w++)
                m_counts[l][w] = 64'd0;
    endtask

    task automatic model_finish_tile();
        int longest;
        int steps;
        longest = 0;
        steps = 0;
        for (int g = 0; g < 8; g++)
            if (m_len[g] > longest)
                longest = m_len[g];
        exp_tileno.push_back(m_tileno & 16'hffff);
        exp_status.push_back(m_status);
        exp_limit.push_back(m_limit_open);
        for (int l = 0; l < 2; l++)
            for (int w = 0; w < 256; w++)
                exp_counts.push_back(m_counts[l][w]);
        if (longest == 0) begin
            exp_steps.push_back({m_tileno[0], 1'b1, 1'b1, 31'd0});
            steps = 1;
        end else begin
            for (int t = 8 * (256 - longest); t < 2048; t++) begin
                int g;
                int i;
                bit gap;
                g = t % 8;
                i = 255 - t / 8;
                gap = i >= m_len[g];
                exp_steps.push_back({m_tileno[0], gap, t == 2047, gap ? 31'd0 : m_entries[256 * g + i]});
                steps++;
            end
        end
        if (expect_file.len() > 0)
            check_framing();
        exp_done.push_back(cycle);
        exp_tile_steps.push_back(steps);
        tiles_done++;
        tile_done_cycle.push_back(cycle);
        m_tileno++;
        m_group = 0;
        m_index = 0;
        m_status = 0;
        m_limit_open = m_limit_pending;
        m_lane = 0;
        foreach (m_len[g])
            m_len[g] = 0;
        for (int l = 0; l < 2; l++)
            for (int w = 0; w < 256; w++)
                m_counts[l][w] = 64'd0;
    endtask

    task automatic model_close_group();
        m_len[m_group] = m_index;
        if (m_group == 7) begin
            model_finish_tile();
        end else begin
            m_group++;
            m_index = 0;
        end
    endtask

    task automatic model_word(input bit [31:0] word);
        int count;
        int ctx;
        int sym;
        int field;
        bit [15:0] raw;
        count = word[21:17];
        ctx = word[31:27];
        sym = word[26:22];
        if (count == 31) begin
            if (ctx == 0) begin
                if (word[3:0] >= 1 && word[3:0] <= 8) begin
                    m_limit_pending = word[3:0];
                    if (m_group == 0 && m_index == 0)
                        m_limit_open = word[3:0];
                end else
                    m_status |= 4;
            end else if (ctx == 1) begin
                if (m_group != 0 || m_index != 0) begin
                    m_len[m_group] = m_index;
                    model_finish_tile();
                end
            end else begin
                m_status |= 4;
            end
        end else if (count > 16) begin
            m_status |= 1;
            if (word[16])
                model_close_group();
        end else begin
            raw = count == 16 ? word[15:0] : word[15:0] & ((16'd1 << count) - 16'd1);
            m_entries[256 * m_group + m_index] = {word[31:17], raw};
            field = sym % 4;
            m_counts[m_lane][8 * ctx + sym / 4][16 * field +: 16] += 16'd1;
            m_lane ^= 1;
            m_index++;
            if (m_index == 256 && !word[16])
                m_status |= 2;
            if (word[16] || m_index == 256)
                model_close_group();
        end
    endtask

    // ------------------------------------------------------------------
    // Word generators
    // ------------------------------------------------------------------

    bit [31:0] words [$];

    function automatic bit [31:0] token(input int ctx, input int sym, input int count, input bit flag);
        return {ctx[4:0], sym[4:0], count[4:0], flag, 16'($urandom)};
    endfunction

    function automatic bit [31:0] random_token(input bit flag);
        return token($urandom_range(31), $urandom_range(31), $urandom_range(16), flag);
    endfunction

    function automatic bit [31:0] reserved(input bit flag);
        return token($urandom_range(31), $urandom_range(31), $urandom_range(30, 17), flag);
    endfunction

    function automatic bit [31:0] config_word(input int ctx, input int value);
        return {ctx[4:0], 5'($urandom), 5'd31, 1'($urandom), 12'($urandom), value[3:0]};
    endfunction

    task automatic add_group(input int length, input bit flag);
        for (int i = 0; i < length; i++)
            words.push_back(random_token(i == length - 1 && flag));
        if (length == 0 || (!flag && length < 256))
            words.push_back(reserved(1'b1));
    endtask

    task automatic add_full_tile();
        for (int g = 0; g < 8; g++)
            add_group(256, $urandom_range(1));
    endtask

    task automatic add_random_tile();
        int length;
        for (int g = 0; g < 8; g++) begin
            case ($urandom_range(5))
                0: length = 0;
                1: length = $urandom_range(1, 8);
                2: length = $urandom_range(9, 255);
                default: length = 256;
            endcase
            for (int i = 0; i < length; i++) begin
                if ($urandom_range(40) == 0)
                    words.push_back(config_word(0, $urandom_range(15)));
                if ($urandom_range(60) == 0)
                    words.push_back(config_word($urandom_range(31, 2), $urandom));
                if ($urandom_range(60) == 0)
                    words.push_back(reserved(1'b0));
                words.push_back(random_token(i == length - 1 && (length < 256 || $urandom_range(1))));
            end
            if (length == 0)
                words.push_back(reserved(1'b1));
        end
    endtask

    task automatic add_repeat_tile();
        int ctx;
        int sym;
        ctx = $urandom_range(31);
        sym = $urandom_range(31);
        for (int g = 0; g < 8; g++) begin
            for (int i = 0; i < 256; i++) begin
                if (g >= 4 && i % 64 == 0) begin
                    ctx = $urandom_range(31);
                    sym = $urandom_range(31);
                end
                words.push_back(token(ctx, sym, $urandom_range(16), i == 255));
            end
        end
    endtask

    task automatic add_framing_tiles();
        // TILE_END in the initial state, then a short tile ended early
        words.push_back(config_word(1, 0));
        words.push_back(config_word(0, 3));
        add_group(5, 1'b1);
        add_group(0, 1'b1);
        words.push_back(random_token(1'b0));
        words.push_back(random_token(1'b0));
        words.push_back(config_word(1, 0));

        // Reserved words with and without group end
        for (int g = 0; g < 8; g++) begin
            words.push_back(random_token(1'b0));
            words.push_back(reserved(1'b0));
            words.push_back(random_token(1'b0));
            words.push_back(reserved(1'b1));
        end

        // A 257-token group
        for (int i = 0; i < 257; i++)
            words.push_back(random_token(1'b0));
        words.push_back(config_word(5, 0));
        words.push_back(config_word(0, 9));
        words.push_back(config_word(0, 0));
        add_group(3, 1'b1);
        words.push_back(config_word(1, 0));

        // Zero-token tiles
        for (int g = 0; g < 8; g++)
            words.push_back(reserved(1'b1));
        words.push_back(reserved(1'b0));
        words.push_back(reserved(1'b1));
        words.push_back(config_word(1, 0));

        // One token in the last group only
        for (int g = 0; g < 7; g++)
            words.push_back(reserved(1'b1));
        words.push_back(random_token(1'b1));

        // Short groups, then a full tile
        for (int g = 0; g < 8; g++)
            add_group(g, 1'b1);
        add_full_tile();
    endtask

    string case_file;
    string expect_file;
    int    framing_ref [$];
    int    framing_tiles = 0;

    task automatic add_case_file();
        int        handle;
        string     line;
        bit [31:0] value;
        handle = $fopen(case_file, "r");
        if (handle == 0) begin
            fail($sformatf("cannot open %s", case_file));
            return;
        end
        while ($fgets(line, handle) > 0) begin
            if (line.len() >= 2 && line.substr(0, 1) == "//")
                continue;
            if ($sscanf(line, "%h", value) == 1)
                words.push_back(value);
        end
        $fclose(handle);
        $display("case %s: %0d words", case_file, words.size());
        if (words.size() == 0)
            fail("case file gave no words");
    endtask

    // Tile number, status, limit and the 8 group lengths of every tile,
    // as the reference model frames the same words
    task automatic read_framing();
        int    handle;
        string line;
        int    field [11];
        framing_ref.delete();
        handle = $fopen(expect_file, "r");
        if (handle == 0) begin
            fail($sformatf("cannot open %s", expect_file));
            return;
        end
        while ($fgets(line, handle) > 0) begin
            if (line.len() >= 2 && line.substr(0, 1) == "//")
                continue;
            if ($sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d", field[0], field[1], field[2], field[3],
                        field[4], field[5], field[6], field[7], field[8], field[9], field[10]) == 11) begin
                foreach (field[i])
                    framing_ref.push_back(field[i]);
            end else if (line.len() > 1) begin
                fail($sformatf("%s: cannot read line %s", expect_file, line));
            end
        end
        $fclose(handle);
        $display("framing reference %s: %0d tiles", expect_file, framing_ref.size() / 11);
        if (framing_ref.size() == 0)
            fail("framing reference gave no tiles");
    endtask

    task automatic check_framing();
        int base;
        base = 11 * framing_tiles;
        framing_tiles++;
        if (base + 11 > framing_ref.size()) begin
            fail($sformatf("tile %0d is not in the framing reference", m_tileno));
            return;
        end
        if (framing_ref[base] != m_tileno || framing_ref[base + 1] != m_status || framing_ref[base + 2] != m_limit_open)
            fail($sformatf("tile %0d framed as tile %0d status %0d limit %0d, reference %0d %0d %0d", framing_tiles - 1,
                           m_tileno, m_status, m_limit_open, framing_ref[base], framing_ref[base + 1], framing_ref[base + 2]));
        for (int g = 0; g < 8; g++)
            if (framing_ref[base + 3 + g] != m_len[g])
                fail($sformatf("tile %0d group %0d has %0d tokens, reference %0d", m_tileno, g, m_len[g], framing_ref[base + 3 + g]));
    endtask

    task automatic build_words();
        words.delete();
        case (test_name)
            "case": begin
                add_case_file();
                if (expect_file.len() > 0)
                    read_framing();
            end
            "random": begin
                for (int k = 0; k < tiles; k++)
                    add_random_tile();
            end
            "repeat": begin
                for (int k = 0; k < tiles; k++)
                    add_repeat_tile();
            end
            "framing": begin
                add_framing_tiles();
            end
            "steady": begin
                for (int k = 0; k < tiles; k++)
                    add_full_tile();
            end
            "reset": begin
                for (int k = 0; k < tiles; k++)
                    add_random_tile();
            end
            default: begin
            end
        endcase
    endtask

    // ------------------------------------------------------------------
    // Link driver
    // ------------------------------------------------------------------

    int     word_index = 0;
    longint stall_cycles = 0;
    longint stall_at_tile [$];

    always @(posedge clk) begin
        if (rst) begin
            tok_valid <= 1'b0;
        end else begin
            if (tok_valid && tok_ready) begin
                model_word(tok_data);
                word_index++;
            end
            if (tok_valid && !tok_ready)
                stall_cycles++;
            if (!tok_valid || tok_ready) begin
                if (word_index < words.size() && (link_random == 0 || $urandom_range(3) != 0)) begin
                    tok_valid <= 1'b1;
                    tok_data <= words[word_index];
                end else begin
                    tok_valid <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (tiles_done > stall_at_tile.size())
            stall_at_tile.push_back(stall_cycles);
    end

    // ------------------------------------------------------------------
    // Cluster engine stand-in
    // ------------------------------------------------------------------

    typedef enum int {CE_IDLE, CE_WAIT, CE_READ, CE_CLEAR, CE_RELEASE} ce_state_t;

    ce_state_t ce_state = CE_IDLE;
    int        ce_count = 0;
    int        ce_set = 0;
    int        ce_base = 0;
    bit        ce_check = 1'b0;
    int        ce_check_addr = 0;
    bit        ce_compare = 1'b0;
    int        ce_compare_addr = 0;
    int        ce_tiles = 0;

    always @(posedge clk) begin
        if (rst) begin
            ce_state <= CE_IDLE;
            tile_ready <= 1'b0;
            hc_ce <= 2'b00;
            set_release <= 1'b0;
            ce_check <= 1'b0;
            ce_compare <= 1'b0;
        end else begin
            set_release <= 1'b0;
            hc_ce <= 2'b00;
            ce_check <= 1'b0;
            ce_compare <= ce_check;
            ce_compare_addr <= ce_check_addr;

            // The read is presented in the cycle after ce_check is set, and
            // its data arrives one cycle later again.
            if (ce_compare) begin
                if (hc_rdata0 !== exp_counts[ce_compare_addr])
                    fail($sformatf("tile %0d lane 0 word %0d: %h, expected %h", tile_tileno - 1, ce_compare_addr, hc_rdata0, exp_counts[ce_compare_addr]));
                if (hc_rdata1 !== exp_counts[256 + ce_compare_addr])
                    fail($sformatf("tile %0d lane 1 word %0d: %h, expected %h", tile_tileno - 1, ce_compare_addr, hc_rdata1, exp_counts[256 + ce_compare_addr]));
            end

            case (ce_state)
                CE_IDLE: begin
                    tile_ready <= 1'b1;
                    if (tile_valid && tile_ready) begin
                        tile_ready <= 1'b0;
                        if (release_delay == 0) begin
                            hc_ce <= 2'b11;
                            hc_we <= 2'b00;
                            hc_set <= tile_set;
                            hc_addr0 <= 8'd0;
                            hc_addr1 <= 8'd0;
                            ce_check <= 1'b1;
                            ce_check_addr <= 0;
                        end
                        if (exp_tileno.size() == 0) begin
                            fail("tile handed over that the model has not finished");
                        end else begin
                            if (tile_tileno !== 16'(exp_tileno[0]) || tile_set !== 1'(exp_tileno[0]))
                                fail($sformatf("tile number %0d, expected %0d", tile_tileno, exp_tileno[0]));
                            if (tile_status !== 8'(exp_status[0]))
                                fail($sformatf("tile %0d status %h, expected %h", tile_tileno, tile_status, exp_status[0]));
                            if (tile_limit !== 4'(exp_limit[0]))
                                fail($sformatf("tile %0d limit %0d, expected %0d", tile_tileno, tile_limit, exp_limit[0]));
                        end
                        ce_set <= tile_set;
                        ce_count <= release_delay == 0 ? 1 : release_delay;
                        ce_state <= release_delay == 0 ? CE_READ : CE_WAIT;
                    end
                end
                CE_WAIT: begin
                    if (ce_count == 0) begin
                        ce_state <= CE_READ;
                        ce_count <= 0;
                    end else begin
                        ce_count <= ce_count - 1;
                    end
                end
                CE_READ: begin
                    hc_ce <= 2'b11;
                    hc_we <= 2'b00;
                    hc_set <= ce_set[0];
                    hc_addr0 <= ce_count[7:0];
                    hc_addr1 <= ce_count[7:0];
                    ce_check <= 1'b1;
                    ce_check_addr <= ce_count;
                    ce_count <= ce_count + 1;
                    if (ce_count == 255) begin
                        ce_state <= CE_CLEAR;
                        ce_count <= 0;
                    end
                end
                CE_CLEAR: begin
                    hc_ce <= 2'b11;
                    hc_we <= 2'b11;
                    hc_set <= ce_set[0];
                    hc_addr0 <= ce_count[7:0];
                    hc_addr1 <= ce_count[7:0];
                    hc_wdata0 <= 64'd0;
                    hc_wdata1 <= 64'd0;
                    ce_count <= ce_count + 1;
                    if (ce_count == 255)
                        ce_state <= CE_RELEASE;
                end
                default: begin
                    set_release <= 1'b1;
                    set_release_idx <= ce_set[0];
                    ce_tiles <= ce_tiles + 1;
                    ce_state <= CE_IDLE;
                end
            endcase
        end
    end

    // The expected record leaves the queues once the stand-in has read the
    // last word of it.
    always @(posedge clk) begin
        if (!rst && ce_state == CE_RELEASE) begin
            void'(exp_tileno.pop_front());
            void'(exp_status.pop_front());
            void'(exp_limit.pop_front());
            for (int w = 0; w < 512; w++)
                void'(exp_counts.pop_front());
        end
    end

    // ------------------------------------------------------------------
    // Encoder stand-in
    // ------------------------------------------------------------------

    int     enc_tiles = 0;
    longint steps_taken = 0;
    longint enc_first = -1;
    longint enc_cycles = 0;
    int     enc_timed = 0;

    wire enc_allowed = exp_done.size() > 0 && cycle >= exp_done[0] + enc_delay;

    always @(posedge clk) begin
        if (rst) begin
            ts_ready <= 1'b0;
        end else begin
            ts_ready <= enc_allowed && (enc_random == 0 || $urandom_range(2) != 0);
            if (ts_valid && ts_ready) begin
                steps_taken++;
                if (enc_first < 0)
                    enc_first = cycle;
                if (exp_steps.size() == 0) begin
                    fail("step offered that the model has not produced");
                end else begin
                    if ({ts_half, ts_empty, ts_last, ts_entry} !== exp_steps[0])
                        fail($sformatf("tile %0d step: half %0d empty %0d last %0d entry %h, expected %h", enc_tiles, ts_half, ts_empty, ts_last, ts_entry, exp_steps[0]));
                    void'(exp_steps.pop_front());
                end
                if (ts_last) begin
                    if (exp_tile_steps[0] == 2048) begin
                        enc_cycles += cycle - enc_first + 1;
                        enc_timed++;
                    end
                    enc_first = -1;
                    enc_tiles++;
                    void'(exp_done.pop_front());
                    void'(exp_tile_steps.pop_front());
                    ts_ready <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Arbiter traffic
    // ------------------------------------------------------------------

    bit [63:0] ch_model [128];
    bit [127:0] ch_written = '0;
    bit        ch_expect = 1'b0;
    bit [63:0] ch_expect_data;
    bit        ch_expect_known;
    int        ch_grants [3];
    int        ch_reads = 0;

    always @(posedge clk) begin
        if (rst || test_name != "arbiter") begin
            ch_req <= 3'b000;
            ch_expect <= 1'b0;
        end else begin
            ch_expect <= 1'b0;
            if (ch_expect && ch_expect_known && ch_rdata !== ch_expect_data)
                fail($sformatf("u_chist read %h, expected %h", ch_rdata, ch_expect_data));
            for (int p = 0; p < 3; p++) begin
                if (ch_req[p] && ch_gnt[p]) begin
                    ch_grants[p]++;
                    if (ch_we[p]) begin
                        ch_model[ch_addr[p]] = ch_wdata[p];
                        ch_written[ch_addr[p]] = 1'b1;
                    end else begin
                        ch_expect <= 1'b1;
                        ch_expect_known <= ch_written[ch_addr[p]];
                        ch_expect_data <= ch_model[ch_addr[p]];
                        ch_reads++;
                    end
                end
                if (ch_req[p] && !ch_gnt[p]) begin
                    if (p == 0 || (p == 1 && !ch_req[0]) || (p == 2 && !ch_req[0] && !ch_req[1]))
                        fail($sformatf("port %0d refused while no higher port requested", p));
                end
                if (ch_req[p] && ch_gnt[p] && (p == 1 && ch_req[0] || p == 2 && (ch_req[0] || ch_req[1])))
                    fail($sformatf("port %0d granted over a higher port", p));
                if (!ch_req[p] || ch_gnt[p]) begin
                    ch_req[p] <= $urandom_range(3) != 0;
                    ch_we[p] <= $urandom_range(1);
                    ch_addr[p] <= 7'($urandom_range(15));
                    ch_wdata[p] <= {$urandom, $urandom};
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    longint first_ready = -1;
    int     ready_low = 0;

    always @(posedge clk) begin
        if (!rst && first_ready < 0) begin
            if (tok_ready)
                first_ready <= cycle;
            else
                ready_low <= ready_low + 1;
        end
    end

    // rst changes from a clocked process, as it would from the reset
    // synchronizer. Driven from this task it would race the gated clocks.
    always @(posedge clk)
        rst <= rst_request;

    task automatic apply_reset(input int length);
        rst_request = 1'b1;
        repeat (length) @(posedge clk);
        rst_request = 1'b0;
        first_ready = -1;
        ready_low = 0;
    endtask

    task automatic clear_expectations();
        exp_tileno.delete();
        exp_status.delete();
        exp_limit.delete();
        exp_counts.delete();
        exp_steps.delete();
        exp_done.delete();
        exp_tile_steps.delete();
        tile_done_cycle.delete();
        stall_at_tile.delete();
        tiles_done = 0;
        enc_tiles = 0;
        ce_tiles = 0;
        stall_cycles = 0;
        word_index = 0;
    endtask

    task automatic wait_drained(input longint limit);
        longint start;
        start = cycle;
        while (!(word_index == words.size() && exp_steps.size() == 0 && exp_tileno.size() == 0 && ce_state == CE_IDLE)) begin
            @(posedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("no progress: word %0d of %0d, %0d steps and %0d tiles outstanding", word_index, words.size(), exp_steps.size(), exp_tileno.size()));
                break;
            end
        end
    endtask

    task automatic report_rates();
        int first;
        int last;
        longint span;
        longint stalls;
        first = 2;
        last = tile_done_cycle.size() - 1;
        if (last > first) begin
            span = tile_done_cycle[last] - tile_done_cycle[first];
            stalls = stall_at_tile[last] - stall_at_tile[first];
            $display("steady window tiles %0d to %0d: %0.1f cycles per tile, %0.1f link stall cycles per tile",
                     first + 1, last, real'(span) / (last - first), real'(stalls) / (last - first));
        end
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "random";
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("enc_delay=%d", enc_delay));
        void'($value$plusargs("enc_random=%d", enc_random));
        void'($value$plusargs("link_random=%d", link_random));
        void'($value$plusargs("release_delay=%d", release_delay));
        void'($value$plusargs("tiles=%d", tiles));
        if (!$value$plusargs("case=%s", case_file))
            case_file = "tests/cases/framing.tok.hex";
        if (!$value$plusargs("expect=%s", expect_file))
            expect_file = "";
        void'($urandom(seed));
        $display("test %s seed %0d enc_delay %0d enc_random %0d link_random %0d release_delay %0d",
                 test_name, seed, enc_delay, enc_random, link_random, release_delay);

        model_reset();
        build_words();
        apply_reset(4);

        if (test_name == "arbiter") begin
            repeat (4000) @(posedge clk);
            $display("arbiter grants %0d %0d %0d, reads checked %0d", ch_grants[0], ch_grants[1], ch_grants[2], ch_reads);
            if (ch_grants[2] == 0 || ch_reads == 0)
                fail("arbiter traffic did not reach every port");
        end else if (test_name == "reset") begin
            repeat (3000 + $urandom_range(500)) @(posedge clk);
            $display("core reset at word %0d, tile %0d", word_index, tiles_done);
            apply_reset(3);
            @(posedge clk);
            model_reset();
            clear_expectations();
            build_words();
            wait_drained(400000);
            $display("tok_ready low for %0d cycles after reset", ready_low);
            if (ready_low < 256)
                fail("tok_ready rose before the histogram clear was over");
        end else begin
            wait_drained(400000);
            $display("tok_ready low for %0d cycles after reset", ready_low);
        end

        if (expect_file.len() > 0 && framing_tiles != framing_ref.size() / 11)
            fail($sformatf("%0d tiles framed, reference has %0d", framing_tiles, framing_ref.size() / 11));
        $display("tiles %0d, steps %0d, words %0d, link stall cycles %0d", tiles_done, steps_taken, word_index, stall_cycles);
        if (test_name == "steady" || test_name == "repeat")
            report_rates();
        if (enc_timed > 0)
            $display("full tiles read in %0.1f cycles each on average", real'(enc_cycles) / enc_timed);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #5000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
