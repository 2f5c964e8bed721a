#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import shrx_model as model  # noqa: E402
from generate_cases import (Channel, Link, Tone, b_fraction_for_ratio, base_registers,  # noqa: E402
                            decision_errors)

LATENCY = 15
LO_LATENCY = 8
REFERENCE_CHANNEL = 1100    # the channel of the reset case
NULL_WORDS = 2
# The null guard swaps after 16 * null_words words, and the LO loop at lo_shift 7 then needs
# about two time constants of 32 words.
CONVERGENCE_WORDS = 16 * NULL_WORDS + 64
ROTATED_RUNS = 20

# S3: converged words, port-down cycles, and the words after the resume within which the collapse
# guard must have made all four outputs distinct and correct again
S3_CONVERGED_WORDS = 3000
S3_DOWN_CYCLES = 500
S3_REPAIR_WORDS = 1000
S3_SEED = 3                 # a link seed with which both X outputs settle on XI when unguarded

# S5: the complex phases run longer than in the cases, so that the X rows have settled before the Y rows
# take their complement. From S5_SETTLE_WORDS after the complex Y phase, over the next
# S5_CHECKED_WORDS, every output must follow its own tributary and no pair may agree. The phases at
# which the complement leaves Y 45 deg off get more seeds.
S5_START_WORDS = 8
S5_MIMO_SHIFT = 7
S5_SETTLE_WORDS = 1000
S5_CHECKED_WORDS = 1000
S5_PHASES = [7.5 * step for step in range(13)]
S5_CASE_PHASES = (22.5, 67.5)
S5_SEEDS = 2
S5_CASE_SEEDS = 16
S5_SEED = 9100
S5_CHANNELS = (("no mixing", {}),
               ("30 deg mixing", dict(rotation=math.radians(30.0), beta=math.radians(40.0))))


# DATAPATH RUNS
class Run:
    def __init__(self, channel, tone, registers, words, seed, update_samples=1, update=None):
        self.link = Link(seed, -10, words + 10)
        self.datapath = model.Datapath(update_samples)
        if update is not None:
            self.datapath.mimo_update = update
        self.words = words
        self.outputs = {}
        self.lo = {}
        self.weights = {}
        settings = model.decode(registers)
        datapath = self.datapath
        datapath.edge(True, False, model.MARKER, model.MARKER, settings)
        for edge in range(1, words + LATENCY + 2):
            aligned = edge - 1
            if 1 <= aligned <= words:
                data = self.link.data_word(aligned, channel)
                tone_word = self.link.tone_word(aligned, tone)
                datapath.edge(False, True, data, tone_word, settings)
            else:
                datapath.edge(False, False, model.MARKER, model.MARKER, settings)
            lo = datapath.lo_loop.lo
            if lo is not None:
                self.lo[edge - LO_LATENCY] = lo
                self.weights[edge - LO_LATENCY] = datapath.lo_loop.weights
            if datapath.fec_valid:
                self.outputs[edge - LATENCY] = datapath.fec

    def soft(self, first, last=None):
        outputs = []
        sent = []
        for word in range(first, (last or self.words) + 1):
            fec = self.outputs.get(word)
            if fec is None:
                continue
            symbols = self.link.sent[word]
            for k in range(4):
                outputs.append((fec[k], fec[4 + k], fec[8 + k], fec[12 + k]))
                sent.append(symbols[4 * k:4 * k + 4])
        return outputs, sent

    def errors(self, first, last=None):
        outputs, sent = self.soft(first, last)
        result = decision_errors(outputs, sent)
        return 1.0 if result is None else result[0]

    def phase_error(self, first):
        """Rms LO phase error in degrees against the tone's own phase, constant offset removed."""
        differences = []
        for word in range(first, self.words + 1):
            lo = self.lo.get(word)
            if lo is None:
                continue
            index = 4 * (word - self.link.first)
            truth = 0.5 * (self.link.phase[index + 1] + self.link.phase[index + 2])
            differences.append(cmath.exp(1j * (math.atan2(lo[1], lo[0]) - truth)))
        mean = sum(differences) / len(differences)
        offset = cmath.phase(mean)
        squares = [cmath.phase(value * cmath.exp(-1j * offset)) ** 2 for value in differences]
        return math.degrees(math.sqrt(sum(squares) / len(squares)))

    def weight_norms(self, word):
        weights = self.weights[word]
        return (abs(complex(weights[0], weights[1])) / float(model.WEIGHT_ONE),
                abs(complex(weights[2], weights[3])) / float(model.WEIGHT_ONE))

    def settled_from(self, test):
        """First word from which test(word) holds to the end."""
        first = None
        for word in sorted(self.weights):
            if test(word):
                if first is None:
                    first = word
            else:
                first = None
        return first

    def agreeing_pairs(self, first):
        """Output pairs whose decisions agree, or disagree, in nearly every sample from first on."""
        counts = [0] * 6
        total = 0
        for word in range(first, self.words + 1):
            fec = self.outputs.get(word)
            if fec is None:
                continue
            for k in range(4):
                signs = [fec[4 * t + k] >= 0 for t in range(4)]
                for pair, (i, j) in enumerate(model.PAIRS):
                    if signs[i] == signs[j]:
                        counts[pair] += 1
                total += 1
        return [model.PAIRS[pair] for pair in range(6)
                if counts[pair] >= 0.98 * total or counts[pair] <= 0.02 * total]


