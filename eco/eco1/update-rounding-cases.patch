cases: update_bias, an identity channel at mimo_shift 11 with the gain held
--- a/tests/generate_cases.py
+++ b/tests/generate_cases.py
@@ -1031,6 +1031,43 @@
     return case
 
 
+# UPDATE ROUNDING
+# The shift in D is exact up to 8, so only a larger shift shows how the update rounds. A shift that rounds
+# down drives the off-diagonal coefficients of an identity channel negative, to about -10 at mimo_shift 11 by
+# the end of the case (at 12 they still fall after 40,000 words). The gain is held, so that the rounding alone
+# moves the outputs, and the blind shift of 9 rounds in both complex phases too. The coefficients start on the
+# channel, so the complex phases need not meet the length rule of acquisition.
+UPDATE_BIAS_LIMIT = 4       # off-diagonal mean, 1024 = 1.0
+
+
+def case_update_bias(update_samples):
+    case = Case("update_bias", 20000, 275, 1601, 123, update_samples)
+    case.start(base_registers(data_lookback=6, tone_lookback=4, mimo_shift=11, blind_step=2, start_words=2,
+                              adapt_enable=0x3D))
+    case.set_channel(0, Channel(noise=4.0))
+    case.set_tone(0, Tone(amplitude=64.0, offset=offset_for(6, 4)))
+    case.settle = 2000
+    sums = [0.0, 0.0, 0]
+
+    def observe(edge, block):
+        if edge >= case.cycles - case.settle:
+            c = block.dsp.datapath.mimo_update.coefficients
+            sums[0] += sum(c[4 * i + j] for i in range(4) for j in range(4) if i != j) / 12.0
+            sums[1] += sum(c[5 * i] for i in range(4)) / 4.0
+            sums[2] += 1
+
+    def requirement(figures):
+        off = sums[0] / sums[2]
+        diagonal = sums[1] / sums[2]
+        return (abs(off) <= UPDATE_BIAS_LIMIT,
+                "identity channel, mimo_shift 11, last %d cycles: off-diagonal mean %.1f (limit +-%d), diagonal "
+                "mean %.1f (1024 = 1.0)" % (case.settle, off, UPDATE_BIAS_LIMIT, diagonal))
+
+    case.observer = observe
+    case.requirement = requirement
+    return case
+
+
 CASES = (
     case_workload,
     case_port_down,
@@ -1054,6 +1091,7 @@
     case_same_payload,
     case_coefficient_limit,
     case_agc_target_max,
+    case_update_bias,
 )
 
 
