// Netlist with cells of the three threshold flavours

module three_flavours (clk, a, b, y, q_n);
 input clk;
 input a;
 input b;
 output y;
 output q_n;

 wire a_and_b_n;
 wire a_and_b;

 NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(a_and_b_n));
 INVx1_ASAP7_75t_L u_inv (.A(a_and_b_n), .Y(a_and_b));
 BUFx2_ASAP7_75t_SL u_buf (.A(a_and_b), .Y(y));
 DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk), .D(a_and_b), .QN(q_n));
 TAPCELL_ASAP7_75t_R u_tap ();
endmodule
