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

    localparam DRAIN_CYCLES = 3'd7;

    // ------------------------------------------------------------------
    // Word decode
    // ------------------------------------------------------------------

    wire [4:0] word_ctx = tok_data[31:27];
    wire [4:0] word_sym = tok_data[26:22];
    wire [4:0] word_count = tok_data[21:17];
    wire       word_end = tok_data[16];
    wire [3:0] word_limit = tok_data[3:0];

    wire is_config = word_count == 5'd31;
    wire is_token = word_count <= 5'd16;
    wire is_reserved = !is_config && !is_token;
    wire limit_ok = word_limit != 4'd0 && word_limit <= 4'd8;

    wire accept = tok_valid && tok_ready;
    wire take_token = accept && is_token;
    wire take_reserved = accept && is_reserved;
    wire take_config = accept && is_config;
    wire take_limit = take_config && word_ctx == 5'd0 && limit_ok;
    wire take_tile_end = take_config && word_ctx == 5'd1;
    wire bad_config = take_config && (word_ctx > 5'd1 || (word_ctx == 5'd0 && !limit_ok));

    // ------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------

    reg [15:0] tileno;
    reg [2:0]  group;
    reg [7:0]  index;
    reg [2:0]  status;
    reg [3:0]  limit_open;
    reg [3:0]  limit_pending;
    reg        lane_next;

    wire tile_initial = group == 3'd0 && index == 8'd0;
    wire group_full = index == 8'd255;
    wire close_token = take_token && (word_end || group_full);
    wire close_reserved = take_reserved && word_end;
    wire end_command = take_tile_end && !tile_initial;
    wire close_group = close_token || close_reserved || end_command;
    wire tile_done = (close_group && group == 3'd7) || end_command;
    wire [8:0] close_len = take_token ? {1'b0, index} + 9'd1 : {1'b0, index};
    wire [2:0] status_next = status | {bad_config, take_token && group_full && !word_end, take_reserved};
    wire half = tileno[0];

    always @(posedge clk) begin
        if (rst) begin
            tileno <= 16'd0;
            group <= 3'd0;
            index <= 8'd0;
            status <= 3'd0;
            limit_open <= 4'd8;
            limit_pending <= 4'd8;
            lane_next <= 1'b0;
        end else begin
            if (take_limit)
                limit_pending <= word_limit;

            // A limit written before the tile's first event still applies to it
            if (take_limit && tile_initial)
                limit_open <= word_limit;
            if (take_token)
                lane_next <= !lane_next;
            if (tile_done) begin
                tileno <= tileno + 16'd1;
                group <= 3'd0;
                index <= 8'd0;
                status <= 3'd0;
                limit_open <= limit_pending;
                lane_next <= 1'b0;
            end else if (close_group) begin
                group <= group + 3'd1;
                index <= 8'd0;
                status <= status_next;
            end else begin
                if (take_token)
                    index <= index + 8'd1;
                status <= status_next;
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

    always @(posedge clk) begin
        if (rst) begin
            ln_valid0 <= 1'b0;
            ln_valid1 <= 1'b0;
            st_valid <= 1'b0;
            st_close <= 1'b0;
            st_tile_end <= 1'b0;
        end else begin
            ln_valid0 <= take_token && !lane_next;
            ln_valid1 <= take_token && lane_next;
            st_valid <= take_token;
            st_close <= close_group;
            st_tile_end <= tile_done;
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
        st_close_len <= close_len;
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

            if (tile_done && !half) begin
                set_busy[0] <= 1'b1;
                set_wait0 <= DRAIN_CYCLES;
            end
            if (tile_done && half) begin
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
        if (tile_done && !half) begin
            set_status0 <= status_next;
            set_limit0 <= limit_open;
        end
        if (tile_done && half) begin
            set_status1 <= status_next;
            set_limit1 <= limit_open;
        end
    end

    // ------------------------------------------------------------------
    // Link ready
    // ------------------------------------------------------------------

    // tok_ready is registered, so the next word's slot is checked here for
    // every position that this cycle's word can lead to. The checks depend
    // on registers only, and the word just picks one of them, because
    // tok_data arrives late in the cycle.
    wire [10:0] pos_now = {group, index};
    wire [10:0] pos_step = pos_now + 11'd1;
    wire [10:0] pos_group = {group + 3'd1, 8'd0};
    wire reading_half = st_rd_active && st_rd_half == half;
    wire free_now = !reading_half || {1'b0, pos_now} < st_rd_free;
    wire free_step = !reading_half || {1'b0, pos_step} < st_rd_free;
    wire free_group = !reading_half || {1'b0, pos_group} < st_rd_free;
    wire set_ok = !ln_clearing0 && !ln_clearing1 && !set_busy[half] && !st_pending[half];

    wire ready_hold = set_ok && free_now;
    wire ready_step = set_ok && free_step;
    wire ready_group = set_ok && free_group;

    reg ready_next;

    always @(*) begin
        if (!accept)
            ready_next = ready_hold;
        else if (tile_done)
            ready_next = 1'b0;
        else if (close_group)
            ready_next = ready_group;
        else if (take_token)
            ready_next = ready_step;
        else
            ready_next = ready_hold;
    end

    reg ready_reg;

    always @(posedge clk) begin
        if (rst)
            ready_reg <= 1'b0;
        else
            ready_reg <= ready_next;
    end

    // The link is closed from the first cycle of reset, not one cycle later,
    // so that no word is taken by logic that is being reset.
    assign tok_ready = ready_reg && !rst;

endmodule
