// Input staging of one pseudo-channel

module nmci_staging (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic [3:0]   lane_match,
    input  logic [107:0] lane_entry,
    input  logic [1:0]   leave_count,
    output logic [2:0]   arrival_count,
    output logic [2:0]   count,
    output logic [53:0]  oldest
);

    logic [1:0]  head;
    logic [1:0]  tail;
    logic [1:0]  rank [4];
    logic [26:0] slot [4];

    // Rank the arriving lanes in lane order
    assign rank[0] = 2'd0;
    assign rank[1] = {1'b0, lane_match[0]};
    assign rank[2] = rank[1] + {1'b0, lane_match[1]};
    assign rank[3] = rank[2] + {1'b0, lane_match[2]};
    assign arrival_count = {1'b0, rank[3]} + {2'b0, lane_match[3]};

    assign tail = head + count[1:0];

    // Write arrivals behind the newest entry
    // A full buffer has its tail on its head, and then arrivals can only take
    // the slots that leave in the same cycle, because the crossbar holds one
    // credit per slot.
    for (genvar s = 0; s < 4; s++) begin : g_slot
        logic [1:0]  offset;
        logic        write;
        logic [26:0] data;
        logic        gated_clk;
        logic [26:0] slot_q;

        assign offset = 2'(s) - tail;
        assign write = {1'b0, offset} < arrival_count;

        always_comb begin
            data = '0;
            for (int k = 0; k < 4; k++) begin
                if (lane_match[k] && rank[k] == offset) begin
                    data = data | lane_entry[27*k +: 27];
                end
            end
        end

        nmci_clock_gate u_gate (
            .clk         (clk),
            .enable      (write),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            slot_q <= data;
        end

        assign slot[s] = slot_q;
    end

    // Advance the head and the fill
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            head <= '0;
            count <= '0;
        end else begin
            head <= head + leave_count;
            count <= count - {1'b0, leave_count} + arrival_count;
        end
    end

    assign oldest = {slot[head + 2'd1], slot[head]};

endmodule
