#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from fbc_model import (FbcModel, ModelError, SKIP, CAPTURE, TAPS, READ_WAIT, TAP_READ_WAIT, TAP_WRITE_WAIT, bin_of_carrier, control_fields,
                       expected_words, fold, pattern_words, refresh_chain, sat, stimulus_word,
                       twiddle_words)

PERIOD = 58.59375
OFFSET = PERIOD / 3
ORIGIN = 6
SEED = 20240611
RUNS = ["workload", "refresh", "stalls", "rounding", "startup", "silent", "config", "reset",
        "missed", "peak_tie", "monitor", "presence"]

# REGISTER ADDRESSES
CTRL, DELAY, EXPONENT, STEP, MON_LENGTH, MON_THRESHOLD = 0x00, 0x01, 0x02, 0x03, 0x04, 0x05
TAP_ADDR, TAP_DATA_LO, TAP_DATA_HI, SWAP, TAP_READ = 0x06, 0x07, 0x08, 0x09, 0x0A
STATE, UNDERRUNS, OVERRUNS, MON_POWER, PEAK = 0x10, 0x11, 0x12, 0x13, 0x14
ROTATION, MEM_ADDR, MEM_DATA_LO, MEM_DATA_HI, READ, REFRESH_LIMIT, CLEAR = 0, 1, 2, 3, 4, 5, 6
ENGINE, BUSY_LO, BUSY_HI, OUTPUTS_LO, OUTPUTS_HI, REJECTED, STATUS_LOST = (
    0x10, 0x11, 0x12, 0x13, 0x14, 0x15, 0x16)
GLOBAL = 3


class Case:
    def __init__(self, name, lanes, seed):
        self.name = name
        self.lanes = lanes
        self.rng = random.Random("%s-%d" % (name, seed))
        self.rx = {}
        self.ref = {}
        self.other = []
        self.sample_cycles = set()
        self.cursor = 0
        self.read_until = -10
        self.tap_until = -10
        self.stall_allowance = 16
        self.notes = []
        self.offset_from = None
        self.offsets = None

    def rx_time(self, ensemble, line):
        offset = ensemble * OFFSET
        if self.offset_from is not None and line >= self.offset_from:
            offset = self.offsets[ensemble]
        return ORIGIN + int(math.floor(line * PERIOD + offset + 0.5))

    def first_line_after(self, ensemble, cycle):
        line = max(0, int((cycle - ORIGIN) / PERIOD) - 1)
        while self.rx_time(ensemble, line) <= cycle:
            line += 1
        return line

    # STREAMS

    def samples(self, ensemble, lines, value, word_type):
        for line in lines:
            cycle = self.rx_time(ensemble, line)
            i, q = value(line)
            self.rx[cycle] = (ensemble, word_type(line), sat(i, 12), sat(q, 12))
            self.sample_cycles.add(cycle)

    def reference(self, ensemble, lines, value, word_type, latency, phase, jitter=None):
        for line in lines:
            cycle = self.rx_time(ensemble, line) + round(latency * PERIOD) + phase
            if jitter:
                cycle += jitter(line)
            while cycle in self.ref:
                cycle += 1
            i, q = value(line)
            self.ref[cycle] = (ensemble, word_type(line), sat(i, 12), sat(q, 12))

    # CONTROL WORDS

    def free(self, cycle, dense=False):
        if cycle in self.rx or cycle < 0:
            return False
        if dense:
            return True
        return not any(cycle + step in self.sample_cycles for step in range(-3, 4))

    def at(self, cycle):
        self.cursor = max(self.cursor, cycle)

    def control(self, tag, address, data, gap=1, dense=False):
        # Words from different status sources are kept apart, because their order is not defined.
        if tag == GLOBAL and address == READ:
            self.at(self.tap_until + 4)
        elif address == TAP_READ and tag != GLOBAL:
            # The host waits for the answer to a tap read before it sends the next one.
            self.at(max(self.read_until, self.tap_until) + 4)
        elif address in (CTRL, ROTATION):
            self.at(max(self.read_until, self.tap_until) + 4)
            gap = max(gap, 10)
        cycle = self.cursor
        while not self.free(cycle, dense):
            cycle += 1
        self.rx[cycle] = control_fields(tag, address, data & 0xFFFF)
        self.cursor = cycle + gap
        if tag == GLOBAL and address == READ:
            self.read_until = cycle + READ_WAIT
        elif address == TAP_READ and tag != GLOBAL:
            self.tap_until = cycle + 1 + TAP_READ_WAIT
        return cycle

    def read(self, tag, address):
        return self.control(GLOBAL, READ, (tag << 8) | address)

    def configure(self, ensemble, delay, exponent, step=0):
        self.control(ensemble, DELAY, delay)
        self.control(ensemble, EXPONENT, exponent)
        self.control(ensemble, STEP, step)

    def load_taps(self, ensemble, taps, swap=True, gap=1, dense=False):
        self.control(ensemble, TAP_ADDR, 0, gap, dense)
        for h_i, h_q in taps:
            self.control(ensemble, TAP_DATA_LO, h_q, gap, dense)
            self.control(ensemble, TAP_DATA_HI, h_i, gap, dense)
        if swap:
            self.control(ensemble, SWAP, 0, gap, dense)

    def load_pattern(self, words):
        self.control(GLOBAL, MEM_ADDR, 0)
        for word in words:
            self.control(GLOBAL, MEM_DATA_LO, word & 0xFFFF)
            self.control(GLOBAL, MEM_DATA_HI, word >> 16)

    def marker(self, cycle, code):
        self.other.append((cycle, 3, code))

    def reset(self, cycle, length):
        self.other.append((cycle, 2, length))

    def end(self, cycle):
        self.marker(cycle, 0)
        self.end_cycle = cycle

    # OUTPUT

    def stimulus(self):
        words = [(cycle, 0, fields) for cycle, fields in self.rx.items()]
        words += [(cycle, 1, fields) for cycle, fields in self.ref.items()]
        words += self.other
        words = [word for word in words if word[0] < self.end_cycle or word[1] == 3]
        return sorted(words, key=lambda word: (word[0], word[1]))

    def build(self):
        stimulus = self.stimulus()
        long_stalls = []
        try:
            # A second pass widens the deadline of groups that an abandoned group may delay.
            while True:
                model = FbcModel(self.lanes, self.stall_allowance, long_stalls)
                samples, status, alarms = model.run(stimulus)
                found = sorted(set(model.found_stalls))
                if found == long_stalls:
                    break
                long_stalls = found
        except ModelError as error:
            raise SystemExit("%s: %s" % (self.name, error))
        self.model = model
        self.result = (stimulus, samples, status, alarms)
        return model

    def refresh_markers(self, stimulus):
        # A refresh marker carries the latency of its refresh-done word: code 1 when the model
        # gives its cycle exactly, code 5 when it gives only the earliest cycle.
        results = {record["end"]: record for record in self.model.refresh_results if record["word"] is not None}
        words = []
        for cycle, port, fields in stimulus:
            if port == 3 and fields == 1:
                record = results.get(cycle + 2)
                if record is None:
                    raise SystemExit("%s: no refresh ends with the sample marked at %d" % (self.name, cycle))
                latency = record["leave"] - record["end"]
                fields = (latency << 8) | (1 if record["exact"] else 5)
                self.notes.append("refresh word %s at +%d" % ("exactly" if record["exact"] else "earliest", latency))
            words.append((cycle, port, fields))
        return words

    def write(self, root):
        stimulus, samples, status, alarms = self.result
        stimulus = self.refresh_markers(stimulus)
        if stimulus[-1][1:] != (3, 0):
            raise SystemExit("%s: the last stimulus word is not the end-of-test marker" % self.name)
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
            for cycle, port, fields in stimulus:
                handle.write("%016x\n" % stimulus_word(cycle, port, fields))
        with open(os.path.join(folder, "expected.hex"), "w") as handle:
            for word in expected_words(samples, status):
                handle.write("%08x\n" % word)
        with open(os.path.join(folder, "alarms.hex"), "w") as handle:
            for ordinal, value in alarms:
                handle.write("%016x\n" % ((ordinal << 32) | value))
        kinds = [sample.kind for sample in samples]
        return {"cycles": stimulus[-1][0], "samples": len(samples), "loose": kinds.count(2),
                "status": len(status), "loose_status": sum(1 for s in status if s.value is None),
                "alarms": len(alarms)}


