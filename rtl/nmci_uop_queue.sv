// Micro-op queue and window refill of one pseudo-channel

module nmci_uop_queue #(
    parameter int CANDIDATES = 3
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic [3:0]  window_count,
    input  logic [2:0]  staged_count,
    input  logic [53:0] staged_oldest,
    input  logic [15:0] lend,
    input  logic [15:0] reclaiming,
    input  logic        accepting,
    input  logic        ccdl_beyond,
    input  logic        wtrl_beyond,
    output logic [1:0]  leave_count,
    output logic [1:0]  credit_return,
    output logic [7:0]  backlog_count,
    output logic [1:0]  landed_count,
    output logic [1:0]  offer_valid,
    output logic [53:0] offer_entry,
    input  logic [1:0]  offer_taken,
    output logic [1:0]  offer_drops
);

    // The window holds the candidates and two waiting entries behind them
    localparam logic [3:0] WindowSize = 4'(CANDIDATES + 2);

    logic [7:0]  queue_count;
    logic [6:0]  read_pointer;
    logic [6:0]  write_pointer;
    logic [1:0]  issued_reads;

    logic [3:0]  free_space;
    logic [1:0]  read_limit;
    logic [1:0]  read_count;
    logic [1:0]  landing_left;
    logic [1:0]  bypass_limit;
    logic [1:0]  bypass_count;
    logic [7:0]  queue_room;
    logic [2:0]  staged_left;
    logic [1:0]  write_limit;
    logic [1:0]  write_count;

    // Size the refill from the registered window fill
    // Reads issued last cycle still land at the end of this one, so their
    // slots are taken out of the free space. Candidates that leave in this
    // cycle are not counted free, which keeps the issue decision off the read.
    assign free_space = WindowSize - window_count - {2'b0, issued_reads};
    assign read_limit = (free_space > 4'd2) ? 2'd2 : free_space[1:0];

    // Read the queue while it holds entries
    always_comb begin
        if (queue_count == 8'd0) begin
            read_count = 2'd0;
        end else if (queue_count < {6'b0, read_limit}) begin
            read_count = queue_count[1:0];
        end else begin
            read_count = read_limit;
        end
    end

    // Bypass staging when the queue is empty
    // The bypass gets only the landing slots that last cycle's reads leave
    // free, because the window takes at most two entries per cycle.
    assign landing_left = 2'd2 - issued_reads;
    assign bypass_limit = (free_space < {2'b0, landing_left}) ? free_space[1:0] : landing_left;

    always_comb begin
        if (queue_count != 8'd0) begin
            bypass_count = 2'd0;
        end else if (staged_count < {1'b0, bypass_limit}) begin
            bypass_count = staged_count[1:0];
        end else begin
            bypass_count = bypass_limit;
        end
    end

    // Write the rest of staging into the queue while it has room
    // The room is taken before this cycle's reads, so that a write never
    // meets a read of the same address.
    assign queue_room = 8'd128 - queue_count;
    assign staged_left = staged_count - {1'b0, bypass_count};
    assign write_limit = 2'd2 - bypass_count;

    always_comb begin
        write_count = write_limit;
        if (staged_left < {1'b0, write_count}) begin
            write_count = staged_left[1:0];
        end
        if (queue_room < {6'b0, write_count}) begin
            write_count = queue_room[1:0];
        end
    end

    assign leave_count = bypass_count + write_count;

    // Count what must still land for a reclaim flush
    assign backlog_count = {5'b0, staged_count} + queue_count - {6'b0, bypass_count};
    assign landed_count = issued_reads + bypass_count;

    // Advance the pointers and return the credits
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            queue_count <= '0;
            read_pointer <= '0;
            write_pointer <= '0;
            issued_reads <= '0;
            credit_return <= '0;
        end else begin
            queue_count <= queue_count - {6'b0, read_count} + {6'b0, write_count};
            read_pointer <= read_pointer + {5'b0, read_count};
            write_pointer <= write_pointer + {5'b0, write_count};
            issued_reads <= read_count;
            credit_return <= leave_count;
        end
    end

    // Spread the entries over the even and odd macros
    logic [26:0] first_write;
    logic [26:0] second_write;
    logic        even_write;
    logic        odd_write;
    logic [5:0]  even_write_address;
    logic [5:0]  odd_write_address;
    logic [26:0] even_write_data;
    logic [26:0] odd_write_data;
    logic        even_read;
    logic        odd_read;
    logic [5:0]  even_read_address;
    logic [5:0]  odd_read_address;

    assign first_write = (bypass_count != 2'd0) ? staged_oldest[53:27] : staged_oldest[26:0];
    assign second_write = staged_oldest[53:27];

    always_comb begin
        if (write_pointer[0]) begin
            odd_write = write_count != 2'd0;
            even_write = write_count == 2'd2;
            odd_write_address = write_pointer[6:1];
            even_write_address = write_pointer[6:1] + 6'd1;
            odd_write_data = first_write;
            even_write_data = second_write;
        end else begin
            even_write = write_count != 2'd0;
            odd_write = write_count == 2'd2;
            even_write_address = write_pointer[6:1];
            odd_write_address = write_pointer[6:1];
            even_write_data = first_write;
            odd_write_data = second_write;
        end
    end

    always_comb begin
        if (read_pointer[0]) begin
            odd_read = read_count != 2'd0;
            even_read = read_count == 2'd2;
            odd_read_address = read_pointer[6:1];
            even_read_address = read_pointer[6:1] + 6'd1;
        end else begin
            even_read = read_count != 2'd0;
            odd_read = read_count == 2'd2;
            even_read_address = read_pointer[6:1];
            odd_read_address = read_pointer[6:1];
        end
    end

    // Queue macros
    // Only the low 27 bits of each word hold an entry.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] even_read_data;
    logic [63:0] odd_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    nmci_rf64x64 u_even (
        .clk           (clk),
        .test_enable   (scan_en),
        .write_enable  (even_write),
        .write_address (even_write_address),
        .write_data    ({37'b0, even_write_data}),
        .read_enable   (even_read),
        .read_address  (even_read_address),
        .read_data     (even_read_data)
    );

    nmci_rf64x64 u_odd (
        .clk           (clk),
        .test_enable   (scan_en),
        .write_enable  (odd_write),
        .write_address (odd_write_address),
        .write_data    ({37'b0, odd_write_data}),
        .read_enable   (odd_read),
        .read_address  (odd_read_address),
        .read_data     (odd_read_data)
    );

    // Offer the waiting entries to the candidates, then the landing ones
    // An entry waits only while every candidate slot is full, so the waiting
    // and landing entries of a cycle are at most two together. Queue reads
    // land ahead of bypassed entries.
    logic [1:0]       waiting_valid;
    logic [1:0][26:0] waiting_entry;
    logic [1:0]       landing;
    logic [1:0]       offered;
    logic [1:0][26:0] offer;

    assign landing[0] = landed_count != 2'd0;
    assign landing[1] = landed_count == 2'd2;
    assign offered[0] = waiting_valid[0] | landing[0];
    assign offered[1] = waiting_valid[1] | (waiting_valid[0] ? landing[0] : landing[1]);

    // Take each offered entry from its source in one AND-OR
    // The macro outputs arrive late in the cycle, so the selects come straight
    // from flops, set in the cycle before.
    logic first_waiting;
    logic first_staged;
    logic first_odd;
    logic first_even;
    logic second_waiting;
    logic second_staged_older;
    logic second_staged_newer;
    logic second_odd;
    logic second_even;

    assign offer[0] = ({27{first_waiting}} & waiting_entry[0])
                    | ({27{first_staged}} & staged_oldest[26:0])
                    | ({27{first_odd}} & odd_read_data[26:0])
                    | ({27{first_even}} & even_read_data[26:0]);
    assign offer[1] = ({27{second_waiting}} & waiting_entry[1])
                    | ({27{second_staged_older}} & staged_oldest[26:0])
                    | ({27{second_staged_newer}} & staged_oldest[53:27])
                    | ({27{second_odd}} & odd_read_data[26:0])
                    | ({27{second_even}} & even_read_data[26:0]);
    assign offer_entry = offer;

    // Drop offered entries for banks not lent or RECLAIMING, for columns that the
    // horizon rule forbids, or while not accepting
    // The masks are combined from registers, and the late bank and write bit of
    // the entry select last. Beyond the horizon a column needs its whole bank
    // group lent: reads while tCCDL is above 9, writes also while tWTRL is.
    logic [15:0] bank_kept;
    logic [3:0]  group_lent;
    logic [15:0] read_kept;
    logic [15:0] write_kept;
    logic [1:0]  keep;

    assign bank_kept = lend & ~reclaiming;
    for (genvar g = 0; g < 4; g++) begin : g_group
        assign group_lent[g] = &lend[4*g +: 4];
        assign read_kept[4*g +: 4] = bank_kept[4*g +: 4] & {4{~ccdl_beyond | group_lent[g]}};
        assign write_kept[4*g +: 4] = bank_kept[4*g +: 4] & {4{~(ccdl_beyond | wtrl_beyond) | group_lent[g]}};
    end
    assign keep[0] = accepting && (offer[0][0] ? write_kept[offer[0][4:1]] : read_kept[offer[0][4:1]]);
    assign keep[1] = accepting && (offer[1][0] ? write_kept[offer[1][4:1]] : read_kept[offer[1][4:1]]);
    assign offer_valid = offered & keep;
    assign offer_drops = {1'b0, offered[0] && !keep[0]} + {1'b0, offered[1] && !keep[1]};

    // Keep the offered entries that found no candidate slot waiting, in order
    logic [1:0] left_over;
    logic [1:0] waiting_next;

    assign left_over = offer_valid & ~offer_taken;
    assign waiting_next = {&left_over, |left_over};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            waiting_valid <= 2'b00;
        end else begin
            waiting_valid <= waiting_next;
        end
    end

    // Waiting entries carry no reset, because waiting_valid qualifies them
    always_ff @(posedge clk) begin
        waiting_entry[0] <= left_over[0] ? offer[0] : offer[1];
        waiting_entry[1] <= offer[1];
    end

    // Set the selects of the next cycle's offered entries
    // The older of two reads comes from the macro that the read pointer
    // addresses first.
    logic reads_after_waiting;
    logic reads_alone;

    assign reads_after_waiting = ~waiting_next[1] & waiting_next[0] & (read_count != 2'd0);
    assign reads_alone = ~waiting_next[0] & (read_count == 2'd2);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            first_waiting <= 1'b0;
            first_staged <= 1'b1;
            first_odd <= 1'b0;
            first_even <= 1'b0;
            second_waiting <= 1'b0;
            second_staged_older <= 1'b0;
            second_staged_newer <= 1'b1;
            second_odd <= 1'b0;
            second_even <= 1'b0;
        end else begin
            first_waiting <= waiting_next[0];
            first_staged <= ~waiting_next[0] & (read_count == 2'd0);
            first_odd <= ~waiting_next[0] & (read_count != 2'd0) & read_pointer[0];
            first_even <= ~waiting_next[0] & (read_count != 2'd0) & ~read_pointer[0];
            second_waiting <= waiting_next[1];
            second_staged_older <= ~waiting_next[1] & (waiting_next[0] ? read_count == 2'd0 : read_count == 2'd1);
            second_staged_newer <= ~waiting_next[0] & (read_count == 2'd0);
            second_odd <= (reads_after_waiting & read_pointer[0]) | (reads_alone & ~read_pointer[0]);
            second_even <= (reads_after_waiting & ~read_pointer[0]) | (reads_alone & read_pointer[0]);
        end
    end

endmodule
