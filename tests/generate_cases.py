#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import sys
import time
from itertools import permutations
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import shrx_model as model  # noqa: E402

CASES_DIR = ROOT / "tests" / "cases"
TWO_PI = 2.0 * math.pi
LATENCY = 15                # aligned word to fec_data
UPDATE_LATENCY = 18         # aligned word to the edge that ends its MIMO update (end of cycle a + 17)
ACQUISITION_WINDOW = 250    # words in each window that the acquisition time is judged on
ERROR_LIMIT = 0.01


def cis(angle):
    return complex(math.cos(angle), math.sin(angle))


def quantize(value):
    return max(-128, min(127, int(round(value))))


# SIGNAL MODEL
class Channel:
    def __init__(self, rotation=0.0, alpha=0.0, beta=0.0, phase=0.0, amplitude=56.0,
                 noise=3.0, same_symbols=False, one_symbol=False):
        c = math.cos(rotation)
        s = math.sin(rotation)
        self.jones = ((c * cis(alpha), -s * cis(-beta)), (s * cis(beta), c * cis(-alpha)))
        self.phase = phase
        self.amplitude = amplitude
        self.noise = noise
        self.same_symbols = same_symbols
        self.one_symbol = one_symbol

    @classmethod
    def drawn(cls, rng, **fields):
        rotation = math.acos(math.sqrt(rng.random()))
        return cls(rotation=rotation, alpha=rng.uniform(0, TWO_PI), beta=rng.uniform(0, TWO_PI),
                   phase=rng.uniform(0, TWO_PI), **fields)


class Tone:
    def __init__(self, amplitude=48.0, b_fraction=0.0, polarization=0.7, snr_db=25.0,
                 dc_a=(5, -3), dc_b=(-4, 6), offset=0):
        self.amplitude = amplitude
        self.a_scale = math.sqrt(1.0 - b_fraction)
        self.b_scale = math.sqrt(b_fraction) * cis(polarization)
        self.noise = amplitude / math.sqrt(2.0 * 10.0 ** (snr_db / 10.0))
        self.dc_a = complex(*dc_a)
        self.dc_b = complex(*dc_b)
        self.offset = offset


def b_fraction_for_ratio(ratio_db):
    ratio = 10.0 ** (ratio_db / 10.0)
    return ratio / (1.0 + ratio)


class Link:
    """Symbols and laser phase indexed by transmitted block, one block per word."""

    def __init__(self, seed, first, last, frequency=TWO_PI / 360.0, walk=0.002, dc_shift=8):
        rng = random.Random(seed)
        self.first = first
        theta = rng.uniform(0.0, TWO_PI)
        self.phase = []
        for _ in range((last - first + 1) * 4):
            theta += frequency + rng.gauss(0.0, walk)
            self.phase.append(theta)
        self.symbols = []
        for _ in range(last - first + 1):
            bits = rng.getrandbits(16)
            self.symbols.append(tuple(1 if (bits >> i) & 1 else -1 for i in range(16)))
        self.noise = random.Random(seed + 7919)
        self.sent = {}

        # the tone is rotated against the DC mean's phase shift so the phase after the mixer is the channel's
        omega = 4.0 * frequency
        alpha = 2.0 ** -dc_shift
        response = alpha * cis(-omega) / (1.0 - (1.0 - alpha) * cis(-omega))
        self.tone_rotation = -cmath.phase(1.0 - response)

    def data_word(self, block, channel):
        index = block - self.first
        symbols = self.symbols[index]
        if channel.same_symbols:
            symbols = tuple(symbols[4 * k + (j & 1)] for k in range(4) for j in range(4))
        if channel.one_symbol:
            symbols = tuple(symbols[4 * k] for k in range(4) for j in range(4))
        self.sent[block] = symbols
        (j00, j01), (j10, j11) = channel.jones
        gauss = self.noise.gauss
        sigma = channel.noise
        x_part = []
        y_part = []
        for k in range(4):
            sx = complex(symbols[4 * k], symbols[4 * k + 1])
            sy = complex(symbols[4 * k + 2], symbols[4 * k + 3])
            turn = cis(self.phase[4 * index + k] + channel.phase) * channel.amplitude
            rx = (j00 * sx + j01 * sy) * turn
            ry = (j10 * sx + j11 * sy) * turn
            x_part += [quantize(rx.real + gauss(0, sigma)), quantize(rx.imag + gauss(0, sigma))]
            y_part += [quantize(ry.real + gauss(0, sigma)), quantize(ry.imag + gauss(0, sigma))]
        return tuple(x_part + y_part)

    def tone_word(self, block, tone):
        index = block - self.first
        gauss = self.noise.gauss
        sigma = tone.noise
        a_part = []
        b_part = []
        for k in range(4):
            carrier = cis(self.phase[4 * index + k] + self.tone_rotation) * tone.amplitude
            a = carrier * tone.a_scale + tone.dc_a
            b = carrier * tone.b_scale + tone.dc_b
            a_part += [quantize(a.real + gauss(0, sigma)), quantize(a.imag + gauss(0, sigma))]
            b_part += [quantize(b.real + gauss(0, sigma)), quantize(b.imag + gauss(0, sigma))]
        return tuple(a_part + b_part)


def garbage_word(rng):
    return tuple(rng.randrange(-128, 128) for _ in range(16))


