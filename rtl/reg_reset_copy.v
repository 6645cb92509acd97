// Registered reset copy

module reg_reset_copy (
    input  wire clk,
    input  wire reset_in_n,
    output reg  reset_out_n
);

    always @(posedge clk)
        reset_out_n <= reset_in_n;

endmodule
