// ----------------------------------------------------------------------
// cluster_engine_tb.sv  Unit testbench of the clustering engine
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module cluster_engine_tb;

    parameter COST_LANES = 8;

    localparam TILE_WORDS  = 579;
    localparam MAX_TILES   = 64;
    localparam IMAGE_WORDS = 1 + MAX_TILES * TILE_WORDS;
    localparam WATCHDOG    = 400000;
    localparam FLAG_FULL   = 16;
    localparam FLAG_SLOW   = 17;
    localparam FLAG_HOLD   = 18;
    localparam HOLD_CYCLES = 3000;

    // ==================================================================
    // Clock, reset and stimulus image
    // ==================================================================

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.5 clk = !clk;

    reg [63:0] image [0:IMAGE_WORDS-1];
    integer    tiles;
    integer    errors = 0;
    integer    cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // ==================================================================
    // Engine
    // ==================================================================

    reg          tile_valid = 1'b0;
    wire         tile_ready;
    reg  [15:0]  tile_tileno = 16'd0;
    reg  [7:0]   tile_status = 8'd0;
    reg  [3:0]   tile_limit = 4'd0;
    wire         set_release;
    wire         set_release_idx;
    wire [1:0]   hc_ce;
    wire [1:0]   hc_we;
    wire [7:0]   hc_addr0;
    wire [7:0]   hc_addr1;
    wire [63:0]  hc_wdata0;
    wire [63:0]  hc_wdata1;
    wire         hc_set;
    wire [63:0]  hc_rdata0;
    wire [63:0]  hc_rdata1;
    wire         ch0_req;
    wire         ch0_we;
    wire [6:0]   ch0_addr;
    wire [63:0]  ch0_wdata;
    reg          ch0_gnt = 1'b0;
    wire         ct_valid;
    reg          ct_ready = 1'b0;
    wire         ct_half;
    wire [3:0]   ct_k;
    wire [95:0]  half_map0;
    wire [95:0]  half_map1;
    wire [3:0]   half_k0;
    wire [3:0]   half_k1;
    wire [15:0]  half_tileno0;
    wire [15:0]  half_tileno1;
    wire [7:0]   half_status0;
    wire [7:0]   half_status1;
    reg          hdr_sent = 1'b0;
    reg          hdr_sent_half = 1'b0;

    cluster_engine #(
        .COST_LANES (COST_LANES)
    ) dut (
        .clk             (clk),
        .rst             (rst),
        .scan_mode       (1'b0),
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

    // ==================================================================
    // Histogram macros and the front side of each set
    // ==================================================================

    reg  [1:0]   front_ce = 2'b00;
    reg  [1:0]   front_we = 2'b00;
    reg  [7:0]   front_addr = 8'd0;
    reg  [63:0]  front_data0 = 64'd0;
    reg  [63:0]  front_data1 = 64'd0;
    wire [63:0]  macro_rdata [0:3];
    reg          port_set = 1'b0;

    genvar m;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_macro
            localparam LANE = m % 2;
            localparam SET  = m / 2;

            wire engine = hc_ce[LANE] && hc_set == SET;

            fakeram_256x64 u_macro (
                .rd_out  (macro_rdata[m]),
                .addr_in (engine ? (LANE == 0 ? hc_addr0 : hc_addr1) : front_addr),
                .we_in   (engine ? hc_we[LANE] : front_we[SET]),
                .wd_in   (engine ? (LANE == 0 ? hc_wdata0 : hc_wdata1) : (LANE == 0 ? front_data0 : front_data1)),
                .clk     (clk),
                .ce_in   (engine || front_ce[SET])
            );

            always @(posedge clk) begin
                if (engine && front_ce[SET]) begin
                    $display("ERROR cycle %0d: engine and front both access set %0d", cycle, SET);
                    errors = errors + 1;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (|hc_ce)
            port_set <= hc_set;
    end

    assign hc_rdata0 = port_set ? macro_rdata[2] : macro_rdata[0];
    assign hc_rdata1 = port_set ? macro_rdata[3] : macro_rdata[1];

    // ==================================================================
    // Set ownership
    // ==================================================================

    reg [1:0] set_free = 2'b11;
    reg       owner_valid = 1'b0;
    reg       owner_set = 1'b0;
    integer   accept_count = 0;
    integer   release_count = 0;
    integer   accept_cycle [0:MAX_TILES-1];
    integer   release_cycle [0:MAX_TILES-1];
    integer   ready_cycle [0:MAX_TILES-1];
    integer   ct_cycle [0:MAX_TILES-1];
    reg       waiting_ready = 1'b0;

    always @(posedge clk) begin
        if (waiting_ready && tile_ready) begin
            ready_cycle[accept_count - 1] = cycle;
            waiting_ready <= 1'b0;
        end
        if (!rst && tile_valid && tile_ready) begin
            if (owner_valid) begin
                $display("ERROR cycle %0d: tile accepted while set %0d is still owned", cycle, owner_set);
                errors = errors + 1;
            end
            owner_valid <= 1'b1;
            owner_set <= tile_tileno[0];
            set_free[tile_tileno[0]] <= 1'b0;
            accept_cycle[accept_count] = cycle;
            accept_count = accept_count + 1;
            waiting_ready <= 1'b1;
        end
        if (set_release) begin
            if (!owner_valid || set_release_idx != owner_set) begin
                $display("ERROR cycle %0d: release of set %0d that the engine does not own", cycle, set_release_idx);
                errors = errors + 1;
            end
            owner_valid <= 1'b0;
            set_free[set_release_idx] <= 1'b1;
            release_cycle[release_count] = cycle;
            release_count = release_count + 1;
        end
        if (|hc_ce && (!owner_valid || hc_set != owner_set)) begin
            $display("ERROR cycle %0d: access to set %0d, which the engine does not own", cycle, hc_set);
            errors = errors + 1;
        end
    end

    // ==================================================================
    // Front: count images into a free set and offer the tile
    // ==================================================================

    task automatic check_set_zero(input integer set);
        integer word;
        begin
            for (word = 0; word <= 256; word = word + 1) begin
                @(negedge clk);
                if (word > 0) begin
                    if (macro_rdata[2 * set] !== 64'd0 || macro_rdata[2 * set + 1] !== 64'd0) begin
                        $display("ERROR cycle %0d: set %0d word %0d not cleared (%h %h)", cycle, set, word - 1,
                                 macro_rdata[2 * set], macro_rdata[2 * set + 1]);
                        errors = errors + 1;
                    end
                end
                front_ce[set] = word < 256;
                front_we[set] = 1'b0;
                front_addr = word[7:0];
            end
            @(negedge clk);
            front_ce[set] = 1'b0;
        end
    endtask

    task automatic load_set(input integer tile, input integer set);
        integer word;
        integer base;
        begin
            base = 1 + tile * TILE_WORDS;
            for (word = 0; word < 256; word = word + 1) begin
                @(negedge clk);
                front_ce[set] = 1'b1;
                front_we[set] = 1'b1;
                front_addr = word[7:0];
                front_data0 = image[base + 1 + word];
                front_data1 = image[base + 257 + word];
            end
            @(negedge clk);
            front_ce[set] = 1'b0;
            front_we[set] = 1'b0;
        end
    endtask

    integer front_tile;
    reg     front_done = 1'b0;

    initial begin
        @(negedge clk);
        while (rst)
            @(negedge clk);
        for (front_tile = 0; front_tile < tiles; front_tile = front_tile + 1) begin
            while (rst || !set_free[front_tile % 2])
                @(negedge clk);
            // Sets start unknown, as after power-up, until their first tile
            if (front_tile >= 2)
                check_set_zero(front_tile % 2);
            load_set(front_tile, front_tile % 2);
            @(negedge clk);
            tile_valid = 1'b1;
            tile_tileno = front_tile[15:0];
            tile_status = image[1 + front_tile * TILE_WORDS][15:8];
            tile_limit = image[1 + front_tile * TILE_WORDS][3:0];
            while (!tile_ready)
                @(negedge clk);
            @(negedge clk);
            tile_valid = 1'b0;
        end
        front_done = 1'b1;
    end

    // ==================================================================
    // u_chist port 0 and its memory
    // ==================================================================

    reg [63:0] chist [0:127];
    reg [1:0]  header_pending = 2'b00;
    integer    header_due [0:1];
    reg        grant_always = 1'b1;

    always @(negedge clk) begin
        ch0_gnt = ch0_req && (grant_always || ($urandom % 4 != 0));
    end

    always @(posedge clk) begin
        if (ch0_req && ch0_gnt) begin
            if (!ch0_we) begin
                $display("ERROR cycle %0d: u_chist read from the engine", cycle);
                errors = errors + 1;
            end
            if (header_pending[ch0_addr[6]]) begin
                $display("ERROR cycle %0d: u_chist half %0d written before its header was sent", cycle, ch0_addr[6]);
                errors = errors + 1;
            end
            chist[ch0_addr] <= ch0_wdata;
        end
    end

    // ==================================================================
    // Table build and drain stand-ins
    // ==================================================================

    integer    ct_count = 0;
    integer    ct_tile;
    integer    word;
    reg [95:0] expect_map;
    reg [95:0] held_map [0:1];
    reg [3:0]  held_k [0:1];
    reg [15:0] held_tileno [0:1];
    reg [7:0]  held_status [0:1];

    integer hold_start = -1;

    always @(negedge clk) begin
        ct_ready = ($urandom % 3) != 0;
        if (ct_valid && ct_count < tiles && image[1 + ct_count * TILE_WORDS][FLAG_HOLD]) begin
            if (hold_start < 0)
                hold_start = cycle;
            if (cycle < hold_start + HOLD_CYCLES)
                ct_ready = 1'b0;
        end
    end

    function automatic [95:0] unpack_map(input [63:0] low, input [63:0] high);
        integer c;
        reg [127:0] both;
        begin
            both = {high, low};
            unpack_map = 96'd0;
            for (c = 0; c < 32; c = c + 1)
                unpack_map[3*c +: 3] = both[4*c +: 3];
        end
    endfunction

    always @(posedge clk) begin
        if (!rst && ct_valid && ct_ready) begin
            ct_tile = ct_count;
            ct_cycle[ct_tile] = cycle;
            ct_count = ct_count + 1;
            expect_map = unpack_map(image[1 + ct_tile * TILE_WORDS + 513], image[1 + ct_tile * TILE_WORDS + 514]);
            if (ct_half != ct_tile[0]) begin
                $display("ERROR tile %0d: ct_half %0d", ct_tile, ct_half);
                errors = errors + 1;
            end
            if (ct_k != image[1 + ct_tile * TILE_WORDS][7:4]) begin
                $display("ERROR tile %0d: K %0d, expected %0d", ct_tile, ct_k, image[1 + ct_tile * TILE_WORDS][7:4]);
                errors = errors + 1;
            end
            if ((ct_half ? half_map1 : half_map0) != expect_map) begin
                $display("ERROR tile %0d: map %h, expected %h", ct_tile, ct_half ? half_map1 : half_map0, expect_map);
                errors = errors + 1;
            end
            if ((ct_half ? half_k1 : half_k0) != ct_k
                    || (ct_half ? half_tileno1 : half_tileno0) != ct_tile[15:0]
                    || (ct_half ? half_status1 : half_status0) != image[1 + ct_tile * TILE_WORDS][15:8]) begin
                $display("ERROR tile %0d: half registers K %0d tile %0d status %h", ct_tile,
                         ct_half ? half_k1 : half_k0, ct_half ? half_tileno1 : half_tileno0,
                         ct_half ? half_status1 : half_status0);
                errors = errors + 1;
            end
            for (word = 0; word < 64; word = word + 1) begin
                if (chist[{ct_half, word[5:0]}] != image[1 + ct_tile * TILE_WORDS + 515 + word]) begin
                    $display("ERROR tile %0d: u_chist word %0d = %h, expected %h", ct_tile, word,
                             chist[{ct_half, word[5:0]}], image[1 + ct_tile * TILE_WORDS + 515 + word]);
                    errors = errors + 1;
                end
            end
            held_map[ct_half] <= ct_half ? half_map1 : half_map0;
            held_k[ct_half] <= ct_half ? half_k1 : half_k0;
            held_tileno[ct_half] <= ct_half ? half_tileno1 : half_tileno0;
            held_status[ct_half] <= ct_half ? half_status1 : half_status0;
            header_pending[ct_half] <= 1'b1;
            if (image[1 + ct_tile * TILE_WORDS][FLAG_SLOW])
                header_due[ct_half] = cycle + 6000;
            else
                header_due[ct_half] = cycle + 4 + $urandom % 60;
        end
        if (hdr_sent)
            header_pending[hdr_sent_half] <= 1'b0;
    end

    always @(negedge clk) begin
        hdr_sent = 1'b0;
        if (header_pending[0] && cycle >= header_due[0]) begin
            hdr_sent = 1'b1;
            hdr_sent_half = 1'b0;
        end else if (header_pending[1] && cycle >= header_due[1]) begin
            hdr_sent = 1'b1;
            hdr_sent_half = 1'b1;
        end
    end

    // Half registers must hold until the header of their tile is sent
    always @(posedge clk) begin
        if (header_pending[0] && !(ct_valid && ct_ready && !ct_half)
                && (half_map0 != held_map[0] || half_k0 != held_k[0]
                    || half_tileno0 != held_tileno[0] || half_status0 != held_status[0])) begin
            $display("ERROR cycle %0d: half 0 registers changed before the header was sent", cycle);
            errors = errors + 1;
        end
        if (header_pending[1] && !(ct_valid && ct_ready && ct_half)
                && (half_map1 != held_map[1] || half_k1 != held_k[1]
                    || half_tileno1 != held_tileno[1] || half_status1 != held_status[1])) begin
            $display("ERROR cycle %0d: half 1 registers changed before the header was sent", cycle);
            errors = errors + 1;
        end
    end

    // Control outputs are never unknown once reset has acted
    always @(posedge clk) begin
        if (!rst && cycle > 6) begin
            if ((^{tile_ready, set_release, set_release_idx, hc_ce, hc_we, hc_set, ch0_req, ch0_we,
                   ct_valid, ct_half, ct_k}) === 1'bx) begin
                $display("ERROR cycle %0d: unknown control output", cycle);
                errors = errors + 1;
            end
        end
    end

    // Phase trace for debugging
    reg [2:0] traced_phase = 3'd0;
    reg       trace = 1'b0;

    always @(posedge clk) begin
        traced_phase <= dut.phase;
        if (trace && dut.phase != traced_phase)
            $display("cycle %0d: phase %0d -> %0d  K %0d", cycle, traced_phase, dut.phase, dut.clusters);
    end

    // ==================================================================
    // Run, report and watchdog
    // ==================================================================

    integer tile;
    integer full_count = 0;
    integer full_min = 0;
    integer full_max = 0;
    integer clustering;
    integer seed;
    reg [8*256-1:0] case_file;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $urandom(seed);
        if (!$value$plusargs("cases=%s", case_file))
            case_file = "tests/cases/unit_cluster_tiles.hex";
        $readmemh(case_file, image);
        tiles = image[0][31:0];
        if (tiles < 1 || tiles > MAX_TILES) begin
            $display("BENCH FAIL: tile count %0d in the stimulus image", tiles);
            $finish;
        end
        grant_always = !$test$plusargs("slow_grant");
        trace = $test$plusargs("trace");
        repeat (4) @(negedge clk);
        rst = 1'b0;

        while (!(front_done && ct_count == tiles && release_count == tiles && !waiting_ready) && cycle < WATCHDOG)
            @(negedge clk);
        if (cycle >= WATCHDOG) begin
            $display("ERROR watchdog at cycle %0d: %0d tiles accepted, %0d handed over, %0d sets released",
                     cycle, accept_count, ct_count, release_count);
            errors = errors + 1;
        end else begin
            repeat (4) @(negedge clk);
            check_set_zero(0);
            check_set_zero(1);
        end

        for (tile = 0; tile < ct_count; tile = tile + 1) begin
            clustering = ready_cycle[tile] - accept_cycle[tile];
            $display("tile %2d  K %0d  hand-over %5d  release %5d  engine free %5d", tile,
                     image[1 + tile * TILE_WORDS][7:4], ct_cycle[tile] - accept_cycle[tile],
                     release_cycle[tile] - accept_cycle[tile], clustering);
            if (image[1 + tile * TILE_WORDS][FLAG_FULL]) begin
                if (full_count == 0 || clustering < full_min)
                    full_min = clustering;
                if (full_count == 0 || clustering > full_max)
                    full_max = clustering;
                full_count = full_count + 1;
            end
        end
        $display("FIGURE cluster_cycles_full_tile %0d", full_max);
        $display("COST_LANES %0d  full tiles %0d  C min %0d  C max %0d", COST_LANES, full_count, full_min, full_max);

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