# SIGNALS

def smallest_margin(lanes):
    """Smallest supported D - T for the lane count."""
    return lanes + 3


def random_complex(rng, amplitude):
    return (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))


def random_taps(rng, amplitude):
    return [random_complex(rng, amplitude) for k in range(TAPS)]


def table(rng, count, amplitude):
    values = [random_complex(rng, amplitude) for line in range(count)]
    return lambda line: values[line]


def marks(first, length):
    return lambda line: int(line >= first and (line - first) % length == 0)


def newest_jitter(case, ensemble, first_line, delay, spread, least=2):
    """Delays the reference word that is the newest sample of each group by least to
    least + spread - 1 cycles."""
    lanes = case.lanes

    def jitter(line):
        index = line - first_line
        if index < 0 or (index - (lanes - 1 - delay)) % lanes:
            return 0
        group = (index + delay) // lanes
        return least + group % spread
    return jitter


def pattern_memory(rng):
    bits = [(rng.randrange(2), rng.randrange(2)) for carrier in range(384)]
    words = twiddle_words() + pattern_words(bits)
    memory = dict(enumerate(words))
    return bits, words, memory


def reference_symbol(bits, rms):
    spectrum = numpy.zeros(512, complex)
    for carrier, (b0, b1) in enumerate(bits):
        spectrum[bin_of_carrier(carrier)] = (1 - 2 * b0) + 1j * (1 - 2 * b1)
    symbol = numpy.fft.ifft(spectrum)
    symbol *= rms / numpy.sqrt(numpy.mean(symbol.real ** 2))
    return symbol


# RUNS

def start(case, pattern=None):
    # The power-up reset of the testbench lets the block take words from cycle 1.
    case.at(1)
    if pattern is not None:
        case.load_pattern(pattern)


def enable_all(case, settings):
    for ensemble, setting in settings.items():
        case.configure(ensemble, setting["delay"], setting["exponent"], setting.get("step", 0))
        case.load_taps(ensemble, setting["taps"])
    for ensemble in settings:
        case.control(ensemble, CTRL, 1)


def fir_traffic(case, lines, settings, first_marks, frame, jitters=None, paused=()):
    for ensemble in range(3):
        setting = settings.get(ensemble)
        rx = table(case.rng, lines, setting["rx"] if setting else 2047)
        word_type = marks(first_marks[ensemble], frame)
        case.samples(ensemble, [line for line in range(lines) if line not in paused], rx, word_type)
        if setting:
            ref = table(case.rng, lines, setting.get("ref", 2047))
            jitter = jitters.get(ensemble) if jitters else None
            kept = [line for line in range(setting.get("ref_from", 0), setting.get("ref_to", lines))
                    if line not in paused]
            case.reference(ensemble, kept, ref, word_type, setting["latency"], setting["phase"], jitter)


def run_workload(case):
    lines = 6830
    rng = case.rng
    settings = {
        0: {"delay": 8, "latency": 0, "phase": 50, "exponent": 15, "taps": random_taps(rng, 4096), "rx": 2047},
        1: {"delay": 40, "latency": 3, "phase": 21, "exponent": 13, "taps": random_taps(rng, 1024), "rx": 2047},
        2: {"delay": 96, "latency": 20, "phase": 9, "exponent": 11, "taps": random_taps(rng, 256), "rx": 2047},
    }
    # The receive link pauses after the alignments and before the final reads, so the engine is
    # idle at the clear and at the counter reads, and the counters have exact values.
    settle, tail = 80, 16
    paused = set(range(settle, settle + 8)) | set(range(lines - tail, lines))
    fir_traffic(case, lines, settings, (24, 25, 26), 5712, paused=paused)
    start(case)
    enable_all(case, settings)
    case.at(case.rx_time(0, settle + 4))
    case.control(GLOBAL, CLEAR, 0)
    for line in (1500, 3000, 4500):
        case.at(case.rx_time(0, line))
        for ensemble in range(3):
            case.read(ensemble, STATE)
        case.read(1, DELAY)
        case.read(GLOBAL, REJECTED)
    case.at(case.rx_time(0, lines - tail + 6))
    for ensemble in range(3):
        case.read(ensemble, UNDERRUNS)
    for address in (BUSY_LO, BUSY_HI, OUTPUTS_LO, OUTPUTS_HI):
        last = case.read(GLOBAL, address)
    case.marker(last + 40, 4)
    case.end(case.rx_time(2, lines - 1) + 20)


def run_stalls(case):
    lines = 1700
    rng = case.rng
    case.stall_allowance = 30
    settings = {
        0: {"delay": 8, "latency": 0, "phase": 56, "exponent": 15, "taps": random_taps(rng, 4096), "rx": 2047},
        1: {"delay": 1 + smallest_margin(case.lanes), "latency": 1, "phase": 30, "exponent": 14,
            "taps": random_taps(rng, 2048), "rx": 2047},
        2: {"delay": 40, "latency": 3, "phase": 12, "exponent": 12, "taps": random_taps(rng, 512), "rx": 2047},
    }
    first = (20, 720, 721)
    word_types = [marks(first[ensemble], 1000) for ensemble in range(3)]
    for ensemble in range(3):
        case.samples(ensemble, range(lines), table(rng, lines, 2047), word_types[ensemble])
    start(case)
    for ensemble, setting in settings.items():
        case.configure(ensemble, setting["delay"], setting["exponent"])
        case.load_taps(ensemble, setting["taps"])
    enables = {0: case.control(0, CTRL, 1)}
    case.at(case.rx_time(0, 300))
    case.control(GLOBAL, CLEAR, 0)
    case.at(case.rx_time(0, 640))
    case.read(0, UNDERRUNS)

    # all three ensembles, ensemble 1 at the smallest supported D - T
    case.at(case.rx_time(1, 680) - 150)
    enables[1] = case.control(1, CTRL, 1)
    enables[2] = case.control(2, CTRL, 1)
    case.at(case.rx_time(0, 900))
    case.control(GLOBAL, CLEAR, 0)
    case.at(case.rx_time(0, lines - 10))
    for ensemble in range(3):
        case.read(ensemble, UNDERRUNS)

    for ensemble, setting in settings.items():
        base = case.first_line_after(ensemble, enables[ensemble])
        jitter = newest_jitter(case, ensemble, base, setting["delay"], 7)
        case.reference(ensemble, range(lines), table(rng, lines, 2047), word_types[ensemble],
                       setting["latency"], setting["phase"], jitter)
    tap_words_at_control_rate(case, lines)


