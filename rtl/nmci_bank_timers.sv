// Bank state and timers

module nmci_bank_timers (
    input  logic              clk,
    input  logic              reset_n,
    input  logic [5:0]        t_rcd,
    input  logic [5:0]        t_rp,
    input  logic [5:0]        t_ras,
    input  logic [5:0]        t_rtp,
    input  logic [6:0]        t_rc,
    input  logic [5:0]        t_wr,
    input  logic [7:0]        t_rfc,
    input  logic              rp_long,
    input  logic              rtp_long,
    input  logic              wr_long,
    input  logic              rfc_long,
    input  logic [15:0]       host_activate,
    input  logic [15:0]       host_precharge,
    input  logic [15:0]       host_refresh,
    input  logic [15:0]       host_read,
    input  logic [15:0]       host_write,
    input  logic [15:0]       uop_activate,
    input  logic [15:0]       uop_precharge,
    input  logic [15:0]       uop_refresh,
    input  logic [15:0]       uop_read,
    input  logic [15:0]       uop_write,
    input  logic [15:0]       uop_row,
    output logic [15:0]       bank_open_now,
    output logic [15:0]       open_after_host,
    output logic [15:0]       known_after_host,
    output logic [15:0][15:0] bank_row,
    output logic [15:0]       column_ready,
    output logic [15:0]       precharge_ready,
    output logic [15:0]       refresh_ready,
    output logic [15:0]       activate_ready,
    output logic [15:0]       activate_expired
);

    // Hold every bank after a reset
    // The bank state starts as if every kind of command had just gone to every
    // bank with the largest values that the fields hold, since the commands
    // before the reset are unknown. One count for all banks stands for that,
    // and each bank's own timers start at zero: a bank's wait is the longer of
    // the two, so its PRE waits 63 cycles and its ACT and REFPB 255.
    logic [7:0] reset_wait;
    logic       reset_precharge_two;
    logic       reset_refresh_two;
    logic       reset_expired;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            reset_wait <= 8'd255;
        end else if (reset_wait != 8'd0) begin
            reset_wait <= reset_wait - 8'd1;
        end
    end

    assign reset_precharge_two = reset_wait <= 8'd193;
    assign reset_refresh_two = reset_wait <= 8'd1;
    assign reset_expired = reset_wait == 8'd0;

    for (genvar b = 0; b < 16; b++) begin : g_bank
        logic bank_open;
        logic row_known;
        logic column_two;
        logic precharge_two;
        logic refresh_two;
        logic cycle_two;
        logic refresh_expired;
        logic cycle_expired;

        // ACT to RD or WR
        nmci_countdown #(
            .WIDTH       (6),
            .SOURCES     (1),
            .KEEP_LONGER (1'b0)
        ) u_column_wait (
            .clk       (clk),
            .reset_n   (reset_n),
            .load      (host_activate[b] | uop_activate[b]),
            .value     (t_rcd),
            .below_two (column_two),
            .expired   ()
        );

        // ACT, RD and WR to PRE
        nmci_countdown #(
            .WIDTH       (6),
            .SOURCES     (3),
            .KEEP_LONGER (1'b1)
        ) u_precharge_wait (
            .clk       (clk),
            .reset_n   (reset_n),
            .load      ({host_write[b] | uop_write[b], host_read[b] | uop_read[b], host_activate[b] | uop_activate[b]}),
            .value     ({t_wr - 6'd1, t_rtp - 6'd1, t_ras}),
            .below_two (precharge_two),
            .expired   ()
        );

        // PRE and REFPB to ACT or REFPB
        nmci_countdown #(
            .WIDTH       (8),
            .SOURCES     (2),
            .KEEP_LONGER (1'b1)
        ) u_refresh_wait (
            .clk       (clk),
            .reset_n   (reset_n),
            .load      ({host_refresh[b] | uop_refresh[b], host_precharge[b] | uop_precharge[b]}),
            .value     ({t_rfc - 8'd1, {2'b00, t_rp - 6'd1}}),
            .below_two (refresh_two),
            .expired   (refresh_expired)
        );

        // ACT to ACT
        nmci_countdown #(
            .WIDTH       (7),
            .SOURCES     (1),
            .KEEP_LONGER (1'b0)
        ) u_cycle_wait (
            .clk       (clk),
            .reset_n   (reset_n),
            .load      (host_activate[b] | uop_activate[b]),
            .value     (t_rc),
            .below_two (cycle_two),
            .expired   (cycle_expired)
        );

        assign bank_open_now[b] = bank_open;

        // Apply the host command that leaves next
        // A host ACT opens the bank on a row that is not recorded.
        assign open_after_host[b] = host_activate[b] | (bank_open & ~host_precharge[b] & ~host_refresh[b]);
        assign known_after_host[b] = row_known & ~host_activate[b];

        // Apply the micro-op command
        always_ff @(posedge clk) begin
            if (!reset_n) begin
                bank_open <= 1'b1;
                row_known <= 1'b0;
            end else begin
                bank_open <= uop_activate[b] | (open_after_host[b] & ~uop_precharge[b] & ~uop_refresh[b]);
                row_known <= uop_activate[b] | known_after_host[b];
            end
        end

        // Record the row of a micro-op ACT
        always_ff @(posedge clk) begin
            if (uop_activate[b]) begin
                bank_row[b] <= uop_row;
            end
        end

        // Flag what the bank allows in the next cycle
        // An ACT counts from its second half, so a host ACT leaving next rules
        // out every same-bank command of the next cycle.
        assign column_ready[b] = column_two & ~host_activate[b];
        assign precharge_ready[b] = precharge_two & reset_precharge_two & ~host_activate[b] & ~(host_read[b] & rtp_long) & ~(host_write[b] & wr_long);
        assign refresh_ready[b] = refresh_two & reset_refresh_two & ~(host_precharge[b] & rp_long) & ~(host_refresh[b] & rfc_long);
        assign activate_ready[b] = refresh_ready[b] & cycle_two & ~host_activate[b];

        // Flag tRP, tRC and tRFC as expired for an ACT leaving next cycle
        assign activate_expired[b] = refresh_expired & cycle_expired & reset_expired;
    end

endmodule
