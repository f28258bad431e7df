// ----------------------------------------------------------------------
// sram_256x32.sv  Wrapper of the fakeram7_256x32 macro
// ----------------------------------------------------------------------

module sram_256x32 (
    input  wire           clk,
    input  wire           ce,
    input  wire           we,
    input  wire [7:0]     addr,
    input  wire [31:0]    wdata,
    output wire [31:0]    rdata
);

    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
