# FSYNC reference model

from dataclasses import dataclass, field

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

SEARCH, CHECK, LOCK, FLYWHEEL = 0, 1, 2, 3
STATE_NAMES = ("search", "check", "lock", "flywheel")

TAPS = 256
SEGMENTS = 16
PARTIALS = 8
BINS = 8
LIST_DEPTH = 4
HOLD_SPAN = 40
MAX_DELAY = 32
INDEX_MASK = 0xFFFF

# tap code 00 = 0, 01 = +1, 10 = 0, 11 = -1
TAP_VALUE = (0, 1, 0, -1)


def s16(value):
    value &= INDEX_MASK
    return value - 0x10000 if value & 0x8000 else value


def fits_signed(array, bits):
    limit = 1 << (bits - 1)
    return bool(np.all(array >= -limit) and np.all(array < limit))


# configuration

@dataclass(frozen=True)
class Config:
    run: int = 0
    frame_len: int = 0x0400
    thr_search: int = 0x0800
    thr_lock: int = 0x0400
    sclf: int = 0x0222
    pilot_sel: int = 0x0000

    @property
    def check_count(self):
        return self.sclf & 0x7

    @property
    def flywheel_count(self):
        return (self.sclf >> 4) & 0x7

    @property
    def slip(self):
        return (self.sclf >> 8) & 0xF

    def pair(self, chan):
        return (self.pilot_sel >> (4 * chan)) & 0xF

    def threshold(self, state):
        if state in (SEARCH, CHECK):
            return 4 * self.thr_search
        return 4 * self.thr_lock

    @classmethod
    def from_registers(cls, regs):
        return cls(run=regs[0x000] & 1, frame_len=regs[0x001], thr_search=regs[0x002],
                   thr_lock=regs[0x003], sclf=regs[0x004], pilot_sel=regs[0x005])


# template memory

def word_taps(word):
    """Real and imaginary taps of both pilots in one template word, shape (2, 16)."""
    re = np.zeros((2, 16), dtype=np.int64)
    im = np.zeros((2, 16), dtype=np.int64)
    for pilot in range(2):
        for k in range(16):
            nibble = (word >> (64 * pilot + 4 * k)) & 0xF
            re[pilot, k] = TAP_VALUE[nibble & 3]
            im[pilot, k] = TAP_VALUE[nibble >> 2]
    return re, im


def encode_word(taps_a, taps_b, zero_codes=None):
    """Pack 16 complex taps of each pilot; zero_codes picks 00 or 10 for each zero part."""
    code = {1: 0b01, -1: 0b11}
    word = 0
    position = 0
    for pilot, taps in enumerate((taps_a, taps_b)):
        for k, tap in enumerate(taps):
            parts = []
            for value in (int(tap.real), int(tap.imag)):
                if value == 0:
                    alternate = zero_codes is not None and zero_codes[position]
                    parts.append(0b10 if alternate else 0b00)
                else:
                    parts.append(code[value])
                position += 1
            word |= (parts[0] | (parts[1] << 2)) << (64 * pilot + 4 * k)
    return word


class TemplateMemory:
    def __init__(self, words=None):
        self.words = list(words) if words is not None else [0] * 256

    def copy(self):
        return TemplateMemory(self.words)

    def write(self, address, word):
        self.words[address & 0xFF] = word & ((1 << 128) - 1)

    def key(self, pair):
        return tuple(self.words[16 * pair:16 * pair + 16])

    def taps(self, pair):
        """Taps of pilots A and B of one pair: re, im of shape (2, 256)."""
        re = np.zeros((2, TAPS), dtype=np.int64)
        im = np.zeros((2, TAPS), dtype=np.int64)
        for segment in range(SEGMENTS):
            seg_re, seg_im = word_taps(self.words[16 * pair + segment])
            re[:, 16 * segment:16 * segment + 16] = seg_re
            im[:, 16 * segment:16 * segment + 16] = seg_im
        return re, im


# correlation and frequency search

