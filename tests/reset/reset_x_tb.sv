// Control outputs after reset from an unknown state

`timescale 1ps/1ps

module reset_x_tb;

    localparam CLK_HALF = 370;
    localparam HCLK_HALF = 1250;
    localparam RESET_CYCLES = 4;
    localparam CHECK_HCLK_CYCLES = 64;

    reg          clk = 1'b0;
    reg          hclk = 1'b0;
    reg          rst_n = 1'bx;
    reg          hresetn = 1'bx;
    reg          scan_en = 1'b0;
    reg          test_mode = 1'b0;
    reg  [7:0]   scan_in = 8'd0;
    wire [7:0]   scan_out;
    reg          ref_valid = 1'b0;
    wire         ref_ready;
    reg  [63:0]  ref_data = 64'd0;
    reg          mov_valid = 1'b0;
    wire         mov_ready;
    reg  [63:0]  mov_data = 64'd0;
    wire         coef_valid;
    reg          coef_ready = 1'b0;
    wire [127:0] coef_data;
    reg          hsel = 1'b0;
    reg          hwrite = 1'b0;
    reg          hready = 1'b1;
    reg  [11:0]  haddr = 12'd0;
    reg  [1:0]   htrans = 2'd0;
    reg  [2:0]   hsize = 3'd0;
    reg  [31:0]  hwdata = 32'd0;
    wire         hreadyout;
    wire         hresp;
    wire [31:0]  hrdata;
    wire         irq;

    hsinchu_reg dut (.*);

    // Run both clocks, with the fabric clock offset so that their edges never meet
    always #(CLK_HALF) clk = ~clk;
    initial begin
        #(HCLK_HALF / 3);
        forever #(HCLK_HALF) hclk = ~hclk;
    end

    wire [5:0] controls = {ref_ready, mov_ready, coef_valid, hreadyout, hresp, irq};
    integer samples = 0;
    integer unknown = 0;
    integer clk_edges = 0;
    integer hclk_edges = 0;
    reg checking = 1'b0;

    // Sample the control outputs on every edge of either clock once both resets are over
    task sample(input [8*5-1:0] clock_name);
        begin
            samples = samples + 1;
            if ((^controls) === 1'bx) begin
                if (unknown < 8)
                    $display("reset: at %0t ps after %0s edge, ref_ready %b mov_ready %b coef_valid %b hreadyout %b hresp %b irq %b",
                        $time, clock_name, ref_ready, mov_ready, coef_valid, hreadyout, hresp, irq);
                unknown = unknown + 1;
            end
        end
    endtask

    always @(posedge clk)
        if (checking)
            sample("clk");
    always @(posedge hclk)
        if (checking)
            sample("hclk");

    initial begin
        // Assert both resets from the unknown start
        #1;
        rst_n = 1'b0;
        hresetn = 1'b0;
        $display("reset: both resets asserted at %0t ps", $time);
    end

    // Count the edges seen during reset
    always @(posedge clk)
        if (rst_n === 1'b0 && !checking)
            clk_edges = clk_edges + 1;
    always @(posedge hclk)
        if (hresetn === 1'b0 && !checking)
            hclk_edges = hclk_edges + 1;

    // Release both after the minimum length, 4 cycles of each clock
    initial begin
        wait (rst_n === 1'b0);
        wait (clk_edges >= RESET_CYCLES && hclk_edges >= RESET_CYCLES);
        #10;
        rst_n = 1'b1;
        hresetn = 1'b1;
        checking = 1'b1;
        $display("reset: both released at %0t ps after %0d clk and %0d hclk edges", $time, clk_edges, hclk_edges);
        sample("reset");

        // Watch the outputs for a while
        repeat (CHECK_HCLK_CYCLES) @(posedge hclk);
        #1;
        $display("reset: %0d samples of 6 control outputs, %0d with an unknown value", samples, unknown);
        if (unknown != 0) begin
            $display("reset: FAIL control outputs unknown after reset");
            $fatal(1);
        end
        $display("reset: PASS no control output unknown after reset");
        $finish;
    end

endmodule
