// Two-flop synchronizer

module nmci_sync (
    input  logic clk,
    input  logic d,
    output logic q
);

    (* async_reg = "true" *) logic stage1;
    (* async_reg = "true" *) logic stage2;

    always_ff @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
