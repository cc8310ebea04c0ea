// Partition registers

module nmci_partition_regs (
    input  logic           clk,
    input  logic           reset_n,
    input  logic           scan_en,
    input  logic           reg_request,
    input  logic           reg_write,
    input  logic           reg_timing,
    input  logic [6:0]     reg_address,
    input  logic [31:0]    reg_wdata,
    output logic           reg_response,
    output logic           reg_error,
    output logic [31:0]    reg_rdata,
    output logic [5:0]     t_rcd,
    output logic [5:0]     t_rp,
    output logic [5:0]     t_ras,
    output logic [5:0]     t_rtp,
    output logic [6:0]     t_rc,
    output logic [5:0]     t_wr,
    output logic [7:0]     t_rfc,
    output logic [3:0]     t_rrds,
    output logic [3:0]     t_rrdl,
    output logic [3:0]     t_ccds,
    output logic [3:0]     t_ccdl,
    output logic [3:0]     t_rtw,
    output logic [3:0]     t_wtrs,
    output logic [3:0]     t_wtrl,
    output logic [3:0]     t_rrefd,
    output logic [5:0]     t_faw,
    output logic [1:0]     uop_faw_share,
    output logic [15:0]    refi,
    output logic [127:0]   lend,
    output logic [7:0]     accepting,
    output logic [7:0]     pc_accepting,
    output logic [7:0]     lend_written,
    input  logic [127:0]   lend_idle,
    input  logic [7:0]     contract_violation,
    input  logic [7:0]     refresh_overdue,
    input  logic [31:0]    window_drops,
    input  logic [15:0]    land_drops
);

    localparam logic [3:0] FieldLend = 4'd0;
    localparam logic [3:0] FieldLendIdle = 4'd1;
    localparam logic [3:0] FieldControl = 4'd2;
    localparam logic [3:0] FieldStatus = 4'd3;
    localparam logic [3:0] FieldDropped = 4'd4;

    // Register the request
    logic        request_q;
    logic        write_q;
    logic        timing_q;
    logic [6:0]  address_q;
    logic [31:0] wdata_q;
    logic        request_clk;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            request_q <= 1'b0;
        end else begin
            request_q <= reg_request;
        end
    end

    nmci_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (reg_request),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        write_q <= reg_write;
        timing_q <= reg_timing;
        address_q <= reg_address;
        wdata_q <= reg_wdata;
    end

    // Decode the access
    logic [2:0] pc_index;
    logic [3:0] field;
    logic [1:0] timing_word;
    logic       mapped;
    logic       spacing_ok;
    logic       value_ok;
    logic       access_ok;
    logic       write_strobe;

    assign pc_index = address_q[6:4];
    assign field = address_q[3:0];
    assign timing_word = address_q[1:0];
    assign mapped = timing_q ? (address_q[6:2] == 5'd0) : (field <= FieldDropped);

    // Check timing values and read-only targets
    // The short spacings must stay within the 9-cycle legality horizon, while
    // tCCDL and tWTRL (fields 3 and 6) may reach 15.
    always_comb begin
        spacing_ok = 1'b1;
        for (int n = 0; n < 8; n++) begin
            if (wdata_q[4*n +: 4] == 4'd0) begin
                spacing_ok = 1'b0;
            end
            if (n != 3 && n != 6 && wdata_q[4*n +: 4] > 4'd9) begin
                spacing_ok = 1'b0;
            end
        end
    end

    always_comb begin
        if (timing_q) begin
            case (timing_word)
                2'd0: value_ok = wdata_q[5:0] != 6'd0 && wdata_q[13:8] != 6'd0 && wdata_q[21:16] != 6'd0 && wdata_q[29:24] != 6'd0;
                2'd1: value_ok = wdata_q[6:0] != 7'd0 && wdata_q[13:8] != 6'd0 && wdata_q[23:16] != 8'd0;
                2'd2: value_ok = spacing_ok;
                default: value_ok = wdata_q[5:0] != 6'd0 && wdata_q[31:16] != 16'd0;
            endcase
        end else begin
            value_ok = field != FieldLendIdle;
        end
    end

    assign access_ok = mapped && (!write_q || value_ok);
    assign write_strobe = request_q && write_q && access_ok;

    // Timing registers
    logic [3:0] timing_write;

    for (genvar w = 0; w < 4; w++) begin : g_timing_write
        assign timing_write[w] = write_strobe && timing_q && timing_word == 2'(w);
    end

    logic row_clk;
    logic row2_clk;
    logic spacing_clk;
    logic faw_clk;

    nmci_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (timing_write[0] || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    nmci_clock_gate u_row2_gate (
        .clk         (clk),
        .enable      (timing_write[1] || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (row2_clk)
    );

    nmci_clock_gate u_spacing_gate (
        .clk         (clk),
        .enable      (timing_write[2] || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (spacing_clk)
    );

    nmci_clock_gate u_faw_gate (
        .clk         (clk),
        .enable      (timing_write[3] || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (faw_clk)
    );

    always_ff @(posedge row_clk) begin
        if (!reset_n) begin
            t_rcd <= 6'd16;
            t_rp <= 6'd16;
            t_ras <= 6'd36;
            t_rtp <= 6'd6;
        end else begin
            t_rcd <= wdata_q[5:0];
            t_rp <= wdata_q[13:8];
            t_ras <= wdata_q[21:16];
            t_rtp <= wdata_q[29:24];
        end
    end

    always_ff @(posedge row2_clk) begin
        if (!reset_n) begin
            t_rc <= 7'd52;
            t_wr <= 6'd22;
            t_rfc <= 8'd220;
        end else begin
            t_rc <= wdata_q[6:0];
            t_wr <= wdata_q[13:8];
            t_rfc <= wdata_q[23:16];
        end
    end

    always_ff @(posedge spacing_clk) begin
        if (!reset_n) begin
            t_rrds <= 4'd2;
            t_rrdl <= 4'd4;
            t_ccds <= 4'd2;
            t_ccdl <= 4'd4;
            t_rtw <= 4'd6;
            t_wtrs <= 4'd8;
            t_wtrl <= 4'd12;
            t_rrefd <= 4'd8;
        end else begin
            t_rrds <= wdata_q[3:0];
            t_rrdl <= wdata_q[7:4];
            t_ccds <= wdata_q[11:8];
            t_ccdl <= wdata_q[15:12];
            t_rtw <= wdata_q[19:16];
            t_wtrs <= wdata_q[23:20];
            t_wtrl <= wdata_q[27:24];
            t_rrefd <= wdata_q[31:28];
        end
    end

    always_ff @(posedge faw_clk) begin
        if (!reset_n) begin
            t_faw <= 6'd18;
            uop_faw_share <= 2'd1;
            refi <= 16'd256;
        end else begin
            t_faw <= wdata_q[5:0];
            uop_faw_share <= wdata_q[9:8];
            refi <= wdata_q[31:16];
        end
    end

    // No micro-op can open a bank while UOP_FAW_SHARE is 0, so no pseudo-channel
    // accepts micro-ops then: they are dropped and counted rather than held.
    logic share_on;
    logic share_on_next;

    assign share_on = uop_faw_share != 2'd0;
    assign share_on_next = timing_write[3] ? wdata_q[9:8] != 2'd0 : share_on;

    // Pseudo-channel registers
    logic [7:0]       enable;
    logic [7:0]       contract_error;
    logic [7:0]       overdue;
    logic [7:0][15:0] dropped;

    for (genvar l = 0; l < 8; l++) begin : g_pc
        logic        pc_write;
        logic        status_write;
        logic        dropped_write;
        logic        lend_clk;
        logic        dropped_clk;
        logic [15:0] lend_q;
        logic [15:0] dropped_q;
        logic [4:0]  drop_count;
        logic [16:0] dropped_sum;

        assign pc_write = write_strobe && !timing_q && pc_index == 3'(l);
        assign lend_written[l] = pc_write && field == FieldLend;
        assign status_write = pc_write && field == FieldStatus;
        assign dropped_write = pc_write && field == FieldDropped;

        // Lent banks
        nmci_clock_gate u_lend_gate (
            .clk         (clk),
            .enable      (lend_written[l] || !reset_n),
            .test_enable (scan_en),
            .gated_clk   (lend_clk)
        );

        always_ff @(posedge lend_clk) begin
            if (!reset_n) begin
                lend_q <= '0;
            end else begin
                lend_q <= wdata_q[15:0];
            end
        end

        assign lend[16*l +: 16] = lend_q;

        // Enable and sticky status, where a new error wins over its clear
        logic enable_next;
        logic error_next;

        assign enable_next = (pc_write && field == FieldControl) ? wdata_q[0] : enable[l];
        assign error_next = contract_violation[l] || (contract_error[l] && !(status_write && wdata_q[0]));

        // Copy the acceptance to the port from the next-cycle values
        // The crossbar then sees the acceptance of the current cycle from a
        // register, without a gate after it.
        always_ff @(posedge clk) begin
            if (!reset_n) begin
                enable[l] <= 1'b0;
                contract_error[l] <= 1'b0;
                overdue[l] <= 1'b0;
                pc_accepting[l] <= 1'b0;
            end else begin
                enable[l] <= enable_next;
                contract_error[l] <= error_next;
                overdue[l] <= refresh_overdue[l] || (overdue[l] && !(status_write && wdata_q[1]));
                pc_accepting[l] <= enable_next && !error_next && share_on_next;
            end
        end

        // Saturating drop count, cleared by a write that loses the events of its cycle
        assign drop_count = {1'b0, window_drops[4*l +: 4]} + {3'b0, land_drops[2*l +: 2]};
        assign dropped_sum = {1'b0, dropped_q} + {12'b0, drop_count};

        nmci_clock_gate u_dropped_gate (
            .clk         (clk),
            .enable      (drop_count != 5'd0 || dropped_write || !reset_n),
            .test_enable (scan_en),
            .gated_clk   (dropped_clk)
        );

        always_ff @(posedge dropped_clk) begin
            if (!reset_n || dropped_write) begin
                dropped_q <= '0;
            end else if (dropped_sum[16]) begin
                dropped_q <= '1;
            end else begin
                dropped_q <= dropped_sum[15:0];
            end
        end

        assign dropped[l] = dropped_q;
    end

    assign accepting = enable & ~contract_error & {8{share_on}};

    // Select the read value
    logic [31:0] read_value;

    always_comb begin
        read_value = '0;
        if (timing_q) begin
            case (timing_word)
                2'd0: read_value = {2'b0, t_rtp, 2'b0, t_ras, 2'b0, t_rp, 2'b0, t_rcd};
                2'd1: read_value = {8'b0, t_rfc, 2'b0, t_wr, 1'b0, t_rc};
                2'd2: read_value = {t_rrefd, t_wtrl, t_wtrs, t_rtw, t_ccdl, t_ccds, t_rrdl, t_rrds};
                default: read_value = {refi, 6'b0, uop_faw_share, 2'b0, t_faw};
            endcase
        end else begin
            case (field)
                FieldLend: read_value = {16'b0, lend[16*pc_index +: 16]};
                FieldLendIdle: read_value = {16'b0, lend_idle[16*pc_index +: 16]};
                FieldControl: read_value = {31'b0, enable[pc_index]};
                FieldStatus: read_value = {30'b0, overdue[pc_index], contract_error[pc_index]};
                default: read_value = {16'b0, dropped[pc_index]};
            endcase
        end
    end

    // Register the response
    // The read data is zero in every cycle without a read response.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            reg_response <= 1'b0;
            reg_error <= 1'b0;
            reg_rdata <= '0;
        end else begin
            reg_response <= request_q;
            reg_error <= request_q && !access_ok;
            reg_rdata <= (request_q && !write_q && access_ok) ? read_value : '0;
        end
    end

endmodule
