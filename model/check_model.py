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
RELOAD_LATENCY = 18         # aligned word to the edge that ends its MIMO update (end of cycle a + 17)
REFERENCE_CHANNEL = 1100    # the channel of the reset case
NULL_WORDS = 2
# The null guard swaps after 16 * null_words words, and the LO loop at lo_shift 7 then needs
# about two time constants of 32 words.
CONVERGENCE_WORDS = 16 * NULL_WORDS + 64
ROTATED_RUNS = 20
# Decision errors must stay below 1% in every window of ACQUISITION_WINDOW words from the
# acquisition time on.
ERROR_LIMIT = 0.01
ACQUISITION_WINDOW = 250

# T1: startups on the two 45 deg channels at two levels of link noise (LSB rms at the input, where
# the tributary amplitude is 56), and on random channels at the higher level; the lower level on
# random channels is R9.
T1_NOISES = (3.0, 12.0)
T1_WORDS = 2500

# T2: for each UPDATE_SAMPLES, the largest blind step that passes and the next one, at mimo_shift 7
# and start_words 1 (blind shift = 7 - blind_step), and the smallest decision-directed shift that
# stays stable and the next one
T2_BLIND_EDGE = {1: 3, 2: 4, 3: 4, 4: 5}
T2_DECISION_EDGE = {1: 1, 2: 2, 3: 2, 4: 3}
T2_SEEDS = 10
T2_LENGTH_SEEDS = 20

# T4: the ends of the MIMO input level window at A = 16, per part. The link noise is scaled with the
# level, so that only the level moves against the stated conditions. At each end one channel
# strains the level most: an identity channel at the low end, where one coefficient must reach 2.0,
# and at the high end a channel that puts every tributary at half weight on each part.
T4_LEVELS = (8.0, 15.5)
T4_NOMINAL = 14.0

# T8: same payload on X and Y at collapse_window 4
T8_WORDS = 4000
T8_INDEPENDENT_WORDS = 20000
T8_WINDOW = 4

# T11: the largest target, tone in copy A, turning rates in degrees per sample
T11_TARGET = 255
T11_TURNS = (0.1, 1.0)
T11_POWER_LIMIT = 0.05

# T5 T6: tone amplitudes per sample, full scale and nominal, and the bound on the rms deviation of
# |T| from its mean after settling; the tone noise alone gives about 2.5%.
T5_TONES = (127.0, 48.0)
T5_SWING_LIMIT = 0.05
T6_SHIFT_EDGE = {127.0: 10, 48.0: 9}

# S3: converged words, port-down cycles, and the words after the resume within which the collapse
# guard must have made all four outputs distinct and correct again
S3_CONVERGED_WORDS = 3000
S3_DOWN_CYCLES = 500
S3_REPAIR_WORDS = 1000
S3_SEED = 14                # a link seed with which both X outputs settle on XI when unguarded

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
    def __init__(self, channel, tone, registers, words, seed, update_samples=1, update=None, second=None):
        self.link = Link(seed, -10, words + 10)
        self.reload_words = []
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
        update = datapath.mimo_update
        for edge in range(1, words + LATENCY + 2):
            aligned = edge - 1
            reloads = update.reloads
            if 1 <= aligned <= words:
                sent = channel if second is None or aligned < second[0] else second[1]
                data = self.link.data_word(aligned, sent)
                tone_word = self.link.tone_word(aligned, tone)
                datapath.edge(False, True, data, tone_word, settings)
            else:
                datapath.edge(False, False, model.MARKER, model.MARKER, settings)
            if update.reloads != reloads:
                self.reload_words.append((edge - RELOAD_LATENCY, update.phase, update.phase_count,
                                          tuple(update.accumulators)))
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

    def worst_errors(self, first):
        """Largest decision error rate over windows from first to the end, a short tail joining the
        window before it."""
        starts = list(range(first, self.words + 1, ACQUISITION_WINDOW))
        if len(starts) > 1 and self.words + 1 - starts[-1] < ACQUISITION_WINDOW // 2:
            starts.pop()
        worst = 0.0
        for index, start in enumerate(starts):
            last = starts[index + 1] - 1 if index + 1 < len(starts) else self.words
            worst = max(worst, self.errors(start, last))
        return worst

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