def tap_words_at_control_rate(case, first_line):
    # Ensembles 1 and 2 run at the smallest supported D - T on bank 1, while the host loads
    # the taps of the disabled ensemble 0 with a control word in every cycle without a sample.
    lines = first_line + 700
    rng = case.rng
    margin = smallest_margin(case.lanes)
    latency = 4
    mark_lines = {1: first_line + 20, 2: first_line + 21}
    for ensemble in range(3):
        word_type = marks(mark_lines.get(ensemble, lines), 1000)
        case.samples(ensemble, range(first_line, lines), table(rng, lines, 2047), word_type)
        if ensemble in mark_lines:
            case.reference(ensemble, range(first_line, lines), table(rng, lines, 2047), word_type,
                           latency, 50)
    case.at(case.rx_time(0, first_line - 4))
    for ensemble in range(3):
        case.control(ensemble, CTRL, 0)
    for ensemble in (1, 2):
        case.control(ensemble, DELAY, latency + margin)
        case.control(ensemble, CTRL, 1)
    case.at(case.rx_time(0, first_line + 60))
    case.control(GLOBAL, CLEAR, 0)

    # A set into bank 0, which no group reads, then one into bank 1, which is read, eight
    # times at different phases of the groups.
    for repeat in range(8):
        case.at(case.rx_time(0, first_line + 80 + 60 * repeat) + 7 * repeat)
        case.load_taps(0, random_taps(rng, 32767), dense=True)
        case.load_taps(0, random_taps(rng, 32767), swap=False, dense=True)
        case.control(0, SWAP, 0, dense=True)
    case.control(0, TAP_READ, 59)
    case.control(0, TAP_READ, 0x100 | 59)
    case.at(case.rx_time(0, lines - 10))
    for ensemble in (1, 2):
        case.read(ensemble, UNDERRUNS)
    case.read(GLOBAL, REJECTED)
    case.end(case.rx_time(2, lines - 1) + 20)


def run_presence(case):
    lines = 700
    rng = case.rng
    lanes = case.lanes
    settings = {
        0: {"delay": 8, "latency": 1, "phase": 50, "exponent": 15, "taps": random_taps(rng, 4096)},
        1: {"delay": 40, "latency": 0, "phase": 6, "exponent": 15, "taps": random_taps(rng, 4096)},
    }
    first = {0: 130, 1: 20}
    word_types = {ensemble: marks(first[ensemble], 5712) for ensemble in settings}
    for ensemble in settings:
        case.samples(ensemble, range(lines), table(rng, lines, 2047), word_types[ensemble])
    case.samples(2, range(lines), table(rng, lines, 2047), lambda line: 0)
    start(case)
    for ensemble, setting in settings.items():
        case.configure(ensemble, setting["delay"], setting["exponent"])
        case.load_taps(ensemble, setting["taps"])

    # Ensemble 1 is enabled first, so its reference indices run ahead of those of ensemble 0.
    # Its groups begin on the same lines, so each waits behind a group of ensemble 0.
    enables = {1: case.control(1, CTRL, 1)}
    line = first[0] - 15
    while (line - case.first_line_after(1, enables[1])) % lanes:
        line += 1
    case.at(case.rx_time(0, line - 1) + 4)
    enables[0] = case.control(0, CTRL, 1)
    if case.first_line_after(0, enables[0]) != line:
        raise SystemExit("presence: ensemble 0 is not enabled ahead of line %d" % line)
    case.at(case.rx_time(0, first[0] + 60))
    case.control(GLOBAL, CLEAR, 0)
    case.at(case.rx_time(0, lines - 10))
    for ensemble in settings:
        case.read(ensemble, UNDERRUNS)
    case.read(0, STATE)
    case.end(case.rx_time(2, lines - 1) + 20)

    # With D - T = 7, a phase of 50 cycles and 20 to 36 more on the newest sample, every
    # group of ensemble 0 stalls on its newest sample.
    setting = settings[0]
    base = case.first_line_after(0, enables[0])
    jitter = newest_jitter(case, 0, base, setting["delay"], 17, 20)
    case.reference(0, range(lines), table(rng, lines, 2047), word_types[0], setting["latency"],
                   setting["phase"], jitter)
    newest = [case.rx_time(0, line) + round(setting["latency"] * PERIOD) + setting["phase"] + jitter(line)
              for line in range(first[0] + 8, lines)
              if (line - base - (lanes - 1 - setting["delay"])) % lanes == 0]

    # Ensemble 1 sends the four reference samples that end each of its groups as a burst in
    # the four cycles before the late word of ensemble 0, so they are written while it waits.
    ref = table(rng, lines, 2047)
    phase = settings[1]["phase"]
    base = case.first_line_after(1, enables[1])
    line = base + lanes - settings[1]["delay"] % lanes
    while case.rx_time(1, line + lanes - 1) + phase < newest[0] - lanes * PERIOD:
        line += lanes
    sent = {}
    for cycle in newest:
        if line + lanes > lines:
            break
        for slot in range(lanes):
            sent[line + slot] = cycle - lanes + slot
        line += lanes
    for number in range(line):
        cycle = sent.get(number, case.rx_time(1, number) + phase)
        if cycle in case.ref:
            raise SystemExit("presence: reference words of ensembles 0 and 1 meet at %d" % cycle)
        case.ref[cycle] = (1, word_types[1](number)) + tuple(sat(part, 12) for part in ref(number))


def run_rounding(case):
    lines = 700
    rng = case.rng
    zero = [(0, 0)] * TAPS

    def taps(entries):
        result = list(zero)
        for k, value in entries.items():
            result[k] = value
        return result

    settings = {
        0: {"delay": 8, "latency": 0, "phase": 7, "exponent": 0,
            "taps": taps({0: (1, 0), 3: (0, 1), 10: (-1, 1)})},
        1: {"delay": 20, "latency": 2, "phase": 25, "exponent": 1,
            "taps": taps({0: (1, 0), 1: (0, -1), 7: (1, 1), 59: (-1, 0)})},
        2: {"delay": 33, "latency": 5, "phase": 40, "exponent": 15,
            "taps": taps({0: (16384, 0), 2: (0, 16384), 5: (-16384, 16384), 31: (16384, -16384)})},
    }
    extremes = [2047, -2048, -2047, 2046, 0, 1, -1]

    def rx_value(line):
        return tuple(rng.choice(extremes) if rng.random() < 0.25 else rng.randint(-2048, 2047)
                     for part in range(2))

    for ensemble, setting in settings.items():
        values = [rx_value(line) for line in range(lines)]
        word_type = marks(12 + ensemble, 5712)
        case.samples(ensemble, range(lines), lambda line, values=values: values[line], word_type)
        ref = [rx_value(line) for line in range(lines)]
        case.reference(ensemble, range(lines), lambda line, ref=ref: ref[line], word_type,
                       setting["latency"], setting["phase"])
    start(case)
    enable_all(case, settings)
    case.at(case.rx_time(0, 120))
    case.control(GLOBAL, CLEAR, 0)
    case.at(case.rx_time(0, lines - 8))
    for ensemble in range(3):
        case.read(ensemble, UNDERRUNS)
    case.end(case.rx_time(2, lines - 1) + 20)


def run_startup(case):
    lines = 1500
    rng = case.rng
    frame = 400
    settings = {
        0: {"delay": 96, "latency": 20, "phase": 10, "exponent": 15, "taps": random_taps(rng, 4096), "rx": 2047},
        1: {"delay": 8, "latency": 0, "phase": 5, "exponent": 15, "taps": random_taps(rng, 4096), "rx": 2047},
    }
    first = (30, 33, 36)
    fir_traffic(case, lines, settings, first, frame)
    start(case)
    for ensemble in (0, 1):
        case.configure(ensemble, settings[ensemble]["delay"], settings[ensemble]["exponent"])
        case.load_taps(ensemble, settings[ensemble]["taps"])

    # ensemble 0 enabled just after its mark has left, with the reference mark still in flight
    case.at(case.rx_time(0, first[0]) + 6)
    case.control(0, CTRL, 1)
    case.read(0, STATE)
    case.at(case.rx_time(0, first[0]) + round(20 * PERIOD) + 40)
    case.read(0, STATE)
    case.at(case.rx_time(1, first[1] + frame) - 300)
    case.control(1, CTRL, 1)
    case.at(case.rx_time(0, first[0] + frame + 60))
    case.read(0, STATE)
    case.read(1, STATE)

    # both again with the delays exchanged, over a history that holds old samples
    case.at(case.rx_time(0, first[0] + 2 * frame + 200))
    case.control(0, CTRL, 0)
    case.control(1, CTRL, 0)
    case.control(0, DELAY, 8)
    case.control(1, DELAY, 96)
    case.control(0, CTRL, 1)
    case.control(1, CTRL, 1)
    case.at(case.rx_time(0, lines - 8))
    case.read(0, STATE)
    case.read(1, STATE)
    enables_after_alignment(case, lines)


