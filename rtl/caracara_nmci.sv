// caracara-nmci top level

module caracara_nmci (
    input  logic         ck,
    input  logic         rst_n,
    input  logic [575:0] host_cmd,
    output logic [575:0] tsv_cmd,
    input  logic [3:0]   link_valid,
    input  logic [511:0] link_uop,
    output logic [3:0]   link_ready,
    input  logic         hclk,
    input  logic         hresetn,
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    input  logic         scan_en,
    // Scan data of chain 16 enters and leaves through the chain stitched in the layout.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [16:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [16:0]  scan_out
);

    // ck reset
    // The top runs two cycles after the synchronizer releases, the partitions two
    // cycles later. partitions_live copies the partition's own reset register.
    logic synchronized_reset_n;
    logic top_reset_n;
    logic partition_reset_n;
    logic partitions_live;

    nmci_reset_sync u_reset_sync (
        .clk         (ck),
        .raw_reset_n (rst_n),
        .reset_n     (synchronized_reset_n)
    );

    always_ff @(posedge ck) begin
        top_reset_n <= synchronized_reset_n;
        partition_reset_n <= top_reset_n;
        partitions_live <= partition_reset_n;
    end

    // hclk reset
    logic bus_reset_n;

    nmci_reset_sync u_bus_reset_sync (
        .clk         (hclk),
        .raw_reset_n (hresetn),
        .reset_n     (bus_reset_n)
    );

    // Link ingress
    logic [3:0]  head_valid;
    logic [31:0] head_word [4];
    logic [3:0]  head_malformed;
    logic [31:0] head_pc_select [4];
    logic [15:0] head_bank_select [4];
    logic [3:0]  head_taken;
    logic [3:0]  head_removed;
    logic [6:0]  held_next [4];

    for (genvar link = 0; link < 4; link++) begin : g_link
        nmci_link_ingress u_link_ingress (
            .ck               (ck),
            .reset_n          (top_reset_n),
            .scan_en          (scan_en),
            .link_valid       (link_valid[link]),
            .link_uop         (link_uop[128 * link +: 128]),
            .link_ready       (link_ready[link]),
            .head_removed     (head_removed[link]),
            .head_valid       (head_valid[link]),
            .head_word        (head_word[link]),
            .head_malformed   (head_malformed[link]),
            .head_pc_select   (head_pc_select[link]),
            .head_bank_select (head_bank_select[link]),
            .held_next        (held_next[link])
        );
    end

    // Crossbar
    logic [31:0] pc_accepting;
    logic [63:0] credit_return;
    logic        lend_write;
    logic [4:0]  lend_pc;
    logic [3:0]  malformed_drop;
    logic [2:0]  pc_drop_count [32];
    logic [31:0] pc_head_present;
    logic [31:0] request_wdata;

    nmci_crossbar u_crossbar (
        .ck               (ck),
        .reset_n          (top_reset_n),
        .scan_en          (scan_en),
        .partitions_live  (partitions_live),
        .head_valid       (head_valid),
        .head_word        (head_word),
        .head_malformed   (head_malformed),
        .head_pc_select   (head_pc_select),
        .head_bank_select (head_bank_select),
        .pc_accepting     (pc_accepting),
        .credit_return    (credit_return),
        .lend_write       (lend_write),
        .lend_pc          (lend_pc),
        .lend_data        (request_wdata[15:0]),
        .head_taken       (head_taken),
        .head_removed     (head_removed),
        .malformed_drop   (malformed_drop),
        .pc_drop_count    (pc_drop_count),
        .pc_head_present  (pc_head_present)
    );

    // Lanes
    logic [3:0]   lane_valid [4];
    logic [11:0]  near_lane_pc;
    logic [107:0] near_lane_entry;
    logic [11:0]  far_lane_pc;
    logic [107:0] far_lane_entry;

    nmci_lane_pipe u_lane_pipe (
        .ck              (ck),
        .reset_n         (top_reset_n),
        .scan_en         (scan_en),
        .head_valid      (head_valid),
        .head_taken      (head_taken),
        .head_word       (head_word),
        .lane_valid      (lane_valid),
        .near_lane_pc    (near_lane_pc),
        .near_lane_entry (near_lane_entry),
        .far_lane_pc     (far_lane_pc),
        .far_lane_entry  (far_lane_entry)
    );

    // Activate budget
    logic [5:0]  tokens;
    logic [7:0]  period;
    logic [31:0] act_request;
    logic [31:0] act_grant;
    logic        budget_expire;

    nmci_activate_budget u_activate_budget (
        .ck              (ck),
        .reset_n         (top_reset_n),
        .partitions_live (partitions_live),
        .tokens          (tokens),
        .period          (period),
        .act_request     (act_request),
        .act_grant       (act_grant),
        .budget_expire   (budget_expire)
    );

    // Reclaim flush
    logic [31:0] ingress_flushed;

    nmci_ingress_fence u_ingress_fence (
        .ck              (ck),
        .reset_n         (top_reset_n),
        .held_next       (held_next),
        .head_removed    (head_removed),
        .lend_write      (lend_write),
        .lend_pc         (lend_pc),
        .ingress_flushed (ingress_flushed)
    );

    // AHB-Lite slave
    logic        request_toggle;
    logic [11:2] request_address;
    logic        request_write;
    logic        acknowledge_toggle;
    logic [31:0] response_data;
    logic        response_error;

    nmci_ahb_slave u_ahb_slave (
        .hclk               (hclk),
        .hreset_n           (bus_reset_n),
        .scan_en            (scan_en),
        .hsel               (ahb_hsel),
        .haddr              (ahb_haddr),
        .htrans             (ahb_htrans),
        .hwrite             (ahb_hwrite),
        .hsize              (ahb_hsize),
        .hwdata             (ahb_hwdata),
        .hready             (ahb_hready),
        .hrdata             (ahb_hrdata),
        .hreadyout          (ahb_hreadyout),
        .hresp              (ahb_hresp),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_wdata      (request_wdata),
        .acknowledge_toggle (acknowledge_toggle),
        .response_data      (response_data),
        .response_error     (response_error)
    );

    // Register access
    logic        top_access;
    logic [31:0] top_read_data;
    logic        top_error;
    logic [3:0]  reg_request;
    logic        reg_write;
    logic        reg_timing;
    logic [6:0]  reg_address;
    logic [31:0] reg_wdata;
    logic [3:0]  reg_response;
    logic [3:0]  reg_error;
    logic [31:0] reg_rdata [4];

    nmci_register_access u_register_access (
        .ck                 (ck),
        .reset_n            (top_reset_n),
        .partitions_ready   (partition_reset_n),
        .scan_en            (scan_en),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_wdata      (request_wdata),
        .acknowledge_toggle (acknowledge_toggle),
        .response_data      (response_data),
        .response_error     (response_error),
        .top_access         (top_access),
        .top_read_data      (top_read_data),
        .top_error          (top_error),
        .lend_write         (lend_write),
        .lend_pc            (lend_pc),
        .reg_request        (reg_request),
        .reg_write          (reg_write),
        .reg_timing         (reg_timing),
        .reg_address        (reg_address),
        .reg_wdata          (reg_wdata),
        .reg_response       (reg_response),
        .reg_error          (reg_error),
        .reg_rdata          (reg_rdata)
    );

    nmci_top_regs u_top_regs (
        .ck              (ck),
        .reset_n         (top_reset_n),
        .scan_en         (scan_en),
        .access          (top_access),
        .write           (request_write),
        .offset          (request_address[8:2]),
        .write_tokens    (request_wdata[5:0]),
        .write_period    (request_wdata[15:8]),
        .read_data       (top_read_data),
        .access_error    (top_error),
        .malformed_drop  (malformed_drop),
        .pc_drop_count   (pc_drop_count),
        .pc_head_present (pc_head_present),
        .tokens          (tokens),
        .period          (period)
    );

    // Thread the scan chains
    // Top chain 4P+m runs through chains 2m and 2m+1 of partition P. Chain 16
    // holds the hclk flops alone, so that no chain crosses between the clocks.
    logic [7:0] partition_scan_in [4];
    logic [7:0] partition_scan_out [4];

    for (genvar index = 0; index < 4; index++) begin : g_scan
        for (genvar chain = 0; chain < 4; chain++) begin : g_chain
            assign partition_scan_in[index][2 * chain] = scan_in[4 * index + chain];
            assign partition_scan_in[index][2 * chain + 1] = partition_scan_out[index][2 * chain];
            assign scan_out[4 * index + chain] = partition_scan_out[index][2 * chain + 1];
        end
    end

    assign scan_out[16] = 1'b0;

    // Partitions, west to east
    nmci_partition u_partition0 (
        .ck              (ck),
        .reset_n         (partition_reset_n),
        .host_cmd        (host_cmd[143:0]),
        .tsv_cmd         (tsv_cmd[143:0]),
        .lane_valid      (lane_valid[0]),
        .lane_pc         (near_lane_pc),
        .lane_entry      (near_lane_entry),
        .credit_return   (credit_return[15:0]),
        .pc_accepting    (pc_accepting[7:0]),
        .act_request     (act_request[7:0]),
        .act_grant       (act_grant[7:0]),
        .budget_expire   (budget_expire),
        .ingress_flushed (ingress_flushed[7:0]),
        .reg_request     (reg_request[0]),
        .reg_write       (reg_write),
        .reg_timing      (reg_timing),
        .reg_address     (reg_address),
        .reg_wdata       (reg_wdata),
        .reg_response    (reg_response[0]),
        .reg_error       (reg_error[0]),
        .reg_rdata       (reg_rdata[0]),
        .scan_en         (scan_en),
        .scan_in         (partition_scan_in[0]),
        .scan_out        (partition_scan_out[0])
    );

    nmci_partition u_partition1 (
        .ck              (ck),
        .reset_n         (partition_reset_n),
        .host_cmd        (host_cmd[287:144]),
        .tsv_cmd         (tsv_cmd[287:144]),
        .lane_valid      (lane_valid[1]),
        .lane_pc         (near_lane_pc),
        .lane_entry      (near_lane_entry),
        .credit_return   (credit_return[31:16]),
        .pc_accepting    (pc_accepting[15:8]),
        .act_request     (act_request[15:8]),
        .act_grant       (act_grant[15:8]),
        .budget_expire   (budget_expire),
        .ingress_flushed (ingress_flushed[15:8]),
        .reg_request     (reg_request[1]),
        .reg_write       (reg_write),
        .reg_timing      (reg_timing),
        .reg_address     (reg_address),
        .reg_wdata       (reg_wdata),
        .reg_response    (reg_response[1]),
        .reg_error       (reg_error[1]),
        .reg_rdata       (reg_rdata[1]),
        .scan_en         (scan_en),
        .scan_in         (partition_scan_in[1]),
        .scan_out        (partition_scan_out[1])
    );

    nmci_partition u_partition2 (
        .ck              (ck),
        .reset_n         (partition_reset_n),
        .host_cmd        (host_cmd[431:288]),
        .tsv_cmd         (tsv_cmd[431:288]),
        .lane_valid      (lane_valid[2]),
        .lane_pc         (far_lane_pc),
        .lane_entry      (far_lane_entry),
        .credit_return   (credit_return[47:32]),
        .pc_accepting    (pc_accepting[23:16]),
        .act_request     (act_request[23:16]),
        .act_grant       (act_grant[23:16]),
        .budget_expire   (budget_expire),
        .ingress_flushed (ingress_flushed[23:16]),
        .reg_request     (reg_request[2]),
        .reg_write       (reg_write),
        .reg_timing      (reg_timing),
        .reg_address     (reg_address),
        .reg_wdata       (reg_wdata),
        .reg_response    (reg_response[2]),
        .reg_error       (reg_error[2]),
        .reg_rdata       (reg_rdata[2]),
        .scan_en         (scan_en),
        .scan_in         (partition_scan_in[2]),
        .scan_out        (partition_scan_out[2])
    );

    nmci_partition u_partition3 (
        .ck              (ck),
        .reset_n         (partition_reset_n),
        .host_cmd        (host_cmd[575:432]),
        .tsv_cmd         (tsv_cmd[575:432]),
        .lane_valid      (lane_valid[3]),
        .lane_pc         (far_lane_pc),
        .lane_entry      (far_lane_entry),
        .credit_return   (credit_return[63:48]),
        .pc_accepting    (pc_accepting[31:24]),
        .act_request     (act_request[31:24]),
        .act_grant       (act_grant[31:24]),
        .budget_expire   (budget_expire),
        .ingress_flushed (ingress_flushed[31:24]),
        .reg_request     (reg_request[3]),
        .reg_write       (reg_write),
        .reg_timing      (reg_timing),
        .reg_address     (reg_address),
        .reg_wdata       (reg_wdata),
        .reg_response    (reg_response[3]),
        .reg_error       (reg_error[3]),
        .reg_rdata       (reg_rdata[3]),
        .scan_en         (scan_en),
        .scan_in         (partition_scan_in[3]),
        .scan_out        (partition_scan_out[3])
    );

endmodule
