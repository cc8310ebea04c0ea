// Command traffic count of a partition run

module nmci_traffic_count (
    input logic         ck,
    input logic         reset_n,
    input logic [143:0] host_cmd,
    input logic [143:0] tsv_cmd,
    input logic [3:0]   lane_valid
);

    longint cycles;
    longint host_slots;
    longint tsv_slots;
    longint lane_entries;

    // Count the filled slots at both ends, and the lane entries
    function automatic longint filled_slots(logic [143:0] command);
        longint count = 0;
        for (int channel = 0; channel < 4; channel++) begin
            count += longint'(command[36*channel +: 20] != 20'd0);
            count += longint'(command[36*channel+20 +: 16] != 16'd0);
        end
        return count;
    endfunction

    always @(posedge ck) begin
        cycles <= cycles + 1;
        host_slots <= host_slots + filled_slots(host_cmd);
        tsv_slots <= tsv_slots + filled_slots(tsv_cmd);
        lane_entries <= lane_entries + longint'($countones(lane_valid));
    end

    final begin
        $display("TRAFFIC cycles %0d host_slots %0d tsv_slots %0d lane_entries %0d", cycles, host_slots, tsv_slots, lane_entries);
    end

endmodule

bind nmci_partition nmci_traffic_count u_traffic_count (
    .ck         (ck),
    .reset_n    (reset_n),
    .host_cmd   (host_cmd),
    .tsv_cmd    (tsv_cmd),
    .lane_valid (lane_valid)
);