def enables_after_alignment(case, first_line):
    # Ensembles 1 and 2 run at the smallest supported D - T with their receive samples one
    # cycle apart and the latest reference phase, while ensemble 0 is enabled again and again.
    # Its mark is the L-th sample after each enable, so one of its groups is due at once when
    # the mark returns and aligns it.
    lines = first_line + 600
    rng = case.rng
    lanes = case.lanes
    latency = 3
    case.offset_from = first_line
    case.offsets = {1: 0, 2: 1, 0: 37}
    mark_lines = {1: first_line + 20, 2: first_line + 21}
    values = {ensemble: table(rng, lines, 2047) for ensemble in range(3)}
    for ensemble in (1, 2):
        word_type = marks(mark_lines[ensemble], 1000)
        case.samples(ensemble, range(first_line, lines), values[ensemble], word_type)
        case.reference(ensemble, range(first_line, lines), table(rng, lines, 2047), word_type,
                       latency, 56)
    case.samples(0, range(first_line, lines), values[0], lambda line: 0)

    case.at(case.rx_time(0, first_line - 4))
    for ensemble in range(3):
        case.control(ensemble, CTRL, 0)
    for ensemble in range(3):
        delay = latency + smallest_margin(lanes) if ensemble else 10
        case.configure(ensemble, delay, 15)
        case.load_taps(ensemble, random_taps(rng, 4096))
    for ensemble in (1, 2):
        case.control(ensemble, CTRL, 1)
    case.at(case.rx_time(1, first_line + 40))
    case.control(GLOBAL, CLEAR, 0)

    mark_set = set()
    cycle = case.rx_time(1, first_line + 50)
    while cycle < case.rx_time(0, lines - 20):
        case.at(cycle)
        case.control(0, CTRL, 0)
        enable = case.control(0, CTRL, 1)
        mark_set.add(case.first_line_after(0, enable) + lanes - 1)
        cycle = enable + rng.randint(300, 600)
    for line in mark_set:
        time = case.rx_time(0, line)
        case.rx[time] = (0, 1) + case.rx[time][2:]
    word_type = lambda line: int(line in mark_set)
    case.reference(0, range(first_line, lines), table(rng, lines, 2047), word_type, 0, 8)

    case.at(case.rx_time(0, lines - 10))
    for ensemble in (1, 2):
        case.read(ensemble, UNDERRUNS)
    case.end(case.rx_time(0, lines - 1) + 20)


def run_silent(case):
    lines = 2000
    rng = case.rng
    lanes = case.lanes
    frame = 800
    settings = {
        0: {"delay": 40, "latency": 3, "phase": 11, "exponent": 15, "taps": random_taps(rng, 4096), "rx": 2047},
        1: {"delay": 48, "latency": 2, "phase": 23, "exponent": 15, "taps": random_taps(rng, 4096), "rx": 2047},
        2: {"delay": 60, "latency": 5, "phase": 37, "exponent": 15, "taps": random_taps(rng, 4096), "rx": 2047},
    }
    first = (30, 31, 32)
    word_types = [marks(first[ensemble], frame) for ensemble in range(3)]
    for ensemble in range(3):
        case.samples(ensemble, range(lines), table(rng, lines, 2047), word_types[ensemble])
    start(case)
    for ensemble, setting in settings.items():
        case.configure(ensemble, setting["delay"], setting["exponent"])
        case.load_taps(ensemble, setting["taps"])
    enables = {ensemble: case.control(ensemble, CTRL, 1) for ensemble in range(3)}
    case.at(case.rx_time(0, 150))
    case.control(GLOBAL, CLEAR, 0)

    # The first stop ends on the newest sample of a group, so no group stalls and the
    # other ensembles keep their full margin. The second stop ends on a second-newest
    # sample, so one group stalls until it is abandoned.
    base = case.first_line_after(1, enables[1])
    delay = settings[1]["delay"]
    stop = 900
    while (stop - base - (lanes - 1 - delay)) % lanes:
        stop += 1
    missing = 80
    second_stop = 1760
    while (second_stop - base - (lanes - 2 - delay)) % lanes:
        second_stop += 1
    case.notes.append("ensemble 1 silent after lines %d and %d" % (stop, second_stop))
    case.at(case.rx_time(1, stop + missing - 5) + 25)
    for ensemble in range(3):
        case.read(ensemble, UNDERRUNS)

    # ensemble 2 disabled just after a group has started, enabled again
    base2 = case.first_line_after(2, enables[2])
    line = 1100
    while (line - base2) % lanes:
        line += 1
    case.at(case.rx_time(2, line) + 5)
    case.control(2, CTRL, 0)
    case.at(case.rx_time(2, line + 100))
    case.control(2, CTRL, 1)

    case.at(case.rx_time(0, first[0] + 2 * frame + 80))
    case.control(GLOBAL, CLEAR, 0)
    case.at(case.rx_time(1, second_stop - 5) + 25)
    for ensemble in range(3):
        case.read(ensemble, UNDERRUNS)
    case.at(case.rx_time(0, lines - 8))
    for ensemble in range(3):
        case.read(ensemble, UNDERRUNS)
    case.read(1, STATE)
    case.end(case.rx_time(2, lines - 1) + 20)

    for ensemble in range(3):
        setting = settings[ensemble]
        ref = table(rng, lines, 2047)
        if ensemble == 1:
            kept = [line for line in range(lines)
                    if not stop < line <= stop + missing and line <= second_stop]
        else:
            kept = range(lines)
        case.reference(ensemble, kept, ref, word_types[ensemble], setting["latency"], setting["phase"])


