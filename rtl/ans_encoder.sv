// ----------------------------------------------------------------------
// ans_encoder.sv  Eight interleaved rANS group encoders
// ----------------------------------------------------------------------

module ans_encoder (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_mode,

    input  wire          ts_valid,
    output wire          ts_ready,
    input  wire          ts_empty,
    input  wire          ts_last,
    input  wire          ts_half,
    input  wire [30:0]   ts_entry,

    input  wire [95:0]   half_map0,
    input  wire [95:0]   half_map1,

    output wire          fq_ce,
    output wire          fq_we,
    output wire [7:0]    fq_addr,
    output wire [63:0]   fq_wdata,
    input  wire [63:0]   fq_rdata,

    output wire          al_ce,
    output wire          al_we,
    output wire [7:0]    al_addr,
    output wire [31:0]   al_wdata,
    input  wire [31:0]   al_rdata,

    output wire          ow_valid,
    input  wire          ow_ready,
    output wire          ow_bank,
    output wire [7:0]    ow_addr,
    output wire [127:0]  ow_data,

    input  wire          rel_valid,
    input  wire [2:0]    rel_group,
    input  wire [6:0]    rel_rows,

    output wire          desc_valid,
    input  wire          desc_ready,
    output wire          desc_half,
    output wire [111:0]  desc_len,
    output wire [47:0]   desc_start,

    output wire          tl_free,
    input  wire          tl_start,
    output wire          tl_start_ready,
    input  wire          tl_half,
    input  wire          tl_fq_we,
    input  wire [7:0]    tl_fq_addr,
    input  wire [63:0]   tl_fq_wdata,
    input  wire          tl_al_we,
    input  wire [7:0]    tl_al_addr,
    input  wire [31:0]   tl_al_wdata,
    input  wire          tl_pc_shift,
    input  wire [2:0]    tl_pc_cluster,
    input  wire [11:0]   tl_pc_bound
);

    localparam [31:0] STATE_INIT = 32'h0013_0000;

    // The row queue holds 10 rows. When all 8 groups fill a row on
    // consecutive steps, the drain, which takes a row every other cycle,
    // leaves at most 5 queued, and the credit counts up to 4 steps in
    // flight, so the queue never holds the encoder while the drain keeps up.
    localparam QUEUE_DEPTH = 10;
    localparam QUEUE_BITS = 4;

    // u_freq entry fields
    localparam FQ_F   = 0;
    localparam FQ_R   = 13;
    localparam FQ_E   = 35;
    localparam FQ_CUM = 39;

    // ==================================================================
    // Tile control
    // ==================================================================

    localparam T_IDLE  = 3'd0;
    localparam T_RUN   = 3'd1;
    localparam T_DRAIN = 3'd2;
    localparam T_FLUSH = 3'd3;
    localparam T_QUEUE = 3'd4;
    localparam T_DESC  = 3'd5;

    reg  [2:0]  tile_state;
    reg         tile_half;
    reg  [4:0]  flush_step;

    wire        tile_begin = (tile_state == T_IDLE) && tl_start;
    wire        step_take;
    wire        last_done;
    wire        flush_end;
    wire        queue_idle;

    assign tl_start_ready = (tile_state == T_IDLE);
    assign tl_free = (tile_state != T_RUN) && (tile_state != T_DRAIN);

    always @(posedge clk) begin
        if (rst) begin
            tile_state <= T_IDLE;
            tile_half <= 1'b0;
        end else begin
            case (tile_state)
                T_IDLE: begin
                    if (tl_start) begin
                        tile_state <= T_RUN;
                        tile_half <= tl_half;
                    end
                end
                T_RUN: begin
                    if (step_take && ts_last)
                        tile_state <= T_DRAIN;
                end
                T_DRAIN: begin
                    if (last_done)
                        tile_state <= T_FLUSH;
                end
                T_FLUSH: begin
                    if (flush_end)
                        tile_state <= T_QUEUE;
                end
                T_QUEUE: begin
                    if (queue_idle)
                        tile_state <= T_DESC;
                end
                default: begin
                    if (desc_ready)
                        tile_state <= T_IDLE;
                end
            endcase
        end
    end

    // ==================================================================
    // Datapath clock gate
    // ==================================================================

    wire pipe_on = (tile_state == T_RUN) || (tile_state == T_DRAIN);
    wire pipe_clk;

    clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (pipe_on | rst),
        .test_enable (scan_mode),
        .gated_clk   (pipe_clk)
    );

    // ==================================================================
    // E1  step intake, map and u_freq address
    // ==================================================================

    reg         v1;
    reg         empty1;
    reg         last1;
    reg  [2:0]  group1;
    reg  [30:0] entry1;
    reg  [2:0]  step_group;
    reg         credit_ok;

    assign ts_ready = (tile_state == T_RUN) && credit_ok;
    assign step_take = ts_valid && ts_ready;

    always @(posedge pipe_clk) begin
        if (rst) begin
            v1 <= 1'b0;
        end else begin
            v1 <= step_take;
        end
    end

    always @(posedge clk) begin
        if (rst)
            step_group <= 3'd0;
        else if (tile_begin)
            step_group <= 3'd0;
        else if (step_take)
            step_group <= step_group + 3'd1;
    end

    always @(posedge pipe_clk) begin
        if (step_take) begin
            empty1 <= ts_empty;
            last1 <= ts_last;
            group1 <= step_group;
            entry1 <= ts_entry;
        end
    end

    wire [4:0]  context1 = entry1[30:26];
    wire [4:0]  symbol1 = entry1[25:21];
    // The map half is chosen by three copies of the tile half, one per
    // 32 map bits.
    wire [95:0] tile_map;

    genvar third;

    generate
        for (third = 0; third < 3; third = third + 1) begin : g_map_third
            reg half_copy;

            (* keep *)
            always @(posedge clk) begin
                if (rst)
                    half_copy <= 1'b0;
                else if (tile_begin)
                    half_copy <= tl_half;
            end

            assign tile_map[32*third +: 32] = half_copy ? half_map1[32*third +: 32] : half_map0[32*third +: 32];
        end
    endgenerate
    reg  [2:0]  cluster1;

    integer map_index;

    always @(*) begin
        cluster1 = 3'd0;
        for (map_index = 0; map_index < 32; map_index = map_index + 1)
            if (context1 == map_index)
                cluster1 = tile_map[3*map_index +: 3];
    end

    wire        token1 = v1 && !empty1;

    // ------------------------------------------------------------------
    // Table macros, shared with the table build while idle
    // ------------------------------------------------------------------

    assign fq_ce = token1 || tl_fq_we;
    assign fq_we = !token1 && tl_fq_we;
    assign fq_addr = token1 ? {cluster1, symbol1} : tl_fq_addr;
    assign fq_wdata = tl_fq_wdata;

    wire        alias_read;
    wire [7:0]  alias_read_addr;

    assign al_ce = alias_read || tl_al_we;
    assign al_we = !alias_read && tl_al_we;
    assign al_addr = alias_read ? alias_read_addr : tl_al_addr;
    assign al_wdata = tl_al_wdata;

    // ==================================================================
    // E2  u_freq entry arrives
    // ==================================================================

    reg         v2;
    reg         empty2;
    reg         last2;
    reg  [2:0]  group2;
    reg  [2:0]  cluster2;
    reg  [4:0]  symbol2;
    reg  [4:0]  count2;
    reg  [15:0] raw2;

    always @(posedge pipe_clk) begin
        if (rst) begin
            v2 <= 1'b0;
        end else begin
            v2 <= v1;
        end
    end

    always @(posedge pipe_clk) begin
        empty2 <= empty1;
        last2 <= last1;
        group2 <= group1;
        cluster2 <= cluster1;
        symbol2 <= symbol1;
        count2 <= entry1[20:16];
        raw2 <= entry1[15:0];
    end

    // ==================================================================
    // E3  renormalization and stream bits
    // ==================================================================

    // The entry is registered before the state loop starts.
    reg         v3;
    reg         empty3;
    reg         last3;
    reg  [2:0]  group3;
    reg  [2:0]  cluster3;
    reg  [4:0]  symbol3;
    reg  [4:0]  count3;
    reg  [15:0] raw3;
    reg  [12:0] freq3;
    reg  [3:0]  shift3;
    reg  [21:0] recip3;
    reg  [11:0] base3;

    wire [31:0] group_state [0:7];

    always @(posedge pipe_clk) begin
        if (rst) begin
            v3 <= 1'b0;
        end else begin
            v3 <= v2;
        end
    end

    always @(posedge pipe_clk) begin
        empty3 <= empty2;
        last3 <= last2;
        group3 <= group2;
        cluster3 <= cluster2;
        symbol3 <= symbol2;
        count3 <= count2;
        raw3 <= raw2;
        freq3 <= fq_rdata[FQ_F +: 13];
        shift3 <= fq_rdata[FQ_E +: 4];
        recip3 <= fq_rdata[FQ_R +: 22];
        base3 <= fq_rdata[FQ_CUM +: 12];
    end

    wire        token3 = v3 && !empty3;
    // The state multiplexer has its own two copies of the group, so that
    // no select bit drives more than about 64 inputs. Synthesis would merge
    // copies with the same input, which the keep attribute prevents.
    reg  [2:0]  group3_high;
    reg  [2:0]  group3_low;

    (* keep *)
    always @(posedge pipe_clk) begin
        group3_high <= group2;
    end

    (* keep *)
    always @(posedge pipe_clk) begin
        group3_low <= group2;
    end

    wire [31:0] state3 = {group_state[group3_high][31:16], group_state[group3_low][15:0]};
    wire        renorm3 = {1'b0, state3[31:20]} >= freq3;
    wire [31:0] shifted3 = renorm3 ? {16'd0, state3[31:16]} : state3;
    wire [31:0] push_value3 = renorm3 ? {raw3, state3[15:0]} : {16'd0, raw3};
    wire [5:0]  push_count3 = {1'b0, count3} + (renorm3 ? 6'd16 : 6'd0);

    // The state is below f * 2^20 after renormalization, so dropping the
    // frequency's own bit count leaves at most 21 bits.
    wire [31:0] operand3 = shifted3 >> shift3;

    // ==================================================================
    // E4  partial products
    // ==================================================================

    reg         v4;
    reg         empty4;
    reg         last4;
    reg  [2:0]  group4;
    reg  [2:0]  cluster4;
    reg  [4:0]  symbol4;
    reg  [15:0] state4;
    reg  [12:0] freq4;
    reg  [21:0] recip4;
    reg  [20:0] operand4;
    reg  [11:0] base4;

    always @(posedge pipe_clk) begin
        if (rst) begin
            v4 <= 1'b0;
        end else begin
            v4 <= v3;
        end
    end

    always @(posedge pipe_clk) begin
        empty4 <= empty3;
        last4 <= last3;
        group4 <= group3;
        cluster4 <= cluster3;
        symbol4 <= symbol3;
        state4 <= shifted3[15:0];
        freq4 <= freq3;
        recip4 <= recip3;
        operand4 <= operand3[20:0];
        base4 <= base3;
    end

    // The 22 partial products are reduced to a sum and a carry row by
    // full adders written out here, so that no carry ripples in this
    // stage. Product bits above 40 are not needed and are dropped.
    localparam PRODUCT_WIDTH = 41;
    localparam TREE_LEVELS = 7;

    function integer tree_rows;
        input integer first;
        input integer level;
        integer rows;
        integer step;
        begin
            rows = first;
            for (step = 0; step < level; step = step + 1)
                rows = 2 * (rows / 3) + rows % 3;
            tree_rows = rows;
        end
    endfunction

    function integer tree_base;
        input integer first;
        input integer level;
        integer rows;
        integer step;
        integer base;
        begin
            rows = first;
            base = 0;
            for (step = 0; step < level; step = step + 1) begin
                base = base + rows;
                rows = 2 * (rows / 3) + rows % 3;
            end
            tree_base = base;
        end
    endfunction

    localparam TREE_SIZE = tree_base(22, TREE_LEVELS) + 2;

    wire [PRODUCT_WIDTH*TREE_SIZE-1:0] tree4;

    genvar product_row;
    genvar level;
    genvar trio;

    generate
        for (product_row = 0; product_row < 22; product_row = product_row + 1) begin : g_partial
            wire [PRODUCT_WIDTH-1:0] shifted_row = {20'd0, operand4 & {21{recip4[product_row]}}} << product_row;

            assign tree4[PRODUCT_WIDTH*product_row +: PRODUCT_WIDTH] = shifted_row;
        end

        for (level = 0; level < TREE_LEVELS; level = level + 1) begin : g_level
            localparam ROWS = tree_rows(22, level);
            localparam TRIOS = ROWS / 3;
            localparam BASE = tree_base(22, level);
            localparam NEXT = tree_base(22, level + 1);

            for (trio = 0; trio < TRIOS; trio = trio + 1) begin : g_trio
                wire [PRODUCT_WIDTH-1:0] a = tree4[PRODUCT_WIDTH*(BASE+3*trio) +: PRODUCT_WIDTH];
                wire [PRODUCT_WIDTH-1:0] b = tree4[PRODUCT_WIDTH*(BASE+3*trio+1) +: PRODUCT_WIDTH];
                wire [PRODUCT_WIDTH-1:0] c = tree4[PRODUCT_WIDTH*(BASE+3*trio+2) +: PRODUCT_WIDTH];
                wire [PRODUCT_WIDTH-1:0] carry = (a & b) | (a & c) | (b & c);

                assign tree4[PRODUCT_WIDTH*(NEXT+2*trio) +: PRODUCT_WIDTH] = a ^ b ^ c;
                assign tree4[PRODUCT_WIDTH*(NEXT+2*trio+1) +: PRODUCT_WIDTH] = {carry[PRODUCT_WIDTH-2:0], 1'b0};
            end

            for (product_row = 3 * TRIOS; product_row < ROWS; product_row = product_row + 1) begin : g_pass
                assign tree4[PRODUCT_WIDTH*(NEXT+2*TRIOS+product_row-3*TRIOS) +: PRODUCT_WIDTH] =
                    tree4[PRODUCT_WIDTH*(BASE+product_row) +: PRODUCT_WIDTH];
            end
        end
    endgenerate

    wire [PRODUCT_WIDTH-1:0] sum_row4 = tree4[PRODUCT_WIDTH*(TREE_SIZE-2) +: PRODUCT_WIDTH];
    wire [PRODUCT_WIDTH-1:0] carry_row4 = tree4[PRODUCT_WIDTH*(TREE_SIZE-1) +: PRODUCT_WIDTH];

    // ==================================================================
    // E5  quotient estimate
    // ==================================================================

    reg         v5;
    reg         empty5;
    reg         last5;
    reg  [2:0]  group5;
    reg  [2:0]  cluster5;
    reg  [4:0]  symbol5;
    reg  [15:0] state5;
    reg  [12:0] freq5;
    reg  [11:0] base5;
    reg  [PRODUCT_WIDTH-1:0] sum_row5;
    reg  [PRODUCT_WIDTH-1:0] carry_row5;

    always @(posedge pipe_clk) begin
        if (rst) begin
            v5 <= 1'b0;
        end else begin
            v5 <= v4;
        end
    end

    always @(posedge pipe_clk) begin
        empty5 <= empty4;
        last5 <= last4;
        group5 <= group4;
        cluster5 <= cluster4;
        symbol5 <= symbol4;
        state5 <= state4;
        freq5 <= freq4;
        base5 <= base4;
        sum_row5 <= sum_row4;
        carry_row5 <= carry_row4;
    end

    wire [PRODUCT_WIDTH-1:0] product5 = sum_row5 + carry_row5;

    // The estimate is short of the quotient by at most two.
    wire [19:0] estimate5 = product5[40:21];

    // ==================================================================
    // E6  estimate times frequency and the three candidates
    // ==================================================================

    reg         v6;
    reg         empty6;
    reg         last6;
    reg  [2:0]  group6;
    reg  [2:0]  cluster6;
    reg  [4:0]  symbol6;
    reg  [15:0] state6;
    reg  [12:0] freq6;
    reg  [11:0] base6;
    reg  [19:0] estimate6;

    always @(posedge pipe_clk) begin
        if (rst) begin
            v6 <= 1'b0;
        end else begin
            v6 <= v5;
        end
    end

    always @(posedge pipe_clk) begin
        empty6 <= empty5;
        last6 <= last5;
        group6 <= group5;
        cluster6 <= cluster5;
        symbol6 <= symbol5;
        state6 <= state5;
        freq6 <= freq5;
        base6 <= base5;
        estimate6 <= estimate5;
    end

    // The remainder of the estimate is below 3f, so 16 low bits of the
    // state and the product give it with its sign. Everything but the
    // product is subtracted here, leaving one subtraction per candidate.
    wire [15:0] freq6_x1 = {3'd0, freq6};
    wire [15:0] freq6_x2 = {2'd0, freq6, 1'b0};

    // Low 16 bits of the estimate times the frequency, reduced the same way
    localparam SHORT_LEVELS = 5;
    localparam SHORT_SIZE = tree_base(13, SHORT_LEVELS) + 2;

    wire [16*SHORT_SIZE-1:0] tree6;

    generate
        for (product_row = 0; product_row < 13; product_row = product_row + 1) begin : g_short_partial
            wire [15:0] shifted_row = (estimate6[15:0] & {16{freq6[product_row]}}) << product_row;

            assign tree6[16*product_row +: 16] = shifted_row;
        end

        for (level = 0; level < SHORT_LEVELS; level = level + 1) begin : g_short_level
            localparam ROWS = tree_rows(13, level);
            localparam TRIOS = ROWS / 3;
            localparam BASE = tree_base(13, level);
            localparam NEXT = tree_base(13, level + 1);

            for (trio = 0; trio < TRIOS; trio = trio + 1) begin : g_trio
                wire [15:0] a = tree6[16*(BASE+3*trio) +: 16];
                wire [15:0] b = tree6[16*(BASE+3*trio+1) +: 16];
                wire [15:0] c = tree6[16*(BASE+3*trio+2) +: 16];
                wire [15:0] carry = (a & b) | (a & c) | (b & c);

                assign tree6[16*(NEXT+2*trio) +: 16] = a ^ b ^ c;
                assign tree6[16*(NEXT+2*trio+1) +: 16] = {carry[14:0], 1'b0};
            end

            for (product_row = 3 * TRIOS; product_row < ROWS; product_row = product_row + 1) begin : g_pass
                assign tree6[16*(NEXT+2*TRIOS+product_row-3*TRIOS) +: 16] = tree6[16*(BASE+product_row) +: 16];
            end
        end
    endgenerate

    wire [15:0] product6 = tree6[16*(SHORT_SIZE-2) +: 16] + tree6[16*(SHORT_SIZE-1) +: 16];
    wire [15:0] state6_1 = state6 - freq6_x1;
    wire [15:0] state6_2 = state6 - freq6_x2;
    wire [11:0] point6_0 = base6 + state6[11:0];
    wire [11:0] point6_1 = base6 + state6_1[11:0];
    wire [11:0] point6_2 = base6 + state6_2[11:0];

    // ==================================================================
    // E7  remainder and correction
    // ==================================================================

    reg         v7;
    reg         empty7;
    reg         last7;
    reg  [2:0]  group7;
    reg  [2:0]  cluster7;
    reg  [4:0]  symbol7;
    reg  [15:0] product7;
    reg  [15:0] state7_0;
    reg  [15:0] state7_1;
    reg  [15:0] state7_2;
    reg  [11:0] point7_0;
    reg  [11:0] point7_1;
    reg  [11:0] point7_2;
    reg  [19:0] estimate7_0;
    reg  [19:0] estimate7_1;
    reg  [19:0] estimate7_2;

    always @(posedge pipe_clk) begin
        if (rst) begin
            v7 <= 1'b0;
        end else begin
            v7 <= v6;
        end
    end

    always @(posedge pipe_clk) begin
        empty7 <= empty6;
        last7 <= last6;
        group7 <= group6;
        cluster7 <= cluster6;
        symbol7 <= symbol6;
        product7 <= product6;
        state7_0 <= state6;
        state7_1 <= state6_1;
        state7_2 <= state6_2;
        point7_0 <= point6_0;
        point7_1 <= point6_1;
        point7_2 <= point6_2;
        estimate7_0 <= estimate6;
        estimate7_1 <= estimate6 + 20'd1;
        estimate7_2 <= estimate6 + 20'd2;
    end

    wire [15:0] rem7_1 = state7_1 - product7;
    wire [15:0] rem7_2 = state7_2 - product7;
    wire [15:0] rem7_0 = state7_0 - product7;
    wire        over7_2 = !rem7_2[15];
    wire        over7_1 = !rem7_1[15];
    wire [11:0] remainder7 = over7_2 ? rem7_2[11:0] : over7_1 ? rem7_1[11:0] : rem7_0[11:0];
    wire [11:0] point7 = over7_2 ? (point7_2 - product7[11:0]) :
                         over7_1 ? (point7_1 - product7[11:0]) : (point7_0 - product7[11:0]);
    wire [19:0] quotient7 = over7_2 ? estimate7_2 : over7_1 ? estimate7_1 : estimate7_0;

    // ==================================================================
    // E8  piece compares and alias address
    // ==================================================================

    reg         v8;
    reg         empty8;
    reg         last8;
    reg  [2:0]  group8;
    reg  [2:0]  cluster8;
    reg  [4:0]  symbol8;
    reg  [11:0] point8;
    reg  [19:0] quotient8;
    reg  [11:0] remainder8;

    always @(posedge pipe_clk) begin
        if (rst) begin
            v8 <= 1'b0;
        end else begin
            v8 <= v7;
        end
    end

    always @(posedge pipe_clk) begin
        empty8 <= empty7;
        last8 <= last7;
        group8 <= group7;
        cluster8 <= cluster7;
        symbol8 <= symbol7;
        point8 <= point7;
        quotient8 <= quotient7;
        remainder8 <= remainder7;
    end

    // ------------------------------------------------------------------
    // Piece registers
    // ------------------------------------------------------------------

    // Each cluster keeps the start of every bucket's alias range, counted
    // over the symbols in order, largest first.
    wire [11:0] piece [0:7][0:31];

    genvar cl;
    genvar pc;

    generate
        for (cl = 0; cl < 8; cl = cl + 1) begin : g_piece
            wire piece_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (tl_pc_shift && (tl_pc_cluster == cl)),
                .test_enable (scan_mode),
                .gated_clk   (piece_clk)
            );

            for (pc = 0; pc < 32; pc = pc + 1) begin : g_entry
                reg [11:0] bound;

                always @(posedge piece_clk) begin
                    if (pc == 31)
                        bound <= tl_pc_bound;
                    else
                        bound <= piece[cl][pc+1];
                end

                assign piece[cl][pc] = bound;
            end
        end
    endgenerate

    // The cluster's pieces are registered a stage early, each group of four
    // selected by its own one-hot copy of the cluster, so that no select
    // drives more than about 64 multiplexer inputs.
    wire [31:0] at_or_above8;
    wire [7:0]  cluster_hot7 [0:7];

    genvar quad;

    generate
        for (quad = 0; quad < 8; quad = quad + 1) begin : g_cluster_copy
            reg [7:0] hot;

            (* keep *)
            always @(posedge pipe_clk) begin
                hot <= 8'd1 << cluster6;
            end

            assign cluster_hot7[quad] = hot;
        end

        for (pc = 0; pc < 32; pc = pc + 1) begin : g_bound
            reg [11:0] bound_next;
            reg [11:0] bound8;

            integer c;

            always @(*) begin
                bound_next = 12'd0;
                for (c = 0; c < 8; c = c + 1)
                    bound_next = bound_next | ({12{cluster_hot7[pc/4][c]}} & piece[c][pc]);
            end

            always @(posedge pipe_clk) begin
                bound8 <= bound_next;
            end

            assign at_or_above8[pc] = point8 >= bound8;
        end
    endgenerate

    // The pieces are sorted largest first, so the compares form a
    // thermometer and the lowest set bit is the piece holding the point.
    // It is found over an OR tree of the bits below each one, so that the
    // alias read can be issued in this stage.
    reg  [31:0] below8;
    reg  [31:0] first_pick8;
    reg  [4:0]  first8;

    integer k;
    integer span;

    always @(*) begin
        below8 = {at_or_above8[30:0], 1'b0};
        for (span = 1; span < 32; span = span * 2)
            below8 = below8 | (below8 << span);
        first_pick8 = at_or_above8 & ~below8;

        first8 = 5'd0;
        for (k = 0; k < 32; k = k + 1)
            first8 = first8 | (first_pick8[k] ? k[4:0] : 5'd0);
    end

    wire        none8 = !(|at_or_above8);

    assign alias_read = v8 && !empty8;
    assign alias_read_addr = {cluster8, first8};

    // ==================================================================
    // E9  alias entry arrives
    // ==================================================================

    reg         v9;
    reg         empty9;
    reg         last9;
    reg  [2:0]  group9;
    reg  [4:0]  symbol9;
    reg  [19:0] quotient9;
    reg  [11:0] remainder9;
    reg         none9;

    always @(posedge pipe_clk) begin
        if (rst) begin
            v9 <= 1'b0;
        end else begin
            v9 <= v8;
        end
    end

    always @(posedge pipe_clk) begin
        empty9 <= empty8;
        last9 <= last8;
        group9 <= group8;
        symbol9 <= symbol8;
        quotient9 <= quotient8;
        remainder9 <= remainder8;
        none9 <= none8;
    end

    // own slot, used when the point lies in the symbol's own bucket
    wire [11:0] own_slot9 = {symbol9, 7'd0} + remainder9;

    // ==================================================================
    // E10  slot and new state
    // ==================================================================

    // The alias entry is registered as it arrives, so that no path of the
    // state loop starts at a macro output.
    reg         v10;
    reg         empty10;
    reg         last10;
    reg  [2:0]  group10;
    reg  [4:0]  symbol10;
    reg  [19:0] quotient10;
    reg  [11:0] remainder10;
    reg  [11:0] own_slot10;
    reg         none10;
    reg  [16:0] alias_entry10;

    always @(posedge pipe_clk) begin
        if (rst) begin
            v10 <= 1'b0;
        end else begin
            v10 <= v9;
        end
    end

    always @(posedge pipe_clk) begin
        empty10 <= empty9;
        last10 <= last9;
        group10 <= group9;
        symbol10 <= symbol9;
        quotient10 <= quotient9;
        remainder10 <= remainder9;
        own_slot10 <= own_slot9;
        none10 <= none9;
        alias_entry10 <= al_rdata[16:0];
    end

    // The point lies in the symbol's own bucket when the piece found
    // belongs to a lower symbol, or when no piece starts at or below it.
    wire [11:0] alias_delta10 = alias_entry10[11:0];
    wire [4:0]  alias_symbol10 = alias_entry10[16:12];
    wire        own10 = none10 || (alias_symbol10 < symbol10);
    wire [11:0] slot10 = own10 ? own_slot10 : (remainder10 + alias_delta10);
    wire [31:0] next_state10 = {quotient10, slot10};
    wire        token10 = v10 && !empty10;

    assign last_done = v10 && last10;

    // ==================================================================
    // Group states
    // ==================================================================

    // A state is read in E3 and written at the end of E10, so the loop
    // takes exactly the eight cycles between two steps of one group. A
    // stage added between E3 and E10 breaks it.
    genvar gr;

    generate
        for (gr = 0; gr < 8; gr = gr + 1) begin : g_state
            wire state_write = token10 && (group10 == gr);
            wire state_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (rst | tile_begin | state_write),
                .test_enable (scan_mode),
                .gated_clk   (state_clk)
            );

            reg [31:0] value;

            always @(posedge state_clk) begin
                if (rst || tile_begin)
                    value <= STATE_INIT;
                else
                    value <= next_state10;
            end

            assign group_state[gr] = value;
        end
    endgenerate

    // ==================================================================
    // Row assembly
    // ==================================================================

    reg          push_valid;
    reg          push_close;
    reg  [2:0]   push_group;
    reg  [31:0]  push_value;
    reg  [5:0]   push_count;
    reg  [7:0]   push_total;
    reg  [7:0]   push_place;

    wire [127:0] row      [0:7];
    wire [6:0]   fill     [0:7];
    wire [13:0]  length   [0:7];
    wire [5:0]   pointer  [0:7];
    reg  [7:0]   has_token;

    wire         flush_push;
    wire         flush_close;
    wire [2:0]   flush_group;
    reg  [2:0]   flush_state_group;

    always @(posedge clk) begin
        if (rst) begin
            push_valid <= 1'b0;
            push_close <= 1'b0;
        end else begin
            push_valid <= token3 || flush_push;
            push_close <= flush_close;
        end
    end

    // The fill of the group is read one cycle ahead, which is safe because
    // a group is pushed at most once in eight cycles. A close may follow
    // its own push directly, but it uses only the fill of its stage.
    wire [2:0]   source_group = token3 ? group3 : flush_group;
    wire [5:0]   source_count = token3 ? push_count3 : 6'd32;
    wire [7:0]   source_total = {1'b0, fill[source_group]} + {2'b0, source_count};

    always @(posedge clk) begin
        if (token3 || flush_push || flush_close) begin
            push_group <= source_group;
            push_value <= token3 ? push_value3 : group_state[flush_state_group];
            push_count <= source_count;
            push_total <= source_total;
            push_place <= 8'd160 - source_total;
        end
    end

    // Copies of the push group, one per 16 row bits, keep the row
    // multiplexer selects near 64 loads each.
    wire [127:0] row_now;

    genvar slice;

    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : g_row_slice
            reg [2:0] group_copy;

            (* keep *)
            always @(posedge clk) begin
                if (token3 || flush_push || flush_close)
                    group_copy <= source_group;
            end

            assign row_now[16*slice +: 16] = row[group_copy][16*slice +: 16];
        end
    endgenerate
    wire [6:0]   fill_now = fill[push_group];
    wire [13:0]  length_now = length[push_group];
    wire [5:0]   pointer_now = pointer[push_group];

    // New bits go directly below the filled part of the row, and those
    // that do not fit start the next row from its top.
    wire [191:0] window = {160'd0, push_value} << push_place;
    wire [127:0] row_merged = row_now | window[159:32];
    wire         row_full = push_total[7];
    wire         close_write = push_close && (fill_now != 7'd0);

    wire         enqueue = (push_valid && row_full) || close_write;
    wire [127:0] enqueue_row = push_close ? row_now : row_merged;

    reg  [127:0] row_next;
    reg  [6:0]   fill_next;
    reg  [13:0]  length_next;
    reg  [5:0]   pointer_next;

    always @(*) begin
        row_next = row_merged;
        fill_next = push_total[6:0];
        length_next = length_now + {8'd0, push_count};
        pointer_next = pointer_now;
        if (push_close) begin
            row_next = 128'd0;
            fill_next = 7'd0;
            length_next = 14'd0;
            if (close_write)
                pointer_next = pointer_now - 6'd1;
        end else if (row_full) begin
            row_next = {window[31:0], 96'd0};
            pointer_next = pointer_now - 6'd1;
        end
    end

    generate
        for (gr = 0; gr < 8; gr = gr + 1) begin : g_row
            wire row_write = (push_valid || push_close) && (push_group == gr);
            wire row_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (rst | row_write),
                .test_enable (scan_mode),
                .gated_clk   (row_clk)
            );

            reg [127:0] row_bits;
            reg [6:0]   row_fill;
            reg [13:0]  row_length;
            reg [5:0]   row_pointer;

            always @(posedge row_clk) begin
                if (rst) begin
                    row_bits <= 128'd0;
                    row_fill <= 7'd0;
                    row_length <= 14'd0;
                    row_pointer <= 6'd63;
                end else begin
                    row_bits <= row_next;
                    row_fill <= fill_next;
                    row_length <= length_next;
                    row_pointer <= pointer_next;
                end
            end

            assign row[gr] = row_bits;
            assign fill[gr] = row_fill;
            assign length[gr] = row_length;
            assign pointer[gr] = row_pointer;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            has_token <= 8'd0;
        end else begin
            if (tile_begin)
                has_token <= 8'd0;
            else if (token3)
                has_token[group3] <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Descriptor fields, taken as each group closes
    // ------------------------------------------------------------------

    reg  [13:0] desc_length [0:7];
    reg  [5:0]  desc_row    [0:7];

    always @(posedge clk) begin
        if (push_close) begin
            desc_length[push_group] <= length_now;
            desc_row[push_group] <= pointer_next + 6'd1;
        end
    end

    genvar dg;

    generate
        for (dg = 0; dg < 8; dg = dg + 1) begin : g_desc
            assign desc_len[14*dg +: 14] = desc_length[dg];
            assign desc_start[6*dg +: 6] = desc_row[dg];
        end
    endgenerate

    assign desc_valid = (tile_state == T_DESC);
    assign desc_half = tile_half;

    // ==================================================================
    // Flush: final states and partial rows
    // ==================================================================

    // Even steps push the final state of a group that had a token, odd
    // steps write out what is left of its row.
    wire flush_room;

    assign flush_group = flush_step[3:1];
    assign flush_push = (tile_state == T_FLUSH) && flush_room && !flush_step[4] && !flush_step[0] &&
                        has_token[flush_group];
    assign flush_close = (tile_state == T_FLUSH) && flush_room && !flush_step[4] && flush_step[0];
    assign flush_end = (tile_state == T_FLUSH) && flush_step[4];

    wire [4:0] flush_step_next = flush_step + 5'd1;

    always @(posedge clk) begin
        if (rst)
            flush_step <= 5'd0;
        else if (tile_state != T_FLUSH)
            flush_step <= 5'd0;
        else if (flush_room && !flush_step[4])
            flush_step <= flush_step_next;
    end

    // A copy of the group bits selects the final state, to take the
    // 32-bit state multiplexer off the counter itself.
    (* keep *)
    always @(posedge clk) begin
        if (rst)
            flush_state_group <= 3'd0;
        else if (tile_state != T_FLUSH)
            flush_state_group <= 3'd0;
        else if (flush_room && !flush_step[4])
            flush_state_group <= flush_step_next[3:1];
    end

    // ==================================================================
    // Row queue and u_obuf writes
    // ==================================================================

    wire [127:0] queue_row   [0:QUEUE_DEPTH-1];
    wire [2:0]   queue_group [0:QUEUE_DEPTH-1];
    wire [5:0]   queue_addr  [0:QUEUE_DEPTH-1];
    reg  [QUEUE_BITS-1:0] queue_head;
    reg  [QUEUE_BITS-1:0] queue_tail;
    reg  [3:0]   queue_count;

    reg  [6:0]   rows_used [0:7];

    wire [2:0]   head_group = queue_group[queue_head];
    // A count never passes 64, so bit 6 alone marks a full region.
    wire         head_room = !rows_used[head_group][6];
    wire         dequeue = ow_valid && ow_ready;

    assign ow_valid = (queue_count != 4'd0) && head_room;
    assign ow_bank = head_group[2];
    assign ow_addr = {head_group[1:0], queue_addr[queue_head]};
    wire [QUEUE_BITS-1:0] head_next = (queue_head == QUEUE_DEPTH - 1) ? {QUEUE_BITS{1'b0}} : queue_head + 1'b1;

    // The output word is selected in 16-bit slices, each by its own copy
    // of the head pointer.
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : g_head_slice
            reg [QUEUE_BITS-1:0] head_copy;

            (* keep *)
            always @(posedge clk) begin
                if (rst)
                    head_copy <= {QUEUE_BITS{1'b0}};
                else if (dequeue)
                    head_copy <= head_next;
            end

            assign ow_data[16*slice +: 16] = queue_row[head_copy][16*slice +: 16];
        end
    endgenerate

    genvar qe;

    generate
        for (qe = 0; qe < QUEUE_DEPTH; qe = qe + 1) begin : g_queue
            wire queue_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (enqueue && (queue_tail == qe)),
                .test_enable (scan_mode),
                .gated_clk   (queue_clk)
            );

            reg [127:0] entry_row;
            reg [2:0]   entry_group;
            reg [5:0]   entry_addr;

            always @(posedge queue_clk) begin
                entry_row <= enqueue_row;
                entry_group <= push_group;
                entry_addr <= pointer_now;
            end

            assign queue_row[qe] = entry_row;
            assign queue_group[qe] = entry_group;
            assign queue_addr[qe] = entry_addr;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            queue_head <= {QUEUE_BITS{1'b0}};
            queue_tail <= {QUEUE_BITS{1'b0}};
            queue_count <= 4'd0;
        end else begin
            if (enqueue)
                queue_tail <= (queue_tail == QUEUE_DEPTH - 1) ? {QUEUE_BITS{1'b0}} : queue_tail + 1'b1;
            if (dequeue)
                queue_head <= head_next;
            queue_count <= queue_count + {3'd0, enqueue} - {3'd0, dequeue};
        end
    end

    integer g;

    always @(posedge clk) begin
        for (g = 0; g < 8; g = g + 1) begin
            if (rst)
                rows_used[g] <= 7'd0;
            else
                rows_used[g] <= rows_used[g] +
                                ((dequeue && (head_group == g[2:0])) ? 7'd1 : 7'd0) -
                                ((rel_valid && (rel_group == g[2:0])) ? rel_rows : 7'd0);
        end
    end

    // ------------------------------------------------------------------
    // Credit
    // ------------------------------------------------------------------

    // The credit is registered, so it counts the rows that may still be
    // queued one cycle ahead. A step before E3 may add a row, and from E3
    // on it is known whether the step fills its row.
    wire       fills3 = token3 && source_total[7];
    wire [3:0] count_next = queue_count + {3'd0, enqueue} - {3'd0, dequeue};
    wire [3:0] queue_claim = count_next + {3'd0, step_take} + {3'd0, v1} + {3'd0, v2} + {3'd0, fills3};

    always @(posedge clk) begin
        if (rst)
            credit_ok <= 1'b0;
        else
            credit_ok <= (queue_claim < QUEUE_DEPTH);
    end

    assign flush_room = (queue_count + {3'd0, push_valid | push_close}) < (QUEUE_DEPTH - 1);
    assign queue_idle = (queue_count == 4'd0) && !push_valid && !push_close;

    // ==================================================================
    // Checks
    // ==================================================================

    always @(posedge clk) begin
        if (!rst) begin
            if (step_take)
                assert (ts_half == tile_half);
            if (tl_fq_we || tl_al_we || tl_pc_shift)
                assert (tl_free);
            if (dequeue)
                assert (rows_used[head_group] < 7'd64);
            if (enqueue)
                assert (queue_count < QUEUE_DEPTH);
        end
    end

endmodule
