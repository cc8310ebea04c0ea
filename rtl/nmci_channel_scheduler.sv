// Channel scheduler

module nmci_channel_scheduler #(
    parameter int CANDIDATES = 3
) (
    input  logic         clk,
    input  logic         reset_n,
    input  logic [5:0]   t_rcd,
    input  logic [5:0]   t_rp,
    input  logic [5:0]   t_ras,
    input  logic [5:0]   t_rtp,
    input  logic [6:0]   t_rc,
    input  logic [5:0]   t_wr,
    input  logic [7:0]   t_rfc,
    input  logic [3:0]   t_rrds,
    input  logic [3:0]   t_rrdl,
    input  logic [3:0]   t_ccds,
    input  logic [3:0]   t_ccdl,
    input  logic [3:0]   t_rtw,
    input  logic [3:0]   t_wtrs,
    input  logic [3:0]   t_wtrl,
    input  logic [3:0]   t_rrefd,
    input  logic [5:0]   t_faw,
    input  logic [1:0]   uop_faw_share,
    input  logic [15:0]  refi,
    input  logic [31:0]  lend,
    input  logic [1:0]   accepting,
    input  logic [395:0] delay_stages,
    input  logic [3:0]   offer_valid,
    input  logic [107:0] offer_entry,
    output logic [3:0]   offer_taken,
    output logic [7:0]   window_count,
    output logic [19:0]  uop_row,
    output logic [19:0]  uop_row_second,
    output logic [15:0]  uop_col,
    output logic [1:0]   act_request,
    input  logic [1:0]   act_grant,
    input  logic         budget_expire,
    input  logic [1:0]   flush_busy,
    output logic [31:0]  lend_idle,
    output logic [31:0]  reclaiming,
    output logic [1:0]   contract_violation,
    output logic [1:0]   refresh_overdue,
    output logic [7:0]   window_drops
);

    // Reach of each spacing rule over the host window, by distance 1 to 9
    // An ACT counts from its second half, so its guards reach one cycle further.
    logic [9:1] guard_activate_same;
    logic [9:1] guard_activate_other;
    logic [9:1] guard_activate_refresh;
    logic [9:1] guard_refresh;
    logic [9:1] guard_column_same;
    logic [9:1] guard_column_other;
    logic [9:1] guard_read_write;
    logic [9:1] guard_write_read_same;
    logic [9:1] guard_write_read_other;

    // Copies of the timing registers need no reset
    for (genvar d = 1; d <= 9; d++) begin : g_guard
        always_ff @(posedge clk) begin
            guard_activate_same[d] <= t_rrdl >= 4'(d);
            guard_activate_other[d] <= t_rrds >= 4'(d);
            guard_activate_refresh[d] <= t_rrefd >= 4'(d);
            guard_refresh[d] <= t_rrefd > 4'(d);
            guard_column_same[d] <= t_ccdl > 4'(d);
            guard_column_other[d] <= t_ccds > 4'(d);
            guard_read_write[d] <= t_rtw > 4'(d);
            guard_write_read_same[d] <= t_wtrl > 4'(d);
            guard_write_read_other[d] <= t_wtrs > 4'(d);
        end
    end

    // Flag the spacings that rule out the very next cycle, and those beyond the horizon
    logic rp_long;
    logic rtp_long;
    logic wr_long;
    logic rfc_long;
    logic rrefd_long;
    logic ccds_long;
    logic ccdl_long;
    logic rtw_long;
    logic wtrs_long;
    logic wtrl_long;
    logic ccdl_beyond;
    logic wtrl_beyond;

    always_ff @(posedge clk) begin
        rp_long <= t_rp > 6'd1;
        rtp_long <= t_rtp > 6'd1;
        wr_long <= t_wr > 6'd1;
        rfc_long <= t_rfc > 8'd1;
        rrefd_long <= t_rrefd > 4'd1;
        ccds_long <= t_ccds > 4'd1;
        ccdl_long <= t_ccdl > 4'd1;
        rtw_long <= t_rtw > 4'd1;
        wtrs_long <= t_wtrs > 4'd1;
        wtrl_long <= t_wtrl > 4'd1;
        ccdl_beyond <= t_ccdl > 4'd9;
        wtrl_beyond <= t_wtrl > 4'd9;
    end

    // Register the slots of the next cycle's output
    // Stage 10 of this cycle is on tsv_cmd two cycles later, and the row slot
    // also carries the second half of an ACT decided in this cycle.
    logic       row_free;
    logic       second_row_free;
    logic       column_free;
    logic [1:0] win;
    logic [1:0] activate_chosen;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            row_free <= 1'b0;
            second_row_free <= 1'b0;
            column_free <= 1'b0;
        end else begin
            row_free <= delay_stages[324 +: 20] == 20'd0 && !(|(win & activate_chosen));
            second_row_free <= delay_stages[288 +: 20] == 20'd0;
            column_free <= delay_stages[344 +: 16] == 16'd0;
        end
    end

    // Pseudo-channel schedulers
    logic [1:0]       choose_maintenance;
    logic [1:0]       choose_row;
    logic [1:0]       choose_column;
    logic [1:0][19:0] row_command;
    logic [1:0][19:0] second_half;
    logic [1:0][15:0] column_command;

    for (genvar p = 0; p < 2; p++) begin : g_pc
        nmci_pc_scheduler #(
            .CANDIDATES     (CANDIDATES),
            .PSEUDO_CHANNEL (p[0])
        ) u_pc_scheduler (
            .clk                    (clk),
            .reset_n                (reset_n),
            .t_rcd                  (t_rcd),
            .t_rp                   (t_rp),
            .t_ras                  (t_ras),
            .t_rtp                  (t_rtp),
            .t_rc                   (t_rc),
            .t_wr                   (t_wr),
            .t_rfc                  (t_rfc),
            .t_rrds                 (t_rrds),
            .t_rrdl                 (t_rrdl),
            .t_ccds                 (t_ccds),
            .t_ccdl                 (t_ccdl),
            .t_rtw                  (t_rtw),
            .t_wtrs                 (t_wtrs),
            .t_wtrl                 (t_wtrl),
            .t_rrefd                (t_rrefd),
            .t_faw                  (t_faw),
            .uop_faw_share          (uop_faw_share),
            .refi                   (refi),
            .lend                   (lend[16*p +: 16]),
            .accepting              (accepting[p]),
            .flush_busy             (flush_busy[p]),
            .ahead_stages           (delay_stages[323:0]),
            .leaving_stage          (delay_stages[395:360]),
            .guard_activate_same    (guard_activate_same),
            .guard_activate_other   (guard_activate_other),
            .guard_activate_refresh (guard_activate_refresh),
            .guard_refresh          (guard_refresh),
            .guard_column_same      (guard_column_same),
            .guard_column_other     (guard_column_other),
            .guard_read_write       (guard_read_write),
            .guard_write_read_same  (guard_write_read_same),
            .guard_write_read_other (guard_write_read_other),
            .rp_long                (rp_long),
            .rtp_long               (rtp_long),
            .wr_long                (wr_long),
            .rfc_long               (rfc_long),
            .rrefd_long             (rrefd_long),
            .ccds_long              (ccds_long),
            .ccdl_long              (ccdl_long),
            .rtw_long               (rtw_long),
            .wtrs_long              (wtrs_long),
            .wtrl_long              (wtrl_long),
            .ccdl_beyond            (ccdl_beyond),
            .wtrl_beyond            (wtrl_beyond),
            .offer_valid            (offer_valid[2*p +: 2]),
            .offer_entry            (offer_entry[54*p +: 54]),
            .offer_taken            (offer_taken[2*p +: 2]),
            .row_free               (row_free),
            .second_row_free        (second_row_free),
            .column_free            (column_free),
            .choose_maintenance     (choose_maintenance[p]),
            .choose_row             (choose_row[p]),
            .choose_column          (choose_column[p]),
            .activate_chosen        (activate_chosen[p]),
            .win                    (win[p]),
            .row_command            (row_command[p]),
            .second_half            (second_half[p]),
            .column_command         (column_command[p]),
            .window_count           (window_count[4*p +: 4]),
            .act_request            (act_request[p]),
            .act_grant              (act_grant[p]),
            .budget_expire          (budget_expire),
            .lend_idle              (lend_idle[16*p +: 16]),
            .reclaiming             (reclaiming[16*p +: 16]),
            .contract_violation     (contract_violation[p]),
            .refresh_overdue        (refresh_overdue[p]),
            .window_drops           (window_drops[4*p +: 4])
        );
    end

    // Share the channel's slots
    nmci_slot_arbiter u_slot_arbiter (
        .clk         (clk),
        .reset_n     (reset_n),
        .maintenance (choose_maintenance),
        .row         (choose_row),
        .column      (choose_column),
        .win         (win)
    );

    // Drive the granted commands into the output merge
    logic [1:0] row_issued;
    logic [1:0] second_issued;
    logic [1:0] column_issued;

    assign row_issued = win & choose_row;
    assign second_issued = win & activate_chosen;
    assign column_issued = win & choose_column;

    assign uop_row = (row_command[0] & {20{row_issued[0]}}) | (row_command[1] & {20{row_issued[1]}});
    assign uop_row_second = (second_half[0] & {20{second_issued[0]}}) | (second_half[1] & {20{second_issued[1]}});
    assign uop_col = (column_command[0] & {16{column_issued[0]}}) | (column_command[1] & {16{column_issued[1]}});

endmodule
