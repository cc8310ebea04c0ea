// Channel slot arbiter

module nmci_slot_arbiter (
    input  logic       clk,
    input  logic       reset_n,
    input  logic [1:0] maintenance,
    input  logic [1:0] row,
    input  logic [1:0] column,
    output logic [1:0] win
);

    logic second_first;
    logic row_clash;
    logic column_clash;
    logic row_by_priority;
    logic first_takes_row;
    logic first_takes_column;

    // Resolve a clash on one slot
    // Maintenance beats a candidate, and the priority bit settles the rest.
    assign row_clash = &row;
    assign column_clash = &column;
    assign row_by_priority = row_clash & (maintenance[0] == maintenance[1]);
    assign first_takes_row = (maintenance[0] & ~maintenance[1]) | (row_by_priority & ~second_first);
    assign first_takes_column = ~second_first;

    assign win[0] = (row[0] & (~row_clash | first_takes_row)) | (column[0] & (~column_clash | first_takes_column));
    assign win[1] = (row[1] & (~row_clash | ~first_takes_row)) | (column[1] & (~column_clash | ~first_takes_column));

    // Flip the priority bit each time it decides
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            second_first <= 1'b0;
        end else if (row_by_priority | column_clash) begin
            second_first <= ~second_first;
        end
    end

endmodule
