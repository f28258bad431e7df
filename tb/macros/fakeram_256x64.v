// ----------------------------------------------------------------------
// fakeram_256x64.v  Plain-write simulation model of fakeram_256x64
// ----------------------------------------------------------------------

module fakeram_256x64 (
    output reg  [63:0]    rd_out,
    input       [7:0]     addr_in,
    input                 we_in,
    input       [63:0]    wd_in,
    input                 clk,
    input                 ce_in
);

    reg [63:0] mem [0:255];

    integer word;

    // An unknown write enable or address destroys the whole array, as the
    // real macro gives no guarantee about which words it touched.
    always @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (word = 0; word < 256; word = word + 1)
                    mem[word] <= {64{1'bx}};
                rd_out <= {64{1'bx}};
            end else if (we_in) begin
                mem[addr_in] <= wd_in;
                rd_out <= {64{1'bx}};
            end else begin
                rd_out <= mem[addr_in];
            end
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
