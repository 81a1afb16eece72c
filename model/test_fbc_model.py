#!/usr/bin/env python3
import math
import os
import random
import sys
from fractions import Fraction

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fbc_model import (REFRESH_LATENCY, FbcModel, ModelError, bin_of_carrier, bitrev9, cancel_part,
                       control_fields, fold, forward_transform, inverse_transform, pattern_multiply,
                       pattern_words, peak_index, refresh_chain, sat, twiddle_words)


def direct_output(rx, y, exponent):
    value = Fraction(rx * 2 ** exponent - y, 2 ** exponent)
    return sat(math.floor(value + Fraction(1, 2)), 12)


def memory(seed):
    rng = random.Random(seed)
    bits = [(rng.randrange(2), rng.randrange(2)) for carrier in range(384)]
    words = twiddle_words() + pattern_words(bits)
    return bits, dict(enumerate(words))


def symbol(bits, rms):
    spectrum = numpy.zeros(512, complex)
    for carrier, (b0, b1) in enumerate(bits):
        spectrum[bin_of_carrier(carrier)] = (1 - 2 * b0) + 1j * (1 - 2 * b1)
    values = numpy.fft.ifft(spectrum)
    return values * rms / numpy.sqrt(numpy.mean(values.real ** 2))


def to_points(values):
    return [(int(round(v.real)), int(round(v.imag))) for v in values]


# TESTS

def test_output_rounding():
    rng = random.Random(1)
    cases = [(3, 1, 1), (0, 1, 1), (0, -1, 1), (-2048, -(2 ** 40), 15), (2047, 2 ** 40, 0)]
    for exponent in range(16):
        for count in range(4000):
            rx = rng.randint(-2048, 2047)
            if count % 2:
                y = (rng.randint(-2 ** 20, 2 ** 20) << exponent) + (1 << exponent >> 1)
            else:
                y = rng.randint(-2 ** 34, 2 ** 34 - 1) >> rng.randint(0, 20)
            cases.append((rx, y, exponent))
    for rx, y, exponent in cases:
        block = cancel_part(rx, y, exponent)
        direct = direct_output(rx, y, exponent)
        assert block == direct, "rx %d y %d E %d gives %d, direct %d" % (rx, y, exponent, block, direct)
    assert cancel_part(3, 1, 1) == 3


def test_transforms_against_numpy():
    # Each radix-2 stage adds at most half a unit per part, and the later stages do not grow it.
    bound = 9 * 0.5 * math.sqrt(2) + 0.5
    bits, words = memory(2)
    rng = random.Random(3)
    for trial in range(3):
        points = [(rng.randint(-8191, 8191), rng.randint(-8191, 8191)) for i in range(512)]
        spectrum = forward_transform(points, words)
        natural = numpy.zeros(512, complex)
        for position, (x_r, x_i) in enumerate(spectrum):
            natural[bitrev9(position)] = x_r + 1j * x_i
        reference = numpy.fft.fft(numpy.array([a + 1j * b for a, b in points])) / 512
        error = numpy.max(numpy.abs(natural - reference))
        assert error < bound, "forward transform off by %.2f" % error

        product = pattern_multiply(spectrum, words)
        response = inverse_transform(product, words)
        product_natural = numpy.zeros(512, complex)
        for position, (y_r, y_i) in enumerate(product):
            product_natural[bitrev9(position)] = y_r + 1j * y_i
        reference = numpy.fft.ifft(product_natural)
        got = numpy.array([a + 1j * b for a, b in response])
        error = numpy.max(numpy.abs(got - reference))
        assert error < bound, "inverse transform off by %.2f" % error


