cases: the dead band's ends at targets 1, 4, 5, 64 and 255, and recovery from a zero gain at agc_shift 31
--- a/tests/generate_cases.py
+++ b/tests/generate_cases.py
@@ -181,6 +181,7 @@
         self.requirement = None     # summary figures to (passed, text)
         self.settle = 2000          # last cycles judged in the summary
         self.frequency = TWO_PI / 360.0     # link phase turn per sample
+        self.tone_words = {}        # tone words by line, in place of the link's
 
     # stimulus editing
     def hold_reset(self, domain, first, count):
@@ -253,7 +254,9 @@
                 data = link.data_word(word_index, channel)
             else:
                 data = garbage_word(filler)
-            if self.tone_valid[line]:
+            if self.tone_valid[line] and line in self.tone_words:
+                tone_word = self.tone_words[line]
+            elif self.tone_valid[line]:
                 tone_word = link.tone_word(word_index - tone.offset, tone)
             else:
                 tone_word = garbage_word(filler)
@@ -1365,6 +1368,220 @@
     return case
 
 
+# DEAD BAND ENDS
+# With the DC removal, the LO loop and the MIMO update stopped, a word sum S of a tone part gives
+# T = (S * G + 128) >>> 8, the LO is TA and the outputs are the mixed samples, so they show TA. A part whose
+# sum is 256 or more moves at every unit of G, so a gain that differs from the model's shows in the next
+# burst. Tone words come in bursts, each followed by a gap in which every correction lands. A burst that steps
+# the gain has at most six ok words, which all meet one gain, so the gain that each burst meets is known when
+# it is made.
+BAND_BURST = 6
+BAND_HOLD = 24
+BAND_GAP = 12
+
+
+def tone_part(total, gain):
+    return model.saturate((total * gain + 128) >> 8, model.TONE_LIMIT)
+
+
+def band_sums(power, gain):
+    """Word sums (SA.I, SA.Q, SB.I, SB.Q) that give exactly this P_T at this gain, both A parts from sums of
+    256 or more."""
+    moving = {}
+    for total in range(256, 509):
+        moving.setdefault(tone_part(total, gain), total)
+    reachable = {}
+    for total in range(509):
+        reachable.setdefault(tone_part(total, gain), total)
+    for a in sorted(moving, reverse=True):
+        for b in sorted(moving, reverse=True):
+            for c in sorted(reachable, reverse=True):
+                rest = power - a * a - b * b - c * c
+                if rest < 0:
+                    continue
+                d = math.isqrt(rest)
+                if d * d == rest and d in reachable:
+                    return (moving[a], moving[b], reachable[c], reachable[d])
+    return None
+
+
+def tone_word_of(sums):
+    samples = []
+    for total in sums:
+        quotient, remainder = divmod(total, 4)
+        samples.append([quotient + 1] * remainder + [quotient] * (4 - remainder))
+    a_i, a_q, b_i, b_q = samples
+    return tuple([a_i[k] if part == 0 else a_q[k] for k in range(4) for part in (0, 1)]
+                 + [b_i[k] if part == 0 else b_q[k] for k in range(4) for part in (0, 1)])
+
+
+class GainSchedule:
+    """Tone bursts and the gain that the model will reach with them, for an agc_shift of 13."""
+
+    def __init__(self, case, line, registers):
+        self.case = case
+        self.line = line
+        self.gain = model.GAIN_RESET
+        self.target = model.decode(registers).agc_target
+
+    def step(self, power):
+        target = self.target << model.TARGET_SHIFT
+        difference = target - power
+        step = difference >> 13
+        if step == 0 and difference > 0:
+            step = 1
+        return 0 if 8 * abs(difference) < target else step
+
+    def burst(self, sums, words):
+        power = sum(tone_part(total, self.gain) ** 2 for total in sums)
+        step = self.step(power)
+        word = tone_word_of(sums)
+        for _ in range(words):
+            self.case.tone_valid[self.line] = 1
+            self.case.tone_words[self.line] = word
+            self.line += 1
+            self.gain = min(max(self.gain + step, 0), model.GAIN_LIMIT)
+        self.line += BAND_GAP
+
+    def steer(self, gain):
+        while self.gain != gain:
+            if self.gain < gain:
+                sums = (0, 0, 0, 0)
+            else:
+                total = next(total for total in range(509) if self.step(4 * tone_part(total, self.gain) ** 2) == -1)
+                sums = (total,) * 4
+            self.burst(sums, min(BAND_BURST, abs(self.gain - gain)))
+
+    def program(self, registers):
+        """New settings, loaded in a gap that no ok word spans."""
+        update = self.line + 40
+        program_at(self.case, update, registers)
+        self.target = model.decode(registers).agc_target
+        self.line = update + 40
+
+
+def band_registers(**fields):
+    return base_registers(data_lookback=4, tone_lookback=3, adapt_enable=0x02, **fields)
+
+
+def gain_watch(handle):
+    """An observer that calls handle(edge, block, power, step, settings) for every gain step formed: the word's
+    P_T, its step K and the settings of that edge."""
+    previous = [None]
+
+    def observe(edge, block):
+        condition = block.dsp.datapath.tone_condition
+        settings = previous[0]
+        previous[0] = block.dsp.settings
+        if settings is not None and condition.power[1] is not None and not block.dsp.in_reset:
+            handle(edge, block, condition.power[1], condition.gain_step, settings)
+
+    return observe
+
+
+BAND_TARGETS = ((1, 4, 5), (4, 8, 6), (5, 8, 6), (64, 32, 8), (255, 64, 9))     # target, gain, mix_shift
+
+
+def case_agc_band_ends(update_samples):
+    case = Case("agc_band_ends", 2200, 644, 1733, 129, update_samples)
+    target, gain, mix_shift = BAND_TARGETS[0]
+    registers = band_registers(agc_target=target, mix_shift=mix_shift)
+    case.start(registers)
+    case.set_channel(0, Channel.drawn(random.Random(1129)))
+    case.set_tone(0, Tone(offset=offset_for(4, 3)))
+    case.drop("tone", 0, case.cycles)
+    schedule = GainSchedule(case, 560, registers)
+    for index, (target, gain, mix_shift) in enumerate(BAND_TARGETS):
+        if index:
+            schedule.program(band_registers(agc_target=target, mix_shift=mix_shift))
+        for power, words in ((72 * target - 1, BAND_HOLD), (72 * target, 3),
+                             (56 * target + 1, BAND_HOLD), (56 * target, 3)):
+            schedule.steer(gain)
+            sums = band_sums(power, gain)
+            if sums is None:
+                raise AssertionError("no tone gives P_T %d at gain %d" % (power, gain))
+            schedule.burst(sums, words)
+    if schedule.line >= case.cycles - 40:
+        raise AssertionError("the bursts run to line %d" % schedule.line)
+
+    seen = {}       # (target, kind) to [words, words with a step]
+
+    def handle(edge, block, power, step, settings):
+        target = settings.agc_target
+        kind = {72 * target: "upper end", 56 * target: "lower end", 72 * target - 1: "inside, upper",
+                56 * target + 1: "inside, lower"}.get(power)
+        if kind is not None:
+            entry = seen.setdefault((target, kind), [0, 0])
+            entry[0] += 1
+            entry[1] += step != 0
+
+    def requirement(figures):
+        texts = []
+        passed = True
+        for target, _, _ in BAND_TARGETS:
+            counts = {kind: seen.get((target, kind), [0, 0]) for kind in
+                      ("lower end", "inside, lower", "inside, upper", "upper end")}
+            passed &= all(counts[kind][0] > 0 and counts[kind][1] == counts[kind][0]
+                          for kind in ("lower end", "upper end"))
+            passed &= all(counts[kind][0] > 0 and counts[kind][1] == 0 for kind in ("inside, lower", "inside, upper"))
+            texts.append("target %d: %s" % (target, ", ".join("%s %d/%d" % (kind, words, stepped)
+                                                              for kind, (words, stepped) in counts.items())))
+        return (passed, "words at P_T (with a gain step): " + "; ".join(texts))
+
+    case.observer = gain_watch(handle)
+    case.requirement = requirement
+    return case
+
+
+# RECOVERY FROM A ZERO GAIN WITH THE BAND IN PLACE
+# A target of 0 drives the gain to 0, where T and P_T are 0. With the target back, E is the whole target power,
+# outside the band, so at agc_shift 31 the least step alone lifts the gain, at the narrowest band (target 1)
+# and at the widest (255). A constant tone of word sums 128 gives T = 0 only at a gain of 0, and reaches the band
+# from two gains at target 1 and from sixteen at 255.
+RECOVERY_SUMS = (128, 128, 128, 128)
+
+
+def case_agc_band_recovery(update_samples):
+    case = Case("agc_band_recovery", 2500, 355, 2111, 130, update_samples)
+    case.start(band_registers(agc_target=1, mix_shift=5, agc_shift=31))
+    case.set_channel(0, Channel.drawn(random.Random(1130)))
+    case.set_tone(0, Tone(offset=offset_for(4, 3)))
+    word = tone_word_of(RECOVERY_SUMS)
+    for line in range(case.cycles):
+        case.tone_words[line] = word
+    for cycle, target, mix_shift in ((900, 0, 5), (1150, 1, 5), (1400, 255, 9), (1700, 0, 9), (2000, 255, 9)):
+        program_at(case, cycle, band_registers(agc_target=target, mix_shift=mix_shift, agc_shift=31))
+
+    zero = {0: 0}           # target to words that met a zero gain, and for target 0 words held there
+    lifted = {}             # target to least steps from a zero gain
+    inside = {}             # target to words in the band after a least step
+    shifts = set()
+    lowest = [model.GAIN_LIMIT]
+
+    def handle(edge, block, power, step, settings):
+        target = settings.agc_target
+        shifts.add(settings.agc_shift)
+        if target == 0:
+            lowest[0] = min(lowest[0], block.dsp.datapath.tone_condition.gain)
+        if power == 0:
+            zero[target] = zero.get(target, 0) + 1
+            lifted[target] = lifted.get(target, 0) + (step == 1)
+        elif target and lifted.get(target) and 56 * target < power < 72 * target:
+            inside[target] = inside.get(target, 0) + 1
+
+    def requirement(figures):
+        passed = (shifts == {31} and lowest[0] == 0 and zero[0] >= 20
+                  and all(lifted.get(target, 0) > 0 and inside.get(target, 0) > 0 for target in (1, 255)))
+        return (passed, "agc_shift %s: gain down to %d and %d words held at a zero gain with target 0; target 1: %d "
+                        "least steps from a zero gain, then %d words in the band; target 255: %d and %d"
+                % ("/".join(str(shift) for shift in sorted(shifts)), lowest[0], zero[0], lifted.get(1, 0),
+                   inside.get(1, 0), lifted.get(255, 0), inside.get(255, 0)))
+
+    case.observer = gain_watch(handle)
+    case.requirement = requirement
+    return case
+
+
 CASES = (
     case_workload,
     case_port_down,
@@ -1394,6 +1611,8 @@
     case_update_rounding_blind,
     case_update_shift_ends,
     case_update_saturation,
+    case_agc_band_ends,
+    case_agc_band_recovery,
 )
 
 
