// ----------------------------------------------------------------------
// table_divider.sv  Pipelined radix-4 divider for table build
// ----------------------------------------------------------------------

module table_divider #(
    parameter TAG_WIDTH = 9
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_mode,

    input  wire                 in_valid,
    input  wire [33:0]          in_dividend,
    input  wire [12:0]          in_divisor,
    input  wire [TAG_WIDTH-1:0] in_tag,

    output wire                 out_valid,
    output wire [21:0]          out_quotient,
    output wire [12:0]          out_divisor,
    output wire                 out_zero,
    output wire [TAG_WIDTH-1:0] out_tag
);

    // The dividend must be below divisor * 2^22. An input stage forms
    // three times the divisor, each of 11 stages resolves two quotient bits
    // with three subtractions side by side, and an output stage adds a flag
    // for a zero quotient, so the result appears 13 cycles after the input.
    localparam STAGES = 11;

    reg                 stage_valid   [0:STAGES-1];
    reg [13:0]          stage_partial [0:STAGES-1];
    reg [21:0]          stage_bits    [0:STAGES-1];
    reg [12:0]          stage_divisor [0:STAGES-1];
    reg [14:0]          stage_triple  [0:STAGES-1];
    reg [TAG_WIDTH-1:0] stage_tag     [0:STAGES-1];

    reg                 prep_valid;
    reg [33:0]          prep_dividend;
    reg [12:0]          prep_divisor;
    reg [14:0]          prep_triple;
    reg [TAG_WIDTH-1:0] prep_tag;

    reg                 result_valid;
    reg [21:0]          result_quotient;
    reg [12:0]          result_divisor;
    reg                 result_zero;
    reg [TAG_WIDTH-1:0] result_tag;

    // ------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------

    reg  any_valid;
    wire gated_clk;

    integer i;

    always @(*) begin
        any_valid = in_valid | prep_valid | result_valid;
        for (i = 0; i < STAGES; i = i + 1)
            any_valid = any_valid | stage_valid[i];
    end

    clock_gate u_gate (
        .clk         (clk),
        .enable      (any_valid | rst),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------

    always @(posedge gated_clk) begin
        if (rst)
            prep_valid <= 1'b0;
        else
            prep_valid <= in_valid;
    end

    always @(posedge gated_clk) begin
        prep_dividend <= in_dividend;
        prep_divisor <= in_divisor;
        prep_triple <= {2'b00, in_divisor} + {1'b0, in_divisor, 1'b0};
        prep_tag <= in_tag;
    end

    // ------------------------------------------------------------------
    // Stage inputs
    // ------------------------------------------------------------------

    wire                 source_valid   [0:STAGES-1];
    wire [13:0]          source_partial [0:STAGES-1];
    wire [21:0]          source_bits    [0:STAGES-1];
    wire [12:0]          source_divisor [0:STAGES-1];
    wire [14:0]          source_triple  [0:STAGES-1];
    wire [TAG_WIDTH-1:0] source_tag     [0:STAGES-1];

    assign source_valid[0] = prep_valid;
    assign source_partial[0] = {2'b00, prep_dividend[33:22]};
    assign source_bits[0] = prep_dividend[21:0];
    assign source_divisor[0] = prep_divisor;
    assign source_triple[0] = prep_triple;
    assign source_tag[0] = prep_tag;

    genvar stage;

    generate
        for (stage = 1; stage < STAGES; stage = stage + 1) begin : g_source
            assign source_valid[stage] = stage_valid[stage-1];
            assign source_partial[stage] = stage_partial[stage-1];
            assign source_bits[stage] = stage_bits[stage-1];
            assign source_divisor[stage] = stage_divisor[stage-1];
            assign source_triple[stage] = stage_triple[stage-1];
            assign source_tag[stage] = stage_tag[stage-1];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Radix-4 stages
    // ------------------------------------------------------------------

    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
            wire [16:0] shifted;
            wire [16:0] diff_one;
            wire [16:0] diff_two;
            wire [16:0] diff_three;
            wire        take_one;
            wire        take_two;
            wire        take_three;
            wire [1:0]  digit;
            wire [13:0] partial;

            assign shifted = {1'b0, source_partial[stage], source_bits[stage][21:20]};
            assign diff_one = shifted - {4'd0, source_divisor[stage]};
            assign diff_two = shifted - {3'd0, source_divisor[stage], 1'b0};
            assign diff_three = shifted - {2'd0, source_triple[stage]};
            assign take_one = !diff_one[16];
            assign take_two = !diff_two[16];
            assign take_three = !diff_three[16];
            assign digit = take_three ? 2'd3 :
                           take_two   ? 2'd2 :
                           take_one   ? 2'd1 : 2'd0;
            assign partial = take_three ? diff_three[13:0] :
                             take_two   ? diff_two[13:0] :
                             take_one   ? diff_one[13:0] : shifted[13:0];

            always @(posedge gated_clk) begin
                if (rst)
                    stage_valid[stage] <= 1'b0;
                else
                    stage_valid[stage] <= source_valid[stage];
            end

            always @(posedge gated_clk) begin
                stage_partial[stage] <= partial;
                stage_bits[stage] <= {source_bits[stage][19:0], digit};
                stage_divisor[stage] <= source_divisor[stage];
                stage_triple[stage] <= source_triple[stage];
                stage_tag[stage] <= source_tag[stage];
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------

    always @(posedge gated_clk) begin
        if (rst)
            result_valid <= 1'b0;
        else
            result_valid <= stage_valid[STAGES-1];
    end

    always @(posedge gated_clk) begin
        result_quotient <= stage_bits[STAGES-1];
        result_divisor <= stage_divisor[STAGES-1];
        result_zero <= (stage_bits[STAGES-1] == 22'd0);
        result_tag <= stage_tag[STAGES-1];
    end

    assign out_valid = result_valid;
    assign out_quotient = result_quotient;
    assign out_divisor = result_divisor;
    assign out_zero = result_zero;
    assign out_tag = result_tag;

endmodule
