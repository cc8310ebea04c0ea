// Reset synchronizer

module nmci_reset_sync (
    input  logic clk,
    input  logic raw_reset_n,
    output logic reset_n
);

    // The raw reset enters only as synchronizer data, because the ASAP7 scan
    // flops have no asynchronous reset and every reset in the design is synchronous.
    nmci_sync u_sync (
        .clk (clk),
        .d   (raw_reset_n),
        .q   (reset_n)
    );

endmodule