# DECISION ERRORS
def decision_errors(outputs, sent):
    """Sign errors of four soft outputs against the four sent tributaries, best signed permutation."""
    count = len(outputs)
    if count == 0:
        return None
    correlation = [[0] * 4 for _ in range(4)]
    for soft, symbols in zip(outputs, sent):
        for i in range(4):
            value = 1 if soft[i] >= 0 else -1
            for t in range(4):
                correlation[i][t] += value * symbols[t]
    best = None
    for order in permutations(range(4)):
        score = sum(abs(correlation[i][order[i]]) for i in range(4))
        if best is None or score > best[0]:
            best = (score, order)
    order = best[1]
    errors = sum((count - abs(correlation[i][order[i]])) // 2 for i in range(4))
    return errors / (4.0 * count), order


# CASE
class Case:
    def __init__(self, name, cycles, tone_phase, cfg_phase, seed, update_samples, scan_phase=0):
        self.name = name
        self.cycles = cycles
        self.tone_phase = tone_phase
        self.cfg_phase = cfg_phase
        # A running scan_clk should rise while cfg_clk is high, where a cfg clock that also took it
        # would lose an edge rather than take one early.
        self.scan_phase = scan_phase    # first scan_clk edge in ps, or 0 to hold it low
        self.seed = seed
        self.update_samples = update_samples
        self.cfg_cycles = (cycles * model.DSP_PERIOD - cfg_phase) // model.CFG_PERIOD
        self.dsp_reset = [1] * cycles
        self.tone_reset = [1] * cycles
        self.data_valid = [1] * cycles
        self.tone_valid = [1] * cycles
        self.cfg = [[0, 0, 0, 1] for _ in range(self.cfg_cycles)]
        self.channels = []          # (first data word, Channel)
        self.tones = []             # (first tone word, Tone)
        self.workload = (0, 0)
        self.data_lookback = None
        self.excursion = None       # dsp lines (first, end) that the testbench drives in test mode
        self.observer = None
        self.requirement = None     # summary figures to (passed, text)
        self.settle = 2000          # last cycles judged in the summary
        self.frequency = TWO_PI / 360.0     # link phase turn per sample

    # stimulus editing
    def hold_reset(self, domain, first, count):
        if domain == "cfg":
            for line in range(first, first + count):
                self.cfg[line][3] = 0
        else:
            target = self.dsp_reset if domain == "dsp" else self.tone_reset
            for line in range(first, first + count):
                target[line] = 0

    def drop(self, port, first, last):
        target = self.data_valid if port == "data" else self.tone_valid
        for line in range(first, last):
            target[line] = 0

    def shift_in(self, line, registers):
        for value in reversed(registers):
            self.cfg[line][0] = value
            self.cfg[line][1] = 1
            line += 1
        return line

    def update(self, line):
        self.cfg[line][2] = 1
        return line + 1

    def program(self, line, registers):
        return self.update(self.shift_in(line, registers))

    def start(self, registers):
        self.hold_reset("dsp", 0, 10)
        self.hold_reset("tone", 0, 10)
        self.hold_reset("cfg", 0, 5)
        self.program(7, registers)

    def set_channel(self, first_word, channel):
        self.channels.append((first_word, channel))

    def set_tone(self, first_word, tone):
        self.tones.append((first_word, tone))

    @staticmethod
    def cfg_line(dsp_cycle):
        return dsp_cycle * model.DSP_PERIOD // model.CFG_PERIOD

    # build and run
    def lines(self):
        offsets = [tone.offset for _, tone in self.tones]
        first = 1 - max(offsets) - 4
        last = self.cycles + 1 - min(offsets) + 4
        link = Link(self.seed, min(first, 0), max(last, self.cycles + 2), frequency=self.frequency)
        self.link = link
        filler = random.Random(self.seed + 104729)
        channels = sorted(self.channels, key=lambda entry: entry[0])
        tones = sorted(self.tones, key=lambda entry: entry[0])
        dsp_lines = []
        tone_lines = []
        channel_index = 0
        tone_index = 0
        for line in range(self.cycles):
            word_index = line + 1
            while channel_index + 1 < len(channels) and channels[channel_index + 1][0] <= word_index:
                channel_index += 1
            while tone_index + 1 < len(tones) and tones[tone_index + 1][0] <= word_index:
                tone_index += 1
            channel = channels[channel_index][1]
            tone = tones[tone_index][1]
            if self.data_valid[line]:
                data = link.data_word(word_index, channel)
            else:
                data = garbage_word(filler)
            if self.tone_valid[line]:
                tone_word = link.tone_word(word_index - tone.offset, tone)
            else:
                tone_word = garbage_word(filler)
            dsp_lines.append((data, self.data_valid[line], self.dsp_reset[line]))
            tone_lines.append((tone_word, self.tone_valid[line], self.tone_reset[line]))
        cfg_lines = [tuple(entry) for entry in self.cfg]
        return dsp_lines, tone_lines, cfg_lines

    def run(self):
        dsp_lines, tone_lines, cfg_lines = self.lines()
        block = model.Shrx(self.tone_phase, self.cfg_phase, self.update_samples)
        self.block = block
        self.expected, self.ring = block.run(dsp_lines, tone_lines, cfg_lines, self.observer)

        # The testbench drives the ports in the excursion, which the model runs as port-down
        # cycles, so nothing there is judged, and ring_out only once the cfg reset has acted.
        if self.excursion is not None:
            first, end = self.excursion
            for line in range(first, end):
                self.expected[line] = (0,) + tuple(self.expected[line][1:])
            for line in range(self.cfg_line(first) - 1, self.cfg_line(end) + 5):
                self.ring[line] = (0, self.ring[line][1])
        self.dsp_lines = dsp_lines
        self.tone_lines = tone_lines
        self.cfg_lines = cfg_lines

    def trace(self):
        """Phase, count, reloads and accumulators of the MIMO update, and the gain and tone power, after
        every dsp edge of the case as it stands."""
        states = [None]
        saved = self.observer

        def observe(edge, block):
            datapath = block.dsp.datapath
            update = datapath.mimo_update
            states.append((update.phase, update.phase_count, update.reloads, tuple(update.accumulators),
                           datapath.tone_condition.gain, datapath.tone_condition.power[1]))
            if saved is not None:
                saved(edge, block)

        self.observer = observe
        self.run()
        self.observer = saved
        return states

    def window_errors(self, first_cycle, skip, window=ACQUISITION_WINDOW, last_cycle=None):
        """Decision errors in each window of valid outputs, from the valid output number skip counted
        from first_cycle on, a short tail joining the window before it."""
        lookback = self.block.dsp.settings.data_lookback
        samples = []
        count = 0
        for cycle in range(first_cycle, last_cycle or self.cycles):
            check, fec_valid, fec = self.expected[cycle]
            if not fec_valid:
                continue
            count += 1
            if count < skip:
                continue
            symbols = self.link.sent[cycle - LATENCY - 2 - lookback]
            samples.append(([(fec[k], fec[4 + k], fec[8 + k], fec[12 + k]) for k in range(4)],
                            [symbols[4 * k:4 * k + 4] for k in range(4)]))
        starts = list(range(0, len(samples), window))
        if len(starts) > 1 and len(samples) - starts[-1] < window // 2:
            starts.pop()
        results = []
        for index, start in enumerate(starts):
            end = starts[index + 1] if index + 1 < len(starts) else len(samples)
            outputs = [value for entry in samples[start:end] for value in entry[0]]
            sent = [value for entry in samples[start:end] for value in entry[1]]
            results.append(decision_errors(outputs, sent)[0])
        return results

    def throughput_window(self):
        first = self.cycles
        while first > 0 and self.expected[first - 1][1]:
            first -= 1
        self.workload = (first, self.cycles - 1)

    # files
    def write(self, directory):
        directory.mkdir(parents=True, exist_ok=True)
        params = [self.tone_phase, self.cfg_phase, self.cycles, self.cycles, self.cfg_cycles,
                  self.workload[0], self.workload[1], self.update_samples, self.scan_phase]
        write_lines(directory / "params.hex", ("%08x" % value for value in params))
        marks = [0] * self.cycles
        if self.excursion is not None:
            first, end = self.excursion
            marks[first:end] = [1] * (end - first)
        write_lines(directory / "dsp.hex", stream_lines(self.dsp_lines, marks))
        write_lines(directory / "tone.hex", stream_lines(self.tone_lines, marks))
        cfg_text = []
        for (ring_in, shift, update, reset_pin), (check, ring_out) in zip(self.cfg_lines, self.ring):
            value = ring_in | shift << 8 | update << 9 | reset_pin << 10 | check << 11 | ring_out << 12
            cfg_text.append("%05x" % value)
        write_lines(directory / "cfg.hex", cfg_text)
        expect_text = []
        for check, valid, fec in self.expected:
            value = model.pack_soft(fec) | valid << 96 | check << 97
            expect_text.append("%025x" % value)
        write_lines(directory / "expect.hex", expect_text)

    # summary
    def summary(self):
        settle = self.settle
        valid = sum(entry[1] for entry in self.expected)
        saturated = sum(1 for entry in self.expected if entry[1] for value in entry[2] if abs(value) == 31)
        lookback = self.block.dsp.settings.data_lookback
        outputs = []
        sent = []
        for cycle in range(self.cycles - settle, self.cycles):
            check, fec_valid, fec = self.expected[cycle]
            if not fec_valid:
                continue
            word = cycle - LATENCY - 2 - lookback
            symbols = self.link.sent.get(word)
            if symbols is None:
                continue
            for k in range(4):
                outputs.append((fec[k], fec[4 + k], fec[8 + k], fec[12 + k]))
                sent.append(symbols[4 * k:4 * k + 4])
        result = decision_errors(outputs, sent)
        datapath = self.block.dsp.datapath
        weights = datapath.lo_loop.weights
        return {
            "cycles": self.cycles,
            "valid": valid,
            "saturated": saturated / max(1, 16 * valid),
            "errors": None if result is None else result[0],
            "swaps": datapath.lo_loop.swaps,
            "reloads": datapath.mimo_update.reloads,
            "collisions": self.block.dsp.collisions,
            "weight_a": abs(complex(weights[0], weights[1])) / float(model.WEIGHT_ONE),
            "weight_b": abs(complex(weights[2], weights[3])) / float(model.WEIGHT_ONE),
        }


def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("// Generated by tests/generate_cases.py from the reference model, not to be edited\n")
        for line in lines:
            handle.write(line)
            handle.write("\n")


def stream_lines(lines, marks):
    for (word, valid, reset_pin), mark in zip(lines, marks):
        yield "%034x" % (model.pack_word(word) | valid << 128 | reset_pin << 129 | mark << 130)


# REGISTER SETS
def base_registers(**fields):
    settings = dict(dc_shift=8, agc_shift=13, lo_shift=7, mimo_shift=7, start_words=1,
                    collapse_window=2, null_words=2)
    settings.update(fields)
    return model.registers_with(**settings)


def offset_for(data_lookback, tone_lookback):
    return data_lookback - tone_lookback - 1


# CASES
def case_workload(update_samples):
    case = Case("workload", 14000, 417, 2345, 101, update_samples)
    registers = base_registers(data_lookback=200, tone_lookback=120)
    case.start(registers)
    case.set_channel(0, Channel.drawn(random.Random(1101)))
    case.set_tone(0, Tone(b_fraction=0.3, offset=offset_for(200, 120)))
    return case


def case_port_down(update_samples):
    case = Case("port_down", 13000, 120, 1234, 102, update_samples)
    case.start(base_registers(data_lookback=300, tone_lookback=100))
    case.set_channel(0, Channel.drawn(random.Random(1102)))
    case.set_tone(0, Tone(b_fraction=0.6, offset=offset_for(300, 100)))
    case.drop("data", 3000, 5000)
    case.drop("tone", 7000, 9000)
    case.drop("data", 10500, 11510)
    case.drop("tone", 10510, 11500)
    return case


def case_reset_each(update_samples):
    case = Case("reset_each", 20000, 700, 4321, 103, update_samples, scan_phase=5500)
    registers = base_registers(data_lookback=100, tone_lookback=40)
    case.start(registers)
    case.set_channel(0, Channel.drawn(random.Random(1100)))
    case.set_tone(0, Tone(b_fraction=0.2, offset=offset_for(100, 40)))

    # dsp reset after one and after two updates
    case.hold_reset("dsp", 2500, 8)
    case.program(case.cfg_line(4500), registers)
    case.hold_reset("dsp", 5500, 8)

    # tone reset after two and after three updates
    case.hold_reset("tone", 8000, 8)
    case.program(case.cfg_line(10000), registers)
    case.hold_reset("tone", 11000, 8)

    # cfg reset, reprogrammed from the first cycle after the reset ends
    line = case.cfg_line(13000)
    case.hold_reset("cfg", line, 4)
    case.program(line + 6, registers)
    case.update(case.cfg_line(14500))
    line = case.cfg_line(16000)
    case.hold_reset("cfg", line, 4)
    case.program(line + 6, registers)
    return case


def case_reset_together(update_samples):
    case = Case("reset_together", 14000, 850, 3111, 104, update_samples)
    registers = base_registers(data_lookback=64, tone_lookback=200)
    case.start(registers)
    case.set_channel(0, Channel.drawn(random.Random(1104)))
    case.set_tone(0, Tone(b_fraction=0.45, offset=offset_for(64, 200)))

    # all three at their minimum length together
    case.hold_reset("dsp", 3000, 4)
    case.hold_reset("tone", 3000, 4)
    line = case.cfg_line(3000)
    case.hold_reset("cfg", line, 4)
    case.program(line + 6, registers)

    # overlapping: tone inside the dsp fill, cfg inside both
    case.hold_reset("dsp", 6000, 4)
    case.hold_reset("tone", 6200, 4)
    line = case.cfg_line(6300)
    case.hold_reset("cfg", line, 4)
    case.program(line + 6, registers)

    # cfg reset while an update crosses to the dsp domain
    changed = base_registers(data_lookback=64, tone_lookback=200, mimo_shift=6, lo_shift=6)
    line = case.program(case.cfg_line(9000), changed)
    case.hold_reset("cfg", line, 4)
    case.program(line + 6, registers)

    # tone before dsp, both at minimum length, while cfg shifts
    case.hold_reset("tone", 11500, 4)
    case.hold_reset("dsp", 11502, 4)
    case.shift_in(case.cfg_line(11490), registers)
    return case


def case_ring_update(update_samples):
    case = Case("ring_update", 14000, 250, 1777, 105, update_samples, scan_phase=3100)
    registers = base_registers(data_lookback=150, tone_lookback=60)
    case.start(registers)
    case.set_channel(0, Channel.drawn(random.Random(1105)))
    case.set_tone(0, Tone(b_fraction=0.35, offset=offset_for(150, 60)))

    steps = base_registers(data_lookback=150, tone_lookback=60, mimo_shift=6, lo_shift=6,
                           slicer_amplitude=18, agc_shift=13)
    case.program(case.cfg_line(3000), steps)
    lookbacks = base_registers(data_lookback=210, tone_lookback=120, mimo_shift=6, lo_shift=6,
                               slicer_amplitude=18, agc_shift=13)
    case.program(case.cfg_line(5000), lookbacks)
    frozen = base_registers(data_lookback=210, tone_lookback=120, agc_target=80,
                            adapt_enable=0x2F, dc_shift=7)
    case.program(case.cfg_line(7000), frozen)
    scaled = base_registers(data_lookback=210, tone_lookback=120, agc_target=80, mix_shift=9,
                            null_shift=5, collapse_window=1, null_words=1)
    case.program(case.cfg_line(9000), scaled)

    # update without a new chain, then shift with update held high
    case.update(case.cfg_line(10000))
    line = case.shift_in(case.cfg_line(11000), base_registers(data_lookback=210, tone_lookback=120))
    for shifting in range(case.cfg_line(11000), line):
        case.cfg[shifting][2] = 1
    case.update(line + 4)
    return case


def case_span(name, update_samples, tone_phase, cfg_phase, seed, first, second):
    case = Case(name, 14000, tone_phase, cfg_phase, seed, update_samples)
    case.start(base_registers(data_lookback=first[0], tone_lookback=first[1]))
    case.set_channel(0, Channel.drawn(random.Random(seed + 1000)))
    case.set_tone(0, Tone(b_fraction=0.25, offset=offset_for(*first)))
    switch = 7000
    case.program(case.cfg_line(switch) - 19, base_registers(data_lookback=second[0],
                                                              tone_lookback=second[1]))
    case.set_tone(switch, Tone(b_fraction=0.25, offset=offset_for(*second)))
    return case


def case_span_positive(update_samples):
    return case_span("span_positive", update_samples, 300, 2468, 106, (514, 4), (514, 3))


def case_span_negative(update_samples):
    return case_span("span_negative", update_samples, 999, 3579, 107, (0, 511), (0, 510))


def case_tone_split(update_samples):
    case = Case("tone_split", 16000, 650, 1357, 108, update_samples)
    case.start(base_registers(data_lookback=20, tone_lookback=10))
    case.set_channel(0, Channel.drawn(random.Random(1108)))
    offset = offset_for(20, 10)
    for step, ratio_db in enumerate((0, -10, -20, -30, -40)):
        case.set_tone(step * 2000 + (1000 if step else 0),
                      Tone(b_fraction=b_fraction_for_ratio(ratio_db), snr_db=20.0, offset=offset))

    # reset with the tone wholly in copy B
    case.hold_reset("dsp", 10500, 8)
    case.set_tone(10505, Tone(b_fraction=1.0, snr_db=20.0, offset=offset))

    # the same reset with the null guard stopped leaves the LO near zero
    case.program(case.cfg_line(12600), base_registers(data_lookback=20, tone_lookback=10, null_words=0))
    case.hold_reset("dsp", 13300, 8)
    return case


def case_mimo_start(update_samples):
    case = Case("mimo_start", 12000, 450, 2222, 109, update_samples)
    case.start(base_registers(data_lookback=40, tone_lookback=30))
    rotated = Channel(rotation=math.pi / 4, phase=math.pi / 2)
    case.set_channel(0, rotated)
    case.set_tone(0, Tone(b_fraction=0.0, offset=offset_for(40, 30)))

    # one tributary on both polarizations forces a collapse, then independent again
    case.set_channel(5000, Channel(rotation=math.pi / 4, phase=math.pi / 2, same_symbols=True))
    case.set_channel(6500, rotated)
    return case


def case_saturation(update_samples):
    case = Case("saturation", 9000, 900, 4111, 110, update_samples)
    case.start(base_registers(data_lookback=30, tone_lookback=5, slicer_amplitude=31, agc_target=255))
    case.set_channel(0, Channel.drawn(random.Random(1110), amplitude=80.0, noise=10.0))
    case.set_tone(0, Tone(amplitude=20.0, b_fraction=0.5, snr_db=15.0, offset=offset_for(30, 5)))

    # a tone step that the gain has not followed yet saturates the conditioned tone
    case.set_tone(4500, Tone(amplitude=110.0, b_fraction=0.5, snr_db=15.0, offset=offset_for(30, 5)))
    return case


def case_valid_gaps(update_samples):
    case = Case("valid_gaps", 12000, 1, 2003, 111, update_samples, scan_phase=3300)
    case.start(base_registers(data_lookback=50, tone_lookback=300))
    case.set_channel(0, Channel.drawn(random.Random(1111)))
    case.set_tone(0, Tone(b_fraction=0.5, offset=offset_for(50, 300)))
    rng = random.Random(1211)
    for port in ("data", "tone"):
        line = 800
        while line < case.cycles - 500:
            line += rng.randrange(1, 400)
            gap = rng.choice((1, 2, 3, 5, 17, 31, 33, 60, 200))
            case.drop(port, line, min(line + gap, case.cycles))
            line += gap
    return case


def case_test_mode(update_samples):
    case = Case("test_mode", 6600, 333, 2777, 112, update_samples)
    first = base_registers(data_lookback=40, tone_lookback=30, start_words=5, idle_threshold=0)
    case.start(first)
    case.set_channel(0, Channel.drawn(random.Random(1112)))
    case.set_tone(0, Tone(b_fraction=0.4, offset=offset_for(40, 30)))

    # gaps that close the branch gates at the 24-cycle floor
    case.drop("data", 1500, 1540)
    case.drop("tone", 1800, 1830)

    # test-mode excursion, which ends with every domain in reset
    test_first = 2400
    test_end = 3200
    case.excursion = (test_first, test_end)
    case.drop("data", test_first, test_end)
    case.drop("tone", test_first, test_end)
    case.hold_reset("dsp", test_end - 8, 16)
    case.hold_reset("tone", test_end - 8, 16)
    cfg_first = case.cfg_line(test_first) + 1
    cfg_end = case.cfg_line(test_end) + 4
    case.hold_reset("cfg", cfg_first, cfg_end - cfg_first)

    # RANGE ENDS AFTER THE RESUME
    # A tone change reaches the aligned words about 200 cycles after its line and a channel change
    # about 520 cycles after, because of the lookbacks. Lookback 700 reads as 514.
    fields = dict(data_lookback=700, tone_lookback=200, start_words=0, adapt_enable=0x1F)
    offset = offset_for(514, 200)
    case.set_tone(test_end, Tone(offset=offset))

    # With every part carrying one symbol, small mixer outputs drive every coefficient to its
    # limit, and full-scale outputs then saturate the slicer error.
    case.program(cfg_end + 3, base_registers(slicer_amplitude=31, mix_shift=11, mimo_shift=2, **fields))
    case.set_channel(test_end, Channel(one_symbol=True))
    case.program(case.cfg_line(4600), base_registers(slicer_amplitude=31, mix_shift=6, **fields))
    case.program(case.cfg_line(4800), base_registers(mix_shift=20, **fields))

    # gain steps beyond both ends, from a large and from a small tone
    case.set_channel(4600, Channel.drawn(random.Random(1113)))
    case.program(case.cfg_line(5000), base_registers(agc_shift=0, **fields))
    case.program(case.cfg_line(5200), base_registers(agc_shift=6, **fields))
    case.set_tone(5100, Tone(amplitude=110.0, offset=offset))
    case.set_tone(5250, Tone(amplitude=1.0, offset=offset))
    case.set_tone(5450, Tone(offset=offset))

    # DC steps of the tone beyond the conditioned range
    case.program(case.cfg_line(5500), base_registers(dc_shift=2, agc_shift=9, **fields))
    case.set_tone(5500, Tone(amplitude=20.0, dc_a=(-100, -100), dc_b=(-100, -100), offset=offset))
    case.set_tone(5600, Tone(amplitude=20.0, dc_a=(100, 100), dc_b=(100, 100), offset=offset))
    case.set_tone(5700, Tone(amplitude=20.0, dc_a=(-100, -100), dc_b=(-100, -100), offset=offset))
    case.set_tone(5800, Tone(offset=offset))

    # weight steps beyond both ends
    case.program(case.cfg_line(6000), base_registers(lo_shift=0, agc_shift=9, **fields))
    case.program(case.cfg_line(6200), base_registers(agc_shift=9, **fields))
    return case


# A random channel of the model check (seed 5000 + n) on which the decision-directed start of the
# complex phases locked wrongly, with 12% decision errors still after 2500 words.
WRONG_LOCK_CHANNEL = 1


def case_mimo_wrong_lock_start(update_samples):
    case = Case("mimo_wrong_lock_start", 1800, 610, 2901, 7000 + WRONG_LOCK_CHANNEL, update_samples)
    case.start(base_registers(data_lookback=4, tone_lookback=3))
    case.set_channel(0, Channel.drawn(random.Random(5000 + WRONG_LOCK_CHANNEL)))
    b_fraction = random.Random(6000 + WRONG_LOCK_CHANNEL).random()
    case.set_tone(0, Tone(b_fraction=b_fraction, offset=offset_for(4, 3)))

    # The first ok word is aligned near cycle 530, so the outputs of the last 600 cycles come after
    # the acquisition time of 576 ok words.
    case.settle = 600

    def requirement(figures):
        errors = figures["errors"]
        text = "none" if errors is None else "%.5f" % errors
        return (errors is not None and errors < 0.01,
                "decision errors %s over the last %d cycles (limit 0.01)" % (text, case.settle))

    case.requirement = requirement
    return case


def case_agc_zero_gain(update_samples):
    case = Case("agc_zero_gain", 1700, 180, 3333, 113, update_samples)
    offset = offset_for(4, 3)
    case.set_channel(0, Channel.drawn(random.Random(1113)))
    case.set_tone(0, Tone(b_fraction=0.4, offset=offset))

    # A target of 0 drives the gain to 0 at every agc_shift, because a negative difference shifts
    # to -1 at least. The case therefore takes the largest shift, where the step back up from 0 is
    # the least step of +1 alone.
    case.start(base_registers(data_lookback=4, tone_lookback=3, agc_shift=31))
    case.program(case.cfg_line(800), base_registers(data_lookback=4, tone_lookback=3, agc_shift=31,
                                                    agc_target=0))
    case.program(case.cfg_line(1150), base_registers(data_lookback=4, tone_lookback=3, agc_shift=31))

    gains = []

    def observe(edge, block):
        gains.append(block.dsp.datapath.tone_condition.gain)

    def requirement(figures):
        lowest = min(gains[800:])
        last = gains[-1]
        return (lowest == 0 and last >= 32,
                "gain lowest %d after cycle 800 (must be 0), last %d (must be 32 or more)"
                % (lowest, last))

    case.observer = observe
    case.requirement = requirement
    case.settle = 300
    return case


# ACQUISITION AT THE ENDS OF THE LEVEL WINDOW
# A tributary of amplitude x per part at data_in reaches the MIMO input at about x / 4 with the
# default target and mix_shift 8. The link noise is scaled with the level, so that only the level
# moves against the stated conditions.
LEVEL_NOMINAL = 14.0
ACQUISITION_WORDS = 576     # ok words after a reset at start_words 1


def level_channel(level, noise=3.0, **fields):
    return Channel(amplitude=4.0 * level, noise=noise * level / LEVEL_NOMINAL, **fields)


def acquisition_requirement(case, first_cycle, skip, last_cycle=None):
    def requirement(figures):
        errors = case.window_errors(first_cycle, skip, last_cycle=last_cycle)
        worst = max(errors) if errors else None
        text = "none" if worst is None else "%.4f" % worst
        return (worst is not None and worst < ERROR_LIMIT,
                "worst decision errors %s in %d windows of %d words from ok word %d (limit %.2f)"
                % (text, len(errors), ACQUISITION_WINDOW, skip, ERROR_LIMIT))
    return requirement


def case_level(name, update_samples, channel, tone_phase, cfg_phase, seed):
    case = Case(name, 2400, tone_phase, cfg_phase, seed, update_samples)
    case.start(base_registers(data_lookback=4, tone_lookback=3))
    case.set_channel(0, channel)
    case.set_tone(0, Tone(b_fraction=0.0, offset=offset_for(4, 3)))
    case.requirement = acquisition_requirement(case, 0, ACQUISITION_WORDS)
    return case


def case_level_low(update_samples):
    # On an identity channel one coefficient carries the whole output, so it needs 2.0 at level 8.
    return case_level("level_low", update_samples, level_channel(8.0), 140, 2713, 115)


def case_level_high(update_samples):
    # Each part carries all four tributaries at half weight, so two in phase reach 31 at level 15.5.
    channel = level_channel(15.5, rotation=math.pi / 4, alpha=math.pi / 4, beta=math.pi / 4)
    return case_level("level_high", update_samples, channel, 760, 3187, 116)


# PHASE EVENTS OF THE MIMO UPDATE
def data_line(aligned, data_lookback):
    """Stimulus line of the data word that is aligned in the given dsp cycle."""
    return aligned - 3 - data_lookback


def first_edge(states, test, after=0):
    for edge in range(max(after, 1) + 1, len(states)):
        if test(states[edge - 1], states[edge]):
            return edge
    raise ValueError("the traced event does not occur")


def advance_to(phase):
    return lambda before, after: before[0] != phase and after[0] == phase and after[2] == before[2]


def reload_edge(before, after):
    return after[2] != before[2]


def count_reaches(phase, count):
    return lambda before, after: after[0] == phase and after[1] >= count


def drop_aligned(case, cycles, data_lookback):
    for aligned in cycles:
        line = data_line(aligned, data_lookback)
        case.drop("data", line, line + 1)


def program_at(case, cycle, registers):
    """Shift a chain so that its update is sampled shortly before the given dsp cycle."""
    return case.program(case.cfg_line(cycle) - 19, registers)


def case_phase_boundaries(update_samples):
    case = Case("phase_boundaries", 8000, 530, 2609, 117, update_samples)
    lookbacks = dict(data_lookback=24, tone_lookback=12)
    case.start(base_registers(**lookbacks))
    case.set_channel(0, Channel.drawn(random.Random(1117)))
    case.set_tone(0, Tone(b_fraction=0.3, offset=offset_for(24, 12)))

    # At each advance a gap of two words just ahead of the advancing word, and words that are not
    # ok among the three behind it, which are in flight with the error of the old phase.
    after = 0
    for phase in (model.COMPLEX_Y, model.FREE):
        edge = first_edge(case.trace(), advance_to(phase), after)
        drop_aligned(case, (edge - UPDATE_LATENCY - 1, edge - UPDATE_LATENCY - 2), 24)
        edge = first_edge(case.trace(), advance_to(phase), after)
        aligned = edge - UPDATE_LATENCY
        drop_aligned(case, (aligned + 1, aligned + 3), 24)
        if first_edge(case.trace(), advance_to(phase), after) != edge:
            raise AssertionError("the gaps behind the advance moved it")
        after = edge

    # With start_words 0 the first word after a reset makes both advances, and the words in flight
    # behind it are still blind.
    program_at(case, 4500, base_registers(start_words=0, **lookbacks))
    case.hold_reset("dsp", 5000, 6)
    advances = after

    def requirement(figures):
        states = case.trace()
        y_start = first_edge(states, advance_to(model.COMPLEX_Y))
        free = first_edge(states, advance_to(model.FREE))
        both = first_edge(states, lambda before, after: before[0] == model.COMPLEX_X and after[0] == model.FREE,
                          5000)
        passed = (free == advances and states[y_start - 1][1] == 256 and states[free - 1][1] == 256
                  and states[both][1] == 0)
        return (passed, "complex Y from edge %d and free from edge %d, each after 256 counted words with gaps "
                        "around the advance; after the reset at start_words 0 both advances at edge %d"
                        % (y_start, free, both))

    case.requirement = requirement
    return case


def case_start_words_change(update_samples):
    case = Case("start_words_change", 9000, 222, 1313, 118, update_samples)
    lookbacks = dict(data_lookback=8, tone_lookback=5)
    case.start(base_registers(start_words=2, **lookbacks))
    case.set_channel(0, Channel.drawn(random.Random(1118)))
    case.set_tone(0, Tone(b_fraction=0.6, offset=offset_for(8, 5)))

    # Lower below the count in complex X, which ends the phase at the next ok word
    edge = first_edge(case.trace(), count_reaches(model.COMPLEX_X, 300))
    program_at(case, edge, base_registers(start_words=1, **lookbacks))

    # Raise within complex Y, which lengthens it
    edge = first_edge(case.trace(), count_reaches(model.COMPLEX_Y, 100))
    program_at(case, edge, base_registers(start_words=3, **lookbacks))

    # MIMO stopped beyond the point where start_words 1 would have ended complex Y: the count holds
    edge = first_edge(case.trace(), count_reaches(model.COMPLEX_Y, 300))
    program_at(case, edge, base_registers(start_words=3, adapt_enable=0x2F, **lookbacks))
    program_at(case, edge + 300, base_registers(start_words=1, adapt_enable=0x2F, **lookbacks))

    # MIMO on again with the count above the limit, so complex Y ends at the next ok word
    program_at(case, edge + 500, base_registers(start_words=1, **lookbacks))
    case.requirement = lambda figures: phase_requirement(case)
    return case


def phase_requirement(case):
    states = case.trace()
    y_start = first_edge(states, advance_to(model.COMPLEX_Y))
    free = first_edge(states, advance_to(model.FREE))
    x_count = states[y_start - 1][1]
    y_count = states[free - 1][1]
    held = [state[1] for state in states[y_start:free] if state[0] == model.COMPLEX_Y]
    passed = 256 < x_count < 512 and 256 < y_count < 768 and max(held) == y_count and free - y_start > y_count + 400
    return (passed, "complex X ended at count %d (start_words 2 to 1), complex Y at count %d after %d edges "
                    "(1 to 3, MIMO stopped, then 1)" % (x_count, y_count, free - y_start))


def case_collapse_reload(update_samples):
    case = Case("collapse_reload", 9000, 815, 4433, 119, update_samples)
    lookbacks = dict(data_lookback=16, tone_lookback=40)
    case.start(base_registers(**lookbacks))
    rotated = Channel(rotation=math.pi / 4, phase=math.pi / 2)
    case.set_channel(0, rotated)
    case.set_tone(0, Tone(b_fraction=0.0, offset=offset_for(16, 40)))

    # The same payload on both polarizations makes pairs agree. Words behind the first reload are
    # partly not ok, and those that are ok are in flight across it.
    case.set_channel(2500, Channel(rotation=math.pi / 4, phase=math.pi / 2, same_symbols=True))
    edge = first_edge(case.trace(), reload_edge, 2500)
    aligned = edge - UPDATE_LATENCY
    drop_aligned(case, (aligned + 2,), 16)

    # Within a later window that ends in a reload, start_words 0 and collapse_window 1 in one update
    # end complex Y and the window at the same word, about 20 words after the reload before it. The
    # reload wins and complex Y starts again. The new values reach the update 6 to 12 cycles after
    # the cycle given to program_at, as the cfg edges fall.
    states = case.trace()
    reloads = [edge for edge in range(edge + 200, len(states)) if reload_edge(states[edge - 1], states[edge])]
    agreeing = next(first for first, second in zip(reloads, reloads[1:]) if second - first == 32)
    target = agreeing + 14
    program_at(case, target, base_registers(start_words=0, collapse_window=1, **lookbacks))
    program_at(case, target + 400, base_registers(**lookbacks))

    case.set_channel(5000, rotated)
    case.requirement = lambda figures: reload_requirement(case, target)
    return case


def reload_requirement(case, target):
    states = case.trace()
    coincident = [edge for edge in range(target, target + 300)
                  if reload_edge(states[edge - 1], states[edge]) and states[edge - 1][0] == model.COMPLEX_Y
                  and 16 <= states[edge - 1][1] < 31]
    last = max(edge for edge in range(2, len(states)) if reload_edge(states[edge - 1], states[edge]))
    errors = case.window_errors(last - UPDATE_LATENCY + LATENCY, 256 + 64)
    worst = max(errors) if errors else 1.0
    passed = bool(coincident) and states[-1][2] > 0 and worst < ERROR_LIMIT
    return (passed, "%d reloads, reload at the end of complex Y in edge(s) %s, worst decision errors "
                    "%.4f in %d windows from 320 ok words after the last reload (edge %d)"
                    % (states[-1][2], coincident or "none", worst, len(errors), last))


# THE SAME PAYLOAD ON TWO TRIBUTARIES
def case_same_payload(update_samples):
    case = Case("same_payload", 10000, 377, 1999, 120, update_samples)
    case.start(base_registers(data_lookback=32, tone_lookback=6, collapse_window=4))
    channel = Channel.drawn(random.Random(1120))
    case.set_channel(0, channel)
    case.set_tone(0, Tone(b_fraction=0.4, offset=offset_for(32, 6)))
    same = Channel.drawn(random.Random(1120), same_symbols=True)
    case.set_channel(2500, same)
    case.set_channel(6500, channel)

    def requirement(figures):
        states = case.trace()
        reload_edges = [edge for edge in range(2, len(states)) if reload_edge(states[edge - 1], states[edge])]
        before = [edge for edge in reload_edges if edge < 2500 + 32 + LATENCY]
        during = [edge for edge in reload_edges if 2500 + 32 + LATENCY <= edge < 6500 + 32 + UPDATE_LATENCY]
        after = [edge for edge in reload_edges if edge >= 6500 + 32 + UPDATE_LATENCY]
        last = reload_edges[-1] if reload_edges else 0
        errors = case.window_errors(last - UPDATE_LATENCY + LATENCY, 256 + 64)
        worst = max(errors) if errors else 1.0
        return (not before and during and not after and worst < ERROR_LIMIT,
                "reloads %d before, %d during and %d after 4000 words with the same payload on X and Y "
                "at collapse_window 4; worst decision errors %.4f in %d windows from 320 ok words after "
                "the last reload" % (len(before), len(during), len(after), worst, len(errors)))

    case.requirement = requirement
    return case


# A COEFFICIENT AT ITS LIMIT, THEN A RELOAD
COEFFICIENT_LIMIT = 524287


def case_coefficient_limit(update_samples):
    case = Case("coefficient_limit", 6000, 640, 2468, 121, update_samples)
    lookbacks = dict(data_lookback=12, tone_lookback=9)

    # One symbol on every part keeps the mixer output small at mix_shift 11, so the free update at
    # mimo_shift 2 drives the coefficients to their limits, with the guard stopped. The channel phase
    # of 90 degrees gives the I and Q inputs opposite signs, so each row reaches both limits.
    driving = dict(slicer_amplitude=31, mix_shift=11, mimo_shift=2, start_words=0, **lookbacks)
    case.start(base_registers(collapse_window=0, **driving))
    case.set_channel(0, Channel(one_symbol=True, phase=math.pi / 2))
    case.set_tone(0, Tone(b_fraction=0.2, offset=offset_for(12, 9)))
    states = case.trace()
    limited = first_edge(states, lambda before, after: COEFFICIENT_LIMIT in after[3][0:4]
                         and -COEFFICIENT_LIMIT in after[3][0:4])

    # Every pair agrees, so the guard reloads at the end of its first window and negates rows at the
    # limit into the derived rows. Normal settings and traffic follow.
    program_at(case, limited + 300, base_registers(collapse_window=1, **driving))
    program_at(case, limited + 900, base_registers(**lookbacks))
    case.set_channel(limited + 800, Channel.drawn(random.Random(1121)))

    def requirement(figures):
        states = case.trace()
        edges = [edge for edge in range(limited, len(states)) if reload_edge(states[edge - 1], states[edge])]
        negated = []
        for edge in edges:
            x_row = states[edge - 1][3][0:4]
            derived = states[edge][3][4:16]
            for sign in (1, -1):
                if sign * COEFFICIENT_LIMIT in x_row and -sign * COEFFICIENT_LIMIT in derived:
                    negated.append((edge, sign))
        within = all(abs(value) <= COEFFICIENT_LIMIT for state in states[1:] for value in state[3])
        signs = {sign for _, sign in negated}
        return (signs == {1, -1} and within,
                "both limits first reached at edge %d, %d reloads after it, %d of them negate an X coefficient "
                "at +%d and %d one at -%d into a derived row, every accumulator within +-%d"
                % (limited, len(edges), sum(sign > 0 for _, sign in negated), COEFFICIENT_LIMIT,
                   sum(sign < 0 for _, sign in negated), COEFFICIENT_LIMIT, COEFFICIENT_LIMIT))

    case.requirement = requirement
    return case


# THE LARGEST GAIN TARGET
def case_agc_target_max(update_samples):
    case = Case("agc_target_max", 9000, 95, 3861, 122, update_samples)
    lookbacks = dict(data_lookback=20, tone_lookback=70)
    case.start(base_registers(**lookbacks))
    case.frequency = math.radians(0.1)
    case.set_channel(0, Channel.drawn(random.Random(1122)))
    case.set_tone(0, Tone(b_fraction=0.0, offset=offset_for(20, 70)))

    # mix_shift 9 keeps the MIMO input near 14 with |LO| near 127
    program_at(case, 3000, base_registers(agc_target=255, mix_shift=9, **lookbacks))

    def requirement(figures):
        states = case.trace()
        settled = [state for state in states[-2000:] if state[5] is not None]
        gains = [state[4] for state in settled]
        power = sum(state[5] for state in settled) / float(len(settled)) / (255 * 64)
        errors = case.window_errors(case.cycles - 2000, 0)
        worst = max(errors)
        passed = 0 < min(gains) and max(gains) < 1023 and abs(power - 1.0) < 0.05 and worst < ERROR_LIMIT
        return (passed, "tone in copy A turning 0.1 deg per sample, last 2000 cycles: G %d to %d, mean P_T "
                        "%.3f of the target (limit +-0.05), worst decision errors %.4f"
                % (min(gains), max(gains), power, worst))

    case.requirement = requirement
    return case


CASES = (
    case_workload,
    case_port_down,
    case_reset_each,
    case_reset_together,
    case_ring_update,
    case_span_positive,
    case_span_negative,
    case_tone_split,
    case_mimo_start,
    case_saturation,
    case_valid_gaps,
    case_test_mode,
    case_mimo_wrong_lock_start,
    case_agc_zero_gain,
    case_level_low,
    case_level_high,
    case_phase_boundaries,
    case_start_words_change,
    case_collapse_reload,
    case_same_payload,
    case_coefficient_limit,
    case_agc_target_max,
)


def build(name=None, update_samples=1):
    for maker in CASES:
        case = maker(update_samples)
        if name is None or case.name in name:
            yield case


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases from the reference model.")
    parser.add_argument("--update-samples", type=int, default=1)
    parser.add_argument("--only", nargs="*", help="case names")
    parser.add_argument("--output", type=Path, default=CASES_DIR)
    arguments = parser.parse_args()

    total = 0.0
    failures = 0
    for case in build(arguments.only, arguments.update_samples):
        started = time.time()
        case.run()
        if case.name == "workload":
            case.throughput_window()
        case.write(arguments.output / case.name)
        elapsed = time.time() - started
        total += elapsed
        figures = case.summary()
        errors = "n/a" if figures["errors"] is None else "%.5f" % figures["errors"]
        print("%-15s cycles %6d  valid %6d  errors %s  saturated %.4f  swaps %d  reloads %d  "
              "|wA| %.3f  |wB| %.3f  collisions %d  %.1f s"
              % (case.name, figures["cycles"], figures["valid"], errors, figures["saturated"],
                 figures["swaps"], figures["reloads"], figures["weight_a"], figures["weight_b"],
                 figures["collisions"], elapsed))
        if case.name == "workload":
            print("%-15s throughput window %d to %d" % ("", case.workload[0], case.workload[1]))
        if case.requirement is not None:
            passed, text = case.requirement(figures)
            if not passed:
                failures += 1
            print("%-15s %s %s" % ("", "PASS" if passed else "FAIL", text))
    print("total %.1f s" % total)
    if failures:
        sys.exit("%d case(s) miss their requirement" % failures)


if __name__ == "__main__":
    main()
