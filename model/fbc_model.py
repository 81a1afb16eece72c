import math
from collections import deque

TAPS = 60
POINTS = 512
REGION = 170
SKIP = 3160
CAPTURE = 2048
REFRESH_DEADLINE = 8000
REFRESH_FOLD = 5        # last captured sample on out_* to the transform start
REFRESH_PASS = 524      # 128 butterflies of four cycles and 12 cycles of pipeline
REFRESH_PEAK_PASS = 532
REFRESH_UPDATE = 213    # 60 taps through the multiplier and the ring of four
REFRESH_LATENCY = REFRESH_FOLD + 9 * REFRESH_PASS + REFRESH_PEAK_PASS + REFRESH_UPDATE + 3
TAP_READ_WAIT = 125     # cycles allowed for a TAP_READ to find a free bank cycle
TAP_WRITE_WAIT = 62     # a tap word taken this many cycles after the last one is always taken
SKIP_MARGIN = 1         # cycles around an alignment in which a group's skip is not defined
READ_WAIT = 4
RESET_ASSERT = 2        # edges from the first edge with rst_n low to the one after which the registers clear
RESET_RELEASE = 3       # edges from the first edge with rst_n high to the first word taken
GROUP_ABANDON = 59
ACTIVITY_MARGIN = 4     # cycles around a group's eligibility and finish bounds


class ModelError(Exception):
    pass


# A tap word that may or may not have been written.
LOOSE_TAP = "loose"