def test_delta_through_refresh():
    bits, words = memory(4)
    shape = symbol(bits, 300)
    start, delay, tap, step = 5, 30, 7, 0
    capture = []
    for u in range(2048):
        value = shape[(u - start) % 512] + 0.25 * shape[(u - start - delay - tap) % 512]
        capture.append(value)
    active = [(100, -100)] * 60
    peak, shadow, cir = refresh_chain(fold(to_points(capture)), words, active, delay, step)
    assert peak == start, "peak at %d, expected %d" % (peak, start)
    change = [abs(complex(s[0] - a[0], s[1] - a[1])) for s, a in zip(shadow, active)]
    assert change.index(max(change)) == tap, "largest update at tap %d" % change.index(max(change))
    ratio = abs(complex(*cir[(start + delay + tap) % 512])) / abs(complex(*cir[start]))
    assert abs(ratio - 0.25) < 0.03, "echo to peak ratio %.3f" % ratio


def test_refresh_moves_taps_toward_channel():
    bits, words = memory(5)
    shape = symbol(bits, 300)
    delay, exponent, step = 40, 6, 0
    channel = {0: 0.30 + 0.10j, 1: -0.15 + 0.20j, 2: 0.08 - 0.05j, 3: 0.04j}
    target = [complex(round(channel.get(k, 0).real * 64), round(channel.get(k, 0).imag * 64))
              for k in range(60)]
    active = [0.4 * value for value in target]
    active = [(int(round(v.real)), int(round(v.imag))) for v in active]
    reference = to_points(shape)
    capture = []
    for u in range(2048):
        value = complex(*reference[u % 512])
        for k in range(60):
            residual = target[k] - complex(*active[k])
            x = complex(*reference[(u - delay - k) % 512])
            value += residual * x / 2 ** exponent
        capture.append(value)
    peak, shadow, cir = refresh_chain(fold(to_points(capture)), words, active, delay, step)

    def error(taps):
        return math.sqrt(sum(abs(complex(*tap) - goal) ** 2 for tap, goal in zip(taps, target)))
    before = error(active)
    after = error(shadow)
    assert peak == 0, "peak at %d" % peak
    assert after < 0.7 * before, "tap error %.1f before and %.1f after" % (before, after)


def test_step_follows_echo_for_any_direct_phase():
    bits, words = memory(9)
    shape = symbol(bits, 300)
    delay, lag = 20, 9
    echo = 0.5 * complex(math.cos(math.radians(40)), math.sin(math.radians(40)))
    active = [(0, 0)] * 60
    old_along = []
    for theta in (0, 90, 180, 270):
        direct = complex(math.cos(math.radians(theta)), math.sin(math.radians(theta)))
        capture = [direct * (shape[u % 512] + echo * shape[(u - delay - lag) % 512]) for u in range(2048)]
        scale = 2000 / max(max(abs(v.real), abs(v.imag)) for v in capture)
        peak, shadow, cir = refresh_chain(fold(to_points([v * scale for v in capture])), words, active, delay, 0)
        assert peak == 0, "direct path at %d degrees: peak at %d" % (theta, peak)
        step = complex(*shadow[lag])
        sizes = [abs(complex(*tap)) for tap in shadow]
        assert sizes.index(max(sizes)) == lag, "direct path at %d degrees: largest step at %d" % (theta, sizes.index(max(sizes)))
        assert (step * echo.conjugate()).real > 0, "direct path at %d degrees: step %s against g" % (theta, step)

        # The window referred to the peak's index alone turns with the direct path.
        unreferred = complex(*cir[(peak + delay + lag) % 512])
        old_along.append((unreferred * echo.conjugate()).real > 0)
    assert not all(old_along), "the window without the peak's value also follows g"


def test_peak_tie():
    cir = [(0, 0)] * 512
    cir[128] = (30, -40)
    cir[1] = (-50, 0)
    cir[300] = (0, 50)
    cir[2] = (48, 10)
    assert peak_index(cir) == 1, "peak %d" % peak_index(cir)
    cir[0] = (40, 30)
    assert peak_index(cir) == 0, "peak %d" % peak_index(cir)


