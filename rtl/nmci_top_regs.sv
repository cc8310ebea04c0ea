// Top-level registers

module nmci_top_regs (
    input  logic        ck,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        access,
    input  logic        write,
    input  logic [6:0]  offset,
    input  logic [5:0]  write_tokens,
    input  logic [7:0]  write_period,
    output logic [31:0] read_data,
    output logic        access_error,
    input  logic [3:0]  malformed_drop,
    input  logic [2:0]  pc_drop_count [32],
    input  logic [31:0] pc_head_present,
    output logic [5:0]  tokens,
    output logic [7:0]  period
);

    localparam logic [31:0] BLOCK_ID = 32'h4E4D_4349;

    // Decode the word offset
    logic hit_id;
    logic hit_budget;
    logic hit_link_errors;
    logic hit_xbar_dropped;
    logic budget_rejected;

    assign hit_id = (offset == 7'h00);
    assign hit_budget = (offset == 7'h01);
    assign hit_link_errors = (offset == 7'h04);
    assign hit_xbar_dropped = (offset[6:5] == 2'b01);
    assign budget_rejected = hit_budget & (write_period == 8'd0);

    assign access_error = ~(hit_id | hit_budget | hit_link_errors | hit_xbar_dropped) | (write & (hit_id | budget_rejected));

    logic write_budget;
    logic clear_link_errors;
    logic clear_xbar_dropped;

    assign write_budget = access & write & hit_budget & ~budget_rejected;
    assign clear_link_errors = access & write & hit_link_errors;
    assign clear_xbar_dropped = access & write & hit_xbar_dropped;

    // BUDGET
    always_ff @(posedge ck) begin
        if (!reset_n) begin
            tokens <= 6'd16;
            period <= 8'd32;
        end else if (write_budget) begin
            tokens <= write_tokens;
            period <= write_period;
        end
    end

    // LINK_ERRORS, saturating per link
    logic [7:0] link_errors [4];

    always_ff @(posedge ck) begin
        for (int link = 0; link < 4; link++) begin
            if (!reset_n || clear_link_errors) begin
                link_errors[link] <= 8'd0;
            end else if (malformed_drop[link] && link_errors[link] != 8'hFF) begin
                link_errors[link] <= link_errors[link] + 8'd1;
            end
        end
    end

    // XBAR_DROPPED, saturating per pseudo-channel
    // The drops of a cycle wait one cycle as a pending count before they are
    // added, which keeps the adder off the crossbar decision. A read adds the
    // pending count, so it sees every drop up to the cycle before. A clear also
    // discards the pending count and the drops of its own cycle.
    logic [15:0] xbar_count [32];
    logic [2:0]  xbar_pending [32];

    for (genvar pc = 0; pc < 32; pc++) begin : g_xbar_dropped
        logic        clear;
        logic        counter_clock;
        logic [16:0] sum;
        logic [15:0] count;
        logic [2:0]  pending;

        assign clear = clear_xbar_dropped & (offset[4:0] == 5'(pc));
        assign sum = {1'b0, count} + {14'd0, pending};

        // Clock while a drop can occur or is still pending
        nmci_clock_gate u_counter_gate (
            .clk         (ck),
            .enable      (~reset_n | clear | pc_head_present[pc] | (pending != 3'd0)),
            .test_enable (scan_en),
            .gated_clk   (counter_clock)
        );

        always_ff @(posedge counter_clock) begin
            if (!reset_n || clear) begin
                count <= 16'd0;
                pending <= 3'd0;
            end else begin
                count <= sum[16] ? 16'hFFFF : sum[15:0];
                pending <= pc_drop_count[pc];
            end
        end

        assign xbar_count[pc] = count;
        assign xbar_pending[pc] = pending;
    end

    // Add the pending drops of the counter read
    logic [16:0] xbar_read_sum;
    logic [15:0] xbar_read;

    assign xbar_read_sum = {1'b0, xbar_count[offset[4:0]]} + {14'd0, xbar_pending[offset[4:0]]};
    assign xbar_read = xbar_read_sum[16] ? 16'hFFFF : xbar_read_sum[15:0];

    // Read back
    always_comb begin
        read_data = 32'd0;
        if (hit_id) begin
            read_data = BLOCK_ID;
        end
        if (hit_budget) begin
            read_data = {16'd0, period, 2'd0, tokens};
        end
        if (hit_link_errors) begin
            read_data = {link_errors[3], link_errors[2], link_errors[1], link_errors[0]};
        end
        if (hit_xbar_dropped) begin
            read_data = {16'd0, xbar_read};
        end
    end

endmodule
