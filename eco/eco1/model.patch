--- a/model/datapath.py
+++ b/model/datapath.py
@@ -64,7 +64,7 @@
     return _plain(uq), _plain(vq)
 
 
-def coef_beat(pose, y, W, H, last, skipped):
+def coef_beat(pose, y, W, H, last, skipped, saturated=False):
     u0, v0, du, dv = row_params(pose, int(y), W, H)
     mask = (1 << COEF_BITS) - 1
     beat = int(saturate(u0, COEF_BITS)) & mask
@@ -74,6 +74,7 @@
     beat |= (int(y) & 0x1FF) << 116
     beat |= (1 if last else 0) << 125
     beat |= (1 if skipped else 0) << 126
+    beat |= (1 if saturated else 0) << 127
     return beat
 
 
--- a/model/hsinchu.py
+++ b/model/hsinchu.py
@@ -156,10 +156,10 @@
         result["outside"] = outside
         result["norm_shift"] = int(shift)
 
-    # coefficient sweep with the final pose
+    # coefficient sweep with the final pose and the run's saturation flag
     last_skipped = result["skipped_per_iter"][-1]
     result["coef_beats"] = [
-        datapath.coef_beat(pose, y, width, height, y == height - 1, last_skipped)
+        datapath.coef_beat(pose, y, width, height, y == height - 1, last_skipped, result["saturated"])
         for y in range(height)
     ]
 
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -130,6 +130,42 @@
     print("beats", len(result["coef_beats"]), "first", hex(result["coef_beats"][0]))
 
 
+def test_saturation_flag_in_beats(monkeypatch):
+    width, height = 40, 12
+    pose = synth_frames.pose_registers(sx=0.5, sy=-0.25)
+    reference, moving = synth_frames.pair("textured", width, height,
+                                          synth_frames.pose_registers(sx=0.8), seed=7)
+    cfg = small_cfg(width, height, 2, pose_init=pose)
+    clear = hsinchu.run(cfg, [reference] * 2, [moving] * 2)
+
+    # Force the flag in the first pass only, because the inputs can never set it.
+    normalize = solver.normalize
+    passes = []
+
+    def flag_first_pass(sums):
+        words, shift, saturated = normalize(sums)
+        passes.append(shift)
+        return words, shift, saturated or len(passes) == 1
+
+    monkeypatch.setattr(solver, "normalize", flag_first_pass)
+    flagged = hsinchu.run(cfg, [reference] * 2, [moving] * 2)
+    print("RESULT clear", hex(clear["registers"]["RESULT"]), "flagged", hex(flagged["registers"]["RESULT"]))
+
+    # bit 127 follows RESULT[20], and the other 127 bits stay as they were
+    assert (clear["registers"]["RESULT"] >> 20) & 1 == 0
+    assert (flagged["registers"]["RESULT"] >> 20) & 1 == 1
+    assert len(flagged["coef_beats"]) == height
+    low = (1 << 127) - 1
+    for beat_clear, beat_flagged in zip(clear["coef_beats"], flagged["coef_beats"]):
+        assert beat_clear >> 127 == 0
+        assert beat_flagged >> 127 == 1
+        assert beat_flagged & low == beat_clear & low
+
+    # the beat format alone
+    assert hsinchu.datapath.coef_beat(pose, 3, width, height, False, False, True) >> 127 == 1
+    assert hsinchu.datapath.coef_beat(pose, 3, width, height, False, False, False) >> 127 == 0
+
+
 def test_faint_texture_skips_whole_update():
     # Gradients of one or two units round every rotation entry to zero, so D_0 is zero.
     # The whole update is skipped although both shifts are determined, a known limitation.
