// Host delay line and output merge

module nmci_delay_line (
    input  logic          clk,
    input  logic          scan_en,
    input  logic          merge_enable,
    input  logic [143:0]  host_cmd,
    input  logic [79:0]   uop_row,
    input  logic [79:0]   uop_row_second,
    input  logic [63:0]   uop_col,
    output logic [143:0]  tsv_cmd,
    output logic [1583:0] channel_stages
);

    logic [143:0] stage [1:12];
    logic [143:0] first_merge;
    logic [143:0] second_merge;

    // Place the micro-op slots in their channels
    // A partition in reset issues nothing, though its scheduler still holds state.
    for (genvar c = 0; c < 4; c++) begin : g_channel
        assign first_merge[36*c +: 36] = {36{merge_enable}} & {uop_col[16*c +: 16], uop_row[20*c +: 20]};
        assign second_merge[36*c +: 36] = {36{merge_enable}} & {16'b0, uop_row_second[20*c +: 20]};
    end

    // Shift, merging micro-op commands into empty slots
    // The scheduler only fills slots that it found empty, so an OR is the merge.
    // The stages carry no reset, so that host commands pass while the partition is in reset.
    always_ff @(posedge clk) begin
        stage[1] <= host_cmd;
        for (int k = 2; k <= 10; k++) begin
            stage[k] <= stage[k-1];
        end
        stage[11] <= stage[10] | second_merge;
        stage[12] <= stage[11] | first_merge;
    end

    // Force empty slots during scan shift
    assign tsv_cmd = stage[12] & {144{~scan_en}};

    // Hand each scheduler its channel of stages 1 to 11
    for (genvar c = 0; c < 4; c++) begin : g_window
        for (genvar k = 1; k <= 11; k++) begin : g_stage
            assign channel_stages[396*c + 36*(k-1) +: 36] = stage[k][36*c +: 36];
        end
    end

endmodule
