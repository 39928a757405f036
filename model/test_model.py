#!/usr/bin/env python3
# Whetstone-SCRX model self-check

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scrx_model import (HALFBAND, SINE_TABLE, ScrxModel, decimate, equalizer_row, identity_bank, lms_row, mixer,
                        nco, rnd, sat, sine, tap_width)

results = {"passed": 0, "failed": 0}


def check(name, function):
    try:
        function()
    except AssertionError as error:
        results["failed"] += 1
        print("FAIL %s: %s" % (name, error))
    else:
        results["passed"] += 1
        print("pass %s" % name)


def equal(got, want):
    assert got == want, "got %r, want %r" % (got, want)


# Arithmetic

def test_rounding():
    equal([rnd(v, 1) for v in (5, -5, 4, -3)], [3, -2, 2, -1])
    equal([rnd(v, 2) for v in (3, -6, -5, 6)], [1, -1, -1, 2])
    equal(rnd(-7, 0), -7)
    equal(rnd(-128 * 511 - 64, 7), -511)


def test_saturation():
    equal([sat(v, 10) for v in (600, -600, 511, -512)], [511, -512, 511, -512])
    equal([sat(v, 8) for v in (128, -129, 127, -128)], [127, -128, 127, -128])


# Oscillator

def test_sine_table():
    equal(SINE_TABLE[0], 2)
    equal(SINE_TABLE[255], 511)
    assert all(a <= b for a, b in zip(SINE_TABLE, SINE_TABLE[1:])), "table not rising"
    for k in range(256):
        exact = 511 * math.sin(2 * math.pi * (2 * k + 1) / 2048)
        assert abs(exact - math.floor(exact) - 0.5) > 1e-6, "entry %d is a rounding tie" % k


def test_sine_symmetry():
    for i in range(1024):
        equal(sine((i + 512) % 1024), -sine(i))
        equal(sine((511 - i) % 1024), sine(i))
    equal(nco(0), (511, 2))
    equal(nco(1 << 22), (-2, 511))


# Mixer and half-bands

def test_mixer():
    equal(mixer((127, 0), 511, 2), (507, -2))
    equal(mixer((-128, -128), 361, 361), (-512, 0))
    equal(mixer((127, -128), 361, -361), (511, -3))


def test_halfband_impulse():
    even = decimate([(512, -512)] + [(0, 0)] * 15)
    equal([u[0] for u in even[:7]], [3, -25, 150, 150, -25, 3, 0])
    equal([u[1] for u in even[:7]], [-3, 25, -150, -150, 25, -3, 0])
    odd = decimate([(0, 0), (512, 0)] + [(0, 0)] * 14)
    equal([u[0] for u in odd[:7]], [0, 0, 0, 256, 0, 0, 0])
    equal(sum(HALFBAND), 512)


# Equalizer and update

def single_sample_window(taps, q, position, value):
    window = [[(0, 0)] * taps for _ in range(2)]
    window[q][position] = value
    return window


def test_identity_taps():
    for taps in range(3, 7):
        width = tap_width(taps)
        bank = identity_bank(taps)
        main = (taps - 1) // 2
        unit = 1 << (width - 2)
        for q in range(2):
            for value in ((100, -37), (-38, 511), (-512, 6)):
                window = single_sample_window(taps, q, main, value)
                want = tuple(sat(rnd(v * unit, width), 8) for v in value)
                equal(equalizer_row(bank[q], window, width), want)
                equal(equalizer_row(bank[1 - q], window, width), (0, 0))
    equal(equalizer_row(identity_bank(4)[0], single_sample_window(4, 0, 1, (-38, 30)), 16), (-9, 8))


def test_lms():
    width = tap_width(4)
    window = single_sample_window(4, 0, 1, (64, -16))
    row = identity_bank(4)[0]
    equal(lms_row(row, window, (32, -32), 5, width), row)
    new_row = lms_row(row, window, (30, -29), 2, width)
    equal(new_row[0][1], (16384 + rnd(2 * 64 + -3 * -16, 2), rnd(-3 * 64 - 2 * -16, 2)))
    saturated = lms_row(row, single_sample_window(4, 0, 1, (511, 511)), (-128, -128), 0, width)
    equal(saturated[0][1], (32767, 0))
    saturated = lms_row(row, single_sample_window(4, 0, 1, (511, 511)), (-128, 127), 0, width)
    equal(saturated[0][1], (16384 + 511, -32768))


# Whole model

def packet(channel, slot, mu=4, count=0, idle=False, kind=0x48):
    head = (kind << 24) | (mu << 20) | (int(idle) << 16) | (slot << 8) | channel
    return [head, ((2 * slot - 7) << 20) % (1 << 24), count]


def stimulus_with(words_at, length=1700):
    """Reset in cycles 0 to 9, so t = 0 is cycle 30, then the listed (cycle, data, last) words."""
    cfg = {n: (data, last) for n, data, last in words_at}
    lines = []
    for n in range(length):
        data, last = cfg.get(n, (0, 0))
        capture = (n * 2654435761) & 0xFFFFFFFF
        lines.append((int(n >= 10), 1, capture, int(n in cfg), last, data))
    return lines


def placed(first, words, lasts):
    return [(first + i, word, last) for i, (word, last) in enumerate(zip(words, lasts))]


def test_timing():
    run = ScrxModel(4).run(stimulus_with(placed(38, packet(0, 2), (0, 0, 1))))
    equal([line.cfg_tready for line in run.expect[28:32]], [0, 0, 1, 1])
    equal([(b.cycle, b.channel, b.slot, b.fill) for b in run.bursts], [(1086, 0, 2, 1), (1598, 0, 2, 0)])
    equal(run.expect[1086 + 31].out_tlast, 1)
    equal(run.expect[1086 + 31].out_tuser, 1)
    equal(run.expect[1086 + 32].out_tvalid, 0)


def test_malformed_packets():
    good = placed(38, packet(0, 2), (0, 0, 1))
    baseline = ScrxModel(4).run(stimulus_with(good))
    bad = (placed(100, packet(1, 5, kind=0x47), (0, 0, 1))
           + placed(110, packet(1, 5)[:1], (1,))
           + placed(120, packet(0, 5, idle=True)[:2], (0, 1))
           + placed(130, packet(0, 0, idle=True) + packet(1, 5), (0, 0, 0, 0, 0, 1)))
    run = ScrxModel(4).run(stimulus_with(good + bad))
    assert run.expect == baseline.expect, "a malformed packet changed the outputs"
    control = ScrxModel(4).run(stimulus_with(good + placed(130, packet(1, 5), (0, 0, 1))))
    assert control.expect != baseline.expect, "a good packet in the same place changed nothing"


def test_reset_in_traffic():
    lines = stimulus_with(placed(38, packet(0, 2), (0, 0, 1)))
    for n in range(1090, 1093):
        lines[n] = (0,) + lines[n][1:]
    run = ScrxModel(4).run(lines)
    equal([line.cfg_tready for line in run.expect[1089:1093]], [1, 1, 0, 0])
    equal([line.out_tvalid for line in run.expect[1089:1093]], [1, 1, 0, 0])
    equal(run.bursts[0].beats, 1090 - 1086 + 1)


def main():
    for name, function in list(globals().items()):
        if name.startswith("test_"):
            check(name[len("test_"):], function)
    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