def acquisition_words(start_words):
    """Ok words after a reset from which decision errors stay below 1% at UPDATE_SAMPLES = 1."""
    return 2 * 256 * start_words + 64


class DecisionStart(model.MimoUpdate):
    """The decision-directed error in every phase, as before the blind start (a bad input)."""

    def blind(self):
        return False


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


class PlainDecision(PlainComplement, DecisionStart):
    pass


def start_update(disabled):
    if "blind" in disabled and "complex_y" in disabled:
        return PlainDecision(1)
    if "blind" in disabled:
        return DecisionStart(1)
    if "complex_y" in disabled:
        return PlainComplement(1)
    return None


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
    acquired = acquisition_words(1)
    collapsed = []
    locked = []
    worst = 0.0
    largest = 0
    reloads = 0
    for seed in range(seeds):
        channel = Channel.drawn(random.Random(5000 + seed))
        run = Run(channel, Tone(b_fraction=random.Random(6000 + seed).random()),
                  registers(disabled), words, 7000 + seed, update=start_update(disabled))
        if run.agreeing_pairs(settled):
            collapsed.append(seed)
        errors = run.worst_errors(acquired)
        worst = max(worst, errors)
        if errors >= ERROR_LIMIT:
            locked.append(seed)
        largest = max([largest] + [abs(value) for fec in run.outputs.values() for value in fec])
        reloads += run.datapath.mimo_update.reloads

    # the 45 degree channel with 90 degree phase from reset, tone in copy A
    rotated = Channel(rotation=math.pi / 4, phase=math.pi / 2)
    rotated_collapsed = []
    rotated_locked = []
    rotated_worst = 0.0
    for seed in range(ROTATED_RUNS):
        run = Run(rotated, Tone(b_fraction=0.0), registers(disabled), words, 8000 + seed,
                  update=start_update(disabled))
        if run.agreeing_pairs(settled):
            rotated_collapsed.append(seed)
        errors = run.worst_errors(acquired)
        rotated_worst = max(rotated_worst, errors)
        if errors >= ERROR_LIMIT:
            rotated_locked.append(seed)
        largest = max([largest] + [abs(value) for fec in run.outputs.values() for value in fec])
        reloads += run.datapath.mimo_update.reloads

    report.line("R9 no collapse", not collapsed and not rotated_collapsed,
                "two outputs agreeing up to sign over the last 1000 of %d words in %d of %d random "
                "Jones matrices and phases and in %d of %d runs of the 45 deg, 90 deg channel "
                "(collapse reloads %d in all)"
                % (words, len(collapsed), seeds, len(rotated_collapsed), ROTATED_RUNS, reloads))
    report.line("R9 acquisition (random)", not locked,
                "%d of %d random channels with decision errors of 1%% or more in a %d-word window "
                "from word %d to %d, worst %.5f; failing channel seeds %s"
                % (len(locked), seeds, ACQUISITION_WINDOW, acquired, words, worst,
                   locked[:12] or "none"))
    report.line("R9 acquisition (45 deg)", not rotated_locked,
                "%d of %d runs of the 45 deg, 90 deg channel with decision errors of 1%% or more in a "
                "%d-word window from word %d to %d, worst %.5f"
                % (len(rotated_locked), ROTATED_RUNS, ACQUISITION_WINDOW, acquired, words,
                   rotated_worst))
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
        run = Run(channel, Tone(b_fraction=0.3), registers(disabled), 3000, 41,
                  update=start_update(disabled))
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
    acquired = acquisition_words(S5_START_WORDS)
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
        late = []
        worst = 0.0
        x_failing = []
        y_failing = []
        y_agreeing = 0
        turns = []
        for phase in S5_PHASES:
            channel = Channel(phase=math.radians(phase - offset), **fields)
            turn = []
            seeds = S5_CASE_SEEDS if phase in S5_CASE_PHASES else S5_SEEDS
            for seed in range(S5_SEED, S5_SEED + seeds):
                run = Run(channel, tone, adapting, words, seed, update=start_update(disabled))
                runs += 1
                errors = run.worst_errors(acquired)
                worst = max(worst, errors)
                if errors >= ERROR_LIMIT:
                    late.append("%g deg seed %d" % (phase, seed))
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
        report.line("S5 acquisition (%s)" % label, not late,
                    "%d of %d runs with decision errors of 1%% or more in a %d-word window from word "
                    "%d to %d, worst %.5f; failing runs %s"
                    % (len(late), runs, ACQUISITION_WINDOW, acquired, words, worst,
                       ", ".join(late[:8]) or "none"))
        print("NOTE %-26s Y turn from the nearest QPSK rotation at the end of complex X, deg at each "
              "common phase: %s" % ("S5 Y start (%s)" % label, " ".join(turns)))
        for phase, seed, errors, pairs, reloads, sources in x_failing + y_failing:
            print("NOTE %-26s %g deg seed %d: decision errors %.4f, pairs agreeing %s, reloads %d, "
                  "outputs follow %s" % ("S5 failing run", phase, seed, errors, pairs or "none",
                                         reloads, sources))


