# FSYNC reference model checks

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fsync_model as fm  # noqa: E402


def qpsk_taps(seed):
    rng = np.random.default_rng(seed)
    return np.array([1, -1, 1j, -1j])[rng.integers(0, 4, fm.TAPS)]


def memory_with(pair, taps_a, taps_b):
    memory = fm.TemplateMemory()
    for segment in range(fm.SEGMENTS):
        part = slice(16 * segment, 16 * segment + 16)
        memory.write(16 * pair + segment, fm.encode_word(taps_a[part], taps_b[part]))
    return memory


def quantise(x):
    return (np.clip(np.round(x.real), -128, 127).astype(np.int64),
            np.clip(np.round(x.imag), -128, 127).astype(np.int64))


def frame_signal(length, frames, taps_a, taps_b, amplitude, turns_per_sample=0.0):
    """Pilot A at each frame start f and pilot B delayed by d, with a carrier offset."""
    x = np.zeros(length, dtype=complex)
    for start, delay in frames:
        x[start:start + fm.TAPS] += amplitude * taps_a
        x[start + delay:start + delay + fm.TAPS] += amplitude * taps_b
    x *= np.exp(2j * np.pi * turns_per_sample * np.arange(length))
    return quantise(x)


def run(i, q, memory, cfg, chan=0):
    settings = [fm.Setting(cfg, memory)] * (len(i) // 4)
    return fm.run_channel(chan, i, q, settings)


# encoding and rotation

def test_tap_codes():
    taps_a = np.array([1, -1, 1j, -1j, 0, 1 + 1j, -1 - 1j, 1 - 1j] * 2)
    taps_b = np.array([0] * 16)
    zero_codes = [k % 2 for k in range(64)]
    word = fm.encode_word(taps_a, taps_b, zero_codes)
    re, im = fm.word_taps(word)
    assert list(re[0] + 1j * im[0]) == list(taps_a)
    assert not re[1].any() and not im[1].any()

    # check the field placement by hand: tap 1 of pilot A is -1 (real code 11)
    assert (word >> 4) & 0x3 == 0b11
    # tap 2 is +j (imaginary code 01 at bits 11:10)
    assert (word >> 10) & 0x3 == 0b01


def test_rotation_table():
    x, y = np.array([100]), np.array([-37])
    u = (181 * (x + y)) // 256
    v = (181 * (x - y)) // 256
    assert (u[0], v[0]) == (44, 96)
    expected = [(100, -37), (44, -96), (-37, -100), (-96, -44),
                (-100, 37), (-44, 96), (37, 100), (96, 44)]
    for m, (re, im) in enumerate(expected):
        got = fm.rotate(x, y, m)
        assert (int(got[0][0]), int(got[1][0])) == (re, im), m
    # floor, not truncation, for negative sums
    got = fm.rotate(np.array([-1]), np.array([0]), 1)
    assert (int(got[0][0]), int(got[1][0])) == (-1, 1)


# frequency search

def test_single_pilot_bin_zero():
    taps_a = qpsk_taps(1)
    taps_b = qpsk_taps(2)
    memory = memory_with(0, taps_a, taps_b)
    x = np.zeros(600, dtype=complex)
    x[100:356] = 10 * taps_a
    i, q = quantise(x)
    pilot_a, _ = fm.search_hypotheses(i, q, memory, 0)

    # every tap gives 10, a segment 160, a partial 320, bin 0 eight partials
    h = 355 - 255
    assert pilot_a.mag[h] == 2560
    assert pilot_a.bin[h] == 0
    assert pilot_a.mag.argmax() == h


def test_frequency_offset_moves_bin():
    taps_a = qpsk_taps(3)
    taps_b = qpsk_taps(4)
    memory = memory_with(2, taps_a, taps_b)
    for b in range(8):
        turns = b / 256 if b < 4 else (b - 8) / 256
        i, q = frame_signal(700, [(200, 0)], taps_a, 0 * taps_b, 30, turns)
        pilot_a, _ = fm.search_hypotheses(i, q, memory, 2)
        h = 455 - 255
        assert pilot_a.mag.argmax() == h
        assert pilot_a.bin[h] == b, (b, pilot_a.bin[h])


# pairing

def pair_config(**kwargs):
    values = dict(run=1, frame_len=512, thr_search=0x300, thr_lock=0x200, sclf=0x0212, pilot_sel=0)
    values.update(kwargs)
    return fm.Config(**values)


def test_delay_limits():
    taps_a = qpsk_taps(5)
    taps_b = qpsk_taps(6)
    memory = memory_with(0, taps_a, taps_b)
    cfg = pair_config()
    for delay, paired in ((32, True), (-32, True), (33, False), (-33, False), (0, True)):
        i, q = frame_signal(1000, [(300, delay)], taps_a, taps_b, 24)
        result = run(i, q, memory, cfg)
        if paired:
            assert len(result.estimates) == 1, delay
            estimate = result.estimates[0]
            assert estimate.delay == delay
            assert estimate.frame_start == 300
            assert estimate.state == fm.CHECK
        else:
            assert result.estimates == [], delay


def test_state_sequence():
    taps_a = qpsk_taps(7)
    taps_b = qpsk_taps(8)
    memory = memory_with(0, taps_a, taps_b)
    cfg = pair_config(sclf=0x0212)
    starts = [300, 812, 1324]
    i, q = frame_signal(300 + 7 * 512, [(f, 5) for f in starts], taps_a, taps_b, 24)
    result = run(i, q, memory, cfg)
    states = [e.state for e in result.estimates]

    # search -> check -> lock, then two misses: flywheel, search
    assert states == [fm.CHECK, fm.LOCK, fm.LOCK, fm.FLYWHEEL], states
    flywheel = result.estimates[-1]
    assert flywheel.frame_start == 1836 and flywheel.mag == 0 and flywheel.delay == 5
    assert result.states[-1] == fm.SEARCH
    assert fm.FLYWHEEL in result.states


def test_flywheel_back_to_lock():
    taps_a = qpsk_taps(9)
    taps_b = qpsk_taps(10)
    memory = memory_with(0, taps_a, taps_b)
    cfg = pair_config(sclf=0x0222)
    starts = [300, 812, 1836]
    i, q = frame_signal(2400, [(f, -7) for f in starts], taps_a, taps_b, 24)
    result = run(i, q, memory, cfg)
    states = [e.state for e in result.estimates]
    assert states == [fm.CHECK, fm.LOCK, fm.FLYWHEEL, fm.LOCK], states


# peak lists

def test_insert_ties_after_equal():
    entries = []
    for count, mag in enumerate([50, 70, 50, 70, 60, 50]):
        fm.insert(entries, fm.Entry(mag, count, 0, count))
    assert [(e.mag, e.index) for e in entries] == [(70, 1), (70, 3), (60, 4), (50, 0)]


def test_holdoff_drops_echo():
    taps_a = qpsk_taps(11)
    taps_b = qpsk_taps(12)
    memory = memory_with(0, taps_a, taps_b)
    cfg = pair_config(sclf=0x0227)

    # an echo 30 samples later is held off, one 60 later pairs again
    i, q = frame_signal(1200, [(300, 3), (330, 3)], taps_a, taps_b, 20)
    assert len(run(i, q, memory, cfg).estimates) == 1
    i, q = frame_signal(1200, [(300, 3), (360, 3)], taps_a, taps_b, 20)
    assert len(run(i, q, memory, cfg).estimates) == 2


def test_run_zero_holds_search():
    taps_a = qpsk_taps(13)
    taps_b = qpsk_taps(14)
    memory = memory_with(0, taps_a, taps_b)
    cfg = pair_config()
    i, q = frame_signal(1200, [(300, 0)], taps_a, taps_b, 24)
    settings = [None] * (len(i) // 4)
    assert fm.run_channel(0, i, q, settings).estimates == []


def test_estimate_word():
    estimate = fm.Estimate(chan=2, state=fm.LOCK, bin=5, delay=-3, frame_start=0x1234,
                           mag=0x2ABCD, flywheel=False, group=0, count_n=3)
    word = estimate.word
    assert word >> 46 == 2
    assert (word >> 44) & 3 == 2
    assert (word >> 41) & 7 == 5
    assert (word >> 34) & 0x7F == 0x7D
    assert (word >> 18) & 0xFFFF == 0x1234
    assert word & 0x3FFFF == 0x2ABCD


# station time stamps

def test_stamp_rule():
    period = 0.909

    def edge(j):
        return 7.9 + 10.0 * (j - 1)

    assert abs(fm.stamp_tolerance_ns(period) - 46.363) < 1e-3

    # reset pin low at time edge 100, high at 300
    resets = [(100, 300)]
    assert fm.stamp_validity(edge(90), period, edge, 3, resets) == 1
    assert fm.stamp_validity(edge(102) + 1, period, edge, 3, resets) is None
    assert fm.stamp_validity(edge(150), period, edge, 3, resets) == 0
    assert fm.stamp_validity(edge(303), period, edge, 3, resets) == 0
    assert fm.stamp_validity(edge(305), period, edge, 3, resets) is None
    assert fm.stamp_validity(edge(320), period, edge, 3, resets) == 1
    assert fm.stamp_value_ok(1000.0, 960.0, period)
    assert not fm.stamp_value_ok(1000.0, 950.0, period)
    assert not fm.stamp_value_ok(1000.0, 1000.5, period)


def test_stamp_stop_rule():
    period = 0.909

    def edge(j):
        return 7.9 + 10.0 * (j - 1)

    # time_clk held still over edges 100 to 299
    stops = [(100, 299)]
    assert fm.stamp_validity(edge(96) + 50 * period, period, edge, 3, [], stops) == 1
    assert fm.stamp_validity(edge(99) + 60 * period, period, edge, 3, [], stops) is None
    assert fm.stamp_validity(edge(99) + 74 * period, period, edge, 3, [], stops) == 0
    assert fm.stamp_validity(edge(300), period, edge, 3, [], stops) == 0
    assert fm.stamp_validity(edge(302), period, edge, 3, [], stops) is None
    assert fm.stamp_validity(edge(304) + 7 * period, period, edge, 3, [], stops) == 1

    # a stamp taken just after the stop began may hold the last snapshot before it
    t_accept = edge(99) + 50 * period
    assert fm.stamp_value_ok(t_accept, edge(96), period, edge, stops)
    assert not fm.stamp_value_ok(t_accept, edge(96), period)
    assert not fm.stamp_value_ok(t_accept, edge(94), period, edge, stops)


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
