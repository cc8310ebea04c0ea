// Reclaim flush of one pseudo-channel

module nmci_reclaim_flush (
    input  logic       clk,
    input  logic       reset_n,
    input  logic       lend_written,
    input  logic       ingress_flushed,
    input  logic [7:0] backlog_count,
    input  logic [2:0] arrival_count,
    input  logic [1:0] landed_count,
    output logic       busy
);

    logic       recorded;
    logic       write_effect;
    logic [7:0] remaining;
    logic [7:0] held_count;

    // Count the entries past the input register that have not landed by the end of this cycle
    // Entries move in order from the input register to the window, so the
    // recorded ones are always the oldest and leave first.
    assign held_count = backlog_count + {5'b0, arrival_count};

    // Note the cycle in which a LEND write takes effect
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_effect <= 1'b0;
        end else begin
            write_effect <= lend_written;
        end
    end

    // Restart the flush with each LEND write and end it once the recorded entries have landed
    // A pulse in the cycle the write takes effect is skipped, because it answers
    // the top's record of an earlier write.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            busy <= 1'b0;
            recorded <= 1'b0;
        end else if (lend_written) begin
            busy <= 1'b1;
            recorded <= 1'b0;
        end else if (busy && !recorded && ingress_flushed && !write_effect) begin
            busy <= held_count != 8'd0;
            recorded <= 1'b1;
        end else if (busy && recorded) begin
            busy <= remaining > {6'b0, landed_count};
        end
    end

    // Track the recorded entries still to land
    always_ff @(posedge clk) begin
        if (!recorded) begin
            remaining <= held_count;
        end else if (busy) begin
            remaining <= remaining - {6'b0, landed_count};
        end
    end

endmodule
