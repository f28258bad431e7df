// ----------------------------------------------------------------------
// reset_sync.sv  Reset pin synchronizer
// ----------------------------------------------------------------------

module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst
);

    wire pin_synced;

    sync_cell #(
        .WIDTH (1)
    ) u_sync (
        .clk (clk),
        .d   (rst_n_in),
        .q   (pin_synced)
    );

    // In test mode the reset comes straight from the pin, so the tester
    // controls it without clocking the synchronizer.
    assign rst = scan_mode ? !rst_n_in : !pin_synced;

endmodule
