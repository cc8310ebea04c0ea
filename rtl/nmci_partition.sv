// Channel-group partition

module nmci_partition #(
    parameter int CANDIDATES = 3
) (
    input  logic         ck,
    input  logic         reset_n,
    input  logic [143:0] host_cmd,
    output logic [143:0] tsv_cmd,
    input  logic [3:0]   lane_valid,
    input  logic [11:0]  lane_pc,
    input  logic [107:0] lane_entry,
    output logic [15:0]  credit_return,
    output logic [7:0]   pc_accepting,
    output logic [7:0]   act_request,
    input  logic [7:0]   act_grant,
    input  logic         budget_expire,
    input  logic [7:0]   ingress_flushed,
    input  logic         reg_request,
    input  logic         reg_write,
    input  logic         reg_timing,
    input  logic [6:0]   reg_address,
    input  logic [31:0]  reg_wdata,
    output logic         reg_response,
    output logic         reg_error,
    output logic [31:0]  reg_rdata,
    input  logic         scan_en,
    // Scan data enters and leaves through the chains stitched in the layout.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    // Register the reset once more
    logic partition_reset_n;

    always_ff @(posedge ck) begin
        partition_reset_n <= reset_n;
    end

    assign scan_out = '0;

    // Host delay line
    logic [79:0]   uop_row;
    logic [79:0]   uop_row_second;
    logic [63:0]   uop_col;
    logic [1583:0] channel_stages;

    nmci_delay_line u_delay_line (
        .clk            (ck),
        .scan_en        (scan_en),
        .merge_enable   (partition_reset_n),
        .host_cmd       (host_cmd),
        .uop_row        (uop_row),
        .uop_row_second (uop_row_second),
        .uop_col        (uop_col),
        .tsv_cmd        (tsv_cmd),
        .channel_stages (channel_stages)
    );

    // Lane input register
    logic [31:0]  pc_match;
    logic [107:0] lane_entry_q;

    nmci_lane_input u_lane_input (
        .clk        (ck),
        .reset_n    (partition_reset_n),
        .scan_en    (scan_en),
        .lane_valid (lane_valid),
        .lane_pc    (lane_pc),
        .lane_entry (lane_entry),
        .pc_match   (pc_match),
        .entry      (lane_entry_q)
    );

    // Registers
    logic [5:0]   t_rcd;
    logic [5:0]   t_rp;
    logic [5:0]   t_ras;
    logic [5:0]   t_rtp;
    logic [6:0]   t_rc;
    logic [5:0]   t_wr;
    logic [7:0]   t_rfc;
    logic [3:0]   t_rrds;
    logic [3:0]   t_rrdl;
    logic [3:0]   t_ccds;
    logic [3:0]   t_ccdl;
    logic [3:0]   t_rtw;
    logic [3:0]   t_wtrs;
    logic [3:0]   t_wtrl;
    logic [3:0]   t_rrefd;
    logic [5:0]   t_faw;
    logic [1:0]   uop_faw_share;
    logic [15:0]  refi;
    logic [127:0] lend;
    logic [7:0]   accepting;
    logic [7:0]   lend_written;
    logic [127:0] lend_idle;
    logic [7:0]   contract_violation;
    logic [7:0]   refresh_overdue;
    logic [31:0]  window_drops;
    logic [15:0]  land_drops;

    nmci_partition_regs u_regs (
        .clk                (ck),
        .reset_n            (partition_reset_n),
        .scan_en            (scan_en),
        .reg_request        (reg_request),
        .reg_write          (reg_write),
        .reg_timing         (reg_timing),
        .reg_address        (reg_address),
        .reg_wdata          (reg_wdata),
        .reg_response       (reg_response),
        .reg_error          (reg_error),
        .reg_rdata          (reg_rdata),
        .t_rcd              (t_rcd),
        .t_rp               (t_rp),
        .t_ras              (t_ras),
        .t_rtp              (t_rtp),
        .t_rc               (t_rc),
        .t_wr               (t_wr),
        .t_rfc              (t_rfc),
        .t_rrds             (t_rrds),
        .t_rrdl             (t_rrdl),
        .t_ccds             (t_ccds),
        .t_ccdl             (t_ccdl),
        .t_rtw              (t_rtw),
        .t_wtrs             (t_wtrs),
        .t_wtrl             (t_wtrl),
        .t_rrefd            (t_rrefd),
        .t_faw              (t_faw),
        .uop_faw_share      (uop_faw_share),
        .refi               (refi),
        .lend               (lend),
        .accepting          (accepting),
        .pc_accepting       (pc_accepting),
        .lend_written       (lend_written),
        .lend_idle          (lend_idle),
        .contract_violation (contract_violation),
        .refresh_overdue    (refresh_overdue),
        .window_drops       (window_drops),
        .land_drops         (land_drops)
    );

    // The horizon rule's long spacings, registered as in the channel schedulers
    logic ccdl_beyond;
    logic wtrl_beyond;

    always_ff @(posedge ck) begin
        ccdl_beyond <= t_ccdl > 4'd9;
        wtrl_beyond <= t_wtrl > 4'd9;
    end

    // Staging, queue and reclaim flush of each pseudo-channel
    logic [31:0]  window_count;
    logic [15:0]  offer_valid;
    logic [431:0] offer_entry;
    logic [15:0]  offer_taken;
    logic [7:0]   flush_busy;
    logic [127:0] reclaiming;

    for (genvar l = 0; l < 8; l++) begin : g_pc
        logic [2:0]  arrival_count;
        logic [2:0]  staged_count;
        logic [53:0] staged_oldest;
        logic [1:0]  leave_count;
        logic [7:0]  backlog_count;
        logic [1:0]  landed_count;

        nmci_staging u_staging (
            .clk           (ck),
            .reset_n       (partition_reset_n),
            .scan_en       (scan_en),
            .lane_match    (pc_match[4*l +: 4]),
            .lane_entry    (lane_entry_q),
            .leave_count   (leave_count),
            .arrival_count (arrival_count),
            .count         (staged_count),
            .oldest        (staged_oldest)
        );

        nmci_uop_queue #(
            .CANDIDATES (CANDIDATES)
        ) u_queue (
            .clk             (ck),
            .reset_n         (partition_reset_n),
            .scan_en         (scan_en),
            .window_count    (window_count[4*l +: 4]),
            .staged_count    (staged_count),
            .staged_oldest   (staged_oldest),
            .lend            (lend[16*l +: 16]),
            .reclaiming      (reclaiming[16*l +: 16]),
            .accepting       (accepting[l]),
            .ccdl_beyond     (ccdl_beyond),
            .wtrl_beyond     (wtrl_beyond),
            .leave_count     (leave_count),
            .credit_return   (credit_return[2*l +: 2]),
            .backlog_count   (backlog_count),
            .landed_count    (landed_count),
            .offer_valid     (offer_valid[2*l +: 2]),
            .offer_entry     (offer_entry[54*l +: 54]),
            .offer_taken     (offer_taken[2*l +: 2]),
            .offer_drops     (land_drops[2*l +: 2])
        );

        nmci_reclaim_flush u_flush (
            .clk             (ck),
            .reset_n         (partition_reset_n),
            .lend_written    (lend_written[l]),
            .ingress_flushed (ingress_flushed[l]),
            .backlog_count   (backlog_count),
            .arrival_count   (arrival_count),
            .landed_count    (landed_count),
            .busy            (flush_busy[l])
        );
    end

    // Channel schedulers
    for (genvar c = 0; c < 4; c++) begin : g_channel
        nmci_channel_scheduler #(
            .CANDIDATES (CANDIDATES)
        ) u_scheduler (
            .clk                (ck),
            .reset_n            (partition_reset_n),
            .t_rcd              (t_rcd),
            .t_rp               (t_rp),
            .t_ras              (t_ras),
            .t_rtp              (t_rtp),
            .t_rc               (t_rc),
            .t_wr               (t_wr),
            .t_rfc              (t_rfc),
            .t_rrds             (t_rrds),
            .t_rrdl             (t_rrdl),
            .t_ccds             (t_ccds),
            .t_ccdl             (t_ccdl),
            .t_rtw              (t_rtw),
            .t_wtrs             (t_wtrs),
            .t_wtrl             (t_wtrl),
            .t_rrefd            (t_rrefd),
            .t_faw              (t_faw),
            .uop_faw_share      (uop_faw_share),
            .refi               (refi),
            .lend               (lend[32*c +: 32]),
            .accepting          (accepting[2*c +: 2]),
            .delay_stages       (channel_stages[396*c +: 396]),
            .offer_valid        (offer_valid[4*c +: 4]),
            .offer_entry        (offer_entry[108*c +: 108]),
            .offer_taken        (offer_taken[4*c +: 4]),
            .window_count       (window_count[8*c +: 8]),
            .uop_row            (uop_row[20*c +: 20]),
            .uop_row_second     (uop_row_second[20*c +: 20]),
            .uop_col            (uop_col[16*c +: 16]),
            .act_request        (act_request[2*c +: 2]),
            .act_grant          (act_grant[2*c +: 2]),
            .budget_expire      (budget_expire),
            .flush_busy         (flush_busy[2*c +: 2]),
            .lend_idle          (lend_idle[32*c +: 32]),
            .reclaiming         (reclaiming[32*c +: 32]),
            .contract_violation (contract_violation[2*c +: 2]),
            .refresh_overdue    (refresh_overdue[2*c +: 2]),
            .window_drops       (window_drops[8*c +: 8])
        );
    end

endmodule
