// Pseudo-channel scheduler

module nmci_pc_scheduler #(
    parameter int CANDIDATES     = 3,
    parameter bit PSEUDO_CHANNEL = 1'b0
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
    input  logic [15:0]  lend,
    input  logic         accepting,
    input  logic         flush_busy,
    input  logic [323:0] ahead_stages,
    input  logic [35:0]  leaving_stage,
    input  logic [9:1]   guard_activate_same,
    input  logic [9:1]   guard_activate_other,
    input  logic [9:1]   guard_activate_refresh,
    input  logic [9:1]   guard_refresh,
    input  logic [9:1]   guard_column_same,
    input  logic [9:1]   guard_column_other,
    input  logic [9:1]   guard_read_write,
    input  logic [9:1]   guard_write_read_same,
    input  logic [9:1]   guard_write_read_other,
    input  logic         rp_long,
    input  logic         rtp_long,
    input  logic         wr_long,
    input  logic         rfc_long,
    input  logic         rrefd_long,
    input  logic         ccds_long,
    input  logic         ccdl_long,
    input  logic         rtw_long,
    input  logic         wtrs_long,
    input  logic         wtrl_long,
    input  logic         ccdl_beyond,
    input  logic         wtrl_beyond,
    input  logic [1:0]   offer_valid,
    input  logic [53:0]  offer_entry,
    output logic [1:0]   offer_taken,
    input  logic         row_free,
    input  logic         second_row_free,
    input  logic         column_free,
    output logic         choose_maintenance,
    output logic         choose_row,
    output logic         choose_column,
    output logic         activate_chosen,
    input  logic         win,
    output logic [19:0]  row_command,
    output logic [19:0]  second_half,
    output logic [15:0]  column_command,
    output logic [3:0]   window_count,
    output logic         act_request,
    input  logic         act_grant,
    input  logic         budget_expire,
    output logic [15:0]  lend_idle,
    output logic [15:0]  reclaiming,
    output logic         contract_violation,
    output logic         refresh_overdue,
    output logic [3:0]   window_drops
);

    localparam int PAIRS = CANDIDATES * (CANDIDATES - 1) / 2;

    // Index of the slot pair (low, high), low < high, in the pair registers
    function automatic int pair_index(input int low, input int high);
        return low * CANDIDATES - (low * (low + 1)) / 2 + high - low - 1;
    endfunction

    // Window registers
    logic [CANDIDATES-1:0]       valid;
    logic [CANDIDATES-1:0][26:0] entry;
    logic [CANDIDATES-1:0]       bank_open;
    logic [CANDIDATES-1:0]       row_hit;
    logic [CANDIDATES-1:0]       row_unknown;
    logic [15:0]                 last_picked_row;
    logic [CANDIDATES-1:0]       ready_granted;
    logic [CANDIDATES-1:0]       ready_refused;
    logic [CANDIDATES-1:0]       activate_wanted;
    logic [PAIRS-1:0]            low_older;

    // Pseudo-channel registers
    logic [4:0] oldest_age;
    logic token;
    logic won;
    logic [15:0] maintenance_precharge_ready;
    logic [15:0] maintenance_refresh_ready;
    logic last_issued;
    logic [3:0] last_bank;
    logic last_blocks_precharge;
    logic last_blocks_refresh;

    // Candidate fields
    logic [CANDIDATES-1:0][3:0]  bank;
    logic [CANDIDATES-1:0][1:0]  group;
    logic [CANDIDATES-1:0][15:0] row;
    logic [CANDIDATES-1:0][5:0]  column;
    logic [CANDIDATES-1:0]       write;

    for (genvar j = 0; j < CANDIDATES; j++) begin : g_field
        assign write[j] = entry[j][0];
        assign bank[j] = entry[j][4:1];
        assign group[j] = entry[j][4:3];
        assign row[j] = entry[j][20:5];
        assign column[j] = entry[j][26:21];
    end

    // Relations between slots, seen from slot j
    // ahead[j][i] marks slot i as older than slot j.
    logic [CANDIDATES-1:0][CANDIDATES-1:0] ahead;
    logic [CANDIDATES-1:0][CANDIDATES-1:0] same_bank;

    for (genvar j = 0; j < CANDIDATES; j++) begin : g_relation
        for (genvar i = 0; i < CANDIDATES; i++) begin : g_other
            if (i < j) begin : g_low
                assign ahead[j][i] = low_older[pair_index(i, j)];
                assign same_bank[j][i] = bank[i] == bank[j];
            end else if (i > j) begin : g_high
                assign ahead[j][i] = ~low_older[pair_index(j, i)];
                assign same_bank[j][i] = same_bank[i][j];
            end else begin : g_self
                assign ahead[j][i] = 1'b0;
                assign same_bank[j][i] = 1'b0;
            end
        end
    end

    // Host window of this pseudo-channel
    logic [15:0] leaving_activate;
    logic [15:0] leaving_precharge;
    logic [15:0] leaving_refresh;
    logic [15:0] leaving_read;
    logic [15:0] leaving_write;
    logic [3:0]  leaving_row_bank;
    logic        leaving_row_activate;
    logic        leaving_row_close;
    logic        leaving_close_all;
    logic        leaving_row_refresh;
    logic        leaving_refresh_all;
    logic [3:0]  leaving_read_group;
    logic [3:0]  leaving_write_group;
    logic [3:0]  activate_blocked;
    logic        refresh_blocked;
    logic [3:0]  read_blocked;
    logic [3:0]  write_blocked;
    logic        entering_bank_command;
    logic [3:0]  entering_row_bank;
    logic        entering_all_command;
    logic        entering_column_command;
    logic [3:0]  entering_column_bank;

    nmci_host_window #(
        .PSEUDO_CHANNEL (PSEUDO_CHANNEL)
    ) u_host_window (
        .ahead_stages            (ahead_stages),
        .leaving_stage           (leaving_stage),
        .guard_activate_same     (guard_activate_same),
        .guard_activate_other    (guard_activate_other),
        .guard_activate_refresh  (guard_activate_refresh),
        .guard_refresh           (guard_refresh),
        .guard_column_same       (guard_column_same),
        .guard_column_other      (guard_column_other),
        .guard_read_write        (guard_read_write),
        .guard_write_read_same   (guard_write_read_same),
        .guard_write_read_other  (guard_write_read_other),
        .leaving_activate        (leaving_activate),
        .leaving_precharge       (leaving_precharge),
        .leaving_refresh         (leaving_refresh),
        .leaving_read            (leaving_read),
        .leaving_write           (leaving_write),
        .leaving_row_bank        (leaving_row_bank),
        .leaving_row_activate    (leaving_row_activate),
        .leaving_row_close       (leaving_row_close),
        .leaving_close_all       (leaving_close_all),
        .leaving_row_refresh     (leaving_row_refresh),
        .leaving_refresh_all     (leaving_refresh_all),
        .leaving_read_group      (leaving_read_group),
        .leaving_write_group     (leaving_write_group),
        .activate_blocked        (activate_blocked),
        .refresh_blocked         (refresh_blocked),
        .read_blocked            (read_blocked),
        .write_blocked           (write_blocked),
        .entering_bank_command   (entering_bank_command),
        .entering_row_bank       (entering_row_bank),
        .entering_all_command    (entering_all_command),
        .entering_column_command (entering_column_command),
        .entering_column_bank    (entering_column_bank)
    );

    // Maintenance engine and bank ownership
    logic [15:0] bank_lent;
    logic [15:0] bank_owned;
    logic        task_running;
    logic        task_refresh;
    logic [3:0]  task_bank;
    logic        task_precharged;
    logic        pending;
    logic [15:0] activate_ready;
    logic [15:0] activate_expired;
    logic        maintenance_precharge_issued;
    logic        maintenance_refresh_issued;

    nmci_maintenance u_maintenance (
        .clk              (clk),
        .reset_n          (reset_n),
        .lend             (lend),
        .flush_busy       (flush_busy),
        .refi             (refi),
        .activate_expired (activate_expired),
        .issued_precharge (maintenance_precharge_issued),
        .issued_refresh   (maintenance_refresh_issued),
        .bank_lent        (bank_lent),
        .bank_reclaiming  (reclaiming),
        .bank_owned       (bank_owned),
        .lend_idle        (lend_idle),
        .task_running     (task_running),
        .task_refresh     (task_refresh),
        .task_bank        (task_bank),
        .task_precharged  (task_precharged),
        .pending          (pending),
        .refresh_overdue  (refresh_overdue)
    );

    // Task bank as a one-hot
    logic [15:0] task_select;

    assign task_select = 16'd1 << task_bank;

    // Host contract
    nmci_contract_check u_contract_check (
        .clk                     (clk),
        .reset_n                 (reset_n),
        .t_faw                   (t_faw),
        .uop_faw_share           (uop_faw_share),
        .bank_owned              (bank_owned),
        .entering_bank_command   (entering_bank_command),
        .entering_row_bank       (entering_row_bank),
        .entering_all_command    (entering_all_command),
        .entering_column_command (entering_column_command),
        .entering_column_bank    (entering_column_bank),
        .leaving_activate        (leaving_row_activate),
        .violation               (contract_violation)
    );

    // Decode the next command of each candidate
    // A candidate is usable while its bank is lent and LENT and no task works on
    // it, and it stays in the window while its bank is lent and not RECLAIMING.
    logic [CANDIDATES-1:0] lent_now;
    logic [CANDIDATES-1:0] usable;
    logic [15:0]           bank_kept;
    logic [15:0]           bank_usable;
    logic [CANDIDATES-1:0] is_column;
    logic [CANDIDATES-1:0] is_read;
    logic [CANDIDATES-1:0] is_write;
    logic [CANDIDATES-1:0] is_precharge;
    logic [CANDIDATES-1:0] is_activate;

    assign bank_kept = lend & ~reclaiming;
    assign bank_usable = lend & bank_lent;

    for (genvar j = 0; j < CANDIDATES; j++) begin : g_command
        assign lent_now[j] = bank_kept[bank[j]];
        assign usable[j] = bank_usable[bank[j]] & ~(task_running && task_bank == bank[j]);
        assign is_column[j] = bank_open[j] & row_hit[j];
        assign is_read[j] = is_column[j] & ~write[j];
        assign is_write[j] = is_column[j] & write[j];
        assign is_precharge[j] = bank_open[j] & ~row_hit[j];
        assign is_activate[j] = ~bank_open[j];
    end

    // Column spacing per group, with the long-tCCDL and long-tWTRL rule
    // Beyond the horizon of 9 cycles a column command needs its whole group
    // lent, which is read from the LEND bits in force in this cycle.
    logic [3:0] read_ok;
    logic [3:0] write_ok;
    logic [3:0] group_lent;
    logic [3:0] read_horizon_ok;
    logic [3:0] write_horizon_ok;
    logic [3:0] read_allowed;
    logic [3:0] write_allowed;

    for (genvar g = 0; g < 4; g++) begin : g_group_allowed
        assign group_lent[g] = &lend[4*g +: 4];
        assign read_horizon_ok[g] = ~ccdl_beyond | group_lent[g];
        assign write_horizon_ok[g] = ~(ccdl_beyond | wtrl_beyond) | group_lent[g];
        assign read_allowed[g] = read_ok[g] & read_horizon_ok[g];
        assign write_allowed[g] = write_ok[g] & write_horizon_ok[g];
    end

    // Open state of the banks, registered
    logic [15:0] bank_open_now;

    // Take the readiness registered for the outcome of the last arbitration
    logic [CANDIDATES-1:0] ready;
    logic                  maintenance_ready;
    logic                  maintenance_precharge;
    logic                  last_on_task;

    assign ready = won ? ready_granted : ready_refused;

    // Take the maintenance command from the task and the open state of its bank
    // A candidate command of the last cycle to the bank of a task that starts
    // now is checked here, from registers, rather than at the end of that cycle.
    // A bank that a host ACT opened again after the task's PRE gets another PRE
    // before the REFPB.
    assign maintenance_precharge = bank_open_now[task_bank] | ~(task_precharged | task_refresh);
    assign last_on_task = last_issued && last_bank == task_bank;
    assign maintenance_ready = task_running
                             & (maintenance_precharge ? maintenance_precharge_ready[task_bank] & ~(last_on_task & last_blocks_precharge)
                                                      : maintenance_refresh_ready[task_bank] & ~(last_on_task & last_blocks_refresh));

    // Check every candidate against the slots and gates of the cycle
    logic                  activate_ok;
    logic                  share_ok;
    logic                  gate_column;
    logic                  gate_precharge;
    logic                  gate_activate;
    logic [CANDIDATES-1:0] legal;
    logic [CANDIDATES-1:0] pick;

    assign gate_column = column_free & accepting;
    assign gate_precharge = row_free & accepting;
    assign gate_activate = row_free & second_row_free & accepting & token & activate_ok & ~pending;

    for (genvar j = 0; j < CANDIDATES; j++) begin : g_legal
        logic column_allowed;

        assign column_allowed = write[j] ? write_allowed[group[j]] : read_allowed[group[j]];
        assign legal[j] = ready[j] & usable[j]
                        & ((is_column[j] & column_allowed & gate_column)
                         | (is_precharge[j] & gate_precharge)
                         | (is_activate[j] & gate_activate));
    end

    // Hold younger columns back behind an oldest candidate of age 16
    // Otherwise younger columns in the other direction could keep the oldest
    // one out for good. The oldest has no older candidate of its bank, so it is
    // eligible while its bank is usable and the pseudo-channel accepts. A
    // column that the horizon rule forbids holds nothing back, because its
    // candidate is dropped at the end of the cycle.
    logic [CANDIDATES-1:0] oldest;
    logic [CANDIDATES-1:0] horizon_ok;
    logic [CANDIDATES-1:0] held_back;
    logic                  oldest_holds;

    for (genvar j = 0; j < CANDIDATES; j++) begin : g_oldest
        assign oldest[j] = valid[j] & ~|(valid & ahead[j]);
        assign horizon_ok[j] = write[j] ? write_horizon_ok[group[j]] : read_horizon_ok[group[j]];
    end

    assign oldest_holds = oldest_age[4] & accepting & |(oldest & usable & is_column & horizon_ok);
    assign held_back = is_column & ~oldest & {CANDIDATES{oldest_holds}};

    // Pick the oldest legal candidate that is not held back
    logic [CANDIDATES-1:0] allowed;

    assign allowed = legal & ~held_back;

    for (genvar j = 0; j < CANDIDATES; j++) begin : g_pick
        assign pick[j] = allowed[j] & ~|(allowed & ahead[j]);
    end

    // Choose between maintenance and the picked candidate
    logic maintenance_legal;
    logic pick_column;
    logic pick_read;
    logic pick_write;
    logic pick_precharge;
    logic pick_activate;

    assign maintenance_legal = maintenance_ready & row_free;
    assign pick_column = |(pick & is_column);
    assign pick_read = |(pick & is_read);
    assign pick_write = |(pick & is_write);
    assign pick_precharge = |(pick & is_precharge);
    assign pick_activate = |(pick & is_activate);
    assign choose_maintenance = maintenance_legal;
    assign choose_row = maintenance_legal | pick_precharge | pick_activate;
    assign choose_column = ~maintenance_legal & pick_column;
    assign activate_chosen = ~maintenance_legal & pick_activate;

    // Gather the fields of the picked candidate
    logic [3:0]  picked_bank;
    logic [15:0] picked_row;
    logic [5:0]  picked_column;
    logic        picked_write;
    logic [15:0] picked_select;

    always_comb begin
        picked_bank = 4'd0;
        picked_row = 16'd0;
        picked_column = 6'd0;
        picked_write = 1'b0;
        for (int j = 0; j < CANDIDATES; j++) begin
            picked_bank = picked_bank | (bank[j] & {4{pick[j]}});
            picked_row = picked_row | (row[j] & {16{pick[j]}});
            picked_column = picked_column | (column[j] & {6{pick[j]}});
            picked_write = picked_write | (write[j] & pick[j]);
        end
    end

    assign picked_select = 16'd1 << picked_bank;

    // Form the command words
    assign row_command = maintenance_legal
                       ? {maintenance_precharge ? 3'd3 : 3'd5, PSEUDO_CHANNEL, task_bank, 12'd0}
                       : {pick_activate ? 3'd1 : 3'd3, PSEUDO_CHANNEL, picked_bank, pick_activate ? picked_row[11:0] : 12'd0};
    assign second_half = {3'd2, PSEUDO_CHANNEL, picked_bank, 8'd0, picked_row[15:12]};
    assign column_command = {picked_write ? 3'd2 : 3'd1, PSEUDO_CHANNEL, picked_bank, 2'b00, picked_column};

    // Issue what the channel arbiter granted
    // Everything below is formed from the pick before the grant arrives, and
    // the grant joins in the last gates of each update.
    logic issue_candidate;
    logic issue_maintenance;
    logic activate_issued;
    logic precharge_issued;
    logic read_issued;
    logic write_issued;

    assign issue_candidate = ~maintenance_legal & win;
    assign issue_maintenance = maintenance_legal & win;
    assign activate_issued = issue_candidate & pick_activate;
    assign precharge_issued = issue_candidate & pick_precharge;
    assign read_issued = issue_candidate & pick_read;
    assign write_issued = issue_candidate & pick_write;
    assign maintenance_precharge_issued = issue_maintenance & maintenance_precharge;
    assign maintenance_refresh_issued = issue_maintenance & ~maintenance_precharge;

    // Spread the issued command over banks and groups
    logic [15:0] uop_activate;
    logic [15:0] uop_precharge;
    logic [15:0] uop_refresh;
    logic [15:0] uop_read;
    logic [15:0] uop_write;
    logic [3:0]  uop_read_group;
    logic [3:0]  uop_write_group;

    assign uop_activate = picked_select & {16{activate_issued}};
    assign uop_precharge = (picked_select & {16{precharge_issued}}) | (task_select & {16{maintenance_precharge_issued}});
    assign uop_refresh = task_select & {16{maintenance_refresh_issued}};
    assign uop_read = picked_select & {16{read_issued}};
    assign uop_write = picked_select & {16{write_issued}};
    assign uop_read_group = (4'd1 << picked_bank[3:2]) & {4{read_issued}};
    assign uop_write_group = (4'd1 << picked_bank[3:2]) & {4{write_issued}};

    // Bank state and timers
    logic [15:0]       open_after_host;
    logic [15:0]       known_after_host;
    logic [15:0][15:0] bank_row;
    logic [15:0]       column_ready;
    logic [15:0]       precharge_ready;
    logic [15:0]       refresh_ready;

    nmci_bank_timers u_bank_timers (
        .clk              (clk),
        .reset_n          (reset_n),
        .t_rcd            (t_rcd),
        .t_rp             (t_rp),
        .t_ras            (t_ras),
        .t_rtp            (t_rtp),
        .t_rc             (t_rc),
        .t_wr             (t_wr),
        .t_rfc            (t_rfc),
        .rp_long          (rp_long),
        .rtp_long         (rtp_long),
        .wr_long          (wr_long),
        .rfc_long         (rfc_long),
        .host_activate    (leaving_activate),
        .host_precharge   (leaving_precharge),
        .host_refresh     (leaving_refresh),
        .host_read        (leaving_read),
        .host_write       (leaving_write),
        .uop_activate     (uop_activate),
        .uop_precharge    (uop_precharge),
        .uop_refresh      (uop_refresh),
        .uop_read         (uop_read),
        .uop_write        (uop_write),
        .uop_row          (picked_row),
        .bank_open_now    (bank_open_now),
        .open_after_host  (open_after_host),
        .known_after_host (known_after_host),
        .bank_row         (bank_row),
        .column_ready     (column_ready),
        .precharge_ready  (precharge_ready),
        .refresh_ready    (refresh_ready),
        .activate_ready   (activate_ready),
        .activate_expired (activate_expired)
    );

    // Spacing within the pseudo-channel and its bank groups
    logic [15:0] activate_spacing;
    logic [15:0] refresh_spacing;

    nmci_pc_spacing u_spacing (
        .clk               (clk),
        .reset_n           (reset_n),
        .t_rrds            (t_rrds),
        .t_rrdl            (t_rrdl),
        .t_ccds            (t_ccds),
        .t_ccdl            (t_ccdl),
        .t_rtw             (t_rtw),
        .t_wtrs            (t_wtrs),
        .t_wtrl            (t_wtrl),
        .t_rrefd           (t_rrefd),
        .t_faw             (t_faw),
        .uop_faw_share     (uop_faw_share),
        .ccds_long         (ccds_long),
        .ccdl_long         (ccdl_long),
        .rtw_long          (rtw_long),
        .wtrs_long         (wtrs_long),
        .wtrl_long         (wtrl_long),
        .rrefd_long        (rrefd_long),
        .host_activate     (leaving_row_activate),
        .host_refresh      (leaving_row_refresh),
        .host_refresh_all  (leaving_refresh_all),
        .host_row_bank     (leaving_row_bank),
        .host_read_group   (leaving_read_group),
        .host_write_group  (leaving_write_group),
        .activate_blocked  (activate_blocked),
        .refresh_blocked   (refresh_blocked),
        .read_blocked      (read_blocked),
        .write_blocked     (write_blocked),
        .uop_activate      (activate_issued),
        .uop_activate_bank (picked_bank),
        .uop_refresh       (maintenance_refresh_issued),
        .uop_refresh_bank  (task_bank),
        .uop_read_group    (uop_read_group),
        .uop_write_group   (uop_write_group),
        .activate_spacing  (activate_spacing),
        .refresh_spacing   (refresh_spacing),
        .read_ok           (read_ok),
        .write_ok          (write_ok),
        .activate_ok       (activate_ok),
        .share_ok          (share_ok)
    );

    // Same-bank commands of this cycle that rule out a PRE in the next
    logic precharge_blocking;

    assign precharge_blocking = pick_activate | (pick_read & rtp_long) | (pick_write & wr_long);

    // Drop the candidates whose bank is not lent or is RECLAIMING, whose column
    // the horizon rule forbids, or whose pseudo-channel stops
    // A column that the horizon rule forbids stays illegal for as long as the
    // LEND bits and the timing registers stay, so its candidate is dropped
    // whatever its next command, rather than held.
    logic [CANDIDATES-1:0] drop;

    assign drop = valid & (~lent_now | ~horizon_ok | {CANDIDATES{~accepting}});

    // Precompute the next state of each candidate for every outcome
    // The outcomes are: nothing issued, maintenance issued, the candidate
    // itself issued, and another candidate of its bank issued. A command to
    // another bank leaves the candidate's own flags alone, because the group
    // and pseudo-channel spacings are registered apart. The pick and the grant
    // only select between these at the end of the cycle. Ownership and the
    // maintenance task are checked at the start of the next cycle instead.
    logic [CANDIDATES-1:0] keep;
    logic [CANDIDATES-1:0] picked_other;
    logic [CANDIDATES-1:0] picked_here;
    logic [CANDIDATES-1:0] row_match;
    logic [CANDIDATES-1:0] none_open;
    logic [CANDIDATES-1:0] none_hit;
    logic [CANDIDATES-1:0] none_ready;
    logic [CANDIDATES-1:0] none_wanted;
    logic [CANDIDATES-1:0] after_maintenance_open;
    logic [CANDIDATES-1:0] after_maintenance_ready;
    logic [CANDIDATES-1:0] after_maintenance_wanted;
    logic [CANDIDATES-1:0] self_ready;
    logic [CANDIDATES-1:0] self_wanted;
    logic [CANDIDATES-1:0] promote_ready;
    logic [CANDIDATES-1:0] promote_precharge;
    logic [CANDIDATES-1:0] promote_wanted;

    assign keep = valid & ~drop;

    for (genvar j = 0; j < CANDIDATES; j++) begin : g_prepare
        logic [CANDIDATES-1:0] ahead_same;
        logic                  none_ahead;
        logic                  one_ahead;
        logic                  host_activate_here;
        logic                  host_close_here;
        logic                  task_here;
        logic                  column_base;
        logic                  precharge_base;
        logic                  activate_base;
        logic                  wanted_base;
        logic                  status_ready;
        logic                  eligible;
        logic                  killed_by_refresh;
        logic                  promote_eligible;

        // Relate the candidate to the pick
        assign picked_other[j] = |(pick & same_bank[j]);
        assign picked_here[j] = picked_other[j] | pick[j];
        assign row_match[j] = row[j] == last_picked_row;

        // Count the older candidates of the same bank that stay, up to two
        // An older candidate dropped by the horizon rule leaves the younger
        // ones of its bank behind, since a read of the bank can stay.
        assign ahead_same = keep & ahead[j] & same_bank[j];
        assign none_ahead = ahead_same == '0;
        assign one_ahead = (ahead_same & (ahead_same - 1'b1)) == '0 && !none_ahead;

        // Take the host command leaving next and the maintenance task
        assign host_activate_here = leaving_row_activate && leaving_row_bank == bank[j];
        assign host_close_here = leaving_close_all || (leaving_row_close && leaving_row_bank == bank[j]);
        assign task_here = task_bank == bank[j];

        // Take the readiness of the bank for each kind of next command
        assign column_base = column_ready[bank[j]];
        assign precharge_base = precharge_ready[bank[j]];
        assign activate_base = activate_ready[bank[j]] & activate_spacing[bank[j]];
        assign wanted_base = activate_ready[bank[j]];

        // Nothing issued on the bank
        assign none_open[j] = host_activate_here | (bank_open[j] & ~host_close_here);
        assign none_hit[j] = (row_unknown[j] ? row_match[j] : row_hit[j]) & ~host_activate_here;
        assign status_ready = none_open[j] ? (none_hit[j] ? column_base : precharge_base) : activate_base;
        assign eligible = keep[j] & none_ahead;
        assign none_ready[j] = eligible & status_ready;
        assign none_wanted[j] = eligible & ~none_open[j] & wanted_base;

        // Maintenance issued, which closes the task's bank
        assign killed_by_refresh = ~maintenance_precharge & (task_here ? rfc_long : rrefd_long);
        assign after_maintenance_open[j] = none_open[j] & ~task_here;
        assign after_maintenance_ready[j] = eligible
                                          & (after_maintenance_open[j] ? (none_hit[j] ? column_base : precharge_base)
                                                                      : activate_base & ~killed_by_refresh);
        assign after_maintenance_wanted[j] = eligible & ~after_maintenance_open[j] & wanted_base & ~(~maintenance_precharge & task_here & rfc_long);

        // The candidate itself issued, where only a PRE leaves it ready
        assign self_ready[j] = is_precharge[j] & eligible & activate_base & ~rp_long;
        assign self_wanted[j] = is_precharge[j] & eligible & wanted_base & ~rp_long;

        // A column command of the head of the bank issued, which promotes the second
        assign promote_eligible = keep[j] & one_ahead;
        assign promote_ready[j] = promote_eligible & status_ready;
        assign promote_precharge[j] = promote_eligible & none_open[j] & ~none_hit[j];
        assign promote_wanted[j] = promote_eligible & ~none_open[j] & wanted_base;
    end

    // Precompute per bank what an entry landing on it would take
    // The landing entries come straight from the queue macros late in the
    // cycle, so their bank only selects flags formed here from registers.
    logic [15:0] bank_none_hit;
    logic [15:0] bank_none_miss;
    logic [15:0] bank_none_closed;
    logic [15:0] bank_none_wanted;
    logic [15:0] bank_maintenance_open;
    logic [15:0] bank_maintenance_closed;
    logic [15:0] bank_maintenance_wanted;

    for (genvar b = 0; b < 16; b++) begin : g_bank_landing
        logic activate_base;
        logic killed_by_refresh;

        assign activate_base = activate_ready[b] & activate_spacing[b];
        assign bank_none_hit[b] = column_ready[b];
        assign bank_none_miss[b] = precharge_ready[b];
        assign bank_none_closed[b] = activate_base;
        assign bank_none_wanted[b] = activate_ready[b];

        assign killed_by_refresh = ~maintenance_precharge & (task_select[b] ? rfc_long : rrefd_long);
        assign bank_maintenance_open[b] = open_after_host[b] & ~task_select[b];
        assign bank_maintenance_closed[b] = activate_base & ~killed_by_refresh;
        assign bank_maintenance_wanted[b] = activate_ready[b] & ~(~maintenance_precharge & task_select[b] & rfc_long);
    end

    // Prepare the offered entries for every outcome
    // The queue offers its waiting entries and then the entries landing from
    // it, at most two, and each one that finds a slot becomes a candidate.
    logic [1:0][26:0] land;
    logic [1:0]       land_picked;
    logic [1:0]       land_none_open;
    logic [1:0]       land_hit_base;
    logic [1:0]       land_granted_if_hit;
    logic [1:0]       land_granted_if_miss;
    logic [1:0]       land_refused_if_hit;
    logic [1:0]       land_refused_if_miss;
    logic [1:0]       land_none_wanted;
    logic [1:0]       land_maintenance_open;
    logic [1:0]       land_maintenance_wanted;
    logic [1:0]       land_promote_wanted;
    logic [1:0]       land_refill_ready;
    logic [1:0]       land_refill_wanted;
    logic             land_pair_bank;

    assign land = offer_entry;
    assign land_pair_bank = land[0][4:1] == land[1][4:1];

    for (genvar k = 0; k < 2; k++) begin : g_land_prepare
        logic [3:0]            land_bank;
        logic [15:0]           land_row;
        logic [CANDIDATES-1:0] land_same_bank;
        logic [CANDIDATES:0]   ahead_same;
        logic                  none_ahead;
        logic                  one_ahead;
        logic                  none_if_hit;
        logic                  none_if_miss;
        logic                  maintenance_if_hit;
        logic                  maintenance_if_miss;

        assign land_bank = land[k][4:1];
        assign land_row = land[k][20:5];

        for (genvar i = 0; i < CANDIDATES; i++) begin : g_slot
            assign land_same_bank[i] = bank[i] == land_bank;
        end

        assign land_picked[k] = |(pick & land_same_bank);

        // Count the entries ahead of it in its bank, up to two
        // The second entry of the cycle also queues behind the first.
        assign ahead_same[CANDIDATES-1:0] = keep & land_same_bank;
        assign ahead_same[CANDIDATES] = (k == 1) && offer_valid[0] && land_pair_bank;
        assign none_ahead = ahead_same == '0;
        assign one_ahead = (ahead_same & (ahead_same - 1'b1)) == '0 && !none_ahead;

        // Take the state of the bank, with the row compare last
        assign land_none_open[k] = open_after_host[land_bank];
        assign land_maintenance_open[k] = bank_maintenance_open[land_bank];
        assign land_hit_base[k] = known_after_host[land_bank] && bank_row[land_bank] == land_row;
        assign none_if_hit = land_none_open[k] ? bank_none_hit[land_bank] : bank_none_closed[land_bank];
        assign none_if_miss = land_none_open[k] ? bank_none_miss[land_bank] : bank_none_closed[land_bank];
        assign maintenance_if_hit = land_maintenance_open[k] ? bank_none_hit[land_bank] : bank_maintenance_closed[land_bank];
        assign maintenance_if_miss = land_maintenance_open[k] ? bank_none_miss[land_bank] : bank_maintenance_closed[land_bank];

        // Form the readiness for a hit and a miss, since the row compare comes last
        assign land_refused_if_hit[k] = none_ahead & none_if_hit;
        assign land_refused_if_miss[k] = none_ahead & none_if_miss;
        assign land_granted_if_hit[k] = maintenance_legal ? none_ahead & maintenance_if_hit
                                      : land_picked[k] ? pick_column & one_ahead & none_if_hit
                                      : none_ahead & none_if_hit;
        assign land_granted_if_miss[k] = maintenance_legal ? none_ahead & maintenance_if_miss
                                       : land_picked[k] ? pick_column & one_ahead & none_if_miss & ~(land_none_open[k] & precharge_blocking)
                                       : none_ahead & none_if_miss;

        // Form the ACT request flag, which needs a closed bank
        assign land_none_wanted[k] = none_ahead & ~land_none_open[k] & bank_none_wanted[land_bank];
        assign land_maintenance_wanted[k] = none_ahead & ~land_maintenance_open[k] & bank_maintenance_wanted[land_bank];
        assign land_promote_wanted[k] = one_ahead & ~land_none_open[k] & bank_none_wanted[land_bank];

        // Form the flags for the slot of a candidate whose column command issues
        assign land_refill_ready[k] = land_hit_base[k] ? land_granted_if_hit[k] : land_granted_if_miss[k];
        assign land_refill_wanted[k] = land_picked[k] ? land_promote_wanted[k] : land_none_wanted[k];
    end

    // Place the offered entries in the lowest free slots, older entry lower
    // A slot whose candidate is dropped is free at once.
    logic [CANDIDATES-1:0]      free_slot;
    logic [CANDIDATES-1:0]      first_free;
    logic [CANDIDATES-1:0]      rest_free;
    logic [CANDIDATES-1:0]      second_free;
    logic [1:0][CANDIDATES-1:0] land_slot;
    logic [CANDIDATES-1:0]      landing;

    function automatic logic [CANDIDATES-1:0] lowest(input logic [CANDIDATES-1:0] slots);
        logic [CANDIDATES-1:0] below;
        below[0] = 1'b0;
        for (int j = 1; j < CANDIDATES; j++) begin
            below[j] = below[j-1] | slots[j-1];
        end
        return slots & ~below;
    endfunction

    assign free_slot = ~keep;
    assign first_free = lowest(free_slot);
    assign rest_free = free_slot & ~first_free;
    assign second_free = lowest(rest_free);
    assign land_slot[0] = offer_valid[0] ? first_free : '0;
    assign land_slot[1] = offer_valid[1] ? (offer_valid[0] ? second_free : first_free) : '0;
    assign landing = land_slot[0] | land_slot[1];

    // Hand the next entry without a slot to the candidate whose column command issues
    // The issue decision comes last, so it only selects the refill of the
    // picked slot, whose flags are formed beforehand. The second entry is the
    // one left over whenever the first is dropped or finds a free slot.
    logic [1:0]  spill;
    logic        spill_any;
    logic        spill_second;
    logic [26:0] spill_entry;
    logic        spill_open;
    logic        spill_hit;
    logic        spill_ready;
    logic        spill_wanted;

    assign spill[0] = offer_valid[0] & ~|land_slot[0];
    assign spill[1] = offer_valid[1] & ~|land_slot[1] & ~spill[0];
    assign spill_any = |spill;
    assign spill_second = ~offer_valid[0] | |free_slot;
    assign spill_entry = spill_second ? land[1] : land[0];
    assign spill_open = spill_second ? land_none_open[1] : land_none_open[0];
    assign spill_hit = spill_second ? land_hit_base[1] : land_hit_base[0];
    assign spill_ready = spill_second ? land_refill_ready[1] : land_refill_ready[0];
    assign spill_wanted = spill_second ? land_refill_wanted[1] : land_refill_wanted[0];

    // Count the window and its drops
    logic [3:0] kept_count;
    logic [3:0] drop_count;
    logic [3:0] count_after_landing;

    always_comb begin
        kept_count = 4'd0;
        drop_count = 4'd0;
        for (int j = 0; j < CANDIDATES; j++) begin
            kept_count = kept_count + 4'(keep[j]);
            drop_count = drop_count + 4'(drop[j]);
        end
    end

    assign window_drops = drop_count;
    assign count_after_landing = kept_count + 4'(offer_valid[0]) + 4'(offer_valid[1]);

    // Select the next state by the pick and the grant
    logic                  candidate_granted;
    logic                  maintenance_granted;
    logic                  column_leaving;
    logic [CANDIDATES-1:0] vacate;

    assign candidate_granted = win & ~maintenance_legal;
    assign maintenance_granted = win & maintenance_legal;
    assign column_leaving = candidate_granted & pick_column;
    assign vacate = pick & {CANDIDATES{column_leaving}};

    // Tell the queue which offered entries took a slot, so that the rest wait
    for (genvar k = 0; k < 2; k++) begin : g_taken
        assign offer_taken[k] = |land_slot[k] | (spill[k] & column_leaving);
    end

    for (genvar j = 0; j < CANDIDATES; j++) begin : g_slot_update
        logic stay_valid;
        logic stay_open;
        logic stay_hit;
        logic stay_wanted;
        logic candidate_ready;
        logic candidate_wanted;
        logic land_open;
        logic land_wanted;
        logic port;

        // Step the candidate that stays
        // Another candidate's ACT to the bank leaves the row compare for the
        // next cycle, when it is made against the registered row. The
        // candidate cannot head its bank before the column command after it.
        assign candidate_ready = pick[j] ? (is_column[j] & spill_any ? spill_ready : self_ready[j])
                               : picked_other[j] ? pick_column & promote_ready[j] & ~(promote_precharge[j] & precharge_blocking)
                               : none_ready[j];
        assign candidate_wanted = pick[j] ? self_wanted[j]
                                : picked_other[j] ? pick_column & promote_wanted[j]
                                : none_wanted[j];
        assign stay_valid = keep[j] & ~(candidate_granted & pick[j] & is_column[j]);
        assign stay_open = candidate_granted & picked_here[j] ? pick_activate | (none_open[j] & ~pick_precharge)
                         : maintenance_granted ? after_maintenance_open[j]
                         : none_open[j];
        assign stay_hit = (candidate_granted & pick[j] & pick_activate) | none_hit[j];
        assign stay_wanted = candidate_granted ? candidate_wanted : (maintenance_granted ? after_maintenance_wanted[j] : none_wanted[j]);

        // Step the entry that lands here
        assign port = land_slot[1][j];
        assign land_open = candidate_granted & land_picked[port] ? pick_activate | (land_none_open[port] & ~pick_precharge)
                         : maintenance_granted ? land_maintenance_open[port]
                         : land_none_open[port];
        assign land_wanted = candidate_granted
                           ? (land_picked[port] ? pick_column & land_promote_wanted[port] : land_none_wanted[port])
                           : (maintenance_granted ? land_maintenance_wanted[port] : land_none_wanted[port]);

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                valid[j] <= 1'b0;
                bank_open[j] <= 1'b0;
                row_hit[j] <= 1'b0;
                row_unknown[j] <= 1'b0;
                activate_wanted[j] <= 1'b0;
            end else if (landing[j]) begin
                valid[j] <= 1'b1;
                bank_open[j] <= land_open;
                row_hit[j] <= land_hit_base[port];
                row_unknown[j] <= candidate_granted & land_picked[port] & pick_activate;
                activate_wanted[j] <= land_wanted;
            end else if (vacate[j]) begin
                valid[j] <= spill_any;
                bank_open[j] <= spill_open;
                row_hit[j] <= spill_hit;
                row_unknown[j] <= 1'b0;
                activate_wanted[j] <= spill_any & spill_wanted;
            end else begin
                valid[j] <= stay_valid;
                bank_open[j] <= stay_open;
                row_hit[j] <= stay_hit;
                row_unknown[j] <= candidate_granted & picked_other[j] & pick_activate;
                activate_wanted[j] <= stay_wanted;
            end
        end

        // Register the readiness for both outcomes of the arbitration
        // The grant arrives last in the cycle, so it is registered alone and
        // selects between the two at the start of the next cycle. The row
        // compare of a landing entry comes late too, so it enters last.
        logic ready_granted_next;
        logic ready_refused_next;

        assign ready_granted_next = reset_n
                                  & ((land_slot[0][j] & (land_hit_base[0] ? land_granted_if_hit[0] : land_granted_if_miss[0]))
                                   | (land_slot[1][j] & (land_hit_base[1] ? land_granted_if_hit[1] : land_granted_if_miss[1]))
                                   | (~landing[j] & (maintenance_legal ? after_maintenance_ready[j] : candidate_ready)));
        assign ready_refused_next = reset_n
                                  & ((land_slot[0][j] & (land_hit_base[0] ? land_refused_if_hit[0] : land_refused_if_miss[0]))
                                   | (land_slot[1][j] & (land_hit_base[1] ? land_refused_if_hit[1] : land_refused_if_miss[1]))
                                   | (~landing[j] & none_ready[j]));

        always_ff @(posedge clk) begin
            ready_granted[j] <= ready_granted_next;
            ready_refused[j] <= ready_refused_next;
        end

        // Entries carry no reset, because valid qualifies every use
        always_ff @(posedge clk) begin
            if (land_slot[0][j]) begin
                entry[j] <= land[0];
            end else if (land_slot[1][j]) begin
                entry[j] <= land[1];
            end else if (vacate[j]) begin
                entry[j] <= spill_entry;
            end
        end
    end

    // Register the readiness of every bank for a maintenance command
    // The task's own PRE rules out its REFPB in the next cycle, and so does any
    // ACT, which counts from its second half.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            window_count <= 4'd0;
            maintenance_precharge_ready <= 16'd0;
            maintenance_refresh_ready <= 16'd0;
            won <= 1'b0;
        end else begin
            window_count <= (candidate_granted & pick_column) ? count_after_landing - 4'd1 : count_after_landing;
            maintenance_precharge_ready <= precharge_ready;
            maintenance_refresh_ready <= refresh_ready & refresh_spacing & ~(task_select & {16{rp_long & maintenance_precharge_issued}}) & {16{~activate_issued}};
            won <= win;
        end
    end

    // Register the candidate command for the check of a starting task
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            last_issued <= 1'b0;
            last_blocks_precharge <= 1'b0;
            last_blocks_refresh <= 1'b0;
        end else begin
            last_issued <= candidate_granted;
            last_blocks_precharge <= precharge_blocking;
            last_blocks_refresh <= pick_precharge & rp_long;
        end
    end

    // The bank is read only while last_issued is set, so it needs no reset
    always_ff @(posedge clk) begin
        last_bank <= picked_bank;
    end

    // Update the age order
    // A vacated slot takes the youngest entry placed in the cycle, if any.
    for (genvar j = 1; j < CANDIDATES; j++) begin : g_pair_high
        for (genvar i = 0; i < j; i++) begin : g_pair_low
            localparam int PAIR = pair_index(i, j);

            always_ff @(posedge clk) begin
                if ((landing[j] & ~vacate[i]) | vacate[j]) begin
                    low_older[PAIR] <= 1'b1;
                end else if (landing[i] | vacate[i]) begin
                    low_older[PAIR] <= 1'b0;
                end
            end
        end
    end

    // Count the cycles of the oldest candidate up to 16
    // The count restarts when the oldest candidate leaves or is dropped, or
    // the window is empty.
    logic oldest_stays;

    assign oldest_stays = |(oldest & keep) & ~(candidate_granted & pick_column & |(pick & oldest));

    always_ff @(posedge clk) begin
        if (!reset_n || !oldest_stays) begin
            oldest_age <= 5'd0;
        end else if (!oldest_age[4]) begin
            oldest_age <= oldest_age + 5'd1;
        end
    end

    // Keep the picked row for the deferred row compare
    // Only a candidate whose row is marked unknown reads it, so it needs no reset.
    always_ff @(posedge clk) begin
        last_picked_row <= picked_row;
    end

    // Hold the activate token and request the next one
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            token <= 1'b0;
            act_request <= 1'b0;
        end else begin
            token <= act_grant | (token & ~activate_issued & ~budget_expire);
            act_request <= ~token & ~act_grant & accepting & ~pending & share_ok & |(activate_wanted & usable);
        end
    end

endmodule