def run_config(case):
    lines = 2100
    rng = case.rng
    settings = {
        0: {"delay": 8, "latency": 0, "phase": 30, "exponent": 15, "taps": random_taps(rng, 4096), "rx": 2047},
        1: {"delay": 24, "latency": 1, "phase": 12, "exponent": 15, "taps": random_taps(rng, 32767), "rx": 2047},
        2: {"delay": 40, "latency": 3, "phase": 44, "exponent": 14, "taps": random_taps(rng, 2048), "rx": 2047},
    }
    first = (20, 1700, 21)
    fir_traffic(case, lines, settings, first, 5712)
    start(case)

    # register writes and readback while disabled
    values = {0: (17, 3, 2, 100, 0x1234, 5), 1: (55, 9, 7, 4000, 0xFFFE, 63), 2: (96, 15, 15, 1, 0, 33)}
    for ensemble, (delay, exponent, step, length, threshold, tap) in values.items():
        case.control(ensemble, DELAY, delay)
        case.control(ensemble, EXPONENT, exponent | 0x10)
        case.control(ensemble, STEP, step)
        case.control(ensemble, MON_LENGTH, length)
        case.control(ensemble, MON_THRESHOLD, threshold)
        case.control(ensemble, TAP_ADDR, tap)
    case.control(GLOBAL, MEM_ADDR, 0x5A)
    case.control(GLOBAL, REFRESH_LIMIT, 77)
    case.control(0, DELAY, 7)
    case.control(1, DELAY, 97)
    case.control(2, DELAY, 0)
    for ensemble in range(3):
        for address in (CTRL, DELAY, EXPONENT, STEP, MON_LENGTH, MON_THRESHOLD, TAP_ADDR,
                        TAP_DATA_LO, TAP_DATA_HI, SWAP, TAP_READ, 0x0B, STATE, UNDERRUNS,
                        OVERRUNS, MON_POWER, PEAK, 0x15):
            case.read(ensemble, address)
    for address in (ROTATION, MEM_ADDR, MEM_DATA_LO, MEM_DATA_HI, READ, REFRESH_LIMIT, CLEAR, 0x07,
                    ENGINE, REJECTED, STATUS_LOST):
        case.read(GLOBAL, address)

    # Every register again, after one more write of an unchanged value and in two adjacent
    # cycles, so that a bit that toggles on each write or in each cycle shows in one reading.
    def read_twice(tag, address):
        cycle = case.cursor
        while not (case.free(cycle) and case.free(cycle + 1)):
            cycle += 1
        case.at(cycle)
        for repeat in range(2):
            if case.read(tag, address) != cycle + repeat:
                raise SystemExit("config: the two reads are not in adjacent cycles")

    for ensemble, (delay, exponent, step, length, threshold, tap) in values.items():
        case.control(ensemble, MON_THRESHOLD, threshold)
        for address in (CTRL, DELAY, EXPONENT, STEP, MON_LENGTH, MON_THRESHOLD, TAP_ADDR, UNDERRUNS,
                        OVERRUNS):
            read_twice(ensemble, address)
    case.control(GLOBAL, REFRESH_LIMIT, 77)
    for address in (ROTATION, MEM_ADDR, REFRESH_LIMIT, REJECTED, STATUS_LOST):
        read_twice(GLOBAL, address)

    for ensemble in range(3):
        case.control(ensemble, MON_LENGTH, 0)
        case.control(ensemble, MON_THRESHOLD, 0xFFFF)
    case.control(GLOBAL, REFRESH_LIMIT, 5625)
    case.control(GLOBAL, CLEAR, 0)

    # pattern writes: accepted, refused with rotation on and idle engine
    case.control(GLOBAL, MEM_ADDR, 0)
    case.control(GLOBAL, MEM_DATA_LO, 0x1111)
    case.control(GLOBAL, MEM_DATA_HI, 0x2222)
    case.control(GLOBAL, ROTATION, 1)
    case.control(GLOBAL, MEM_DATA_LO, 0x3333)
    case.control(GLOBAL, MEM_DATA_HI, 0x4444)
    case.read(GLOBAL, ENGINE)
    case.control(GLOBAL, ROTATION, 0)
    case.read(GLOBAL, ENGINE)
    case.read(GLOBAL, MEM_ADDR)
    case.read(GLOBAL, REJECTED)

    # ensembles 0 and 2 running
    for ensemble in (0, 2):
        case.configure(ensemble, settings[ensemble]["delay"], settings[ensemble]["exponent"])
        case.load_taps(ensemble, settings[ensemble]["taps"])
        case.control(ensemble, CTRL, 1)
    case.configure(1, settings[1]["delay"], settings[1]["exponent"])

    # refused while enabled
    case.at(case.rx_time(0, 200))
    for address, data in ((DELAY, 40), (EXPONENT, 3), (STEP, 2), (TAP_ADDR, 9), (TAP_DATA_LO, 5),
                          (TAP_DATA_HI, 6), (SWAP, 0)):
        case.control(0, address, data)
    case.read(GLOBAL, REJECTED)
    case.read(0, STATE)
    case.read(0, DELAY)

    # refused pattern write with the engine armed on ensemble 0
    case.at(case.rx_time(0, 260))
    case.control(GLOBAL, ROTATION, 1)
    case.read(GLOBAL, ENGINE)
    case.control(GLOBAL, MEM_DATA_LO, 0x5555)
    case.control(GLOBAL, MEM_DATA_HI, 0x6666)
    case.at(case.cursor + 30)
    case.control(GLOBAL, ROTATION, 0)
    case.at(case.cursor + 30)
    case.read(GLOBAL, REJECTED)
    case.read(GLOBAL, MEM_ADDR)

    # Older taps of ensemble 1 in both banks, bank 0 active. Bank 1 is read by ensembles 0
    # and 2, so its tap words keep the rate that is always taken.
    paced = (TAP_WRITE_WAIT + 1) // 2
    case.load_taps(1, random_taps(rng, 32767), gap=paced)
    case.load_taps(1, random_taps(rng, 32767))

    # tap load of ensemble 1 into bank 1 while ensembles 0 and 2 run
    case.at(case.rx_time(0, 300))
    case.load_taps(1, settings[1]["taps"], swap=False, gap=paced)
    case.at(case.cursor + 300)
    for k in range(TAPS):
        case.control(1, TAP_READ, 0x100 | k, gap=40)
    case.at(case.cursor + 300)

    # the active bank keeps the older taps
    for k in range(0, TAPS, 5):
        case.control(1, TAP_READ, k, gap=300)
    case.at(case.cursor + 300)
    for k in range(0, TAPS, 7):
        case.control(0, TAP_READ, k, gap=300)
    case.at(case.cursor + 300)
    case.read(GLOBAL, REJECTED)
    case.control(1, SWAP, 0)
    case.control(1, TAP_READ, 0)
    case.control(1, TAP_READ, 59, gap=300)
    case.read(1, STATE)
    case.at(case.rx_time(1, first[1]) - 400)
    case.control(1, CTRL, 1)

    case.at(case.rx_time(0, lines - 6))
    for ensemble in range(3):
        case.read(ensemble, STATE)
    case.read(GLOBAL, REJECTED)
    case.end(case.rx_time(2, lines - 1) + 20)


def run_reset(case):
    lines = 1400
    rng = case.rng
    frame = 300
    settings = {
        0: {"delay": 8, "latency": 0, "phase": 14, "exponent": 15, "taps": random_taps(rng, 4096), "rx": 2047},
        1: {"delay": 40, "latency": 3, "phase": 29, "exponent": 13, "taps": random_taps(rng, 1024), "rx": 2047},
        2: {"delay": 96, "latency": 20, "phase": 45, "exponent": 15, "taps": random_taps(rng, 4096), "rx": 2047},
    }
    first = (20, 21, 22)
    fir_traffic(case, lines, settings, first, frame)
    start(case)
    enable_all(case, settings)
    case.control(0, MON_LENGTH, 0)

    def reset_near(line, length, ensemble):
        # rst_n falls three cycles after a sample, so that its cancelled sample has left. The block
        # still takes the sample presented at the first edge with rst_n low and loses it at the
        # clear. Samples are presented in the reset and in the two edges after it, and a control
        # word in the third, where the block must ignore them.
        cycle = case.rx_time(ensemble, line) + 3
        release = cycle + length
        if any(step in case.rx for step in range(cycle - 2, release + 4)):
            raise SystemExit("reset: no room around the reset")
        for step in (cycle, release, release + 1):
            word = (2, 0) + random_complex(rng, 2047)
            case.rx[step] = word
            case.ref.setdefault(step, word)
        return cycle, release

    # first reset at the minimum length, then an access at the first accepted edge
    cycle, release = reset_near(480, 2, 1)
    case.at(cycle - 40)
    case.read(1, DELAY)
    case.marker(cycle - 2, 2)
    case.reset(cycle, 2)
    case.rx[release + 2] = control_fields(1, DELAY, 50)
    case.marker(release + 3, 3)
    case.rx[release + 3] = control_fields(GLOBAL, READ, (1 << 8) | DELAY)
    case.cursor = release + 4
    case.read(0, STATE)
    case.read(GLOBAL, REJECTED)
    for ensemble, setting in settings.items():
        case.configure(ensemble, setting["delay"], setting["exponent"])
        case.control(ensemble, SWAP, 0)
        case.control(ensemble, CTRL, 1)

    # second reset, with a read taken at the second edge with rst_n low and lost at the clear
    cycle, release = reset_near(900, 3, 0)
    case.rx[cycle + 1] = control_fields(GLOBAL, READ, (GLOBAL << 8) | REJECTED)
    case.marker(cycle - 2, 2)
    case.reset(cycle, 3)
    case.rx[release + 2] = control_fields(0, DELAY, 60)
    case.marker(release + 3, 3)
    case.rx[release + 3] = control_fields(0, DELAY, 40)
    case.cursor = release + 4
    case.read(0, DELAY)
    for ensemble, setting in settings.items():
        if ensemble:
            case.configure(ensemble, setting["delay"], setting["exponent"])
        else:
            case.control(0, EXPONENT, setting["exponent"])
            case.control(0, DELAY, setting["delay"])
        case.control(ensemble, SWAP, 0)
        case.control(ensemble, CTRL, 1)
    case.at(case.rx_time(0, lines - 8))
    for ensemble in range(3):
        case.read(ensemble, STATE)
    case.end(case.rx_time(2, lines - 1) + 20)


