// ----------------------------------------------------------------------
// table_build.sv  Frequency normalization and alias table build
// ----------------------------------------------------------------------

module table_build (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_mode,

    input  wire         ct_valid,
    output wire         ct_ready,
    input  wire         ct_half,
    input  wire [3:0]   ct_k,

    output wire         ch1_req,
    output wire         ch1_we,
    output wire [6:0]   ch1_addr,
    output wire [63:0]  ch1_wdata,
    input  wire         ch1_gnt,
    input  wire [63:0]  ch_rdata,

    input  wire         tl_free,
    output wire         tl_start,
    input  wire         tl_start_ready,
    output wire         tl_half,
    output reg          tl_fq_we,
    output reg  [7:0]   tl_fq_addr,
    output reg  [63:0]  tl_fq_wdata,
    output reg          tl_al_we,
    output reg  [7:0]   tl_al_addr,
    output reg  [31:0]  tl_al_wdata,
    output reg          tl_pc_shift,
    output reg  [2:0]   tl_pc_cluster,
    output reg  [11:0]  tl_pc_bound
);

    // ==================================================================
    // Sequencer
    // ==================================================================

    localparam S_IDLE  = 3'd0;
    localparam S_NORM  = 3'd1;
    localparam S_WAIT  = 3'd2;
    localparam S_LOAD  = 3'd3;
    localparam S_START = 3'd4;

    reg  [2:0]  state;
    reg         half;
    reg  [3:0]  clusters;

    wire        norm_done;
    wire        load_done;

    assign ct_ready = (state == S_IDLE);
    assign tl_start = (state == S_START);
    assign tl_half = half;

    always @(posedge clk) begin
        if (rst) begin
            state <= S_IDLE;
            half <= 1'b0;
            clusters <= 4'd1;
        end else begin
            case (state)
                S_IDLE: begin
                    if (ct_valid) begin
                        state <= S_NORM;
                        half <= ct_half;
                        clusters <= ct_k;
                    end
                end
                S_NORM: begin
                    if (norm_done)
                        state <= S_WAIT;
                end
                S_WAIT: begin
                    if (tl_free)
                        state <= S_LOAD;
                end
                S_LOAD: begin
                    if (load_done)
                        state <= S_START;
                end
                default: begin
                    if (tl_start_ready)
                        state <= S_IDLE;
                end
            endcase
        end
    end

    wire norm_phase = (state == S_NORM);
    wire load_phase = (state == S_LOAD);
    wire enter_norm = (state == S_IDLE) && ct_valid;
    wire enter_load = (state == S_WAIT) && tl_free;

    // ==================================================================
    // Arrays
    // ==================================================================

    // value holds the divider results while normalizing and the
    // frequencies of the cluster being built while loading
    wire [12:0] value    [0:31];
    reg  [11:0] base     [0:31];

    // ==================================================================
    // u_chist port
    // ==================================================================

    wire        write_req;
    wire [6:0]  write_addr;
    wire [63:0] write_data;
    wire        feed_read_req;
    wire [2:0]  feed_read_word;
    wire [2:0]  feed_read_cluster;
    wire        scan_read_req;
    wire [2:0]  scan_read_word;
    wire [2:0]  scan_read_cluster;

    // A request that is not granted is held unchanged, so the choice
    // between writer, feeder and scan is kept until the grant.
    localparam PICK_WRITE = 2'd0;
    localparam PICK_FEED  = 2'd1;
    localparam PICK_SCAN  = 2'd2;

    reg         lock_valid;
    reg  [1:0]  lock_pick;

    wire [1:0]  free_pick = write_req     ? PICK_WRITE :
                            feed_read_req ? PICK_FEED : PICK_SCAN;
    wire [1:0]  pick = lock_valid ? lock_pick : free_pick;

    wire write_sel = (pick == PICK_WRITE) && write_req;
    wire feed_sel = (pick == PICK_FEED) && feed_read_req;
    wire scan_sel = (pick == PICK_SCAN) && scan_read_req;

    assign ch1_req = write_sel || feed_sel || scan_sel;

    always @(posedge clk) begin
        if (rst) begin
            lock_valid <= 1'b0;
        end else begin
            lock_valid <= ch1_req && !ch1_gnt;
            lock_pick <= pick;
        end
    end

    assign ch1_we = write_sel;
    assign ch1_addr = write_sel ? write_addr :
                      feed_sel  ? {half, feed_read_cluster, feed_read_word} :
                                  {half, scan_read_cluster, scan_read_word};
    assign ch1_wdata = write_data;

    wire write_grant = ch1_gnt && write_sel;
    wire feed_grant = ch1_gnt && feed_sel;
    wire scan_grant = ch1_gnt && scan_sel;

    reg feed_data_due;
    reg scan_data_due;

    always @(posedge clk) begin
        if (rst) begin
            feed_data_due <= 1'b0;
            scan_data_due <= 1'b0;
        end else begin
            feed_data_due <= feed_grant;
            scan_data_due <= scan_grant;
        end
    end

    // ==================================================================
    // Scan reader (sum and argmax, or cutoffs and bases)
    // ==================================================================

    reg         scan_active;
    reg  [2:0]  scan_cluster;
    reg  [3:0]  scan_issued;
    reg  [3:0]  scan_seen;
    reg         scan_word_valid;
    reg  [63:0] scan_word;
    reg  [2:0]  scan_word_index;
    reg  [63:0] scan_raw;
    reg  [2:0]  scan_raw_index;
    reg         scan_raw_valid;

    wire        scan_start;
    wire        scan_finish = scan_word_valid && (scan_word_index == 3'd7);

    assign scan_read_req = scan_active && !scan_issued[3];
    assign scan_read_word = scan_issued[2:0];
    assign scan_read_cluster = scan_cluster;

    reg         scan_pair_valid;

    always @(posedge clk) begin
        if (rst) begin
            scan_active <= 1'b0;
            scan_issued <= 4'd0;
            scan_seen <= 4'd0;
            scan_word_valid <= 1'b0;
        end else begin
            if (scan_start) begin
                scan_active <= 1'b1;
                scan_issued <= 4'd0;
                scan_seen <= 4'd0;
            end else begin
                if (scan_grant)
                    scan_issued <= scan_issued + 4'd1;
                if (scan_data_due)
                    scan_seen <= scan_seen + 4'd1;
                if (scan_finish)
                    scan_active <= 1'b0;
            end
            scan_word_valid <= scan_pair_valid;
        end
    end

    // A word is registered as read, its field pairs are added and compared
    // in the next cycle and the whole word in the one after, so that one
    // addition or comparison is left for the cycle that accumulates it.

    always @(posedge clk) begin
        if (rst) begin
            scan_raw_valid <= 1'b0;
            scan_pair_valid <= 1'b0;
        end else begin
            scan_raw_valid <= scan_data_due;
            scan_pair_valid <= scan_raw_valid;
        end
    end

    // The word registers of the scan sit behind clock gates, so that each
    // valid flag drives one gate instead of a hundred load enables.
    wire scan_raw_clk;
    wire scan_pair_clk;
    wire scan_word_clk;

    clock_gate u_raw_gate (
        .clk         (clk),
        .enable      (scan_data_due),
        .test_enable (scan_mode),
        .gated_clk   (scan_raw_clk)
    );

    clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (scan_raw_valid),
        .test_enable (scan_mode),
        .gated_clk   (scan_pair_clk)
    );

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (scan_pair_valid),
        .test_enable (scan_mode),
        .gated_clk   (scan_word_clk)
    );

    always @(posedge scan_raw_clk) begin
        scan_raw <= ch_rdata;
        scan_raw_index <= scan_seen[2:0];
    end

    wire [12:0] read_field [0:3];

    assign read_field[0] = scan_raw[12:0];
    assign read_field[1] = scan_raw[28:16];
    assign read_field[2] = scan_raw[44:32];
    assign read_field[3] = scan_raw[60:48];

    wire [12:0] read_pair_low = read_field[0] + read_field[1];
    wire [12:0] read_pair_high = read_field[2] + read_field[3];

    wire        pair_low_pick = read_field[1] > read_field[0];
    wire [12:0] pair_low_max = pair_low_pick ? read_field[1] : read_field[0];
    wire [1:0]  pair_low_index = pair_low_pick ? 2'd1 : 2'd0;
    wire        pair_high_pick = read_field[3] > read_field[2];
    wire [12:0] pair_high_max = pair_high_pick ? read_field[3] : read_field[2];
    wire [1:0]  pair_high_index = pair_high_pick ? 2'd3 : 2'd2;

    reg  [63:0] scan_pair;
    reg  [2:0]  scan_pair_index;
    reg  [12:0] pair_low_sum;
    reg  [12:0] pair_high_sum;
    reg  [12:0] pair_low_field;
    reg  [12:0] pair_high_field;
    reg  [12:0] pair_low_top;
    reg  [12:0] pair_high_top;
    // Bit 1 of a pair's index is a constant (0 in the low pair, 1 in the
    // high pair), so only bit 0 is registered and word_max_index takes
    // bit 1 from the pick. Registered as two bits, the constant bit was
    // removed by synthesis from a register with no reset, and the netlist
    // could no longer be compared with the RTL register by register
    // (run R14).
    reg         pair_low_top_index;
    reg         pair_high_top_index;

    always @(posedge scan_pair_clk) begin
        scan_pair <= scan_raw;
        scan_pair_index <= scan_raw_index;
        pair_low_sum <= read_pair_low;
        pair_high_sum <= read_pair_high;
        pair_low_field <= read_field[0];
        pair_high_field <= read_field[2];
        pair_low_top <= pair_low_max;
        pair_high_top <= pair_high_max;
        pair_low_top_index <= pair_low_index[0];
        pair_high_top_index <= pair_high_index[0];
    end

    wire        word_high_pick = pair_high_top > pair_low_top;

    reg  [12:0] scan_prefix1;
    reg  [12:0] scan_prefix2;
    reg  [12:0] scan_prefix3;
    reg  [12:0] word_sum;
    reg  [12:0] word_max;
    reg  [1:0]  word_max_index;

    always @(posedge scan_word_clk) begin
        scan_word <= scan_pair;
        scan_word_index <= scan_pair_index;
        scan_prefix1 <= pair_low_field;
        scan_prefix2 <= pair_low_sum;
        scan_prefix3 <= pair_low_sum + pair_high_field;
        word_sum <= pair_low_sum + pair_high_sum;
        word_max <= word_high_pick ? pair_high_top : pair_low_top;
        word_max_index <= {word_high_pick, word_high_pick ? pair_high_top_index : pair_low_top_index};
    end

    wire [12:0] scan_field [0:3];

    assign scan_field[0] = scan_word[12:0];
    assign scan_field[1] = scan_word[28:16];
    assign scan_field[2] = scan_word[44:32];
    assign scan_field[3] = scan_word[60:48];

    // ------------------------------------------------------------------
    // Sum and argmax of the counts
    // ------------------------------------------------------------------

    reg  [12:0] sum_acc;
    reg  [12:0] max_acc;
    reg  [4:0]  max_index_acc;

    wire        first_word = (scan_word_index == 3'd0);
    wire        word_wins = first_word || (word_max > max_acc);

    always @(posedge clk) begin
        if (scan_word_valid && norm_phase) begin
            sum_acc <= (first_word ? 13'd0 : sum_acc) + word_sum;
            if (word_wins) begin
                max_acc <= word_max;
                max_index_acc <= {scan_word_index, word_max_index};
            end
        end
    end

    // ==================================================================
    // Normalization control
    // ==================================================================

    // A scanned cluster waits in sum_acc until the feeder takes it.
    reg         scanned_valid;
    reg  [2:0]  scanned_cluster;
    reg  [3:0]  next_scan;

    reg         feed_active;
    reg  [2:0]  feed_cluster;
    reg  [12:0] feed_total;
    reg  [4:0]  feed_largest;
    reg  [5:0]  feed_symbol;
    reg  [3:0]  feed_words_read;

    wire        norm_scan_start = norm_phase && !scan_active && !scanned_valid && (next_scan < clusters);
    wire        feed_take = norm_phase && !feed_active && scanned_valid;

    always @(posedge clk) begin
        if (rst) begin
            scanned_valid <= 1'b0;
            next_scan <= 4'd0;
        end else begin
            if (enter_norm || enter_load)
                next_scan <= 4'd0;
            else if (scan_start)
                next_scan <= next_scan + 4'd1;
            if (norm_phase && scan_finish)
                scanned_valid <= 1'b1;
            else if (feed_take)
                scanned_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (scan_start)
            scan_cluster <= next_scan[2:0];
        if (norm_phase && scan_finish)
            scanned_cluster <= scan_cluster;
    end

    // ==================================================================
    // Feeder (one divider input a cycle)
    // ==================================================================

    // busy marks a word of value[] whose results are still owed to
    // u_chist, so that the next cluster does not overwrite it.
    reg  [7:0]  busy;
    reg  [7:0]  dirty;
    reg  [2:0]  dirty_cluster [0:7];

    reg  [63:0] feed_word;
    reg         feed_word_valid;
    reg  [1:0]  feed_field;
    reg  [63:0] feed_next;
    reg         feed_next_valid;
    reg         feed_read_out;

    wire        feed_done_words = feed_words_read[3];

    assign feed_read_req = feed_active && !feed_done_words && !feed_next_valid && !feed_read_out && !feed_data_due;
    assign feed_read_word = feed_words_read[2:0];
    assign feed_read_cluster = feed_cluster;

    reg  [12:0] feed_value;

    integer field;

    always @(*) begin
        feed_value = 13'd0;
        for (field = 0; field < 4; field = field + 1)
            if (feed_field == field)
                feed_value = feed_word[16*field +: 13];
    end
    wire [4:0]  feed_index = feed_symbol[4:0];
    wire        feed_word_free = !busy[feed_index[4:2]] || (feed_field != 2'd0);
    wire        feed_fire = feed_active && feed_word_valid && feed_word_free;
    wire        feed_last = feed_fire && (feed_field == 2'd3);

    always @(posedge clk) begin
        if (rst) begin
            feed_active <= 1'b0;
            feed_word_valid <= 1'b0;
            feed_next_valid <= 1'b0;
            feed_read_out <= 1'b0;
            feed_field <= 2'd0;
            feed_symbol <= 6'd0;
            feed_words_read <= 4'd0;
        end else begin
            if (feed_take) begin
                feed_active <= 1'b1;
                feed_field <= 2'd0;
                feed_symbol <= 6'd0;
                feed_words_read <= 4'd0;
                feed_word_valid <= 1'b0;
                feed_next_valid <= 1'b0;
                feed_read_out <= 1'b0;
            end else begin
                if (feed_grant) begin
                    feed_words_read <= feed_words_read + 4'd1;
                    feed_read_out <= 1'b1;
                end

                // word buffer
                if (feed_data_due) begin
                    feed_read_out <= 1'b0;
                    if (!feed_word_valid || feed_last) begin
                        feed_word <= ch_rdata;
                        feed_word_valid <= 1'b1;
                    end else begin
                        feed_next <= ch_rdata;
                        feed_next_valid <= 1'b1;
                    end
                end else if (feed_last) begin
                    feed_word <= feed_next;
                    feed_word_valid <= feed_next_valid;
                    feed_next_valid <= 1'b0;
                end

                if (feed_fire) begin
                    feed_field <= feed_field + 2'd1;
                    feed_symbol <= feed_symbol + 6'd1;
                    if (feed_symbol == 6'd31)
                        feed_active <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (feed_take) begin
            feed_cluster <= scanned_cluster;
            feed_total <= sum_acc;
            feed_largest <= max_index_acc;
        end
    end

    // ------------------------------------------------------------------
    // Divider operands
    // ------------------------------------------------------------------

    // Normalizing divides count * 4096 by the total. Loading divides
    // 2^(e+21) by the frequency, e being the frequency's top bit, for the
    // cluster being built, whose frequencies stay in value meanwhile.
    wire        load_fire;
    wire [12:0] load_value;
    wire [4:0]  load_index;
    wire [2:0]  load_cluster;
    reg  [3:0]  load_top_bit;

    integer b;

    always @(*) begin
        load_top_bit = 4'd0;
        for (b = 0; b < 13; b = b + 1)
            if (load_value[b])
                load_top_bit = b[3:0];
    end

    wire [5:0]  load_shift = {2'd0, load_top_bit} + 6'd21;
    wire [33:0] load_dividend = 34'd1 << load_shift;
    wire [33:0] norm_dividend = {10'd0, feed_value[11:0], 12'd0};

    // operands are registered before the divider's first stage
    reg         div_fire;
    reg  [33:0] div_dividend;
    reg  [12:0] div_divisor;
    reg  [8:0]  div_tag;

    always @(posedge clk) begin
        if (rst)
            div_fire <= 1'b0;
        else
            div_fire <= load_phase ? load_fire : feed_fire;
    end

    always @(posedge clk) begin
        div_dividend <= load_phase ? load_dividend : norm_dividend;
        div_divisor <= load_phase ? load_value : feed_total;
        div_tag <= load_phase ? {load_cluster, load_index, load_value != 13'd0} :
                                {feed_cluster, feed_index, feed_value != 13'd0};
    end

    wire        div_valid;
    wire [21:0] div_quotient;
    wire [12:0] div_divisor_out;
    wire        div_zero;
    wire [8:0]  div_tag_out;

    table_divider #(
        .TAG_WIDTH (9)
    ) u_divider (
        .clk          (clk),
        .rst          (rst),
        .scan_mode    (scan_mode),
        .in_valid     (div_fire),
        .in_dividend  (div_dividend),
        .in_divisor   (div_divisor),
        .in_tag       (div_tag),
        .out_valid    (div_valid),
        .out_quotient (div_quotient),
        .out_divisor  (div_divisor_out),
        .out_zero     (div_zero),
        .out_tag      (div_tag_out)
    );

    wire [2:0]  out_cluster = div_tag_out[8:6];
    wire [4:0]  out_symbol = div_tag_out[5:1];
    wire        out_nonzero = div_tag_out[0];

    // ==================================================================
    // Normalized frequencies back into u_chist
    // ==================================================================

    reg  [4:0]  out_largest;
    reg  [12:0] out_sum;
    reg  [3:0]  clusters_out;

    wire        norm_out = div_valid && norm_phase;
    wire [4:0]  largest_now = (out_symbol == 5'd0) ? feed_largest : out_largest;
    wire [12:0] norm_freq = !out_nonzero ? 13'd0 :
                            div_zero ? 13'd1 : div_quotient[12:0];
    wire [12:0] sum_before = (out_symbol == 5'd0) ? 13'd0 : out_sum;
    wire [12:0] sum_total = sum_before + norm_freq;
    reg  [12:0] largest_freq;

    wire [12:0] largest_old = (largest_now == out_symbol) ? norm_freq : largest_freq;

    // The remainder goes onto the largest symbol one cycle after the last
    // result, which is free because results of two clusters are at least
    // three cycles apart.
    reg         fix_valid;
    reg  [4:0]  fix_index;
    reg  [2:0]  fix_cluster;
    reg  [12:0] fix_old;
    reg  [12:0] fix_total;

    wire [12:0] largest_fixed = fix_old + 13'd4096 - fix_total;
    wire        norm_word_done = norm_out && (out_symbol[1:0] == 2'd3);
    wire        norm_cluster_done = norm_out && (out_symbol == 5'd31);

    always @(posedge clk) begin
        if (rst)
            fix_valid <= 1'b0;
        else
            fix_valid <= norm_cluster_done;
    end

    always @(posedge clk) begin
        if (norm_cluster_done) begin
            fix_index <= largest_now;
            fix_cluster <= out_cluster;
            fix_old <= largest_old;
            fix_total <= sum_total;
        end
    end

    always @(posedge clk) begin
        if (norm_out) begin
            out_sum <= sum_total;
            if (largest_now == out_symbol)
                largest_freq <= norm_freq;
            if (out_symbol == 5'd0)
                out_largest <= feed_largest;
        end
    end

    // writer: lowest dirty word first
    reg  [2:0] lowest_dirty;
    reg  [2:0] locked_word;

    integer w;

    always @(*) begin
        lowest_dirty = 3'd0;
        for (w = 7; w >= 0; w = w - 1)
            if (dirty[w])
                lowest_dirty = w[2:0];
    end

    wire [2:0] write_word = lock_valid ? locked_word : lowest_dirty;

    always @(posedge clk) begin
        locked_word <= write_word;
    end

    assign write_req = |dirty;
    assign write_addr = {half, dirty_cluster[write_word], write_word};
    assign write_data = {3'd0, value[{write_word, 2'd3}],
                         3'd0, value[{write_word, 2'd2}],
                         3'd0, value[{write_word, 2'd1}],
                         3'd0, value[{write_word, 2'd0}]};

    always @(posedge clk) begin
        if (rst) begin
            busy <= 8'd0;
            dirty <= 8'd0;
            clusters_out <= 4'd0;
        end else begin
            if (enter_norm)
                clusters_out <= 4'd0;
            else if (norm_cluster_done)
                clusters_out <= clusters_out + 4'd1;

            for (w = 0; w < 8; w = w + 1) begin
                if (norm_phase && feed_fire && (feed_field == 2'd0) && (feed_index[4:2] == w[2:0]))
                    busy[w] <= 1'b1;
                else if (write_grant && (write_word == w[2:0]))
                    busy[w] <= 1'b0;

                // The word of the largest symbol is held back until the
                // remainder has been added to it.
                if (norm_word_done && (out_symbol[4:2] == w[2:0]) && (largest_now[4:2] != w[2:0]))
                    dirty[w] <= 1'b1;
                else if (fix_valid && (fix_index[4:2] == w[2:0]))
                    dirty[w] <= 1'b1;
                else if (write_grant && (write_word == w[2:0]))
                    dirty[w] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (norm_word_done)
            dirty_cluster[out_symbol[4:2]] <= out_cluster;
        if (fix_valid)
            dirty_cluster[fix_index[4:2]] <= fix_cluster;
    end

    assign norm_done = norm_phase && (clusters_out == clusters) && (dirty == 8'd0) && !div_valid && !fix_valid;

    // ==================================================================
    // Alias table build
    // ==================================================================

    // The scan of the next cluster fills the staged copy while the current
    // cluster is built from the active one.
    wire [12:0] staged_value [0:31];
    wire [11:0] staged_base  [0:31];
    wire [31:0] staged_over;
    wire [31:0] staged_equal;
    wire [31:0] staged_under;
    reg         staged_one;
    reg  [4:0]  staged_one_index;
    reg  [2:0]  staged_cluster;
    reg         staged_valid;
    reg  [11:0] base_acc;

    reg  [31:0] over_mask;
    reg  [31:0] equal_mask;
    reg  [31:0] under_mask;
    reg         one_symbol;
    reg  [4:0]  one_symbol_index;

    reg         build_active;
    reg  [5:0]  build_count;
    reg  [2:0]  build_cluster;
    reg  [3:0]  clusters_built;

    wire        build_step;
    wire        last_step;
    wire        build_take;

    reg         donor_valid;
    reg  [4:0]  donor;
    reg         donor_equal;
    reg  [12:0] donor_cut;
    reg  [11:0] donor_base;
    reg         donor_full;

    reg         taker_valid;
    reg  [4:0]  taker;
    reg  [6:0]  taker_cut;

    reg         pend_valid;
    reg  [4:0]  pend;
    reg  [6:0]  pend_cut;

    // ------------------------------------------------------------------
    // Staged cutoffs and bases from the scan
    // ------------------------------------------------------------------

    wire [11:0] scan_base0 = first_word ? 12'd0 : base_acc;
    wire [11:0] scan_base1 = scan_base0 + scan_prefix1[11:0];
    wire [11:0] scan_base2 = scan_base0 + scan_prefix2[11:0];
    wire [11:0] scan_base3 = scan_base0 + scan_prefix3[11:0];
    wire [11:0] scan_base4 = scan_base0 + word_sum[11:0];
    wire        load_scan = scan_word_valid && load_phase;

    integer s;

    always @(posedge clk) begin
        if (rst) begin
            staged_valid <= 1'b0;
        end else begin
            if (load_phase && scan_finish)
                staged_valid <= 1'b1;
            else if (build_take)
                staged_valid <= 1'b0;
        end
    end

    wire stage_clk;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (load_scan),
        .test_enable (scan_mode),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        if (load_scan) begin
            base_acc <= scan_base4;
            staged_cluster <= scan_cluster;
            if (first_word)
                staged_one <= 1'b0;
            for (s = 0; s < 4; s = s + 1) begin
                if (scan_field[s] == 13'd4096) begin
                    staged_one <= 1'b1;
                    staged_one_index <= {scan_word_index, s[1:0]};
                end
            end
        end
    end

    wire [11:0] scan_base_at [0:3];

    assign scan_base_at[0] = scan_base0;
    assign scan_base_at[1] = scan_base1;
    assign scan_base_at[2] = scan_base2;
    assign scan_base_at[3] = scan_base3;

    genvar sw;
    genvar sf;

    generate
        for (sw = 0; sw < 8; sw = sw + 1) begin : g_staged
            wire word_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (load_scan && (scan_word_index == sw)),
                .test_enable (scan_mode),
                .gated_clk   (word_clk)
            );

            for (sf = 0; sf < 4; sf = sf + 1) begin : g_field
                reg [12:0] cut;
                reg [11:0] start;

                always @(posedge word_clk) begin
                    cut <= scan_field[sf];
                    start <= scan_base_at[sf];
                end

                assign staged_value[4*sw+sf] = cut;
                assign staged_base[4*sw+sf] = start;
                assign staged_over[4*sw+sf] = cut > 13'd128;
                assign staged_equal[4*sw+sf] = cut == 13'd128;
                assign staged_under[4*sw+sf] = cut < 13'd128;
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // First donor and taker, found during the scan
    // ------------------------------------------------------------------

    // The highest symbol of each kind is taken from the words as they
    // arrive, so that the next build can start in the cycle after the
    // previous one ends.
    reg         first_donor_valid;
    reg  [4:0]  first_donor;
    reg         first_donor_equal;
    reg  [12:0] first_donor_cut;
    reg  [11:0] first_donor_base;
    reg         first_taker_valid;
    reg  [4:0]  first_taker;
    reg  [6:0]  first_taker_cut;

    reg         word_donor_valid;
    reg  [1:0]  word_donor;
    reg         word_taker_valid;
    reg  [1:0]  word_taker;

    integer f;

    always @(*) begin
        word_donor_valid = 1'b0;
        word_donor = 2'd0;
        word_taker_valid = 1'b0;
        word_taker = 2'd0;
        for (f = 0; f < 4; f = f + 1) begin
            if (scan_field[f] >= 13'd128) begin
                word_donor_valid = 1'b1;
                word_donor = f[1:0];
            end else begin
                word_taker_valid = 1'b1;
                word_taker = f[1:0];
            end
        end
    end

    always @(posedge stage_clk) begin
        if (load_scan) begin
            if (first_word)
                first_donor_valid <= 1'b0;
            if (first_word)
                first_taker_valid <= 1'b0;
            if (word_donor_valid) begin
                first_donor_valid <= 1'b1;
                first_donor <= {scan_word_index, word_donor};
                first_donor_equal <= (scan_field[word_donor] == 13'd128);
                first_donor_cut <= scan_field[word_donor];
                first_donor_base <= scan_base_at[word_donor];
            end
            if (word_taker_valid) begin
                first_taker_valid <= 1'b1;
                first_taker <= {scan_word_index, word_taker};
                first_taker_cut <= scan_field[word_taker][6:0];
            end
        end
    end

    // ------------------------------------------------------------------
    // Next donor and next taker
    // ------------------------------------------------------------------

    wire [31:0] piece_mask = over_mask | equal_mask;
    wire [31:0] donor_rest = donor_valid ? (piece_mask & ~(32'd1 << donor)) : piece_mask;
    wire [31:0] taker_rest = taker_valid ? (under_mask & ~(32'd1 << taker)) : under_mask;

    // The highest remaining symbol of each kind is found as a one-hot
    // vector over an OR tree of the bits above it, and its value and base
    // are picked with AND-OR gates, to avoid a 32-deep priority chain in
    // front of a binary multiplexer.
    reg  [31:0] donor_above;
    reg  [31:0] taker_above;
    reg  [31:0] donor_pick;
    reg  [31:0] taker_pick;
    reg  [4:0]  donor_next;
    reg  [4:0]  taker_next;
    reg  [12:0] donor_next_cut;
    reg  [11:0] donor_next_base;
    reg         donor_next_equal;
    reg  [6:0]  taker_next_cut;

    wire        donor_next_valid = |donor_rest;
    wire        taker_next_valid = |taker_rest;

    integer j;
    integer span;

    always @(*) begin
        donor_above = {1'b0, donor_rest[31:1]};
        taker_above = {1'b0, taker_rest[31:1]};
        for (span = 1; span < 32; span = span * 2) begin
            donor_above = donor_above | (donor_above >> span);
            taker_above = taker_above | (taker_above >> span);
        end
        donor_pick = donor_rest & ~donor_above;
        taker_pick = taker_rest & ~taker_above;

        // an empty set picks symbol 0
        donor_pick[0] = !donor_above[0];
        taker_pick[0] = !taker_above[0];

        donor_next = 5'd0;
        taker_next = 5'd0;
        donor_next_cut = 13'd0;
        donor_next_base = 12'd0;
        donor_next_equal = 1'b0;
        taker_next_cut = 7'd0;
        for (j = 0; j < 32; j = j + 1) begin
            donor_next = donor_next | (donor_pick[j] ? j[4:0] : 5'd0);
            taker_next = taker_next | (taker_pick[j] ? j[4:0] : 5'd0);
            donor_next_cut = donor_next_cut | (donor_pick[j] ? value[j] : 13'd0);
            donor_next_base = donor_next_base | (donor_pick[j] ? base[j] : 12'd0);
            donor_next_equal = donor_next_equal | (donor_pick[j] & equal_mask[j]);
            taker_next_cut = taker_next_cut | (taker_pick[j] ? value[j][6:0] : 7'd0);
        end
    end

    // ------------------------------------------------------------------
    // One piece a cycle
    // ------------------------------------------------------------------

    assign build_step = build_active && !build_count[5];
    assign last_step = build_step && (build_count == 6'd31);
    assign build_take = load_phase && staged_valid && (!build_active || last_step);
    wire        use_pend = pend_valid;
    wire [4:0]  take_index = use_pend ? pend : taker;
    wire [6:0]  take_cut = use_pend ? pend_cut : taker_cut;
    wire [12:0] donor_new = donor_cut + {6'd0, take_cut} - 13'd128;
    wire        donor_below = donor_new < 13'd128;
    wire        donor_exact = donor_new == 13'd128;
    wire        donation = build_step && !one_symbol && !donor_full && !donor_equal;
    wire        advance = build_step && !one_symbol &&
                          (donor_full || donor_equal || (donation && donor_below));

    always @(posedge clk) begin
        if (rst) begin
            build_active <= 1'b0;
            build_count <= 6'd0;
            clusters_built <= 4'd0;
            donor_valid <= 1'b0;
            donor_full <= 1'b0;
            taker_valid <= 1'b0;
            pend_valid <= 1'b0;
        end else begin
            if (enter_load)
                clusters_built <= 4'd0;
            else if (last_step)
                clusters_built <= clusters_built + 4'd1;

            if (build_step) begin
                build_count <= build_count + 6'd1;

                if (donation) begin
                    if (!use_pend) begin
                        taker_valid <= taker_next_valid;
                        taker <= taker_next;
                        taker_cut <= taker_next_cut;
                    end
                    pend_valid <= 1'b0;
                    if (donor_below) begin
                        pend_valid <= 1'b1;
                        pend <= donor;
                        pend_cut <= donor_new[6:0];
                    end else if (donor_exact) begin
                        donor_full <= 1'b1;
                    end else begin
                        donor_cut <= donor_new;
                    end
                end

                if (advance) begin
                    donor_full <= 1'b0;
                    donor_valid <= donor_next_valid;
                    donor <= donor_next;
                    donor_equal <= donor_next_equal;
                    donor_cut <= donor_next_cut;
                    donor_base <= donor_next_base;
                end
            end else if (build_count[5]) begin
                build_active <= 1'b0;
            end

            if (build_take) begin
                build_active <= 1'b1;
                build_count <= 6'd0;
                build_cluster <= staged_cluster;
                donor_valid <= first_donor_valid;
                donor <= first_donor;
                donor_equal <= first_donor_equal;
                donor_cut <= first_donor_cut;
                donor_base <= first_donor_base;
                donor_full <= 1'b0;
                taker_valid <= first_taker_valid;
                taker <= first_taker;
                taker_cut <= first_taker_cut;
                pend_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Active arrays
    // ------------------------------------------------------------------

    wire active_clk;

    clock_gate u_active_gate (
        .clk         (clk),
        .enable      (build_take | build_step),
        .test_enable (scan_mode),
        .gated_clk   (active_clk)
    );

    always @(posedge active_clk) begin
        if (build_take) begin
            one_symbol <= staged_one;
            one_symbol_index <= staged_one_index;
        end

        for (s = 0; s < 32; s = s + 1) begin
            if (build_take) begin
                over_mask[s] <= staged_over[s];
                equal_mask[s] <= staged_equal[s];
                under_mask[s] <= staged_under[s];
            end else if (build_step) begin
                if (advance && donor_valid && (donor == s[4:0])) begin
                    over_mask[s] <= 1'b0;
                    equal_mask[s] <= 1'b0;
                end
                if (donation && !use_pend && (taker == s[4:0]))
                    under_mask[s] <= 1'b0;
            end
        end
    end

    wire base_clk;

    clock_gate u_base_gate (
        .clk         (clk),
        .enable      (build_take),
        .test_enable (scan_mode),
        .gated_clk   (base_clk)
    );

    always @(posedge base_clk) begin
        for (s = 0; s < 32; s = s + 1)
            base[s] <= staged_base[s];
    end

    genvar vs;

    generate
        for (vs = 0; vs < 32; vs = vs + 1) begin : g_value
            wire fix = fix_valid && (fix_index == vs);
            wire hit = norm_out && (out_symbol == vs);
            wire value_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (build_take | hit | fix),
                .test_enable (scan_mode),
                .gated_clk   (value_clk)
            );

            reg [12:0] held;

            always @(posedge value_clk) begin
                if (build_take)
                    held <= staged_value[vs];
                else if (fix)
                    held <= largest_fixed;
                else
                    held <= norm_freq;
            end

            assign value[vs] = held;
        end
    endgenerate

    // ------------------------------------------------------------------
    // u_alias and piece register writes
    // ------------------------------------------------------------------

    // The step's operands are registered and the piece is formed in the
    // next cycle, so that its additions stay out of the donor update.
    reg         piece_valid;
    reg         piece_one;
    reg         piece_whole;
    reg  [4:0]  piece_count;
    reg  [2:0]  piece_cluster;
    reg  [4:0]  piece_donor;
    reg  [4:0]  piece_one_index;
    reg  [11:0] piece_base;
    reg  [11:0] piece_new;
    reg  [4:0]  piece_take_index;
    reg  [6:0]  piece_take_cut;

    always @(posedge clk) begin
        if (rst)
            piece_valid <= 1'b0;
        else
            piece_valid <= build_step;
    end

    always @(posedge clk) begin
        if (build_step) begin
            piece_one <= one_symbol;
            piece_whole <= donor_full || donor_equal;
            piece_count <= build_count[4:0];
            piece_cluster <= build_cluster;
            piece_donor <= donor;
            piece_one_index <= one_symbol_index;
            piece_base <= donor_base;
            piece_new <= donor_new[11:0];
            piece_take_index <= take_index;
            piece_take_cut <= take_cut;
        end
    end

    reg  [11:0] piece_bound;
    reg  [11:0] piece_delta;
    reg  [4:0]  piece_symbol;

    always @(*) begin
        if (piece_one) begin
            piece_bound = {~piece_count, 7'd0};
            piece_delta = 12'd0;
            piece_symbol = piece_one_index;
        end else if (piece_whole) begin
            piece_bound = piece_base;
            piece_delta = {piece_donor, 7'd0};
            piece_symbol = piece_donor;
        end else begin
            piece_bound = piece_base + piece_new;
            piece_delta = {piece_take_index, 7'd0} + {5'd0, piece_take_cut} - piece_new;
            piece_symbol = piece_donor;
        end
    end

    // An alias entry holds the piece's slot offset and its symbol, which
    // tells the encoder whether a point lies in a lower symbol's piece.
    always @(posedge clk) begin
        if (rst) begin
            tl_al_we <= 1'b0;
            tl_pc_shift <= 1'b0;
        end else begin
            tl_al_we <= piece_valid;
            tl_pc_shift <= piece_valid;
        end
    end

    always @(posedge clk) begin
        if (piece_valid) begin
            tl_al_addr <= {piece_cluster, piece_count};
            tl_al_wdata <= {15'd0, piece_symbol, piece_delta};
            tl_pc_cluster <= piece_cluster;
            tl_pc_bound <= piece_bound;
        end
    end

    // ==================================================================
    // Loading: scans and reciprocal feeds run ahead of the builds
    // ==================================================================

    reg  [3:0] load_out_clusters;
    reg  [5:0] load_count;

    wire load_scan_start = load_phase && !scan_active && !staged_valid && (next_scan < clusters);

    assign scan_start = norm_scan_start || load_scan_start;

    // one reciprocal a cycle from the cutoffs, which stay as loaded
    // while the build keeps its running values in registers
    assign load_fire = build_active && !load_count[5];
    assign load_index = load_count[4:0];
    assign load_value = value[load_count[4:0]];
    assign load_cluster = build_cluster;

    always @(posedge clk) begin
        if (rst)
            load_count <= 6'd0;
        else if (build_take)
            load_count <= 6'd0;
        else if (load_fire)
            load_count <= load_count + 6'd1;
    end

    // ------------------------------------------------------------------
    // u_freq entries
    // ------------------------------------------------------------------

    reg  [11:0] freq_base;
    reg  [3:0]  out_top_bit;

    always @(*) begin
        out_top_bit = 4'd0;
        for (b = 0; b < 13; b = b + 1)
            if (div_divisor_out[b])
                out_top_bit = b[3:0];
    end

    wire        load_out = div_valid && load_phase;
    wire [11:0] freq_base_now = (out_symbol == 5'd0) ? 12'd0 : freq_base;
    wire [21:0] freq_recip = out_nonzero ? div_quotient : 22'd0;

    always @(posedge clk) begin
        if (rst) begin
            tl_fq_we <= 1'b0;
            load_out_clusters <= 4'd0;
        end else begin
            tl_fq_we <= load_out;
            if (enter_load)
                load_out_clusters <= 4'd0;
            else if (load_out && (out_symbol == 5'd31))
                load_out_clusters <= load_out_clusters + 4'd1;
        end
    end

    // entry: base, shift, reciprocal, frequency
    always @(posedge clk) begin
        if (load_out) begin
            freq_base <= freq_base_now + div_divisor_out[11:0];
            tl_fq_addr <= {out_cluster, out_symbol};
            tl_fq_wdata <= {13'd0, freq_base_now, out_top_bit, freq_recip, div_divisor_out};
        end
    end

    assign load_done = load_phase && (load_out_clusters == clusters) && (clusters_built == clusters) &&
                       !piece_valid && !tl_fq_we && !tl_al_we;

endmodule
