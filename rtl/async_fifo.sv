// ----------------------------------------------------------------------
// async_fifo.sv  Output word FIFO from clk_core to clk_out
// ----------------------------------------------------------------------

module async_fifo (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_mode,
    input  wire        clk_out,
    input  wire        rst_out,
    input  wire        ff_valid,
    input  wire [63:0] ff_data,
    input  wire        ff_last,
    output reg  [3:0]  ff_free,
    output wire        ff_drop,
    output wire        out_valid,
    output wire [63:0] out_data,
    output wire        out_last,
    input  wire        out_ready
);

    localparam WRITE_RUN   = 2'd0;
    localparam WRITE_STOP  = 2'd1;
    localparam WRITE_FLUSH = 2'd2;

    reg  [1:0]  write_state;
    reg  [1:0]  write_state_next;
    reg  [3:0]  write_bin;
    reg  [3:0]  write_gray;
    reg         flush_req;
    reg         pending_prev;

    reg  [3:0]  read_bin;
    reg  [3:0]  read_gray;
    reg         flush_ack;
    reg         out_pending;
    reg         blank;
    reg         waiting;
    reg  [1:0]  wait_count;

    wire [3:0]  read_gray_sync;
    wire        flush_ack_sync;
    wire        out_pending_sync;
    wire        out_rst_sync;
    wire [3:0]  write_gray_sync;
    wire        flush_req_sync;
    wire        core_rst_sync;

    // --------------------------------------------------------------------
    // Crossings
    // --------------------------------------------------------------------

    sync_cell #(
        .WIDTH (4)
    ) u_read_gray_sync (
        .clk (clk),
        .d   (read_gray),
        .q   (read_gray_sync)
    );

    sync_cell #(
        .WIDTH (1)
    ) u_flush_ack_sync (
        .clk (clk),
        .d   (flush_ack),
        .q   (flush_ack_sync)
    );

    sync_cell #(
        .WIDTH (1)
    ) u_out_pending_sync (
        .clk (clk),
        .d   (out_pending),
        .q   (out_pending_sync)
    );

    sync_cell #(
        .WIDTH (1)
    ) u_out_rst_sync (
        .clk (clk),
        .d   (rst_out),
        .q   (out_rst_sync)
    );

    sync_cell #(
        .WIDTH (4)
    ) u_write_gray_sync (
        .clk (clk_out),
        .d   (write_gray),
        .q   (write_gray_sync)
    );

    sync_cell #(
        .WIDTH (1)
    ) u_flush_req_sync (
        .clk (clk_out),
        .d   (flush_req),
        .q   (flush_req_sync)
    );

    sync_cell #(
        .WIDTH (1)
    ) u_core_rst_sync (
        .clk (clk_out),
        .d   (rst),
        .q   (core_rst_sync)
    );

    // --------------------------------------------------------------------
    // Write side (clk_core)
    // --------------------------------------------------------------------

    // out_pending rising while the core runs marks an output reset alone.
    assign ff_drop = out_pending_sync && !pending_prev;

    wire write_enable = ff_valid && !rst && !ff_drop && (write_state == WRITE_RUN);
    wire flush_matched = (flush_ack_sync == flush_req);

    wire [3:0] read_bin_sync;
    assign read_bin_sync[3] = read_gray_sync[3];
    assign read_bin_sync[2] = read_bin_sync[3] ^ read_gray_sync[2];
    assign read_bin_sync[1] = read_bin_sync[2] ^ read_gray_sync[1];
    assign read_bin_sync[0] = read_bin_sync[1] ^ read_gray_sync[0];

    wire [3:0] write_bin_next = write_bin + {3'd0, write_enable};
    wire [3:0] used_next = write_bin_next - read_bin_sync;
    wire [3:0] free_next = used_next[3] ? 4'd0 : 4'd8 - used_next;

    always @(*) begin
        write_state_next = write_state;
        if (rst || ff_drop) begin
            write_state_next = WRITE_STOP;
        end else if (write_state == WRITE_STOP) begin
            if (flush_matched)
                write_state_next = WRITE_FLUSH;
        end else if (write_state == WRITE_FLUSH) begin
            if (flush_matched && (read_gray_sync == write_gray))
                write_state_next = WRITE_RUN;
        end
    end

    always @(posedge clk) begin
        write_state <= write_state_next;
    end

    always @(posedge clk) begin
        if (rst)
            pending_prev <= 1'b1;
        else
            pending_prev <= out_pending_sync;
    end

    // Pointers and the request toggle are cleared only while both domains
    // are in reset. A reset of one domain alone is repaired by a flush.
    always @(posedge clk) begin
        if (rst && out_rst_sync) begin
            write_bin <= 4'd0;
            write_gray <= 4'd0;
            flush_req <= 1'b0;
        end else begin
            write_bin <= write_bin_next;
            write_gray <= write_bin_next ^ {1'b0, write_bin_next[3:1]};
            if (!rst && !ff_drop && (write_state == WRITE_STOP) && flush_matched)
                flush_req <= !flush_req;
        end
    end

    always @(posedge clk) begin
        if (write_state_next == WRITE_RUN)
            ff_free <= free_next;
        else
            ff_free <= 4'd0;
    end

    wire [3:0] used_now = write_bin - read_bin_sync;

    always @(posedge clk) begin
        if (!rst && ff_valid && !ff_drop)
            assert (write_state == WRITE_RUN && !used_now[3]);
    end

    // --------------------------------------------------------------------
    // Word storage
    // --------------------------------------------------------------------

    wire [64:0] slot_word [0:7];

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
            wire       slot_clk;
            reg [64:0] word;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (write_enable && (write_bin[2:0] == slot)),
                .test_enable (scan_mode),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                word <= {ff_last, ff_data};
            end

            assign slot_word[slot] = word;
        end
    endgenerate

    // --------------------------------------------------------------------
    // Read side (clk_out)
    // --------------------------------------------------------------------

    wire [3:0] write_bin_sync;
    assign write_bin_sync[3] = write_gray_sync[3];
    assign write_bin_sync[2] = write_bin_sync[3] ^ write_gray_sync[2];
    assign write_bin_sync[1] = write_bin_sync[2] ^ write_gray_sync[1];
    assign write_bin_sync[0] = write_bin_sync[1] ^ write_gray_sync[0];

    wire        fifo_empty = (read_gray == write_gray_sync);
    wire        flush_seen = (flush_req_sync != flush_ack);
    wire [3:0]  read_bin_next = read_bin + 4'd1;
    wire [64:0] head_word = slot_word[read_bin[2:0]];

    reg         held_valid;
    reg         held_last;
    reg  [63:0] held_data;

    // The port is driven from the held word, so the slot multiplexer stays
    // out of the output budget.
    wire word_taken = out_valid && out_ready;
    wire head_load = !rst_out && !waiting && !flush_seen && !blank && !core_rst_sync && !fifo_empty && (!held_valid || out_ready);
    wire held_clk;

    clock_gate u_held_gate (
        .clk         (clk_out),
        .enable      (head_load),
        .test_enable (scan_mode),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_data <= head_word[63:0];
    end

    always @(posedge clk_out) begin
        if (rst_out || core_rst_sync || (flush_seen && !waiting)) begin
            held_valid <= 1'b0;
            held_last <= 1'b0;
        end else if (head_load) begin
            held_valid <= 1'b1;
            held_last <= head_word[64];
        end else if (word_taken) begin
            held_valid <= 1'b0;
            held_last <= 1'b0;
        end
    end

    assign out_valid = held_valid && !rst_out && !core_rst_sync;
    assign out_data = held_data;
    assign out_last = out_valid && held_last;

    // Flush: blank the port, let the write pointer settle for three cycles
    // after the request is seen, then take it as the read pointer.
    always @(posedge clk_out) begin
        if (rst_out) begin
            waiting <= 1'b0;
            wait_count <= 2'd0;
            blank <= 1'b1;
            out_pending <= 1'b1;
            if (core_rst_sync) begin
                read_bin <= 4'd0;
                read_gray <= 4'd0;
                flush_ack <= 1'b0;
            end
        end else begin
            if (!waiting) begin
                if (flush_seen) begin
                    waiting <= 1'b1;
                    wait_count <= 2'd0;
                    blank <= 1'b1;
                end else if (head_load) begin
                    read_bin <= read_bin_next;
                    read_gray <= read_bin_next ^ {1'b0, read_bin_next[3:1]};
                end
            end else begin
                wait_count <= wait_count + 2'd1;
                if (wait_count == 2'd2) begin
                    read_bin <= write_bin_sync;
                    read_gray <= write_gray_sync;
                    flush_ack <= flush_req_sync;
                    waiting <= 1'b0;
                    out_pending <= 1'b0;
                    blank <= 1'b0;
                end
            end
            if (core_rst_sync)
                blank <= 1'b1;
        end
    end

endmodule
