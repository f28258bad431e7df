// ----------------------------------------------------------------------
// cluster_engine.sv  Greedy entropy-cost context clustering
// ----------------------------------------------------------------------

module cluster_engine #(
    parameter COST_LANES = 8
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_mode,

    input  wire         tile_valid,
    output wire         tile_ready,
    input  wire [15:0]  tile_tileno,
    input  wire [7:0]   tile_status,
    input  wire [3:0]   tile_limit,
    output reg          set_release,
    output reg          set_release_idx,

    output wire [1:0]   hc_ce,
    output wire [1:0]   hc_we,
    output wire [7:0]   hc_addr0,
    output wire [7:0]   hc_addr1,
    output wire [63:0]  hc_wdata0,
    output wire [63:0]  hc_wdata1,
    output wire         hc_set,
    input  wire [63:0]  hc_rdata0,
    input  wire [63:0]  hc_rdata1,

    output wire         ch0_req,
    output wire         ch0_we,
    output wire [6:0]   ch0_addr,
    output wire [63:0]  ch0_wdata,
    input  wire         ch0_gnt,

    output reg          ct_valid,
    input  wire         ct_ready,
    output reg          ct_half,
    output reg  [3:0]   ct_k,

    output reg  [95:0]  half_map0,
    output reg  [95:0]  half_map1,
    output reg  [3:0]   half_k0,
    output reg  [3:0]   half_k1,
    output reg  [15:0]  half_tileno0,
    output reg  [15:0]  half_tileno1,
    output reg  [7:0]   half_status0,
    output reg  [7:0]   half_status1,
    input  wire         hdr_sent,
    input  wire         hdr_sent_half
);

    localparam LANES  = COST_LANES;
    localparam BEATS  = (32 + LANES - 1) / LANES;

    localparam [2:0] LAST_BEAT = BEATS - 1;
    localparam [2:0] NEXT_BEAT = BEATS - 2;

    localparam [2:0] PH_IDLE   = 3'd0;
    localparam [2:0] PH_MERGE  = 3'd1;
    localparam [2:0] PH_DRAIN  = 3'd2;
    localparam [2:0] PH_SEED   = 3'd3;
    localparam [2:0] PH_ROUND  = 3'd4;
    localparam [2:0] PH_ASSIGN = 3'd5;
    localparam [2:0] PH_FINAL  = 3'd6;
    localparam [2:0] PH_DONE   = 3'd7;

    localparam [1:0] MODE_COST   = 2'd0;
    localparam [1:0] MODE_SEED   = 2'd1;
    localparam [1:0] MODE_ASSIGN = 2'd2;

    genvar g;
    genvar f;
    integer i;
    integer k;

    // ==================================================================
    // Shared state
    // ==================================================================

    reg         update_now;
    reg         update_write;
    reg         update_late;
    reg  [2:0]  update_cluster;
    reg         update_bank;
    reg  [4:0]  update_ctx;
    reg  [20:0] update_delta;
    reg         current_bank;
    reg  [24:0] delta;
    reg         final_pending;
    wire        seed_decide;
    wire [4:0]  seed_winner;
    wire        stream_reset;
    wire        round_free;
    wire        round_early;
    wire        seed_update_request;
    wire        decide_now;
    wire [2:0]  decide_cluster;
    wire        final_start;
    wire        final_next;
    reg  [8:1]  tag_bank;

    // ==================================================================
    // Tile control
    // ==================================================================

    reg  [2:0]  phase;
    reg         owned;
    reg         set_index;
    reg  [15:0] tile_number;
    reg  [7:0]  status_reg;
    reg  [3:0]  limit_reg;
    reg  [3:0]  clusters;
    reg  [95:0] map_reg;
    reg  [31:0] is_seed;
    reg  [1:0]  half_busy;

    wire tile_accept = tile_valid && tile_ready;

    assign tile_ready = phase == PH_IDLE && !rst;

    // ==================================================================
    // Merge pass
    // ==================================================================

    // Per context: reads at steps 0 to 7, lane words registered at 1 to 8,
    // lane sums at 2 to 9, bank fields at 3 to 10 and packed writes at 8
    // to 10. The total is resolved one cycle after step 10 and the cost
    // command follows one cycle later, in the next context's steps.
    reg [4:0]  merge_ctx;
    reg [3:0]  merge_step;
    reg [47:0] merge_raw0;
    reg [47:0] merge_raw1;
    reg [47:0] merge_quad;
    reg [11:0] total_sum;
    reg [11:0] total_carry;
    reg [11:0] merge_total;
    reg        total_resolve;
    reg        merge_store;
    reg [4:0]  store_ctx;
    reg [11:0] best_total;
    reg [4:0]  seed_next;

    wire merging     = phase == PH_MERGE;
    wire merge_read  = merging && merge_step <= 4'd7;
    wire merge_write = merging && merge_step >= 4'd8;
    wire raw_load    = merging && merge_step >= 4'd1 && merge_step <= 4'd8;
    wire quad_load   = merging && merge_step >= 4'd2 && merge_step <= 4'd9;
    wire total_load  = merging && merge_step >= 4'd3 && merge_step <= 4'd10;
    wire merge_last  = merging && merge_step == 4'd10;
    reg  [6:0] merge_addr;

    wire merge_clk;

    clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (merging),
        .test_enable (scan_mode),
        .gated_clk   (merge_clk)
    );

    // Lane words are registered before the add, because the macro data
    // arrives late in the cycle. Lane counts are 16 bits, but a merged
    // count never exceeds 2048, so 12 bits of each lane are enough.
    always @(posedge merge_clk) begin
        if (raw_load) begin
            merge_raw0 <= {hc_rdata0[59:48], hc_rdata0[43:32], hc_rdata0[27:16], hc_rdata0[11:0]};
            merge_raw1 <= {hc_rdata1[59:48], hc_rdata1[43:32], hc_rdata1[27:16], hc_rdata1[11:0]};
        end
    end

    wire [47:0] merge_sum;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_merge_sum
            assign merge_sum[12*g +: 12] = merge_raw0[12*g +: 12] + merge_raw1[12*g +: 12];
        end
    endgenerate

    always @(posedge merge_clk) begin
        if (quad_load)
            merge_quad <= merge_sum;
    end

    // Context total in carry-save form, resolved after step 10
    wire [11:0] total_in_sum   = merge_step == 4'd3 ? 12'd0 : total_sum;
    wire [11:0] total_in_carry = merge_step == 4'd3 ? 12'd0 : total_carry;
    wire [11:0] total_x1 = merge_quad[11:0] ^ merge_quad[23:12] ^ merge_quad[35:24];
    wire [11:0] total_m1 = (merge_quad[11:0] & merge_quad[23:12]) | (merge_quad[11:0] & merge_quad[35:24]) | (merge_quad[23:12] & merge_quad[35:24]);
    wire [11:0] total_y1 = {total_m1[10:0], 1'b0};
    wire [11:0] total_x2 = merge_quad[47:36] ^ total_in_sum ^ total_in_carry;
    wire [11:0] total_m2 = (merge_quad[47:36] & total_in_sum) | (merge_quad[47:36] & total_in_carry) | (total_in_sum & total_in_carry);
    wire [11:0] total_y2 = {total_m2[10:0], 1'b0};
    wire [11:0] total_x3 = total_x1 ^ total_y1 ^ total_x2;
    wire [11:0] total_m3 = (total_x1 & total_y1) | (total_x1 & total_x2) | (total_y1 & total_x2);
    wire [11:0] total_y3 = {total_m3[10:0], 1'b0};
    wire [11:0] total_x4 = total_x3 ^ total_y3 ^ total_y2;
    wire [11:0] total_m4 = (total_x3 & total_y3) | (total_x3 & total_y2) | (total_y3 & total_y2);

    always @(posedge merge_clk) begin
        if (total_load) begin
            total_sum <= total_x4;
            total_carry <= {total_m4[10:0], 1'b0};
        end
    end

    always @(posedge clk) begin
        if (total_resolve)
            merge_total <= total_sum + total_carry;
    end

    always @(posedge clk) begin
        if (rst) begin
            total_resolve <= 1'b0;
            merge_store <= 1'b0;
        end else begin
            total_resolve <= merge_last;
            merge_store <= total_resolve;
        end
    end

    always @(posedge clk) begin
        if (merge_last)
            store_ctx <= merge_ctx;
    end

    // Packed words of context c go to 3c to 3c+2, so the write address
    // simply counts up across contexts.
    always @(posedge clk) begin
        if (rst)
            merge_addr <= 7'd0;
        else if (tile_accept)
            merge_addr <= 7'd0;
        else if (merge_write)
            merge_addr <= merge_addr + 7'd1;
    end

    always @(posedge clk) begin
        if (rst) begin
            merge_ctx <= 5'd0;
            merge_step <= 4'd0;
        end else if (tile_accept) begin
            merge_ctx <= 5'd0;
            merge_step <= 4'd0;
        end else if (merging) begin
            if (merge_step == 4'd10) begin
                merge_step <= 4'd0;
                merge_ctx <= merge_ctx + 5'd1;
            end else begin
                merge_step <= merge_step + 4'd1;
            end
        end
    end

    // First seed is the largest context, lowest index on a tie
    always @(posedge clk) begin
        if (rst) begin
            best_total <= 12'd0;
            seed_next <= 5'd0;
        end else if (tile_accept) begin
            best_total <= 12'd0;
            seed_next <= 5'd0;
        end else if (merge_store && merge_total > best_total) begin
            best_total <= merge_total;
            seed_next <= store_ctx;
        end else if (seed_decide) begin
            seed_next <= seed_winner;
        end
    end

    // Field selects for the merge, with one registered copy per field and
    // per 16-bit chunk of the write data, so that no select drives more
    // than about 32 loads
    reg  [15:0] quad_enable;
    wire [23:0] field_quad;
    wire [47:0] write_pick;

    always @(posedge clk) begin
        if (rst) begin
            quad_enable <= 16'd0;
        end else begin
            for (i = 0; i < 16; i = i + 1)
                quad_enable[i] <= quad_load && merge_ctx[0] == i[3] && merge_step == i[2:0] + 4'd2;
        end
    end

    generate
        for (f = 0; f < 24; f = f + 1) begin : g_field_quad
            reg copy;

            (* keep *)
            always @(posedge clk) begin
                if (rst)
                    copy <= 1'b0;
                else
                    copy <= quad_load;
            end

            assign field_quad[f] = copy;
        end

        for (f = 0; f < 8; f = f + 1) begin : g_write_pick
            reg [5:0] copy;

            (* keep *)
            always @(posedge clk) begin
                if (rst) begin
                    copy <= 6'd0;
                end else begin
                    copy[0] <= merging && merge_step == 4'd7 && !merge_ctx[0];
                    copy[1] <= merging && merge_step == 4'd8 && !merge_ctx[0];
                    copy[2] <= merging && merge_step == 4'd9 && !merge_ctx[0];
                    copy[3] <= merging && merge_step == 4'd7 && merge_ctx[0];
                    copy[4] <= merging && merge_step == 4'd8 && merge_ctx[0];
                    copy[5] <= merging && merge_step == 4'd9 && merge_ctx[0];
                end
            end

            assign write_pick[6*f +: 6] = copy;
        end
    endgenerate

    // ==================================================================
    // Context totals, costs and nearest-seed deltas
    // ==================================================================

    reg  [11:0] ctx_total [0:31];
    reg  [20:0] ctx_cost  [0:31];
    reg  [24:0] ctx_dmin  [0:31];
    reg  [31:0] used;

    wire total_clk;

    clock_gate u_total_gate (
        .clk         (clk),
        .enable      (merge_store),
        .test_enable (scan_mode),
        .gated_clk   (total_clk)
    );

    // Both arrays fill as shift registers in context order, so context c
    // ends at entry c after the 32nd shift.
    always @(posedge total_clk) begin
        for (i = 0; i < 31; i = i + 1)
            ctx_total[i] <= ctx_total[i + 1];
        ctx_total[31] <= merge_total;
        used <= {merge_total != 12'd0, used[31:1]};
    end

    wire cost_result;
    wire cost_clk;

    clock_gate u_cost_gate (
        .clk         (clk),
        .enable      (cost_result),
        .test_enable (scan_mode),
        .gated_clk   (cost_clk)
    );

    always @(posedge cost_clk) begin
        for (i = 0; i < 31; i = i + 1)
            ctx_cost[i] <= ctx_cost[i + 1];
        ctx_cost[31] <= delta[20:0];
    end

    wire        dmin_write;
    wire [4:0]  dmin_ctx;
    wire [24:0] dmin_value;
    wire        dmin_clk;

    clock_gate u_dmin_gate (
        .clk         (clk),
        .enable      (dmin_write),
        .test_enable (scan_mode),
        .gated_clk   (dmin_clk)
    );

    always @(posedge dmin_clk) begin
        ctx_dmin[dmin_ctx] <= dmin_value;
    end

    wire [31:0] candidates = used & ~is_seed;

    // ==================================================================
    // Context loader
    // ==================================================================

    reg        load_busy;
    reg [1:0]  load_step;
    reg [4:0]  load_ctx;
    reg        load_bank;
    reg        load_next_bank;
    reg [5:0]  load_scan;
    reg        data_valid;
    reg        data_bank;
    reg [1:0]  data_word;
    reg        seed_load_started;
    reg        seed_bank;

    reg [1:0]  bank_full;
    reg [4:0]  bank_ctx   [0:1];
    reg        bank_last  [0:1];
    reg [11:0] bank_total [0:1];
    reg [20:0] bank_cost  [0:1];

    wire [31:0] scan_mask = candidates & (32'hFFFFFFFF << load_scan);
    wire        scan_found = |scan_mask;
    reg  [4:0]  scan_ctx;

    always @(*) begin
        scan_ctx = 5'd0;
        for (i = 31; i >= 0; i = i - 1) begin
            if (scan_mask[i])
                scan_ctx = i[4:0];
        end
    end

    wire [5:0] scan_after = {1'b0, scan_ctx} + 6'd1;

    // The candidate found is the last one when the mask holds no second
    // bit, which a tree of (any, several) pairs finds in five levels.
    wire [62:0] scan_any;
    wire [62:0] scan_several;

    assign scan_any[31:0] = scan_mask;
    assign scan_several[31:0] = 32'd0;

    generate
        for (g = 0; g < 31; g = g + 1) begin : g_scan_pair
            assign scan_any[32+g] = scan_any[2*g] | scan_any[2*g+1];
            assign scan_several[32+g] = scan_several[2*g] | scan_several[2*g+1] | (scan_any[2*g] & scan_any[2*g+1]);
        end
    endgenerate

    wire scan_last = !scan_several[62];

    // Candidates stream into the other bank while the new seed is loaded
    wire streaming    = phase == PH_ROUND || phase == PH_ASSIGN || (phase == PH_SEED && seed_load_started);
    // The first new word reaches a bank two cycles after the load starts,
    // so a seed candidate's bank may be reloaded from its next-to-last beat
    // and an assigned context's bank from the cycle of its update.
    wire [1:0] bank_free;

    assign bank_free[0] = !bank_full[0] || (round_early && !current_bank) || (update_write && !update_bank);
    assign bank_free[1] = !bank_full[1] || (round_early && current_bank) || (update_write && update_bank);

    wire load_idle    = !load_busy || load_step == 2'd2;
    wire stream_start = streaming && load_idle && scan_found && bank_free[load_next_bank];
    wire single_start = phase == PH_SEED && !seed_load_started && !load_busy;
    wire load_start   = stream_start || single_start;
    wire load_read    = load_busy;
    wire [4:0] start_ctx = stream_start ? scan_ctx : seed_next;

    wire [6:0] start_addr = {start_ctx, 1'b0} + {2'd0, start_ctx};
    reg  [6:0] load_addr;

    always @(posedge clk) begin
        if (rst) begin
            load_busy <= 1'b0;
            load_step <= 2'd0;
            load_next_bank <= 1'b0;
            load_scan <= 6'd0;
            seed_load_started <= 1'b0;
        end else if (tile_accept) begin
            load_busy <= 1'b0;
            load_step <= 2'd0;
            load_next_bank <= 1'b0;
            load_scan <= 6'd0;
            seed_load_started <= 1'b0;
        end else if (stream_reset) begin
            load_next_bank <= 1'b0;
            load_scan <= 6'd0;
            seed_load_started <= 1'b0;
        end else if (load_start) begin
            load_busy <= 1'b1;
            load_step <= 2'd0;
            load_next_bank <= !load_next_bank;
            if (stream_start)
                load_scan <= scan_after;
            else
                seed_load_started <= 1'b1;
        end else if (load_busy) begin
            load_step <= load_step + 2'd1;
            if (load_step == 2'd2)
                load_busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load_start) begin
            load_ctx <= start_ctx;
            load_bank <= load_next_bank;
            load_addr <= start_addr;
        end else if (load_busy) begin
            load_addr <= load_addr + 7'd1;
        end
        if (single_start)
            seed_bank <= load_next_bank;
    end

    always @(posedge clk) begin
        if (rst)
            data_valid <= 1'b0;
        else
            data_valid <= load_read;
    end

    always @(posedge clk) begin
        if (load_read) begin
            data_bank <= load_bank;
            data_word <= load_step;
        end
    end

    // Bank bookkeeping
    always @(posedge clk) begin
        if (load_start) begin
            bank_ctx[load_next_bank] <= start_ctx;
            bank_last[load_next_bank] <= stream_start ? scan_last : 1'b1;
        end
        if (load_busy && load_step == 2'd0) begin
            bank_total[load_bank] <= ctx_total[load_ctx];
            bank_cost[load_bank] <= ctx_cost[load_ctx];
        end
        if (merge_store)
            bank_total[store_ctx[0]] <= merge_total;
    end

    always @(posedge clk) begin
        if (rst) begin
            bank_full <= 2'b00;
        end else if (tile_accept) begin
            bank_full <= 2'b00;
        end else begin
            if (data_valid && data_word == 2'd2)
                bank_full[data_bank] <= 1'b1;
            if (round_free)
                bank_full[current_bank] <= 1'b0;
            if (update_write)
                bank_full[update_bank] <= 1'b0;
        end
    end

    // ==================================================================
    // Operand banks
    // ==================================================================

    // Two banks of 32 counts, 12 bits each, filled by the merge one quad
    // at a time or by the loader one macro word at a time. Quads and words
    // meet on 16-bit boundaries, so each 16-bit field has its own gate.
    wire [383:0] bank_data [0:1];

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_bank
            for (f = 0; f < 24; f = f + 1) begin : g_field
                localparam QUAD = f / 3;
                localparam [1:0] WORD = (f % 12) / 4;

                wire field_merge = quad_enable[8*g + QUAD];
                wire field_load  = data_valid && data_bank == g && data_word == WORD;
                wire field_clk;
                reg  [15:0] field;

                clock_gate u_field_gate (
                    .clk         (clk),
                    .enable      (field_merge || field_load),
                    .test_enable (scan_mode),
                    .gated_clk   (field_clk)
                );

                always @(posedge field_clk) begin
                    if (field_quad[f])
                        field <= merge_quad[16*(f%3) +: 16];
                    else if (f < 12)
                        field <= hc_rdata0[16*(f%4) +: 16];
                    else
                        field <= hc_rdata1[16*(f%4) +: 16];
                end

                assign bank_data[g][16*f +: 16] = field;
            end
        end
    endgenerate

    // ==================================================================
    // Cluster registers
    // ==================================================================

    wire [383:0] cluster_hist  [0:7];
    wire [11:0]  cluster_total [0:7];
    wire [20:0]  cluster_cost  [0:7];

    // The cluster select feeds some 3,300 mux inputs, so every user sets
    // it one cycle ahead. The muxes read one-hot copies of it, one per
    // 32 bits of counts, one for the total and low cost bits and one for
    // the high cost bits. The bank and zero selects of an update have one
    // copy per count, one for the total and one for the cost.
    localparam SELECT_COPIES = 14;
    localparam UPDATE_COPIES = 34;

    reg  [2:0]   select_cluster;
    reg  [2:0]   select_next;
    wire [7:0]   select_decoded = 8'd1 << select_next;
    wire [8*SELECT_COPIES-1:0] select_copy;
    wire [UPDATE_COPIES-1:0]   bank_copy;
    wire [UPDATE_COPIES-1:0]   zero_copy;

    wire [383:0] select_hist;
    wire [11:0]  select_total;
    wire [20:0]  select_cost;
    wire [383:0] addend_hist_in;

    generate
        for (g = 0; g < SELECT_COPIES; g = g + 1) begin : g_select_copy
            reg [7:0] select;

            (* keep *)
            always @(posedge clk) begin
                if (rst)
                    select <= 8'd1;
                else
                    select <= select_decoded;
            end

            assign select_copy[8*g +: 8] = select;
        end

        for (g = 0; g < UPDATE_COPIES; g = g + 1) begin : g_update_copy
            reg bank;
            reg zero;

            (* keep *)
            always @(posedge clk) begin
                if (decide_now) begin
                    bank <= tag_bank[8];
                    zero <= 1'b0;
                end else if (seed_update_request) begin
                    bank <= seed_bank;
                    zero <= 1'b1;
                end
            end

            assign bank_copy[g] = bank;
            assign zero_copy[g] = zero;
        end

        for (g = 0; g < 12; g = g + 1) begin : g_select_chunk
            reg [31:0] value;
            integer    q;

            always @(*) begin
                value = 32'd0;
                for (q = 0; q < 8; q = q + 1) begin
                    if (select_copy[8*g + q])
                        value = value | cluster_hist[q][32*g +: 32];
                end
            end

            assign select_hist[32*g +: 32] = value;
        end

        for (g = 0; g < 32; g = g + 1) begin : g_addend_count
            assign addend_hist_in[12*g +: 12] = bank_copy[g] ? bank_data[1][12*g +: 12] : bank_data[0][12*g +: 12];
        end
    endgenerate

    reg [22:0] select_low;
    reg [9:0]  select_high;

    always @(*) begin
        select_low = 23'd0;
        select_high = 10'd0;
        for (k = 0; k < 8; k = k + 1) begin
            if (select_copy[96 + k])
                select_low = select_low | {cluster_cost[k][10:0], cluster_total[k]};
            if (select_copy[104 + k])
                select_high = select_high | cluster_cost[k][20:11];
        end
    end

    assign select_total = select_low[11:0];
    assign select_cost  = {select_high, select_low[22:12]};

    // Update of one cluster by one context: operands are registered in
    // one cycle, the counts and total are written in the next, and the
    // cost, which needs a longer add, in the one after.
    reg  [383:0] base_hist;
    reg  [11:0]  base_total;
    reg  [20:0]  base_cost;
    reg  [383:0] addend_hist;
    reg  [11:0]  addend_total;
    reg  [20:0]  addend_cost;
    wire         base_clk;

    clock_gate u_base_gate (
        .clk         (clk),
        .enable      (update_now),
        .test_enable (scan_mode),
        .gated_clk   (base_clk)
    );

    always @(posedge base_clk) begin
        for (i = 0; i < 32; i = i + 1)
            base_hist[12*i +: 12] <= zero_copy[i] ? 12'd0 : select_hist[12*i +: 12];
        addend_hist <= addend_hist_in;
        base_total <= zero_copy[32] ? 12'd0 : select_total;
        base_cost <= zero_copy[33] ? 21'd0 : select_cost;
        addend_total <= bank_copy[32] ? bank_total[1] : bank_total[0];
        addend_cost <= bank_copy[33] ? bank_cost[1] : bank_cost[0];
    end

    wire [383:0] update_hist;

    generate
        for (g = 0; g < 32; g = g + 1) begin : g_update
            assign update_hist[12*g +: 12] = base_hist[12*g +: 12] + addend_hist[12*g +: 12];
        end
    endgenerate

    wire [11:0] update_total = base_total + addend_total;

    // Cost: the three operands are reduced to two, the low 11 bits are
    // added during the write cycle and the high bits one cycle later.
    wire [20:0] cost_sum      = base_cost ^ update_delta ^ addend_cost;
    wire [20:0] cost_majority = (base_cost & update_delta) | (base_cost & addend_cost) | (update_delta & addend_cost);
    wire [20:0] cost_shifted  = {cost_majority[19:0], 1'b0};
    wire [11:0] cost_low_next = {1'b0, cost_sum[10:0]} + {1'b0, cost_shifted[10:0]};

    reg  [10:0] cost_low;
    reg         cost_low_carry;
    reg  [9:0]  cost_high_sum;
    reg  [9:0]  cost_high_shifted;
    reg  [2:0]  late_cluster;
    wire        late_clk;

    clock_gate u_late_gate (
        .clk         (clk),
        .enable      (update_write),
        .test_enable (scan_mode),
        .gated_clk   (late_clk)
    );

    always @(posedge late_clk) begin
        cost_low <= cost_low_next[10:0];
        cost_low_carry <= cost_low_next[11];
        cost_high_sum <= cost_sum[20:11];
        cost_high_shifted <= cost_shifted[20:11];
        late_cluster <= update_cluster;
    end

    wire [20:0] update_cost = {cost_high_sum + cost_high_shifted + {9'd0, cost_low_carry}, cost_low};

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_cluster
            wire        cluster_clk;
            wire        cluster_cost_clk;
            reg [383:0] hist;
            reg [11:0]  total;
            reg [20:0]  cost;

            clock_gate u_cluster_gate (
                .clk         (clk),
                .enable      (update_write && update_cluster == g),
                .test_enable (scan_mode),
                .gated_clk   (cluster_clk)
            );

            clock_gate u_cost_gate (
                .clk         (clk),
                .enable      (update_late && late_cluster == g),
                .test_enable (scan_mode),
                .gated_clk   (cluster_cost_clk)
            );

            always @(posedge cluster_clk) begin
                hist <= update_hist;
                total <= update_total;
            end

            always @(posedge cluster_cost_clk) begin
                cost <= update_cost;
            end

            assign cluster_hist[g] = hist;
            assign cluster_total[g] = total;
            assign cluster_cost[g] = cost;
        end
    endgenerate

    // ==================================================================
    // Evaluation issue
    // ==================================================================

    reg         current_valid;
    reg  [2:0]  beat;
    reg  [1:0]  current_mode;
    reg  [4:0]  current_ctx;
    reg  [2:0]  current_cluster;
    reg         current_last;
    reg         current_redo;

    reg  [383:0] snap_hist;
    reg  [11:0]  snap_total;
    reg  [20:0]  snap_cost;

    reg         issue_bank;
    reg  [3:0]  issue_next;
    reg  [4:0]  issue_seq;
    reg  [4:0]  decide_seq;
    reg         redo_flag;
    reg  [2:0]  redo_cluster;

    reg  [1:0]  snap_mode;
    reg  [2:0]  snap_cluster;
    reg         snap_bank;
    reg         snap_last;

    wire last_beat    = current_valid && beat == LAST_BEAT;
    wire select_ready = select_cluster == snap_cluster;
    wire snap_free    = (!current_valid || last_beat) && !update_now && !update_write;

    wire cost_command   = merge_store;
    wire seed_command   = phase == PH_ROUND && bank_full[issue_bank];
    wire assign_ready   = phase == PH_ASSIGN && bank_full[issue_bank];
    wire assign_command = assign_ready && issue_next < clusters;
    wire context_end    = assign_ready && issue_next == clusters && decide_seq == issue_seq;
    wire redo_command   = context_end && redo_flag;

    wire snap_take = snap_free && (cost_command || ((seed_command || assign_command || redo_command) && select_ready));
    wire end_take  = snap_free && context_end && (!redo_flag || select_ready);

    always @(*) begin
        if (phase == PH_ROUND)
            snap_cluster = clusters[2:0] - 3'd1;
        else if (issue_next == clusters)
            snap_cluster = redo_cluster;
        else
            snap_cluster = issue_next[2:0];
    end

    always @(*) begin
        snap_mode = MODE_ASSIGN;
        snap_bank = issue_bank;
        snap_last = bank_last[issue_bank];
        if (cost_command) begin
            snap_mode = MODE_COST;
            snap_bank = store_ctx[0];
            snap_last = 1'b0;
        end else if (seed_command) begin
            snap_mode = MODE_SEED;
        end
    end

    reg       final_active;
    reg       final_snap;
    reg [2:0] final_cluster;
    reg [2:0] final_word;

    always @(*) begin
        select_next = select_cluster;
        if (decide_now)
            select_next = decide_cluster;
        else if (seed_update_request)
            select_next = clusters[2:0];
        else if (final_start)
            select_next = 3'd0;
        else if (final_next)
            select_next = final_cluster + 3'd1;
        else if (!final_active)
            select_next = snap_cluster;
    end

    always @(posedge clk) begin
        if (rst)
            select_cluster <= 3'd0;
        else
            select_cluster <= select_next;
    end

    // Cost evaluations of the merge take a zero second operand from the
    // issue stage and leave the snapshot to the hand-over of the previous
    // tile, which may still be writing u_chist.
    wire snap_load = snap_take && snap_mode != MODE_COST;
    wire snap_clk;

    clock_gate u_snap_gate (
        .clk         (clk),
        .enable      (snap_load || final_snap),
        .test_enable (scan_mode),
        .gated_clk   (snap_clk)
    );

    // The cost of an updated cluster reaches its register one cycle after
    // the counts, so a snapshot in that cycle takes it from the adder.
    reg cost_bypass;

    always @(posedge clk) begin
        if (rst)
            cost_bypass <= 1'b0;
        else
            cost_bypass <= update_write && select_next == update_cluster;
    end

    always @(posedge snap_clk) begin
        snap_hist <= select_hist;
        snap_total <= select_total;
        snap_cost <= cost_bypass ? update_cost : select_cost;
    end

    reg [2:0] beat_next;
    reg       bank_next;
    reg       use_snap_next;

    always @(*) begin
        beat_next = beat;
        bank_next = current_bank;
        use_snap_next = current_mode != MODE_COST;
        if (snap_take) begin
            beat_next = 3'd0;
            bank_next = snap_bank;
            use_snap_next = snap_mode != MODE_COST;
        end else if (current_valid && !last_beat) begin
            beat_next = beat + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            current_valid <= 1'b0;
            beat <= 3'd0;
        end else begin
            beat <= beat_next;
            if (snap_take)
                current_valid <= 1'b1;
            else if (last_beat)
                current_valid <= 1'b0;
        end
    end

    // The bank select has a second copy for the total and cost operands.
    // Both are kept apart from the lane copies, which load the same value.
    reg operand_bank;

    (* keep *)
    always @(posedge clk) begin
        if (snap_take)
            current_bank <= snap_bank;
    end

    (* keep *)
    always @(posedge clk) begin
        if (snap_take)
            operand_bank <= snap_bank;
    end

    always @(posedge clk) begin
        if (snap_take) begin
            current_mode <= snap_mode;
            current_ctx <= snap_mode == MODE_COST ? store_ctx : bank_ctx[snap_bank];
            current_cluster <= snap_cluster;
            current_last <= snap_last;
            current_redo <= redo_command;
        end
    end

    // A seed candidate needs its bank only while its beats issue
    assign round_free = last_beat && current_mode == MODE_SEED;
    assign round_early = current_valid && beat == NEXT_BEAT && current_mode == MODE_SEED;

    // Context n is evaluated while the decision for n-1 is still in the
    // pipeline. A snapshot of the chosen cluster taken before that update
    // is stale, so its result is dropped and the cluster is evaluated
    // once more after the other clusters of n.

    always @(posedge clk) begin
        if (rst) begin
            issue_bank <= 1'b0;
            issue_next <= 4'd0;
            issue_seq <= 5'd0;
            redo_flag <= 1'b0;
        end else if (tile_accept || stream_reset) begin
            issue_bank <= 1'b1;
            issue_next <= 4'd0;
            issue_seq <= 5'd0;
            redo_flag <= 1'b0;
        end else begin
            if (snap_take && seed_command)
                issue_bank <= !issue_bank;
            if (snap_take && assign_command)
                issue_next <= issue_next + 4'd1;
            if (end_take) begin
                issue_bank <= !issue_bank;
                issue_next <= 4'd0;
                issue_seq <= issue_seq + 5'd1;
                redo_flag <= 1'b0;
            end
            if (update_write && phase == PH_ASSIGN) begin
                redo_flag <= issue_next > {1'b0, update_cluster};
                redo_cluster <= update_cluster;
            end
        end
    end

    // ==================================================================
    // Cost lanes
    // ==================================================================

    // Each lane has its own copies of the bank, beat and snapshot selects
    wire [21:0] lane_sum   [0:LANES-1];
    wire [21:0] lane_carry [0:LANES-1];

    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_lane
            reg [2:0]  lane_beat;
            reg [2:0]  lane_beat_snap;
            reg        lane_bank_low;
            reg        lane_bank_high;
            reg        lane_snap;
            reg [11:0] operand_a;
            reg [11:0] operand_b;
            integer    b;

            (* keep *)
            always @(posedge clk) begin
                if (rst)
                    lane_beat <= 3'd0;
                else
                    lane_beat <= beat_next;
            end

            (* keep *)
            always @(posedge clk) begin
                if (rst)
                    lane_beat_snap <= 3'd0;
                else
                    lane_beat_snap <= beat_next;
            end

            (* keep *)
            always @(posedge clk) begin
                lane_bank_low <= bank_next;
            end

            (* keep *)
            always @(posedge clk) begin
                lane_bank_high <= bank_next;
            end

            always @(posedge clk) begin
                lane_snap <= use_snap_next;
            end

            always @(*) begin
                operand_a = 12'd0;
                operand_b = 12'd0;
                for (b = 0; b < BEATS; b = b + 1) begin
                    if (lane_beat == b[2:0] && b * LANES + g < 32) begin
                        if (lane_bank_low)
                            operand_a[5:0] = bank_data[1][12*((b*LANES+g) % 32) +: 6];
                        else
                            operand_a[5:0] = bank_data[0][12*((b*LANES+g) % 32) +: 6];
                        if (lane_bank_high)
                            operand_a[11:6] = bank_data[1][12*((b*LANES+g) % 32) + 6 +: 6];
                        else
                            operand_a[11:6] = bank_data[0][12*((b*LANES+g) % 32) + 6 +: 6];
                    end
                    if (lane_beat_snap == b[2:0] && b * LANES + g < 32 && lane_snap)
                        operand_b = snap_hist[12*((b*LANES+g) % 32) +: 12];
                end
            end

            cost_lane u_lane (
                .clk        (clk),
                .rst        (rst),
                .scan_mode  (scan_mode),
                .in_valid   (current_valid),
                .operand_a  (operand_a),
                .operand_b  (operand_b),
                .term_sum   (lane_sum[g]),
                .term_carry (lane_carry[g])
            );
        end
    endgenerate

    // Merged total term
    wire [21:0] total_term_sum;
    wire [21:0] total_term_carry;
    wire        use_snap = current_mode != MODE_COST;

    cost_lane u_total_lane (
        .clk        (clk),
        .rst        (rst),
        .scan_mode  (scan_mode),
        .in_valid   (current_valid && beat == 3'd0),
        .operand_a  (bank_total[operand_bank]),
        .operand_b  (use_snap ? snap_total : 12'd0),
        .term_sum   (total_term_sum),
        .term_carry (total_term_carry)
    );

    // ==================================================================
    // Adder tree and accumulator
    // ==================================================================

    // Beat tags, one stage per cycle from issue to the result
    reg  [8:1]  tag_valid;
    reg  [8:1]  tag_first;
    reg  [8:1]  tag_last;
    reg  [1:0]  tag_mode    [1:8];
    reg  [4:0]  tag_ctx     [1:8];
    reg  [2:0]  tag_cluster [1:8];
    reg  [8:1]  tag_lastctx;
    reg  [8:1]  tag_redo;
    reg  [20:0] tag_cost_bank [1:4];
    reg  [20:0] tag_cost_snap [1:4];

    wire pipe_busy = current_valid || (|tag_valid);
    wire pipe_clk;

    clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (pipe_busy),
        .test_enable (scan_mode),
        .gated_clk   (pipe_clk)
    );

    always @(posedge clk) begin
        if (rst)
            tag_valid <= 8'd0;
        else
            tag_valid <= {tag_valid[7:1], current_valid};
    end

    always @(posedge pipe_clk) begin
        tag_first[1] <= beat == 3'd0;
        tag_last[1] <= beat == LAST_BEAT;
        tag_mode[1] <= current_mode;
        tag_ctx[1] <= current_ctx;
        tag_cluster[1] <= current_cluster;
        tag_bank[1] <= current_bank;
        tag_lastctx[1] <= current_last;
        tag_redo[1] <= current_redo;
        tag_cost_bank[1] <= use_snap ? bank_cost[operand_bank] : 21'd0;
        tag_cost_snap[1] <= use_snap ? snap_cost : 21'd0;
        for (i = 2; i <= 8; i = i + 1) begin
            tag_first[i] <= tag_first[i-1];
            tag_last[i] <= tag_last[i-1];
            tag_mode[i] <= tag_mode[i-1];
            tag_ctx[i] <= tag_ctx[i-1];
            tag_cluster[i] <= tag_cluster[i-1];
            tag_bank[i] <= tag_bank[i-1];
            tag_lastctx[i] <= tag_lastctx[i-1];
            tag_redo[i] <= tag_redo[i-1];
        end
        for (i = 2; i <= 4; i = i + 1) begin
            tag_cost_bank[i] <= tag_cost_bank[i-1];
            tag_cost_snap[i] <= tag_cost_snap[i-1];
        end
    end

    // The lanes deliver each term as a sum and a carry word. One
    // carry-save tree (tag 4) reduces them, with the running words or the
    // first beat's extra operands, to the next running words. All sums
    // are kept modulo 2^25, the width of a delta.
    //
    // The first beat adds both costs and the inverted sum and carry words
    // of the merged total term. The running words then hold
    // Z = terms + costs - total - 2, so that ~S + ~C = total - costs - terms.
    localparam ACC_W   = 25;
    localparam TREE_IN = 2 * LANES + 6;

    function integer rows_at;
        input integer start;
        input integer level;
        integer rows;
        integer step;
        begin
            rows = start;
            for (step = 0; step < level; step = step + 1)
                rows = rows - rows / 3;
            rows_at = rows;
        end
    endfunction

    function integer row_base;
        input integer start;
        input integer level;
        integer base;
        integer step;
        begin
            base = 0;
            for (step = 0; step < level; step = step + 1)
                base = base + rows_at(start, step);
            row_base = base;
        end
    endfunction

    function integer level_count;
        input integer start;
        input integer target;
        integer level;
        begin
            level_count = 0;
            for (level = 0; level < 16; level = level + 1) begin
                if (rows_at(start, level) > target)
                    level_count = level + 1;
            end
        end
    endfunction

    localparam TREE_LEVELS = level_count(TREE_IN, 2);
    localparam TREE_LAST   = row_base(TREE_IN, TREE_LEVELS);
    localparam TREE_TOTAL  = row_base(TREE_IN, TREE_LEVELS + 1);

    wire [ACC_W*TREE_TOTAL-1:0] tree;
    wire [6*ACC_W-1:0]          tree_extra;
    reg  [ACC_W-1:0]            running_sum;
    reg  [ACC_W-1:0]            running_carry;
    wire [3:0]                  first_copy;

    // Copies of the first-beat flag for the wide operand selects
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_first_copy
            reg copy;

            (* keep *)
            always @(posedge pipe_clk) begin
                copy <= tag_first[3];
            end

            assign first_copy[g] = copy;
        end
    endgenerate

    assign tree_extra[0*ACC_W +: ACC_W] = first_copy[0] ? {4'd0, tag_cost_bank[4]} : {ACC_W{1'b0}};
    assign tree_extra[1*ACC_W +: ACC_W] = first_copy[0] ? {4'd0, tag_cost_snap[4]} : {ACC_W{1'b0}};
    assign tree_extra[2*ACC_W +: ACC_W] = first_copy[1] ? ~{3'd0, total_term_sum} : {ACC_W{1'b0}};
    assign tree_extra[3*ACC_W +: ACC_W] = first_copy[1] ? ~{3'd0, total_term_carry} : {ACC_W{1'b0}};
    assign tree_extra[4*ACC_W +: ACC_W] = first_copy[2] ? {ACC_W{1'b0}} : running_sum;
    assign tree_extra[5*ACC_W +: ACC_W] = first_copy[3] ? {ACC_W{1'b0}} : running_carry;

    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_tree_row
            assign tree[ACC_W*(2*g) +: ACC_W] = {3'd0, lane_sum[g]};
            assign tree[ACC_W*(2*g+1) +: ACC_W] = {3'd0, lane_carry[g]};
        end

        assign tree[ACC_W*2*LANES +: 6*ACC_W] = tree_extra;

        for (f = 0; f < TREE_LEVELS; f = f + 1) begin : g_tree_level
            localparam IN    = rows_at(TREE_IN, f);
            localparam IBASE = row_base(TREE_IN, f);
            localparam OBASE = row_base(TREE_IN, f + 1);

            for (g = 0; g < IN / 3; g = g + 1) begin : g_add
                wire [ACC_W-1:0] x = tree[ACC_W*(IBASE+3*g) +: ACC_W];
                wire [ACC_W-1:0] y = tree[ACC_W*(IBASE+3*g+1) +: ACC_W];
                wire [ACC_W-1:0] z = tree[ACC_W*(IBASE+3*g+2) +: ACC_W];
                wire [ACC_W-1:0] majority = (x & y) | (x & z) | (y & z);

                assign tree[ACC_W*(OBASE+2*g) +: ACC_W] = x ^ y ^ z;
                assign tree[ACC_W*(OBASE+2*g+1) +: ACC_W] = {majority[ACC_W-2:0], 1'b0};
            end

            for (g = 0; g < IN % 3; g = g + 1) begin : g_pass
                assign tree[ACC_W*(OBASE+2*(IN/3)+g) +: ACC_W] = tree[ACC_W*(IBASE+3*(IN/3)+g) +: ACC_W];
            end
        end
    endgenerate

    wire running_clk;

    clock_gate u_running_gate (
        .clk         (clk),
        .enable      (tag_valid[4]),
        .test_enable (scan_mode),
        .gated_clk   (running_clk)
    );

    always @(posedge running_clk) begin
        running_sum <= tree[ACC_W*TREE_LAST +: ACC_W];
        running_carry <= tree[ACC_W*(TREE_LAST+1) +: ACC_W];
    end

    // The delta is resolved over two cycles, low 12 bits first
    wire [12:0] delta_low_next = {1'b0, ~running_sum[11:0]} + {1'b0, ~running_carry[11:0]};

    reg  [11:0] delta_low;
    reg         delta_low_carry;
    reg  [12:0] delta_high_sum;
    reg  [12:0] delta_high_carry;
    wire        low_clk;
    wire        result_clk;

    clock_gate u_low_gate (
        .clk         (clk),
        .enable      (tag_valid[5] && tag_last[5]),
        .test_enable (scan_mode),
        .gated_clk   (low_clk)
    );

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (tag_valid[6] && tag_last[6]),
        .test_enable (scan_mode),
        .gated_clk   (result_clk)
    );

    always @(posedge low_clk) begin
        delta_low <= delta_low_next[11:0];
        delta_low_carry <= delta_low_next[12];
        delta_high_sum <= ~running_sum[24:12];
        delta_high_carry <= ~running_carry[24:12];
    end

    always @(posedge result_clk) begin
        delta <= {delta_high_sum + delta_high_carry + {12'd0, delta_low_carry}, delta_low};
    end

    // ==================================================================
    // Results
    // ==================================================================

    // The nearest-seed delta of the context is read at tag 6. Each pair
    // of bits has its own copy of the context index.
    wire [24:0] dmin_read;

    generate
        for (g = 0; g < 13; g = g + 1) begin : g_dmin_read
            localparam LOW   = 2 * g;
            localparam WIDTH = g == 12 ? 1 : 2;

            reg [4:0]       index;
            reg [WIDTH-1:0] value;

            (* keep *)
            always @(posedge pipe_clk) begin
                index <= tag_ctx[5];
            end

            always @(posedge result_clk) begin
                value <= ctx_dmin[index][LOW +: WIDTH];
            end

            assign dmin_read[LOW +: WIDTH] = value;
        end
    endgenerate

    // Compares are split at bit 12 and registered at tag 7, then joined
    // at tag 8: the delta against the nearest-seed delta or the best
    // assignment so far, and the delta and the nearest-seed delta each
    // against the farthest candidate so far.
    reg  [24:0] seed_best_value;
    reg  [24:0] assign_best_value;

    wire [24:0] compare_bound = tag_mode[7] == MODE_SEED ? dmin_read : assign_best_value;

    reg  high_less;
    reg  high_equal;
    reg  low_less;
    reg  low_equal;
    reg  delta_high_greater;
    reg  delta_high_equal;
    reg  delta_low_greater;
    reg  dmin_high_greater;
    reg  dmin_high_equal;
    reg  dmin_low_greater;

    always @(posedge pipe_clk) begin
        if (tag_valid[7] && tag_last[7]) begin
            high_less <= $signed(delta[24:12]) < $signed(compare_bound[24:12]);
            high_equal <= delta[24:12] == compare_bound[24:12];
            low_less <= delta[11:0] < compare_bound[11:0];
            low_equal <= delta[11:0] == compare_bound[11:0];
            delta_high_greater <= $signed(delta[24:12]) > $signed(seed_best_value[24:12]);
            delta_high_equal <= delta[24:12] == seed_best_value[24:12];
            delta_low_greater <= delta[11:0] > seed_best_value[11:0];
            dmin_high_greater <= $signed(dmin_read[24:12]) > $signed(seed_best_value[24:12]);
            dmin_high_equal <= dmin_read[24:12] == seed_best_value[24:12];
            dmin_low_greater <= dmin_read[11:0] > seed_best_value[11:0];
        end
    end

    wire delta_less    = high_less || (high_equal && low_less);
    wire delta_equal   = high_equal && low_equal;
    wire delta_greater = delta_high_greater || (delta_high_equal && delta_low_greater);
    wire dmin_greater  = dmin_high_greater || (dmin_high_equal && dmin_low_greater);

    wire result_valid = tag_valid[8] && tag_last[8];

    assign cost_result = result_valid && tag_mode[8] == MODE_COST;

    // Seed rounds: nearest-seed delta, then the farthest context
    reg         round_valid;
    reg  [24:0] round_value;
    reg  [4:0]  round_ctx;
    reg         seed_best_valid;
    reg  [4:0]  seed_best_ctx;

    wire seed_result = result_valid && tag_mode[8] == MODE_SEED;
    wire first_round = clusters == 4'd1;
    wire keep_delta  = first_round || delta_less;
    wire [24:0] near_value = keep_delta ? delta : dmin_read;
    wire seed_better = !seed_best_valid || (keep_delta ? delta_greater : dmin_greater);

    always @(posedge clk) begin
        if (rst)
            round_valid <= 1'b0;
        else
            round_valid <= seed_result;
    end

    always @(posedge clk) begin
        if (seed_result) begin
            round_value <= near_value;
            round_ctx <= tag_ctx[8];
        end
    end

    assign dmin_write = round_valid;
    assign dmin_ctx = round_ctx;
    assign dmin_value = round_value;

    assign seed_decide = seed_result && tag_lastctx[8];
    assign seed_winner = seed_better ? tag_ctx[8] : seed_best_ctx;

    always @(posedge clk) begin
        if (rst) begin
            seed_best_valid <= 1'b0;
        end else if (stream_reset || tile_accept) begin
            seed_best_valid <= 1'b0;
        end else if (seed_result && seed_better) begin
            seed_best_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (seed_result && seed_better) begin
            seed_best_value <= near_value;
            seed_best_ctx <= tag_ctx[8];
        end
    end

    // Assignment: least delta, lowest cluster on a tie
    reg         assign_best_valid;
    reg  [2:0]  assign_best_cluster;
    reg  [3:0]  result_count;
    reg         expect_redo;
    reg  [2:0]  stale_cluster;

    wire assign_result = result_valid && tag_mode[8] == MODE_ASSIGN;
    wire stale = expect_redo && tag_cluster[8] == stale_cluster && !tag_redo[8];
    wire assign_better = !assign_best_valid
                      || delta_less
                      || (delta_equal && tag_cluster[8] < assign_best_cluster);
    wire assign_take = !stale && assign_better;
    wire assign_final = result_count == clusters - 4'd1 + {3'd0, expect_redo};

    always @(posedge clk) begin
        if (rst) begin
            assign_best_valid <= 1'b0;
            result_count <= 4'd0;
        end else if (stream_reset || tile_accept) begin
            assign_best_valid <= 1'b0;
            result_count <= 4'd0;
        end else if (assign_result && assign_final) begin
            assign_best_valid <= 1'b0;
            result_count <= 4'd0;
        end else if (assign_result) begin
            result_count <= result_count + 4'd1;
            if (assign_take)
                assign_best_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (assign_result && assign_take) begin
            assign_best_value <= delta;
            assign_best_cluster <= tag_cluster[8];
        end
    end

    // ==================================================================
    // Decisions and cluster updates
    // ==================================================================

    // The first seed overwrites a cluster register, so it waits until the
    // previous tile has left the registers for u_chist.
    wire seed_update = phase == PH_SEED && seed_load_started && bank_full[seed_bank] && !final_pending;
    reg  decide_last;
    wire seed_remaining = |candidates;

    assign decide_now = assign_result && assign_final;
    assign decide_cluster = assign_take ? tag_cluster[8] : assign_best_cluster;

    always @(posedge clk) begin
        if (rst) begin
            update_now <= 1'b0;
            update_write <= 1'b0;
            update_late <= 1'b0;
        end else begin
            update_now <= decide_now || seed_update_request;
            update_write <= update_now;
            update_late <= update_write;
        end
    end

    // The seed update is requested one cycle ahead, like a decision
    reg seed_update_pending;

    assign seed_update_request = seed_update && !seed_update_pending;

    always @(posedge clk) begin
        if (rst)
            seed_update_pending <= 1'b0;
        else if (phase != PH_SEED)
            seed_update_pending <= 1'b0;
        else if (seed_update_request)
            seed_update_pending <= 1'b1;
    end

    always @(posedge clk) begin
        if (decide_now) begin
            update_cluster <= decide_cluster;
            update_delta <= assign_take ? delta[20:0] : assign_best_value[20:0];
            update_bank <= tag_bank[8];
            update_ctx <= tag_ctx[8];
            decide_last <= tag_lastctx[8];
        end else if (seed_update_request) begin
            update_cluster <= clusters[2:0];
            update_delta <= 21'd0;
            update_bank <= seed_bank;
            update_ctx <= seed_next;
            decide_last <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            decide_seq <= 5'd0;
            expect_redo <= 1'b0;
        end else if (tile_accept || stream_reset) begin
            decide_seq <= 5'd0;
            expect_redo <= 1'b0;
        end else if (update_write && phase == PH_ASSIGN) begin
            decide_seq <= decide_seq + 5'd1;
            expect_redo <= issue_next > {1'b0, update_cluster};
            stale_cluster <= update_cluster;
        end
    end

    // ==================================================================
    // Phase sequence
    // ==================================================================

    wire drain_done = phase == PH_DRAIN && !pipe_busy && !total_resolve && !merge_store;

    // The seed leaves the candidates as soon as it is chosen, and the
    // stream for the next round restarts while the seed is loaded.
    assign stream_reset = seed_decide || (drain_done && best_total != 12'd0);


    always @(posedge clk) begin
        if (rst) begin
            phase <= PH_IDLE;
            clusters <= 4'd0;
        end else begin
            case (phase)
                PH_IDLE: begin
                    if (tile_accept) begin
                        phase <= PH_MERGE;
                        clusters <= 4'd0;
                    end
                end
                PH_MERGE: begin
                    if (merge_last && merge_ctx == 5'd31)
                        phase <= PH_DRAIN;
                end
                PH_DRAIN: begin
                    if (drain_done) begin
                        if (best_total == 12'd0) begin
                            clusters <= 4'd1;
                            phase <= PH_FINAL;
                        end else begin
                            phase <= PH_SEED;
                        end
                    end
                end
                PH_SEED: begin
                    if (update_write) begin
                        clusters <= clusters + 4'd1;
                        if (!seed_remaining)
                            phase <= PH_FINAL;
                        else if (clusters + 4'd1 >= limit_reg || clusters == 4'd7)
                            phase <= PH_ASSIGN;
                        else
                            phase <= PH_ROUND;
                    end
                end
                PH_ROUND: begin
                    if (seed_decide)
                        phase <= PH_SEED;
                end
                PH_ASSIGN: begin
                    if (update_write && decide_last)
                        phase <= PH_FINAL;
                end
                PH_FINAL: begin
                    if (!final_pending)
                        phase <= PH_DONE;
                end
                default: begin
                    if (!owned)
                        phase <= PH_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (tile_accept) begin
            tile_number <= tile_tileno;
            status_reg <= tile_status;
            limit_reg <= tile_limit;
        end
    end

    integer map_ctx;

    always @(posedge clk) begin
        if (rst) begin
            map_reg <= 96'd0;
            is_seed <= 32'd0;
        end else if (tile_accept) begin
            map_reg <= 96'd0;
            is_seed <= 32'd0;
        end else begin
            // Constant part-selects only: a variable-offset part-select
            // write is misread in the Verilog that Yosys writes back.
            for (map_ctx = 0; map_ctx < 32; map_ctx = map_ctx + 1)
                if (update_write && update_ctx == map_ctx)
                    map_reg[3*map_ctx +: 3] <= update_cluster;
            if (stream_reset)
                is_seed[seed_decide ? seed_winner : seed_next] <= 1'b1;
        end
    end

    // ==================================================================
    // Set clear and release
    // ==================================================================

    // Words 96 to 255 hold stale lane counts once the merge is done. The
    // packed words of context c (3c to 3c+2) wait while c can still be
    // loaded, which is while it is a candidate that the loader has not
    // passed in the assignment.
    reg [7:0] clear_high;
    reg       clear_high_done;
    reg [5:0] clear_ctx;
    reg [1:0] clear_step;
    reg [6:0] clear_low;

    wire clear_high_ok = owned && !clear_high_done && phase != PH_IDLE && phase != PH_MERGE;
    wire clear_late    = phase == PH_FINAL || phase == PH_DONE;
    wire clear_passed  = phase == PH_ASSIGN && clear_ctx < load_scan;
    wire clear_seed    = phase == PH_SEED && clear_ctx[4:0] == seed_next;
    wire clear_dead    = clear_late || clear_passed || (!candidates[clear_ctx[4:0]] && !clear_seed);
    wire clear_low_ok  = owned && !clear_ctx[5] && phase != PH_IDLE && phase != PH_MERGE && clear_dead;
    wire clear_write   = !merging && !load_read && (clear_high_ok || clear_low_ok);
    wire clear_done    = clear_high_done && clear_ctx[5];

    always @(posedge clk) begin
        if (rst) begin
            clear_high <= 8'd96;
            clear_high_done <= 1'b0;
            clear_ctx <= 6'd0;
            clear_step <= 2'd0;
            clear_low <= 7'd0;
        end else if (tile_accept) begin
            clear_high <= 8'd96;
            clear_high_done <= 1'b0;
            clear_ctx <= 6'd0;
            clear_step <= 2'd0;
            clear_low <= 7'd0;
        end else if (clear_write && clear_high_ok) begin
            clear_high <= clear_high + 8'd1;
            if (clear_high == 8'd255)
                clear_high_done <= 1'b1;
        end else if (clear_write) begin
            clear_low <= clear_low + 7'd1;
            if (clear_step == 2'd2) begin
                clear_step <= 2'd0;
                clear_ctx <= clear_ctx + 6'd1;
            end else begin
                clear_step <= clear_step + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            owned <= 1'b0;
            set_index <= 1'b0;
            set_release <= 1'b0;
            set_release_idx <= 1'b0;
        end else if (tile_accept) begin
            owned <= 1'b1;
            set_index <= tile_tileno[0];
            set_release <= 1'b0;
        end else if (owned && clear_done) begin
            owned <= 1'b0;
            set_release <= 1'b1;
            set_release_idx <= set_index;
        end else begin
            set_release <= 1'b0;
        end
    end

    // ==================================================================
    // Histogram set port
    // ==================================================================

    reg [7:0]  port_addr;
    reg [63:0] port_data0;
    reg [63:0] port_data1;

    always @(*) begin
        port_addr = {1'b0, clear_low};
        if (merge_read)
            port_addr = {merge_ctx, merge_step[2:0]};
        else if (merge_write)
            port_addr = {1'b0, merge_addr};
        else if (load_read)
            port_addr = {1'b0, load_addr};
        else if (clear_high_ok)
            port_addr = clear_high;
    end

    // Write data of the merge. Chunk c of word w is field 4w+c of the
    // context's bank for the first macro and field 12+4w+c for the second,
    // picked by its own one-hot copy of bank and word. A field of the quad
    // that reaches the bank in the same cycle is taken from merge_quad.
    function integer late_field;
        input integer word;
        input integer chunk;
        integer field;
        begin
            field = 12 + 4 * word + chunk;
            if (field / 3 == word + 5)
                late_field = field % 3;
            else
                late_field = -1;
        end
    endfunction

    always @(*) begin
        port_data0 = 64'd0;
        port_data1 = 64'd0;
        for (i = 0; i < 4; i = i + 1) begin
            for (k = 0; k < 3; k = k + 1) begin
                if (write_pick[6*i + k])
                    port_data0[16*i +: 16] = port_data0[16*i +: 16] | bank_data[0][16*(4*k + i) +: 16];
                if (write_pick[6*i + 3 + k])
                    port_data0[16*i +: 16] = port_data0[16*i +: 16] | bank_data[1][16*(4*k + i) +: 16];
                if (late_field(k, i) >= 0) begin
                    if (write_pick[6*(i + 4) + k] || write_pick[6*(i + 4) + 3 + k])
                        port_data1[16*i +: 16] = port_data1[16*i +: 16] | merge_quad[16*(late_field(k, i) % 3) +: 16];
                end else begin
                    if (write_pick[6*(i + 4) + k])
                        port_data1[16*i +: 16] = port_data1[16*i +: 16] | bank_data[0][16*(12 + 4*k + i) +: 16];
                    if (write_pick[6*(i + 4) + 3 + k])
                        port_data1[16*i +: 16] = port_data1[16*i +: 16] | bank_data[1][16*(12 + 4*k + i) +: 16];
                end
            end
        end
    end

    wire port_ce = merge_read || merge_write || load_read || clear_write;
    wire port_we = merge_write || clear_write;

    assign hc_ce = {port_ce, port_ce};
    assign hc_we = {port_we, port_we};
    assign hc_addr0 = port_addr;
    assign hc_addr1 = port_addr;
    assign hc_wdata0 = port_data0;
    assign hc_wdata1 = port_data1;
    assign hc_set = set_index;

    // ==================================================================
    // Cluster histogram write and hand-over
    // ==================================================================

    // The results move to hand-over registers, so the engine can take the
    // next tile while u_chist is written or the half is still busy.
    reg        final_half;
    reg [3:0]  final_k;
    reg        final_empty;
    reg [95:0] final_map;
    reg [15:0] final_tileno;
    reg [7:0]  final_status;

    wire final_take = phase == PH_FINAL && !final_pending;
    wire final_step = final_active && !final_snap && ch0_gnt;
    wire final_last = final_step && final_word == 3'd7 && final_cluster == 3'd7;

    assign final_start = final_pending && !final_active && !half_busy[final_half] && !ct_valid;
    assign final_next = final_step && final_word == 3'd7 && final_cluster != 3'd7;

    always @(posedge clk) begin
        if (final_take) begin
            final_half <= tile_number[0];
            final_k <= clusters;
            final_empty <= best_total == 12'd0;
            final_map <= map_reg;
            final_tileno <= tile_number;
            final_status <= status_reg;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            final_pending <= 1'b0;
            final_active <= 1'b0;
            final_snap <= 1'b0;
            final_cluster <= 3'd0;
            final_word <= 3'd0;
        end else if (final_take) begin
            final_pending <= 1'b1;
        end else if (final_start) begin
            final_active <= 1'b1;
            final_snap <= 1'b1;
            final_cluster <= 3'd0;
            final_word <= 3'd0;
        end else if (final_snap) begin
            final_snap <= 1'b0;
        end else if (final_step) begin
            final_word <= final_word + 3'd1;
            if (final_word == 3'd7) begin
                final_cluster <= final_cluster + 3'd1;
                final_snap <= 1'b1;
            end
            if (final_last) begin
                final_active <= 1'b0;
                final_pending <= 1'b0;
                final_snap <= 1'b0;
            end
        end
    end

    // Each 6-bit chunk of the written word has its own copy of the index
    reg [47:0] final_counts;
    wire [23:0] final_word_copy;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_final_word
            reg [2:0] copy;

            (* keep *)
            always @(posedge clk) begin
                if (rst)
                    copy <= 3'd0;
                else if (final_start)
                    copy <= 3'd0;
                else if (final_step)
                    copy <= final_word + 3'd1;
            end

            assign final_word_copy[3*g +: 3] = copy;
        end
    endgenerate

    always @(*) begin
        final_counts = 48'd0;
        for (i = 0; i < 8; i = i + 1) begin
            for (k = 0; k < 8; k = k + 1) begin
                if (final_word_copy[3*i +: 3] == k[2:0])
                    final_counts[6*i +: 6] = snap_hist[48*k + 6*i +: 6];
            end
        end
    end
    wire        final_used   = {1'b0, final_cluster} < final_k && !final_empty;

    assign ch0_req = final_active && !final_snap;
    assign ch0_we = final_active && !final_snap;
    assign ch0_addr = {final_half, final_cluster, final_word};
    assign ch0_wdata = final_used ? {4'd0, final_counts[47:36], 4'd0, final_counts[35:24],
                                     4'd0, final_counts[23:12], 4'd0, final_counts[11:0]} : 64'd0;

    always @(posedge clk) begin
        if (rst) begin
            ct_valid <= 1'b0;
            ct_half <= 1'b0;
            ct_k <= 4'd0;
        end else if (final_last) begin
            ct_valid <= 1'b1;
            ct_half <= final_half;
            ct_k <= final_k;
        end else if (ct_ready) begin
            ct_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            half_busy <= 2'b00;
        end else begin
            if (hdr_sent)
                half_busy[hdr_sent_half] <= 1'b0;
            if (final_start)
                half_busy[final_half] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            half_map0 <= 96'd0;
            half_k0 <= 4'd0;
            half_tileno0 <= 16'd0;
            half_status0 <= 8'd0;
        end else if (final_start && !final_half) begin
            half_map0 <= final_map;
            half_k0 <= final_k;
            half_tileno0 <= final_tileno;
            half_status0 <= final_status;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            half_map1 <= 96'd0;
            half_k1 <= 4'd0;
            half_tileno1 <= 16'd0;
            half_status1 <= 8'd0;
        end else if (final_start && final_half) begin
            half_map1 <= final_map;
            half_k1 <= final_k;
            half_tileno1 <= final_tileno;
            half_status1 <= final_status;
        end
    end

    // ==================================================================
    // Access checks
    // ==================================================================

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(port_ce && !owned));
            assert (!(merging && (load_read || clear_write)));
            assert (!(load_read && clear_write));
            assert (!(snap_take && (update_now || update_write)));
            assert (!(update_now && (update_write || update_late)));
            assert (!((final_start || final_active) && (snap_load || update_now || decide_now || seed_update_request)));
            assert (!(final_snap && select_cluster != final_cluster));
            assert (!(update_now && select_cluster != update_cluster));
        end
    end

endmodule
