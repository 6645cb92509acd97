--- a/rtl/reg_csr_core.v
+++ b/rtl/reg_csr_core.v
@@ -69,6 +69,7 @@
     reg  run_linked;
     reg  result_pending;
     reg  result_sent;
+    reg  [1:0] result_ack_delay;
 
     // Watch the fabric reset
     // This synchronizer has no reset, so a core reset alone cannot make the fabric look reset and clear the result tag.
@@ -200,8 +201,24 @@
             result_linked <= run_linked;
     end
 
+    // Retire the result two edges after the acknowledge
+    // The acknowledge can reach the core while a fabric reset that cleared the fabric's copy is still in the
+    // two stages of u_fabric_reset_sync. Waiting two edges lets that reset stop the retirement, so the result
+    // is sent again.
+    wire result_matched = fabric_active & result_sent & (result_ack == result_toggle);
+
+    always @(posedge clk) begin
+        if (!link_reset_n) begin
+            result_ack_delay <= 2'b00;
+        end else if (result_matched) begin
+            result_ack_delay <= {result_ack_delay[0], 1'b1};
+        end else begin
+            result_ack_delay <= 2'b00;
+        end
+    end
+
     // Send the result toggle, again after a fabric reset
-    wire result_acknowledged = fabric_active & result_sent & (result_ack == result_toggle);
+    wire result_acknowledged = result_matched & result_ack_delay[1];
 
     always @(posedge clk) begin
         if (!rst_sync_n) begin
--- a/tests/unit/reg_csr_tb.sv
+++ b/tests/unit/reg_csr_tb.sv
@@ -5,18 +5,19 @@
 module reg_csr_tb;
 
     // Generate clocks
-    localparam real CLK_PERIOD  = 0.741;
-    localparam real HCLK_PERIOD = 2.5;
-    localparam real RESET_MIN   = 10.0;
+    // The periods are variables, so that the last test can run again at a second pair.
+    localparam real RESET_MIN = 10.0;
 
-    reg clk = 1'b0;
-    reg hclk = 1'b0;
+    real clk_period  = 0.741;
+    real hclk_period = 2.5;
+    reg  clk = 1'b0;
+    reg  hclk = 1'b0;
 
-    always #(CLK_PERIOD / 2.0) clk = ~clk;
+    always #(clk_period / 2.0) clk = ~clk;
 
     initial begin
         #0.37;
-        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
+        forever #(hclk_period / 2.0) hclk = ~hclk;
     end
 
     // Connect the unit
@@ -297,7 +298,7 @@
         drive_address(address_index);
         while (address_index >= 0 || data_index >= 0) begin
             @(negedge hclk);
-            #(HCLK_PERIOD / 2.0 - 0.1);
+            #(hclk_period / 2.0 - 0.1);
             ready = hreadyout;
             read_value = hrdata;
             @(posedge hclk);
@@ -547,7 +548,7 @@
             pulse_reset(kind, RESET_MIN);
             arrivals_after_reset = arrivals;
             result_after_reset = (results > results_before) ? (last_result_time >= fabric_reset_time) : 1'b1;
-            #((run_length + 40) * CLK_PERIOD + 40.0);
+            #((run_length + 40) * clk_period + 40.0);
             if (kind != CORE)
                 model_defaults();
 
@@ -556,7 +557,8 @@
             check(arrivals - arrivals_before <= 2, {case_name, ": result taken more than twice"});
             check(arrivals - arrivals_after_reset <= 1, {case_name, ": result taken more than once after the reset"});
             check((status & (BUSY | IGNORED)) == 0, $sformatf("%s: STATUS 0x%0x after the reset", case_name, status));
-            check(irq === ((status & DONE) != 0 && kind == CORE), {case_name, ": irq does not follow DONE"});
+            check(irq === ((status & (DONE | CANCELLED)) != 0 && kind == CORE),
+                  {case_name, ": irq does not follow DONE and START_CANCELLED"});
             if ((status & DONE) != 0) begin
                 check(results > results_before, {case_name, ": DONE without a result"});
                 expect_results(expected_config, case_name);
@@ -601,6 +603,177 @@
                  name, offset, outcome_done, outcome_cancelled, outcome_dropped);
     endtask
 
