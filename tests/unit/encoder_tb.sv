// ----------------------------------------------------------------------
// encoder_tb.sv  Table build and encoder unit testbench
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module encoder_tb;

    localparam PERIOD = 943;

    // ==================================================================
    // Clock, reset and options
    // ==================================================================

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg scan_mode = 1'b0;

    always #(PERIOD / 2) clk = !clk;

    string case_name;
    string case_file;
    bit    gaps;
    bit    slow_drain;
    bit    busy_port;
    bit    slow_desc;

    integer errors = 0;
    longint cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // ==================================================================
    // Case data
    // ==================================================================

    localparam DATA_DEPTH = 65536;

    reg [31:0] data [0:DATA_DEPTH-1];
    integer    tiles;
    integer    tile_base [0:63];

    localparam OFS_K      = 0;
    localparam OFS_MAP    = 1;
    localparam OFS_HIST   = 33;
    localparam OFS_FIRST  = 289;
    localparam OFS_STEPS  = 290;
    localparam OFS_FREQ   = 2338;
    localparam OFS_LEN    = 2594;
    localparam OFS_START  = 2602;
    localparam OFS_NROWS  = 2610;
    localparam OFS_ROWS   = 2611;

    // ==================================================================
    // Units and macros
    // ==================================================================

    wire         ct_valid;
    wire         ct_ready;
    wire         ct_half;
    wire [3:0]   ct_k;

    reg          ch0_req = 1'b0;
    reg          ch0_we = 1'b0;
    reg  [6:0]   ch0_addr = 7'd0;
    reg  [63:0]  ch0_wdata = 64'd0;
    wire         ch0_gnt;
    wire         ch1_req;
    wire         ch1_we;
    wire [6:0]   ch1_addr;
    wire [63:0]  ch1_wdata;
    wire         ch1_gnt;
    wire         ch2_gnt;
    wire [63:0]  ch_rdata;
    wire         chq_ce;
    wire         chq_we;
    wire [6:0]   chq_addr;
    wire [63:0]  chq_wdata;
    wire [63:0]  chq_rdata;

    reg          ts_valid = 1'b0;
    wire         ts_ready;
    reg          ts_empty = 1'b0;
    reg          ts_last = 1'b0;
    reg          ts_half = 1'b0;
    reg  [30:0]  ts_entry = 31'd0;

    reg  [95:0]  half_map0 = 96'd0;
    reg  [95:0]  half_map1 = 96'd0;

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

    reg          rel_valid = 1'b0;
    reg  [2:0]   rel_group = 3'd0;
    reg  [6:0]   rel_rows = 7'd0;

    wire         desc_valid;
    reg          desc_ready = 1'b0;
    wire         desc_half;
    wire [111:0] desc_len;
    wire [47:0]  desc_start;

    wire         tl_free;
    wire         tl_start;
    wire         tl_start_ready;
    wire         tl_half;
    wire         tl_fq_we;
    wire [7:0]   tl_fq_addr;
    wire [63:0]  tl_fq_wdata;
    wire         tl_al_we;
    wire [7:0]   tl_al_addr;
    wire [31:0]  tl_al_wdata;
    wire         tl_pc_shift;
    wire [2:0]   tl_pc_cluster;
    wire [11:0]  tl_pc_bound;

    reg          ct_valid_r = 1'b0;
    reg          ct_half_r = 1'b0;
    reg  [3:0]   ct_k_r = 4'd0;

    assign ct_valid = ct_valid_r;
    assign ct_half = ct_half_r;
    assign ct_k = ct_k_r;

    chist_arbiter u_arbiter (
        .clk       (clk),
        .rst       (rst),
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
        .ch2_req   (1'b0),
        .ch2_we    (1'b0),
        .ch2_addr  (7'd0),
        .ch2_wdata (64'd0),
        .ch2_gnt   (ch2_gnt),
        .ch_rdata  (ch_rdata),
        .chq_ce    (chq_ce),
        .chq_we    (chq_we),
        .chq_addr  (chq_addr),
        .chq_wdata (chq_wdata),
        .chq_rdata (chq_rdata)
    );

    sram_128x64 u_chist (
        .clk   (clk),
        .ce    (chq_ce),
        .we    (chq_we),
        .addr  (chq_addr),
        .wdata (chq_wdata),
        .rdata (chq_rdata)
    );

    sram_256x64 u_freq (
        .clk   (clk),
        .ce    (fq_ce),
        .we    (fq_we),
        .addr  (fq_addr),
        .wdata (fq_wdata),
        .rdata (fq_rdata)
    );

    sram_256x32 u_alias (
        .clk   (clk),
        .ce    (al_ce),
        .we    (al_we),
        .addr  (al_addr),
        .wdata (al_wdata),
        .rdata (al_rdata)
    );

    table_build u_table_build (
        .clk            (clk),
        .rst            (rst),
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

    ans_encoder u_ans_encoder (
        .clk            (clk),
        .rst            (rst),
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

    // ==================================================================
    // Cluster engine stand-in
    // ==================================================================

    bit half_free [0:1];
    bit writing = 1'b0;

    task automatic send_tile(input integer k);
        integer base;
        integer h;
        integer word;
        integer c;
        reg [95:0] map;
        base = tile_base[k];
        h = k % 2;
        while (!half_free[h])
            @(posedge clk);
        half_free[h] = 1'b0;

        // histograms through the priority port, so that table build sees
        // its grants withheld
        writing = 1'b1;
        for (word = 0; word < 64; word = word + 1) begin
            @(negedge clk);
            ch0_req = 1'b1;
            ch0_we = 1'b1;
            ch0_addr = {h[0], word[5:0]};
            ch0_wdata = {4'd0, data[base + OFS_HIST + 4 * word + 3][11:0],
                         4'd0, data[base + OFS_HIST + 4 * word + 2][11:0],
                         4'd0, data[base + OFS_HIST + 4 * word + 1][11:0],
                         4'd0, data[base + OFS_HIST + 4 * word + 0][11:0]};
        end
        @(negedge clk);
        ch0_req = 1'b0;
        ch0_we = 1'b0;
        writing = 1'b0;

        for (c = 0; c < 32; c = c + 1)
            map[3 * c +: 3] = data[base + OFS_MAP + c][2:0];
        if (h == 0)
            half_map0 = map;
        else
            half_map1 = map;

        ct_valid_r = 1'b1;
        ct_half_r = h[0];
        ct_k_r = data[base + OFS_K][3:0];
        @(posedge clk);
        while (!ct_ready)
            @(posedge clk);
        @(negedge clk);
        ct_valid_r = 1'b0;
    endtask

    // Reads of the other half on the priority port, when asked for
    always @(negedge clk) begin
        if (busy_port && !writing && !rst) begin
            if ($urandom_range(0, 9) < 3) begin
                ch0_req = 1'b1;
                ch0_we = 1'b0;
                ch0_addr = $urandom_range(0, 127);
            end else begin
                ch0_req = 1'b0;
            end
        end
    end

    // ==================================================================
    // Token store stand-in
    // ==================================================================

    task automatic send_steps(input integer k);
        integer base;
        integer t;
        reg [31:0] entry;
        base = tile_base[k];
        for (t = data[base + OFS_FIRST]; t < 2048; t = t + 1) begin
            entry = data[base + OFS_STEPS + t];
            if (gaps) begin
                while ($urandom_range(0, 3) == 0)
                    @(negedge clk);
            end
            ts_valid = 1'b1;
            ts_empty = !entry[31];
            ts_last = (t == 2047);
            ts_half = k % 2;
            ts_entry = entry[30:0];
            @(posedge clk);
            while (!ts_ready)
                @(posedge clk);
            @(negedge clk);
            ts_valid = 1'b0;
            ts_entry = 31'h7fff_ffff;
        end
    endtask

    // ==================================================================
    // Output buffer and drain stand-in
    // ==================================================================

    reg  [127:0] obuf [0:1][0:255];
    reg          phase = 1'b0;
    integer      used [0:7];

    assign ow_ready = !phase;

    always @(posedge clk) begin
        if (rst) begin
            phase <= 1'b0;
        end else begin
            phase <= !phase;
            if (ow_valid && ow_ready) begin
                obuf[ow_bank][ow_addr] <= ow_data;
                used[{ow_bank, ow_addr[7:6]}] = used[{ow_bank, ow_addr[7:6]}] + 1;
                if (used[{ow_bank, ow_addr[7:6]}] > 64) begin
                    $display("ERROR cycle %0d: group %0d region overrun", cycle, {ow_bank, ow_addr[7:6]});
                    errors = errors + 1;
                end
            end
        end
    end

    // releases waiting to be sent, one a cycle
    integer release_group [$];
    integer release_rows [$];
    longint release_time [$];

    always @(negedge clk) begin
        rel_valid = 1'b0;
        if (release_group.size() != 0 && cycle >= release_time[0]) begin
            rel_valid = 1'b1;
            rel_group = release_group.pop_front();
            rel_rows = release_rows.pop_front();
            void'(release_time.pop_front());
            used[rel_group] = used[rel_group] - rel_rows;
        end
    end

    task automatic check_tile(input integer k);
        integer base;
        integer g;
        integer s;
        integer q;
        integer r;
        integer nrows;
        integer address;
        integer len;
        integer start;
        integer h;
        reg [127:0] expect_row;
        reg [63:0] word;
        reg [15:0] field;
        longint when;
        base = tile_base[k];
        h = k % 2;

        if (desc_half !== h[0]) begin
            $display("ERROR tile %0d: descriptor half %0d", k, desc_half);
            errors = errors + 1;
        end

        for (g = 0; g < 8; g = g + 1) begin
            len = desc_len[14 * g +: 14];
            start = desc_start[6 * g +: 6];
            if (len != data[base + OFS_LEN + g]) begin
                $display("ERROR tile %0d group %0d: length %0d, expected %0d", k, g, len, data[base + OFS_LEN + g]);
                errors = errors + 1;
            end
            if (start != data[base + OFS_START + g]) begin
                $display("ERROR tile %0d group %0d: start row %0d, expected %0d", k, g, start, data[base + OFS_START + g]);
                errors = errors + 1;
            end
        end

        nrows = data[base + OFS_NROWS];
        for (r = 0; r < nrows; r = r + 1) begin
            address = data[base + OFS_ROWS + 5 * r];
            expect_row = {data[base + OFS_ROWS + 5 * r + 1], data[base + OFS_ROWS + 5 * r + 2],
                          data[base + OFS_ROWS + 5 * r + 3], data[base + OFS_ROWS + 5 * r + 4]};
            if (obuf[address[8]][address[7:0]] !== expect_row) begin
                $display("ERROR tile %0d: row %03x is %032x, expected %032x", k, address,
                         obuf[address[8]][address[7:0]], expect_row);
                errors = errors + 1;
            end
        end

        for (q = 0; q < 8; q = q + 1) begin
            for (s = 0; s < 32; s = s + 1) begin
                word = u_chist.u_macro.mem[64 * h + 8 * q + s / 4];
                field = word[16 * (s % 4) +: 16];
                if (field !== data[base + OFS_FREQ + 32 * q + s][15:0]) begin
                    $display("ERROR tile %0d: frequency of cluster %0d symbol %0d is %0d, expected %0d",
                             k, q, s, field, data[base + OFS_FREQ + 32 * q + s]);
                    errors = errors + 1;
                end
            end
        end

        when = cycle + (slow_drain ? 5000 : 4);
        for (g = 0; g < 8; g = g + 1) begin
            len = data[base + OFS_LEN + g];
            if (len != 0) begin
                release_group.push_back(g);
                release_rows.push_back((len + 127) / 128);
                release_time.push_back(when);
            end
        end
        half_free[h] = 1'b1;
    endtask

    // ==================================================================
    // Handshake rules
    // ==================================================================

    // A request that is not granted, and a row write that is not taken,
    // must stay unchanged into the next cycle.
    reg         hold_ch1 = 1'b0;
    reg  [71:0] held_ch1;
    reg         hold_ow = 1'b0;
    reg [136:0] held_ow;

    always @(posedge clk) begin
        if (!rst) begin
            if (hold_ch1 && (!ch1_req || ({ch1_we, ch1_addr, ch1_we ? ch1_wdata : 64'd0} !== held_ch1))) begin
                $display("ERROR cycle %0d: ch1 request changed before its grant", cycle);
                errors = errors + 1;
            end
            if (hold_ow && (!ow_valid || ({ow_bank, ow_addr, ow_data} !== held_ow))) begin
                $display("ERROR cycle %0d: row write changed before it was taken", cycle);
                errors = errors + 1;
            end
            hold_ch1 <= ch1_req && !ch1_gnt;
            held_ch1 <= {ch1_we, ch1_addr, ch1_we ? ch1_wdata : 64'd0};
            hold_ow <= ow_valid && !ow_ready;
            held_ow <= {ow_bank, ow_addr, ow_data};
        end
    end

    // ==================================================================
    // Figures
    // ==================================================================

    // Table writes are counted from the cycle the encoder frees the tables
    // with the table build already waiting, to the encoder start.
    longint load_from = -1;
    longint norm_from = -1;
    longint start_at = 0;
    bit     free_before = 1'b1;

    integer full_stall = 0;

    always @(posedge clk) begin
        if (!rst) begin
            if ((u_ans_encoder.queue_count != 0) && !u_ans_encoder.head_room)
                full_stall = full_stall + 1;
            if (ct_valid && ct_ready)
                norm_from = cycle;
            if (u_table_build.state == 3'd2 && norm_from >= 0) begin
                $display("FIGURE normalize_cycles %0d", cycle - norm_from);
                norm_from = -1;
            end
            if (u_table_build.state == 3'd2 && tl_free)
                load_from = cycle;
            if (tl_start && tl_start_ready) begin
                if (load_from >= 0)
                    $display("FIGURE table_write_cycles %0d", cycle - load_from);
                load_from = -1;
                start_at = cycle;
            end
            if (tl_free && !free_before)
                $display("FIGURE tables_busy_cycles %0d", cycle - start_at);
            free_before = tl_free;
            if (desc_valid && desc_ready)
                $display("FIGURE encode_cycles %0d", cycle - start_at);
        end
    end

    // ==================================================================
    // Main
    // ==================================================================

    integer k;
    integer base;
    integer checked = 0;

    initial begin
        if (!$value$plusargs("case=%s", case_name))
            case_name = "random";
        gaps = $test$plusargs("gaps");
        slow_drain = $test$plusargs("slow_drain");
        busy_port = $test$plusargs("busy_port");
        slow_desc = $test$plusargs("slow_desc");

        for (k = 0; k < DATA_DEPTH; k = k + 1)
            data[k] = 32'hdead_beef;
        if (!$value$plusargs("case_file=%s", case_file))
            case_file = {"tests/cases/unit_encoder_", case_name, ".hex"};
        $readmemh(case_file, data);
        if (data[0] == 32'hdead_beef) begin
            $display("BENCH FAIL: case file %s not read", case_file);
            $finish;
        end
        tiles = data[0];
        base = 1;
        for (k = 0; k < tiles; k = k + 1) begin
            tile_base[k] = base;
            base = base + OFS_ROWS + 5 * data[base + OFS_NROWS];
        end
        for (k = 0; k < 8; k = k + 1)
            used[k] = 0;
        half_free[0] = 1'b1;
        half_free[1] = 1'b1;

        repeat (5) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;

        fork
            begin
                for (integer i = 0; i < tiles; i = i + 1)
                    send_tile(i);
            end
            begin
                for (integer i = 0; i < tiles; i = i + 1)
                    send_steps(i);
            end
            begin
                while (checked < tiles) begin
                    @(negedge clk);
                    desc_ready = desc_valid && (!slow_desc || ($urandom_range(0, 7) == 0));
                    @(posedge clk);
                    if (desc_valid && desc_ready) begin
                        #1;
                        check_tile(checked);
                        checked = checked + 1;
                    end
                end
                @(negedge clk);
                desc_ready = 1'b0;
            end
        join

        repeat (20) @(posedge clk);
        $display("FIGURE region_full_cycles %0d", full_stall);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #(PERIOD * 400000);
        $display("BENCH FAIL: watchdog, %0d of %0d tiles checked", checked, tiles);
        $finish;
    end

endmodule
