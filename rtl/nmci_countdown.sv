// Countdown timer

module nmci_countdown #(
    parameter int WIDTH       = 6,
    parameter int SOURCES     = 1,
    parameter bit KEEP_LONGER = 1'b1
) (
    input  logic                          clk,
    input  logic                          reset_n,
    input  logic [SOURCES-1:0]            load,
    input  logic [SOURCES-1:0][WIDTH-1:0] value,
    output logic                          below_two,
    output logic                          expired
);

    logic [WIDTH-1:0]              count;
    logic [WIDTH-1:0]              decremented;
    logic [SOURCES-1:0][WIDTH-1:0] longer;
    logic [WIDTH-1:0]              loaded;

    // Count down to zero and hold
    assign decremented = (count == '0) ? count : count - 1'b1;

    // Keep the running count where it ends later than the new value
    always_comb begin
        for (int s = 0; s < SOURCES; s++) begin
            if (KEEP_LONGER && decremented > value[s]) begin
                longer[s] = decremented;
            end else begin
                longer[s] = value[s];
            end
        end
    end

    // Merge the loads of the cycle
    // Two loads meet only when a host command breaks the contract. Their OR is
    // at least the larger value, so the merge can only delay a later command.
    always_comb begin
        loaded = '0;
        for (int s = 0; s < SOURCES; s++) begin
            loaded = loaded | (longer[s] & {WIDTH{load[s]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            count <= '0;
        end else if (|load) begin
            count <= loaded;
        end else begin
            count <= decremented;
        end
    end

    assign below_two = (count >> 1) == '0;
    assign expired = count == '0;

endmodule