# T1 WRONG LOCK IN THE FREE PHASE
def check_wrong_lock(report, disabled, seeds):
    acquired = acquisition_words(1)
    regs = registers(disabled)
    cases = [("45 deg, 0 deg", Channel(rotation=math.pi / 4), T1_NOISES),
             ("45 deg, 90 deg", Channel(rotation=math.pi / 4, phase=math.pi / 2), T1_NOISES),
             ("random", None, T1_NOISES[1:])]
    for label, fixed, noises in cases:
        for noise in noises:
            stuck = []
            late = []
            worst = 0.0
            for seed in range(seeds):
                if fixed is None:
                    channel = Channel.drawn(random.Random(5000 + seed), noise=noise)
                    tone = Tone(b_fraction=random.Random(6000 + seed).random())
                    link_seed = 7000 + seed
                else:
                    channel = Channel(rotation=math.pi / 4, phase=fixed.phase, noise=noise)
                    tone = Tone(b_fraction=0.0)
                    link_seed = 8000 + seed
                run = Run(channel, tone, regs, T1_WORDS, link_seed, update=start_update(disabled))
                errors = run.worst_errors(acquired)
                worst = max(worst, errors)
                if errors >= ERROR_LIMIT:
                    late.append(seed)
                if run.errors(T1_WORDS - 999) >= ERROR_LIMIT:
                    stuck.append(seed)
            report.line("T1 wrong lock (%s, %g)" % (label, noise), not stuck,
                        "%d of %d startups at link noise %g with decision errors of 1%% or more over "
                        "the last 1000 of %d words, seeds %s"
                        % (len(stuck), seeds, noise, T1_WORDS, stuck[:8] or "none"))
            report.line("T1 acquisition (%s, %g)" % (label, noise), not late,
                        "%d of %d startups with decision errors of 1%% or more in a %d-word window "
                        "from word %d, worst %.4f, seeds %s"
                        % (len(late), seeds, ACQUISITION_WINDOW, acquired, worst, late[:8] or "none"))


# T2 STEP LIMITS AGAINST UPDATE_SAMPLES
def blind_startups(update_samples, blind_shift, seeds, disabled):
    """Random channels started at mimo_shift 7 and start_words 1 with the given blind shift; the seeds
    with decision errors of 1% or more in a window from the acquisition time."""
    regs = registers(disabled, mimo_shift=7, blind_step=7 - blind_shift)
    failing = []
    for seed in range(seeds):
        channel = Channel.drawn(random.Random(5000 + seed))
        run = Run(channel, Tone(b_fraction=random.Random(6000 + seed).random()), regs, T1_WORDS,
                  7000 + seed, update_samples=update_samples)
        if run.worst_errors(acquisition_words(1)) >= ERROR_LIMIT:
            failing.append(seed)
    return failing


