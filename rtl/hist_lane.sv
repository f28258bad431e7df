// ----------------------------------------------------------------------
// hist_lane.sv  Histogram lane read-modify-write
// ----------------------------------------------------------------------

module hist_lane (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_mode,

    input  wire        in_valid,
    input  wire [7:0]  in_addr,
    input  wire [1:0]  in_field,
    input  wire        in_set,
    output reg         clearing,

    input  wire        hc_ce,
    input  wire        hc_we,
    input  wire        hc_set,
    input  wire [7:0]  hc_addr,
    input  wire [63:0] hc_wdata,
    output wire [63:0] hc_rdata,

    output wire        m0_ce,
    output wire        m0_we,
    output wire [7:0]  m0_addr,
    output wire [63:0] m0_wdata,
    input  wire [63:0] m0_rdata,

    output wire        m1_ce,
    output wire        m1_we,
    output wire [7:0]  m1_addr,
    output wire [63:0] m1_wdata,
    input  wire [63:0] m1_rdata
);

    // ------------------------------------------------------------------
    // Reset clear
    // ------------------------------------------------------------------

    reg [7:0] clear_addr;

    always @(posedge clk) begin
        if (rst) begin
            clearing <= 1'b1;
            clear_addr <= 8'd0;
        end else if (clearing) begin
            clear_addr <= clear_addr + 8'd1;
            if (clear_addr == 8'd255)
                clearing <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Request hold and read slot
    // ------------------------------------------------------------------

    // Reads issue on even cycles and writes on odd ones. Requests arrive at
    // most every second cycle, so one hold register is enough.
    reg       phase;
    reg       hold_valid;
    reg [7:0] hold_addr;
    reg [1:0] hold_field;
    reg       hold_set;

    wire read_now = hold_valid && !phase;

    always @(posedge clk) begin
        if (rst) begin
            phase <= 1'b0;
            hold_valid <= 1'b0;
        end else begin
            phase <= !phase;
            hold_valid <= in_valid || (hold_valid && !read_now);
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            hold_addr <= in_addr;
            hold_field <= in_field;
            hold_set <= in_set;
        end
    end

    // ------------------------------------------------------------------
    // Read data stage
    // ------------------------------------------------------------------

    reg       read_valid;
    reg [7:0] read_addr;
    reg [1:0] read_field;
    reg       read_set;

    always @(posedge clk) begin
        if (rst)
            read_valid <= 1'b0;
        else
            read_valid <= read_now;
    end

    always @(posedge clk) begin
        if (read_now) begin
            read_addr <= hold_addr;
            read_field <= hold_field;
            read_set <= hold_set;
        end
    end

    reg        word_valid;
    reg [7:0]  word_addr;
    reg [1:0]  word_field;
    reg        word_set;
    reg [63:0] word_data;
    wire [3:0] forward;

    wire word_clk;

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_mode),
        .gated_clk   (word_clk)
    );

    reg        write_valid;
    reg [7:0]  write_addr;
    reg        write_set;
    reg [63:0] write_data;

    always @(posedge clk) begin
        if (rst)
            word_valid <= 1'b0;
        else
            word_valid <= read_valid;
    end

    // The word written in this cycle was read too early by the update now
    // entering the word stage, so its new value replaces the read data in
    // the next cycle. The match is registered to keep it off the adder path.
    wire forward_next = write_valid && read_set == write_set && read_addr == write_addr;

    always @(posedge word_clk) begin
        word_addr <= read_addr;
        word_field <= read_field;
        word_set <= read_set;
        word_data <= read_set ? m1_rdata : m0_rdata;
    end

    // ------------------------------------------------------------------
    // Increment with forwarding
    // ------------------------------------------------------------------

    // The forward select has one copy per count field, kept apart in
    // synthesis, so that no flop drives all 64 muxes.
    wire [63:0] base_word;

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_base
            reg copy;

            (* keep *)
            always @(posedge clk) begin
                if (rst)
                    copy <= 1'b0;
                else
                    copy <= forward_next;
            end

            assign forward[part] = copy;
            assign base_word[16*part +: 16] = forward[part] ? write_data[16*part +: 16] : word_data[16*part +: 16];
        end
    endgenerate

    // Every field is incremented and the field select comes last, so that
    // no 4:1 mux sits in front of the carry chain.
    reg [63:0] next_word;
    integer field;

    always @(*) begin
        for (field = 0; field < 4; field = field + 1) begin
            if (word_field == field)
                next_word[16*field +: 16] = base_word[16*field +: 16] + 16'd1;
            else
                next_word[16*field +: 16] = base_word[16*field +: 16];
        end
    end

    wire write_clk;

    // write_data is zero from reset, and the reset clear writes it.
    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (word_valid || rst),
        .test_enable (scan_mode),
        .gated_clk   (write_clk)
    );

    always @(posedge clk) begin
        if (rst)
            write_valid <= 1'b0;
        else
            write_valid <= word_valid;
    end

    always @(posedge write_clk) begin
        write_addr <= word_addr;
        write_set <= word_set;
        if (rst)
            write_data <= 64'd0;
        else
            write_data <= next_word;
    end

    // ------------------------------------------------------------------
    // Macro ports
    // ------------------------------------------------------------------

    wire lane_read0 = read_now && !hold_set;
    wire lane_read1 = read_now && hold_set;
    wire lane_write0 = write_valid && !write_set;
    wire lane_write1 = write_valid && write_set;
    wire port_access0 = hc_ce && !hc_set;
    wire port_access1 = hc_ce && hc_set;

    assign m0_ce = clearing || lane_read0 || lane_write0 || port_access0;
    assign m0_we = clearing || lane_write0 || (port_access0 && hc_we);
    assign m0_addr = clearing ? clear_addr : port_access0 ? hc_addr : lane_write0 ? write_addr : hold_addr;
    assign m0_wdata = port_access0 ? hc_wdata : write_data;

    assign m1_ce = clearing || lane_read1 || lane_write1 || port_access1;
    assign m1_we = clearing || lane_write1 || (port_access1 && hc_we);
    assign m1_addr = clearing ? clear_addr : port_access1 ? hc_addr : lane_write1 ? write_addr : hold_addr;
    assign m1_wdata = port_access1 ? hc_wdata : write_data;

    // The read-back select is kept as one copy per count field, like the
    // forward select.
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_port_set
            reg copy;

            (* keep *)
            always @(posedge clk) begin
                if (hc_ce)
                    copy <= hc_set;
            end

            assign hc_rdata[16*part +: 16] = copy ? m1_rdata[16*part +: 16] : m0_rdata[16*part +: 16];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Access checks
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(clearing && (read_now || write_valid || hc_ce)));
            assert (!(lane_read0 && (lane_write0 || port_access0)));
            assert (!(lane_write0 && port_access0));
            assert (!(lane_read1 && (lane_write1 || port_access1)));
            assert (!(lane_write1 && port_access1));
            assert (!(write_valid && !phase));
        end
    end

endmodule
