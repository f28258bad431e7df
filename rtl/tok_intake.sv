// ----------------------------------------------------------------------
// tok_intake.sv  Token link intake and tile framing
// ----------------------------------------------------------------------

module tok_intake (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_mode,

    input  wire        tok_valid,
    output wire        tok_ready,
    input  wire [31:0] tok_data,

    output reg         ln_valid0,
    output reg         ln_valid1,
    output reg  [7:0]  ln_addr,
    output reg  [1:0]  ln_field,
    output reg         ln_set,
    input  wire        ln_clearing0,
    input  wire        ln_clearing1,

    output reg         st_valid,
    output reg  [10:0] st_pos,
    output reg  [30:0] st_entry,
    output reg         st_half,
    output reg         st_close,
    output reg  [2:0]  st_close_group,
    output reg  [8:0]  st_close_len,
    output reg         st_tile_end,
    input  wire        st_rd_active,
    input  wire        st_rd_half,
    input  wire [11:0] st_rd_free,
    input  wire [1:0]  st_pending,

    output wire        tile_valid,
    input  wire        tile_ready,
    output wire        tile_set,
    output reg  [15:0] tile_tileno,
    output wire [7:0]  tile_status,
    output wire [3:0]  tile_limit,
    input  wire        set_release,
    input  wire        set_release_idx
);

    // Tile status is settled one cycle after the tile's last word, so the
    // wait is one cycle shorter and the hand-over keeps its old cycle.
    localparam DRAIN_CYCLES = 3'd6;

    // ------------------------------------------------------------------
    // Word decode
    // ------------------------------------------------------------------

    // tok_data arrives late in the cycle. The word only selects among
    // outcomes that are prepared from registers, and everything else is
    // done one cycle later from registered event flags.
    wire [4:0] word_ctx = tok_data[31:27];
    wire [4:0] word_sym = tok_data[26:22];
    wire [4:0] word_count = tok_data[21:17];
    wire       word_end = tok_data[16];
    wire [3:0] word_limit = tok_data[3:0];

    wire is_config = &word_count;
    wire is_token = !word_count[4] || word_count[3:0] == 4'd0;
    wire is_reserved = !is_config && !is_token;
    wire ctx_limit = word_ctx == 5'd0;
    wire ctx_tile_end = word_ctx == 5'd1;
    wire limit_ok = word_limit != 4'd0 && (!word_limit[3] || word_limit[2:0] == 3'd0);

    wire accept = tok_valid && tok_ready;
    wire take_token = accept && is_token;

    // ------------------------------------------------------------------
    // Position state
    // ------------------------------------------------------------------

    reg [2:0] group;
    reg [7:0] index;
    reg       half;
    reg       lane_next;

    wire tile_initial = group == 3'd0 && index == 8'd0;
    wire group_full = index == 8'd255;
    wire group_last = group == 3'd7;

    // outcome of the word, one-hot or none
    wire closing = (is_token && (word_end || group_full)) || (is_reserved && word_end);
    wire end_command = is_config && ctx_tile_end && !tile_initial;
    wire do_tile = accept && ((closing && group_last) || end_command);
    wire do_group = accept && closing && !group_last;
    wire do_step = accept && is_token && !word_end && !group_full;

    wire [2:0] group_step = group + 3'd1;
    wire [7:0] index_step = index + 8'd1;
    wire [8:0] length_step = {1'b0, index} + 9'd1;

    always @(posedge clk) begin
        if (rst) begin
            group <= 3'd0;
            index <= 8'd0;
            half <= 1'b0;
            lane_next <= 1'b0;
        end else begin
            if (do_tile) begin
                group <= 3'd0;
                index <= 8'd0;
                half <= !half;
                lane_next <= 1'b0;
            end else begin
                if (do_group) begin
                    group <= group_step;
                    index <= 8'd0;
                end
                if (do_step)
                    index <= index_step;
                if (take_token)
                    lane_next <= !lane_next;
            end
        end
    end

    // ------------------------------------------------------------------
    // Lane and store events
    // ------------------------------------------------------------------

    wire event_clk;

    clock_gate u_event_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_mode),
        .gated_clk   (event_clk)
    );

    reg       event_reserved;
    reg       event_overflow;
    reg       event_bad_config;
    reg       event_limit;
    reg       event_limit_initial;
    reg [3:0] event_limit_value;

    always @(posedge clk) begin
        if (rst) begin
            ln_valid0 <= 1'b0;
            ln_valid1 <= 1'b0;
            st_valid <= 1'b0;
            st_close <= 1'b0;
            st_tile_end <= 1'b0;
            event_reserved <= 1'b0;
            event_overflow <= 1'b0;
            event_bad_config <= 1'b0;
            event_limit <= 1'b0;
            event_limit_initial <= 1'b0;
        end else begin
            ln_valid0 <= take_token && !lane_next;
            ln_valid1 <= take_token && lane_next;
            st_valid <= take_token;
            st_close <= do_tile || do_group;
            st_tile_end <= do_tile;
            event_reserved <= accept && is_reserved;
            event_overflow <= take_token && group_full && !word_end;
            event_bad_config <= accept && is_config && !ctx_tile_end && !(ctx_limit && limit_ok);
            event_limit <= accept && is_config && ctx_limit && limit_ok;
            event_limit_initial <= accept && is_config && ctx_limit && limit_ok && tile_initial;
        end
    end

    always @(posedge event_clk) begin
        ln_addr <= {word_ctx, word_sym[4:2]};
        ln_field <= word_sym[1:0];
        ln_set <= half;
        st_pos <= {group, index};
        st_entry <= {tok_data[31:17], tok_data[15:0]};
        st_half <= half;
        st_close_group <= group;
        st_close_len <= is_token ? length_step : {1'b0, index};
        event_limit_value <= word_limit;
    end

    // ------------------------------------------------------------------
    // Tile status and limits
    // ------------------------------------------------------------------

    reg [2:0] status;
    reg [3:0] limit_open;
    reg [3:0] limit_pending;

    wire [2:0] status_next = status | {event_bad_config, event_overflow, event_reserved};
    wire       tile_closed = st_tile_end;
    wire       closed_half = st_half;

    always @(posedge clk) begin
        if (rst) begin
            status <= 3'd0;
            limit_open <= 4'd8;
            limit_pending <= 4'd8;
        end else begin
            if (event_limit)
                limit_pending <= event_limit_value;

            // A limit written before the tile's first event still applies to it
            if (event_limit_initial)
                limit_open <= event_limit_value;
            if (tile_closed) begin
                status <= 3'd0;
                limit_open <= limit_pending;
            end else begin
                status <= status_next;
            end
        end
    end

    // ------------------------------------------------------------------
    // Set ownership and hand-over
    // ------------------------------------------------------------------

    reg [1:0] set_busy;
    reg [1:0] set_handed;
    reg [2:0] set_wait0;
    reg [2:0] set_wait1;
    reg [2:0] set_status0;
    reg [2:0] set_status1;
    reg [3:0] set_limit0;
    reg [3:0] set_limit1;

    wire hand_set = tile_tileno[0];
    wire hand_wait_zero = hand_set ? set_wait1 == 3'd0 : set_wait0 == 3'd0;

    assign tile_valid = set_busy[hand_set] && !set_handed[hand_set] && hand_wait_zero;
    assign tile_set = hand_set;
    assign tile_status = {5'd0, hand_set ? set_status1 : set_status0};
    assign tile_limit = hand_set ? set_limit1 : set_limit0;

    wire handover = tile_valid && tile_ready;

    always @(posedge clk) begin
        if (rst) begin
            set_busy <= 2'b00;
            set_handed <= 2'b00;
            set_wait0 <= 3'd0;
            set_wait1 <= 3'd0;
            tile_tileno <= 16'd0;
        end else begin
            if (set_wait0 != 3'd0)
                set_wait0 <= set_wait0 - 3'd1;
            if (set_wait1 != 3'd0)
                set_wait1 <= set_wait1 - 3'd1;

            if (tile_closed && !closed_half) begin
                set_busy[0] <= 1'b1;
                set_wait0 <= DRAIN_CYCLES;
            end
            if (tile_closed && closed_half) begin
                set_busy[1] <= 1'b1;
                set_wait1 <= DRAIN_CYCLES;
            end

            if (handover) begin
                set_handed[hand_set] <= 1'b1;
                tile_tileno <= tile_tileno + 16'd1;
            end

            if (set_release) begin
                set_busy[set_release_idx] <= 1'b0;
                set_handed[set_release_idx] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (tile_closed && !closed_half) begin
            set_status0 <= status_next;
            set_limit0 <= limit_open;
        end
        if (tile_closed && closed_half) begin
            set_status1 <= status_next;
            set_limit1 <= limit_open;
        end
    end

    // ------------------------------------------------------------------
    // Link ready
    // ------------------------------------------------------------------

    // The next word's slot is checked for every position that this cycle's
    // word can lead to. The checks and the word's outcome are registered
    // apart and combined behind the flops, so that no compare lies behind
    // the late tok_data.
    wire [10:0] pos_now = {group, index};
    wire [10:0] pos_step = pos_now + 11'd1;
    wire [10:0] pos_group = {group_step, 8'd0};
    wire reading_half = st_rd_active && st_rd_half == half;
    wire free_now = !reading_half || {1'b0, pos_now} < st_rd_free;
    wire free_step = !reading_half || {1'b0, pos_step} < st_rd_free;
    wire free_group = !reading_half || {1'b0, pos_group} < st_rd_free;
    wire set_ok = !ln_clearing0 && !ln_clearing1 && !set_busy[half] && !st_pending[half];

    wire ready_hold = set_ok && free_now;
    wire ready_step = set_ok && free_step;
    wire ready_group = set_ok && free_group;

    reg ready_if_hold;
    reg ready_if_step;
    reg ready_if_group;
    reg chose_group;
    reg chose_step;

    always @(posedge clk) begin
        if (rst) begin
            ready_if_hold <= 1'b0;
            ready_if_step <= 1'b0;
            ready_if_group <= 1'b0;
            chose_group <= 1'b0;
            chose_step <= 1'b0;
        end else begin
            ready_if_hold <= ready_hold;
            ready_if_step <= ready_step;
            ready_if_group <= ready_group;
            chose_group <= do_group;
            chose_step <= do_step;
        end
    end

    wire ready_reg = st_tile_end ? 1'b0 : chose_group ? ready_if_group : chose_step ? ready_if_step : ready_if_hold;

    // The link is closed from the first cycle of reset, not one cycle later,
    // so that no word is taken by logic that is being reset.
    assign tok_ready = ready_reg && !rst;

endmodule
