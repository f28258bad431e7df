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
    output reg  [21:0] term
);

    // ------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------

    reg  [4:0] stage_valid;
    wire       lane_clk;

    always @(posedge clk) begin
        if (rst)
            stage_valid <= 5'd0;
        else
            stage_valid <= {stage_valid[3:0], in_valid};
    end

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (in_valid || (|stage_valid)),
        .test_enable (scan_mode),
        .gated_clk   (lane_clk)
    );

    // ------------------------------------------------------------------
    // Operands and sum
    // ------------------------------------------------------------------

    reg [11:0] a_reg;
    reg [11:0] b_reg;
    reg [11:0] count;

    always @(posedge lane_clk) begin
        a_reg <= operand_a;
        b_reg <= operand_b;
        count <= a_reg + b_reg;
    end

    // ------------------------------------------------------------------
    // Logarithm lookup
    // ------------------------------------------------------------------

    reg [3:0]  exponent;
    reg [22:0] normalized;
    reg [5:0]  fraction;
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

    // Table of round(64 * log2(1 + i/64)), rounded half up
    always @(*) begin
        case (normalized[10:5])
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

    reg [11:0] log_count;
    reg [3:0]  log_exponent;
    reg [5:0]  log_fraction;

    always @(posedge lane_clk) begin
        log_count <= count;
        log_exponent <= exponent;
        log_fraction <= fraction;
    end

    // ------------------------------------------------------------------
    // Multiply
    // ------------------------------------------------------------------

    // L(n) = 64 e + fraction, so the 12 x 10 product is split into two
    // short products that are added in the next stage.
    reg [15:0] product_high;
    reg [17:0] product_low;

    always @(posedge lane_clk) begin
        product_high <= log_count * log_exponent;
        product_low <= log_count * log_fraction;
    end

    always @(posedge lane_clk) begin
        term <= {product_high, 6'd0} + {4'd0, product_low};
    end

endmodule