def segment_sums(i, q, tap_re, tap_im):
    """Segment sums of every hypothesis n = 255 .. len - 1, shape (H, 16) each."""
    win_i = sliding_window_view(i, TAPS).reshape(-1, SEGMENTS, 16)
    win_q = sliding_window_view(q, TAPS).reshape(-1, SEGMENTS, 16)
    a = tap_re.reshape(SEGMENTS, 16)
    b = tap_im.reshape(SEGMENTS, 16)
    re = np.einsum("hsk,sk->hs", win_i, a) + np.einsum("hsk,sk->hs", win_q, b)
    im = np.einsum("hsk,sk->hs", win_q, a) - np.einsum("hsk,sk->hs", win_i, b)
    return re, im


def rotate(x, y, m):
    u = (181 * (x + y)) // 256
    v = (181 * (x - y)) // 256
    table = {
        0: (x, y), 1: (u, -v), 2: (y, -x), 3: (-v, -u),
        4: (-x, -y), 5: (-u, v), 6: (-y, x), 7: (v, u),
    }
    return table[m % 8]


def transform(p_re, p_im):
    """Eight bins of eight partials, shape (H, 8) each."""
    x_re = np.zeros((p_re.shape[0], BINS), dtype=np.int64)
    x_im = np.zeros_like(x_re)
    for b in range(BINS):
        for k in range(PARTIALS):
            re, im = rotate(p_re[:, k], p_im[:, k], (b * k) % 8)
            x_re[:, b] += re
            x_im[:, b] += im
    return x_re, x_im


def magnitude(re, im):
    a = np.abs(re)
    b = np.abs(im)
    return np.maximum(a, b) + np.minimum(a, b) // 2


@dataclass
class PilotSearch:
    mag: np.ndarray
    bin: np.ndarray


def search_pilot(i, q, tap_re, tap_im):
    seg_re, seg_im = segment_sums(i, q, tap_re, tap_im)
    assert fits_signed(seg_re, 14) and fits_signed(seg_im, 14), "segment sum overflow"
    p_re = seg_re[:, 0::2] + seg_re[:, 1::2]
    p_im = seg_im[:, 0::2] + seg_im[:, 1::2]
    assert fits_signed(p_re, 16) and fits_signed(p_im, 16), "partial overflow"
    x_re, x_im = transform(p_re, p_im)
    assert fits_signed(x_re, 20) and fits_signed(x_im, 20), "bin overflow"
    mags = magnitude(x_re, x_im)
    assert np.all(mags < (1 << 18)), "magnitude overflow"
    return PilotSearch(mag=mags.max(axis=1), bin=mags.argmax(axis=1))


def search_hypotheses(i, q, memory, pair):
    """Candidates of pilots A and B for hypotheses n = 255 .. len - 1."""
    re, im = memory.taps(pair)
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    if len(i) < TAPS:
        empty = PilotSearch(np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64))
        return empty, empty
    return search_pilot(i, q, re[0], im[0]), search_pilot(i, q, re[1], im[1])


# peak lists, pairing and tracking

@dataclass
class Entry:
    mag: int
    index: int
    bin: int
    count: int


@dataclass
class Estimate:
    chan: int
    state: int
    bin: int
    delay: int
    frame_start: int
    mag: int
    flywheel: bool
    group: int
    count_n: int
    count_a: int = -1
    count_b: int = -1

    @property
    def word(self):
        return ((self.chan & 3) << 46 | (self.state & 3) << 44 | (self.bin & 7) << 41
                | (self.delay & 0x7F) << 34 | (self.frame_start & INDEX_MASK) << 18
                | (self.mag & 0x3FFFF))

    @property
    def count_later(self):
        return max(self.count_a, self.count_b)

    def __str__(self):
        kind = "flywheel" if self.flywheel else "pair"
        return (f"ch{self.chan} {STATE_NAMES[self.state]:8s} bin {self.bin} delay {self.delay:+d} "
                f"start {self.frame_start} mag {self.mag} ({kind}, N {self.count_n})")


