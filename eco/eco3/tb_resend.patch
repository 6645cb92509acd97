--- a/tb/hsinchu_reg_tb.sv
+++ b/tb/hsinchu_reg_tb.sv
@@ -14,6 +14,8 @@
 
   localparam longint HCLK_PERIOD_PS = 2500;
   localparam longint HCLK_OFFSET_PS = 317;
+  localparam real RESEND_CLK_PERIOD_NS = 0.740;
+  localparam longint RESEND_HCLK_PERIOD_PS = 2590;
   localparam real AHB_SKEW_NS = 0.2;
 
   // register addresses
@@ -108,6 +110,7 @@
   real clk_period_ns;
   longint clk_period_ps;
   longint clk_low_ps;
+  longint hclk_period_ps;
   real watchdog_ns;
   int errors;
 
@@ -212,9 +215,20 @@
   // ---------------------------------------------------------------
   // Clocks
 
+  // The resend test runs clk at 740 ps and hclk at 2,590 ps, whose edges repeat every 5,180 ps, so each
+  // hclk edge meets clk at one of two phases.
+  function automatic bit resend_clocks();
+    return $test$plusargs("test=reset_resend");
+  endfunction
+
+  function automatic longint hclk_period_of_run();
+    return resend_clocks() ? RESEND_HCLK_PERIOD_PS : HCLK_PERIOD_PS;
+  endfunction
+
   initial begin
     clk = 1'b0;
     if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.741;
+    if (resend_clocks()) clk_period_ns = RESEND_CLK_PERIOD_NS;
     clk_period_ps = longint'(clk_period_ns * 1000.0);
     clk_low_ps = clk_period_ps / 2;
     forever begin
@@ -226,10 +240,11 @@
   // Start hclk at an odd offset so that the two clocks keep drifting against each other.
   initial begin
     hclk = 1'b0;
+    hclk_period_ps = hclk_period_of_run();
     #(ps_to_ns(HCLK_OFFSET_PS));
     forever begin
-      #(ps_to_ns(HCLK_PERIOD_PS / 2)) hclk = 1'b1;
-      #(ps_to_ns(HCLK_PERIOD_PS / 2)) hclk = 1'b0;
+      #(ps_to_ns(hclk_period_ps / 2)) hclk = 1'b1;
+      #(ps_to_ns(hclk_period_ps / 2)) hclk = 1'b0;
     end
   end
 
@@ -242,8 +257,8 @@
     if (r <= 2 || r >= clk_period_ps - 2) return 1'b1;
     r = (t - clk_low_ps + clk_period_ps) % clk_period_ps;
     if (r <= 2 || r >= clk_period_ps - 2) return 1'b1;
-    r = (t - HCLK_OFFSET_PS + HCLK_PERIOD_PS) % (HCLK_PERIOD_PS / 2);
-    if (r <= 2 || r >= HCLK_PERIOD_PS / 2 - 2) return 1'b1;
+    r = (t - HCLK_OFFSET_PS + hclk_period_ps) % (hclk_period_ps / 2);
+    if (r <= 2 || r >= hclk_period_ps / 2 - 2) return 1'b1;
     return 1'b0;
   endfunction
 
@@ -1567,7 +1582,7 @@
       finish_bench();
     end
     // irq follows DONE by one edge and the monitor sees it one edge later
-    cal_done_ps = irq_last_rise_ps - 2 * HCLK_PERIOD_PS - run_start_edge_ps;
+    cal_done_ps = irq_last_rise_ps - 2 * hclk_period_ps - run_start_edge_ps;
     wait_done(run_timeout_ns(0), status);
     check_results(slot, "calibration", turnaround, row_span);
     for (int i = 0; i < 100000 && coef_done < coef_target; i++) @(posedge clk);
@@ -1604,7 +1619,7 @@
     string label;
 
     attempts = attempts + 1;
-    margin = 3 * HCLK_PERIOD_PS;
+    margin = 3 * hclk_period_ps;
     sweeps_before = coef_done;
     beats_before = coef_beats;
     rises_before = irq_rises;
@@ -1614,7 +1629,7 @@
     // The START address phase goes out after the next edge, so its data phase ends two edges later.
     @(posedge hclk);
     #(AHB_SKEW_NS);
-    write_end = now_ps() - longint'(AHB_SKEW_NS * 1000.0) + 2 * HCLK_PERIOD_PS;
+    write_end = now_ps() - longint'(AHB_SKEW_NS * 1000.0) + 2 * hclk_period_ps;
     assert_at = off_edge(write_end + offset_ps);
     rel = assert_at - write_end;
     label = $sformatf("%s reset %0.3f ns after START", core ? "core" : "fabric", ps_to_ns(rel));