def run_missed(case):
    lines = 1500
    rng = case.rng
    limit = 8
    window = 4096 * limit
    case.samples(0, range(lines), table(rng, lines, 2047), lambda line: int(line in (1000,)))
    case.samples(1, range(lines), table(rng, lines, 2047), lambda line: int(line in (640, 700)))
    case.samples(2, range(lines), table(rng, lines, 2047), lambda line: 0)
    start(case)
    case.control(GLOBAL, REFRESH_LIMIT, limit)
    for ensemble in range(3):
        case.control(ensemble, CTRL, 1)

    # reason 1 for ensemble 0 (no mark), ensemble 1 armed next
    case.at(case.rx_time(0, 20))
    armed = case.control(GLOBAL, ROTATION, 1)
    case.at(armed + 100)
    case.read(GLOBAL, ENGINE)
    case.read(0, STATE)
    case.at(armed + window + 200)
    case.read(GLOBAL, ENGINE)

    # reason 3 for ensemble 1 (a second mark inside the capture), ensemble 2 armed next
    case.at(case.rx_time(1, 700) + 200)
    case.read(GLOBAL, ENGINE)

    # reason 2 for ensemble 2, ensemble 0 armed next
    case.at(case.rx_time(1, 760))
    disabled = case.control(2, CTRL, 0)
    case.at(disabled + 100)
    case.read(GLOBAL, ENGINE)

    # reason 1 for ensemble 0 with its mark seen and the capture short of the limit
    rearmed = disabled + 1
    case.at(rearmed + window + 200)
    case.read(GLOBAL, ENGINE)

    # reason 4 for ensemble 1
    case.at(case.cursor + 2000)
    case.control(GLOBAL, ROTATION, 0)
    case.at(case.cursor + 30)
    case.read(GLOBAL, ENGINE)
    case.read(GLOBAL, REJECTED)
    if case.rx_time(0, 1000) > rearmed + window - 2000:
        raise SystemExit("missed: the mark of ensemble 0 comes too late")
    case.end(case.cursor + 100)


def run_refresh(case):
    rng = case.rng
    bits, words, memory = pattern_memory(rng)
    frame = 5712
    first = 40
    lines = first + frame + 420
    delay, latency, exponent, step = 40, 5, 6, 0

    # The symbol starts 300 samples into the capture, so the direct path lies at index 300 of
    # the impulse response and the peak search passes many lower indices after it.
    lead = 300
    channel = {0: 0.30 + 0.10j, 1: -0.15 + 0.20j, 2: 0.08 - 0.05j, 3: 0.04j}
    symbol = reference_symbol(bits, 300)

    direct = []
    for line in range(lines):
        offset = line - first
        if offset >= 0 and offset % frame < 2656:
            direct.append(0)
        elif offset >= 0 and offset % frame < SKIP + CAPTURE:
            direct.append(symbol[(offset % frame - SKIP - lead) % 512])
        else:
            direct.append(complex(rng.gauss(0, 300), rng.gauss(0, 300)))
    direct = [complex(round(value.real), round(value.imag)) for value in numpy.array(direct, complex)]
    received = []
    for line in range(lines):
        value = direct[line]
        for k, gain in channel.items():
            if line - delay - k >= 0:
                value += gain * direct[line - delay - k]
        received.append((round(value.real), round(value.imag)))
    transmitted = [(int(value.real), int(value.imag)) for value in direct]

    target = [(0, 0)] * TAPS
    for k, gain in channel.items():
        target[k] = (round(gain.real * 2 ** exponent), round(gain.imag * 2 ** exponent))
    initial = [(round(0.4 * h_i) + rng.randint(-2, 2), round(0.4 * h_q) + rng.randint(-2, 2))
               for h_i, h_q in target]

    others = {
        1: {"delay": 8, "latency": 0, "phase": 52, "exponent": 15, "taps": random_taps(rng, 4096)},
        2: {"delay": 96, "latency": 20, "phase": 17, "exponent": 13, "taps": random_taps(rng, 1024)},
    }
    word_type = marks(first, frame)
    case.samples(0, range(lines), lambda line: received[line], word_type)
    once = {ensemble: (lambda line, mark=first + ensemble: int(line == mark)) for ensemble in others}
    for ensemble in others:
        case.samples(ensemble, range(lines), table(rng, lines, 2047), once[ensemble])

    start(case, words)
    case.configure(0, delay, exponent, step)
    case.load_taps(0, initial)
    for ensemble, setting in others.items():
        case.configure(ensemble, setting["delay"], setting["exponent"])
        case.load_taps(ensemble, setting["taps"])
    enable = case.control(0, CTRL, 1)
    enables = {ensemble: case.control(ensemble, CTRL, 1) for ensemble in others}

    jitter = newest_jitter(case, 0, case.first_line_after(0, enable), delay, 7)
    case.reference(0, range(lines), lambda line: transmitted[line], word_type, latency, 9, jitter)
    for ensemble, setting in others.items():
        jitter = newest_jitter(case, ensemble, case.first_line_after(ensemble, enables[ensemble]),
                               setting["delay"], 7)
        case.reference(ensemble, range(lines), table(rng, lines, 2047), once[ensemble],
                       setting["latency"], setting["phase"], jitter)
    if case.first_line_after(0, enable) > first - 8:
        raise SystemExit("refresh: the setup runs into the first frame mark")
    case.at(case.rx_time(0, first) - 300)
    case.control(GLOBAL, ROTATION, 1)

    last = case.rx_time(0, first + SKIP + CAPTURE - 1)
    case.marker(last, 1)
    case.at(last + 8100)
    case.read(0, STATE)
    case.read(0, PEAK)
    case.read(GLOBAL, ENGINE)
    flip_line = first + frame
    case.at(case.rx_time(0, flip_line + 60))
    case.read(0, STATE)
    for k in range(TAPS):
        case.control(0, TAP_READ, k, gap=40)
    case.at(case.cursor + 300)
    case.read(0, PEAK)
    case.refresh_target = (target, initial)
    direct_phases(case, bits, lines)


# Direct path angle, loop delay, echo lag, echo angle and symbol lead of each refresh.
PHASE_REFRESHES = [(0, 12, 5, 30, 0), (90, 40, 17, -70, 300), (180, 25, 33, 145, 100), (270, 60, 0, 250, 450)]


