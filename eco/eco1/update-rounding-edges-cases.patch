cases: MIMO update rounding at shifts 9 to 31, in every form, at the limits and across loads and reloads
--- a/tests/generate_cases.py
+++ b/tests/generate_cases.py
@@ -1119,6 +1119,252 @@
     return case
 
 
+# UPDATES AS THE MODEL MAKES THEM
+def update_watch(handle):
+    """An observer that calls handle(edge, block, word, form, before, taken, settings) for every accumulate of
+    the MIMO update: the word as it reached cycle m + 6, the form of its update (None for a reload), the
+    accumulators ahead of it, the settings of the edge that took its shift in m + 5 and those of this edge."""
+    held = [None, None]     # the word that the next edge accumulates, and the settings of that edge
+
+    def observe(edge, block):
+        update = block.dsp.datapath.mimo_update
+        waiting, used = held
+        if waiting is not None and used.mimo_enable and not block.dsp.in_reset:
+            word, before, reloads, taken = waiting
+            form = None if update.reloads != reloads else update.phase
+            handle(edge, block, word, form, before, taken, used)
+        late = update.stage[2]
+        held[0] = None if late is None or used is None else (late, list(update.accumulators), update.reloads, used)
+        held[1] = block.dsp.settings
+
+    return observe
+
+
+def step_sums(block, word, form):
+    """The sum of each stepped entry in the form of its update, by entry."""
+    sums = block.dsp.datapath.mimo_update._sums(word[0], word[1])
+    if form == model.FREE:
+        return dict(enumerate(sums))
+    stepped = dict(enumerate((sums[0] + sums[5], sums[1] - sums[4], sums[2] + sums[7], sums[3] - sums[6])))
+    if form == model.COMPLEX_Y:
+        stepped.update({8 + j: value for j, value in
+                        enumerate((sums[8] + sums[13], sums[9] - sums[12], sums[10] + sums[15], sums[11] - sums[14]))})
+    return stepped
+
+
+def round_bit(total, shift):
+    return ((total << 8) >> (shift - 1)) & 1 if shift else 0
+
+
+# ROUNDING IN THE FREE PHASE
+# The gain is held in every rounding case, so that only the update differs from release 1.0. The lookbacks
+# are the reset values, so that the cfg reset near the end keeps data and tone aligned while it brings
+# mimo_shift back to 12.
+def case_update_rounding_free(update_samples):
+    case = Case("update_rounding_free", 6200, 515, 3217, 125, update_samples)
+    held = dict(data_lookback=0, tone_lookback=3, adapt_enable=0x3D)
+    case.start(base_registers(**held))
+    channel = Channel.drawn(random.Random(1125))
+    case.set_channel(0, channel)
+    case.set_tone(0, Tone(amplitude=64.0, b_fraction=0.3, offset=offset_for(0, 3)))
+
+    # Decision-directed at 9, then at 12, where the same payload on X and Y makes the guard reload with words
+    # in flight and complex Y follows at 12
+    program_at(case, 1300, base_registers(mimo_shift=9, **held))
+    program_at(case, 2800, base_registers(mimo_shift=12, blind_step=0, **held))
+    case.set_channel(3700, Channel.drawn(random.Random(1125), same_symbols=True))
+    case.set_channel(3850, channel)
+
+    # Loads that swap 9 and 12 while an ok word sits between m + 5 and m + 6, then a cfg reset
+    for step in range(7):
+        program_at(case, 4500 + 110 * step, base_registers(mimo_shift=(9, 12)[step % 2], **held))
+    line = case.cfg_line(5500)
+    case.hold_reset("cfg", line, 4)
+    case.program(line + 6, base_registers(mimo_shift=9, **held))
+
+    rounded = {(model.FREE, 9): 0, (model.FREE, 12): 0, (model.COMPLEX_Y, 12): 0}
+    reloads = [0]
+    swapped = []
+
+    def handle(edge, block, word, form, before, taken, settings):
+        shift = word[3]
+        if form is None:
+            in_flight = [entry for entry in block.dsp.datapath.mimo_update.stage if entry is not None]
+            reloads[0] += shift == 12 and bool(in_flight)
+            return
+        if (form, shift) in rounded:
+            rounded[form, shift] += any(round_bit(total, shift) for total in step_sums(block, word, form).values())
+        if form == model.FREE and taken.mimo_shift != settings.mimo_shift:
+            swapped.append((taken.mimo_shift, settings.mimo_shift))
+
+    def requirement(figures):
+        ninth = case.window_errors(1800, 0, last_cycle=2800)
+        twelfth = case.window_errors(3200, 0, last_cycle=3700)
+        worst = max(ninth + twelfth)
+        passed = min(rounded.values()) > 0 and reloads[0] > 0 and len(swapped) >= 8 and worst < ERROR_LIMIT
+        return (passed, "updates with a round bit of 1: free %d at mimo_shift 9 and %d at 12, complex Y %d at 12; "
+                        "%d reloads at 12 with ok words in flight; %d loads (the cfg reset's included) met a word "
+                        "that carried the other shift into its update (%s); worst decision errors %.4f at 9 and "
+                        "at 12 ahead of the same payload"
+                % (rounded[model.FREE, 9], rounded[model.FREE, 12], rounded[model.COMPLEX_Y, 12], reloads[0],
+                   len(swapped), ", ".join("%d to %d" % pair for pair in swapped[:4])
+                   + (", ..." if len(swapped) > 4 else ""), worst))
+
+    case.observer = update_watch(handle)
+    case.requirement = requirement
+    return case
+
+
+# ROUNDING IN THE COMPLEX PHASES
+# A complex step rounds its combined sum, whose round bit often differs from that of the entry's own sum. Blind
+# shifts of 9 and 11 come first, then a dsp reset into blind shift 0, where small inputs and amplitude keep the
+# accumulators off their limits while the sums change sign.
+def case_update_rounding_blind(update_samples):
+    case = Case("update_rounding_blind", 5200, 733, 1587, 126, update_samples)
+    held = dict(data_lookback=9, tone_lookback=5, adapt_enable=0x3D)
+    case.start(base_registers(mimo_shift=13, blind_step=4, start_words=2, **held))
+    case.set_channel(0, Channel.drawn(random.Random(1126)))
+    case.set_tone(0, Tone(amplitude=64.0, b_fraction=0.2, offset=offset_for(9, 5)))
+    program_at(case, 900, base_registers(mimo_shift=14, blind_step=3, start_words=2, **held))
+    program_at(case, 2200, base_registers(mimo_shift=4, blind_step=4, start_words=1, mix_shift=11,
+                                          slicer_amplitude=2, **held))
+    case.hold_reset("dsp", 2300, 8)
+
+    blind = {model.COMPLEX_X: [0, 0], model.COMPLEX_Y: [0, 0]}     # updates at 9 or more, with a round bit
+    differing = {model.COMPLEX_X: 0, model.COMPLEX_Y: 0}           # combined and own round bits differ
+    negative = [0]
+
+    def handle(edge, block, word, form, before, taken, settings):
+        shift = word[3]
+        if form not in blind:
+            return
+        stepped = step_sums(block, word, form)
+        if shift >= 9:
+            own = block.dsp.datapath.mimo_update._sums(word[0], word[1])
+            blind[form][0] += 1
+            blind[form][1] += any(round_bit(total, shift) for total in stepped.values())
+            differing[form] += sum(round_bit(total, shift) != round_bit(own[entry], shift)
+                                   for entry, total in stepped.items())
+        if shift == 0:
+            negative[0] += any(total < 0 for total in stepped.values())
+
+    def requirement(figures):
+        x, y = model.COMPLEX_X, model.COMPLEX_Y
+        passed = min(blind[x][1], blind[y][1], differing[x], differing[y], negative[0]) > 0
+        return (passed, "complex X: %d updates at a blind shift of 9 or 11, %d with a round bit of 1, %d entries "
+                        "whose combined sum rounds otherwise than their own; complex Y: %d, %d, %d; blind shift 0: "
+                        "%d complex updates with a negative combined sum"
+                % (blind[x][0], blind[x][1], differing[x], blind[y][0], blind[y][1], differing[y], negative[0]))
+
+    case.observer = update_watch(handle)
+    case.requirement = requirement
+    return case
+
+
+# THE LARGEST SHIFTS
+# From a shift of 24 on D is 0 for every sum, so the coefficients hold, where release 1.0 stepped every
+# negative sum by -1. At the identity the filter sums sit in the middle of their rounding steps and hide such a
+# drift, so the rows first settle on a drawn channel at mimo_shift 7. The same payload on X and Y then makes
+# the guard reload into complex Y, which runs at blind shifts of 24 and 31 once the payloads part.
+def case_update_shift_ends(update_samples):
+    case = Case("update_shift_ends", 4200, 271, 4097, 127, update_samples)
+    held = dict(data_lookback=7, tone_lookback=4, adapt_enable=0x3D, collapse_window=1)
+    case.start(base_registers(**held))
+    channel = Channel.drawn(random.Random(1127))
+    case.set_channel(0, channel)
+    case.set_tone(0, Tone(amplitude=64.0, b_fraction=0.4, offset=offset_for(7, 4)))
+    program_at(case, 1500, base_registers(mimo_shift=31, blind_step=7, **held))
+    program_at(case, 2100, base_registers(mimo_shift=24, blind_step=0, **held))
+    program_at(case, 2700, base_registers(mimo_shift=25, blind_step=1, **held))
+    case.set_channel(3000, Channel.drawn(random.Random(1127), same_symbols=True))
+    case.set_channel(3150, channel)
+    program_at(case, 3300, base_registers(mimo_shift=31, blind_step=0, **held))
+
+    negative = {}       # (form, shift) to updates with a negative sum
+    moved = [0]
+
+    def handle(edge, block, word, form, before, taken, settings):
+        shift = word[3]
+        if form is None or shift < 24:
+            return
+        stepped = step_sums(block, word, form)
+        key = (form, shift)
+        negative[key] = negative.get(key, 0) + any(total < 0 for total in stepped.values())
+        after = block.dsp.datapath.mimo_update.accumulators
+        moved[0] += any(after[entry] != before[entry] for entry in stepped)
+
+    names = {model.COMPLEX_X: "complex X", model.COMPLEX_Y: "complex Y", model.FREE: "free"}
+    wanted = ((model.FREE, 31), (model.FREE, 24), (model.FREE, 25), (model.COMPLEX_Y, 24), (model.COMPLEX_Y, 31))
+
+    def requirement(figures):
+        reloads = case.block.dsp.datapath.mimo_update.reloads
+        passed = moved[0] == 0 and reloads > 0 and all(negative.get(key, 0) > 0 for key in wanted)
+        return (passed, "updates with a negative sum: %s; %d reloads; %d updates at 24 or more moved a "
+                        "stepped accumulator (must be 0)"
+                % (", ".join("%s at %d: %d" % (names[form], shift, negative.get((form, shift), 0))
+                             for form, shift in wanted), reloads, moved[0]))
+
+    case.observer = update_watch(handle)
+    case.requirement = requirement
+    return case
+
+
+# LIMITS WITH A ROUND BIT
+# As in coefficient_limit, one symbol on every part drives the X rows to both limits at mimo_shift 2. The same
+# traffic then steps them at 9 and 12, where the round bit joins the saturating add, and at 12 the guard
+# reloads every 16 words with words in flight, negating coefficients at the limits into the derived rows.
+def case_update_saturation(update_samples):
+    case = Case("update_saturation", 5600, 402, 2873, 128, update_samples)
+    lookbacks = dict(data_lookback=12, tone_lookback=9)
+    driving = dict(slicer_amplitude=31, mix_shift=11, start_words=0, adapt_enable=0x3D, **lookbacks)
+    case.start(base_registers(mimo_shift=2, collapse_window=0, **driving))
+    case.set_channel(0, Channel(one_symbol=True, phase=math.pi / 2))
+    case.set_tone(0, Tone(amplitude=64.0, b_fraction=0.2, offset=offset_for(12, 9)))
+    states = case.trace()
+    limited = first_edge(states, lambda before, after: COEFFICIENT_LIMIT in after[3][0:4]
+                         and -COEFFICIENT_LIMIT in after[3][0:4])
+
+    program_at(case, limited + 100, base_registers(mimo_shift=9, collapse_window=0, **driving))
+    program_at(case, limited + 1100, base_registers(mimo_shift=12, collapse_window=0, **driving))
+    reloading = base_registers(mimo_shift=12, blind_step=0, collapse_window=1, **dict(driving, start_words=1))
+    program_at(case, limited + 2100, reloading)
+    program_at(case, limited + 2700, base_registers(mimo_shift=12, adapt_enable=0x3D, **lookbacks))
+    case.set_channel(limited + 2600, Channel.drawn(random.Random(1128)))
+
+    carried = {"+": 0, "+ by the carry alone": 0, "-": 0, "- held by the carry": 0}
+    reloads = [0, 0]
+
+    def handle(edge, block, word, form, before, taken, settings):
+        shift = word[3]
+        if form is None:
+            reloads[0] += 1
+            in_flight = [entry for entry in block.dsp.datapath.mimo_update.stage if entry is not None]
+            reloads[1] += shift == 12 and bool(in_flight)
+            return
+        for entry, total in step_sums(block, word, form).items():
+            if not round_bit(total, shift):
+                continue
+            down = (total << 8) >> shift
+            if before[entry] == COEFFICIENT_LIMIT and down >= 0:
+                carried["+"] += 1
+                carried["+ by the carry alone"] += down == 0
+            elif before[entry] == -COEFFICIENT_LIMIT and down <= -1:
+                carried["-"] += down <= -2
+                carried["- held by the carry"] += down == -1
+
+    def requirement(figures):
+        passed = carried["+"] > 0 and carried["-"] > 0 and reloads[1] > 0
+        return (passed, "steps with a round bit of 1 at +%d that saturate: %d (%d by the carry alone); at -%d: %d "
+                        "that saturate and %d that the carry keeps at the limit; %d reloads, %d of them at "
+                        "mimo_shift 12 with ok words in flight"
+                % (COEFFICIENT_LIMIT, carried["+"], carried["+ by the carry alone"], COEFFICIENT_LIMIT,
+                   carried["-"], carried["- held by the carry"], reloads[0], reloads[1]))
+
+    case.observer = update_watch(handle)
+    case.requirement = requirement
+    return case
+
+
 CASES = (
     case_workload,
     case_port_down,
@@ -1144,6 +1390,10 @@
     case_agc_target_max,
     case_update_bias,
     case_agc_full_scale,
+    case_update_rounding_free,
+    case_update_rounding_blind,
+    case_update_shift_ends,
+    case_update_saturation,
 )
 
 
