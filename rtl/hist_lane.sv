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
    reg        forward;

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

    // The word written in this cycle was read too early by the update now
    // entering the word stage, so its new value replaces the read data in
    // the next cycle. The match is registered to keep it off the adder path.
    always @(posedge clk) begin
        if (rst) begin
            word_valid <= 1'b0;
            forward <= 1'b0;
        end else begin
            word_valid <= read_valid;
            forward <= write_valid && read_set == write_set && read_addr == write_addr;
        end
    end

    always @(posedge word_clk) begin
        word_addr <= read_addr;
        word_field <= read_field;
        word_set <= read_set;
        word_data <= read_set ? m1_rdata : m0_rdata;
    end

    // ------------------------------------------------------------------
    // Increment with forwarding
    // ------------------------------------------------------------------

    wire [63:0] base_word = forward ? write_data : word_data;

    reg [15:0] count_old;
    reg [63:0] next_word;

    always @(*) begin
        case (word_field)
            2'd0:    count_old = base_word[15:0];
            2'd1:    count_old = base_word[31:16];
            2'd2:    count_old = base_word[47:32];
            default: count_old = base_word[63:48];
        endcase
    end

    wire [15:0] count_new = count_old + 16'd1;

    always @(*) begin
        next_word = base_word;
        case (word_field)
            2'd0:    next_word[15:0] = count_new;
            2'd1:    next_word[31:16] = count_new;
            2'd2:    next_word[47:32] = count_new;
            default: next_word[63:48] = count_new;
        endcase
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

    reg port_set;

    always @(posedge clk) begin
        if (hc_ce)
            port_set <= hc_set;
    end

    assign hc_rdata = port_set ? m1_rdata : m0_rdata;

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
