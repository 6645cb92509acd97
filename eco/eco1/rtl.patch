--- a/rtl/reg_csr.v
+++ b/rtl/reg_csr.v
@@ -423,7 +423,7 @@
             else if (status_write && hwdata[3])
                 ignored <= 1'b0;
 
-            irq_state <= irq_enable & done;
+            irq_state <= irq_enable & (done | cancelled);
         end
     end
 
--- a/rtl/reg_row_warp.v
+++ b/rtl/reg_row_warp.v
@@ -175,6 +175,7 @@
     reg [8:0]   sweep_height;
     reg [8:0]   sweep_half_width;
     reg         sweep_skipped;
+    reg         sweep_saturated;
     reg [159:0] sweep_pose;
     reg         final_skipped;
 
@@ -723,11 +724,13 @@
             sweep_height <= 9'd2;
             sweep_half_width <= 9'd5;
             sweep_skipped <= 1'b0;
+            sweep_saturated <= 1'b0;
         end else begin
             sweep_pose <= held_pose[159:0];
             sweep_height <= held_height;
             sweep_half_width <= held_half_width;
             sweep_skipped <= final_skipped;
+            sweep_saturated <= held_saturated;
         end
     end
 
@@ -760,7 +763,7 @@
             beat_data <= 128'd0;
         end else if (sweep_done) begin
             beat_valid <= 1'b1;
-            beat_data <= {1'b0, sweep_skipped, (job_y + 9'd1 == sweep_height), job_y,
+            beat_data <= {sweep_saturated, sweep_skipped, (job_y + 9'd1 == sweep_height), job_y,
                           saturate29(roll_wide), saturate29(40'sd262144), saturate29(sum_v), saturate29(sum_u)};
         end else if (beat_ready) begin
             beat_valid <= 1'b0;
