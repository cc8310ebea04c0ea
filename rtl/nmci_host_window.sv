// Host command window

module nmci_host_window #(
    parameter bit PSEUDO_CHANNEL = 1'b0
) (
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
    output logic [15:0]  leaving_activate,
    output logic [15:0]  leaving_precharge,
    output logic [15:0]  leaving_refresh,
    output logic [15:0]  leaving_read,
    output logic [15:0]  leaving_write,
    output logic [3:0]   leaving_row_bank,
    output logic         leaving_row_activate,
    output logic         leaving_row_close,
    output logic         leaving_close_all,
    output logic         leaving_row_refresh,
    output logic         leaving_refresh_all,
    output logic [3:0]   leaving_read_group,
    output logic [3:0]   leaving_write_group,
    output logic [3:0]   activate_blocked,
    output logic         refresh_blocked,
    output logic [3:0]   read_blocked,
    output logic [3:0]   write_blocked,
    output logic         entering_bank_command,
    output logic [3:0]   entering_row_bank,
    output logic         entering_all_command,
    output logic         entering_column_command,
    output logic [3:0]   entering_column_bank
);

    localparam logic [2:0] ROW_ACTIVATE = 3'd1;
    localparam logic [2:0] ROW_PRECHARGE = 3'd3;
    localparam logic [2:0] ROW_PRECHARGE_ALL = 3'd4;
    localparam logic [2:0] ROW_REFRESH = 3'd5;
    localparam logic [2:0] ROW_REFRESH_ALL = 3'd6;
    localparam logic [2:0] ROW_MISC = 3'd7;
    localparam logic [2:0] COLUMN_READ = 3'd1;
    localparam logic [2:0] COLUMN_WRITE = 3'd2;
    localparam logic [2:0] COLUMN_READ_AUTO = 3'd3;
    localparam logic [2:0] COLUMN_WRITE_AUTO = 3'd4;

    // Host commands by distance d past the decided command's output cycle
    // Stage k of this cycle leaves 10 - k cycles after a command decided in the
    // next cycle, so stages 9 down to 1 give distances 1 to 9.
    logic [3:0][9:1] activate_in_group;
    logic [3:0][9:1] column_in_group;
    logic [3:0][9:1] read_in_group;
    logic [9:1]      activate_at;
    logic [9:1]      refresh_at;
    logic [9:1]      read_at;
    logic [9:1]      write_at;
    logic [9:1]      column_at;

    for (genvar d = 1; d <= 9; d++) begin : g_distance
        localparam int BASE = 36 * (9 - d);
        logic [19:14] row_slot;
        logic [15:10] column_slot;
        logic         row_mine;
        logic         column_mine;

        assign row_slot = ahead_stages[BASE + 14 +: 6];
        assign column_slot = ahead_stages[BASE + 30 +: 6];
        assign row_mine = row_slot[16] == PSEUDO_CHANNEL;
        assign column_mine = column_slot[12] == PSEUDO_CHANNEL;

        // Decode the commands that the rules from a micro-op command reach
        assign activate_at[d] = row_mine && row_slot[19:17] == ROW_ACTIVATE;
        assign refresh_at[d] = row_mine && (row_slot[19:17] == ROW_REFRESH || row_slot[19:17] == ROW_REFRESH_ALL);
        assign read_at[d] = column_mine && (column_slot[15:13] == COLUMN_READ || column_slot[15:13] == COLUMN_READ_AUTO);
        assign write_at[d] = column_mine && (column_slot[15:13] == COLUMN_WRITE || column_slot[15:13] == COLUMN_WRITE_AUTO);
        assign column_at[d] = read_at[d] | write_at[d];

        for (genvar g = 0; g < 4; g++) begin : g_group
            assign activate_in_group[g][d] = activate_at[d] && row_slot[15:14] == 2'(g);
            assign column_in_group[g][d] = column_at[d] && column_slot[11:10] == 2'(g);
            assign read_in_group[g][d] = read_at[d] && column_slot[11:10] == 2'(g);
        end
    end

    // Mask each command type against the host commands ahead
    for (genvar g = 0; g < 4; g++) begin : g_mask
        logic [9:1] activate_outside;
        logic [9:1] column_outside;
        logic [9:1] read_outside;

        assign activate_outside = activate_at & ~activate_in_group[g];
        assign column_outside = column_at & ~column_in_group[g];
        assign read_outside = read_at & ~read_in_group[g];

        assign activate_blocked[g] = |(activate_in_group[g] & guard_activate_same)
                                   | |(activate_outside & guard_activate_other)
                                   | |(refresh_at & guard_activate_refresh);
        assign read_blocked[g] = |(column_in_group[g] & guard_column_same)
                               | |(column_outside & guard_column_other)
                               | |(write_at & guard_read_write);
        assign write_blocked[g] = |(column_in_group[g] & guard_column_same)
                                | |(column_outside & guard_column_other)
                                | |(read_in_group[g] & guard_write_read_same)
                                | |(read_outside & guard_write_read_other);
    end

    assign refresh_blocked = |((activate_at | refresh_at) & guard_refresh);

    // Decode stage 11, which leaves in the next cycle
    logic [19:12] leaving_row;
    logic [15:8]  leaving_column;
    logic        leaving_row_mine;
    logic        leaving_column_mine;
    logic [2:0]  leaving_row_opcode;
    logic [2:0]  leaving_column_opcode;
    logic [15:0] leaving_row_select;
    logic [15:0] leaving_column_select;
    logic        leaving_row_precharge;
    logic        leaving_precharge_all;
    logic        leaving_read_any;
    logic        leaving_write_any;

    assign leaving_row = leaving_stage[12 +: 8];
    assign leaving_column = leaving_stage[28 +: 8];
    assign leaving_row_mine = leaving_row[16] == PSEUDO_CHANNEL;
    assign leaving_column_mine = leaving_column[12] == PSEUDO_CHANNEL;
    assign leaving_row_opcode = leaving_row_mine ? leaving_row[19:17] : 3'd0;
    assign leaving_column_opcode = leaving_column_mine ? leaving_column[15:13] : 3'd0;
    assign leaving_row_bank = leaving_row[15:12];
    assign leaving_row_select = 16'd1 << leaving_row[15:12];
    assign leaving_column_select = 16'd1 << leaving_column[11:8];

    // Only the first half of an ACT is taken, as the issue cycle of the command
    // The second halves in stage 11 include those of micro-op ACTs, which the
    // bank state took in when they were decided.
    assign leaving_row_activate = leaving_row_opcode == ROW_ACTIVATE;
    assign leaving_row_precharge = leaving_row_opcode == ROW_PRECHARGE;
    assign leaving_row_refresh = leaving_row_opcode == ROW_REFRESH;
    assign leaving_precharge_all = leaving_row_opcode == ROW_PRECHARGE_ALL;
    assign leaving_refresh_all = leaving_row_opcode == ROW_REFRESH_ALL;
    assign leaving_row_close = leaving_row_precharge | leaving_row_refresh;
    assign leaving_close_all = leaving_precharge_all | leaving_refresh_all;
    assign leaving_read_any = leaving_column_opcode == COLUMN_READ || leaving_column_opcode == COLUMN_READ_AUTO;
    assign leaving_write_any = leaving_column_opcode == COLUMN_WRITE || leaving_column_opcode == COLUMN_WRITE_AUTO;

    assign leaving_activate = leaving_row_activate ? leaving_row_select : 16'd0;
    assign leaving_precharge = leaving_precharge_all ? 16'hFFFF : (leaving_row_precharge ? leaving_row_select : 16'd0);
    assign leaving_refresh = leaving_refresh_all ? 16'hFFFF : (leaving_row_refresh ? leaving_row_select : 16'd0);
    assign leaving_read = leaving_read_any ? leaving_column_select : 16'd0;
    assign leaving_write = leaving_write_any ? leaving_column_select : 16'd0;
    assign leaving_read_group = leaving_read_any ? (4'd1 << leaving_column[11:10]) : 4'd0;
    assign leaving_write_group = leaving_write_any ? (4'd1 << leaving_column[11:10]) : 4'd0;

    // Decode stage 1 for the host contract
    logic [19:12] entering_row;
    logic [15:8]  entering_column;
    logic [2:0]  entering_row_opcode;

    assign entering_row = ahead_stages[12 +: 8];
    assign entering_column = ahead_stages[28 +: 8];
    assign entering_row_opcode = entering_row[16] == PSEUDO_CHANNEL ? entering_row[19:17] : 3'd0;
    assign entering_row_bank = entering_row[15:12];
    assign entering_column_bank = entering_column[11:8];
    assign entering_bank_command = entering_row_opcode == ROW_ACTIVATE
                                || entering_row_opcode == ROW_PRECHARGE
                                || entering_row_opcode == ROW_REFRESH;
    assign entering_all_command = entering_row_opcode == ROW_PRECHARGE_ALL
                               || entering_row_opcode == ROW_REFRESH_ALL
                               || entering_row_opcode == ROW_MISC;
    assign entering_column_command = entering_column[12] == PSEUDO_CHANNEL && entering_column[15:13] != 3'd0;

endmodule
