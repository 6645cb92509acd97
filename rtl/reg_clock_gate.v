// Clock gate wrapper

module reg_clock_gate (
    input  wire clk_in,
    input  wire reset_n,
    input  wire enable,
    input  wire scan_en,
    output wire clk_out
);

    // Open the gate during reset so synchronous reset reaches the registers behind it
    wire gate_enable = enable | ~reset_n;

    ICGx1_ASAP7_75t_L u_icg (
        .CLK  (clk_in),
        .ENA  (gate_enable),
        .SE   (scan_en),
        .GCLK (clk_out)
    );

endmodule