def decision_stability(update_samples, shift, seed):
    """Converge at a small step, then switch to the free update at the given shift. Returns the
    largest |C| after the switch (2.0 is the limit) and the decision errors over its last 1000
    words."""
    words = 3000
    switch = 1500
    channel = Channel.drawn(random.Random(5000 + seed))
    tone = Tone(b_fraction=random.Random(6000 + seed).random())
    link = Link(7000 + seed, -10, words + 10)
    datapath = model.Datapath(update_samples)
    first = model.decode(registers(set(), mimo_shift=9, blind_step=4, start_words=2))
    second = model.decode(registers(set(), mimo_shift=shift, blind_step=0, start_words=2))
    datapath.edge(True, False, model.MARKER, model.MARKER, first)
    outputs = []
    sent = []
    largest = 0
    for edge in range(1, words + LATENCY + 1):
        settings = first if edge <= switch else second
        if edge <= words:
            datapath.edge(False, True, link.data_word(edge, channel), link.tone_word(edge, tone),
                          settings)
        else:
            datapath.edge(False, False, model.MARKER, model.MARKER, settings)
        if edge > switch + 2 * LATENCY:
            largest = max([largest] + [abs(value) for value in datapath.mimo_update.accumulators])
        word = edge - LATENCY + 1
        if datapath.fec_valid and word > words - 1000:
            fec = datapath.fec
            symbols = link.sent[word]
            for k in range(4):
                outputs.append((fec[k], fec[4 + k], fec[8 + k], fec[12 + k]))
                sent.append(symbols[4 * k:4 * k + 4])
    return largest / 262144.0, decision_errors(outputs, sent)[0]


def input_power(seed):
    """Mean square of one real MIMO input on a random channel with the case settings."""
    channel = Channel.drawn(random.Random(5000 + seed))
    link = Link(7000 + seed, -10, 610)
    datapath = model.Datapath(1)
    settings = model.decode(base_registers(adapt_enable=0x2F, null_words=NULL_WORDS))
    datapath.edge(True, False, model.MARKER, model.MARKER, settings)
    squares = []
    for edge in range(1, 600):
        datapath.edge(False, True, link.data_word(edge, channel),
                      link.tone_word(edge, Tone(b_fraction=0.3)), settings)
        mixed = datapath.mixer.mixed
        if mixed is not None and edge > 200:
            squares.extend(value * value for value in mixed)
    return sum(squares) / float(len(squares))


def check_step_limits(report, disabled):
    power = input_power(0)
    for update_samples in (1, 2, 3, 4):
        edge = T2_BLIND_EDGE[update_samples]
        passing = blind_startups(update_samples, edge, T2_SEEDS, disabled)
        beyond = blind_startups(update_samples, edge - 1, T2_SEEDS, disabled)
        report.line("T2 blind step (US %d)" % update_samples, not passing and beyond,
                    "blind shift %d (step x US x p = %.3f): %d of %d random startups late; blind "
                    "shift %d (%.3f): %d of %d late, as it must"
                    % (edge, 2.0 ** -(10 + edge) * update_samples * power, len(passing), T2_SEEDS,
                       edge - 1, 2.0 ** -(9 + edge) * update_samples * power, len(beyond), T2_SEEDS))
    for update_samples in (1, 2, 3, 4):
        edge = T2_DECISION_EDGE[update_samples]
        stable = [decision_stability(update_samples, edge, seed) for seed in range(2)]
        unstable = [decision_stability(update_samples, edge - 1, seed) for seed in range(2)]
        passed = (all(largest < 1.9 and errors < 1e-3 for largest, errors in stable)
                  and any(largest >= 1.99 for largest, _ in unstable))
        report.line("T2 decision step (US %d)" % update_samples, passed,
                    "mimo_shift %d (step x US x p = %.3f): largest |C| %s, decision errors %s; "
                    "mimo_shift %d (%.3f): largest |C| %s"
                    % (edge, 2.0 ** -(10 + edge) * update_samples * power,
                       " ".join("%.2f" % largest for largest, _ in stable),
                       " ".join("%.4f" % errors for _, errors in stable), edge - 1,
                       2.0 ** -(9 + edge) * update_samples * power,
                       " ".join("%.2f" % largest for largest, _ in unstable)))
    # The length rule keeps a margin of four, so the setting beyond it is taken four steps out.
    passing = blind_startups(1, 3, T2_LENGTH_SEEDS, disabled)
    beyond = blind_startups(1, 7, T2_LENGTH_SEEDS, disabled)
    report.line("T2 phase length (US 1)", not passing and beyond,
                "start_words 1: blind shift 3 (256 = 2^(3 + 5) words): %d of %d random startups late; "
                "blind shift 7 (2^(7 + 5) words needed): %d of %d late, as it must"
                % (len(passing), T2_LENGTH_SEEDS, len(beyond), T2_LENGTH_SEEDS))
    print("NOTE %-26s mean square of one real MIMO input p = %.1f" % ("T2 input power", power))


