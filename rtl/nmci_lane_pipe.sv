// Lane registers of the south strip

module nmci_lane_pipe (
    input  logic         ck,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic [3:0]   head_valid,
    input  logic [3:0]   head_taken,
    input  logic [31:0]  head_word [4],
    output logic [3:0]   lane_valid [4],
    output logic [11:0]  near_lane_pc,
    output logic [107:0] near_lane_entry,
    output logic [11:0]  far_lane_pc,
    output logic [107:0] far_lane_entry
);

    // West stage, which feeds partitions 0 and 1 and the midpoint
    logic [3:0] west_valid [4];

    always_ff @(posedge ck) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (!reset_n) begin
                west_valid[lane] <= 4'd0;
            end else begin
                west_valid[lane] <= {4{head_taken[lane]}} & (4'd1 << head_word[lane][4:3]);
            end
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_west
        logic        west_clock;
        logic [2:0]  pc;
        logic [26:0] entry;

        nmci_clock_gate u_west_gate (
            .clk         (ck),
            .enable      (head_valid[lane]),
            .test_enable (scan_en),
            .gated_clk   (west_clock)
        );

        always_ff @(posedge west_clock) begin
            pc <= head_word[lane][2:0];
            entry <= head_word[lane][31:5];
        end

        assign near_lane_pc[3 * lane +: 3] = pc;
        assign near_lane_entry[27 * lane +: 27] = entry;
    end

    // Midpoint stage for partitions 2 and 3
    logic [1:0] middle_valid [4];

    always_ff @(posedge ck) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (!reset_n) begin
                middle_valid[lane] <= 2'd0;
            end else begin
                middle_valid[lane] <= west_valid[lane][3:2];
            end
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_middle
        logic        middle_clock;
        logic [2:0]  pc;
        logic [26:0] entry;

        nmci_clock_gate u_middle_gate (
            .clk         (ck),
            .enable      (|west_valid[lane][3:2]),
            .test_enable (scan_en),
            .gated_clk   (middle_clock)
        );

        always_ff @(posedge middle_clock) begin
            pc <= near_lane_pc[3 * lane +: 3];
            entry <= near_lane_entry[27 * lane +: 27];
        end

        assign far_lane_pc[3 * lane +: 3] = pc;
        assign far_lane_entry[27 * lane +: 27] = entry;
    end

    // Valid bits by partition
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lane_valid[0][lane] = west_valid[lane][0];
            lane_valid[1][lane] = west_valid[lane][1];
            lane_valid[2][lane] = middle_valid[lane][0];
            lane_valid[3][lane] = middle_valid[lane][1];
        end
    end

endmodule
