// Pseudo-channel and bank-group spacing

module nmci_pc_spacing (
    input  logic        clk,
    input  logic        reset_n,
    input  logic [3:0]  t_rrds,
    input  logic [3:0]  t_rrdl,
    input  logic [3:0]  t_ccds,
    input  logic [3:0]  t_ccdl,
    input  logic [3:0]  t_rtw,
    input  logic [3:0]  t_wtrs,
    input  logic [3:0]  t_wtrl,
    input  logic [3:0]  t_rrefd,
    input  logic [5:0]  t_faw,
    input  logic [1:0]  uop_faw_share,
    input  logic        ccds_long,
    input  logic        ccdl_long,
    input  logic        rtw_long,
    input  logic        wtrs_long,
    input  logic        wtrl_long,
    input  logic        rrefd_long,
    input  logic        host_activate,
    input  logic        host_refresh,
    input  logic        host_refresh_all,
    input  logic [3:0]  host_row_bank,
    input  logic [3:0]  host_read_group,
    input  logic [3:0]  host_write_group,
    input  logic [3:0]  activate_blocked,
    input  logic        refresh_blocked,
    input  logic [3:0]  read_blocked,
    input  logic [3:0]  write_blocked,
    input  logic        uop_activate,
    input  logic [3:0]  uop_activate_bank,
    input  logic        uop_refresh,
    input  logic [3:0]  uop_refresh_bank,
    input  logic [3:0]  uop_read_group,
    input  logic [3:0]  uop_write_group,
    output logic [15:0] activate_spacing,
    output logic [15:0] refresh_spacing,
    output logic [3:0]  read_ok,
    output logic [3:0]  write_ok,
    output logic        activate_ok,
    output logic        share_ok
);

    // Gather the row commands that leave next, at most one per cycle
    logic       activate_event;
    logic [3:0] activate_bank;
    logic       refresh_event;
    logic [3:0] refresh_event_bank;
    logic       host_refresh_any;

    assign activate_event = host_activate | uop_activate;
    assign activate_bank = host_activate ? host_row_bank : uop_activate_bank;
    assign host_refresh_any = host_refresh | host_refresh_all;
    assign refresh_event = host_refresh_any | uop_refresh;
    assign refresh_event_bank = uop_refresh ? uop_refresh_bank : host_row_bank;

    // Gather the column commands that leave next, at most one per cycle
    logic [3:0] column_group;
    logic [3:0] write_group;
    logic       read_any;
    logic       column_any;
    logic       write_any;

    assign column_group = host_read_group | host_write_group | uop_read_group | uop_write_group;
    assign write_group = host_write_group | uop_write_group;
    assign read_any = |(host_read_group | uop_read_group);
    assign column_any = |column_group;
    assign write_any = |write_group;

    // ACT to ACT in the same group, other bank
    // A bank that took the group's last ACT skips this wait: its own earlier
    // ACTs fall under tRC, and the ACTs before it already kept tRRDL to it.
    logic [3:0]      same_group_two;
    logic [3:0][1:0] last_bank_in_group;

    for (genvar g = 0; g < 4; g++) begin : g_activate_group
        logic in_group;

        assign in_group = activate_event && activate_bank[3:2] == 2'(g);

        nmci_countdown #(
            .WIDTH       (4),
            .SOURCES     (1),
            .KEEP_LONGER (1'b0)
        ) u_same_group_wait (
            .clk       (clk),
            .reset_n   (reset_n),
            .load      (in_group),
            .value     (t_rrdl),
            .below_two (same_group_two[g]),
            .expired   ()
        );

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                last_bank_in_group[g] <= 2'd0;
            end else if (in_group) begin
                last_bank_in_group[g] <= activate_bank[1:0];
            end
        end
    end

    // ACT to ACT in another group
    logic       other_group_two;
    logic [1:0] last_activate_group;

    nmci_countdown #(
        .WIDTH       (4),
        .SOURCES     (1),
        .KEEP_LONGER (1'b0)
    ) u_other_group_wait (
        .clk       (clk),
        .reset_n   (reset_n),
        .load      (activate_event),
        .value     (t_rrds),
        .below_two (other_group_two),
        .expired   ()
    );

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            last_activate_group <= 2'd0;
        end else if (activate_event) begin
            last_activate_group <= activate_bank[3:2];
        end
    end

    // REFPB to ACT, other bank
    logic       refresh_activate_two;
    logic [3:0] last_refresh_bank;
    logic       last_refresh_all;

    nmci_countdown #(
        .WIDTH       (4),
        .SOURCES     (1),
        .KEEP_LONGER (1'b0)
    ) u_refresh_activate_wait (
        .clk       (clk),
        .reset_n   (reset_n),
        .load      (refresh_event),
        .value     (t_rrefd - 4'd1),
        .below_two (refresh_activate_two),
        .expired   ()
    );

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            last_refresh_bank <= 4'd0;
            last_refresh_all <= 1'b0;
        end else if (refresh_event) begin
            last_refresh_bank <= refresh_event_bank;
            last_refresh_all <= host_refresh_all;
        end
    end

    // Flag the spacing for an ACT decided next cycle, per bank
    for (genvar b = 0; b < 16; b++) begin : g_activate_bank
        localparam int GROUP = b / 4;

        assign activate_spacing[b] = (same_group_two[GROUP] | last_bank_in_group[GROUP] == 2'(b % 4))
                                   & (other_group_two | last_activate_group == 2'(GROUP))
                                   & (refresh_activate_two | (~last_refresh_all & last_refresh_bank == 4'(b)))
                                   & ~activate_blocked[GROUP];
    end

    // ACT and REFPB to REFPB, other bank
    // The bank of the latest command keeps a count of its own, so that a REFPB
    // to that bank waits only for the commands to other banks.
    logic [3:0] latest_wait;
    logic [3:0] other_wait;
    logic [3:0] latest_bank;
    logic       latest_valid;
    logic [3:0] latest_decremented;
    logic [3:0] other_decremented;
    logic [3:0] refresh_value;
    logic       row_event;
    logic [3:0] row_event_bank;
    logic       same_latest;

    assign latest_decremented = (latest_wait == 4'd0) ? latest_wait : latest_wait - 4'd1;
    assign other_decremented = (other_wait == 4'd0) ? other_wait : other_wait - 4'd1;
    assign refresh_value = activate_event ? t_rrefd : t_rrefd - 4'd1;
    assign row_event = activate_event | refresh_event;
    assign row_event_bank = activate_event ? activate_bank : refresh_event_bank;
    assign same_latest = latest_valid && row_event_bank == latest_bank && !host_refresh_all;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            latest_wait <= 4'd0;
            other_wait <= 4'd0;
            latest_bank <= 4'd0;
            latest_valid <= 1'b0;
        end else if (!row_event) begin
            latest_wait <= latest_decremented;
            other_wait <= other_decremented;
        end else if (same_latest) begin
            latest_wait <= (latest_decremented > refresh_value) ? latest_decremented : refresh_value;
            other_wait <= other_decremented;
        end else if (host_refresh_all) begin
            latest_wait <= (latest_decremented > refresh_value) ? latest_decremented : refresh_value;
            other_wait <= (other_decremented > refresh_value) ? other_decremented : refresh_value;
            latest_valid <= 1'b0;
        end else begin
            latest_wait <= refresh_value;
            other_wait <= (other_decremented > latest_decremented) ? other_decremented : latest_decremented;
            latest_bank <= row_event_bank;
            latest_valid <= 1'b1;
        end
    end

    // Flag the spacing for a maintenance REFPB of the next cycle, per bank
    // Any ACT leaving next counts from its second half, which rules out a
    // REFPB to another bank in the cycle after.
    logic refresh_common;

    assign refresh_common = (other_wait >> 1) == 4'd0
                          & ~refresh_blocked
                          & ~host_activate
                          & ~(host_refresh_any & rrefd_long);

    for (genvar b = 0; b < 16; b++) begin : g_refresh_bank
        assign refresh_spacing[b] = refresh_common & ((latest_valid && latest_bank == 4'(b)) | (latest_wait >> 1) == 4'd0);
    end

    // Column to column
    logic [3:0] column_two;
    logic [3:0] write_read_two;

    for (genvar g = 0; g < 4; g++) begin : g_column_group
        nmci_countdown #(
            .WIDTH       (4),
            .SOURCES     (2),
            .KEEP_LONGER (1'b1)
        ) u_column_wait (
            .clk       (clk),
            .reset_n   (reset_n),
            .load      ({column_any & ~column_group[g], column_group[g]}),
            .value     ({t_ccds - 4'd1, t_ccdl - 4'd1}),
            .below_two (column_two[g]),
            .expired   ()
        );

        // WR to RD
        nmci_countdown #(
            .WIDTH       (4),
            .SOURCES     (2),
            .KEEP_LONGER (1'b1)
        ) u_write_read_wait (
            .clk       (clk),
            .reset_n   (reset_n),
            .load      ({write_any & ~write_group[g], write_group[g]}),
            .value     ({t_wtrs - 4'd1, t_wtrl - 4'd1}),
            .below_two (write_read_two[g]),
            .expired   ()
        );
    end

    // RD to WR
    logic read_write_two;

    nmci_countdown #(
        .WIDTH       (4),
        .SOURCES     (1),
        .KEEP_LONGER (1'b0)
    ) u_read_write_wait (
        .clk       (clk),
        .reset_n   (reset_n),
        .load      (read_any),
        .value     (t_rtw - 4'd1),
        .below_two (read_write_two),
        .expired   ()
    );

    // Register the column readiness per group for the next cycle
    for (genvar g = 0; g < 4; g++) begin : g_column_ready
        logic read_killed;
        logic write_killed;

        assign read_killed = (column_group[g] & ccdl_long)
                           | (column_any & ~column_group[g] & ccds_long)
                           | (write_group[g] & wtrl_long)
                           | (write_any & ~write_group[g] & wtrs_long);
        assign write_killed = (column_group[g] & ccdl_long)
                            | (column_any & ~column_group[g] & ccds_long)
                            | (read_any & rtw_long);

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                read_ok[g] <= 1'b0;
                write_ok[g] <= 1'b0;
            end else begin
                read_ok[g] <= column_two[g] & write_read_two[g] & ~read_blocked[g] & ~read_killed;
                write_ok[g] <= column_two[g] & read_write_two & ~write_blocked[g] & ~write_killed;
            end
        end
    end

    // Micro-op ACT history for the tFAW share, newest first
    // An ACT is allowed only below the share of at most three, so the oldest
    // entry has expired whenever a new one shifts in.
    logic [2:0][5:0] share_timer;
    logic [2:0]      share_live;
    logic [2:0]      kept_count;
    logic [2:0]      shifted_count;
    logic            kept_ok;
    logic            shifted_ok;

    for (genvar k = 0; k < 3; k++) begin : g_share_live
        assign share_live[k] = (share_timer[k] >> 1) != 6'd0;
    end

    assign kept_count = 3'(share_live[0]) + 3'(share_live[1]) + 3'(share_live[2]);
    assign shifted_count = 3'(t_faw > 6'd1) + 3'(share_live[0]) + 3'(share_live[1]);
    assign kept_ok = kept_count < {1'b0, uop_faw_share};
    assign shifted_ok = shifted_count < {1'b0, uop_faw_share};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            share_timer <= '0;
        end else if (uop_activate) begin
            share_timer[0] <= t_faw - 6'd1;
            for (int k = 1; k < 3; k++) begin
                share_timer[k] <= (share_timer[k-1] == 6'd0) ? 6'd0 : share_timer[k-1] - 6'd1;
            end
        end else begin
            for (int k = 0; k < 3; k++) begin
                share_timer[k] <= (share_timer[k] == 6'd0) ? 6'd0 : share_timer[k] - 6'd1;
            end
        end
    end

    // Register the pseudo-channel gates of the next cycle's ACT
    // Any ACT leaving next rules out another ACT in the cycle after.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            share_ok <= 1'b0;
            activate_ok <= 1'b0;
        end else begin
            share_ok <= uop_activate ? shifted_ok : kept_ok;
            activate_ok <= kept_ok & ~uop_activate & ~host_activate & ~(host_refresh_any & rrefd_long);
        end
    end

endmodule