def test_mark_in_flight():
    period = 58.59375
    delay, latency, phase = 8, 0, 20
    rng = random.Random(6)
    stimulus = []
    taps = [(rng.randint(-4096, 4096), rng.randint(-4096, 4096)) for k in range(60)]
    cycle = 0
    for address, data in [(0x01, delay), (0x02, 15), (0x06, 0)]:
        stimulus.append((cycle, 0, control_fields(0, address, data)))
        cycle += 1
    for h_i, h_q in taps:
        stimulus.append((cycle, 0, control_fields(0, 0x07, h_q & 0xFFFF)))
        stimulus.append((cycle + 1, 0, control_fields(0, 0x08, h_i & 0xFFFF)))
        cycle += 2
    stimulus.append((cycle, 0, control_fields(0, 0x09, 0)))

    lines = 900
    first_mark, second_mark = 10, 500
    times = [200 + int(line * period) for line in range(lines)]
    rx = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for line in range(lines)]
    ref = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for line in range(lines)]
    for line in range(lines):
        word_type = int(line in (first_mark, second_mark))
        stimulus.append((times[line], 0, (0, word_type) + rx[line]))
        stimulus.append((times[line] + round(latency * period) + phase, 1, (0, word_type) + ref[line]))
    # enable just after the first mark has left, read STATE after each reference mark
    stimulus.append((times[first_mark] + 5, 0, control_fields(0, 0x00, 1)))
    stimulus.append((times[first_mark + latency + 2] + 7, 0, control_fields(3, 0x04, 0x010)))
    stimulus.append((times[second_mark + latency + 2] + 7, 0, control_fields(3, 0x04, 0x010)))
    samples, status, alarms = FbcModel().run(stimulus)

    states = [record.value for record in status if record.address == 0x10]
    assert states == [0x3, 0xB], "STATE reads %s" % states
    base = first_mark + 1
    for sample in samples:
        if sample.index is None or sample.index < second_mark - base + delay + 70:
            continue
        n = sample.index
        y_i = y_q = 0
        for k in range(60):
            index = n - delay - k
            if index >= second_mark - base:
                x_i, x_q = ref[index + base]
                y_i += taps[k][0] * x_i - taps[k][1] * x_q
                y_q += taps[k][0] * x_q + taps[k][1] * x_i
        line = n + base
        expected = (cancel_part(rx[line][0], y_i, 15), cancel_part(rx[line][1], y_q, 15))
        assert sample.word == expected, "output %d is %s, expected %s" % (n, sample.word, expected)
        assert sample.kind == 0


def test_reset_edges():
    # rst_n is high from edge -2 after power-up, and low at edges 100 and 101 here, so words are
    # taken from edge 1 and again from edge 105.
    stimulus = [
        (0, 0, control_fields(0, 0x01, 20)),
        (1, 0, control_fields(0, 0x02, 5)),
        (10, 0, control_fields(3, 0x04, 0x001)),
        (30, 0, control_fields(3, 0x04, 0x002)),
        (98, 3, 2),
        (100, 2, 2),
        (104, 0, control_fields(0, 0x01, 50)),
        (105, 0, control_fields(0, 0x02, 7)),
        (106, 3, 3),
        (130, 0, control_fields(3, 0x04, 0x001)),
        (150, 0, control_fields(3, 0x04, 0x002)),
        (200, 3, 0),
    ]
    samples, status, alarms = FbcModel().run(stimulus)
    values = [(record.address, record.value) for record in status if record.address in (0x01, 0x02)]
    assert values == [(0x01, 8), (0x02, 5), (0x01, 8), (0x02, 7)], "reads give %s" % values


