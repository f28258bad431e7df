// ----------------------------------------------------------------------
// chist_arbiter.sv  Fixed-priority arbiter for u_chist
// ----------------------------------------------------------------------

module chist_arbiter (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_mode,

    input  wire        ch0_req,
    input  wire        ch0_we,
    input  wire [6:0]  ch0_addr,
    input  wire [63:0] ch0_wdata,
    output wire        ch0_gnt,

    input  wire        ch1_req,
    input  wire        ch1_we,
    input  wire [6:0]  ch1_addr,
    input  wire [63:0] ch1_wdata,
    output wire        ch1_gnt,

    input  wire        ch2_req,
    input  wire        ch2_we,
    input  wire [6:0]  ch2_addr,
    input  wire [63:0] ch2_wdata,
    output wire        ch2_gnt,

    output wire [63:0] ch_rdata,

    output wire        chq_ce,
    output wire        chq_we,
    output wire [6:0]  chq_addr,
    output wire [63:0] chq_wdata,
    input  wire [63:0] chq_rdata
);

    // ------------------------------------------------------------------
    // Grants
    // ------------------------------------------------------------------

    assign ch0_gnt = ch0_req;
    assign ch1_gnt = ch1_req && !ch0_req;
    assign ch2_gnt = ch2_req && !ch0_req && !ch1_req;

    // ------------------------------------------------------------------
    // Macro port
    // ------------------------------------------------------------------

    assign chq_ce = ch0_req || ch1_req || ch2_req;
    assign chq_we = ch0_gnt ? ch0_we : ch1_gnt ? ch1_we : ch2_we;
    assign chq_addr = ch0_gnt ? ch0_addr : ch1_gnt ? ch1_addr : ch2_addr;
    assign chq_wdata = ch0_gnt ? ch0_wdata : ch1_gnt ? ch1_wdata : ch2_wdata;
    assign ch_rdata = chq_rdata;

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(ch0_gnt && ch1_gnt));
            assert (!(ch0_gnt && ch2_gnt));
            assert (!(ch1_gnt && ch2_gnt));
            assert (chq_ce == (ch0_gnt || ch1_gnt || ch2_gnt));
        end
    end

endmodule
