// ----------------------------------------------------------------------
// fakeram7_2048x39.v  Plain-write simulation model of fakeram7_2048x39
// ----------------------------------------------------------------------

module fakeram7_2048x39 (
    output reg  [38:0]    rd_out,
    input       [10:0]    addr_in,
    input                 we_in,
    input       [38:0]    wd_in,
    input                 clk,
    input                 ce_in
);

    reg [38:0] mem [0:2047];

    integer word;

    // An unknown write enable or address destroys the whole array, as the
    // real macro gives no guarantee about which words it touched.
    always @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (word = 0; word < 2048; word = word + 1)
                    mem[word] <= {39{1'bx}};
                rd_out <= {39{1'bx}};
            end else if (we_in) begin
                mem[addr_in] <= wd_in;
                rd_out <= {39{1'bx}};
            end else begin
                rd_out <= mem[addr_in];
            end
        end else begin
            rd_out <= {39{1'bx}};
        end
    end

endmodule