class YRowsOnly(model.MimoUpdate):
    """The collapse guard of the first plan, which reloads only the Y rows (a bad input for S3)."""

    def _accumulate(self, late, settings):
        xq_row = self.accumulators[4:8]
        reloads = self.reloads
        super()._accumulate(late, settings)
        if self.reloads != reloads:
            self.accumulators[4:8] = xq_row
            self.coefficients = tuple(value >> 8 for value in self.accumulators)


class PlainComplement(model.MimoUpdate):
    """The start without the complex Y phase, so the Y rows enter the free update as the plain complement
    of the X rows (a bad input for S5)."""

    def _accumulate(self, late, settings):
        start_words = late[4]
        if self.phase == model.COMPLEX_Y or (self.phase == model.COMPLEX_X
                                            and self.phase_count >= 256 * start_words):
            self.phase = model.FREE
            self.phase_count = 0
        super()._accumulate(late, settings)


class ResumeRun(Run):
    """Converge, hold through a port-down, then resume on a moved channel."""

    def __init__(self, channel, moved, tone, before, after, seed, x_repair=True):
        self.resume = S3_CONVERGED_WORDS + S3_DOWN_CYCLES + 1
        self.words = self.resume + S3_REPAIR_WORDS + 1000 - 1
        self.link = Link(seed, -10, self.words + 10)
        self.datapath = model.Datapath(1)
        if not x_repair:
            self.datapath.mimo_update = YRowsOnly(1)
        self.outputs = {}
        self.lo = {}
        self.weights = {}
        self.held = []
        datapath = self.datapath
        update = datapath.mimo_update
        settings = model.decode(before)
        datapath.edge(True, False, model.MARKER, model.MARKER, settings)
        for edge in range(1, self.words + LATENCY + 2):
            aligned = edge - 1
            if aligned == self.resume:
                settings = model.decode(after)
                self.reloads_before = update.reloads
            if 1 <= aligned <= S3_CONVERGED_WORDS or self.resume <= aligned <= self.words:
                data = self.link.data_word(aligned, channel if aligned < self.resume else moved)
                datapath.edge(False, True, data, self.link.tone_word(aligned, tone), settings)
            else:
                datapath.edge(False, False, model.MARKER, model.MARKER, settings)
            if aligned in (S3_CONVERGED_WORDS + 2 * LATENCY, self.resume - 1):
                self.held.append(tuple(update.accumulators))
            if datapath.fec_valid:
                self.outputs[edge - LATENCY] = datapath.fec
        self.reloads = update.reloads - self.reloads_before

    def sources(self, first):
        """For each output, the sent tributary that its decisions follow and their correlation."""
        correlation = [[0] * 4 for _ in range(4)]
        count = 0
        for soft, symbols in zip(*self.soft(first)):
            for i in range(4):
                value = 1 if soft[i] >= 0 else -1
                for t in range(4):
                    correlation[i][t] += value * symbols[t]
            count += 1
        best = []
        for row in correlation:
            source = max(range(4), key=lambda t: abs(row[t]))
            best.append((source, row[source] / float(count)))
        return best


