cases: tone_reset_slot and tone_reset_collision, a tone reset in traffic while the dsp side reads slot 0, at 127 ps and at 969 ps
--- a/tests/generate_cases.py
+++ b/tests/generate_cases.py
@@ -1582,6 +1582,75 @@
     return case
 
 
+# TONE RESET IN TRAFFIC
+# Tone word j0 + 512 is written to slot 0, where j0 is the first tone word accepted after a fill, the one
+# sampled at the 514th tone edge after the pin rises. The pin falls before tone edge r and stays low for six tone
+# cycles, and the read of slot 0 for the data word paired with tone word j0 + 512 is issued in dsp cycle
+# r + delay. Up to a delay of 2 the dsp side has not yet seen the fill flag fall, so that word and every word
+# before it must leave as they would without the reset.
+FILL_EDGES = 514
+START_RELEASE = 10          # first line with the pins high after Case.start
+TONE_RESET_LOW = 6
+TONE_RESET_DATA_LOOKBACK = 2
+
+
+def tone_reset_case(name, tone_phase, cfg_phase, seed, tone_lookback, delays, update_samples, resets=None):
+    lookbacks = dict(data_lookback=TONE_RESET_DATA_LOOKBACK, tone_lookback=tone_lookback)
+    marks = []
+    first = START_RELEASE + FILL_EDGES
+    for delay in delays:
+        word = first + model.RING_WORDS
+        reset = word + tone_lookback + 1 - delay
+        leaves = word + tone_lookback + LATENCY + 3
+        marks.append((reset, word, reset + delay + 1, leaves))
+        first = reset + TONE_RESET_LOW - 1 + FILL_EDGES
+    case = Case(name, marks[-1][3] + 40, tone_phase, cfg_phase, seed, update_samples)
+    case.start(base_registers(**lookbacks))
+    case.set_channel(0, Channel.drawn(random.Random(seed + 1000)))
+    case.set_tone(0, Tone(b_fraction=0.3, offset=offset_for(**lookbacks)))
+    for reset, _, _, _ in marks[:resets]:
+        case.hold_reset("tone", reset - 1, TONE_RESET_LOW)
+
+    # slot 0 as the dsp side reads it
+    slots = {}
+    read_edges = {read: index for index, (_, _, read, _) in enumerate(marks)}
+
+    def observe(edge, block):
+        if edge in read_edges:
+            slots[read_edges[edge]] = block.tone.ring[0]
+
+    def requirement(figures):
+        results = []
+        passed = True
+        for index, (reset, word, read, leaves) in enumerate(marks):
+            reference = tone_reset_case(name, tone_phase, cfg_phase, seed, tone_lookback, delays, update_samples,
+                                        index)
+            reference.run()
+            same = case.expected[:leaves + 1] == reference.expected[:leaves + 1]
+            held = slots.get(index) == model.clamp_word(case.tone_lines[word - 1][0])
+            valid = case.expected[leaves][1]
+            passed = passed and same and held and valid
+            results.append("reset before tone edge %d: slot 0 %s tone word %d at the read, fec_valid %d in cycle %d, "
+                           "outputs up to it %s the run without the reset"
+                           % (reset, "holds" if held else "does not hold", word, valid, leaves,
+                              "equal to" if same else "differ from"))
+        return passed, "; ".join(results)
+
+    case.observer = observe
+    case.requirement = requirement
+    return case
+
+
+def case_tone_reset_slot(update_samples):
+    return tone_reset_case("tone_reset_slot", 127, 2345, 131, 3, (2, 1, 0), update_samples)
+
+
+# At 969 ps the tone edge comes 31 ps before the dsp edge, so a write of slot 0 at that tone edge would meet the
+# read and return a wrong valid word.
+def case_tone_reset_collision(update_samples):
+    return tone_reset_case("tone_reset_collision", 969, 2468, 132, 6, (2, 1, 0), update_samples)
+
+
 CASES = (
     case_workload,
     case_port_down,
@@ -1613,6 +1682,8 @@
     case_update_saturation,
     case_agc_band_ends,
     case_agc_band_recovery,
+    case_tone_reset_slot,
+    case_tone_reset_collision,
 )
 
 
