// Activate budget and token arbiter

module nmci_activate_budget (
    input  logic        ck,
    input  logic        reset_n,
    input  logic        partitions_live,
    input  logic [5:0]  tokens,
    input  logic [7:0]  period,
    input  logic [31:0] act_request,
    output logic [31:0] act_grant,
    output logic        budget_expire
);

    // Period phase
    // budget_expire is the phase-0 flag itself, registered one cycle ahead.
    logic [7:0] phase;
    logic [7:0] next_phase;

    assign next_phase = (phase >= period - 8'd1) ? 8'd0 : phase + 8'd1;

    always_ff @(posedge ck) begin
        if (!reset_n) begin
            phase <= 8'd0;
            budget_expire <= 1'b1;
        end else begin
            phase <= next_phase;
            budget_expire <= (next_phase == 8'd0);
        end
    end

    // Bucket, refilled in every phase-0 cycle
    // Grants stop as soon as the top enters reset, although the partitions
    // run two cycles longer, and resume only when the partitions run too.
    logic [5:0] bucket;
    logic [5:0] available;
    logic       grant_allowed;
    logic       granted;

    assign available = budget_expire ? tokens : bucket;
    assign grant_allowed = (available != 6'd0) & reset_n & partitions_live;
    assign granted = |act_request & grant_allowed;

    always_ff @(posedge ck) begin
        if (!reset_n) begin
            bucket <= 6'd0;
        end else begin
            bucket <= available - {5'd0, granted};
        end
    end

    // Round-robin arbiter
    // The pointer is kept as a mask of the positions at or after it, and both
    // searches use a log-depth prefix OR, so the request-to-grant path has no carry
    // chain. An empty mask stands for pointer 0.
    logic [31:0] mask;
    logic [31:0] masked_request;
    logic [31:0] masked_below;
    logic [31:0] request_below;

    assign masked_request = act_request & mask;

    nmci_prefix_or u_masked_prefix (
        .value (masked_request),
        .below (masked_below)
    );

    nmci_prefix_or u_request_prefix (
        .value (act_request),
        .below (request_below)
    );

    // A request at or after the pointer wins when none lies between the pointer
    // and it. One before the pointer wins when no request lies from the pointer
    // to the top and none below it.
    logic masked_any;

    assign masked_any = |masked_request;

    always_comb begin
        for (int pc = 0; pc < 32; pc++) begin
            if (mask[pc]) begin
                act_grant[pc] = act_request[pc] & grant_allowed & ~masked_below[pc];
            end else begin
                act_grant[pc] = act_request[pc] & grant_allowed & ~masked_any & ~request_below[pc];
            end
        end
    end

    // Move the pointer past the grant
    logic [31:0] grant_below;

    nmci_prefix_or u_grant_prefix (
        .value (act_grant),
        .below (grant_below)
    );

    always_ff @(posedge ck) begin
        if (!reset_n) begin
            mask <= 32'd0;
        end else if (granted) begin
            mask <= grant_below;
        end
    end

endmodule