def test_busy_counter():
    period = 58.59375
    delay, latency, phase = 20, 1, 15
    rng = random.Random(7)
    stimulus = []
    cycle = 0
    for address, data in [(0x01, delay), (0x02, 15), (0x06, 0)]:
        stimulus.append((cycle, 0, control_fields(0, address, data)))
        cycle += 1
    for k in range(60):
        stimulus.append((cycle, 0, control_fields(0, 0x07, rng.randint(0, 0xFFFF))))
        stimulus.append((cycle + 1, 0, control_fields(0, 0x08, rng.randint(0, 0xFFFF))))
        cycle += 2
    stimulus.append((cycle, 0, control_fields(0, 0x09, 0)))
    stimulus.append((cycle + 1, 0, control_fields(0, 0x00, 1)))

    # traffic with two pauses of ten lines, a clear in the first and reads in both
    lines = 400
    pauses = set(range(150, 160)) | set(range(300, 310))
    times = [300 + int(line * period) for line in range(lines)]
    for line in range(lines):
        if line in pauses:
            continue
        word_type = int(line == 10)
        stimulus.append((times[line], 0, (0, word_type, rng.randint(0, 4095), rng.randint(0, 4095))))
        stimulus.append((times[line] + round(latency * period) + phase, 1,
                         (0, word_type, rng.randint(0, 4095), rng.randint(0, 4095))))

    def read(at, address):
        stimulus.append((at, 0, control_fields(3, 0x04, 0x300 | address)))
    read(times[100] + 20, 0x11)
    read(times[100] + 22, 0x12)
    read(times[157], 0x12)
    read(times[157] + 2, 0x11)
    stimulus.append((times[157] + 4, 0, control_fields(3, 0x06, 0)))
    read(times[308], 0x11)
    read(times[308] + 2, 0x13)
    read(times[308] + 4, 0x12)
    model = FbcModel()
    samples, status, alarms = model.run(stimulus)

    values = [record.value for record in status if record.tag == 3]
    assert values[0] is None and values[1] is None, "reads in traffic give %s" % values[:2]
    assert values[2] is None, "BUSY_HI after an inexact BUSY_LO gives %s" % values[2]

    # Each pause lets one more group run ahead of its first sample, so the groups computed
    # between the clear and the read are as many as the first samples received in between.
    def groups(low, high):
        return sum(1 for sample in samples
                   if sample.fate == "safe" and sample.index % 4 == 0 and low <= sample.time < high)
    # The candidate at the alignment is skipped, so the count from reset is exact as well. It
    # includes the group after the last sample ahead of the pause.
    before = groups(0, times[157]) + 1
    assert values[3] == 64 * before, "BUSY_LO %s from reset for %d groups" % (values[3], before)
    after = groups(times[157], times[308])
    assert values[4] == 64 * after, "BUSY_LO %s after the clear for %d groups" % (values[4], after)
    assert values[5] == 4 * after, "OUTPUTS_LO %s for %d groups" % (values[5], after)
    assert values[6] == 0, "BUSY_HI %s" % values[6]