# T3 BLIND START WITHOUT NOISE
def check_noiseless_start(report, disabled, seeds):
    channel = Channel(rotation=math.pi / 4, phase=math.pi / 2, noise=0.0)
    late = []
    for seed in range(seeds):
        run = Run(channel, Tone(b_fraction=0.0), registers(disabled), T1_WORDS, 8000 + seed,
                  update=start_update(disabled))
        if run.worst_errors(acquisition_words(1)) >= ERROR_LIMIT:
            late.append(seed)
    report.line("T3 start without noise", not late,
                "%d of %d startups on the 45 deg, 90 deg channel without link noise (input rounded) "
                "with decision errors of 1%% or more in a %d-word window from word %d"
                % (len(late), seeds, ACQUISITION_WINDOW, acquisition_words(1)))


# T5 T6 GAIN LOOP
def tone_swing(amplitude, agc_shift, words=6000, settled=3000):
    """Smallest and largest gain, and the rms deviation of |T| from its mean, after settling."""
    settings = model.decode(base_registers(agc_shift=agc_shift, agc_target=64))
    condition = model.ToneCondition()
    condition.edge(True, False, None, settings)
    link = Link(5, -10, words + 20)
    tone = Tone(amplitude=amplitude)
    gains = []
    magnitudes = []
    for edge in range(1, words + 1):
        condition.edge(False, True, model.clamp_word(link.tone_word(edge, tone)), settings)
        if edge > settled and condition.power[1] is not None:
            gains.append(condition.gain)
            magnitudes.append(math.sqrt(condition.power[1]))
    mean = sum(magnitudes) / len(magnitudes)
    deviation = math.sqrt(sum((value - mean) ** 2 for value in magnitudes) / len(magnitudes)) / mean
    return min(gains), max(gains), min(magnitudes), max(magnitudes), deviation


def check_gain_loop(report):
    for amplitude in T5_TONES:
        edge = T6_SHIFT_EDGE[amplitude]
        for agc_shift in (12, edge):
            low, high, smallest, largest, deviation = tone_swing(amplitude, agc_shift)
            report.line("T5 gain swing (%g, %d)" % (amplitude, agc_shift), deviation <= T5_SWING_LIMIT,
                        "tone %g per sample, agc_shift %d: G %d to %d, |T| %.1f to %.1f, rms %.1f%% of "
                        "the mean (limit %.0f%%)" % (amplitude, agc_shift, low, high, smallest, largest,
                                                     100 * deviation, 100 * T5_SWING_LIMIT))
        low, high, _, _, deviation = tone_swing(amplitude, edge)
        beyond_low, beyond_high, _, _, beyond_deviation = tone_swing(amplitude, edge - 1)
        passed = low > 0 and deviation < 0.2 and beyond_low == 0
        report.line("T6 gain step limit (%g)" % amplitude, passed,
                    "agc_shift %d: G %d to %d, rms %.1f%%; agc_shift %d: G %d to %d, rms %.1f%%, "
                    "unstable as it must be" % (edge, low, high, 100 * deviation, edge - 1, beyond_low,
                                                beyond_high, 100 * beyond_deviation))


