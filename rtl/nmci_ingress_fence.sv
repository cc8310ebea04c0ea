// Ingress flush after a LEND write

module nmci_ingress_fence (
    input  logic        ck,
    input  logic        reset_n,
    input  logic [6:0]  held_next [4],
    input  logic [3:0]  head_removed,
    input  logic        lend_write,
    input  logic [4:0]  lend_pc,
    output logic [31:0] ingress_flushed
);

    // Words still owed by each link
    // The record of accepted words less the removed ones is kept as one count,
    // which starts at the words held after the write cycle and falls with each
    // removal, because a link removes its words in order.
    logic [6:0] owed [4];
    logic [6:0] next_owed [4];
    logic       all_removed;

    // Count down and test for zero
    // The zero test uses flags of the count, because the removal comes late.
    // In the write cycle the test still answers the earlier record, which the
    // write replaces only from the next cycle.
    always_comb begin
        all_removed = 1'b1;
        for (int link = 0; link < 4; link++) begin
            logic owed_zero;
            logic owed_one;
            owed_zero = (owed[link] == 7'd0);
            owed_one = (owed[link] == 7'd1);
            all_removed = all_removed & (owed_zero | (owed_one & head_removed[link]));
            if (lend_write) begin
                next_owed[link] = held_next[link];
            end else begin
                next_owed[link] = owed[link] - {6'd0, head_removed[link] & ~owed_zero};
            end
        end
    end

    // Marked pseudo-channels
    // The mark of a write in the cycle the earlier record completes is kept.
    logic [31:0] marked;
    logic [31:0] written;
    logic [31:0] marked_now;

    assign written = {32{lend_write}} & (32'd1 << lend_pc);
    assign marked_now = marked | written;

    // Delay the flushed set to cycle u+3
    logic [31:0] flushed_first;
    logic [31:0] flushed_second;

    always_ff @(posedge ck) begin
        if (!reset_n) begin
            owed <= '{default: 7'd0};
            marked <= 32'd0;
            flushed_first <= 32'd0;
            flushed_second <= 32'd0;
            ingress_flushed <= 32'd0;
        end else begin
            owed <= next_owed;
            marked <= all_removed ? written : marked_now;
            flushed_first <= all_removed ? marked : 32'd0;
            flushed_second <= flushed_first;
            ingress_flushed <= flushed_second;
        end
    end

endmodule