@@ -1770,7 +1785,7 @@
       end
     end
     #(AHB_SKEW_NS);
-    write_end = now_ps() - longint'(AHB_SKEW_NS * 1000.0) + 2 * HCLK_PERIOD_PS;
+    write_end = now_ps() - longint'(AHB_SKEW_NS * 1000.0) + 2 * hclk_period_ps;
     seq_clear();
     seq_add(A_CTRL, 1'b1, 32'h3);
     ahb_launch(1'b1);
@@ -1797,7 +1812,7 @@
     ahb_wait(completed);
     for (int i = 0; i < 100000 && irq_rises == rises; i++) @(posedge hclk);
     // irq follows DONE by one edge and the monitor sees it one edge later
-    offset = irq_last_rise_ps - 2 * HCLK_PERIOD_PS - write_end;
+    offset = irq_last_rise_ps - 2 * hclk_period_ps - write_end;
     wait_done(run_timeout_ns(0), status);
     check_results(0, label, turnaround, row_span);
     wait_sweep_out();
@@ -1883,6 +1898,127 @@
   endtask
 
   // ---------------------------------------------------------------
+  // Fabric reset in the clk edges after the result is taken
+
+  int resend_sent [0:6];
+  int resend_kept [0:6];
+
+  // One run with a fabric reset 100 ps after the given clk edge after the take, where edge 0 is the take itself
+  task automatic resend_attempt(input int edges, input string pass);
+    logic [31:0] status;
+    logic [31:0] turnaround;
+    logic [31:0] row_span;
+    longint write_end;
+    longint taken;
+    longint first_edge;
+    longint assert_at;
+    int rises;
+    int polls;
+    bit completed;
+    bit resent;
+    string label;
+
+    rises = irq_rises;
+    coef_target = coef_done + 1;
+    open_streams();
+    start_aligned(write_end);
+    taken = write_end + window_result_ps;
+
+    // Find the first clk edge after the take, which is the first that can see it
+    first_edge = clk_low_ps + ((taken - clk_low_ps) / clk_period_ps + 1) * clk_period_ps;
+    if (edges == 0) assert_at = taken + ((first_edge - taken < 200) ? (first_edge - taken) / 2 : 100);
+    else assert_at = first_edge + (edges - 1) * clk_period_ps + 100;
+    assert_at = off_edge(assert_at);
+    label = $sformatf("%s, hresetn %0d clk edges after the take", pass, edges);
+    ahb_wait(completed);
+    if (!completed) fail({label, ": START write cut"});
+    wait_until_ps(assert_at);
+
+    // irq rises one hclk edge after the take, so its level shows that the take came on time
+    if (irq_rises != rises) fail({label, ": irq rose before the reset, the result came earlier than in the reference runs"});
+    if (irq !== (assert_at > taken + hclk_period_ps))
+      fail($sformatf("%s: irq is %0d %0d ps after the expected take, so the take moved", label, irq, assert_at - taken));
+    assert_reset(1'b0, 1'b1);
+
+    // Hold four hclk periods and release on a falling hclk edge
+    wait_until_ps(assert_at + reset_min_ps);
+    @(negedge hclk);
+    release_reset(1'b0, 1'b1);
+    note($sformatf("%s: hresetn fell %0d ps after the take, rose %0d ps later", label, assert_at - taken, now_ps() - assert_at));
+
+    // Write IRQ_EN in the first cycle, then poll STATUS every 20 hclk cycles for 600 cycles
+    seq_clear();
+    seq_add(A_CTRL, 1'b1, 32'h2);
+    ahb_run(completed, 1'b1);
+    if (!completed) fail({label, ": CTRL write after the release did not complete"});
+    resent = 1'b0;
+    for (polls = 0; polls < 30; polls++) begin
+      wait_hclk(20);
+      read_status_irq(1'b1, label, status);
+      if (status & (S_BUSY | S_CANCELLED | S_IGNORED)) fail($sformatf("%s: STATUS 0x%08h after the fabric reset", label, status));
+      if (resent && !(status & S_DONE)) fail({label, ": DONE fell without a write"});
+      if (status & S_DONE) resent = 1'b1;
+    end
+
+    // Simulation resolves every synchronizer at its first edge, so the acknowledge reaches the core at the
+    // fourth clk edge after the take, and the window ends at the fifth.
+    if (edges <= 4 && !resent) fail({label, ": result lost, no DONE after the fabric reset"});
+    if (edges >= 5 && resent) fail({label, ": result sent again after the core had retired it"});
+    if (resent) begin
+      resend_sent[edges] = resend_sent[edges] + 1;
+      check_results(0, {label, ", sent again"}, turnaround, row_span);
+      if (irq_rises != rises + 1) fail($sformatf("%s: irq rose %0d times after the fabric reset", label, irq_rises - rises));
+    end else begin
+      resend_kept[edges] = resend_kept[edges] + 1;
+      note({label, ": not sent again"});
+      for (int i = 0; i < register_count; i++) check_reg(A_POSE0 + 12'(4*i), 32'h0, {label, ": result register after the fabric reset"});
+      if (irq_rises != rises) fail($sformatf("%s: irq rose %0d times without DONE", label, irq_rises - rises));
+    end
+    wait_sweep_out();
+    write_reg(A_STATUS, S_DONE | S_CANCELLED | S_IGNORED);
+    configure(0);
+  endtask
+
+  // The case leaves every register but FRAME, ITER and POSE_INIT3 at its reset value, and its pose is not zero.
+  task automatic test_reset_resend();
+    longint repeated;
+    string pass;
+
+    load_case(0, "race_old");
+    power_up();
+    configure(0);
+    feed_slot = 0;
+    coef_slot = 0;
+    feed_continuous = 1'b1;
+    coef_continuous = 1'b0;
+    write_reg(A_CTRL, 32'h2);
+    for (int edges = 0; edges <= 6; edges++) begin
+      resend_sent[edges] = 0;
+      resend_kept[edges] = 0;
+    end
+
+    // Sweep from hclk edges at both clk phases, which the 7:2 ratio allows
+    window_phase_ps = -1;
+    for (int phase = 0; phase < 2; phase++) begin
+      window_reference($sformatf("phase %0d reference run", phase), window_result_ps);
+      pass = $sformatf("phase %0d (START at clk phase %0d ps)", phase, window_phase_ps);
+      note($sformatf("%s: result taken %0d ps after the START write", pass, window_result_ps));
+      for (int edges = 0; edges <= 6; edges++) resend_attempt(edges, pass);
+      window_reference($sformatf("phase %0d last reference run", phase), repeated);
+      if (repeated != window_result_ps)
+        fail($sformatf("%s: result taken %0d ps after START in the last reference run, %0d ps in the first, so the sweep was misplaced",
+          pass, repeated, window_result_ps));
+      window_phase_ps = (window_phase_ps + hclk_period_ps) % clk_period_ps;
+    end
+    for (int edges = 0; edges <= 6; edges++)
+      note($sformatf("hresetn %0d clk edges after the take: %0d sent again, %0d not sent again", edges, resend_sent[edges], resend_kept[edges]));
+
+    feed_continuous = 1'b0;
+    feed_target[0] = feed_sent[0];
+    feed_target[1] = feed_sent[1];
+  endtask
+
+  // ---------------------------------------------------------------
   // Random resets from random states
 
   task automatic test_reset_random();
@@ -2392,6 +2528,13 @@
     test_finished = 1'b1;
   end
 
+  initial begin : run_reset_resend
+    #(0.01);
+    wait (test_id == 18);
+    test_reset_resend();
+    test_finished = 1'b1;
+  end
+
   initial begin : main
     errors = 0;
     test_id = 0;
@@ -2405,7 +2548,7 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     rng_main = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h1234_5678);
     if (rng_main == 32'h0) rng_main = 32'h1;
-    reset_min_ps = 4 * HCLK_PERIOD_PS;
+    reset_min_ps = 4 * hclk_period_of_run();
     watchdog_ns = 1500000.0;
 
     // initial port and bench state
@@ -2486,7 +2629,7 @@
     slot_name[0] = "none";
     slot_name[1] = "none";
 
-    note($sformatf("seed %0d, clk %0d ps, hclk %0d ps", seed, clk_period_ps, HCLK_PERIOD_PS));
+    note($sformatf("seed %0d, clk %0d ps, hclk %0d ps", seed, clk_period_ps, hclk_period_of_run()));
     case (test_name)
       "workload": test_id = 1;
       "stalls": test_id = 2;
@@ -2505,6 +2648,7 @@
       "broad_roll": test_id = 15;
       "eco1": test_id = 16;
       "flag_pair": test_id = 17;
+      "reset_resend": test_id = 18;
       default: begin
         fail($sformatf("unknown test '%s'", test_name));
         test_finished = 1'b1;
