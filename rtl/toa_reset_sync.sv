// Reset synchronizer

module toa_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic released;

    // Assert at once, release after two edges
    toa_sync u_sync (
        .clk   (clk),
        .rst_n (rst_n_in),
        .d     (1'b1),
        .q     (released)
    );

    // Bypass in test mode so that the tester drives every reset directly
    assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
