// Register file with gated port clocks

module nmci_rf64x64 (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data
);

    // Clock each port only in cycles that access it
    // A port whose clock stays low keeps its contents and read word, as it does
    // with its enable low, so the gates change power and not function.
    logic read_clk;
    logic write_clk;

    nmci_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    nmci_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    // Check that a port clock rises only in cycles that access the port
    // The gate's enable and the macro's own enable are one signal, so a gate
    // that stops gating changes power and no output. An unknown enable before
    // reset passes, since it gives an unknown edge that accesses nothing.
    read_clock_gated: assert property (@(posedge read_clk) disable iff (test_enable) read_enable !== 1'b0)
        else $error("nmci_rf64x64: read clock rose without a read");
    write_clock_gated: assert property (@(posedge write_clk) disable iff (test_enable) write_enable !== 1'b0)
        else $error("nmci_rf64x64: write clock rose without a write");

    fakeregfile_64x64 u_macro (
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