def test_refresh_latency():
    period = 58.59375
    rng = random.Random(8)
    bits, words = memory(8)

    def setup():
        stimulus = []
        cycle = 0

        def control(tag, address, data):
            nonlocal cycle
            stimulus.append((cycle, 0, control_fields(tag, address, data & 0xFFFF)))
            cycle += 1
        control(3, 0x01, 0)
        for address in range(152):
            control(3, 0x02, words[address] & 0xFFFF)
            control(3, 0x03, words[address] >> 16)
        for ensemble in (0, 1):
            control(ensemble, 0x06, 0)
            for k in range(60):
                control(ensemble, 0x07, rng.randint(0, 0xFFFF))
                control(ensemble, 0x08, rng.randint(0, 0xFFFF))
            control(ensemble, 0x09, 0)
        control(0, 0x00, 1)
        control(3, 0x00, 1)
        return stimulus, cycle

    # Ensemble 0 gets no reference, so no group runs and nothing else takes the tap banks.
    lines = 10 + 3160 + 2048 + 200
    times = [1000 + int(line * period) for line in range(lines)]
    last = times[10 + 3160 + 2047]

    def run(extra):
        stimulus, cycle = setup()
        for line in range(lines):
            stimulus.append((times[line], 0, (0, int(line == 10), rng.randint(0, 4095), rng.randint(0, 4095))))
        stimulus.append((last + 8010, 0, control_fields(3, 0x04, 0x014)))
        stimulus += extra
        model = FbcModel()
        model.run(stimulus)
        assert len(model.refresh_results) == 1, "%d refreshes" % len(model.refresh_results)
        record = model.refresh_results[0]
        assert record["end"] == last + 2, "capture ends at %d, last sample leaves at %d" % (record["end"], last + 2)
        return record

    record = run([])
    assert REFRESH_LATENCY == 5469, "latency %d" % REFRESH_LATENCY
    assert record["exact"] and record["leave"] == last + 2 + 5469, "word at %s" % record["leave"]

    # A disabled ensemble's sample that leaves in that cycle moves the word on by one.
    blocking = last + 5469
    record = run([(blocking, 0, (1, 0, 5, 5))])
    assert record["exact"] and record["leave"] == last + 2 + 5470, "word at %s" % record["leave"]

    # A configuration tap word in the update takes a tap bank, so only the earliest cycle is known.
    record = run([(last + 5330, 0, control_fields(1, 0x07, 1)), (last + 5331, 0, control_fields(1, 0x08, 1))])
    assert not record["exact"] and record["leave"] == last + 2 + 5469, "word at %s" % record["leave"]


def load_words(ensemble, taps, cycle, spacing=1):
    words = [(cycle, 0, control_fields(ensemble, 0x06, 0))]
    for h_i, h_q in taps:
        cycle += spacing
        words.append((cycle, 0, control_fields(ensemble, 0x07, h_q & 0xFFFF)))
        cycle += spacing
        words.append((cycle, 0, control_fields(ensemble, 0x08, h_i & 0xFFFF)))
    return words, cycle + 1


def aligned_traffic(ensemble, lines, start, phase, mark, rng):
    period = 58.59375
    times = [start + int(line * period) for line in range(lines)]
    words = []
    for line in range(lines):
        word_type = int(line == mark)
        words.append((times[line], 0, (ensemble, word_type, rng.randint(0, 4095), rng.randint(0, 4095))))
        words.append((times[line] + phase, 1, (ensemble, word_type, rng.randint(0, 4095), rng.randint(0, 4095))))
    return words, times


def test_skip_after_alignment():
    rng = random.Random(9)
    taps = [(rng.randint(-4096, 4096), rng.randint(-4096, 4096)) for k in range(60)]

    def fates(phase):
        stimulus = [(0, 0, control_fields(0, 0x01, 8)), (1, 0, control_fields(0, 0x02, 15))]
        words, cycle = load_words(0, taps, 2)
        stimulus += words + [(cycle, 0, control_fields(0, 0x09, 0)), (cycle + 1, 0, control_fields(0, 0x00, 1))]
        words, times = aligned_traffic(0, 40, 300, phase, 3, rng)
        samples, status, alarms = FbcModel().run(stimulus + words)
        return {sample.index: sample.fate for sample in samples if sample.index is not None}, times

    # The mark is sample 3, so group 1 is the candidate when it returns 8 cycles later. That
    # group is skipped, and group 2, whose slot is freed after the alignment, is in time.
    result, times = fates(8)
    assert [result[n] for n in range(4, 8)] == ["dead"] * 4, "group 1 %s" % [result[n] for n in range(4, 8)]
    assert [result[n] for n in range(8, 40)] == ["safe"] * 32, "later groups %s" % result

    # With the alignment in the cycle of sample 4, which frees the slot of group 2, whether
    # group 2 starts depends on cycle timing.
    result, times = fates(times[4] - times[3])
    assert [result[n] for n in range(8, 12)] == ["undefined"] * 4, "group 2 %s" % [result[n] for n in range(8, 12)]
    assert [result[n] for n in range(12, 40)] == ["safe"] * 28, "later groups %s" % result