# ARITHMETIC

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rhu(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def round_estimate(y, exponent):
    if exponent == 0:
        return y
    return (y + (1 << (exponent - 1)) - 1) >> exponent


def cancel_part(rx, y, exponent):
    return sat(rx - sat(round_estimate(y, exponent), 13), 12)


def fir_sum(taps, window):
    """window[k] is x[n - D - k]; both are lists of (i, q)."""
    y_i = 0
    y_q = 0
    for (h_i, h_q), (x_i, x_q) in zip(taps, window):
        y_i += h_i * x_i - h_q * x_q
        y_q += h_i * x_q + h_q * x_i
    return y_i, y_q


# TWIDDLES AND PATTERN

def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def twiddle_words():
    words = []
    for k in range(128):
        real = round_away(16384 * math.cos(2 * math.pi * k / POINTS))
        imag = round_away(-16384 * math.sin(2 * math.pi * k / POINTS))
        words.append(((real & 0xFFFF) << 16) | (imag & 0xFFFF))
    return words


def pattern_words(bits):
    """bits[c] = (b0, b1) for carrier c = 0..383, packed into words 128..151."""
    words = []
    for word in range(24):
        value = 0
        for slot in range(16):
            b0, b1 = bits[16 * word + slot]
            value |= b0 << (2 * slot)
            value |= b1 << (2 * slot + 1)
        words.append(value)
    return words


def carrier_of_bin(bin_number):
    if 1 <= bin_number <= 192:
        return bin_number - 1
    if 320 <= bin_number <= 511:
        return bin_number - 128
    return None


def bin_of_carrier(carrier):
    return carrier + 1 if carrier < 192 else carrier + 128


def bitrev9(value):
    result = 0
    for bit in range(9):
        result |= ((value >> bit) & 1) << (8 - bit)
    return result


def memory_word(memory, address):
    if address not in memory:
        raise ModelError("pattern memory word %d read before it was written" % address)
    return memory[address]


def twiddle(memory, k):
    if k < 128:
        word = memory_word(memory, k)
        return signed(word >> 16, 16), signed(word, 16)
    word = memory_word(memory, k - 128)
    return signed(word, 16), -signed(word >> 16, 16)


def pattern_bits(memory, carrier):
    word = memory_word(memory, 128 + carrier // 16)
    shift = 2 * (carrier % 16)
    return (word >> shift) & 1, (word >> (shift + 1)) & 1


# TRANSFORMS

def forward_transform(points, memory):
    x = list(points)
    half = POINTS // 2
    while half >= 1:
        for base in range(0, POINTS, 2 * half):
            for j in range(half):
                a_r, a_i = x[base + j]
                c_r, c_i = x[base + j + half]
                w_r, w_i = twiddle(memory, j * 256 // half)
                d_r = a_r - c_r
                d_i = a_i - c_i
                x[base + j] = (sat(rhu(a_r + c_r, 1), 16), sat(rhu(a_i + c_i, 1), 16))
                x[base + j + half] = (sat(rhu(d_r * w_r - d_i * w_i, 15), 16),
                                      sat(rhu(d_r * w_i + d_i * w_r, 15), 16))
        half //= 2
    return x


def pattern_multiply(points, memory):
    result = []
    for position, (x_r, x_i) in enumerate(points):
        carrier = carrier_of_bin(bitrev9(position))
        if carrier is None:
            result.append((0, 0))
            continue
        b0, b1 = pattern_bits(memory, carrier)
        p_r = 1 - 2 * b0
        p_i = 1 - 2 * b1
        result.append((sat(rhu(x_r * p_r + x_i * p_i, 1), 16),
                       sat(rhu(x_i * p_r - x_r * p_i, 1), 16)))
    return result


def inverse_transform(points, memory):
    x = list(points)
    half = 1
    while half < POINTS:
        for base in range(0, POINTS, 2 * half):
            for j in range(half):
                a_r, a_i = x[base + j]
                c_r, c_i = x[base + j + half]
                w_r, w_i = twiddle(memory, j * 256 // half)
                v_r = w_r
                v_i = -w_i
                t_r = c_r * v_r - c_i * v_i
                t_i = c_r * v_i + c_i * v_r
                x[base + j] = (sat(rhu(a_r * 16384 + t_r, 15), 16),
                               sat(rhu(a_i * 16384 + t_i, 15), 16))
                x[base + j + half] = (sat(rhu(a_r * 16384 - t_r, 15), 16),
                                      sat(rhu(a_i * 16384 - t_i, 15), 16))
        half *= 2
    return x


def peak_index(cir):
    best = -1
    peak = 0
    for n, (c_r, c_i) in enumerate(cir):
        power = c_r * c_r + c_i * c_i
        if power > best:
            best = power
            peak = n
    return peak


def peak_bits(point):
    """Smallest b >= 0 with -2^b <= part < 2^b for both parts of the peak."""
    return max(part if part >= 0 else -part - 1 for part in point).bit_length()


def referred_window(cir, peak, delay):
    """Window points times conj(cir[p]), rounded half up by b bits and saturated."""
    p_r, p_i = cir[peak]
    bits = peak_bits(cir[peak])
    window = []
    for k in range(TAPS):
        w_r, w_i = cir[(peak + delay + k) % POINTS]
        window.append((sat(rhu(w_r * p_r + w_i * p_i, bits), 16),
                       sat(rhu(w_i * p_r - w_r * p_i, bits), 16)))
    return window


def tap_update(active, cir, peak, delay, step):
    shadow = []
    for k, (v_r, v_i) in enumerate(referred_window(cir, peak, delay)):
        shadow.append((sat(active[k][0] + rhu(v_r, step), 16),
                       sat(active[k][1] + rhu(v_i, step), 16)))
    return shadow


def fold(capture):
    """capture holds the 2048 output samples after the skip, oldest first."""
    points = []
    for i in range(512):
        z_r = sum(capture[i + 512 * m][0] for m in range(4))
        z_i = sum(capture[i + 512 * m][1] for m in range(4))
        points.append((z_r, z_i))
    return points


def refresh_chain(points, memory, active, delay, step):
    spectrum = forward_transform(points, memory)
    product = pattern_multiply(spectrum, memory)
    cir = inverse_transform(product, memory)
    peak = peak_index(cir)
    return peak, tap_update(active, cir, peak, delay, step), cir


# BLOCK MODEL

class Sample:
    __slots__ = ("tag", "type", "rx", "time", "index", "word", "kind", "fate",
                 "omitted", "ordinal", "ensemble")

    def __init__(self, tag, word_type, rx, time):
        self.tag = tag
        self.type = word_type
        self.rx = rx
        self.time = time
        self.index = None
        self.word = None
        self.kind = None
        self.fate = None
        self.omitted = False
        self.ordinal = None
        self.ensemble = None


class Status:
    def __init__(self, low, high, source, tag, address, value, sequence):
        self.low = low
        self.high = high
        self.source = source
        self.tag = tag
        self.address = address
        self.value = value
        self.sequence = sequence


class Ensemble:
    def __init__(self, number):
        self.number = number
        self.bank = 0
        self.reset_registers()
        self.clear_runtime(0)

    def reset_registers(self):
        self.enable = False
        self.delay = 8
        self.exponent = 0
        self.step = 0
        self.mon_length = 0
        self.mon_threshold = 0xFFFF
        self.tap_addr = 0
        self.tap_low = 0
        self.bank = 0
        self.peak = 0
        self.peak_window = None
        self.mon_power_log = [(-1, 0)]
        self.underrun_log = []
        self.alarm = 0
        self.flip_pending = False
        self.flip_from = None
        self.flip_window = None
        self.pending_flip_window = None

    def clear_runtime(self, time):
        self.enable_time = time
        self.count = 0
        self.rx_times = {}
        self.aligned = False
        self.first_aligned = None
        self.align_time = None
        self.ref_index = None
        self.history = {}
        self.out_marks = []
        self.realigns = []
        self.groups = {}
        self.queue = deque()
        self.window_open = False
        self.window_count = 0
        self.window_sum = 0


class FbcModel:
    def __init__(self, lanes=4, stall_allowance=16, long_stalls=()):
        self.lanes = lanes
        self.stall_allowance = stall_allowance
        self.long_stalls = list(long_stalls)
        self.found_stalls = []
        self.tap_banks = [{}, {}]
        self.pattern = {}
        self.samples = []
        self.status = []
        self.alarm_events = []
        self.suspensions = []
        self.suspended_from = None
        self.sequence = 0
        self.refresh_results = []
        self.tap_writes = []
        self.activity = []
        self.counter_zero = [(0, "reset")]
        self.counter_reads = []
        # The testbench raises rst_n at edge -2 after power-up.
        self.reset_block(RESET_RELEASE - 2)

    # RESET

    def reset_block(self, time):
        self.ensembles = [Ensemble(e) for e in range(3)]
        self.rotation = 0
        self.mem_addr = 0
        self.mem_low = 0
        self.refresh_limit = 5625
        self.rejected = 0
        self.status_lost = 0
        self.tap_words = []
        self.accept_from = time
        self.engine = "idle"
        self.engine_ensemble = None
        self.engine_served = False
        self.candidate = 0
        self.arm_window = None
        self.done_window = None
        self.timeout_window = None
        self.capture_start = None
        self.capture = []
        self.refresh_result = None
        self.refresh_record = None

    def apply_reset(self, time, length):
        # The block runs on until the clear, so only the samples that would leave after it are lost.
        clear = time + RESET_ASSERT
        if length < 2:
            raise ModelError("reset at %d shorter than two cycles" % time)
        for ensemble in self.ensembles:
            if ensemble.alarm:
                raise ModelError("reset at %d while alarm %d is high" % (time, ensemble.number))
            if ensemble.enable:
                self.finish_groups(ensemble, clear)
                self.flush(ensemble)
        for sample in self.samples:
            if time <= sample.time < clear:
                sample.omitted = True
        if self.suspended_from is None or self.suspended_from > time - 2:
            raise ModelError("reset at %d without a code 2 marker at or before cycle %d" % (time, time - 2))
        banks = self.tap_banks
        pattern = self.pattern
        self.counter_zero.append((clear, "reset"))
        self.reset_block(time + length + RESET_RELEASE)
        self.tap_banks = banks
        self.pattern = pattern

    # STATUS

    def send(self, low, high, source, tag, address, value):
        self.sequence += 1
        self.status.append(Status(low, high, source, tag, address, value, self.sequence))

    # SAMPLE FATES

    def present_time(self, ensemble, index):
        if index < ensemble.first_aligned:
            return ensemble.align_time
        entry = ensemble.history.get(index)
        return None if entry is None else entry[2]

    def skipped(self, ensemble, group):
        """True when the scheduler skips the group after the first alignment, None when the
        cycle timing decides it."""
        if group == 0:
            return True
        t_slot = ensemble.rx_times[(group - 1) * self.lanes]
        if t_slot < ensemble.align_time - SKIP_MARGIN:
            return True
        if t_slot <= ensemble.align_time + SKIP_MARGIN:
            return None
        return False

    def group_fate(self, ensemble, group, last_time, final):
        lanes = self.lanes
        first = group * lanes
        t_first = ensemble.rx_times[first]
        if not ensemble.aligned or ensemble.align_time >= t_first:
            return "dead"
        skip = self.skipped(ensemble, group)
        if skip:
            return "dead"
        if skip is None:
            return "undefined"
        if group == 0:
            t_slot = ensemble.enable_time + 1
        else:
            t_slot = ensemble.rx_times[(group - 1) * lanes] + 1
        t_second = self.present_time(ensemble, first + lanes - 2 - ensemble.delay)
        if t_second is None or t_second + 1 >= t_first:
            return "dead"
        t_eligible = max(t_second + 1, ensemble.align_time + 1, t_slot)
        if t_eligible >= t_first:
            return "dead"
        t_newest = self.present_time(ensemble, first + lanes - 1 - ensemble.delay)
        if t_newest is None or t_newest > t_eligible + 100:
            # This group can start and stall until it is abandoned, delaying every other group.
            self.found_stalls.append((ensemble.number, t_eligible, t_first + 60 + lanes + GROUP_ABANDON))
        if t_newest is None or t_newest > t_first:
            if final:
                if t_newest is None or t_newest >= last_time:
                    return "dead"
                return "undefined"
            return None
        allowance = self.stall_allowance
        for number, low, high in self.long_stalls:
            if number != ensemble.number and low <= t_first and high >= t_eligible:
                allowance += GROUP_ABANDON
        need = 3 * (60 + lanes) + 8 + allowance
        finish = max(t_eligible + need, t_newest + 12 + allowance)
        if finish < t_first and t_newest - t_eligible <= 100:
            self.safe_finish = finish
            return "safe"
        # Between the two bounds the outcome depends on the scheduler's cycle timing, which is
        # not defined at sample level, so these words are checked by tag and type only.
        return "undefined"

    def estimate(self, ensemble, sample, bank):
        window = []
        nonzero = False
        for k in range(TAPS):
            index = sample.index - ensemble.delay - k
            if index < ensemble.first_aligned or index not in ensemble.history:
                window.append((0, 0))
            else:
                value = ensemble.history[index]
                window.append((value[0], value[1]))
                nonzero = nonzero or value[0] != 0 or value[1] != 0
        if not nonzero:
            return 0, 0
        taps = []
        for k in range(TAPS):
            word = self.tap_banks[bank].get((ensemble.number << 6) | k)
            if word is None:
                raise ModelError("ensemble %d uses tap %d of bank %d before it was written"
                                 % (ensemble.number, k, bank))
            if word == LOOSE_TAP:
                raise ModelError("ensemble %d uses tap %d of bank %d, which a tap word may not have written"
                                 % (ensemble.number, k, bank))
            taps.append(word)
        return fir_sum(taps, window)

    def realigned_window(self, ensemble, sample):
        newest = sample.index - ensemble.delay
        oldest = newest - TAPS + 1
        for low, high in ensemble.realigns:
            if newest >= low and oldest < high:
                return True
        return False

    def apply_fate(self, ensemble, sample, fate, bank):
        sample.fate = fate
        rx_i, rx_q = sample.rx
        if fate == "unaligned":
            sample.word = (rx_i, rx_q)
            sample.kind = 0
            return
        if fate == "dead":
            sample.word = (rx_i, rx_q)
            sample.kind = 0
            ensemble.underrun_log.append((sample.time + 1, 1))
            return
        y_i, y_q = self.estimate(ensemble, sample, bank)
        word = (cancel_part(rx_i, y_i, ensemble.exponent), cancel_part(rx_q, y_q, ensemble.exponent))
        if fate == "safe":
            sample.word = word
            sample.kind = 2 if self.realigned_window(ensemble, sample) else 0
            return
        ensemble.underrun_log.append((sample.time + 1, None))
        if word == (rx_i, rx_q) and not self.realigned_window(ensemble, sample):
            sample.word = word
            sample.kind = 0
        else:
            sample.word = word
            sample.kind = 2

    def resolve(self, ensemble, group, final, last_time):
        record = ensemble.groups[group]
        if record["fate"] is None:
            self.safe_finish = None
            fate = self.group_fate(ensemble, group, last_time, final)
            if fate is None:
                return
            record["fate"] = fate
            self.note_activity(ensemble, group, fate, self.safe_finish)
            record["bank"] = self.group_bank(ensemble, group, fate)
        for sample in record["entries"]:
            if sample.fate is None:
                self.apply_fate(ensemble, sample, record["fate"], record["bank"])

    def group_bank(self, ensemble, group, fate):
        first = group * self.lanes
        if ensemble.flip_from is not None and first >= ensemble.flip_from:
            if fate != "safe":
                raise ModelError("the flip group %d of ensemble %d is not computed in time"
                                 % (group, ensemble.number))
            t_first = ensemble.rx_times[first]
            low = max(self.present_time(ensemble, first + self.lanes - 2 - ensemble.delay) + 1,
                      ensemble.rx_times[(group - 1) * self.lanes] + 1)
            ensemble.bank ^= 1
            ensemble.flip_pending = False
            ensemble.flip_from = None
            ensemble.flip_window = (low, t_first)
            self.send(low, t_first, "refresh", ensemble.number, 0x83, ensemble.bank)
            if self.engine == "idle":
                self.arm(low, t_first)
        return ensemble.bank

    # ENGINE ACTIVITY

    def eligible_time(self, ensemble, group):
        if not ensemble.aligned or group == 0:
            return None
        lanes = self.lanes
        first = group * lanes
        t_slot = ensemble.rx_times.get((group - 1) * lanes)
        if t_slot is None or t_slot < ensemble.align_time - SKIP_MARGIN:
            return None
        t_slot += 1
        t_second = self.present_time(ensemble, first + lanes - 2 - ensemble.delay)
        if t_second is None:
            return None
        return max(t_second + 1, ensemble.align_time + 1, t_slot)

    def add_activity(self, ensemble, group, low, high, started):
        self.activity.append({"ensemble": ensemble.number, "group": group, "low": low, "high": high,
                              "started": started})

    def note_activity(self, ensemble, group, fate, finish):
        # A group that starts and completes adds exactly 60 + L busy cycles. The interval
        # bounds the cycles in which it can occupy the engine.
        margin = ACTIVITY_MARGIN
        t_first = ensemble.rx_times[group * self.lanes]
        t_eligible = self.eligible_time(ensemble, group)
        if t_eligible is None or t_eligible >= t_first + margin:
            return
        if fate == "safe":
            self.add_activity(ensemble, group, t_eligible - margin, finish + margin, True)
            return
        late = t_first + 4 * (60 + self.lanes) + 2 * GROUP_ABANDON
        self.add_activity(ensemble, group, t_eligible - margin, late, None)

    def note_stop(self, ensemble, time):
        # The group after the last received sample may be running when the ensemble stops.
        margin = ACTIVITY_MARGIN
        lanes = self.lanes
        for record in self.activity:
            if (record["ensemble"] == ensemble.number and record["started"]
                    and record["low"] <= time <= record["high"]):
                record["started"] = None
        if ensemble.count == 0:
            return
        group = (ensemble.count - 1) // lanes + 1
        t_eligible = self.eligible_time(ensemble, group)
        if t_eligible is None or t_eligible >= time + margin:
            return
        t_newest = self.present_time(ensemble, group * lanes + lanes - 1 - ensemble.delay)
        allowance = self.stall_allowance + GROUP_ABANDON * len(self.long_stalls)
        if t_newest is not None and t_newest - t_eligible <= 100:
            finish = max(t_eligible + 3 * (60 + lanes) + 8 + allowance, t_newest + 12 + allowance)
            if finish + margin < time:
                self.add_activity(ensemble, group, t_eligible - margin, finish + margin, True)
                return
        self.add_activity(ensemble, group, t_eligible - margin, time + margin, None)

    def completed_groups(self, time):
        """Groups completed between the last counter clear and the read, or None."""
        taken = time + 1
        zero, kind = max(entry for entry in self.counter_zero if entry[0] <= taken)
        count = 0
        for record in self.activity:
            if kind == "reset" and record["low"] < zero:
                continue
            if record["high"] < zero or record["low"] > taken + ACTIVITY_MARGIN:
                continue
            if record["started"] and record["low"] >= zero and record["high"] < taken:
                count += 1
                continue
            return None
        return count

    def counter_value(self, time, address):
        per_group = 60 + self.lanes if address in (0x11, 0x12) else self.lanes
        if address in (0x11, 0x13):
            self.counter_reads.append((time, address))

            def low_half():
                groups = self.completed_groups(time)
                return None if groups is None else (groups * per_group) & 0xFFFF
            return low_half
        # The high half is the one held by the last read of the low half since the last clear.
        zero = max(entry[0] for entry in self.counter_zero if entry[0] <= time + 1)
        held = [stamp for stamp, low in self.counter_reads if low == address - 1 and zero <= stamp < time]
        if not held:
            return 0

        def high_half():
            groups = self.completed_groups(held[-1])
            return None if groups is None else ((groups * per_group) >> 16) & 0xFFFF
        return high_half

    def finish_groups(self, ensemble, time):
        for group in sorted(ensemble.groups):
            record = ensemble.groups[group]
            if record["fate"] is None:
                last = max(sample.time for sample in record["entries"])
                self.resolve(ensemble, group, True, last)

    def flush(self, ensemble):
        while ensemble.queue and ensemble.queue[0].fate is not None:
            self.sink(ensemble, ensemble.queue.popleft())

    def require_flushed(self, ensemble, time, what):
        if ensemble.queue:
            raise ModelError("%s at %d while samples of ensemble %d are unresolved"
                             % (what, time, ensemble.number))

    # RECEIVE LINK

    def receive_sample(self, time, tag, word_type, rx):
        sample = Sample(tag, word_type, rx, time)
        self.samples.append(sample)
        ensemble = self.ensembles[tag]
        if not ensemble.enable:
            sample.word = rx
            sample.kind = 0
            sample.fate = "disabled"
            return
        sample.ensemble = tag
        sample.index = ensemble.count
        ensemble.count += 1
        ensemble.rx_times[sample.index] = time
        lanes = self.lanes
        group = sample.index // lanes
        if word_type == 1:
            ensemble.out_marks.append((time + 2, sample.index))
            if self.engine == "computing" and self.engine_ensemble == tag:
                raise ModelError("receive mark of ensemble %d at %d while its taps may be ready"
                                 % (tag, time))
            if ensemble.flip_pending and ensemble.flip_from is None:
                ensemble.flip_from = sample.index + 2 * lanes
        record = ensemble.groups.setdefault(group, {"fate": None, "bank": None, "entries": []})
        record["entries"].append(sample)
        ensemble.queue.append(sample)
        for old in [g for g in ensemble.groups if g < group - 2]:
            del ensemble.groups[old]
        if not ensemble.aligned or ensemble.align_time >= time:
            sample.fate = "unaligned"
            sample.word = rx
            sample.kind = 0
            if sample.index % lanes == 0:
                record["fate"] = "dead"
                record["bank"] = ensemble.bank
        else:
            final = sample.index % lanes == lanes - 1
            self.resolve(ensemble, group, final, time)
        self.flush(ensemble)

    def control(self, time, tag, address, data):
        if tag == 3:
            self.global_write(time, address, data)
            return
        ensemble = self.ensembles[tag]
        if address == 0x00:
            self.write_enable(time, ensemble, data & 1)
        elif address in (0x01, 0x02, 0x03, 0x06, 0x07, 0x08, 0x09):
            if ensemble.enable:
                self.reject()
                return
            if address == 0x01:
                if 8 <= data <= 96:
                    ensemble.delay = data
                else:
                    self.reject()
            elif address == 0x02:
                ensemble.exponent = data & 0xF
            elif address == 0x03:
                ensemble.step = data & 0xF
            elif address == 0x06:
                ensemble.tap_addr = data & 0x3F
            elif address == 0x07:
                ensemble.tap_low = data
            elif address == 0x08:
                self.tap_word(time, ensemble, (signed(data, 16), signed(ensemble.tap_low, 16)))
            else:
                ensemble.bank ^= 1
        elif address == 0x04:
            self.require_flushed(ensemble, time, "MON_LENGTH write")
            if ensemble.window_open:
                raise ModelError("MON_LENGTH of ensemble %d written in an open window" % tag)
            ensemble.mon_length = data & 0xFFF
            if ensemble.mon_length == 0 and ensemble.alarm:
                raise ModelError("monitor of ensemble %d switched off with its alarm high" % tag)
        elif address == 0x05:
            self.require_flushed(ensemble, time, "MON_THRESHOLD write")
            if ensemble.window_open:
                raise ModelError("MON_THRESHOLD of ensemble %d written in an open window" % tag)
            ensemble.mon_threshold = data
        elif address == 0x0A:
            self.tap_read(time, ensemble, data)

    def reject(self):
        if self.rejected is not None:
            self.rejected = min(self.rejected + 1, 0xFFFF)

    def bank_read(self, bank):
        """Whether an FIR group may read the bank in the next cycles."""
        for other in self.ensembles:
            if other.enable and other.aligned and (other.bank == bank or other.flip_pending):
                return True
        return False

    def tap_word(self, time, ensemble, word):
        # A TAP_DATA_HI is refused while the word of the last one taken still waits for its
        # bank. That word is written two cycles after it was taken when no group reads its bank,
        # and within TAP_WRITE_WAIT cycles in any case. In between, the outcome follows the
        # engine's cycle timing and is loose.
        taken = True
        for stamp, sure, blocked in reversed(self.tap_words):
            if time - stamp >= TAP_WRITE_WAIT:
                break
            if stamp == time - 1:
                taken = False if sure else None
                break
            if blocked:
                taken = None
                break
            if sure:
                break
        bank = ensemble.bank ^ 1
        if taken is False:
            self.reject()
            return
        blocked = self.bank_read(bank)
        self.tap_words.append((time, taken is True, blocked))
        if blocked:
            self.tap_writes.append((time + 3, time + 3 + TAP_WRITE_WAIT))
        else:
            self.tap_writes.append((time + 3, time + 3))
        if taken is True and ensemble.tap_addr is not None:
            self.tap_banks[bank][(ensemble.number << 6) | ensemble.tap_addr] = word
            ensemble.tap_addr = (ensemble.tap_addr + 1) & 0x3F
            return
        if taken is None:
            self.rejected = None
        if ensemble.tap_addr is None:
            for k in range(64):
                self.tap_banks[bank][(ensemble.number << 6) | k] = LOOSE_TAP
        else:
            self.tap_banks[bank][(ensemble.number << 6) | ensemble.tap_addr] = LOOSE_TAP
            ensemble.tap_addr = None

    def write_enable(self, time, ensemble, value):
        if value and not ensemble.enable:
            ensemble.enable = True
            ensemble.clear_runtime(time + 1)
            if self.engine == "idle":
                self.arm(time + 1, time + 1)
        elif not value and ensemble.enable:
            self.finish_groups(ensemble, time)
            self.flush(ensemble)
            self.require_flushed(ensemble, time, "disable")
            if ensemble.alarm:
                raise ModelError("ensemble %d disabled with its alarm high" % ensemble.number)
            self.note_stop(ensemble, time)
            ensemble.enable = False
            ensemble.window_open = False
            ensemble.flip_pending = False
            ensemble.flip_from = None
            if self.engine != "idle" and self.engine_ensemble == ensemble.number:
                self.check_settled(time, "disable of the served ensemble")
                self.missed(time + 1, time + 1, 2)

    def tap_read(self, time, ensemble, data):
        low = time + 1
        high = time + 1 + TAP_READ_WAIT
        windows = [ensemble.flip_window, ensemble.pending_flip_window]
        if self.engine == "computing" and self.engine_ensemble == ensemble.number:
            windows.append(self.done_window)
        for window in windows:
            if window and window[0] <= high and window[1] >= low:
                raise ModelError("TAP_READ of ensemble %d at %d meets a refresh update or flip"
                                 % (ensemble.number, time))
        bank = ensemble.bank ^ ((data >> 8) & 1)
        word = self.tap_banks[bank].get((ensemble.number << 6) | (data & 0x3F))
        if word is None:
            raise ModelError("TAP_READ of an unwritten tap at %d" % time)
        if word == LOOSE_TAP:
            self.send(low, high, "tap", ensemble.number, 0x90, None)
            self.send(low, high, "tap", ensemble.number, 0x91, None)
            return
        self.send(low, high, "tap", ensemble.number, 0x90, word[0] & 0xFFFF)
        self.send(low, high, "tap", ensemble.number, 0x91, word[1] & 0xFFFF)

    def global_write(self, time, address, data):
        if address == 0x00:
            value = data & 1
            if value and not self.rotation:
                self.rotation = 1
                if self.engine == "idle":
                    self.arm(time + 1, time + 1)
            elif not value and self.rotation:
                self.rotation = 0
                if self.engine != "idle":
                    self.check_settled(time, "rotation off")
                    self.missed(time + 1, time + 1, 4)
        elif address == 0x01:
            self.mem_addr = data & 0xFF
        elif address == 0x02:
            self.mem_low = data
        elif address == 0x03:
            self.check_settled(time, "pattern write")
            if self.rotation or self.engine != "idle":
                self.reject()
            else:
                self.pattern[self.mem_addr] = (data << 16) | self.mem_low
                self.mem_addr = (self.mem_addr + 1) & 0xFF
        elif address == 0x04:
            self.register_read(time, (data >> 8) & 3, data & 0xFF)
        elif address == 0x05:
            self.refresh_limit = data
        elif address == 0x06:
            self.counter_zero.append((time + 1, "clear"))
            for ensemble in self.ensembles:
                ensemble.underrun_log.append((time + 1, "clear"))
            self.rejected = 0
            self.status_lost = 0

    # REGISTER READS

    def register_read(self, time, tag, address):
        low = time + 1
        high = time + READ_WAIT
        if tag == 3:
            value = self.global_value(time, address)
        else:
            value = self.ensemble_value(time, self.ensembles[tag], address)
        self.send(low, high, "read", tag, address, value)

    def in_window(self, window, time, margin=3):
        return window is not None and window[0] - margin <= time <= window[1] + margin

    def engine_uncertain(self, time):
        return (self.in_window(self.done_window, time) or self.in_window(self.arm_window, time)
                or self.in_window(self.timeout_window, time))

    def global_value(self, time, address):
        if address == 0x00:
            return self.rotation
        if address == 0x01:
            return self.mem_addr
        if address == 0x05:
            return self.refresh_limit
        if address == 0x10:
            if self.engine_uncertain(time):
                return None
            busy = self.engine != "idle"
            if busy:
                return self.rotation | 2 | (self.engine_ensemble << 2)
            # Bits 3:2 of an idle engine are not defined once it has served an ensemble.
            if self.engine_served:
                return None
            return self.rotation
        if address in (0x11, 0x12, 0x13, 0x14):
            return self.counter_value(time, address)
        if address == 0x15:
            return self.rejected
        if address == 0x16:
            return self.status_lost
        return 0

    def ensemble_value(self, time, ensemble, address):
        if address == 0x00:
            return int(ensemble.enable)
        if address == 0x01:
            return ensemble.delay
        if address == 0x02:
            return ensemble.exponent
        if address == 0x03:
            return ensemble.step
        if address == 0x04:
            return ensemble.mon_length
        if address == 0x05:
            return ensemble.mon_threshold
        if address == 0x06:
            return ensemble.tap_addr
        if address == 0x10:
            if (self.engine_uncertain(time) or self.in_window(ensemble.flip_window, time)
                    or self.in_window(ensemble.pending_flip_window, time)):
                return None
            serving = self.engine != "idle" and self.engine_ensemble == ensemble.number
            return (int(ensemble.enable) | (ensemble.bank << 1) | (int(ensemble.flip_pending) << 2)
                    | (int(ensemble.aligned and ensemble.align_time <= time) << 3)
                    | (int(serving) << 4))
        if address == 0x11:
            log = ensemble.underrun_log
            return lambda: underrun_value(log, time)
        if address == 0x12:
            return 0
        if address == 0x13:
            log = ensemble.mon_power_log
            return lambda: mon_power_value(log, time)
        if address == 0x14:
            if self.in_window(ensemble.peak_window, time):
                return None
            return ensemble.peak
        return 0

    # REFERENCE LINK

    def reference(self, time, tag, word_type, value):
        if tag == 3 or word_type > 1:
            return
        ensemble = self.ensembles[tag]
        if not ensemble.enable:
            return
        for leave, index in ensemble.out_marks:
            if abs(leave - time) <= 2 and word_type == 1:
                raise ModelError("reference mark of ensemble %d at %d meets an output mark" % (tag, time))
        latest = None
        for leave, index in ensemble.out_marks:
            if leave < time:
                latest = index
        if not ensemble.aligned:
            if word_type != 1 or latest is None:
                return
            ensemble.aligned = True
            if ensemble.first_aligned is None:
                ensemble.first_aligned = latest
            ensemble.align_time = time
            index = latest
        else:
            index = ensemble.ref_index
            if word_type == 1 and latest != index:
                self.send(time, time + 2, "realign", tag, 0x82, (latest - index) & 0xFFFF)
                ensemble.realigns.append((min(latest, index), max(latest, index) + 1))
                index = latest
        lead_limit = REGION - (ensemble.delay + 59 + self.lanes)
        if index - ensemble.count > lead_limit - 1:
            raise ModelError("reference of ensemble %d leads by %d at %d"
                             % (tag, index - ensemble.count, time))
        ensemble.history[index] = (value[0], value[1], time)
        ensemble.ref_index = index + 1

    # REFRESH ENGINE

    def check_settled(self, time, what):
        if self.in_window(self.done_window, time) or self.in_window(self.timeout_window, time):
            raise ModelError("%s at %d falls inside an undefined refresh window" % (what, time))

    def arm(self, low, high):
        if not self.rotation:
            return
        for step in range(3):
            number = (self.candidate + step) % 3
            ensemble = self.ensembles[number]
            if ensemble.enable and not ensemble.flip_pending:
                self.engine = "armed"
                self.engine_ensemble = number
                self.engine_served = True
                self.arm_window = (low, high)
                limit = 4096 * self.refresh_limit
                self.timeout_window = (low + limit - 4, high + limit + 4)
                return

    def missed(self, low, high, reason):
        self.send(low, high, "refresh", self.engine_ensemble, 0x81, reason)
        self.candidate = (self.engine_ensemble + 1) % 3
        self.engine = "idle"
        self.timeout_window = None
        self.capture_start = None
        self.arm(low, high)

    def advance(self, time):
        if self.engine in ("armed", "capturing") and self.timeout_window is not None:
            low, high = self.timeout_window
            if time > high:
                self.missed(low, high, 1)
        if self.engine == "computing" and time > self.done_window[1]:
            self.finish_refresh()

    def finish_refresh(self):
        low, high = self.done_window
        ensemble = self.ensembles[self.engine_ensemble]
        peak, shadow = self.refresh_result
        bank = ensemble.bank ^ 1
        for k, word in enumerate(shadow):
            self.tap_banks[bank][(ensemble.number << 6) | k] = word
        ensemble.peak = peak
        ensemble.peak_window = (low, high)
        ensemble.flip_pending = True
        ensemble.flip_from = None
        ensemble.pending_flip_window = (low, high)
        self.send(low, high, "refresh", ensemble.number, 0x80, peak)
        self.refresh_record["word"] = self.status[-1]
        self.refresh_record = None
        self.candidate = (ensemble.number + 1) % 3
        self.engine = "idle"
        self.refresh_result = None
        self.arm(low, high)

    def refresh_sink(self, ensemble, sample):
        if self.engine_ensemble != ensemble.number or self.engine not in ("armed", "capturing"):
            return
        leave = sample.time + 2
        self.advance(leave)
        if self.engine not in ("armed", "capturing") or self.engine_ensemble != ensemble.number:
            return
        if self.engine == "armed":
            if sample.type != 1:
                return
            low, high = self.arm_window
            if leave < low - 2:
                return
            if leave <= high + 2:
                raise ModelError("output mark of ensemble %d at %d meets the arming" % (ensemble.number, leave))
            self.engine = "capturing"
            self.capture_start = sample.index
            self.capture = []
            return
        if sample.type == 1:
            self.missed(leave, leave + 2, 3)
            return
        offset = sample.index - self.capture_start
        if offset < SKIP:
            return
        if sample.kind != 0:
            raise ModelError("refresh capture of ensemble %d takes an undefined sample" % ensemble.number)
        self.capture.append(sample.word)
        if offset == SKIP + CAPTURE - 1:
            if self.in_window(self.timeout_window, leave):
                raise ModelError("capture end at %d meets the refresh limit" % leave)
            active = []
            for k in range(TAPS):
                word = self.tap_banks[ensemble.bank].get((ensemble.number << 6) | k)
                if word is None or word == LOOSE_TAP:
                    raise ModelError("refresh reads unwritten or loose active tap %d" % k)
                active.append(word)
            points = fold(self.capture)
            peak, shadow, cir = refresh_chain(points, self.pattern, active, ensemble.delay, ensemble.step)
            self.refresh_result = (peak, shadow)
            self.refresh_record = {"ensemble": ensemble.number, "end": leave, "peak": peak,
                                   "active": active, "shadow": shadow, "cir": cir, "points": points,
                                   "word": None, "leave": None, "exact": False}
            self.refresh_results.append(self.refresh_record)
            self.engine = "computing"
            self.timeout_window = None
            self.done_window = (leave + 1, leave + REFRESH_DEADLINE)

    # MONITOR

    def monitor_sink(self, ensemble, sample):
        if ensemble.mon_length == 0:
            return
        if sample.type == 1:
            if ensemble.window_open:
                self.close_window(ensemble, sample)
            ensemble.window_open = True
            ensemble.window_count = 0
            ensemble.window_sum = 0
        if not ensemble.window_open:
            return
        if sample.kind != 0 or ensemble.window_sum is None:
            ensemble.window_sum = None
        else:
            ensemble.window_sum += sample.word[0] ** 2 + sample.word[1] ** 2
        ensemble.window_count += 1
        if ensemble.window_count == ensemble.mon_length:
            self.close_window(ensemble, sample)
            ensemble.window_open = False

    def close_window(self, ensemble, sample):
        if ensemble.window_sum is None:
            raise ModelError("monitor window of ensemble %d holds an undefined sample" % ensemble.number)
        power = ensemble.window_sum >> 16
        alarm = int(power > ensemble.mon_threshold)
        ensemble.mon_power_log.append((sample.time + 2, min(power, 0xFFFF)))
        if alarm != ensemble.alarm:
            self.alarm_events.append((sample, ensemble.number, alarm))
            ensemble.alarm = alarm

    def sink(self, ensemble, sample):
        self.monitor_sink(ensemble, sample)
        self.refresh_sink(ensemble, sample)

    # MARKERS

    def marker(self, time, code):
        if code == 2:
            self.suspended_from = time
        elif code == 3:
            if self.suspended_from is None:
                raise ModelError("code 3 marker at %d without a code 2 marker" % time)
            self.suspensions.append((self.suspended_from, time))
            self.suspended_from = None

    # RUN

    def run(self, stimulus):
        """stimulus: (cycle, port, fields) with fields (tag, type, i, q), reset length or marker code."""
        reset_end = None
        last = None
        for cycle, port, fields in sorted(stimulus, key=lambda word: (word[0], word[1])):
            if last is not None and (cycle, port) == last:
                raise ModelError("two words on port %d at %d" % (port, cycle))
            last = (cycle, port)
            if port == 3:
                self.marker(cycle, fields)
                continue
            if port == 2:
                self.apply_reset(cycle, fields)
                reset_end = cycle + fields + RESET_RELEASE
                continue
            if cycle < self.accept_from or (reset_end is not None and cycle < reset_end):
                continue
            self.advance(cycle)
            tag, word_type, value_i, value_q = fields
            if port == 0:
                if word_type == 2:
                    address = (value_i >> 4) & 0xFF
                    data = ((value_i & 0xF) << 12) | (value_q & 0xFFF)
                    self.control(cycle, tag, address, data)
                elif word_type == 3 or tag == 3:
                    continue
                else:
                    self.receive_sample(cycle, tag, word_type, (signed(value_i, 12), signed(value_q, 12)))
            else:
                self.reference(cycle, tag, word_type, (signed(value_i, 12), signed(value_q, 12)))
        end = last[0] if last else 0
        for ensemble in self.ensembles:
            if ensemble.enable:
                self.finish_groups(ensemble, end)
                self.flush(ensemble)
                self.note_stop(ensemble, end)
        if self.suspended_from is not None:
            self.suspensions.append((self.suspended_from, end + 1))
        return self.finish()

    def finish(self):
        for sample in self.samples:
            leave = sample.time + 2
            for start, stop in self.suspensions:
                if start <= leave < stop:
                    sample.omitted = True
        expected = [sample for sample in self.samples if not sample.omitted]
        for ordinal, sample in enumerate(expected):
            sample.ordinal = ordinal
        for record in self.refresh_results:
            if record["word"] is not None:
                self.predict_refresh_word(record)
        status = self.order_status()
        alarms = []
        value = 0
        for sample, number, alarm in sorted(self.alarm_events, key=lambda event: event[0].time):
            if sample.ordinal is None:
                raise ModelError("alarm change at an omitted sample")
            new = (value & ~(1 << number)) | (alarm << number)
            if new != value:
                alarms.append((sample.ordinal, new))
                value = new
        return expected, status, alarms

    def predict_refresh_word(self, record):
        # The word leaves REFRESH_LATENCY cycles after the last captured sample, or in the first
        # cycle after that without a sample. That is exact only while nothing of higher priority
        # takes a tap bank during the update and no earlier status word can still wait.
        busy = {sample.time + 2 for sample in self.samples}
        earliest = record["end"] + REFRESH_LATENCY
        leave = earliest
        while leave in busy:
            leave += 1
        update_low = earliest - 3 - REFRESH_UPDATE - ACTIVITY_MARGIN
        update_high = earliest - 3 + ACTIVITY_MARGIN
        exact = True
        for activity in self.activity:
            if activity["low"] <= update_high and activity["high"] >= update_low:
                exact = False
        for low, high in self.tap_writes:
            if low <= update_high and high >= update_low:
                exact = False
        for sample in self.samples:
            if sample.omitted and earliest <= sample.time + 2 <= leave:
                exact = False
        ahead = sorted((other for other in self.status if other is not record["word"] and other.low <= leave),
                       key=lambda other: (other.high, other.sequence))
        last = None
        for other in ahead:
            if other.source == "tap" and other.low <= update_high and other.high >= update_low:
                exact = False
            out = other.high + 4 if last is None else max(other.high + 4, last + 1)
            while out in busy:
                out += 1
            last = out
        if last is not None and last >= earliest - 1:
            exact = False
        record["leave"] = leave
        record["exact"] = exact

    def order_status(self):
        # Words of different sources must arise far apart, because their order is not defined.
        kept = []
        for record in self.status:
            inside = any(start <= record.low < stop for start, stop in self.suspensions)
            crossing = any(record.low < start <= record.high + 5 for start, stop in self.suspensions)
            if crossing:
                raise ModelError("status word 0x%02x of tag %d may leave around a code 2 marker"
                                 % (record.address, record.tag))
            if not inside:
                kept.append(record)
        kept.sort(key=lambda record: (record.low, record.sequence))
        for position, record in enumerate(kept):
            for other in kept[position + 1:]:
                if other.low > record.high + 3:
                    break
                if other.source != record.source:
                    raise ModelError("status words 0x%02x at %d..%d and 0x%02x at %d..%d have no defined order"
                                     % (record.address, record.low, record.high,
                                        other.address, other.low, other.high))
        for record in kept:
            if callable(record.value):
                record.value = record.value()
        return kept


def underrun_value(log, time):
    value = 0
    for stamp, delta in log:
        if stamp > time + 1:
            continue
        if delta == "clear":
            if abs(stamp - (time + 1)) <= 1:
                return None
            value = 0
        elif delta is None:
            value = None
        elif value is not None:
            value = min(value + 1, 0xFFFF)
    for stamp, delta in log:
        if delta != "clear" and time - 2 <= stamp <= time + 3:
            return None
    return value


def mon_power_value(log, time):
    value = 0
    for stamp, power in log:
        if stamp - 2 <= time + 1 <= stamp + 6:
            return None
        if stamp + 6 < time + 1:
            value = power
    return value


# FILE WORDS

def stimulus_word(cycle, port, fields):
    if port in (0, 1):
        tag, word_type, value_i, value_q = fields
        low = (tag << 28) | (word_type << 26) | ((value_i & 0xFFF) << 12) | (value_q & 0xFFF)
    else:
        low = fields & 0xFFFFFF
    return (cycle << 32) | (port << 30) | low


def control_fields(tag, address, data):
    return (tag, 2, ((address & 0xFF) << 4) | ((data >> 12) & 0xF), data & 0xFFF)


def expected_words(samples, status):
    sample_words = []
    for sample in samples:
        kind = 0 if sample.kind == 0 else 2
        word_i, word_q = sample.word
        sample_words.append((kind << 30) | (sample.tag << 28) | (sample.type << 26)
                            | ((word_i & 0xFFF) << 12) | (word_q & 0xFFF))
    status_words = []
    for record in status:
        value = 0 if record.value is None else record.value
        kind = 3 if record.value is None else 1
        status_words.append((kind << 30) | (record.tag << 28) | (2 << 26)
                            | ((record.address & 0xFF) << 16) | (value & 0xFFFF))
    return sample_words + status_words
