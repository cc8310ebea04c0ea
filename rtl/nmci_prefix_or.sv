// Prefix OR of the lower bits

module nmci_prefix_or #(
    parameter int WIDTH = 32
) (
    input  logic [WIDTH-1:0] value,
    output logic [WIDTH-1:0] below
);

    localparam int LEVELS = $clog2(WIDTH);

    // Spread each bit upward in doubling steps
    logic [WIDTH-1:0] level [LEVELS + 1];

    assign level[0] = value;

    for (genvar step = 0; step < LEVELS; step++) begin : g_step
        assign level[step + 1] = level[step] | (level[step] << (1 << step));
    end

    assign below = level[LEVELS] << 1;

endmodule