# T4 ACQUISITION AT THE ENDS OF THE LEVEL WINDOW
def lo_magnitude():
    """Mean |LO| at the default target on the reference random channel, MIMO update off."""
    channel = Channel.drawn(random.Random(5000))
    link = Link(7000, -10, 1610)
    datapath = model.Datapath(1)
    settings = model.decode(base_registers(adapt_enable=0x2F, null_words=NULL_WORDS))
    datapath.edge(True, False, model.MARKER, model.MARKER, settings)
    magnitudes = []
    for edge in range(1, 1600):
        datapath.edge(False, True, link.data_word(edge, channel), link.tone_word(edge, Tone(b_fraction=0.3)),
                      settings)
        lo = datapath.lo_loop.lo
        if lo is not None and edge > 400:
            magnitudes.append(math.hypot(lo[0], lo[1]))
    return sum(magnitudes) / len(magnitudes)


def check_level_window(report, disabled, seeds):
    amplitude_per_level = 256.0 / lo_magnitude()
    acquired = acquisition_words(1)
    regs = registers(disabled)
    for level in T4_LEVELS:
        amplitude = level * amplitude_per_level
        if level < T4_NOMINAL:
            strained = ("identity", dict())
        else:
            strained = ("all at half weight", dict(rotation=math.pi / 4, alpha=math.pi / 4, beta=math.pi / 4))
        cases = [("45 deg, 0 deg", dict(rotation=math.pi / 4), T1_NOISES),
                 ("45 deg, 90 deg", dict(rotation=math.pi / 4, phase=math.pi / 2), T1_NOISES),
                 ("random", None, T1_NOISES[1:]),
                 (strained[0], strained[1], T1_NOISES)]
        for label, fields, noises in cases:
            for noise in noises:
                scaled = noise * level / T4_NOMINAL
                stuck = []
                late = []
                worst = 0.0
                squares = 0.0
                count = 0
                for seed in range(seeds):
                    if fields is None:
                        channel = Channel.drawn(random.Random(5000 + seed), noise=scaled, amplitude=amplitude)
                        tone = Tone(b_fraction=random.Random(6000 + seed).random())
                        link_seed = 7000 + seed
                    else:
                        channel = Channel(noise=scaled, amplitude=amplitude, **fields)
                        tone = Tone(b_fraction=0.0)
                        link_seed = 8000 + seed
                    run = Run(channel, tone, regs, T1_WORDS, link_seed, update=start_update(disabled))
                    errors = run.worst_errors(acquired)
                    worst = max(worst, errors)
                    if errors >= ERROR_LIMIT:
                        late.append(seed)
                    if run.errors(T1_WORDS - 999) >= ERROR_LIMIT:
                        stuck.append(seed)
                    mixed = run.datapath.mixer.mixed
                    if seed < 4 and mixed is not None:
                        squares += sum(value * value for value in mixed)
                        count += len(mixed)
                name = "T4 level %g (%s, %g)" % (level, label, noise)
                report.line(name + " lasting", not stuck,
                            "input amplitude %.1f per part (%.2f per unit of level), link noise %.2f: %d of %d "
                            "startups with decision errors of 1%% or more over the last 1000 of %d words, "
                            "seeds %s" % (amplitude, amplitude_per_level, scaled, len(stuck), seeds, T1_WORDS,
                                          stuck[:8] or "none"))
                report.line(name + " acquisition", not late,
                            "%d of %d startups with decision errors of 1%% or more in a %d-word window from "
                            "word %d, worst %.4f, seeds %s"
                            % (len(late), seeds, ACQUISITION_WINDOW, acquired, worst, late[:8] or "none"))


