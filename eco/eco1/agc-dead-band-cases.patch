cases: agc_full_scale, a full-scale tone at agc_shift 12
--- a/tests/generate_cases.py
+++ b/tests/generate_cases.py
@@ -1068,6 +1068,57 @@
     return case
 
 
+# FULL-SCALE TONE
+# A full-scale tone needs the smallest gain, where one unit of G moves P_T most, so the gain steps by one about
+# its target. The case must reach the dead band from both sides, hold the gain in it, and step outside it. The
+# swing of |T| is printed but not judged, because unit steps over the loop delay can carry the gain across the
+# whole band, so the swing depends on the noise.
+def case_agc_full_scale(update_samples):
+    case = Case("agc_full_scale", 4000, 444, 2718, 124, update_samples)
+    case.start(base_registers(data_lookback=10, tone_lookback=7, agc_shift=12))
+    case.set_channel(0, Channel.drawn(random.Random(1124)))
+    case.set_tone(0, Tone(amplitude=127.0, offset=offset_for(10, 7)))
+    case.settle = 2000
+    target = model.REGISTERS[model.REGISTER_INDEX["agc_target"]][2] << model.TARGET_SHIFT
+    inside = [0, 0]         # words in the band below and above the target
+    outside = [0, 0]        # steps up and down outside the band
+    band_steps = [0]
+    gains = []
+    magnitudes = []
+
+    def observe(edge, block):
+        condition = block.dsp.datapath.tone_condition
+        power = condition.power[1]
+        if power is None:
+            return
+        difference = target - power
+        if 8 * abs(difference) < target:
+            inside[0 if difference > 0 else 1] += 1
+            band_steps[0] += condition.gain_step != 0
+        elif condition.gain_step:
+            outside[0 if condition.gain_step > 0 else 1] += 1
+        if edge >= case.cycles - case.settle:
+            gains.append(condition.gain)
+            magnitudes.append(math.sqrt(power))
+
+    def requirement(figures):
+        mean = sum(magnitudes) / len(magnitudes)
+        deviation = math.sqrt(sum((value - mean) ** 2 for value in magnitudes) / len(magnitudes)) / mean
+        errors = figures["errors"]
+        passed = (band_steps[0] == 0 and min(inside) > 0 and min(outside) > 0 and errors is not None
+                  and errors < ERROR_LIMIT)
+        return (passed, "tone 127 per sample at agc_shift 12: %d words in the dead band below the target and %d "
+                        "above it, %d of them with a gain step; %d steps up and %d down outside it; last %d cycles G "
+                        "%d to %d, |T| %.1f to %.1f, rms %.1f%% of the mean; decision errors %s"
+                % (inside[0], inside[1], band_steps[0], outside[0], outside[1], case.settle, min(gains),
+                   max(gains), min(magnitudes), max(magnitudes), 100 * deviation,
+                   "none" if errors is None else "%.5f" % errors))
+
+    case.observer = observe
+    case.requirement = requirement
+    return case
+
+
 CASES = (
     case_workload,
     case_port_down,
@@ -1092,6 +1143,7 @@
     case_coefficient_limit,
     case_agc_target_max,
     case_update_bias,
+    case_agc_full_scale,
 )
 
 