# REPORT
class Report:
    def __init__(self):
        self.failures = 0

    def line(self, name, passed, text):
        if not passed:
            self.failures += 1
        print("%-4s %-26s %s" % ("PASS" if passed else "FAIL", name, text), flush=True)


def registers(disabled, **fields):
    adapt = 0x3F
    if "null_guard" in disabled:
        adapt &= ~0x08
    if "collapse_guard" in disabled:
        adapt &= ~0x20
    if "start" in disabled:
        fields["start_words"] = 0
    return base_registers(adapt_enable=adapt, null_words=NULL_WORDS, **fields)


# R1 TONE SPLIT
def check_tone_split(report, disabled):
    channel = Channel.drawn(random.Random(REFERENCE_CHANNEL))
    words = 3000
    settled = words - 1000
    for label, fraction in (("B only", 1.0), ("B:A +40 dB", b_fraction_for_ratio(40.0))):
        run = Run(channel, Tone(b_fraction=fraction, snr_db=20.0), registers(disabled), words, 21)
        norm_a, norm_b = run.weight_norms(words)
        phase = run.phase_error(settled)
        errors = run.errors(settled)
        found = run.settled_from(lambda word: run.weight_norms(word)[1] > 0.9)
        passed = (0.9 <= norm_b <= 1.1 and norm_a < 0.1 and phase < 5.0 and errors < 1e-3
                  and found is not None and found <= CONVERGENCE_WORDS)
        report.line("R1 tone in B (%s)" % label, passed,
                    "|wA| %.3f |wB| %.3f, LO phase error %.2f deg rms, decision errors %.5f, "
                    "null swaps %d, |wB| > 0.9 from word %s (limit %d)"
                    % (norm_a, norm_b, phase, errors, run.datapath.lo_loop.swaps, found,
                       CONVERGENCE_WORDS))

    for ratio in (0, -10, -20, -30, -40):
        fraction = b_fraction_for_ratio(ratio)
        run = Run(channel, Tone(b_fraction=fraction, snr_db=20.0), registers(disabled), 2000, 22 + ratio)
        norm_a, norm_b = run.weight_norms(2000)
        norm = math.hypot(norm_a, norm_b)
        expected_b = math.sqrt(fraction)
        phase = run.phase_error(1000)
        errors = run.errors(1000)
        passed = 0.9 <= norm <= 1.1 and abs(norm_b / norm - expected_b) < 0.05 and phase < 5.0 \
            and errors < 1e-3
        report.line("R1 B:A %+d dB" % ratio, passed,
                    "|w| %.3f, |wB|/|w| %.3f (tone %.3f), LO phase error %.2f deg rms, "
                    "decision errors %.5f" % (norm, norm_b / norm, expected_b, phase, errors))


