// Host contract checks

module nmci_contract_check (
    input  logic        clk,
    input  logic        reset_n,
    input  logic [5:0]  t_faw,
    input  logic [1:0]  uop_faw_share,
    input  logic [15:0] bank_owned,
    input  logic        entering_bank_command,
    input  logic [3:0]  entering_row_bank,
    input  logic        entering_all_command,
    input  logic        entering_column_command,
    input  logic [3:0]  entering_column_bank,
    input  logic        leaving_activate,
    output logic        violation
);

    logic shared;
    logic bank_rule_broken;

    // Check rules 1 and 2 on the command entering the delay line
    assign shared = |bank_owned;
    assign bank_rule_broken = (entering_bank_command & bank_owned[entering_row_bank])
                            | (entering_column_command & bank_owned[entering_column_bank])
                            | (entering_all_command & shared);

    // Host ACT history over tFAW, newest first
    // Four entries cover the largest host allowance of four ACTs.
    logic [3:0][5:0] activate_timer;
    logic [2:0]      activate_count;
    logic            activate_rule_broken;

    always_comb begin
        activate_count = 3'd0;
        for (int k = 0; k < 4; k++) begin
            activate_count = activate_count + 3'(activate_timer[k] != 6'd0);
        end
    end

    // Check rule 3 on a host ACT leaving next
    assign activate_rule_broken = leaving_activate && shared && activate_count + 3'(uop_faw_share) >= 3'd4;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            activate_timer <= '0;
        end else if (leaving_activate) begin
            activate_timer[0] <= t_faw - 6'd1;
            for (int k = 1; k < 4; k++) begin
                activate_timer[k] <= (activate_timer[k-1] == 6'd0) ? 6'd0 : activate_timer[k-1] - 6'd1;
            end
        end else begin
            for (int k = 0; k < 4; k++) begin
                activate_timer[k] <= (activate_timer[k] == 6'd0) ? 6'd0 : activate_timer[k] - 6'd1;
            end
        end
    end

    assign violation = bank_rule_broken | activate_rule_broken;

endmodule
