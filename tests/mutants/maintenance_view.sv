// Maintenance engine as the scheduler reads it

module nmci_maintenance_view (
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

    logic task_precharged_flag;

    nmci_maintenance u_maintenance (
        .clk              (clk),
        .reset_n          (reset_n),
        .lend             (lend),
        .flush_busy       (flush_busy),
        .refi             (refi),
        .activate_expired (activate_expired),
        .issued_precharge (issued_precharge),
        .issued_refresh   (issued_refresh),
        .bank_lent        (bank_lent),
        .bank_reclaiming  (bank_reclaiming),
        .bank_owned       (bank_owned),
        .lend_idle        (lend_idle),
        .task_running     (task_running),
        .task_refresh     (task_refresh),
        .task_bank        (task_bank),
        .task_precharged  (task_precharged_flag),
        .pending          (pending),
        .refresh_overdue  (refresh_overdue)
    );

    // Show the flag only while a task runs
    // The scheduler reads it only then, which task_precharged_gated_read proves.
    assign task_precharged = task_precharged_flag & task_running;

endmodule
