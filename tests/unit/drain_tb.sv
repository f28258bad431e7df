// ----------------------------------------------------------------------
// drain_tb.sv  Unit testbench of out_drain and async_fifo
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module drain_tb;

    localparam [31:0] SYNC_WORD = 32'h4A584C54;
    localparam int SLOTS = 16;
    localparam int MAX_WORDS = 69 + 8 * 113;
    localparam int MAX_LEN = 7216;

    // --------------------------------------------------------------------
    // Run selection
    // --------------------------------------------------------------------

    string test_name;
    int    seed;
    int    seed_state;
    int    tiles_total;
    int    errors;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "basic";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        seed_state = seed;
        void'($urandom(seed_state));
        tiles_total = 24;
        errors = 0;
    end

    task automatic fail(input string message);
        $display("ERROR %0.3f ns: %s", $realtime, message);
        errors = errors + 1;
        if (errors > 10) begin
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    // --------------------------------------------------------------------
    // Clocks and resets
    // --------------------------------------------------------------------

    logic clk_core = 1'b0;
    logic clk_out = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_out_n = 1'b0;
    wire  rst;
    wire  rst_out;

    initial begin
        forever begin
            #0.471 clk_core = 1'b1;
            #0.472 clk_core = 1'b0;
        end
    end

    initial begin
        #0.307;
        forever begin
            #0.625 clk_out = ~clk_out;
        end
    end

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .scan_mode (1'b0),
        .rst       (rst)
    );

    reset_sync u_out_reset (
        .clk       (clk_out),
        .rst_n_in  (rst_out_n),
        .scan_mode (1'b0),
        .rst       (rst_out)
    );

    // Nothing is judged before each domain has taken its first reset.
    bit  core_reset_taken;
    bit  out_reset_taken;

    initial begin
        core_reset_taken = 0;
        out_reset_taken = 0;
    end

    always @(posedge clk_core) begin
        if (rst === 1'b1)
            core_reset_taken = 1;
    end

    always @(posedge clk_out) begin
        if (rst_out === 1'b1 && core_reset_taken)
            out_reset_taken = 1;
    end

    // --------------------------------------------------------------------
    // Design under test and its macros
    // --------------------------------------------------------------------

    logic          desc_valid = 1'b0;
    wire           desc_ready;
    logic          desc_half = 1'b0;
    logic [111:0]  desc_len = '0;
    logic [47:0]   desc_start = '0;
    logic          ow_valid = 1'b0;
    wire           ow_ready;
    logic          ow_bank = 1'b0;
    logic [7:0]    ow_addr = '0;
    logic [127:0]  ow_data = '0;
    wire           rel_valid;
    wire [2:0]     rel_group;
    wire [6:0]     rel_rows;
    logic [95:0]   half_map [2];
    logic [3:0]    half_k [2];
    logic [15:0]   half_tileno [2];
    logic [7:0]    half_status [2];
    wire           hdr_sent;
    wire           hdr_sent_half;
    wire           ch2_req;
    wire           ch2_we;
    wire [6:0]     ch2_addr;
    wire [63:0]    ch2_wdata;
    wire           ch2_gnt;
    wire [63:0]    ch_rdata;
    logic          ch0_req = 1'b0;
    logic [6:0]    ch0_addr = '0;
    logic [63:0]   ch0_wdata = '0;
    wire           ch0_gnt;
    logic          ch1_req = 1'b0;
    logic [6:0]    ch1_addr = '0;
    wire           ch1_gnt;
    wire           chq_ce;
    wire           chq_we;
    wire [6:0]     chq_addr;
    wire [63:0]    chq_wdata;
    wire [63:0]    chq_rdata;
    wire           ob0_ce;
    wire           ob0_we;
    wire [7:0]     ob0_addr;
    wire [127:0]   ob0_wdata;
    wire [127:0]   ob0_rdata;
    wire           ob1_ce;
    wire           ob1_we;
    wire [7:0]     ob1_addr;
    wire [127:0]   ob1_wdata;
    wire [127:0]   ob1_rdata;
    wire           ff_valid;
    wire [63:0]    ff_data;
    wire           ff_last;
    wire [3:0]     ff_free;
    wire           ff_drop;
    wire           out_valid;
    wire [63:0]    out_data;
    wire           out_last;
    logic          out_ready = 1'b0;

    initial begin
        half_map[0] = '0;
        half_map[1] = '0;
        half_k[0] = '0;
        half_k[1] = '0;
        half_tileno[0] = '0;
        half_tileno[1] = '0;
        half_status[0] = '0;
        half_status[1] = '0;
    end

    out_drain u_drain (
        .clk           (clk_core),
        .rst           (rst),
        .scan_mode     (1'b0),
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
        .half_map0     (half_map[0]),
        .half_map1     (half_map[1]),
        .half_k0       (half_k[0]),
        .half_k1       (half_k[1]),
        .half_tileno0  (half_tileno[0]),
        .half_tileno1  (half_tileno[1]),
        .half_status0  (half_status[0]),
        .half_status1  (half_status[1]),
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

    async_fifo u_fifo (
        .clk       (clk_core),
        .rst       (rst),
        .scan_mode (1'b0),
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

    chist_arbiter u_arbiter (
        .clk       (clk_core),
        .rst       (rst),
        .scan_mode (1'b0),
        .ch0_req   (ch0_req),
        .ch0_we    (1'b1),
        .ch0_addr  (ch0_addr),
        .ch0_wdata (ch0_wdata),
        .ch0_gnt   (ch0_gnt),
        .ch1_req   (ch1_req),
        .ch1_we    (1'b0),
        .ch1_addr  (ch1_addr),
        .ch1_wdata (64'd0),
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

    // --------------------------------------------------------------------
    // Expected tiles
    // --------------------------------------------------------------------

    // Tables are kept per generation parity, so that words of a tile cut by
    // a core reset can still be checked while the next generation is built.
    logic [63:0] expect_word [2][SLOTS][MAX_WORDS];
    int          expect_count [2][SLOTS];
    int          tile_len [2][SLOTS][8];
    int          group_offset [2][SLOTS][8];
    int          generation;
    bit          residue_seen [128];

    function automatic int rows_of(input int len);
        return (len + 127) / 128;
    endfunction

    function automatic int words_of(input int len);
        return (len + 63) / 64;
    endfunction

    function automatic int pick_length(input int tile, input int group);
        int choice;
        int residue;
        if (tile == 16 || tile == 21)
            return 0;
        if (tile < 16) begin
            residue = (tile * 8 + group) % 128;
            choice = $urandom_range(3, 0);
            if (residue == 0 && choice == 0)
                choice = 1;
            if (test_name != "basic")
                choice = choice + 4;
            return choice * 128 + residue;
        end
        choice = $urandom_range(99, 0);
        if (choice < 25)
            return 0;
        if (choice < 50)
            return $urandom_range(200, 1);
        if (choice < 90)
            return $urandom_range(2000, 1);
        return $urandom_range(MAX_LEN, MAX_LEN - 300);
    endfunction

    task automatic build_tile(input int tile);
        int          parity;
        int          slot;
        int          index;
        int          group;
        int          word;
        int          len;
        logic [95:0] map;
        logic [3:0]  clusters;
        logic [7:0]  status;
        logic [63:0] value;

        parity = generation % 2;
        slot = tile % SLOTS;
        map = {$urandom, $urandom, $urandom};
        clusters = 4'($urandom_range(8, 1));
        status = {5'd0, 3'($urandom)};

        expect_word[parity][slot][0] = {SYNC_WORD, 16'(tile), status, clusters, 4'd0};
        for (index = 0; index < 32; index++)
            expect_word[parity][slot][1 + index / 16][4 * (index % 16) +: 4] = {1'b0, map[3 * index +: 3]};
        for (index = 3; index < 67; index++)
            expect_word[parity][slot][index] = {$urandom, $urandom};

        index = 69;
        for (group = 0; group < 8; group++) begin
            len = pick_length(tile, group);
            tile_len[parity][slot][group] = len;
            group_offset[parity][slot][group] = index;
            expect_word[parity][slot][67 + group / 4][16 * (group % 4) +: 16] = 16'(len);
            for (word = 0; word < words_of(len); word++) begin
                value = {$urandom, $urandom};
                if (64 * (word + 1) > len)
                    value = value & ((64'd1 << (len - 64 * word)) - 64'd1);
                expect_word[parity][slot][index] = value;
                index++;
            end
        end
        expect_count[parity][slot] = index;

        half_map[tile % 2] <= map;
        half_k[tile % 2] <= clusters;
        half_tileno[tile % 2] <= 16'(tile);
        half_status[tile % 2] <= status;
    endtask

    // Row i (0 = lowest) of a group holds stream bit j at bit j + pad - 128 i.
    function automatic logic [127:0] build_row(input int parity, input int slot, input int group, input int row);
        logic [127:0] data;
        int           len;
        int           pad;
        int           bit_index;
        int           stream_index;
        len = tile_len[parity][slot][group];
        pad = 128 * rows_of(len) - len;
        data = '0;
        for (bit_index = 0; bit_index < 128; bit_index++) begin
            stream_index = 128 * row + bit_index - pad;
            if (stream_index >= 0 && stream_index < len)
                data[bit_index] = expect_word[parity][slot][group_offset[parity][slot][group] + stream_index / 64][stream_index % 64];
        end
        return data;
    endfunction

    // --------------------------------------------------------------------
    // Cluster engine model
    // --------------------------------------------------------------------

    int  setup_next;
    int  setup_done;
    int  hdr_next;
    int  chist_index;
    bit  setup_busy;
    bit  core_model_reset;
    int  busy_percent;

    initial begin
        generation = 0;
        setup_next = 0;
        setup_done = 0;
        hdr_next = 0;
        setup_busy = 0;
        core_model_reset = 0;
        busy_percent = 30;
    end

    always @(posedge clk_core) begin
        if (rst === 1'b1 && !core_model_reset) begin
            core_model_reset = 1;
            generation = generation + 1;
            setup_next = 0;
            setup_done = 0;
            hdr_next = 0;
            setup_busy = 0;
        end
        if (rst === 1'b0)
            core_model_reset = 0;

        if (rst === 1'b0 && core_reset_taken && hdr_sent) begin
            if (hdr_sent_half !== 1'(hdr_next % 2))
                fail($sformatf("hdr_sent for half %0d, expected tile %0d", hdr_sent_half, hdr_next));
            if (hdr_next >= setup_done)
                fail($sformatf("hdr_sent for tile %0d before it was described", hdr_next));
            hdr_next = hdr_next + 1;
        end

        ch0_req <= 1'b0;
        if (setup_busy) begin
            ch0_req <= 1'b1;
            ch0_addr <= {1'((setup_next - 1) % 2), 6'(chist_index)};
            ch0_wdata <= expect_word[generation % 2][(setup_next - 1) % SLOTS][3 + chist_index];
            chist_index = chist_index + 1;
            if (chist_index == 64) begin
                setup_busy = 0;
                setup_done = setup_next;
            end
        end else if (setup_next < tiles_total && setup_next < hdr_next + 2) begin
            build_tile(setup_next);
            setup_next = setup_next + 1;
            setup_busy = 1;
            chist_index = 0;
        end

        ch1_req <= ($urandom_range(99, 0) < busy_percent);
        ch1_addr <= 7'($urandom);
    end

    // --------------------------------------------------------------------
    // Encoder model
    // --------------------------------------------------------------------

    int  encode_tile;
    int  encode_state;
    int  encode_group;
    int  encode_row;
    int  row_pointer [8];
    int  rows_used [8];
    int  start_row [8];
    int  release_group [$];
    int  release_rows [$];
    int  write_gap;
    bit  encoder_in_reset;
    bit  encoder_reset_now;
    int  first_accesses;

    task automatic encoder_reset();
        int group;
        encode_tile = 0;
        encode_state = 0;
        for (group = 0; group < 8; group++) begin
            row_pointer[group] = 63;
            rows_used[group] = 0;
        end
        release_group.delete();
        release_rows.delete();
    endtask

    initial begin
        encoder_reset();
        write_gap = 20;
        encoder_in_reset = 0;
        first_accesses = 0;
    end

    // Finds the next row to write, from the top of each group downwards.
    task automatic encoder_next_row();
        int parity;
        int slot;
        parity = generation % 2;
        slot = encode_tile % SLOTS;
        encode_row = encode_row - 1;
        while (encode_group < 8 && encode_row < 0) begin
            encode_group = encode_group + 1;
            if (encode_group < 8)
                encode_row = rows_of(tile_len[parity][slot][encode_group]) - 1;
        end
    endtask

    task automatic encoder_drive();
        int parity;
        int slot;
        parity = generation % 2;
        slot = encode_tile % SLOTS;
        ow_valid <= 1'b0;
        desc_valid <= 1'b0;
        if (encode_state == 1) begin
            if (encode_group == 8) begin
                encode_state = 2;
            end else if (rows_used[encode_group] < 64 && (rst === 1'b1 || $urandom_range(99, 0) >= write_gap)) begin
                ow_valid <= 1'b1;
                ow_bank <= 1'(encode_group / 4);
                ow_addr <= {2'(encode_group % 4), 6'((start_row[encode_group] + encode_row) % 64)};
                ow_data <= build_row(parity, slot, encode_group, encode_row);
            end
        end
        if (encode_state == 2) begin
            desc_valid <= 1'b1;
            desc_half <= 1'(encode_tile % 2);
            for (int group = 0; group < 8; group++) begin
                desc_len[14 * group +: 14] <= 14'(tile_len[parity][slot][group]);
                desc_start[6 * group +: 6] <= 6'(start_row[group]);
            end
        end
    endtask

    task automatic encoder_start();
        int parity;
        int slot;
        int rows;
        parity = generation % 2;
        slot = encode_tile % SLOTS;
        for (int group = 0; group < 8; group++) begin
            rows = rows_of(tile_len[parity][slot][group]);
            if (rows > 0) begin
                start_row[group] = (row_pointer[group] - rows + 1 + 64) % 64;
                row_pointer[group] = (start_row[group] + 63) % 64;
            end else begin
                start_row[group] = 0;
            end
        end
        encode_state = 1;
        encode_group = -1;
        encode_row = -1;
        encoder_next_row();
    endtask

    always @(posedge clk_core) begin
        if (rst === 1'b1) begin
            if (desc_valid && desc_ready)
                fail("descriptor taken during core reset");
            if (ow_valid && ow_ready)
                fail("row write taken during core reset");
            if (ch2_req)
                fail("u_chist request during core reset");
        end

        encoder_reset_now = 0;
        if (rst === 1'b1 && !encoder_in_reset) begin
            encoder_in_reset = 1;
            encoder_reset_now = 1;
            encoder_reset();
        end

        // Whatever is offered in the first cycle after a reset must be taken.
        if (rst === 1'b0 && encoder_in_reset && core_reset_taken) begin
            encoder_in_reset = 0;
            if (desc_valid && !desc_ready)
                fail("descriptor refused in the first cycle after reset");
            if (ow_valid && !ow_ready)
                fail("row write refused in the first cycle after reset");
            if (desc_valid || ow_valid)
                first_accesses = first_accesses + 1;
            else if (encode_state != 0)
                fail("encoder model idle in the first cycle after reset");
        end

        if (rst === 1'b0 && core_reset_taken && rel_valid) begin
            if (release_group.size() == 0) begin
                fail("row release with none outstanding");
            end else begin
                if (rel_group != 3'(release_group[0]) || rel_rows != 7'(release_rows[0]))
                    fail($sformatf("release of group %0d rows %0d, expected group %0d rows %0d",
                                   rel_group, rel_rows, release_group[0], release_rows[0]));
                rows_used[rel_group] = rows_used[rel_group] - rel_rows;
                if (rows_used[rel_group] < 0)
                    fail("more rows released than written");
                void'(release_group.pop_front());
                void'(release_rows.pop_front());
            end
        end

        if (ow_valid && ow_ready) begin
            rows_used[encode_group] = rows_used[encode_group] + 1;
            encoder_next_row();
        end

        if (desc_valid && desc_ready) begin
            for (int group = 0; group < 8; group++) begin
                if (tile_len[generation % 2][encode_tile % SLOTS][group] != 0) begin
                    release_group.push_back(group);
                    release_rows.push_back(rows_of(tile_len[generation % 2][encode_tile % SLOTS][group]));
                end
            end
            encode_tile = encode_tile + 1;
            encode_state = 0;
        end

        if (encode_state == 0 && encode_tile < setup_done && !(rst === 1'b1 && encoder_reset_now))
            encoder_start();

        encoder_drive();
    end

    // --------------------------------------------------------------------
    // Output checker
    // --------------------------------------------------------------------

    bit  in_tile;
    bit  resync;
    int  resync_low;
    int  resync_high;
    int  check_parity;
    int  check_tile;
    int  check_word;
    int  last_started;
    int  tiles_received;
    int  tiles_dropped;
    int  words_received;
    int  out_edges_since_core_reset;
    bit  core_reset_watch;
    bit  last_tile_done;
    bit  resync_from_core;

    initial begin
        in_tile = 0;
        resync = 1;
        resync_low = 0;
        resync_high = 0;
        check_tile = 0;
        check_word = 0;
        last_started = -1;
        tiles_received = 0;
        tiles_dropped = 0;
        words_received = 0;
        core_reset_watch = 0;
        last_tile_done = 0;
        resync_from_core = 1;
    end

    // A core reset reaches the output port through two clk_out stages, so
    // words of the cut tile may still leave on the first two clk_out edges
    // at which the core reset is high.
    always @(posedge clk_out) begin
        if (rst === 1'b1 && !core_reset_watch) begin
            core_reset_watch = 1;
            out_edges_since_core_reset = 0;
        end
        if (core_reset_watch) begin
            out_edges_since_core_reset = out_edges_since_core_reset + 1;
            if (out_edges_since_core_reset == 3) begin
                resync = 1;
                resync_from_core = 1;
                resync_low = 0;
                resync_high = 0;
                last_started = -1;
                if (in_tile)
                    tiles_dropped = tiles_dropped + 1;
                in_tile = 0;
            end
            if (out_edges_since_core_reset >= 3 && rst === 1'b0)
                core_reset_watch = 0;
        end

        if (rst_out === 1'b1) begin
            if (out_valid)
                fail("out_valid during output reset");
            if (!resync_from_core && (!resync || in_tile)) begin
                resync = 1;
                resync_low = last_started + 1;
                resync_high = last_started + 2;
                if (in_tile)
                    tiles_dropped = tiles_dropped + 1;
                in_tile = 0;
            end
        end

        // From a reset until the next header, only a header may be offered.
        if (out_reset_taken && out_valid && resync) begin
            if (out_data[63:32] !== SYNC_WORD || int'(out_data[31:16]) < resync_low || int'(out_data[31:16]) > resync_high)
                fail($sformatf("offered %016h after a reset, expected a header of tile %0d..%0d", out_data, resync_low, resync_high));
        end

        if (out_reset_taken && out_valid && out_ready) begin
            words_received = words_received + 1;
            if (!in_tile) begin
                if (out_data[63:32] !== SYNC_WORD) begin
                    fail($sformatf("word %016h where a header was expected", out_data));
                end else begin
                    check_tile = int'(out_data[31:16]);
                    if (!resync && check_tile != last_started + 1)
                        fail($sformatf("tile %0d follows tile %0d", check_tile, last_started));
                    if (resync)
                        check_parity = generation % 2;
                    tiles_dropped = tiles_dropped + (check_tile - last_started - 1);
                    last_started = check_tile;
                    resync = 0;
                    resync_from_core = 0;
                    in_tile = 1;
                    check_word = 0;
                end
            end
            if (in_tile) begin
                if (out_data !== expect_word[check_parity][check_tile % SLOTS][check_word])
                    fail($sformatf("tile %0d word %0d is %016h, expected %016h", check_tile, check_word,
                                   out_data, expect_word[check_parity][check_tile % SLOTS][check_word]));
                if (out_last !== (check_word == expect_count[check_parity][check_tile % SLOTS] - 1))
                    fail($sformatf("tile %0d word %0d has out_last %0b", check_tile, check_word, out_last));
                check_word = check_word + 1;
                if (out_last) begin
                    in_tile = 0;
                    tiles_received = tiles_received + 1;
                    for (int group = 0; group < 8; group++)
                        if (tile_len[check_parity][check_tile % SLOTS][group] != 0)
                            residue_seen[tile_len[check_parity][check_tile % SLOTS][group] % 128] = 1;
                    if (check_tile == tiles_total - 1 && check_parity == generation % 2)
                        last_tile_done = 1;
                end
            end
        end
    end

    // Control outputs must be known once the power-up reset has been taken.
    // The reduction form is used because Icarus misjudges $isunknown in a
    // condition.
    bit  powered_up;

    initial begin
        powered_up = 0;
    end

    always @(posedge clk_core) begin
        if (rst === 1'b0 && core_reset_taken)
            powered_up = 1;
        if (powered_up) begin
            if ((^{desc_ready, ow_ready, ch2_req, rel_valid, hdr_sent, ob0_ce, ob1_ce, ob0_we, ob1_we, ff_valid, ff_free, ff_drop}) === 1'bx)
                fail("unknown control output in the core domain");
            if ((ob0_ce && (^ob0_addr === 1'bx)) || (ob1_ce && (^ob1_addr === 1'bx)) || (ch2_req && (^ch2_addr === 1'bx)))
                fail("unknown macro address");
        end
    end

    always @(posedge clk_out) begin
        if (powered_up && out_reset_taken) begin
            if ((^{out_valid, out_last}) === 1'bx)
                fail("unknown control output in the output domain");
            if (out_valid && (^out_data === 1'bx))
                fail("unknown out_data while out_valid");
        end
    end

    // --------------------------------------------------------------------
    // Output ready pattern
    // --------------------------------------------------------------------

    int  ready_percent;
    int  stall_left;
    bit  hold_ready;

    initial begin
        ready_percent = 85;
        stall_left = 0;
        hold_ready = 0;
    end

    always @(posedge clk_out) begin
        if (hold_ready) begin
            out_ready <= 1'b1;
        end else if (stall_left > 0) begin
            out_ready <= 1'b0;
            stall_left = stall_left - 1;
        end else begin
            out_ready <= ($urandom_range(99, 0) < ready_percent);
            if (test_name == "stall" && $urandom_range(1999, 0) == 0)
                stall_left = $urandom_range(8000, 3000);
        end
    end

    // --------------------------------------------------------------------
    // Sequence
    // --------------------------------------------------------------------

    int core_cycles;
    int idle_cycles;
    int last_words;
    int resets_core;
    int resets_out;
    int long_resets;

    always @(posedge clk_core) begin
        core_cycles = core_cycles + 1;
        if (words_received != last_words) begin
            last_words = words_received;
            idle_cycles = 0;
        end else begin
            idle_cycles = idle_cycles + 1;
        end
        if (idle_cycles > 60000) begin
            fail("no output for 60000 cycles");
            $display("BENCH FAIL");
            $finish;
        end
    end

    task automatic wait_word(input int low, input int high, input int min_count);
        do begin
            @(posedge clk_out);
        end while (!(in_tile && check_word >= low && check_word <= high &&
                     expect_count[check_parity][check_tile % SLOTS] >= min_count &&
                     check_tile < tiles_total - 3));
    endtask

    task automatic pulse_out_reset(input int cycles, input bit first_access);
        resets_out = resets_out + 1;
        rst_out_n = 1'b0;
        repeat (cycles) @(posedge clk_out);
        hold_ready = first_access;
        #0.1;
        rst_out_n = 1'b1;
        repeat (40) @(posedge clk_out);
        hold_ready = 0;
    endtask

    task automatic pulse_core_reset(input int cycles);
        resets_core = resets_core + 1;
        if (cycles >= 100)
            long_resets = long_resets + 1;
        rst_core_n = 1'b0;
        repeat (cycles) @(posedge clk_core);
        #0.2;
        rst_core_n = 1'b1;
    endtask

    initial begin
        core_cycles = 0;
        idle_cycles = 0;
        last_words = 0;
        resets_core = 0;
        resets_out = 0;
        long_resets = 1;

        #0.05;
        if (test_name == "stall")
            ready_percent = 95;
        if (test_name == "basic")
            busy_percent = 50;

        // Both domains in reset together at power-up
        repeat (120) @(posedge clk_core);
        hold_ready = 1;
        rst_out_n = 1'b1;
        #0.33;
        rst_core_n = 1'b1;

        // Long stalls in mid-header and mid-payload, so that the cluster model
        // rewrites the other half while a header waits
        if (test_name == "stall") begin
            wait_word(30, 30, 0);
            stall_left = 6000;
            wait_word(100, 100, 150);
            stall_left = 5000;
        end

        if (test_name == "reset_out") begin
            wait_word(5, 40, 0);
            pulse_out_reset(6, 1);
            wait_word(69, 69, 0);
            wait_word(75, 75, 150);
            pulse_out_reset(3, 1);
            wait_word(72, 72, 0);
            wait_word(10, 10, 0);
            pulse_out_reset(1, 1);
            wait_word(100, 100, 150);
            pulse_out_reset(9000, 0);
        end

        if (test_name == "reset_core") begin
            wait_word(20, 50, 0);
            pulse_core_reset(150);
            wait_word(69, 69, 0);
            wait_word(90, 90, 150);
            pulse_core_reset(12);
            wait_word(69, 69, 0);
            wait_word(3, 3, 0);
            pulse_core_reset(150);
        end

        if (test_name == "reset_both") begin
            wait_word(30, 30, 0);
            pulse_core_reset(150);
            wait_word(100, 100, 150);
            pulse_out_reset(20, 1);
            wait_word(40, 40, 0);
            rst_out_n = 1'b0;
            pulse_core_reset(80);
            repeat (30) @(posedge clk_out);
            rst_out_n = 1'b1;
        end

        hold_ready = 0;
        wait (last_tile_done);
        repeat (400) @(posedge clk_core);

        // An output reset with the drain idle drops nothing and must still
        // hand the FIFO back to the core side.
        if (test_name == "reset_out" || test_name == "reset_both") begin
            pulse_out_reset(4, 1);
            repeat (400) @(posedge clk_core);
            if (hdr_next != tiles_total)
                fail("header-sent pulse after an output reset with the drain idle");
        end

        if (ff_free != 4'd8)
            fail($sformatf("FIFO reports %0d free words at the end", ff_free));

        for (int group = 0; group < 8; group++)
            if (rows_used[group] != 0)
                fail($sformatf("group %0d still holds %0d rows", group, rows_used[group]));
        if (hdr_next != tiles_total)
            fail($sformatf("%0d header-sent pulses for %0d tiles", hdr_next, tiles_total));
        if (release_group.size() != 0)
            fail("row releases outstanding at the end");
        if (test_name == "basic") begin
            for (int residue = 0; residue < 128; residue++)
                if (!residue_seen[residue])
                    fail($sformatf("no group of length %0d mod 128 was received", residue));
        end

        if (first_accesses < long_resets)
            fail($sformatf("accesses in the first cycle after %0d of %0d long core resets", first_accesses, long_resets));
        $display("RESULT test=%s seed=%0d tiles_received=%0d tiles_dropped=%0d words=%0d core_resets=%0d out_resets=%0d first_accesses=%0d core_cycles=%0d",
                 test_name, seed, tiles_received, tiles_dropped, words_received, resets_core, resets_out, first_accesses, core_cycles);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #3000000;
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