# R9 R10 RANDOM CHANNELS
def check_random_channels(report, disabled, seeds):
    words = 2500
    settled = words - 1000
    collapsed = []
    locked = []
    largest = 0
    reloads = 0
    for seed in range(seeds):
        channel = Channel.drawn(random.Random(5000 + seed))
        run = Run(channel, Tone(b_fraction=random.Random(6000 + seed).random()),
                  registers(disabled), words, 7000 + seed)
        if run.agreeing_pairs(settled):
            collapsed.append(seed)
        if run.errors(settled) > 0.01:
            locked.append(seed)
        largest = max([largest] + [abs(value) for fec in run.outputs.values() for value in fec])
        reloads += run.datapath.mimo_update.reloads

    # the 45 degree channel with 90 degree phase from reset, tone in copy A
    rotated = Channel(rotation=math.pi / 4, phase=math.pi / 2)
    rotated_collapsed = []
    rotated_locked = []
    for seed in range(ROTATED_RUNS):
        run = Run(rotated, Tone(b_fraction=0.0), registers(disabled), words, 8000 + seed)
        if run.agreeing_pairs(settled):
            rotated_collapsed.append(seed)
        if run.errors(settled) > 0.01:
            rotated_locked.append(seed)
        largest = max([largest] + [abs(value) for fec in run.outputs.values() for value in fec])
        reloads += run.datapath.mimo_update.reloads

    report.line("R9 no collapse", not collapsed and not rotated_collapsed,
                "two outputs agreeing up to sign over the last 1000 of %d words in %d of %d random "
                "Jones matrices and phases and in %d of %d runs of the 45 deg, 90 deg channel "
                "(collapse reloads %d in all)"
                % (words, len(collapsed), seeds, len(rotated_collapsed), ROTATED_RUNS, reloads))
    print("NOTE %-26s decision errors above 1%% over the last 1000 of %d words in %d of %d random "
          "channels %s and in %d of %d runs of the 45 deg, 90 deg channel"
          % ("spurious lock", words, len(locked), seeds, locked[:12], len(rotated_locked),
             ROTATED_RUNS))
    return largest


def check_saturation(report, disabled, largest):
    channel = Channel.drawn(random.Random(1110), amplitude=80.0, noise=10.0)
    run = Run(channel, Tone(b_fraction=0.5, snr_db=15.0),
              registers(disabled, slicer_amplitude=31), 3000, 31)
    values = [value for fec in run.outputs.values() for value in fec]
    at_limit = sum(1 for value in values if abs(value) == 31) / float(len(values))
    largest = max([largest] + [abs(value) for value in values])
    report.line("R10 outputs within +-31", largest <= 31 and at_limit > 0.1,
                "largest |fec| %d, %.1f%% of saturation-run outputs at +-31" % (largest, 100 * at_limit))


# DECISION ERRORS ON REFERENCE CHANNELS
def check_decisions(report, disabled):
    cases = [("channel 1100", Channel.drawn(random.Random(1100))),
             ("channel 1101", Channel.drawn(random.Random(1101))),
             ("channel 1105", Channel.drawn(random.Random(1105)))]
    for label, channel in cases:
        run = Run(channel, Tone(b_fraction=0.3), registers(disabled), 3000, 41)
        errors = run.errors(2000)
        report.line("decisions %s" % label, errors < 1e-3,
                    "decision errors %.5f over the last 1000 words, rotation and swap resolved" % errors)


# S3 X PAIR ON ONE SOURCE AFTER A PHASE MOVE
def check_x_pair_collapse(report, disabled):
    channel = Channel(phase=0.3)
    moved = Channel(phase=0.3 + math.pi / 4)
    tone = Tone(b_fraction=0.3)
    settled = S3_CONVERGED_WORDS + S3_DOWN_CYCLES + 1 + S3_REPAIR_WORDS
    names = ("XI", "XQ", "YI", "YQ")

    # The case itself, with the collapse guard stopped
    unguarded = registers(disabled | {"collapse_guard"})
    run = ResumeRun(channel, moved, tone, unguarded, unguarded, S3_SEED)
    sources = run.sources(settled)
    on_xi = all(sources[i][0] == 0 and abs(sources[i][1]) > 0.95 for i in (0, 1))
    converged = run.errors(1000, S3_CONVERGED_WORDS)
    report.line("S3 X pair on one source", on_xi and run.held[0] == run.held[1] and converged < 1e-3,
                "decision errors %.5f before the port-down, coefficients %s through it; with the "
                "collapse guard stopped, the outputs follow %s after the 45 deg move"
                % (converged, "held" if run.held[0] == run.held[1] else "changed",
                   ", ".join("%s %s%s %.2f" % (names[i], "+" if value > 0 else "-", names[t], abs(value))
                             for i, (t, value) in enumerate(sources))))

    # The specification's guard, with the complex phases as in the cases and with them skipped
    for label, start_words in (("start_words 1", 1), ("start_words 0", 0)):
        before = registers(disabled)
        after = registers(disabled, start_words=start_words)
        run = ResumeRun(channel, moved, tone, before, after, S3_SEED,
                        x_repair="x_repair" not in disabled)
        pairs = run.agreeing_pairs(settled)
        errors = run.errors(settled)
        report.line("S3 guard repair (%s)" % label, not pairs and errors < 1e-3,
                    "%d reloads after the resume; from word %d after it, pairs agreeing %s, decision "
                    "errors %.5f over 1000 words, rotation and swap resolved"
                    % (run.reloads, S3_REPAIR_WORDS, pairs or "none", errors))


