// SRAM wrapper

module reg_sram_256x128 (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output reg  [127:0] rdata
);

    wire [127:0] macro_data;
    wire         capture_clk;
    reg          read_pending;

    fakeram_256x128 u_macro (
        .rd_out  (macro_data),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (ce)
    );

    // Mark a read for capture
    always @(posedge clk)
        read_pending <= ce & ~we;

    // Only the capture flops follow the macro output, which is late at the slow corner.
    // They are clocked only after a read, so rdata holds the last word read.
    reg_clock_gate u_capture_gate (
        .clk_in  (clk),
        .reset_n (1'b1),
        .enable  (read_pending),
        .scan_en (scan_en),
        .clk_out (capture_clk)
    );

    always @(posedge capture_clk)
        rdata <= macro_data;

endmodule