# T8 THE SAME PAYLOAD ON TWO TRIBUTARIES
def agreeing_before(run, word, length):
    """Output pairs whose sample 0 decisions agree, or disagree, in every one of the length words that
    end with word."""
    equal = [True] * 6
    opposite = [True] * 6
    for index in range(word - length + 1, word + 1):
        fec = run.outputs.get(index)
        if fec is None:
            return []
        signs = [fec[4 * t] >= 0 for t in range(4)]
        for pair, (i, j) in enumerate(model.PAIRS):
            if signs[i] == signs[j]:
                opposite[pair] = False
            else:
                equal[pair] = False
    return [model.PAIRS[pair] for pair in range(6) if equal[pair] or opposite[pair]]


def check_same_payload(report, disabled):
    regs = registers(disabled, collapse_window=T8_WINDOW)
    window = 16 * T8_WINDOW
    cases = [("45 deg, 90 deg", Channel(rotation=math.pi / 4, phase=math.pi / 2), Tone(b_fraction=0.0), 8000),
             ("channel 1100", Channel.drawn(random.Random(1100)), Tone(b_fraction=0.3), 41)]
    for label, channel, tone, seed in cases:
        # The same payload from reset, then independent again
        same = Channel(rotation=0.0, same_symbols=True)
        same.jones = channel.jones
        same.phase = channel.phase
        words = T8_WORDS + 2000
        run = Run(same, tone, regs, words, seed, second=(T8_WORDS + 1, channel))
        during = [entry for entry in run.reload_words if entry[0] <= T8_WORDS]
        after = [entry for entry in run.reload_words if entry[0] > T8_WORDS + window]
        unmatched = []
        for word, phase, count, accumulators in run.reload_words:
            x_row = accumulators[0:4]
            y_row, yq_row = model.complement(x_row)
            derived = tuple(accumulators[8:12]) == y_row and tuple(accumulators[12:16]) == yq_row
            if not (agreeing_before(run, word, window) and phase == model.COMPLEX_Y and count == 0 and derived):
                unmatched.append(word)
        last = max([entry[0] for entry in run.reload_words] or [0])
        recovered = run.worst_errors(max(last, T8_WORDS) + 256 + 64)
        report.line("T8 same payload (%s)" % label, bool(during) and not unmatched and recovered < ERROR_LIMIT,
                    "collapse_window %d: %d reloads in %d words with the same payload on X and Y (the "
                    "specification gives 19), %d without a pair agreeing at fec_data over the %d words "
                    "before it or without complex Y, count 0 and the complement rows after it; %d reloads "
                    "once a window holds only independent data; worst decision errors %.4f from 320 words "
                    "after the last reload" % (T8_WINDOW, len(during), T8_WORDS, len(unmatched), window, len(after),
                                     recovered))

        # Independent payload, converged, no spurious reload
        run = Run(channel, tone, regs, T8_INDEPENDENT_WORDS, seed + 1)
        report.line("T8 independent (%s)" % label, not run.reload_words,
                    "collapse_window %d: %d reloads in %d words of independent tributaries"
                    % (T8_WINDOW, len(run.reload_words), T8_INDEPENDENT_WORDS))


# T11 THE LARGEST GAIN TARGET
def tone_settling(target, degrees, amplitude, words=12000, settled=6000):
    settings = model.decode(base_registers(agc_target=target))
    condition = model.ToneCondition()
    condition.edge(True, False, None, settings)
    link = Link(5, -10, words + 20, frequency=math.radians(degrees))
    tone = Tone(amplitude=amplitude)
    gains = []
    powers = []
    for edge in range(1, words + 1):
        condition.edge(False, True, model.clamp_word(link.tone_word(edge, tone)), settings)
        if edge > settled and condition.power[1] is not None:
            gains.append(condition.gain)
            powers.append(condition.power[1])
    return min(gains), max(gains), sum(powers) / float(len(powers)) / (64.0 * target)


