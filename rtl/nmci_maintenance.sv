// Bank ownership and maintenance engine

module nmci_maintenance (
    input  logic        clk,
    input  logic        reset_n,
    input  logic [15:0] lend,
    input  logic        flush_busy,
    input  logic [15:0] refi,
    input  logic [15:0] activate_expired,
    input  logic        issued_precharge,
    input  logic        issued_refresh,
    output logic [15:0] bank_lent,
    output logic [15:0] bank_reclaiming,
    output logic [15:0] bank_owned,
    output logic [15:0] lend_idle,
    output logic        task_running,
    output logic        task_refresh,
    output logic [3:0]  task_bank,
    output logic        task_precharged,
    output logic        pending,
    output logic        refresh_overdue
);

    localparam logic [1:0] HOST = 2'd0;
    localparam logic [1:0] LENDING = 2'd1;
    localparam logic [1:0] LENT = 2'd2;
    localparam logic [1:0] RECLAIMING = 2'd3;

    localparam logic [1:0] TASK_LEND_START = 2'd0;
    localparam logic [1:0] TASK_RECLAIM = 2'd1;
    localparam logic [1:0] TASK_REFRESH = 2'd2;

    // REFI's reset value, which the timer holds in the first cycle out of reset
    // The partition's REFI register is reset at the same edge, so a reset of
    // one cycle would still show the value programmed before it.
    localparam logic [15:0] REFI_RESET = 16'd256;

    logic [15:0][1:0] bank_state;
    logic [15:0]      closing_done;
    logic [1:0]       task_kind;
    logic [15:0]      lend_before;
    logic [3:0]       rise_wait;
    logic [15:0]      refresh_timer;
    logic [3:0]       refresh_pointer;
    logic [15:0]      refresh_due;
    logic             refresh_ready;
    logic [3:0]       refresh_bank;
    logic             pending_base;
    logic             lend_start_ready;
    logic             reclaim_ready;

    // Bank ownership for the host contract
    // A bank is owned from the cycle its LEND bit takes effect.
    for (genvar b = 0; b < 16; b++) begin : g_state_flags
        assign bank_lent[b] = bank_state[b] == LENT;
        assign bank_reclaiming[b] = bank_state[b] == RECLAIMING;
        assign bank_owned[b] = bank_state[b] != HOST || lend[b];
        assign lend_idle[b] = bank_state[b] == HOST;
    end

    // Watch for a rising LEND bit
    logic rise_now;
    logic start_allowed;

    assign rise_now = |(lend & ~lend_before);
    assign start_allowed = rise_wait == 4'd0 && !rise_now;

    // Find the tasks that can start, each as a one-hot bank
    logic [15:0] lending;
    logic [15:0] reclaim_wanted;
    logic [15:0] lend_start_select;
    logic [15:0] reclaim_select;
    logic        lend_start_any;
    logic        reclaim_any;

    for (genvar b = 0; b < 16; b++) begin : g_wanted
        assign lending[b] = bank_state[b] == LENDING;
        assign reclaim_wanted[b] = bank_state[b] == RECLAIMING && !closing_done[b];
    end

    // Take the lowest bank of each kind
    function automatic logic [15:0] lowest(input logic [15:0] banks);
        logic [15:0] below;
        below[0] = 1'b0;
        for (int b = 1; b < 16; b++) begin
            below[b] = below[b-1] | banks[b-1];
        end
        return banks & ~below;
    endfunction

    // Encode a one-hot bank
    function automatic logic [3:0] bank_number(input logic [15:0] select);
        logic [3:0] result;
        result = 4'd0;
        for (int b = 0; b < 16; b++) begin
            if (select[b]) begin
                result = result | 4'(b);
            end
        end
        return result;
    endfunction

    assign lend_start_select = lowest(lending);
    assign reclaim_select = lowest(reclaim_wanted);
    assign lend_start_any = |lending;
    assign reclaim_any = |reclaim_wanted;

    // Pick the next task while idle, a due refresh first
    // A reclaim waits for the same 12 cycles after a LEND bit rises as a
    // lend-start, because a bank lent and cleared at once would otherwise get
    // its PRE while host commands sampled before the lend are still on their way.
    logic       pick_valid;
    logic [1:0] pick_kind;
    logic [3:0] pick_bank;

    always_comb begin
        pick_valid = 1'b0;
        pick_kind = TASK_REFRESH;
        pick_bank = refresh_bank;
        if (!task_running) begin
            if (refresh_ready) begin
                pick_valid = 1'b1;
            end else if (lend_start_any && start_allowed) begin
                pick_valid = 1'b1;
                pick_kind = TASK_LEND_START;
                pick_bank = bank_number(lend_start_select);
            end else if (reclaim_any && start_allowed) begin
                pick_valid = 1'b1;
                pick_kind = TASK_RECLAIM;
                pick_bank = bank_number(reclaim_select);
            end
        end
    end

    assign task_refresh = task_kind == TASK_REFRESH;

    // Run the task
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            task_running <= 1'b0;
            task_kind <= TASK_LEND_START;
            task_bank <= 4'd0;
            task_precharged <= 1'b0;
        end else if (task_running) begin
            task_running <= !issued_refresh;
            task_precharged <= task_precharged | issued_precharge;
        end else if (pick_valid) begin
            task_running <= 1'b1;
            task_kind <= pick_kind;
            task_bank <= pick_bank;
            task_precharged <= 1'b0;
        end
    end

    // Walk the refresh pointer over the banks
    logic        refresh_step;
    logic [3:0]  pointer_next;
    logic [15:0] arriving;

    assign refresh_step = refresh_timer == 16'd1;
    assign pointer_next = refresh_pointer + 4'd1;
    assign arriving = refresh_step ? (16'd1 << pointer_next) & bank_lent : 16'd0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            refresh_timer <= REFI_RESET;
            refresh_pointer <= 4'd15;
        end else begin
            refresh_timer <= refresh_step ? refi : refresh_timer - 16'd1;
            if (refresh_step) begin
                refresh_pointer <= pointer_next;
            end
        end
    end

    // Step the ownership of each bank
    // The pending flags are computed as if the running task ended in this
    // cycle, which is the only case in which they can matter, so that the
    // decision of the cycle reaches them through one gate.
    function automatic logic [1:0] state_after(input logic [1:0] state, input logic lent, input logic start_done, input logic reclaim_done);
        logic [1:0] result;
        result = state;
        case (state)
            HOST: begin
                if (lent) begin
                    result = LENDING;
                end
            end
            LENDING: begin
                if (!lent) begin
                    result = RECLAIMING;
                end else if (start_done) begin
                    result = LENT;
                end
            end
            LENT: begin
                if (!lent) begin
                    result = RECLAIMING;
                end
            end
            default: begin
                if (reclaim_done) begin
                    result = lent ? LENDING : HOST;
                end
            end
        endcase
        return result;
    endfunction

    logic [15:0] lending_if_ending;
    logic [15:0] reclaim_if_ending;
    logic [15:0] due_if_ending;
    logic [15:0] unserved;

    for (genvar b = 0; b < 16; b++) begin : g_bank
        logic       on_task;
        logic       reclaim_done;
        logic [1:0] state_next;
        logic [1:0] state_if_ending;
        logic       closing_next;
        logic       stays_lent;
        logic       refresh_on_task;
        logic       due_next;

        assign on_task = task_running && task_bank == 4'(b);
        assign reclaim_done = closing_done[b] && activate_expired[b] && !flush_busy;
        assign state_next = state_after(bank_state[b], lend[b], on_task && task_kind == TASK_LEND_START && issued_refresh, reclaim_done);
        assign state_if_ending = state_after(bank_state[b], lend[b], on_task && task_kind == TASK_LEND_START, reclaim_done);
        assign closing_next = state_next == RECLAIMING && bank_state[b] == RECLAIMING && (closing_done[b] || (on_task && task_kind == TASK_RECLAIM && issued_refresh));

        assign lending_if_ending[b] = state_if_ending == LENDING;
        // A bank that can leave RECLAIMING here has its closing done, so it
        // counts for no reclaim either way, and the timers stay out of this term.
        assign reclaim_if_ending[b] = state_after(bank_state[b], lend[b], on_task && task_kind == TASK_LEND_START, 1'b0) == RECLAIMING
                                   && !(bank_state[b] == RECLAIMING && (closing_done[b] || (on_task && task_kind == TASK_RECLAIM)));

        // Track the refresh due flag
        // A refresh decided in the cycle in which the pointer comes back to its
        // bank clears the old flag first, so that refresh is not reported overdue.
        // A bank that leaves LENT in that cycle is still reported.
        assign stays_lent = bank_lent[b] && lend[b];
        assign refresh_on_task = on_task && task_kind == TASK_REFRESH;
        assign unserved[b] = refresh_due[b] && !(refresh_on_task && issued_refresh);
        assign due_next = stays_lent && (unserved[b] || arriving[b]);
        assign due_if_ending[b] = stays_lent && ((refresh_due[b] && !refresh_on_task) || arriving[b]);

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                bank_state[b] <= HOST;
                closing_done[b] <= 1'b0;
                refresh_due[b] <= 1'b0;
            end else begin
                bank_state[b] <= state_next;
                closing_done[b] <= closing_next;
                refresh_due[b] <= due_next;
            end
        end
    end

    assign refresh_overdue = |(arriving & unserved);

    // Hold the time since a LEND bit last rose
    logic [3:0] rise_wait_next;

    assign rise_wait_next = rise_now ? 4'd11 : (rise_wait == 4'd0 ? 4'd0 : rise_wait - 4'd1);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            lend_before <= 16'd0;
            rise_wait <= 4'd0;
        end else begin
            lend_before <= lend;
            rise_wait <= rise_wait_next;
        end
    end

    // Register whether maintenance is pending in the next cycle
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pending_base <= 1'b0;
            lend_start_ready <= 1'b0;
            reclaim_ready <= 1'b0;
        end else begin
            pending_base <= (task_running ? !issued_refresh : pick_valid)
                          | |due_if_ending;
            lend_start_ready <= |lending_if_ending && rise_wait_next == 4'd0;
            reclaim_ready <= |reclaim_if_ending && rise_wait_next == 4'd0;
        end
    end

    // Register the refresh that can be picked in the next cycle
    // It is read only while no task runs, and then the flags computed as if the
    // task ended are exact.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            refresh_ready <= 1'b0;
            refresh_bank <= 4'd0;
        end else begin
            refresh_ready <= |due_if_ending;
            refresh_bank <= bank_number(lowest(due_if_ending));
        end
    end

    assign pending = pending_base | ((lend_start_ready | reclaim_ready) & ~rise_now);

endmodule