# S5 Y ROWS AT A COMMON PHASE
def sample_phase(run, first, last, channel):
    """Phase in degrees of sample 0 of both tributaries at fec_data against the sent symbols carried
    through the channel."""
    (j00, j01), (j10, j11) = channel.jones
    total = 0j
    for word in range(first, last + 1):
        fec = run.outputs.get(word)
        if fec is None:
            continue
        symbols = run.link.sent[word]
        sent_x = complex(symbols[0], symbols[1])
        sent_y = complex(symbols[2], symbols[3])
        total += complex(fec[0], fec[4]) * (j00 * sent_x + j01 * sent_y).conjugate()
        total += complex(fec[8], fec[12]) * (j10 * sent_x + j11 * sent_y).conjugate()
    return math.degrees(cmath.phase(total))


def y_turn(run, first, last):
    """Angle in degrees between the complex Y output on sample 0 and the nearest QPSK rotation of its
    source."""
    totals = [0j, 0j]
    for word in range(first, last + 1):
        fec = run.outputs.get(word)
        if fec is None:
            continue
        symbols = run.link.sent[word]
        output = complex(fec[8], fec[12])
        totals[0] += output * complex(symbols[0], symbols[1]).conjugate()
        totals[1] += output * complex(symbols[2], symbols[3]).conjugate()
    angle = math.degrees(cmath.phase(max(totals, key=abs)))
    return abs((angle + 45.0) % 90.0 - 45.0)


def output_decisions(run, first, last):
    """Decision error rate of each output against its tributary under the best signed permutation, and
    the sent tributaries that each output's decisions follow by more than 0.3."""
    names = ("XI", "XQ", "YI", "YQ")
    correlation = [[0] * 4 for _ in range(4)]
    outputs, sent = run.soft(first, last)
    count = len(outputs)
    for soft, symbols in zip(outputs, sent):
        for i in range(4):
            value = 1 if soft[i] >= 0 else -1
            for t in range(4):
                correlation[i][t] += value * symbols[t]
    order = decision_errors(outputs, sent)[1]
    errors = [(count - abs(correlation[i][order[i]])) / (2.0 * count) for i in range(4)]
    parts = []
    for i in range(4):
        sources = ["%s%s %.2f" % ("+" if value > 0 else "-", names[t], abs(value) / float(count))
                   for t, value in enumerate(correlation[i]) if abs(value) > 0.3 * count]
        parts.append("%s %s" % (names[i], " ".join(sources)))
    return errors, ", ".join(parts)