def check_largest_target(report):
    for amplitude in T5_TONES:
        for degrees in T11_TURNS:
            low, high, power = tone_settling(T11_TARGET, degrees, amplitude)
            report.line("T11 target 255 (%g, %g deg)" % (amplitude, degrees),
                        0 < low and high < model.GAIN_LIMIT and abs(power - 1.0) < T11_POWER_LIMIT,
                        "tone %g per sample in copy A turning %g deg per sample: G %d to %d, mean P_T %.3f "
                        "of the target (limit +-%.2f)" % (amplitude, degrees, low, high, power,
                                                         T11_POWER_LIMIT))
    low, high, power = tone_settling(T11_TARGET, 0.0, T5_TONES[1])
    report.line("T11 target 255 (still tone)", low == model.GAIN_LIMIT,
                "tone %g per sample that does not turn: G %d to %d, mean P_T %.3f of the target, so the DC "
                "removal takes the tone and the gain stays at its limit, as it must" % (T5_TONES[1], low, high,
                                                                                        power))


# T9 UPDATE BIAS
def check_update_bias(report):
    words = 40000
    regs = registers(set(), mimo_shift=12)
    link = Link(77, -10, words + 10)
    channel = Channel(noise=4.0)
    datapath = model.Datapath(1)
    settings = model.decode(regs)
    datapath.edge(True, False, model.MARKER, model.MARKER, settings)
    off = 0.0
    diagonal = 0.0
    count = 0
    for edge in range(1, words + 1):
        datapath.edge(False, True, link.data_word(edge, channel), link.tone_word(edge, Tone()), settings)
        if edge > words // 2:
            c = datapath.mimo_update.coefficients
            off += sum(c[4 * i + j] for i in range(4) for j in range(4) if i != j) / 12.0
            diagonal += sum(c[5 * i] for i in range(4)) / 4.0
            count += 1
    off /= count
    diagonal /= count
    report.line("T9 update bias", abs(off) <= 4.0,
                "identity channel, mimo_shift 12, words %d to %d: off-diagonal mean %.1f (limit +-4), "
                "diagonal mean %.1f (1024 = 1.0)" % (words // 2 + 1, words, off, diagonal))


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
                        help="comma list of null_guard, collapse_guard, start, blind, x_repair, "
                             "complex_y (a bad input)")
    parser.add_argument("--only", default="",
                        help="comma list of check groups to run (tone, random, saturation, decisions, "
                             "s3, s5, t1, t2, t3, t4, t8, t11, gain, bias, alignment, parity)")
    arguments = parser.parse_args()
    only = set(filter(None, arguments.only.split(",")))
    groups = {"tone", "random", "saturation", "decisions", "s3", "s5", "t1", "t2", "t3", "t4", "t8", "t11",
              "gain", "bias", "alignment", "parity"}
    if only - groups:
        parser.error("unknown group: %s" % ", ".join(sorted(only - groups)))
    chosen = only or groups
    disabled = set(filter(None, arguments.disable.split(",")))
    unknown = disabled - {"null_guard", "collapse_guard", "start", "blind", "x_repair", "complex_y"}
    if unknown:
        parser.error("unknown: %s" % ", ".join(sorted(unknown)))

    started = time.time()
    report = Report()
    if "tone" in chosen:
        check_tone_split(report, disabled)
    largest = 0
    if "random" in chosen:
        largest = check_random_channels(report, disabled, arguments.seeds)
    if "saturation" in chosen:
        check_saturation(report, disabled, largest)
    if "decisions" in chosen:
        check_decisions(report, disabled)
    if "s3" in chosen:
        check_x_pair_collapse(report, disabled)
    if "s5" in chosen:
        check_y_start(report, disabled)
    if "t1" in chosen:
        check_wrong_lock(report, disabled, arguments.seeds)
    if "t2" in chosen:
        check_step_limits(report, disabled)
    if "t3" in chosen:
        check_noiseless_start(report, disabled, ROTATED_RUNS)
    if "t4" in chosen:
        check_level_window(report, disabled, arguments.seeds)
    if "t8" in chosen:
        check_same_payload(report, disabled)
    if "t11" in chosen:
        check_largest_target(report)
    if "gain" in chosen:
        check_gain_loop(report)
    if "bias" in chosen:
        check_update_bias(report)
    if "alignment" in chosen:
        check_alignment(report)
    if "parity" in chosen:
        check_reset_parity(report)
    print("%d failed, %.0f s" % (report.failures, time.time() - started))
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
