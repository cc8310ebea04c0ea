// Distribution crossbar

module nmci_crossbar (
    input  logic        ck,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        partitions_live,
    input  logic [3:0]  head_valid,
    input  logic [31:0] head_word [4],
    input  logic [3:0]  head_malformed,
    input  logic [31:0] head_pc_select [4],
    input  logic [15:0] head_bank_select [4],
    input  logic [31:0] pc_accepting,
    input  logic [63:0] credit_return,
    input  logic        lend_write,
    input  logic [4:0]  lend_pc,
    input  logic [15:0] lend_data,
    output logic [3:0]  head_taken,
    output logic [3:0]  head_removed,
    output logic [3:0]  malformed_drop,
    output logic [2:0]  pc_drop_count [32],
    output logic [31:0] pc_head_present
);

    // Top copy of LEND
    logic [15:0] lend [32];

    for (genvar pc = 0; pc < 32; pc++) begin : g_lend
        logic        lend_clock;
        logic [15:0] row;

        nmci_clock_gate u_lend_gate (
            .clk         (ck),
            .enable      (~reset_n | (lend_write & (lend_pc == 5'(pc)))),
            .test_enable (scan_en),
            .gated_clk   (lend_clock)
        );

        always_ff @(posedge lend_clock) begin
            if (!reset_n) begin
                row <= 16'd0;
            end else begin
                row <= lend_data;
            end
        end

        assign lend[pc] = row;
    end

    // Credits and rotating pointers
    // A credit count is kept as a thermometer (bit i-1 set for at least i
    // credits) and a pointer as one-hot, so that the pick needs no arithmetic.
    logic [3:0] credit [32];
    logic [3:0] rotation [32];

    // Look up each head's pseudo-channel
    logic [3:0]  accepting;
    logic [31:0] accepting_q;
    logic [3:0]  lent;
    logic [3:0]  head_rotation [4];
    logic [3:0]  head_credit [4];
    logic [15:0] lend_row [4];

    always_comb begin
        for (int link = 0; link < 4; link++) begin
            head_rotation[link] = 4'd0;
            head_credit[link] = 4'd0;
            lend_row[link] = 16'd0;
            for (int pc = 0; pc < 32; pc++) begin
                head_rotation[link] = head_rotation[link] | ({4{head_pc_select[link][pc]}} & rotation[pc]);
                head_credit[link] = head_credit[link] | ({4{head_pc_select[link][pc]}} & credit[pc]);
                lend_row[link] = lend_row[link] | ({16{head_pc_select[link][pc]}} & lend[pc]);
            end
            accepting[link] = |(head_pc_select[link] & accepting_q);
            lent[link] = |(head_bank_select[link] & lend_row[link]);
        end
    end

    // Drop or offer each head
    logic [3:0] wanted;
    logic [3:0] refused;

    assign malformed_drop = head_valid & head_malformed;
    assign refused = head_valid & ~head_malformed & ~(accepting & lent);
    assign wanted = head_valid & ~head_malformed & accepting & lent;

    // Order the heads of one pseudo-channel from its pointer
    // ahead[a][b] is set when link a holds a head for the same pseudo-channel as
    // link b and comes before it in the rotation that starts at the pointer.
    logic [3:0] ahead [4];

    always_comb begin
        for (int a = 0; a < 4; a++) begin
            for (int b = 0; b < 4; b++) begin
                ahead[a][b] = 1'b0;
                for (int pointer = 0; pointer < 4; pointer++) begin
                    if ((a - pointer + 4) % 4 < (b - pointer + 4) % 4) begin
                        ahead[a][b] = ahead[a][b] | head_rotation[b][pointer];
                    end
                end
                ahead[a][b] = ahead[a][b] & (head_word[a][4:0] == head_word[b][4:0]);
            end
        end
    end

    // Count set bits as a one-hot number, with no bit left for a count of four
    function automatic logic [3:0] count_of(input logic [3:0] bits);
        logic [3:0] count;
        count = 4'd1;
        for (int index = 0; index < 4; index++) begin
            if (bits[index]) begin
                count = count << 1;
            end
        end
        return count;
    endfunction

    // Take heads while credits last
    logic [3:0] taken;
    logic [3:0] last_taken;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            logic [3:0] earlier;
            logic [3:0] later;
            logic [3:0] earlier_count;
            logic       room_after;
            for (int a = 0; a < 4; a++) begin
                earlier[a] = wanted[a] & ahead[a][b];
                later[a] = wanted[a] & ahead[b][a];
            end
            earlier_count = count_of(earlier);
            taken[b] = wanted[b] & |(earlier_count & head_credit[b]);
            room_after = |(earlier_count[2:0] & head_credit[b][3:1]);
            last_taken[b] = taken[b] & ~(|later & room_after);
        end
    end

    assign head_taken = taken;
    assign head_removed = taken | malformed_drop | refused;

    // Sum per pseudo-channel
    // The heads taken are as many as wanted, up to the count, so the count is
    // shifted down by the wanted heads and needs no take decision. The sum with
    // the returns is prepared for every shift, since the returns arrive first.
    logic [3:0] next_credit [32];
    logic [3:0] next_rotation [32];

    always_comb begin
        for (int pc = 0; pc < 32; pc++) begin
            logic [3:0] wanting;
            logic [3:0] ending;
            logic [3:0] want_count;
            logic [1:0] returned;
            for (int link = 0; link < 4; link++) begin
                wanting[link] = wanted[link] & head_pc_select[link][pc];
                ending[link] = last_taken[link] & head_pc_select[link][pc];
            end
            pc_head_present[pc] = 1'b0;
            pc_drop_count[pc] = 3'd0;
            for (int link = 0; link < 4; link++) begin
                pc_head_present[pc] = pc_head_present[pc] | (head_valid[link] & ~head_malformed[link] & head_pc_select[link][pc]);
                pc_drop_count[pc] = pc_drop_count[pc] + {2'd0, refused[link] & head_pc_select[link][pc]};
            end

            // Take the wanted heads and add the returns
            // Returns count only once the partitions run. Four wanted heads set
            // no bit of want_count, which leaves the returns alone.
            returned = {2{partitions_live}} & credit_return[2 * pc +: 2];
            want_count = count_of(wanting);
            next_credit[pc][0] = |returned;
            next_credit[pc][1] = returned[1];
            next_credit[pc][2] = 1'b0;
            next_credit[pc][3] = 1'b0;
            for (int level = 0; level < 4; level++) begin
                for (int shift = 0; shift < 4; shift++) begin
                    logic remaining;
                    remaining = 1'b0;
                    if (level + shift < 4) begin
                        remaining = remaining | credit[pc][level + shift];
                    end
                    if (level >= 1 && level + shift - 1 < 4) begin
                        remaining = remaining | (returned[0] & credit[pc][level + shift - 1]);
                    end
                    if (level >= 2 && level + shift - 2 < 4) begin
                        remaining = remaining | (returned[1] & credit[pc][level + shift - 2]);
                    end
                    next_credit[pc][level] = next_credit[pc][level] | (want_count[shift] & remaining);
                end
            end

            // Point one past the last link taken
            if (|ending) begin
                next_rotation[pc] = {ending[2:0], ending[3]};
            end else begin
                next_rotation[pc] = rotation[pc];
            end
        end
    end

    // Register the partitions' accepting flags, which cross the whole strip
    always_ff @(posedge ck) begin
        if (!reset_n) begin
            accepting_q <= 32'd0;
        end else begin
            accepting_q <= pc_accepting;
        end
    end

    always_ff @(posedge ck) begin
        for (int pc = 0; pc < 32; pc++) begin
            if (!reset_n) begin
                credit[pc] <= 4'b1111;
                rotation[pc] <= 4'b0001;
            end else begin
                credit[pc] <= next_credit[pc];
                rotation[pc] <= next_rotation[pc];
            end
        end
    end

endmodule
