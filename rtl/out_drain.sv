// ----------------------------------------------------------------------
// out_drain.sv  Tile header and group stream output
// ----------------------------------------------------------------------

module out_drain (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_mode,

    input  wire          desc_valid,
    output wire          desc_ready,
    input  wire          desc_half,
    input  wire [111:0]  desc_len,
    input  wire [47:0]   desc_start,

    input  wire          ow_valid,
    output wire          ow_ready,
    input  wire          ow_bank,
    input  wire [7:0]    ow_addr,
    input  wire [127:0]  ow_data,

    output reg           rel_valid,
    output reg  [2:0]    rel_group,
    output reg  [6:0]    rel_rows,

    input  wire [95:0]   half_map0,
    input  wire [95:0]   half_map1,
    input  wire [3:0]    half_k0,
    input  wire [3:0]    half_k1,
    input  wire [15:0]   half_tileno0,
    input  wire [15:0]   half_tileno1,
    input  wire [7:0]    half_status0,
    input  wire [7:0]    half_status1,
    output reg           hdr_sent,
    output reg           hdr_sent_half,

    output wire          ch2_req,
    output wire          ch2_we,
    output reg  [6:0]    ch2_addr,
    output wire [63:0]   ch2_wdata,
    input  wire          ch2_gnt,
    input  wire [63:0]   ch_rdata,

    output wire          ob0_ce,
    output wire          ob0_we,
    output wire [7:0]    ob0_addr,
    output wire [127:0]  ob0_wdata,
    input  wire [127:0]  ob0_rdata,
    output wire          ob1_ce,
    output wire          ob1_we,
    output wire [7:0]    ob1_addr,
    output wire [127:0]  ob1_wdata,
    input  wire [127:0]  ob1_rdata,

    output wire          ff_valid,
    output wire [63:0]   ff_data,
    output wire          ff_last,
    input  wire [3:0]    ff_free,
    input  wire          ff_drop
);

    localparam IDLE        = 3'd0;
    localparam HEADER      = 3'd1;
    localparam GROUP_SETUP = 3'd2;
    localparam GROUP_READ  = 3'd3;
    localparam DROP        = 3'd4;
    localparam GROUP_FETCH = 3'd5;

    localparam [31:0] SYNC_WORD = 32'h4A584C54;

    reg  [2:0]   state;
    reg          phase;
    reg          chist_request;
    reg  [3:0]   pending_words;

    // Registered outputs still hold their old value in the first cycle of
    // a reset, so the macro requests are masked with it.
    assign ch2_req = chist_request && !rst;
    assign ch2_we = 1'b0;
    assign ch2_wdata = 64'd0;

    // --------------------------------------------------------------------
    // Descriptor queue
    // --------------------------------------------------------------------

    reg  [2:0]   desc_count;
    wire         desc_push = desc_valid && desc_ready;
    reg          desc_pop;
    wire [2:0]   desc_target = desc_count - {2'd0, desc_pop};

    wire         entry_half  [0:4];
    wire [111:0] entry_len   [0:4];
    wire [47:0]  entry_start [0:4];

    assign desc_ready = !rst && (desc_count != 3'd4);

    // The queue shifts towards entry 0 on a pop, so the head is read
    // straight from flip-flops and no read multiplexer sits in the
    // group setup path.
    assign entry_half[4] = 1'b0;
    assign entry_len[4] = 112'd0;
    assign entry_start[4] = 48'd0;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_desc
            wire         entry_clk;
            wire         load = desc_push && (desc_target == entry);
            wire         take_input = !desc_pop || (desc_count == entry + 1);
            reg          half;
            reg  [111:0] len;
            reg  [47:0]  start;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (load || desc_pop),
                .test_enable (scan_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (take_input) begin
                    half <= desc_half;
                    len <= desc_len;
                    start <= desc_start;
                end else begin
                    half <= entry_half[entry + 1];
                    len <= entry_len[entry + 1];
                    start <= entry_start[entry + 1];
                end
            end

            assign entry_half[entry] = half;
            assign entry_len[entry] = len;
            assign entry_start[entry] = start;
        end
    endgenerate

    wire         head_half  = entry_half[0];
    wire [111:0] head_len   = entry_len[0];
    wire [47:0]  head_start = entry_start[0];

    always @(posedge clk) begin
        if (rst)
            desc_count <= 3'd0;
        else
            desc_count <= desc_count + {2'd0, desc_push} - {2'd0, desc_pop};
    end

    // --------------------------------------------------------------------
    // Tile and group bookkeeping
    // --------------------------------------------------------------------

    reg  [6:0]   header_index;
    reg          header_done;
    reg          tile_half;
    reg  [7:0]   group_nonempty;
    reg  [2:0]   group;
    reg  [2:0]   walk_group;
    reg          walk_finished;
    reg  [6:0]   rows_total;
    reg  [6:0]   rows_issued;
    reg  [5:0]   read_row;
    reg  [2:0]   issue_mask;
    reg  [2:0]   shift_coarse;
    reg  [2:0]   shift_fine;
    reg          group_is_last;

    reg  [13:0]  setup_len;
    reg  [5:0]   setup_start;
    wire [13:0]  walk_len = head_len[14*walk_group +: 14];
    wire [6:0]   group_pad = 7'd0 - setup_len[6:0];
    wire [6:0]   group_rows = setup_len[13:7] + {6'd0, |setup_len[6:0]};
    wire [6:0]   nonempty_above = group_nonempty[7:1] >> group;

    wire [7:0]   head_nonempty;
    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_nonempty
            assign head_nonempty[slot] = |head_len[14*slot +: 14];
        end
    endgenerate

    wire [3:0]   free_words = ff_free - pending_words;

    // --------------------------------------------------------------------
    // Header sequencing
    // --------------------------------------------------------------------

    wire header_from_chist = (header_index >= 7'd3) && (header_index <= 7'd66);
    wire header_left = (header_index < 7'd69);
    wire chist_port_free = !chist_request || ch2_gnt;
    wire header_active = (state == HEADER) && !ff_drop;

    wire take_chist = header_active && header_left && header_from_chist && chist_port_free && (ff_free != pending_words);
    wire take_register = header_active && header_left && !header_from_chist && !chist_request && (ff_free != pending_words);

    reg          land_chist;

    // --------------------------------------------------------------------
    // Row reads
    // --------------------------------------------------------------------

    // issue_mask marks the words that the next row will give: the one
    // straddling the row below, the row itself, and the top half alone.
    reg  [2:0]   row_mask;
    wire         row_is_final = issue_mask[2];
    wire [3:0]   issue_words = {3'd0, issue_mask[0]} + {3'd0, issue_mask[1]} + {3'd0, issue_mask[2]};

    wire read_issue = !rst && (state == GROUP_READ) && phase && !ff_drop && (issue_words <= free_words);
    wire last_row_issue = read_issue && row_is_final;

    reg          read_landing;
    reg  [2:0]   read_mask;
    reg          read_tile_last;
    reg  [2:0]   read_coarse;
    reg  [2:0]   read_fine;

    // --------------------------------------------------------------------
    // Output buffer ports
    // --------------------------------------------------------------------

    // Writes from the encoder are taken on even cycles and row reads are
    // issued on odd cycles, so the two never meet on a macro.
    assign ow_ready = !rst && !phase;
    wire   write_take = ow_valid && ow_ready;

    assign ob0_ce = (write_take && !ow_bank) || (read_issue && !group[2]);
    assign ob0_we = write_take && !ow_bank;
    assign ob0_addr = phase ? {group[1:0], read_row} : ow_addr;
    assign ob0_wdata = ow_data;

    assign ob1_ce = (write_take && ow_bank) || (read_issue && group[2]);
    assign ob1_we = write_take && ow_bank;
    assign ob1_addr = phase ? {group[1:0], read_row} : ow_addr;
    assign ob1_wdata = ow_data;

    always @(posedge clk) begin
        if (!rst)
            assert (!(write_take && read_issue));
    end

    always @(posedge clk) begin
        if (rst)
            phase <= 1'b0;
        else
            phase <= !phase;
    end

    // --------------------------------------------------------------------
    // Control
    // --------------------------------------------------------------------

    wire pipe_idle = (row_mask == 3'd0) && !read_landing;
    wire start_tile = (state == IDLE) && !ff_drop && (desc_count != 3'd0) && !desc_pop && pipe_idle;
    wire drop_tile = ff_drop && (state != IDLE) && (state != DROP);
    wire walk_done = (state == DROP) && walk_finished && chist_port_free;
    wire group_done = (state == GROUP_FETCH) && !ff_drop && !group_nonempty[group] && (group == 3'd7);
    wire read_done = last_row_issue && (group == 3'd7);

    reg          land_register;
    reg  [4:0]   land_select;

    wire header_written = land_register && land_select[4] && !ff_drop;

    // The finished descriptor leaves the queue one cycle later, to keep the
    // group length compare out of the queue shift path.
    always @(posedge clk) begin
        if (rst)
            desc_pop <= 1'b0;
        else
            desc_pop <= walk_done || group_done || read_done;
    end

    integer fetch_index;

    // The length and start muxes take their own three copies of the group
    // number, kept apart in synthesis, which splits the load on group.
    wire fetch_skip = (state == GROUP_FETCH) && !ff_drop && !group_nonempty[group];
    wire [8:0] fetch_group;
    reg  [13:0] fetch_len;
    reg  [5:0]  fetch_start;

    genvar copy_index;
    generate
        for (copy_index = 0; copy_index < 3; copy_index = copy_index + 1) begin : g_fetch
            reg [2:0] copy;

            (* keep *)
            always @(posedge clk) begin
                if (rst || start_tile)
                    copy <= 3'd0;
                else if (fetch_skip || (read_issue && row_is_final))
                    copy <= copy + 3'd1;
            end

            assign fetch_group[3*copy_index +: 3] = copy;
        end
    endgenerate

    always @(*) begin
        fetch_len = 14'd0;
        fetch_start = 6'd0;
        for (fetch_index = 0; fetch_index < 8; fetch_index = fetch_index + 1) begin
            if (fetch_group[2:0] == fetch_index)
                fetch_len[6:0] = head_len[14*fetch_index +: 7];
            if (fetch_group[5:3] == fetch_index)
                fetch_len[13:7] = head_len[14*fetch_index + 7 +: 7];
            if (fetch_group[8:6] == fetch_index)
                fetch_start = head_start[6*fetch_index +: 6];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            header_index <= 7'd0;
            header_done <= 1'b0;
            tile_half <= 1'b0;
            group_nonempty <= 8'd0;
            group <= 3'd0;
            walk_group <= 3'd0;
            walk_finished <= 1'b0;
            setup_len <= 14'd0;
            setup_start <= 6'd0;
            rows_total <= 7'd0;
            rows_issued <= 7'd0;
            read_row <= 6'd0;
            issue_mask <= 3'd0;
            shift_coarse <= 3'd0;
            shift_fine <= 3'd0;
            group_is_last <= 1'b0;
        end else begin
            if (start_tile) begin
                state <= HEADER;
                header_index <= 7'd0;
                header_done <= 1'b0;
                tile_half <= head_half;
                group_nonempty <= head_nonempty;
                group <= 3'd0;
            end

            if (take_chist || take_register)
                header_index <= header_index + 7'd1;

            if ((state == HEADER) && !ff_drop && !header_left && !chist_request)
                state <= GROUP_FETCH;

            if ((state == GROUP_FETCH) && !ff_drop) begin
                if (!group_nonempty[group]) begin
                    group <= group + 3'd1;
                    if (group == 3'd7)
                        state <= IDLE;
                end else begin
                    state <= GROUP_SETUP;
                    setup_len <= fetch_len;
                    setup_start <= fetch_start;
                end
            end

            if ((state == GROUP_SETUP) && !ff_drop) begin
                state <= GROUP_READ;
                rows_total <= group_rows;
                rows_issued <= 7'd0;
                read_row <= setup_start;
                issue_mask <= {group_rows == 7'd1, !group_pad[6], 1'b0};
                shift_coarse <= group_pad[5:3];
                shift_fine <= group_pad[2:0];
                group_is_last <= (nonempty_above == 7'd0);
            end

            if (read_issue) begin
                rows_issued <= rows_issued + 7'd1;
                read_row <= read_row + 6'd1;
                issue_mask <= {rows_issued + 7'd2 == rows_total, 2'b11};
                if (row_is_final) begin
                    group <= group + 3'd1;
                    if (group == 3'd7)
                        state <= IDLE;
                    else
                        state <= GROUP_FETCH;
                end
            end

            if (header_written)
                header_done <= 1'b1;

            if (drop_tile) begin
                state <= DROP;
                walk_group <= group;
                walk_finished <= 1'b0;
                header_done <= 1'b1;
            end

            if ((state == DROP) && !walk_finished) begin
                if (walk_group == 3'd7)
                    walk_finished <= 1'b1;
                else
                    walk_group <= walk_group + 3'd1;
            end

            if (walk_done)
                state <= IDLE;
        end
    end

    // Header sent and row release pulses
    always @(posedge clk) begin
        if (rst) begin
            hdr_sent <= 1'b0;
            hdr_sent_half <= 1'b0;
            rel_valid <= 1'b0;
            rel_group <= 3'd0;
            rel_rows <= 7'd0;
        end else begin
            hdr_sent <= header_written || (drop_tile && !header_done);
            hdr_sent_half <= tile_half;

            rel_valid <= 1'b0;
            if (last_row_issue) begin
                rel_valid <= 1'b1;
                rel_group <= group;
                rel_rows <= rows_total;
            end
            if ((state == DROP) && !walk_finished && (walk_len != 14'd0)) begin
                rel_valid <= 1'b1;
                rel_group <= walk_group;
                rel_rows <= walk_len[13:7] + {6'd0, |walk_len[6:0]};
            end
        end
    end

    // --------------------------------------------------------------------
    // u_chist reads
    // --------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            chist_request <= 1'b0;
            ch2_addr <= 7'd0;
            land_chist <= 1'b0;
            land_register <= 1'b0;
            land_select <= 5'd0;
        end else begin
            if (take_chist) begin
                chist_request <= 1'b1;
                ch2_addr <= {tile_half, header_index[5:0] - 6'd3};
            end else if (ch2_gnt) begin
                chist_request <= 1'b0;
            end
            land_chist <= chist_request && ch2_gnt && (state == HEADER) && !ff_drop;
            land_register <= take_register;
            land_select[0] <= (header_index == 7'd0);
            land_select[1] <= (header_index == 7'd1);
            land_select[2] <= (header_index == 7'd2);
            land_select[3] <= (header_index == 7'd67);
            land_select[4] <= (header_index == 7'd68);
        end
    end

    // --------------------------------------------------------------------
    // Row landing and emission
    // --------------------------------------------------------------------

    reg  [127:0] row_data;
    reg  [63:0]  prev_high;
    reg          row_tile_last;
    reg  [2:0]   row_fine;

    wire         row_clk;

    clock_gate u_row_gate (
        .clk         (clk),
        .enable      (read_landing),
        .test_enable (scan_mode),
        .gated_clk   (row_clk)
    );

    always @(posedge row_clk) begin
        prev_high <= row_data[127:64];
        row_tile_last <= read_tile_last;
        row_fine <= read_fine;
    end

    // read_bank has one copy per quarter of the row, kept apart in
    // synthesis, so that no flop drives all 128 muxes.
    genvar quarter;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_row_bank
            reg copy;

            (* keep *)
            always @(posedge clk) begin
                if (read_issue)
                    copy <= group[2];
            end

            always @(posedge row_clk)
                row_data[32*quarter +: 32] <= copy ? ob1_rdata[32*quarter +: 32] : ob0_rdata[32*quarter +: 32];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst || ff_drop) begin
            read_landing <= 1'b0;
        end else begin
            read_landing <= read_issue;
        end
    end

    always @(posedge clk) begin
        if (read_issue) begin
            read_mask <= issue_mask;
            read_tile_last <= row_is_final && group_is_last;
            read_coarse <= shift_coarse;
            read_fine <= shift_fine;
        end
    end

    // Words leave a row in stream order: the one that straddles the
    // previous row, the row itself, then the top half alone on the last row.
    wire         emit_odd = row_mask[0];
    wire         emit_even = !row_mask[0] && row_mask[1];
    wire         emit_final = !row_mask[0] && !row_mask[1] && row_mask[2];
    wire         emit = |row_mask;

    reg  [2:0]   row_mask_next;

    always @(*) begin
        if (read_landing)
            row_mask_next = read_mask;
        else if (emit_odd)
            row_mask_next = {row_mask[2:1], 1'b0};
        else if (emit_even)
            row_mask_next = {row_mask[2], 1'b0, row_mask[0]};
        else
            row_mask_next = {1'b0, row_mask[1:0]};
    end

    always @(posedge clk) begin
        if (rst || ff_drop)
            row_mask <= 3'd0;
        else
            row_mask <= row_mask_next;
    end

    // The window select and the byte shift are built once per 9-bit slice
    // of the result, each from its own one-hot copy of the select and its
    // own copy of row_coarse, so that no flop drives much over 64 loads.
    wire [71:0]  window_shifted;

    genvar piece;
    generate
        for (piece = 0; piece < 8; piece = piece + 1) begin : g_window
            reg          take_odd;
            reg          take_even;
            reg          take_final;
            reg  [2:0]   coarse_copy;

            (* keep *)
            always @(posedge clk) begin
                if (rst || ff_drop) begin
                    take_odd <= 1'b0;
                    take_even <= 1'b0;
                    take_final <= 1'b0;
                end else begin
                    take_odd <= row_mask_next[0];
                    take_even <= !row_mask_next[0] && row_mask_next[1];
                    take_final <= !row_mask_next[0] && !row_mask_next[1];
                end
            end

            (* keep *)
            always @(posedge row_clk)
                coarse_copy <= read_coarse;

            wire [127:0] window = ({128{take_odd}} & {row_data[63:0], prev_high})
                                | ({128{take_even}} & row_data)
                                | ({128{take_final}} & {64'd0, row_data[127:64]});
            wire [127:0] shifted = window >> {coarse_copy, 3'd0};

            assign window_shifted[9*piece +: 9] = shifted[9*piece +: 9];
        end
    endgenerate

    // A row gives at most two words before the next read of its group
    // lands, and the fetch and setup cycles cover the third word of a
    // group's last row, so a landing row never overwrites a waiting word.
    always @(posedge clk) begin
        if (!rst && read_landing)
            assert ((row_mask & ~{emit_final, emit_even, emit_odd}) == 3'd0);
    end

    // --------------------------------------------------------------------
    // Shift stages
    // --------------------------------------------------------------------

    reg  [70:0]  s1_data;
    reg          s1_valid;
    reg          s1_last;

    wire         s1_clk;

    clock_gate u_s1_gate (
        .clk         (clk),
        .enable      (emit),
        .test_enable (scan_mode),
        .gated_clk   (s1_clk)
    );

    always @(posedge s1_clk) begin
        s1_data <= window_shifted[70:0];
        s1_last <= emit_final && row_tile_last;
    end

    always @(posedge clk) begin
        if (rst || ff_drop)
            s1_valid <= 1'b0;
        else
            s1_valid <= emit;
    end

    wire [63:0]  s1_shifted;

    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_fine
            reg [2:0] copy;

            (* keep *)
            always @(posedge s1_clk)
                copy <= row_fine;

            wire [70:0] shifted = s1_data >> copy;

            assign s1_shifted[16*quarter +: 16] = shifted[16*quarter +: 16];
        end
    endgenerate

    // --------------------------------------------------------------------
    // Header words
    // --------------------------------------------------------------------

    // tile_half has a copy for each quarter of the map and one for the
    // first header word, kept apart in synthesis.
    wire [4:0]   half_copy;
    wire [95:0]  map;

    generate
        for (piece = 0; piece < 5; piece = piece + 1) begin : g_half
            reg copy;

            (* keep *)
            always @(posedge clk) begin
                if (rst)
                    copy <= 1'b0;
                else if (start_tile)
                    copy <= head_half;
            end

            assign half_copy[piece] = copy;
        end
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_map_half
            assign map[24*quarter +: 24] = half_copy[quarter] ? half_map1[24*quarter +: 24] : half_map0[24*quarter +: 24];
        end
    endgenerate

    wire [3:0]   cluster_count = half_copy[4] ? half_k1 : half_k0;
    wire [15:0]  tile_number = half_copy[4] ? half_tileno1 : half_tileno0;
    wire [7:0]   tile_status = half_copy[4] ? half_status1 : half_status0;

    wire [63:0]  map_word_low;
    wire [63:0]  map_word_high;
    wire [63:0]  len_word_low;
    wire [63:0]  len_word_high;

    genvar context_index;
    generate
        for (context_index = 0; context_index < 16; context_index = context_index + 1) begin : g_map
            assign map_word_low[4*context_index +: 4] = {1'b0, map[3*context_index +: 3]};
            assign map_word_high[4*context_index +: 4] = {1'b0, map[3*(context_index + 16) +: 3]};
        end
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_len
            assign len_word_low[16*slot +: 16] = {2'd0, head_len[14*slot +: 14]};
            assign len_word_high[16*slot +: 16] = {2'd0, head_len[14*(slot + 4) +: 14]};
        end
    endgenerate

    wire [63:0]  register_word = ({64{land_select[0]}} & {SYNC_WORD, tile_number, tile_status, cluster_count, 4'd0})
                               | ({64{land_select[1]}} & map_word_low)
                               | ({64{land_select[2]}} & map_word_high)
                               | ({64{land_select[3]}} & len_word_low)
                               | ({64{land_select[4]}} & len_word_high);

    // --------------------------------------------------------------------
    // FIFO word
    // --------------------------------------------------------------------

    // The FIFO slots register the word, so it is not registered again here.
    assign ff_valid = s1_valid || land_chist || land_register;
    assign ff_data = s1_valid ? s1_shifted[63:0] : (land_chist ? ch_rdata : register_word);
    assign ff_last = s1_valid ? s1_last : (land_register && land_select[4] && (group_nonempty == 8'd0));

    always @(posedge clk) begin
        if (!rst)
            assert ({1'b0, s1_valid} + {1'b0, land_chist} + {1'b0, land_register} <= 2'd1);
    end

    // Words promised to the FIFO: reserved when a source is started,
    // returned when the word is written.
    // The sums are formed before the grant is known, which keeps the adders
    // off the path from the FIFO space check.
    wire [3:0] pending_base = pending_words - {3'd0, ff_valid};
    wire [3:0] pending_one = pending_base + 4'd1;
    wire [3:0] pending_rows = pending_base + issue_words;

    always @(posedge clk) begin
        if (rst || ff_drop)
            pending_words <= 4'd0;
        else if (take_chist || take_register)
            pending_words <= pending_one;
        else if (read_issue)
            pending_words <= pending_rows;
        else
            pending_words <= pending_base;
    end

endmodule
