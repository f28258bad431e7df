// ----------------------------------------------------------------------
// cost_lane.sv  Pipelined n*L(n) entropy term
// ----------------------------------------------------------------------

module cost_lane (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_mode,

    input  wire        in_valid,
    input  wire [11:0] operand_a,
    input  wire [11:0] operand_b,
    output wire [21:0] term_sum,
    output wire [21:0] term_carry
);

    localparam TERM_W = 22;
    localparam ROWS   = 10;

    // ------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------

    reg  [2:0] stage_valid;
    wire       lane_clk;

    always @(posedge clk) begin
        if (rst)
            stage_valid <= 3'd0;
        else
            stage_valid <= {stage_valid[1:0], in_valid};
    end

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (in_valid || (|stage_valid)),
        .test_enable (scan_mode),
        .gated_clk   (lane_clk)
    );

    // ------------------------------------------------------------------
    // Sum of the operands
    // ------------------------------------------------------------------

    reg [11:0] count;

    always @(posedge lane_clk) begin
        count <= operand_a + operand_b;
    end

    // ------------------------------------------------------------------
    // Exponent and table index
    // ------------------------------------------------------------------

    reg [3:0]  exponent;
    reg [22:0] normalized;
    integer    position;

    always @(*) begin
        exponent = 4'd0;
        for (position = 1; position < 12; position = position + 1) begin
            if (count[position])
                exponent = position[3:0];
        end
    end

    always @(*) begin
        normalized = {11'd0, count} << (4'd11 - exponent);
    end

    reg [11:0] log_count;
    reg [3:0]  log_exponent;
    reg [5:0]  log_index;

    always @(posedge lane_clk) begin
        log_count <= count;
        log_exponent <= exponent;
        log_index <= normalized[10:5];
    end

    // ------------------------------------------------------------------
    // Logarithm lookup
    // ------------------------------------------------------------------

    reg [5:0] fraction;

    // Table of round(64 * log2(1 + i/64)), rounded half up
    always @(*) begin
        case (log_index)
            6'd0 : fraction = 6'd0;
            6'd1 : fraction = 6'd1;
            6'd2 : fraction = 6'd3;
            6'd3 : fraction = 6'd4;
            6'd4 : fraction = 6'd6;
            6'd5 : fraction = 6'd7;
            6'd6 : fraction = 6'd8;
            6'd7 : fraction = 6'd10;
            6'd8 : fraction = 6'd11;
            6'd9 : fraction = 6'd12;
            6'd10: fraction = 6'd13;
            6'd11: fraction = 6'd15;
            6'd12: fraction = 6'd16;
            6'd13: fraction = 6'd17;
            6'd14: fraction = 6'd18;
            6'd15: fraction = 6'd19;
            6'd16: fraction = 6'd21;
            6'd17: fraction = 6'd22;
            6'd18: fraction = 6'd23;
            6'd19: fraction = 6'd24;
            6'd20: fraction = 6'd25;
            6'd21: fraction = 6'd26;
            6'd22: fraction = 6'd27;
            6'd23: fraction = 6'd28;
            6'd24: fraction = 6'd29;
            6'd25: fraction = 6'd30;
            6'd26: fraction = 6'd31;
            6'd27: fraction = 6'd32;
            6'd28: fraction = 6'd34;
            6'd29: fraction = 6'd35;
            6'd30: fraction = 6'd35;
            6'd31: fraction = 6'd36;
            6'd32: fraction = 6'd37;
            6'd33: fraction = 6'd38;
            6'd34: fraction = 6'd39;
            6'd35: fraction = 6'd40;
            6'd36: fraction = 6'd41;
            6'd37: fraction = 6'd42;
            6'd38: fraction = 6'd43;
            6'd39: fraction = 6'd44;
            6'd40: fraction = 6'd45;
            6'd41: fraction = 6'd46;
            6'd42: fraction = 6'd47;
            6'd43: fraction = 6'd47;
            6'd44: fraction = 6'd48;
            6'd45: fraction = 6'd49;
            6'd46: fraction = 6'd50;
            6'd47: fraction = 6'd51;
            6'd48: fraction = 6'd52;
            6'd49: fraction = 6'd52;
            6'd50: fraction = 6'd53;
            6'd51: fraction = 6'd54;
            6'd52: fraction = 6'd55;
            6'd53: fraction = 6'd56;
            6'd54: fraction = 6'd56;
            6'd55: fraction = 6'd57;
            6'd56: fraction = 6'd58;
            6'd57: fraction = 6'd59;
            6'd58: fraction = 6'd60;
            6'd59: fraction = 6'd60;
            6'd60: fraction = 6'd61;
            6'd61: fraction = 6'd62;
            6'd62: fraction = 6'd63;
            6'd63: fraction = 6'd63;
            default: fraction = 6'd0;
        endcase
    end

    // L(n) = 64 e + fraction, and the fraction is below 64
    reg [11:0] product_count;
    reg [9:0]  product_log;

    always @(posedge lane_clk) begin
        product_count <= log_count;
        product_log <= {log_exponent, fraction};
    end

    // ------------------------------------------------------------------
    // Multiply in carry-save form
    // ------------------------------------------------------------------

    // The product leaves as a sum and a carry word, and the engine's adder
    // tree resolves them. No carry is dropped at 22 bits because the
    // product itself stays below 2^22.
    function integer rows_at;
        input integer level;
        integer rows;
        integer step;
        begin
            rows = ROWS;
            for (step = 0; step < level; step = step + 1)
                rows = rows - rows / 3;
            rows_at = rows;
        end
    endfunction

    function integer row_base;
        input integer level;
        integer base;
        integer step;
        begin
            base = 0;
            for (step = 0; step < level; step = step + 1)
                base = base + rows_at(step);
            row_base = base;
        end
    endfunction

    function integer level_count;
        input integer target;
        integer level;
        begin
            level_count = 0;
            for (level = 0; level < 16; level = level + 1) begin
                if (rows_at(level) > target)
                    level_count = level + 1;
            end
        end
    endfunction

    localparam LEVELS = level_count(2);
    localparam TOTAL  = row_base(LEVELS + 1);

    wire [TERM_W*TOTAL-1:0] tree;

    genvar row;
    genvar level;
    genvar add;

    generate
        for (row = 0; row < ROWS; row = row + 1) begin : g_row
            assign tree[TERM_W*row +: TERM_W] = product_log[row] ? ({10'd0, product_count} << row) : {TERM_W{1'b0}};
        end

        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam IN    = rows_at(level);
            localparam IBASE = row_base(level);
            localparam OBASE = row_base(level + 1);

            for (add = 0; add < IN / 3; add = add + 1) begin : g_add
                wire [TERM_W-1:0] x = tree[TERM_W*(IBASE+3*add) +: TERM_W];
                wire [TERM_W-1:0] y = tree[TERM_W*(IBASE+3*add+1) +: TERM_W];
                wire [TERM_W-1:0] z = tree[TERM_W*(IBASE+3*add+2) +: TERM_W];
                wire [TERM_W-1:0] majority = (x & y) | (x & z) | (y & z);

                assign tree[TERM_W*(OBASE+2*add) +: TERM_W] = x ^ y ^ z;
                assign tree[TERM_W*(OBASE+2*add+1) +: TERM_W] = {majority[TERM_W-2:0], 1'b0};
            end

            for (add = 0; add < IN % 3; add = add + 1) begin : g_pass
                assign tree[TERM_W*(OBASE+2*(IN/3)+add) +: TERM_W] = tree[TERM_W*(IBASE+3*(IN/3)+add) +: TERM_W];
            end
        end
    endgenerate

    localparam LAST = row_base(LEVELS);

    reg [TERM_W-1:0] sum_reg;
    reg [TERM_W-1:0] carry_reg;

    always @(posedge lane_clk) begin
        sum_reg <= tree[TERM_W*LAST +: TERM_W];
        carry_reg <= tree[TERM_W*(LAST+1) +: TERM_W];
    end

    assign term_sum = sum_reg;
    assign term_carry = carry_reg;

endmodule
