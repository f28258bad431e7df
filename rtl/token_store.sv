// ----------------------------------------------------------------------
// token_store.sv  Striped token buffer with read-ahead
// ----------------------------------------------------------------------

module token_store (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_mode,

    input  wire        st_valid,
    input  wire [10:0] st_pos,
    input  wire [30:0] st_entry,
    input  wire        st_half,
    input  wire        st_close,
    input  wire [2:0]  st_close_group,
    input  wire [8:0]  st_close_len,
    input  wire        st_tile_end,
    output reg         st_rd_active,
    output reg         st_rd_half,
    output reg  [11:0] st_rd_free,
    output reg  [1:0]  st_pending,

    output wire        ts_valid,
    input  wire        ts_ready,
    output wire        ts_empty,
    output wire        ts_last,
    output wire        ts_half,
    output wire [30:0] ts_entry,

    output wire        b0_ce,
    output wire        b0_we,
    output wire [10:0] b0_addr,
    output wire [38:0] b0_wdata,
    input  wire [38:0] b0_rdata,

    output wire        b1_ce,
    output wire        b1_we,
    output wire [10:0] b1_addr,
    output wire [38:0] b1_wdata,
    input  wire [38:0] b1_rdata
);

    // ------------------------------------------------------------------
    // Slot transforms
    // ------------------------------------------------------------------

    // Generation m of a half keeps position p in slot Q^m(p), a right
    // rotation by amount and an XOR mask. Writes of generation m use Q^m and
    // reads of generation m use Q^(m+1), which is the write transform of the
    // half once generation m is complete.
    reg [3:0]  write_amount0;
    reg [3:0]  write_amount1;
    reg [10:0] write_mask0;
    reg [10:0] write_mask1;

    function [10:0] rotate;
        input [10:0] value;
        input [3:0]  amount;
        reg   [21:0] doubled;
        begin
            doubled = {value, value} >> amount;
            rotate = doubled[10:0];
        end
    endfunction

    function [3:0] next_amount;
        input [3:0] amount;
        begin
            next_amount = amount >= 4'd8 ? amount - 4'd8 : amount + 4'd3;
        end
    endfunction

    function [10:0] next_mask;
        input [10:0] mask;
        begin
            next_mask = {mask[2:0], mask[10:3]} ^ 11'h0ff;
        end
    endfunction

    // ------------------------------------------------------------------
    // Write stage
    // ------------------------------------------------------------------

    wire [4:0]  raw_count = st_entry[20:16];
    wire [15:0] raw_mask = raw_count[4] ? 16'hffff : (16'd1 << raw_count[3:0]) - 16'd1;
    wire [3:0]  write_amount = st_half ? write_amount1 : write_amount0;
    wire [10:0] write_mask = st_half ? write_mask1 : write_mask0;
    wire [10:0] pos_slot = rotate(st_pos, write_amount) ^ write_mask;

    reg        write_valid;
    reg        write_bank;
    reg        write_half;
    reg [10:1] write_slot;
    reg [30:0] write_entry;
    reg        landing;
    reg        landing_half;

    wire write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (st_valid),
        .test_enable (scan_mode),
        .gated_clk   (write_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
            landing <= 1'b0;
        end else begin
            write_valid <= st_valid;
            landing <= st_tile_end;
        end
    end

    always @(posedge clk) begin
        if (st_tile_end)
            landing_half <= st_half;
    end

    always @(posedge write_clk) begin
        write_bank <= ^st_pos;
        write_half <= st_half;
        write_slot <= pos_slot[10:1];
        write_entry <= {st_entry[30:16], st_entry[15:0] & raw_mask};
    end

    // ------------------------------------------------------------------
    // Pending tiles
    // ------------------------------------------------------------------

    reg [71:0] pending_len0;
    reg [71:0] pending_len1;
    reg [8:0]  pending_max0;
    reg [8:0]  pending_max1;
    reg [1:0]  landed;

    reg        next_half;
    wire       start = !st_rd_active && landed[next_half];
    wire [8:0] start_max = next_half ? pending_max1 : pending_max0;
    wire [8:0] start_rounds = 9'd256 - start_max;
    wire [11:0] start_step = start_max == 9'd0 ? 12'd2047 : {start_rounds, 3'd0};

    integer group;

    always @(posedge clk) begin
        if (rst) begin
            pending_len0 <= 72'd0;
            pending_len1 <= 72'd0;
            pending_max0 <= 9'd0;
            pending_max1 <= 9'd0;
            st_pending <= 2'b00;
            landed <= 2'b00;
        end else begin
            // Constant part-selects only: a variable-offset part-select
            // write is misread in the Verilog that Yosys writes back.
            for (group = 0; group < 8; group = group + 1)
                if (st_close && !st_half && st_close_group == group)
                    pending_len0[9*group +: 9] <= st_close_len;
            if (st_close && !st_half) begin
                if (st_close_len > pending_max0)
                    pending_max0 <= st_close_len;
            end
            for (group = 0; group < 8; group = group + 1)
                if (st_close && st_half && st_close_group == group)
                    pending_len1[9*group +: 9] <= st_close_len;
            if (st_close && st_half) begin
                if (st_close_len > pending_max1)
                    pending_max1 <= st_close_len;
            end
            if (st_tile_end)
                st_pending[st_half] <= 1'b1;
            if (landing)
                landed[landing_half] <= 1'b1;
            if (start && !next_half) begin
                pending_len0 <= 72'd0;
                pending_max0 <= 9'd0;
            end
            if (start && next_half) begin
                pending_len1 <= 72'd0;
                pending_max1 <= 9'd0;
            end
            if (start) begin
                st_pending[next_half] <= 1'b0;
                landed[next_half] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Transform updates
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            write_amount0 <= 4'd0;
            write_amount1 <= 4'd0;
            write_mask0 <= 11'd0;
            write_mask1 <= 11'd0;
        end else begin
            if (st_tile_end && !st_half) begin
                write_amount0 <= next_amount(write_amount0);
                write_mask0 <= next_mask(write_mask0);
            end
            if (st_tile_end && st_half) begin
                write_amount1 <= next_amount(write_amount1);
                write_mask1 <= next_mask(write_mask1);
            end
        end
    end

    // ------------------------------------------------------------------
    // Read-ahead window
    // ------------------------------------------------------------------

    localparam DEPTH = 8;

    integer k;

    reg [11:0]      head;
    reg [11:0]      alloc;
    reg [71:0]      read_len;
    reg [3:0]       read_amount;
    reg [10:0]      read_mask;
    reg [DEPTH-1:0] used;
    reg [DEPTH-1:0] issued;
    reg [DEPTH-1:0] filled;
    reg [DEPTH-1:0] empty;
    reg [DEPTH-1:0] bank;
    reg [10:1]      slot [0:DEPTH-1];
    wire [30:0]     data [0:DEPTH-1];

    wire [2:0] head_entry = head[2:0];
    wire [5:0] data_entry;
    wire [2:0] alloc_entry = alloc[2:0];

    assign ts_valid = st_rd_active && used[head_entry] && filled[head_entry];
    assign ts_empty = empty[head_entry];
    assign ts_last = head == 12'd2047;
    assign ts_half = st_rd_half;
    wire [30:0] entry_low = data[data_entry[2:0]];
    wire [30:0] entry_high = data[data_entry[5:3]];

    assign ts_entry = empty[head_entry] ? 31'd0 : {entry_high[30:16], entry_low[15:0]};

    wire consume = ts_valid && ts_ready;

    // The entry at alloc is still in use exactly when the window is full,
    // which avoids a subtract of the two step counters.
    reg alloc_busy;

    always @(*) begin
        alloc_busy = 1'b0;
        for (k = 0; k < DEPTH; k = k + 1)
            if (alloc_entry == k)
                alloc_busy = used[k];
    end

    wire alloc_now = st_rd_active && !alloc[11] && (!alloc_busy || consume);

    wire [2:0]  alloc_group = alloc[2:0];
    wire [8:0]  alloc_index = {1'b0, ~alloc[10:3]};
    reg  [8:0]  alloc_len;

    always @(*) begin
        alloc_len = 9'd0;
        for (k = 0; k < 8; k = k + 1)
            if (alloc_group == k)
                alloc_len = read_len[9*k +: 9];
    end

    wire        alloc_empty = alloc_index >= alloc_len;
    wire [10:0] alloc_slot = rotate(alloc[10:0], read_amount) ^ read_mask;

    // ------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------

    // Candidates in step order from the head. The earliest unread step
    // whose bank the next cycle's write leaves free is chosen here and read
    // in the next cycle from registers, which keeps the choice off the macro
    // input paths. A step stays four cycles between allocation and hand-over,
    // so the window holds 8.
    wire next_write_bank = ^st_pos;

    // The choice is made for each bank the write may take and for no write,
    // and the parity of st_pos only picks a result at the end, because that
    // parity tree is as deep as the choice itself.
    function [14:0] choose;
        input [DEPTH-1:0]    candidate;
        input [DEPTH-1:0]    from_head;
        input [10*DEPTH-1:0] slots;
        input [DEPTH-1:0]    banks;
        reg   [DEPTH-1:0]    pick;
        reg                  taken;
        reg   [2:0]          entry;
        reg   [10:1]         slot_out;
        reg                  bank_out;
        integer              i;
        begin
            pick = |(candidate & from_head) ? candidate & from_head : candidate;
            taken = 1'b0;
            entry = 3'd0;
            slot_out = 10'd0;
            bank_out = 1'b0;
            for (i = 0; i < DEPTH; i = i + 1) begin
                if (pick[i] && !taken) begin
                    entry = i[2:0];
                    slot_out = slots[10*i +: 10];
                    bank_out = banks[i];
                end
                taken = taken || pick[i];
            end
            choose = {|candidate, entry, slot_out, bank_out};
        end
    endfunction

    reg [DEPTH-1:0]    from_head;
    reg [DEPTH-1:0]    open_any;
    reg [DEPTH-1:0]    open_write0;
    reg [DEPTH-1:0]    open_write1;
    reg [10*DEPTH-1:0] slot_flat;

    always @(*) begin
        for (k = 0; k < DEPTH; k = k + 1) begin
            from_head[k] = k >= head_entry;
            open_any[k] = used[k] && !issued[k];
            open_write0[k] = used[k] && !issued[k] && bank[k];
            open_write1[k] = used[k] && !issued[k] && !bank[k];
            slot_flat[10*k +: 10] = slot[k];
        end
    end

    wire [14:0] choice_any = choose(open_any, from_head, slot_flat, bank);
    wire [14:0] choice_write0 = choose(open_write0, from_head, slot_flat, bank);
    wire [14:0] choice_write1 = choose(open_write1, from_head, slot_flat, bank);
    wire [14:0] choice = !st_valid ? choice_any : next_write_bank ? choice_write1 : choice_write0;

    wire        issue = choice[14];
    wire [2:0]  issue_entry = choice[13:11];
    wire [10:1] grant_slot = choice[10:1];
    wire        grant_bank = choice[0];

    reg        read_valid;
    reg        read_bank;
    reg [10:0] read_addr;
    reg [2:0]  read_entry;
    reg        capture;
    reg        capture_bank;
    reg [2:0]  capture_entry;

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
            capture <= 1'b0;
        end else begin
            read_valid <= issue;
            capture <= read_valid;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            read_bank <= grant_bank;
            read_addr <= {st_rd_half, grant_slot};
            read_entry <= issue_entry;
        end
        if (read_valid) begin
            capture_bank <= read_bank;
            capture_entry <= read_entry;
        end
    end

    // ------------------------------------------------------------------
    // Window state
    // ------------------------------------------------------------------

    // A step counts as read once it is chosen. Its macro read follows in the
    // next cycle, and a refill write can reach the same slot four cycles
    // after that at the earliest.
    reg [DEPTH-1:0] unread;
    reg [DEPTH-1:0] unread_after;
    reg [DEPTH-1:0] unread_pick;
    reg [2:0]       unread_entry;
    reg             unread_found;
    reg [3:0]       lead;

    // Run of read entries from the head, up to the first unread one
    always @(*) begin
        unread = ~(used & issued);
        unread_after = unread & from_head;
        unread_pick = |unread_after ? unread_after : unread;
        unread_found = 1'b0;
        unread_entry = 3'd0;
        for (k = 0; k < DEPTH; k = k + 1) begin
            if (unread_pick[k] && !unread_found)
                unread_entry = k[2:0];
            unread_found = unread_found || unread_pick[k];
        end
        lead = unread_found ? {1'b0, unread_entry - head_entry} : 4'd8;
    end

    // st_rd_free lags the window by one more cycle to keep the add off the
    // issue path. It only grows within a tile, so a late value is safe.
    reg [11:0] free_base;
    reg [3:0]  free_lead;

    always @(posedge clk) begin
        if (rst) begin
            st_rd_active <= 1'b0;
            st_rd_half <= 1'b0;
            st_rd_free <= 12'd0;
            free_base <= 12'd0;
            free_lead <= 4'd0;
            next_half <= 1'b0;
            head <= 12'd0;
            alloc <= 12'd0;
            used <= {DEPTH{1'b0}};
            issued <= {DEPTH{1'b0}};
            filled <= {DEPTH{1'b0}};
        end else begin
            if (start) begin
                st_rd_active <= 1'b1;
                st_rd_half <= next_half;
                next_half <= !next_half;
                head <= start_step;
                alloc <= start_step;
                st_rd_free <= start_step;
                free_base <= start_step;
                free_lead <= 4'd0;
            end else begin
                st_rd_free <= free_base + {8'd0, free_lead};
                free_base <= head;
                free_lead <= lead;
            end

            if (capture)
                filled[capture_entry] <= 1'b1;

            if (issue)
                issued[issue_entry] <= 1'b1;

            if (consume) begin
                head <= head + 12'd1;
                used[head_entry] <= 1'b0;
                if (ts_last)
                    st_rd_active <= 1'b0;
            end

            if (alloc_now) begin
                alloc <= alloc + 12'd1;
                used[alloc_entry] <= 1'b1;
                issued[alloc_entry] <= alloc_empty;
                filled[alloc_entry] <= alloc_empty;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            read_len <= next_half ? pending_len1 : pending_len0;
            read_amount <= next_half ? write_amount1 : write_amount0;
            read_mask <= next_half ? write_mask1 : write_mask0;
        end
        if (alloc_now) begin
            empty[alloc_entry] <= alloc_empty;
            bank[alloc_entry] <= ^alloc[10:0];
            slot[alloc_entry] <= alloc_slot[10:1];
        end
    end

    // ------------------------------------------------------------------
    // Entry data
    // ------------------------------------------------------------------

    wire [30:0] capture_data = capture_bank ? b1_rdata[30:0] : b0_rdata[30:0];

    // The data mux takes two copies of the head entry, one per half of the
    // entry, kept apart in synthesis because the head counter already drives
    // the window logic.
    genvar copy_index;
    generate
        for (copy_index = 0; copy_index < 2; copy_index = copy_index + 1) begin : g_data_head
            reg [2:0] copy;

            (* keep *)
            always @(posedge clk) begin
                if (rst)
                    copy <= 3'd0;
                else if (start)
                    copy <= start_step[2:0];
                else if (consume)
                    copy <= copy + 3'd1;
            end

            assign data_entry[3*copy_index +: 3] = copy;
        end
    endgenerate

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire       entry_clk;
            reg [30:0] entry_data;

            clock_gate u_data_gate (
                .clk         (clk),
                .enable      (capture && capture_entry == e),
                .test_enable (scan_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                entry_data <= capture_data;

            assign data[e] = entry_data;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Bank ports
    // ------------------------------------------------------------------

    wire write0 = write_valid && !write_bank;
    wire write1 = write_valid && write_bank;
    wire read0 = read_valid && !read_bank;
    wire read1 = read_valid && read_bank;
    wire [10:0] write_addr = {write_half, write_slot[10:1]};

    assign b0_ce = write0 || read0;
    assign b0_we = write0;
    assign b0_addr = write0 ? write_addr : read_addr;
    assign b0_wdata = {8'd0, write_entry};

    assign b1_ce = write1 || read1;
    assign b1_we = write1;
    assign b1_addr = write1 ? write_addr : read_addr;
    assign b1_wdata = {8'd0, write_entry};

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(write0 && read0));
            assert (!(write1 && read1));
        end
    end

endmodule