def direct_phases(case, bits, start_line):
    """Four refreshes with zero active taps, each on a phase reference symbol times c and an echo
    times c g at D + k0, c at 0, 90, 180 and 270 degrees, and all 60 shadow taps read back."""
    rng = case.rng
    symbol = reference_symbol(bits, 300)
    # Rotation resumes with ensemble 2, since the one armed after the first refresh was 1.
    order = [2, 0, 1, 2]
    # The tap reads of one refresh fall into the skip of the next, except before the last,
    # whose ensemble is enabled again after them.
    first_mark = start_line + 90
    marks_at = [first_mark]
    for gap in (150, 150, 500):
        marks_at.append(marks_at[-1] + SKIP + CAPTURE + gap)
    lines = marks_at[-1] + SKIP + CAPTURE + 300
    values = {ensemble: {} for ensemble in range(3)}
    for number, (theta, delay, lag, phi, lead) in enumerate(PHASE_REFRESHES):
        direct = complex(math.cos(math.radians(theta)), math.sin(math.radians(theta)))
        echo = 0.5 * complex(math.cos(math.radians(phi)), math.sin(math.radians(phi)))
        raw = [direct * (symbol[(u - lead) % 512] + echo * symbol[(u - lead - delay - lag) % 512])
               for u in range(CAPTURE)]
        scale = 2000 / max(max(abs(v.real), abs(v.imag)) for v in raw)
        base = marks_at[number] + SKIP
        for u, value in enumerate(raw):
            values[order[number]][base + u] = (int(round(value.real * scale)), int(round(value.imag * scale)))
    for ensemble in range(3):
        own = [marks_at[number] for number in range(len(order)) if order[number] == ensemble]
        noise = table(rng, lines, 20)
        case.samples(ensemble, range(start_line, lines),
                     lambda line, ensemble=ensemble: values[ensemble].get(line, noise(line)),
                     lambda line, own=own: int(line in own))
    if case.cursor > case.rx_time(0, start_line + 30):
        raise SystemExit("refresh: the first part runs into the direct-path refreshes")

    case.at(case.rx_time(0, start_line + 30))
    case.control(GLOBAL, ROTATION, 0)
    for ensemble in range(3):
        case.control(ensemble, CTRL, 0)
    for ensemble in range(3):
        delay = PHASE_REFRESHES[order.index(ensemble)][1]
        case.configure(ensemble, delay, 0, 0)
        case.load_taps(ensemble, [(0, 0)] * TAPS)
    for ensemble in range(3):
        case.control(ensemble, CTRL, 1)
    case.control(GLOBAL, ROTATION, 1)
    if case.cursor > case.rx_time(0, first_mark - 10):
        raise SystemExit("refresh: the setup runs into the first direct-path mark")

    for number, ensemble in enumerate(order):
        last = case.rx_time(ensemble, marks_at[number] + SKIP + CAPTURE - 1)
        case.marker(last, 1)
        case.at(last + 8100)
        case.read(ensemble, PEAK)
        for k in range(TAPS):
            case.control(ensemble, TAP_READ, 0x100 | k, gap=40)
        if number == 2:
            # Every ensemble now has a flip pending, so ensemble 2 is enabled again for the last one.
            delay = PHASE_REFRESHES[3][1]
            case.control(2, CTRL, 0)
            case.control(2, DELAY, delay)
            case.control(2, CTRL, 1)
        if number + 1 < len(order) and case.cursor > case.rx_time(order[number + 1], marks_at[number + 1] + 1000):
            raise SystemExit("refresh: the tap reads run into the next direct-path capture")
        if number == 2 and case.cursor > case.rx_time(2, marks_at[3] - 10):
            raise SystemExit("refresh: the last direct-path refresh is armed after its mark")
    case.at(case.cursor + 300)
    case.read(GLOBAL, ENGINE)
    case.end(case.rx_time(2, lines - 1) + 20)
    case.phase_order = order


def check_phases(case, model):
    # The step at the echo's lag must point along g whatever the phase of the direct path.
    records = model.refresh_results[1:]
    if [record["ensemble"] for record in records] != case.phase_order:
        raise SystemExit("refresh: direct-path refreshes of ensembles %s" % [r["ensemble"] for r in records])
    angles = []
    for record, (theta, delay, lag, phi, lead) in zip(records, PHASE_REFRESHES):
        if record["word"] is None or record["peak"] != lead:
            raise SystemExit("refresh: direct path at %d degrees gives no refresh or a peak off %d" % (theta, lead))
        steps = [complex(s_r - a_r, s_i - a_i) for (s_r, s_i), (a_r, a_i) in zip(record["shadow"], record["active"])]
        sizes = [abs(step) for step in steps]
        echo = complex(math.cos(math.radians(phi)), math.sin(math.radians(phi)))
        turn = math.degrees(math.atan2((steps[lag] * echo.conjugate()).imag, (steps[lag] * echo.conjugate()).real))
        if sizes.index(max(sizes)) != lag or abs(turn) > 20:
            raise SystemExit("refresh: direct path at %d degrees steps tap %d by %s, %.0f degrees off g"
                             % (theta, lag, steps[lag], turn))
        angles.append("%d:%+.0f" % (theta, turn))
    case.notes.append("step against g %s" % " ".join(angles))


def run_peak_tie(case):
    rng = case.rng
    bits, words, memory = pattern_memory(rng)
    first = 40
    lines = first + SKIP + CAPTURE + 260
    delay, step = 16, 1
    symbol = reference_symbol(bits, 260)
    active = random_taps(rng, 300)
    base = [symbol[(u - 1) % 512] + symbol[(u - 128) % 512] for u in range(CAPTURE)]
    for attempt in range(20000):
        dither = random.Random(attempt)
        window = [(int(round(v.real)) + dither.randint(-1, 1), int(round(v.imag)) + dither.randint(-1, 1))
                  for v in base]
        peak, shadow, cir = refresh_chain(fold(window), memory, active, delay, step)
        power = [c_r * c_r + c_i * c_i for c_r, c_i in cir]
        if power[1] == power[128] == max(power) and sorted(power)[-3] < power[1]:
            break
    else:
        raise SystemExit("peak_tie: no exact tie found")
    if peak != 1:
        raise SystemExit("peak_tie: the tie does not resolve to index 1")
    case.notes.append("tie found at attempt %d, power %d" % (attempt, power[1]))
    rx = table(rng, lines, 1500)
    values = {first + SKIP + u: window[u] for u in range(CAPTURE)}
    case.samples(0, range(lines), lambda line: values.get(line, rx(line)), lambda line: int(line == first))
    case.samples(1, range(lines), table(rng, lines, 2047), lambda line: 0)
    case.samples(2, range(lines), table(rng, lines, 2047), lambda line: 0)

    start(case, words)
    case.configure(0, delay, 0, step)
    case.load_taps(0, active)
    case.control(0, CTRL, 1)

    # Three reads ahead of it put the refresh-done word in entry 3 of the status queue.
    for address in (DELAY, STEP, STATE):
        case.read(0, address)
    case.at(case.rx_time(0, first) - 300)
    case.control(GLOBAL, ROTATION, 1)
    last = case.rx_time(0, first + SKIP + CAPTURE - 1)
    case.marker(last, 1)
    case.at(last + 8100)
    case.read(0, PEAK)
    case.read(0, STATE)
    for k in range(TAPS):
        case.control(0, TAP_READ, 0x100 | k, gap=40)
    case.at(case.cursor + 300)
    case.read(GLOBAL, ENGINE)
    flip_behind_reads(case, lines)


