// ----------------------------------------------------------------------
// table_divider.sv  Pipelined restoring divider for table build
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
    output wire [TAG_WIDTH-1:0] out_tag
);

    // The dividend must be below divisor * 2^22. Two quotient bits are
    // resolved per stage, so the result appears 11 cycles after the input.
    localparam STAGES = 11;

    reg                 stage_valid   [0:STAGES-1];
    reg [13:0]          stage_partial [0:STAGES-1];
    reg [21:0]          stage_bits    [0:STAGES-1];
    reg [12:0]          stage_divisor [0:STAGES-1];
    reg [TAG_WIDTH-1:0] stage_tag     [0:STAGES-1];

    // ------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------

    reg  any_valid;
    wire gated_clk;

    integer i;

    always @(*) begin
        any_valid = in_valid;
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
    // Stage inputs
    // ------------------------------------------------------------------

    wire [13:0] source_partial [0:STAGES-1];
    wire [21:0] source_bits    [0:STAGES-1];
    wire [12:0] source_divisor [0:STAGES-1];

    assign source_partial[0] = {2'b00, in_dividend[33:22]};
    assign source_bits[0] = in_dividend[21:0];
    assign source_divisor[0] = in_divisor;

    genvar stage;

    generate
        for (stage = 1; stage < STAGES; stage = stage + 1) begin : g_source
            assign source_partial[stage] = stage_partial[stage-1];
            assign source_bits[stage] = stage_bits[stage-1];
            assign source_divisor[stage] = stage_divisor[stage-1];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Two restoring steps per stage
    // ------------------------------------------------------------------

    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
            wire [14:0] shifted_a;
            wire [14:0] diff_a;
            wire        take_a;
            wire [13:0] partial_a;
            wire [14:0] shifted_b;
            wire [14:0] diff_b;
            wire        take_b;
            wire [13:0] partial_b;

            assign shifted_a = {source_partial[stage], source_bits[stage][21]};
            assign diff_a = shifted_a - {2'b00, source_divisor[stage]};
            assign take_a = !diff_a[14];
            assign partial_a = take_a ? diff_a[13:0] : shifted_a[13:0];

            assign shifted_b = {partial_a, source_bits[stage][20]};
            assign diff_b = shifted_b - {2'b00, source_divisor[stage]};
            assign take_b = !diff_b[14];
            assign partial_b = take_b ? diff_b[13:0] : shifted_b[13:0];

            always @(posedge gated_clk) begin
                if (rst) begin
                    stage_valid[stage] <= 1'b0;
                end else begin
                    if (stage == 0)
                        stage_valid[stage] <= in_valid;
                    else
                        stage_valid[stage] <= stage_valid[stage-1];
                end
            end

            always @(posedge gated_clk) begin
                stage_partial[stage] <= partial_b;
                stage_bits[stage] <= {source_bits[stage][19:0], take_a, take_b};
                stage_divisor[stage] <= source_divisor[stage];
                if (stage == 0)
                    stage_tag[stage] <= in_tag;
                else
                    stage_tag[stage] <= stage_tag[stage-1];
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------

    assign out_valid = stage_valid[STAGES-1];
    assign out_quotient = stage_bits[STAGES-1];
    assign out_divisor = stage_divisor[STAGES-1];
    assign out_tag = stage_tag[STAGES-1];

endmodule
