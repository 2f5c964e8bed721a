cases: first_word, a dsp reset in traffic at Ld = 0 with Lt 3, 255 and 256
--- a/tests/generate_cases.py
+++ b/tests/generate_cases.py
@@ -1651,6 +1651,43 @@
     return tone_reset_case("tone_reset_collision", 969, 2468, 132, 6, (2, 1, 0), update_samples)
 
 
+# FIRST WORD AFTER A DSP RESET
+# At Ld = 0 the data word sampled at the 514th dsp edge n0 after the pin rises is the first one accepted, and its
+# tone read is issued in the first cycle out of reset, so it leaves valid in cycle n0 + 17. With Lt of 256 or
+# more that read would be issued in the last reset cycle, so the first word paired is the one of edge n0 + 1.
+FIRST_WORD_LOOKBACKS = (3, 255, 256)
+
+
+def case_first_word(update_samples):
+    case = Case("first_word", 3200, 333, 2222, 133, update_samples)
+    case.start(base_registers(tone_lookback=FIRST_WORD_LOOKBACKS[0]))
+    case.set_channel(0, Channel.drawn(random.Random(1133)))
+    case.set_tone(0, Tone(b_fraction=0.3, offset=offset_for(0, FIRST_WORD_LOOKBACKS[0])))
+    marks = []
+    line = 1000
+    for index, tone_lookback in enumerate(FIRST_WORD_LOOKBACKS):
+        if index:
+            program_at(case, line - 100, base_registers(tone_lookback=tone_lookback))
+        case.hold_reset("dsp", line, 4)
+        first = line + 4 + FILL_EDGES
+        marks.append((tone_lookback, first))
+        line = first + 300
+
+    def requirement(figures):
+        results = []
+        passed = True
+        for tone_lookback, first in marks:
+            leaves = first + LATENCY + 2
+            valid = tuple(case.expected[cycle][1] for cycle in (leaves - 1, leaves, leaves + 1))
+            passed = passed and valid == ((0, 0, 1) if tone_lookback >= 256 else (0, 1, 1))
+            results.append("Lt %d: fec_valid %d%d%d in cycles %d to %d"
+                           % ((tone_lookback,) + valid + (leaves - 1, leaves + 1)))
+        return (passed, "; ".join(results) + " (011 due, 001 from Lt 256)")
+
+    case.requirement = requirement
+    return case
+
+
 CASES = (
     case_workload,
     case_port_down,
@@ -1684,6 +1721,7 @@
     case_agc_band_recovery,
     case_tone_reset_slot,
     case_tone_reset_collision,
+    case_first_word,
 )
 
 