def flip_behind_reads(case, lines):
    """A frame mark and the first reference of ensemble 0 set off the pending bank flip, and the
    flip word is queued behind read responses that a busy output link holds back."""
    rng = case.rng
    lanes = case.lanes
    mark = case.first_line_after(0, case.cursor + 300)
    while mark % lanes:
        mark += 1
    total = mark + 4 * lanes + 40
    case.samples(0, range(lines, total), table(rng, total, 1500), lambda line: 0)
    case.samples(0, [mark], lambda line: random_complex(rng, 1500), lambda line: 1)
    for ensemble in (1, 2):
        case.samples(ensemble, range(lines, total), table(rng, total, 2047), lambda line: 0)
    case.reference(0, range(mark, total), table(rng, total, 2047), lambda line: int(line == mark), 1, 10)
    case.end(case.rx_time(2, total - 1) + 20)

    # The flip word arises in a window that a first pass gives. From 80 cycles before it,
    # samples of the disabled ensemble 1 fill every receive cycle that no read takes, so only
    # the reads' own cycles let status words out. Two reads in a row leave two responses
    # waiting, and each later read lets one out and adds one, so the entries take turns at
    # holding a waiting word while a response is written. The last response waits in entry 4
    # until the flip word is queued behind it.
    flips = [record for record in case.build().status if record.address == 0x83]
    if len(flips) != 1:
        raise SystemExit("peak_tie: %d bank-flip words instead of one" % len(flips))
    flip = flips[0]
    reads = [flip.low - 80, flip.low - 79]
    while reads[-1] + 6 <= flip.low - 10:
        reads.append(reads[-1] + 6)
    ahead = sum(1 for record in case.model.status if record.low < reads[0])
    for count in range((4 - ahead - len(reads) + 1) % 8):
        case.read(0, DELAY)
    for cycle in range(reads[0], flip.high + 12):
        if case.rx.get(cycle, (None,))[0] == 0:
            if cycle in reads:
                raise SystemExit("peak_tie: a read meets a sample of ensemble 0")
            continue
        if cycle in reads:
            case.rx[cycle] = control_fields(GLOBAL, READ, DELAY)
        else:
            case.rx[cycle] = (1, 0) + random_complex(rng, 2047)
            case.sample_cycles.add(cycle)
    model = case.build()
    queued = [record for record in model.status if record.low <= flip.low]
    if len(queued) % 8 != 6 or queued[-2].address != DELAY or queued[-1].address != 0x83:
        raise SystemExit("peak_tie: the flip word does not follow a read response in entry 4")


def run_monitor(case):
    rng = case.rng
    lines = 4000
    frames = {0: (700, 15), 1: (900, 16), 2: (600, 17)}
    lengths = {0: 200, 1: 600, 2: 2000}
    thresholds = {0: 500, 1: 1200, 2: 1500}
    loud = {0: (1, 0, 1, 1, 0), 1: (0, 1, 1, 1), 2: (1, 1, 0, 1, 0, 1)}
    taps = random_taps(rng, 40)
    for ensemble in range(3):
        length, start_line = frames[ensemble]

        def level(line, ensemble=ensemble, length=length, start_line=start_line):
            if line < start_line:
                return 120
            frame = (line - start_line) // length
            pattern = loud[ensemble]
            return 650 if pattern[frame % len(pattern)] else 120

        values = [random_complex(rng, level(line)) for line in range(lines)]
        word_type = marks(start_line, length)
        case.samples(ensemble, range(lines), lambda line, values=values: values[line], word_type)
        if ensemble == 0:
            case.reference(0, range(lines), table(rng, lines, 2047), word_type, 2, 19)
    start(case)
    case.configure(0, 20, 15)
    case.load_taps(0, taps)
    enables = {}
    for ensemble in range(3):
        case.control(ensemble, MON_LENGTH, lengths[ensemble])
        case.control(ensemble, MON_THRESHOLD, thresholds[ensemble])
        enables[ensemble] = case.control(ensemble, CTRL, 1)
    actions = []
    for ensemble in range(3):
        length, start_line = frames[ensemble]
        for frame in range(1, 6):
            line = start_line + frame * length - 30
            if line < lines - 10:
                actions.append((case.rx_time(ensemble, line), ensemble, MON_POWER))
    actions.append((case.rx_time(1, 16 + 2 * 900 + 700), 1, MON_THRESHOLD))

    # One-sample windows on ensemble 0 from its last mark. The length is written right after
    # the last sample of a group, when every estimate of the ensemble is settled.
    base = case.first_line_after(0, enables[0])
    line = 15 + 4 * 700 + 300
    while (line - base) % case.lanes != case.lanes - 1:
        line += 1
    actions.append((case.rx_time(0, line) + 1, 0, MON_LENGTH))
    actions.append((case.rx_time(0, 15 + 5 * 700 + 20), 0, MON_POWER))
    for cycle, ensemble, address in sorted(actions):
        case.at(cycle)
        if address == MON_THRESHOLD:
            case.control(1, MON_THRESHOLD, 4000)
        if address == MON_LENGTH:
            case.control(0, MON_LENGTH, 1)
            case.control(0, MON_THRESHOLD, 0)
        case.read(ensemble, address)
    case.at(case.rx_time(0, lines - 8))
    for ensemble in range(3):
        case.read(ensemble, MON_POWER)
    case.end(case.rx_time(2, lines - 1) + 20)


def check_convergence(case, model):
    target, initial = case.refresh_target
    shadow = model.refresh_results[0]["shadow"]

    def error(taps):
        return math.sqrt(sum((a - b) ** 2 + (c - d) ** 2 for (a, c), (b, d) in zip(taps, target)))
    before = error(initial)
    after = error(shadow)
    if not after < 0.8 * before:
        raise SystemExit("refresh: tap error %.1f before and %.1f after the refresh" % (before, after))
    case.notes.append("tap error %.1f to %.1f" % (before, after))


def check_counters(model):
    counters = [record for record in model.status if record.tag == GLOBAL and record.address in
                (BUSY_LO, BUSY_HI, OUTPUTS_LO, OUTPUTS_HI)]
    if len(counters) != 4 or any(record.value is None for record in counters):
        raise SystemExit("workload: the busy and output counters are not exact at the reads")
    busy = (counters[1].value << 16) | counters[0].value
    outputs = (counters[3].value << 16) | counters[2].value
    if busy != outputs // model.lanes * (60 + model.lanes):
        raise SystemExit("workload: %d busy cycles for %d outputs" % (busy, outputs))


def check_tie(model):
    cir = model.refresh_results[0]["cir"]
    power = sorted((c_r * c_r + c_i * c_i, n) for n, (c_r, c_i) in enumerate(cir))
    if power[-1][0] != power[-2][0] or {power[-1][1], power[-2][1]} != {1, 128}:
        raise SystemExit("peak_tie: the captured response has no tie at 1 and 128")
    if model.refresh_results[0]["peak"] != 1:
        raise SystemExit("peak_tie: the peak is not the lower index")


BUILDERS = {"workload": run_workload, "refresh": run_refresh, "stalls": run_stalls,
            "rounding": run_rounding, "startup": run_startup, "silent": run_silent,
            "config": run_config, "reset": run_reset, "missed": run_missed,
            "peak_tie": run_peak_tie, "monitor": run_monitor, "presence": run_presence}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", default=RUNS)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--out", default=HERE)
    arguments = parser.parse_args()
    total = 0
    for name in arguments.runs:
        case = Case(name, arguments.lanes, arguments.seed)
        BUILDERS[name](case)
        model = case.build()
        if name == "refresh":
            check_convergence(case, model)
            check_phases(case, model)
        if name == "peak_tie":
            check_tie(model)
        if name == "workload":
            check_counters(model)
        figures = case.write(arguments.out)
        total += figures["cycles"]
        print("%-9s %8d cycles %6d samples (%d loose) %4d status (%d loose) %3d alarm lines %s"
              % (name, figures["cycles"], figures["samples"], figures["loose"], figures["status"],
                 figures["loose_status"], figures["alarms"], " ".join(case.notes)))
    print("total %d cycles" % total)


if __name__ == "__main__":
    main()
