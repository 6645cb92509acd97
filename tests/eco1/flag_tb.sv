// Saturation flag testbench

`timescale 1ns/1ps

module hsinchu_reg_flag_tb;

  hsinchu_reg_tb bench ();

  // Force the reduction's flag through the run that +flag_run names, because no input can set it.
  always @(bench.pair_run) begin
    if (bench.flag_run != 0 && bench.pair_run == bench.flag_run) begin
      $display("[%0.3f ns] flag: forcing u_row_warp.sum_saturated high in run %0d", $realtime, bench.pair_run);
      force bench.dut.u_row_warp.sum_saturated = 1'b1;
    end else begin
      release bench.dut.u_row_warp.sum_saturated;
    end
  end

  // Refuse a run without a forced flag, which would check nothing beyond the sign-off bench.
  initial begin
    int run;
    if (!$value$plusargs("flag_run=%d", run) || run < 1 || run > 2) begin
      $display("BENCH FAIL flag bench needs +flag_run=1 or +flag_run=2");
      $error("no run to force");
      $finish;
    end
  end

endmodule