def test_tap_word_refusal():
    rng = random.Random(10)
    taps = [(rng.randint(-4096, 4096), rng.randint(-4096, 4096)) for k in range(60)]

    def read(cycle, tag, address):
        return (cycle, 0, control_fields(3, 0x04, (tag << 8) | address))

    # No group runs: a TAP_DATA_HI in the cycle after a taken one is refused, one two cycles
    # after it is taken.
    stimulus = [(1, 0, control_fields(0, 0x06, 5)), (2, 0, control_fields(0, 0x07, 0x1111)),
                (3, 0, control_fields(0, 0x08, 0x2222)), (4, 0, control_fields(0, 0x08, 0x3333)),
                (6, 0, control_fields(0, 0x08, 0x4444)), read(11, 3, 0x15), read(21, 0, 0x06),
                (31, 0, control_fields(0, 0x0A, 0x105)), (201, 0, control_fields(0, 0x0A, 0x106))]
    samples, status, alarms = FbcModel().run(stimulus)
    values = [record.value for record in status]
    assert values == [1, 7, 0x2222, 0x1111, 0x4444, 0x1111], "idle bank gives %s" % values

    # Ensemble 1 runs on bank 1, which is the shadow bank of ensemble 0.
    stimulus = [(1, 0, control_fields(1, 0x01, 8)), (2, 0, control_fields(1, 0x02, 15))]
    words, cycle = load_words(1, taps, 3)
    stimulus += words + [(cycle, 0, control_fields(1, 0x09, 0)), (cycle + 1, 0, control_fields(1, 0x00, 1))]
    words, times = aligned_traffic(1, 200, 300, 20, 3, rng)
    stimulus += words

    def run(spacing, use):
        free = [cycle for cycle in range(times[40], times[199]) if all(abs(cycle - t) > 3 for t in times)]
        words, last = load_words(0, taps, 0, spacing)
        placed = [(free[cycle], port, fields) for cycle, port, fields in words]
        after = free[last + spacing]
        extra = [read(after, 3, 0x15), (after + 40, 0, control_fields(0, 0x0A, 0x100 | 59))]
        if use:
            extra += [(after + 400, 0, control_fields(0, 0x09, 0)), (after + 410, 0, control_fields(0, 0x00, 1))]
            traffic, ensemble_times = aligned_traffic(0, 30, after + 430, 30, 3, rng)
            extra += [word for word in traffic if word[0] < times[199]]
        samples, status, alarms = FbcModel().run(stimulus + placed + extra)
        return [record.value for record in status]

    # At one word a cycle the outcome follows the engine's timing, so REJECTED and the tap
    # read back are loose, and using those taps is an error.
    assert run(1, False) == [None, None, None], "fast load gives %s" % run(1, False)
    try:
        run(1, True)
    except ModelError:
        pass
    else:
        raise AssertionError("estimates from loose taps raised no error")

    # At one tap word in 62 cycles every word is taken.
    values = run(31, True)
    assert values == [0, taps[59][0] & 0xFFFF, taps[59][1] & 0xFFFF], "paced load gives %s" % values


TESTS = [test_output_rounding, test_transforms_against_numpy, test_delta_through_refresh,
         test_refresh_moves_taps_toward_channel, test_step_follows_echo_for_any_direct_phase, test_peak_tie,
         test_mark_in_flight, test_reset_edges, test_busy_counter, test_refresh_latency,
         test_skip_after_alignment, test_tap_word_refusal]


def main():
    failed = 0
    for test in TESTS:
        try:
            test()
            print("PASS %s" % test.__name__)
        except (AssertionError, ModelError) as error:
            failed += 1
            print("FAIL %s: %s" % (test.__name__, error))
    print("%d passed, %d failed" % (len(TESTS) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