def check_y_start(report, disabled):
    complex_x_end = 256 * S5_START_WORDS
    first = 2 * complex_x_end + S5_SETTLE_WORDS + 1
    words = first + S5_CHECKED_WORDS - 1
    adapting = registers(disabled, start_words=S5_START_WORDS, mimo_shift=S5_MIMO_SHIFT)
    fixed = base_registers(adapt_enable=0x2F, null_words=NULL_WORDS)
    tone = Tone(b_fraction=0.0)
    phase_name = "complex Y phase skipped" if "complex_y" in disabled else "complex Y phase"
    for label, fields in S5_CHANNELS:
        # The link turns the samples of a word by about 1 deg each, and with one update sample only
        # sample 0 sets where the rows settle. The channel phase is therefore set from the phase of
        # sample 0 against the LO, measured with the MIMO update off.
        reference = Channel(**fields)
        offset = sample_phase(Run(reference, tone, fixed, 1500, S5_SEED), 500, 1500, reference)

        runs = 0
        x_failing = []
        y_failing = []
        y_agreeing = 0
        turns = []
        for phase in S5_PHASES:
            channel = Channel(phase=math.radians(phase - offset), **fields)
            turn = []
            seeds = S5_CASE_SEEDS if phase in S5_CASE_PHASES else S5_SEEDS
            for seed in range(S5_SEED, S5_SEED + seeds):
                update = PlainComplement(1) if "complex_y" in disabled else None
                run = Run(channel, tone, adapting, words, seed, update=update)
                runs += 1
                turn.append(y_turn(run, complex_x_end - 200, complex_x_end - 10))
                pairs = run.agreeing_pairs(first)
                errors, sources = output_decisions(run, first, words)
                reloads = run.datapath.mimo_update.reloads
                entry = (phase, seed, sum(errors) / 4.0, pairs, reloads, sources)
                if max(errors[0:2]) >= 1e-3 or (0, 1) in pairs:
                    x_failing.append(entry)
                    continue
                y_pairs = [pair for pair in pairs if 2 in pair or 3 in pair]
                if y_pairs:
                    y_agreeing += 1
                if max(errors[2:4]) >= 1e-3 or y_pairs:
                    y_failing.append(entry)
            turns.append("%g:%.0f" % (phase, sum(turn) / len(turn)))

        def phases_of(failing):
            return ", ".join(sorted({"%g" % entry[0] for entry in failing}, key=float)) or "none"

        report.line("S5 X rows (%s)" % label, not x_failing,
                    "%d of %d runs over common phases 0 to 90 deg with XI or XQ off its tributary, or "
                    "the two agreeing, over words %d to %d; failing phases (deg) %s; sample 0 at %.1f "
                    "deg against the LO at channel phase 0"
                    % (len(x_failing), runs, first, words, phases_of(x_failing), offset))
        report.line("S5 Y rows (%s)" % label, not y_failing,
                    "%s, %d of %d runs with settled X rows had YI or YQ with decision errors of 1e-3 "
                    "or more, or in an agreeing pair (%d runs), over words %d to %d; failing phases "
                    "(deg) %s" % (phase_name, len(y_failing), runs - len(x_failing), y_agreeing, first,
                                  words, phases_of(y_failing)))
        print("NOTE %-26s Y turn from the nearest QPSK rotation at the end of complex X, deg at each "
              "common phase: %s" % ("S5 Y start (%s)" % label, " ".join(turns)))
        for phase, seed, errors, pairs, reloads, sources in x_failing + y_failing:
            print("NOTE %-26s %g deg seed %d: decision errors %.4f, pairs agreeing %s, reloads %d, "
                  "outputs follow %s" % ("S5 failing run", phase, seed, errors, pairs or "none",
                                         reloads, sources))


# R2 R11 ALIGNMENT THROUGH THE RINGS
def tagged(index):
    return (1, 0, index & 127, (index >> 7) & 127, (index >> 14) & 127, 0, 0, 0,
            2, 0, 0, 0, 0, 0, 0, 0)


def tag_of(word):
    return word[2] | (word[3] << 7) | (word[4] << 14)