+    // Note the last edge of each clock
+    real last_clk_rise = 0.0;
+    real last_hclk_rise = 0.0;
+
+    always @(posedge clk)
+        last_clk_rise = $realtime;
+
+    always @(posedge hclk)
+        last_hclk_rise = $realtime;
+
+    // Note when the acknowledge and the fabric reset reach the core
+    real ack_time = 0.0;
+    real fabric_seen_time = 0.0;
+    bit  ack_watch = 1'b0;
+    bit  fabric_watch = 1'b0;
+
+    always @(posedge clk) begin
+        #0.001;
+        if (ack_watch && dut.u_core.fabric_active && dut.u_core.result_sent &&
+            dut.u_core.result_ack == dut.u_core.result_toggle) begin
+            ack_time = $realtime - 0.001;
+            ack_watch = 1'b0;
+        end
+        if (fabric_watch && !dut.u_core.fabric_active) begin
+            fabric_seen_time = $realtime - 0.001;
+            fabric_watch = 1'b0;
+        end
+    end
+
+    // Reset the fabric a number of clk edges after it took a result
+    integer resend_sent [0:6];
+    integer resend_kept [0:6];
+    real    resend_phase_min [0:6];
+    real    resend_phase_max [0:6];
+
+    task automatic resend_attempt(input integer edges, input integer start_delay, input string case_name);
+        integer starts_before;
+        integer arrivals_before;
+        integer arrivals_before_reset;
+        integer polls;
+        real    take_time;
+        real    first_edge;
+        real    reset_time;
+        real    half;
+        real    offset;
+        reg [31:0] status;
+        reg [318:0] expected_config;
+        bit     resent;
+        bit     before_ack;
+
+        configure(32'h5a5a_0000 + edges * 32'h0001_0101 + start_delay);
+        write_word(CTRL, 32'h2);
+        expected_config = model_run_config();
+        starts_before = run_starts;
+        arrivals_before = arrivals;
+        repeat (start_delay) align_hclk();
+
+        // Start a run and find the edge of the take
+        write_word(CTRL, 32'h3);
+        polls = 0;
+        do begin
+            @(posedge hclk);
+            polls = polls + 1;
+        end while (!(dut.result_arrive && dut.hreset_sync_n) && polls < 1000);
+        take_time = $realtime;
+        ack_time = 1.0e9;
+        ack_watch = 1'b1;
+        fabric_seen_time = 1.0e9;
+        fabric_watch = 1'b1;
+        check(polls < 1000, {case_name, ": no result taken"});
+
+        // Skip a clk edge that falls together with the take, because it samples the old result_seen
+        #0.001;
+        first_edge = last_clk_rise + clk_period;
+        if (first_edge <= take_time)
+            first_edge = first_edge + clk_period;
+        if (first_edge - take_time < resend_phase_min[edges])
+            resend_phase_min[edges] = first_edge - take_time;
+        if (first_edge - take_time > resend_phase_max[edges])
+            resend_phase_max[edges] = first_edge - take_time;
+
+        // Place hresetn 100 ps after the chosen clk edge, or halfway to the first edge after the take
+        if (edges == 0) begin
+            reset_time = take_time + ((first_edge - take_time < 0.2) ? (first_edge - take_time) / 2.0 : 0.1);
+        end else begin
+            repeat (edges) @(posedge clk);
+            reset_time = $realtime + 0.1;
+        end
+
+        // Move the fall off an hclk edge
+        half = hclk_period / 2.0;
+        offset = reset_time - last_hclk_rise;
+        offset = offset - $floor(offset / half) * half;
+        if (offset < 0.005 || offset > half - 0.005)
+            reset_time = reset_time + 0.02;
+        if (reset_time > $realtime)
+            #(reset_time - $realtime);
+        hresetn = 1'b0;
+        arrivals_before_reset = arrivals;
+        before_ack = ($realtime < ack_time);
+
+        // Hold four hclk periods and release on a falling hclk edge
+        #(4.0 * hclk_period);
+        @(negedge hclk);
+        hresetn = 1'b1;
+        ack_watch = 1'b0;
+        fabric_watch = 1'b0;
+        model_defaults();
+
+        // Poll STATUS every 20 hclk cycles for 600 cycles
+        write_word(CTRL, 32'h2);
+        resent = 1'b0;
+        for (polls = 0; polls < 30; polls = polls + 1) begin
+            repeat (20) @(posedge hclk);
+            read_word(STATUS, status);
+            check((status & (BUSY | CANCELLED | IGNORED)) == 0,
+                  $sformatf("%s: STATUS 0x%0x after the fabric reset", case_name, status));
+            check(!resent || (status & DONE) != 0, {case_name, ": DONE fell without a write"});
+            if ((status & DONE) != 0)
+                resent = 1'b1;
+        end
+
+        // Check the outcome against the window
+        check(run_starts == starts_before + 1, $sformatf("%s: %0d runs started", case_name, run_starts - starts_before));
+        check(arrivals_before_reset == arrivals_before + 1, {case_name, ": result not taken once before the fabric reset"});
+        if (before_ack)
+            check(resent, {case_name, ": result lost, hresetn fell before the acknowledge reached the core"});
+        if (edges >= 6)
+            check(!resent, {case_name, ": result sent again after hresetn fell past the sixth clk edge"});
+
+        // The core keeps the result two clk edges after the acknowledge, and a fabric reset seen by then brings it back
+        check(resent == (fabric_seen_time < ack_time + 2.5 * clk_period),
+              $sformatf("%s: fabric reset seen %0.3f ns after the acknowledge, and the result %s sent again",
+                        case_name, fabric_seen_time - ack_time, resent ? "was" : "was not"));
+        if (resent) begin
+            resend_sent[edges] = resend_sent[edges] + 1;
+            check(arrivals == arrivals_before_reset + 1, $sformatf("%s: result taken %0d times after the fabric reset",
+                                                                   case_name, arrivals - arrivals_before_reset));
+            check(irq === 1'b1, {case_name, ": irq low with DONE and IRQ_EN set"});
+            expect_results(expected_config, case_name);
+        end else begin
+            resend_kept[edges] = resend_kept[edges] + 1;
+            check(arrivals == arrivals_before_reset, {case_name, ": result taken without DONE"});
+            for (polls = 0; polls < 10; polls = polls + 1)
+                expect_word(POSE + 12'(4 * polls), 32'd0, $sformatf("%s: result word %0d after the fabric reset", case_name, polls));
+        end
+
+        // Check the next run
+        write_word(STATUS, DONE);
+        configure(32'h0bad_0000 + edges * 32'h0000_0100 + start_delay);
+        normal_run({case_name, " next run"});
+    endtask
+
+    task automatic resend_sweep();
+        integer edges;
+        integer start_delay;
+        string  name;
+        name = $sformatf("clk %0.0f ps, hclk %0.0f ps", clk_period * 1000.0, hclk_period * 1000.0);
+        for (edges = 0; edges <= 6; edges = edges + 1) begin
+            resend_sent[edges] = 0;
+            resend_kept[edges] = 0;
+            resend_phase_min[edges] = 1.0e9;
+            resend_phase_max[edges] = 0.0;
+            for (start_delay = 0; start_delay < 4; start_delay = start_delay + 1)
+                resend_attempt(edges, start_delay, $sformatf("%s, hresetn %0d clk edges after the take, START delay %0d",
+                                                             name, edges, start_delay));
+            $display("  %s: hresetn %0d clk edges after the take: %0d sent again, %0d not sent, first edge %0.3f to %0.3f ns on",
+                     name, edges, resend_sent[edges], resend_kept[edges], resend_phase_min[edges], resend_phase_max[edges]);
+        end
+    endtask
+
     // Run the tests
     reg [31:0] value;
     integer    waits_seen;
@@ -763,6 +936,9 @@
         normal_run("run before fabric reset");
         write_word(CTRL, 32'h3);
         wait_not_busy("run before fabric reset");
+
+        // Let the core retire the result first, because a fabric reset a few clk edges after the take sends it again
+        repeat (4) align_hclk();
         pulse_reset(FABRIC, RESET_MIN);
         #20;
         model_defaults();
@@ -861,6 +1037,15 @@
         $display("reg_csr_tb: both resets in every cycle of a run");
         reset_sweep(BOTH, "both resets");
 
+        $display("reg_csr_tb: fabric reset in the clk edges after the result is taken");
+        resend_sweep();
+
+        // Repeat with clocks whose edges repeat every 5,180 ps
+        clk_period = 0.740;
+        hclk_period = 2.590;
+        repeat (4) align_hclk();
+        resend_sweep();
+
         $display("reg_csr_tb: %0d checks, %0d errors", checks, errors);
         if (errors == 0) begin
             $display("TEST PASS");
