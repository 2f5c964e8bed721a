cases: null_count_stop, the null guard stopped between ok words, gated and free, with adapt_enable 0x00 and 0x3B
--- a/tests/generate_cases.py
+++ b/tests/generate_cases.py
@@ -1688,6 +1688,73 @@
     return case
 
 
+# NULL COUNT ACROSS A STOP
+# With the whole tone in copy B every ok word is null with the reset weights, and at lo_shift 31 the weights hold
+# until the swap. Each round starts from a dsp reset: ten ok words, a stop of the guard while no word passes,
+# then traffic. The count must hold through the stop, with the branches gated or not, so the swap comes at the
+# sixth ok word after it. The ok words start 30 cycles after the first word accepted, so that no round depends on
+# the pairing of that word.
+NULL_ROUNDS = ((1, 0x00), (0, 0x00), (1, 0x3B), (0, 0x3B))     # gate_enable, adapt_enable in the stop
+NULL_WORDS_BEFORE = 10
+
+
+def null_registers(gate_enable, adapt_enable=0x3F):
+    return base_registers(tone_lookback=3, null_words=1, null_shift=0, lo_shift=31, gate_enable=gate_enable,
+                          adapt_enable=adapt_enable)
+
+
+def case_null_count_stop(update_samples):
+    case = Case("null_count_stop", 3450, 555, 1919, 134, update_samples)
+    case.start(null_registers(NULL_ROUNDS[0][0]))
+    case.set_channel(0, Channel.drawn(random.Random(1134)))
+    case.set_tone(0, Tone(b_fraction=1.0, dc_a=(0, 0), offset=offset_for(0, 3)))
+    case.drop("data", 0, case.cycles)
+    marks = []
+    first = START_RELEASE + FILL_EDGES
+    for index, (gate_enable, adapt_enable) in enumerate(NULL_ROUNDS):
+        if index:
+            program_at(case, first - 100, null_registers(gate_enable))
+            case.hold_reset("dsp", first - FILL_EDGES - 4, 4)
+        words = first + 30
+        stop = words + 100
+        again = stop + 150
+        case.data_valid[words - 1:words - 1 + NULL_WORDS_BEFORE] = [1] * NULL_WORDS_BEFORE
+        program_at(case, stop, null_registers(gate_enable, adapt_enable))
+        program_at(case, stop + 100, null_registers(gate_enable))
+        case.data_valid[again - 1:again + 19] = [1] * 20
+        marks.append((stop, again))
+        first = again + 60 + FILL_EDGES + 4
+
+    # LO loop updates, each as (edge, count after it, swaps so far)
+    updates = []
+    pending = [None]
+
+    def observe(edge, block):
+        loop = block.dsp.datapath.lo_loop
+        if pending[0] is not None:
+            updates.append((edge, loop.null_count, loop.swaps))
+        pending[0] = loop.stage[4]
+
+    def requirement(figures):
+        results = []
+        passed = True
+        for (gate_enable, adapt_enable), (stop, again) in zip(NULL_ROUNDS, marks):
+            before = [update for update in updates if again - 300 < update[0] < stop]
+            after = [update for update in updates if again <= update[0] < again + 100]
+            swaps = before[-1][2] if before else 0
+            swap_word = next((number for number, update in enumerate(after, 1) if update[2] > swaps), None)
+            held = len(before) == NULL_WORDS_BEFORE and before[-1][1] == NULL_WORDS_BEFORE
+            passed = passed and held and swap_word == 16 - NULL_WORDS_BEFORE
+            results.append("gate_enable %d, adapt_enable 0x%02X in the stop: count %d after %d ok words, swap at "
+                           "ok word %s after the stop"
+                           % (gate_enable, adapt_enable, before[-1][1] if before else -1, len(before), swap_word))
+        return passed, "; ".join(results) + " (10 and 6 due)"
+
+    case.observer = observe
+    case.requirement = requirement
+    return case
+
+
 CASES = (
     case_workload,
     case_port_down,
@@ -1722,6 +1789,7 @@
     case_tone_reset_slot,
     case_tone_reset_collision,
     case_first_word,
+    case_null_count_stop,
 )
 
 