def program_lines(cycles, fields, reset_line=10):
    dsp = [(tagged(line + 1), 1, 0 if line < reset_line else 1) for line in range(cycles)]
    tone = [(tagged(line + 1), 1, 0 if line < reset_line else 1) for line in range(cycles)]
    cfg = [[0, 0, 0, 0 if line < 5 else 1] for line in range(cycles // 5)]
    line = 7
    for value in reversed(model.registers_with(**fields)):
        cfg[line][0] = value
        cfg[line][1] = 1
        line += 1
    cfg[line][2] = 1
    return dsp, tone, [tuple(entry) for entry in cfg]


def check_alignment(report):
    cycles = 1700
    wrong = 0
    reads = 0
    combinations = 0
    first_words = set()
    for tone_phase in (1, 300, 999):
        for data_lookback in (0, 1, 255, 511, 512, 514):
            for tone_lookback in (3, 255, 256, 511):
                dsp, tone, cfg = program_lines(cycles, dict(data_lookback=data_lookback,
                                                            tone_lookback=tone_lookback))
                block = model.Shrx(tone_phase, 2345)
                seen = {"data": None}

                def observe(edge, shrx):
                    nonlocal wrong, reads
                    side = shrx.dsp
                    if side.read_data[0] != -128:
                        reads += 1
                        index = tag_of(side.read_data)
                        if seen["data"] is None:
                            seen["data"] = index
                        if index != edge - 2 - data_lookback:
                            wrong += 1
                    if side.read_tone[0] != -128:
                        reads += 1
                        if tag_of(side.read_tone) != edge - 3 - tone_lookback:
                            wrong += 1

                block.run(dsp, tone, cfg, observe)
                wrong += block.dsp.collisions
                first_words.add(seen["data"])
                combinations += 1
    # pin rises in line 10, so the first word accepted is sampled at edge 524
    passed = wrong == 0 and reads > 0 and first_words == {524}
    report.line("R2 R11 alignment", passed,
                "%d lookback and phase combinations, %d reads, %d off the data a-2-Ld or tone a-3-Lt "
                "word or colliding, first data word after reset %s"
                % (combinations, reads, wrong, sorted(first_words, key=str)))


# R4 RESETS AGAINST UPDATE PARITY
def check_reset_parity(report):
    programmed = model.registers_with(data_lookback=100, tone_lookback=40, mimo_shift=7)
    cycles = 9000
    dsp, tone, cfg = program_lines(cycles, dict(data_lookback=100, tone_lookback=40, mimo_shift=7))
    cfg = [list(entry) for entry in cfg]
    dsp = [list(entry) for entry in dsp]
    for line in range(2000, 2008):
        dsp[line][2] = 0
    cfg[600][2] = 1                     # second update, same chain
    for line in range(4000, 4008):
        dsp[line][2] = 0
    for line in range(1200, 1204):      # cfg reset
        cfg[line][3] = 0
    snapshots = {}
    flags = {}
    changes = []

    def observe(edge, shrx):
        registers_now = shrx.dsp.registers
        if edge in (2700, 4700, 5990, 6030, 6600):
            snapshots[edge] = registers_now
        if edge in (2000, 4000):
            flags[edge] = shrx.cfg.flag
        if edge > 5000 and changes[-1:] != [registers_now]:
            changes.append(registers_now)

    block = model.Shrx(300, 2345)
    block.run([tuple(entry) for entry in dsp], tone, [tuple(entry) for entry in cfg], observe)
    passed = (snapshots[2700] == programmed and snapshots[4700] == programmed
              and snapshots[5990] == programmed
              and snapshots[6030] in (programmed, model.RESET_REGISTERS)
              and snapshots[6600] == model.RESET_REGISTERS and changes[-1] == model.RESET_REGISTERS
              and flags[2000] != flags[4000])
    report.line("R4 reset and update parity", passed,
                "dsp copy programmed after a dsp reset with the update flag at %d and at %d, "
                "reset values after the cfg reset (%d load(s) seen from its start)"
                % (flags[2000], flags[4000], len(changes) - 1))


def main():
    parser = argparse.ArgumentParser(description="Check properties of the reference model.")
    parser.add_argument("--seeds", type=int, default=100)
    parser.add_argument("--disable", default="",
                        help="comma list of null_guard, collapse_guard, start, x_repair, complex_y "
                             "(a bad input)")
    arguments = parser.parse_args()
    disabled = set(filter(None, arguments.disable.split(",")))
    unknown = disabled - {"null_guard", "collapse_guard", "start", "x_repair", "complex_y"}
    if unknown:
        parser.error("unknown: %s" % ", ".join(sorted(unknown)))

    started = time.time()
    report = Report()
    check_tone_split(report, disabled)
    largest = check_random_channels(report, disabled, arguments.seeds)
    check_saturation(report, disabled, largest)
    check_decisions(report, disabled)
    check_x_pair_collapse(report, disabled)
    check_y_start(report, disabled)
    check_alignment(report)
    check_reset_parity(report)
    print("%d failed, %.0f s" % (report.failures, time.time() - started))
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
