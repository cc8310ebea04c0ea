// Register access on the ck side

module nmci_register_access (
    input  logic         ck,
    input  logic         reset_n,
    input  logic         partitions_ready,
    input  logic         scan_en,
    input  logic         request_toggle,
    input  logic [11:2]  request_address,
    input  logic         request_write,
    input  logic [31:0]  request_wdata,
    output logic         acknowledge_toggle,
    output logic [31:0]  response_data,
    output logic         response_error,
    output logic         top_access,
    input  logic [31:0]  top_read_data,
    input  logic         top_error,
    output logic         lend_write,
    output logic [4:0]   lend_pc,
    output logic [3:0]   reg_request,
    output logic         reg_write,
    output logic         reg_timing,
    output logic [6:0]   reg_address,
    output logic [31:0]  reg_wdata,
    input  logic [3:0]   reg_response,
    input  logic [3:0]   reg_error,
    input  logic [31:0]  reg_rdata [4]
);

    // Synchronize the request toggle
    logic request_seen;

    nmci_sync u_request_sync (
        .clk (ck),
        .d   (request_toggle),
        .q   (request_seen)
    );

    // Decode the region of a new request
    // The address and data come from registers of the slave that hold still
    // until the acknowledge returns.
    logic       waiting;
    logic       pending;
    logic [2:0] region;
    logic       top_region;
    logic       timing_region;
    logic       partition_region;
    logic [1:0] partition;

    assign pending = (request_seen != acknowledge_toggle) & ~waiting;
    assign region = request_address[11:9];
    assign top_region = (region == 3'd0);
    assign timing_region = (region == 3'd1);
    assign partition_region = (region >= 3'd2) & (region <= 3'd5);
    assign partition = 2'(region - 3'd2);

    // Perform top and unmapped accesses at once
    // A partition access waits while the partitions are still in reset, because
    // they would drop a request that reached them before they run.
    logic bus_access;
    logic local_access;
    logic [3:0] target;

    assign top_access = pending & top_region;
    assign local_access = pending & ~(timing_region | partition_region);
    assign bus_access = pending & (timing_region | partition_region) & partitions_ready;
    assign target = timing_region ? (request_write ? 4'b1111 : 4'b0001) : (4'b0001 << partition);

    // Mirror LEND writes for the crossbar and the flush
    assign lend_write = bus_access & partition_region & request_write & (request_address[5:2] == 4'd0);
    assign lend_pc = {partition, request_address[8:6]};

    // Register bus
    logic [3:0] response_select;
    logic       bus_clock;

    always_ff @(posedge ck) begin
        if (!reset_n) begin
            reg_request <= 4'd0;
        end else if (bus_access) begin
            reg_request <= target;
        end else begin
            reg_request <= 4'd0;
        end
    end

    nmci_clock_gate u_bus_gate (
        .clk         (ck),
        .enable      (bus_access),
        .test_enable (scan_en),
        .gated_clk   (bus_clock)
    );

    always_ff @(posedge bus_clock) begin
        reg_write <= request_write;
        reg_timing <= timing_region;
        reg_address <= request_address[8:2];
        reg_wdata <= request_wdata;
        response_select <= timing_region ? 4'b0001 : target;
    end

    // Collect the answer
    logic        bus_done;
    logic        done;
    logic [31:0] bus_data;
    logic        bus_error;

    always_comb begin
        bus_data = 32'd0;
        bus_error = 1'b0;
        for (int index = 0; index < 4; index++) begin
            if (response_select[index]) begin
                bus_data = bus_data | reg_rdata[index];
                bus_error = bus_error | reg_error[index];
            end
        end
    end

    assign bus_done = waiting & |(reg_response & response_select);
    assign done = local_access | bus_done;

    // Acknowledge and hold the answer
    // In reset the acknowledge follows the request with an error, so that a
    // transfer caught by the reset ends with ERROR and none is left over for later.
    logic answer_clock;

    nmci_clock_gate u_answer_gate (
        .clk         (ck),
        .enable      (~reset_n | done),
        .test_enable (scan_en),
        .gated_clk   (answer_clock)
    );

    always_ff @(posedge answer_clock) begin
        if (!reset_n) begin
            response_data <= 32'd0;
            response_error <= 1'b1;
        end else if (bus_done) begin
            response_data <= bus_data;
            response_error <= bus_error;
        end else begin
            response_data <= top_region ? top_read_data : 32'd0;
            response_error <= ~top_region | top_error;
        end
    end

    always_ff @(posedge ck) begin
        if (!reset_n) begin
            acknowledge_toggle <= request_seen;
            waiting <= 1'b0;
        end else begin
            if (done) begin
                acknowledge_toggle <= request_seen;
            end
            waiting <= (waiting & ~bus_done) | bus_access;
        end
    end

endmodule
