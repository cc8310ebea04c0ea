// Lane input register

module nmci_lane_input (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic [3:0]   lane_valid,
    input  logic [11:0]  lane_pc,
    input  logic [107:0] lane_entry,
    output logic [31:0]  pc_match,
    output logic [107:0] entry
);

    logic [3:0] valid_q;

    // Capture the valid bits
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid_q <= '0;
        end else begin
            valid_q <= lane_valid;
        end
    end

    // Capture each lane only when it carries a micro-op for this partition
    // The lane bus is shared by the four partitions, so its data toggles for
    // the others as well.
    for (genvar k = 0; k < 4; k++) begin : g_lane
        logic        gated_clk;
        logic [2:0]  pc_q;
        logic [26:0] entry_q;

        nmci_clock_gate u_gate (
            .clk         (clk),
            .enable      (lane_valid[k]),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            pc_q <= lane_pc[3*k +: 3];
            entry_q <= lane_entry[27*k +: 27];
        end

        assign entry[27*k +: 27] = entry_q;

        // Match the lane against every local pseudo-channel
        for (genvar l = 0; l < 8; l++) begin : g_pc
            assign pc_match[4*l + k] = valid_q[k] && (pc_q == 3'(l));
        end
    end

endmodule
