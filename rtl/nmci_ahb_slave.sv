// AHB-Lite slave

module nmci_ahb_slave (
    input  logic        hclk,
    input  logic        hreset_n,
    input  logic        scan_en,
    input  logic        hsel,
    input  logic [11:0] haddr,
    // HTRANS[0] only tells a sequential beat from the first, which a slave of
    // single words can ignore.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    output logic        request_toggle,
    output logic [11:2] request_address,
    output logic        request_write,
    output logic [31:0] request_wdata,
    input  logic        acknowledge_toggle,
    input  logic [31:0] response_data,
    input  logic        response_error
);

    // Synchronize the acknowledge
    // The ck side keeps answering while it is in reset, with ERROR, so the slave
    // learns of that reset through this synchronizer. A flag of its own would lag
    // the reset's end and fail the first transfers after it.
    logic acknowledge_seen;

    nmci_sync u_acknowledge_sync (
        .clk (hclk),
        .d   (acknowledge_toggle),
        .q   (acknowledge_seen)
    );

    // States, coded as {HREADYOUT, HRESP, waiting}
    localparam logic [2:0] IDLE = 3'b100;
    localparam logic [2:0] ISSUE = 3'b000;
    localparam logic [2:0] WAIT = 3'b001;
    localparam logic [2:0] ERROR_FIRST = 3'b010;
    localparam logic [2:0] ERROR_SECOND = 3'b110;

    logic [2:0] state;

    // Check a new address phase
    logic        address_phase;
    logic        transfer_rejected;
    logic [11:2] phase_address;
    logic        phase_write;

    assign address_phase = hsel & hready & htrans[1];
    assign transfer_rejected = (hsize != 3'b010) | (haddr[1:0] != 2'b00);

    always_ff @(posedge hclk) begin
        if (address_phase) begin
            phase_address <= haddr[11:2];
            phase_write <= hwrite;
        end
    end

    // Handshake with the ck side
    // A new request leaves only when the last one has been answered. After a
    // reset of this side alone, the ck side may still answer an old toggle first.
    logic channel_idle;
    logic issue;
    logic answered;

    assign channel_idle = (acknowledge_seen == request_toggle);
    assign issue = (state == ISSUE) & channel_idle;
    assign answered = (state == WAIT) & channel_idle;

    always_ff @(posedge hclk) begin
        if (!hreset_n) begin
            request_toggle <= 1'b0;
        end else if (issue) begin
            request_toggle <= ~request_toggle;
        end
    end

    // Hold the request for the ck side
    logic request_clock;

    nmci_clock_gate u_request_gate (
        .clk         (hclk),
        .enable      (~hreset_n | issue),
        .test_enable (scan_en),
        .gated_clk   (request_clock)
    );

    always_ff @(posedge request_clock) begin
        if (!hreset_n) begin
            request_address <= 10'd0;
            request_write <= 1'b0;
            request_wdata <= 32'd0;
        end else begin
            request_address <= phase_address;
            request_write <= phase_write;
            request_wdata <= hwdata;
        end
    end

    // Take the read data with the answer
    logic read_clock;

    nmci_clock_gate u_read_gate (
        .clk         (hclk),
        .enable      (~hreset_n | (answered & ~request_write)),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
        if (!hreset_n) begin
            hrdata <= 32'd0;
        end else begin
            hrdata <= response_data;
        end
    end

    // Transfer state
    always_ff @(posedge hclk) begin
        if (!hreset_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE,
                ERROR_SECOND: begin
                    if (address_phase) begin
                        state <= transfer_rejected ? ERROR_FIRST : ISSUE;
                    end else begin
                        state <= IDLE;
                    end
                end
                ISSUE: begin
                    if (issue) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (answered) begin
                        state <= response_error ? ERROR_FIRST : IDLE;
                    end
                end
                default: begin
                    state <= ERROR_SECOND;
                end
            endcase
        end
    end

    assign hreadyout = state[2];
    assign hresp = state[1];

endmodule