def insert(entries, entry):
    place = sum(1 for e in entries if e.mag >= entry.mag)
    if place < LIST_DEPTH:
        entries.insert(place, entry)
        del entries[LIST_DEPTH:]


@dataclass
class Channel:
    chan: int
    state: int = SEARCH
    hits: int = 0
    misses: int = 0
    expected: int = 0
    last_bin: int = 0
    last_delay: int = 0
    holdoff: bool = False
    holdoff_index: int = 0
    list_a: list = field(default_factory=list)
    list_b: list = field(default_factory=list)

    def hold(self):
        self.state = SEARCH
        self.hits = 0
        self.misses = 0
        self.holdoff = False
        self.list_a.clear()
        self.list_b.clear()

    def offer(self, entries, entry):
        if self.holdoff and ((entry.index - self.holdoff_index) & INDEX_MASK) <= HOLD_SPAN:
            return
        insert(entries, entry)

    def evaluate(self, group, cfg):
        count_n = 4 * group + 3
        n = count_n & INDEX_MASK

        # expire old entries
        for entries in (self.list_a, self.list_b):
            entries[:] = [e for e in entries if ((n - e.index) & INDEX_MASK) <= HOLD_SPAN]
        if self.holdoff and ((n - self.holdoff_index) & INDEX_MASK) > HOLD_SPAN:
            self.holdoff = False

        # pair in A-major order
        threshold = cfg.threshold(self.state)
        pair = None
        for a in self.list_a:
            for b in self.list_b:
                if a.mag < threshold or b.mag < threshold:
                    continue
                if not -MAX_DELAY <= s16(b.index - a.index) <= MAX_DELAY:
                    continue
                if ((n - a.index) & INDEX_MASK) < 2 or ((n - b.index) & INDEX_MASK) < 2:
                    continue
                pair = (a, b)
                break
            if pair:
                break

        estimate = None
        if pair:
            a, b = pair
            delay = s16(b.index - a.index)
            self.list_a.clear()
            self.list_b.clear()
            self.holdoff = True
            self.holdoff_index = b.index if delay > 0 else a.index
            estimate = self.track(group, cfg, a, b, delay)

        # miss rule
        if self.state != SEARCH and s16(n - (self.expected + 255)) > cfg.slip + HOLD_SPAN:
            if self.state == CHECK:
                self.state = SEARCH
                self.hits = 0
            else:
                self.misses = 1 if self.state == LOCK else self.misses + 1
                if self.misses > cfg.flywheel_count:
                    self.state = SEARCH
                    self.hits = 0
                else:
                    self.state = FLYWHEEL
                    assert estimate is None
                    estimate = Estimate(self.chan, FLYWHEEL, self.last_bin, self.last_delay,
                                        self.expected, 0, True, group, count_n)
                    self.expected = (self.expected + cfg.frame_len) & INDEX_MASK
        return estimate

    def track(self, group, cfg, a, b, delay):
        start = (a.index - 255) & INDEX_MASK
        in_window = abs(s16(start - self.expected)) <= cfg.slip
        if self.state == SEARCH:
            self.hits = 1
        elif self.state == CHECK:
            self.hits = self.hits + 1 if in_window else 1
        elif not in_window:
            return None
        else:
            self.misses = 0
        if self.state in (SEARCH, CHECK):
            self.state = LOCK if self.hits >= cfg.check_count else CHECK
        else:
            self.state = LOCK
        self.expected = (start + cfg.frame_len) & INDEX_MASK
        self.last_bin = a.bin
        self.last_delay = delay
        return Estimate(self.chan, self.state, a.bin, delay, start, a.mag, False, group,
                        4 * group + 3, a.count, b.count)


@dataclass
class Setting:
    """What the core runs with for one group: None config means run = 0."""
    cfg: Config
    memory: TemplateMemory


@dataclass
class ChannelResult:
    estimates: list
    states: list
    peaks: dict


