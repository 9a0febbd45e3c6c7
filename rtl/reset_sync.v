// Both edges of the reset pass a plain two-flop synchronizer, so logic behind it
// can take reset synchronously without seeing an edge inside its setup window.
module reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst_n_out
);

    wire synced_n;

    sync_cell u_sync (
        .clk (clk),
        .d   (rst_n_in),
        .q   (synced_n)
    );

    // scan bypass
    assign rst_n_out = test_mode ? rst_n_in : synced_n;

endmodule