def run_channel(chan, i, q, settings):
    """Evaluate every complete group of one channel's accepted samples.

    settings[g] is a Setting for group g, or None when run is 0 for it.
    """
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    groups = len(i) // 4
    assert len(settings) >= groups
    searches = {}
    channel = Channel(chan)
    estimates = []
    states = []
    for group in range(groups):
        setting = settings[group]
        if setting is None or not setting.cfg.run:
            channel.hold()
            states.append(channel.state)
            continue
        cfg = setting.cfg
        pair = cfg.pair(chan)
        key = setting.memory.key(pair)
        if key not in searches:
            searches[key] = search_hypotheses(i, q, setting.memory, pair)
        pilot_a, pilot_b = searches[key]

        # insert the group's candidates
        for row in range(4):
            count = 4 * group + row
            if count < 255:
                continue
            h = count - 255
            index = count & INDEX_MASK
            channel.offer(channel.list_a, Entry(int(pilot_a.mag[h]), index, int(pilot_a.bin[h]), count))
            channel.offer(channel.list_b, Entry(int(pilot_b.mag[h]), index, int(pilot_b.bin[h]), count))

        estimate = channel.evaluate(group, cfg)
        if estimate is not None:
            estimates.append(estimate)
        states.append(channel.state)
    return ChannelResult(estimates, states, searches)


# station time stamps

SNAPSHOT_NS = 40.0
SNAPSHOT_EDGES = 4
INVALID_WITHIN = 10
SYNC_CYCLES = 3
STALE_CYCLES = 64


def stamp_tolerance_ns(period_ns):
    """How long before the acceptance a stamp's snapshot may have been taken.

    The interface allows 40 ns and four core cycles. Three more cycles cover the two
    synchroniser stages and a toggle that changes close to an edge.
    """
    return SNAPSHOT_NS + (4 + SYNC_CYCLES) * period_ns


def stamp_validity(t_accept, period_ns, time_edge_ns, release_edge, resets, stops=()):
    """1 if the stamp of a sample accepted at t_accept must be valid, 0 if it must not, else None.

    time_edge_ns(j) is the time of station time edge j, release_edge the edge that first
    saw the time reset pin high after power-up, and resets holds (low, high) pairs of the
    edges that first saw the pin low and high again. stops holds (first, last) pairs of
    the edges that time_clk leaves out while it is held still.
    """
    must = 1 if t_accept >= time_edge_ns(release_edge + 7) + 7 * period_ns else None
    for low, high in resets:
        if time_edge_ns(low + 2) < t_accept < time_edge_ns(high + 7) + 7 * period_ns:
            must = None
        if time_edge_ns(low + 3) + INVALID_WITHIN * period_ns <= t_accept <= time_edge_ns(high + 3):
            must = 0

    # The last snapshot before a stop is at one of its last four edges, and the first
    # after it at one of the first four.
    settle = SNAPSHOT_EDGES + SYNC_CYCLES
    for first, last in stops:
        stale_from = time_edge_ns(first - SNAPSHOT_EDGES) + \
            (STALE_CYCLES - SNAPSHOT_EDGES) * period_ns
        if stale_from < t_accept < time_edge_ns(last + SNAPSHOT_EDGES) + settle * period_ns:
            must = None
        stale = time_edge_ns(first - 1) + (STALE_CYCLES + INVALID_WITHIN) * period_ns
        if stale <= t_accept <= time_edge_ns(last + 1):
            must = 0
    return must


def stamp_reference(t_accept, time_edge_ns, stops=()):
    """The time from which a valid stamp's snapshot may lag: the acceptance, or the last
    edge before a stop that the acceptance falls in."""
    for first, last in stops:
        if time_edge_ns(first - 1) < t_accept < time_edge_ns(last + 1):
            return time_edge_ns(first - 1)
    return t_accept


def stamp_value_ok(t_accept, t_snapshot, period_ns, time_edge_ns=None, stops=()):
    """A valid stamp holds a snapshot taken before the acceptance and not too long before."""
    reference = stamp_reference(t_accept, time_edge_ns, stops) if stops else t_accept
    return reference - stamp_tolerance_ns(period_ns) <= t_snapshot <= t_accept
