# ----------------------------------------------------------------------------
# msd_model.py  Reference model of the media surface defect scanner
# ----------------------------------------------------------------------------

import functools
from dataclasses import dataclass


# ----------------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------------

ANGLE_MAX       = (1 << 23) - 1
GAP             = 16
TRACK_EVENTS    = 512
TABLE_ENTRIES   = 512
FORWARD_ENTRIES = 8
AGE_LIMIT       = 16
WINDOW_DEPTH    = 24
TRACK_MASK      = 0x3FFF
ENVELOPE_RESET  = 1008

TYPE_DROPOUT    = 1
TYPE_ASPERITY   = 2
TYPE_MISSING    = 4

REG_ID           = 0x00
REG_CONTROL      = 0x01
REG_DETECT       = 0x02
REG_PADDING      = 0x03
REG_RD_RECORDS   = 0x08
REG_RD_DROPS     = 0x09
REG_TRACKS       = 0x0A
REG_TRACK_DROPS  = 0x0B
REG_REGIONS      = 0x0C
REG_REGION_DROPS = 0x0D
REG_JOIN_LIMITS  = 0x0E
REG_SPLITS       = 0x0F
REG_TYPE_COUNTS  = 0x10
REG_DEPTH_MAX    = 0x11
REG_WALK_CYCLES  = 0x12
REG_WALK_EVENTS  = 0x13
REG_PEAK_CYCLES  = 0x14
REG_PEAK_EVENTS  = 0x15

ID_VALUE = 0x4D534401

RESET_VALUES = {
    REG_CONTROL: 0x00000003,
    REG_DETECT:  0x35061C08,
    REG_PADDING: 0x00000002,
}

WRITE_MASKS = {
    REG_CONTROL: 0x00000003,
    REG_DETECT:  0x770F3F3F,
    REG_PADDING: 0x000000FF,
}


def wrap16(value):
    return value & 0xFFFF


def saturate16(value):
    return min(value, 0xFFFF)


def track_difference(a, b):
    difference = (a - b) & TRACK_MASK
    return difference - 0x4000 if difference & 0x2000 else difference


def key_compare(a, b):
    difference = track_difference(a[0], b[0])
    if difference != 0:
        return -1 if difference < 0 else 1
    return (a[1] > b[1]) - (a[1] < b[1])


def key_less(a, b):
    return key_compare(a, b) < 0


def key_min(a, b):
    return a if key_compare(a, b) <= 0 else b


def encode_record(types, depth, start, end):
    return (types << 60) | (depth << 54) | (start << 23) | end


def encode_marker(length):
    return (1 << 63) | length


def encode_region(continued, first, span, minimum, maximum):
    assert 0 <= span < 32, span
    assert 0 <= minimum <= maximum < (1 << 20), (minimum, maximum)
    return (continued << 63) | ((first & TRACK_MASK) << 49) | (span << 44) | (minimum << 20) | maximum


def decode_region(word):
    return {
        "continued": word >> 63,
        "first":     (word >> 49) & TRACK_MASK,
        "span":      (word >> 44) & 0x1F,
        "minimum":   (word >> 20) & 0xFFFFF,
        "maximum":   word & 0xFFFFF,
    }


def sample_values(word):
    values = []
    for lane in range(8):
        raw = (word >> (6 * lane)) & 0x3F
        values.append(raw - 64 if raw & 0x20 else raw)
    return values


def pack_word(samples, strobe=0xFF, valid=1, gate=1, lock=1, index=0):
    packed = 0
    for lane, value in enumerate(samples):
        assert -32 <= value <= 31, value
        packed |= (value & 0x3F) << (6 * lane)
    return (valid << 59) | (gate << 58) | (lock << 57) | (index << 56) | (strobe << 48) | packed


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    enable:     int = 1
    join:       int = 1
    drop_level: int = 8
    ta_level:   int = 28
    mp_ratio:   int = 6
    base_shift: int = 5
    env_shift:  int = 3
    pad:        int = 2

    @staticmethod
    def from_registers(registers):
        control = registers[REG_CONTROL]
        detect = registers[REG_DETECT]
        return Config(
            enable=control & 1,
            join=(control >> 1) & 1,
            drop_level=detect & 0x3F,
            ta_level=(detect >> 8) & 0x3F,
            mp_ratio=(detect >> 16) & 0xF,
            base_shift=(detect >> 24) & 0x7,
            env_shift=(detect >> 28) & 0x7,
            pad=registers[REG_PADDING] & 0xFF,
        )


# ----------------------------------------------------------------------------
# Level tracker and detector lanes
# ----------------------------------------------------------------------------

class LevelTracker:

    def __init__(self):
        self.reset()

    def reset(self):
        self.baseline = 0
        self.envelope = ENVELOPE_RESET

    def lanes(self, samples, strobe, lock, config):
        b = self.baseline >> 4
        e = self.envelope >> 4
        result = []
        for lane, value in enumerate(samples):
            difference = value - b
            amplitude = abs(difference)
            types = 0
            if e < config.drop_level and amplitude < config.drop_level:
                types |= TYPE_DROPOUT
            if difference > config.ta_level:
                types |= TYPE_ASPERITY
            if lock and (strobe >> lane) & 1 and 16 * amplitude < e * config.mp_ratio:
                types |= TYPE_MISSING
            result.append((types, amplitude))

        # update after the flags, which use the previous gated word
        total = sum(samples)
        self.baseline += (2 * total - self.baseline) >> config.base_shift
        peak = max(abs(value - b) for value in samples)
        if 16 * peak >= self.envelope:
            self.envelope = 16 * peak
        else:
            self.envelope -= self.envelope >> config.env_shift
        assert -512 <= self.baseline <= 511 and 0 <= self.envelope <= 1023
        return result


# ----------------------------------------------------------------------------
# Event builder
# ----------------------------------------------------------------------------

@dataclass
class Record:
    types:  int
    depth:  int
    start:  int
    end:    int
    cell:   int
    cycle:  int = 0


@dataclass
class Marker:
    length: int
    cycle:  int = 0


class EventBuilder:

    def __init__(self):
        self.reset()

    def reset(self):
        self.started = False
        self.angle = 0
        self.run_open = False
        self.run_start = 0
        self.run_last = 0
        self.run_types = 0
        self.run_depth = 0
        self.run_cell = 0
        self.unflagged = 0

    def start(self):
        self.started = True
        self.angle = 0
        self.run_open = False
        self.unflagged = 0

    def _close(self):
        self.run_open = False
        return Record(self.run_types, self.run_depth, self.run_start, self.run_last, self.run_cell)

    def index(self):
        out = []
        if self.run_open:
            out.append(self._close())
        out.append(Marker(self.angle))
        self.angle = 0
        self.unflagged = 0
        return out

    def cells(self, lanes, first_cell):
        out = []
        for lane, (types, amplitude) in enumerate(lanes):
            if types:
                if not self.run_open:
                    self.run_open = True
                    self.run_start = self.angle
                    self.run_types = 0
                    self.run_depth = 0
                    self.run_cell = first_cell + lane
                self.run_last = self.angle
                self.run_types |= types
                self.run_depth = max(self.run_depth, amplitude)
                self.unflagged = 0
            elif self.run_open:
                self.unflagged += 1
                if self.unflagged == GAP:
                    out.append(self._close())
            self.angle = min(self.angle + 1, ANGLE_MAX)
        assert sum(isinstance(item, Record) for item in out) <= 1
        return out


# ----------------------------------------------------------------------------
# Track buffers and merger
# ----------------------------------------------------------------------------

@dataclass
class Event:
    start:    int
    end:      int
    types:    int = 0
    depth:    int = 0
    labelled: bool = False
    label:    int = 0


class TrackList:

    def __init__(self, events=None, length=0):
        self.events = list(events or [])
        self.last = (length - 1) // 8 if length else 0


@dataclass
class Region:
    number:      int
    first:       int
    key_address: int
    tail:        int
    minimum:     int
    maximum:     int
    parity:      int

    @property
    def key(self):
        return (self.first, self.key_address)

    def take(self, event):
        self.minimum = min(self.minimum, event.start)
        self.maximum = max(self.maximum, event.end)


@dataclass
class Emitted:
    key:   tuple
    word:  int
    walk:  int
    cycle: int


class SortWindow:
    """Occupancy estimate of the sort window, one release per merger step.
    peak counts every region that would wait; drops estimates the regions
    that would find WINDOW_DEPTH entries taken. bounded is a window of
    WINDOW_DEPTH entries that drops those regions, counted in bounded_drops."""

    def __init__(self):
        self.keys = []
        self.peak = 0
        self.drops = 0
        self.bounded = []
        self.bounded_drops = 0

    def insert(self, key):
        if len(self.keys) >= WINDOW_DEPTH:
            self.drops += 1
        self.keys.append(key)
        self.keys.sort(key=functools.cmp_to_key(key_compare))
        self.peak = max(self.peak, len(self.keys))
        if len(self.bounded) >= WINDOW_DEPTH:
            self.bounded_drops += 1
        else:
            self.bounded.append(key)
            self.bounded.sort(key=functools.cmp_to_key(key_compare))

    def release(self, bound, limit=None):
        for keys in (self.keys, self.bounded):
            count = 0
            while keys and key_less(keys[0], bound) and (limit is None or count < limit):
                keys.pop(0)
                count += 1


class OpenKeys:
    """Counts of the open table regions by age, with lower address bounds and
    bucket counts for the ages 0 to 2 (plan 5.11.1, release 1.1)."""

    AGES = AGE_LIMIT + 1
    NEAR = 3
    BUCKET = 16

    def __init__(self):
        self.track = None
        self.counts = [0] * self.AGES
        self.low = [0] * self.NEAR
        self.buckets = [[0] * (TABLE_ENTRIES // self.BUCKET) for _ in range(self.NEAR)]

    def start_walk(self, track):
        if self.track is not None and any(self.counts):
            assert track_difference(track, self.track) == 1, ("walks not consecutive", self.track, track)
        assert self.counts[-1] == 0, ("regions of age 16 left open", self.counts)
        self.track = track
        self.counts = [0] + self.counts[:-1]
        self.low = [0] + self.low[:-1]
        self.buckets = [[0] * (TABLE_ENTRIES // self.BUCKET)] + self.buckets[:-1]

    def age(self, key):
        age = track_difference(self.track, key[0])
        assert 0 <= age < self.AGES, ("key outside the age window", self.track, key)
        return age

    def remove(self, key):
        age = self.age(key)
        assert self.counts[age] > 0, ("count underflow", key)
        self.counts[age] -= 1
        if age < self.NEAR:
            bucket = self.buckets[age]
            assert bucket[key[1] // self.BUCKET] > 0, ("bucket underflow", key)
            bucket[key[1] // self.BUCKET] -= 1

    def add(self, key):
        age = self.age(key)
        assert age <= 1, ("a walk gives only keys of age 0 or 1", key)
        self.low[age] = key[1] if self.counts[age] == 0 else min(self.low[age], key[1])
        self.counts[age] += 1
        self.buckets[age][key[1] // self.BUCKET] += 1

    def change(self, old, new):
        if old != new:
            self.remove(old)
            self.add(new)

    def term(self):
        """(track, address) of the open term, or None with no open region."""
        for age in range(self.AGES - 1, -1, -1):
            if self.counts[age]:
                address = 0
                if age < self.NEAR:
                    lowest = next(k for k, count in enumerate(self.buckets[age]) if count)
                    address = max(self.low[age], self.BUCKET * lowest)
                return ((self.track - age) & TRACK_MASK, address)
        return None


class Merger:
    """Walks of plan 5.2 to 5.9 under release 1.0's rule, release 1.1's or
    the exact rule. The exact rule releases up to the smallest open key and
    refuses a join only when the live regions fill the table, so absorbed
    numbers hold no entry and a walk may make any number of merges."""

    def __init__(self, emit, rule="1.1", check_bound=False):
        self.emit = emit
        self.rule = rule
        self.check_bound = check_bound
        self.keys = OpenKeys()
        self.last_bound = None
        self.table = {}
        self.reserved = set()
        self.forward_running = {}
        self.forward_before = {}
        self.join_limits = 0
        self.splits = 0
        self.peak_use = 0
        self.notes = []
        self.window = SortWindow()

    # region numbers
    def resolve(self, number):
        if number in self.forward_running:
            return self.forward_running[number]
        if number in self.forward_before:
            return self.forward_before[number]
        return number

    def allocate(self):
        if self.rule == "exact":
            if len(self.table) >= TABLE_ENTRIES:
                return None
            number = 0
            while number in self.table or number in self.reserved:
                number += 1
            return number
        for number in range(TABLE_ENTRIES):
            if number not in self.table and number not in self.reserved:
                return number
        return None

    def note_use(self):
        held = 0 if self.rule == "exact" else len(self.reserved)
        self.peak_use = max(self.peak_use, len(self.table) + held)

    def exact_bound(self, track):
        bound = (track, 0)
        for region in self.table.values():
            bound = key_min(bound, region.key)
        return bound

    def open_bound(self, track):
        """Release bound between walks: release 1.0 and the exact rule take
        the smallest open key, release 1.1 the open term of plan 5.11.1."""
        if self.rule in ("1.0", "exact"):
            return self.exact_bound(track)
        term = self.keys.term()
        bound = (track, 0) if term is None else key_min(term, (track, 0))
        if self.last_bound is not None and key_less(bound, self.last_bound):
            bound = self.last_bound
        self.last_bound = bound
        return bound

    # walk of track T against T - 1, plan sections 5.2 to 5.9
    def walk(self, track, previous, current, join, pad, cycle=0):
        P = previous.events
        C = current.events
        n_p = len(P)
        n_c = len(C)
        before = (track - 1) & TRACK_MASK
        parity = track & 1
        region_p = [None] * n_p
        region_c = [None] * n_c
        start_bound = None
        for region in self.table.values():
            start_bound = region.key if start_bound is None else key_min(start_bound, region.key)
        touched = [None]
        keys = self.keys
        keys.start_walk(track)

        def touch(key):
            touched[0] = key if touched[0] is None else key_min(touched[0], key)

        def bound_now(i):
            bound = (before, i)
            if self.rule == "1.0":
                if start_bound is not None:
                    bound = key_min(bound, start_bound)
                if touched[0] is not None:
                    bound = key_min(bound, touched[0])
                return bound
            if self.rule == "exact":
                return key_min(bound, self.exact_bound(track))
            term = keys.term()
            if term is not None:
                bound = key_min(bound, term)
            # the bound keeps its larger value where the open term coarsens
            if self.last_bound is not None and key_less(bound, self.last_bound):
                bound = self.last_bound
            self.last_bound = bound
            if self.check_bound:
                assert not key_less(self.exact_bound(track), bound) or not self.table, \
                    ("bound above an open key", track, i, bound, self.exact_bound(track))
            return bound

        def emit(key, word):
            self.emit(Emitted(key, word, track, cycle))
            self.window.insert(key)

        def region_of_p(i):
            if region_p[i] is not None:
                return self.resolve(region_p[i])
            if P[i].labelled:
                number = self.resolve(P[i].label)
                assert number in self.table, (track, i, number)
                return number
            return None

        def region_of_c(j):
            return None if region_c[j] is None else self.resolve(region_c[j])

        def overlap(p, c):
            return join and p.start <= c.end + pad and c.start <= p.end + pad

        def wraps(x, last, y):
            return join and (last - x.end) + y.start <= pad

        def split(region, j):
            span = track_difference(before, region.first)
            emit(region.key, encode_region(1, region.first, span, region.minimum, region.maximum))
            touch(region.key)
            old_key = region.key
            self.splits += 1
            region.first = track
            region.key_address = j
            region.minimum = C[j].start
            region.maximum = C[j].end
            region.tail = j
            region.parity = parity
            keys.change(old_key, region.key)
            touch(region.key)

        def extend(number, j):
            region = self.table[number]
            if region.parity != parity:
                if track_difference(track, region.first) >= AGE_LIMIT:
                    split(region, j)
                else:
                    region.parity = parity
                    region.tail = j
                    region.take(C[j])
            else:
                region.tail = max(region.tail, j)
                region.take(C[j])
            touch(region.key)

        def merge(first_number, second_number, j):
            if self.rule != "exact" and len(self.forward_running) >= FORWARD_ENTRIES:
                self.join_limits += 1
                return False
            a = self.table[first_number]
            b = self.table[second_number]
            survivor, absorbed = (a, b) if key_less(a.key, b.key) else (b, a)
            tail = j
            for region in (a, b):
                if region.parity == parity:
                    tail = max(tail, region.tail)
            if tail != j:
                self.notes.append(("merge tail kept above j", track, j, tail))
            survivor.minimum = min(a.minimum, b.minimum)
            survivor.maximum = max(a.maximum, b.maximum)
            survivor.parity = parity
            survivor.tail = tail
            del self.table[absorbed.number]
            keys.remove(absorbed.key)
            self.reserved.add(absorbed.number)
            for forward in (self.forward_running, self.forward_before):
                for old, new in forward.items():
                    if new == absorbed.number:
                        forward[old] = survivor.number
            self.forward_running[absorbed.number] = survivor.number
            touch(survivor.key)
            self.note_use()
            if track_difference(track, survivor.first) >= AGE_LIMIT:
                span = track_difference(track, survivor.first)
                survivor.take(C[j])
                emit(survivor.key, encode_region(1, survivor.first, span, survivor.minimum, survivor.maximum))
                self.splits += 1
                old_key = survivor.key
                survivor.first = track
                survivor.key_address = j
                survivor.minimum = C[j].start
                survivor.maximum = C[j].end
                keys.change(old_key, survivor.key)
                touch(survivor.key)
            return True

        def meet(i, j):
            r = region_of_p(i)
            x = region_of_c(j)
            if r is None and x is None:
                number = self.allocate()
                if number is None:
                    self.join_limits += 1
                    return
                region = Region(number, before, i, j, min(P[i].start, C[j].start),
                                max(P[i].end, C[j].end), parity)
                self.table[number] = region
                keys.add(region.key)
                region_p[i] = number
                region_c[j] = number
                touch(region.key)
                self.note_use()
            elif r is None:
                region = self.table[x]
                region.take(P[i])
                if key_less((before, i), region.key):
                    keys.change(region.key, (before, i))
                    region.first, region.key_address = before, i
                region_p[i] = x
                touch(region.key)
            elif x is None:
                extend(r, j)
                region_c[j] = r
            elif r != x:
                merge(r, x, j)
            else:
                region = self.table[r]
                region.tail = max(region.tail, j)

        def join_current(j0, j1):
            x0 = region_of_c(j0)
            x1 = region_of_c(j1)
            if x0 is None and x1 is None:
                number = self.allocate()
                if number is None:
                    self.join_limits += 1
                    return
                region = Region(number, track, j0, j1, min(C[j0].start, C[j1].start),
                                max(C[j0].end, C[j1].end), parity)
                self.table[number] = region
                keys.add(region.key)
                region_c[j0] = number
                region_c[j1] = number
                touch(region.key)
                self.note_use()
            elif x0 is None or x1 is None:
                number = x0 if x1 is None else x1
                joining = j0 if x0 is None else j1
                region = self.table[number]
                region.take(C[joining])
                region.tail = max(region.tail, j1)
                if key_less((track, joining), region.key):
                    keys.change(region.key, (track, joining))
                    region.first, region.key_address = track, joining
                region_c[joining] = number
                touch(region.key)
            elif x0 != x1:
                merge(x0, x1, j1)
            else:
                region = self.table[x0]
                region.tail = max(region.tail, j1)

        def pass_previous(i):
            r = region_of_p(i)
            if r is None:
                emit((before, i), encode_region(0, before, 0, P[i].start, P[i].end))
                return
            region = self.table[r]
            assert region.parity == parity or region.tail >= i, (track, i, region)
            if region.parity != parity and region.tail == i:
                span = track_difference(before, region.first)
                emit(region.key, encode_region(0, region.first, span, region.minimum, region.maximum))
                del self.table[r]
                keys.remove(region.key)

        # wrap comparisons
        if n_p and n_c and wraps(P[n_p - 1], previous.last, C[0]):
            meet(n_p - 1, 0)
        if n_p and n_c and wraps(C[n_c - 1], current.last, P[0]):
            meet(0, n_c - 1)
        if n_c > 1 and wraps(C[n_c - 1], current.last, C[0]):
            join_current(0, n_c - 1)
        self.window.release(bound_now(0), 20)

        # steps
        i = 0
        j = 0
        while i < n_p or j < n_c:
            if i < n_p and j < n_c and overlap(P[i], C[j]):
                meet(i, j)
            if j == n_c or (i < n_p and P[i].end <= C[j].end):
                pass_previous(i)
                i += 1
            else:
                number = region_of_c(j)
                if number is not None:
                    C[j].labelled = True
                    C[j].label = number
                j += 1
            self.window.release(bound_now(i), 1)

        # forward entries of the walk before retire
        for number in self.forward_before:
            self.reserved.discard(number)
        self.forward_before = self.forward_running
        self.forward_running = {}
        self.window.release(self.open_bound(track))
        return n_p + n_c


# ----------------------------------------------------------------------------
# Core: writer, merger and counters
# ----------------------------------------------------------------------------

@dataclass
class Walk:
    track:   int
    cycle:   int
    n_p:     int
    n_c:     int
    join:    int

    @property
    def events(self):
        return self.n_p + self.n_c

    @property
    def rd_cycles(self):
        # 2 core cycles per step plus 52, at 12 ns against 10 ns
        return (2 * self.events + 52) * 1.2


class Core:

    def __init__(self, count_dropped_types=False, rule="1.1"):
        self.count_dropped_types = count_dropped_types
        self.rule = rule
        self.segments = []
        self.reset()

    def reset(self):
        self.segment = []
        self.segments.append(self.segment)
        self.merger = Merger(self.segment.append, self.rule)
        self.synced = False
        self.track = 0
        self.writing = []
        self.writing_types = [0, 0, 0]
        self.writing_depth = 0
        self.current = TrackList()
        self.previous = TrackList()
        self.broken = False
        self.tracks = 0
        self.track_drops = 0
        self.type_counts = 0
        self.depth_max = 0
        self.walk_events = 0
        self.peak_events = 0
        self.walks = []

    def discard_writing(self):
        self.writing = []
        self.writing_types = [0, 0, 0]
        self.writing_depth = 0

    def rd_reset(self):
        self.discard_writing()
        self.broken = True

    def record(self, record, pad):
        if not self.synced:
            return
        start = record.start >> 3
        end = record.end >> 3
        joined = bool(self.writing) and start - self.writing[-1].end <= pad + 1
        stored = joined or len(self.writing) < TRACK_EVENTS
        if joined:
            self.writing[-1].end = max(self.writing[-1].end, end)
        elif stored:
            self.writing.append(Event(start, end, record.types, record.depth))
        else:
            self.track_drops = saturate16(self.track_drops + 1)
        if stored or self.count_dropped_types:
            for bit in range(3):
                if record.types >> bit & 1:
                    self.writing_types[bit] += 1
            self.writing_depth = max(self.writing_depth, record.depth)

    def marker(self, marker, config):
        if not self.synced:
            self.synced = True
            self.discard_writing()
            return
        self.previous = self.current
        self.current = TrackList(self.writing, marker.length)
        counts = [min(count, 255) for count in self.writing_types]
        self.type_counts = counts[0] | (counts[1] << 8) | (counts[2] << 16)
        self.depth_max = self.writing_depth
        self.discard_writing()
        self.track = (self.track + 1) & TRACK_MASK
        self.tracks = wrap16(self.tracks + 1)
        join = config.join and not self.broken
        self.broken = False
        events = self.merger.walk(self.track, self.previous, self.current, join, config.pad, marker.cycle)
        self.walks.append(Walk(self.track, marker.cycle, len(self.previous.events),
                               len(self.current.events), join))
        self.walk_events = events
        if events >= self.peak_events:
            self.peak_events = events

    def released(self):
        bound = self.merger.open_bound(self.track)
        return [item for item in self.segment if key_less(item.key, bound)]

    def counters(self):
        return {
            REG_TRACKS:       self.tracks,
            REG_TRACK_DROPS:  self.track_drops,
            REG_REGIONS:      wrap16(len(self.released())),
            REG_REGION_DROPS: 0,
            REG_JOIN_LIMITS:  saturate16(self.merger.join_limits),
            REG_SPLITS:       wrap16(self.merger.splits),
            REG_TYPE_COUNTS:  self.type_counts,
            REG_DEPTH_MAX:    self.depth_max,
            REG_WALK_EVENTS:  self.walk_events,
            REG_PEAK_EVENTS:  self.peak_events,
        }


# ----------------------------------------------------------------------------
# Scanner: front end, core and ring registers over one stimulus
# ----------------------------------------------------------------------------

@dataclass
class Timing:
    """Latencies the specification leaves open, varied to prove a case timing-free."""
    config_delay:        int = 40
    rd_sync:             int = 3
    load_delay:          int = 150
    tracker_before_start: bool = True
    count_dropped_types: bool = False


@dataclass
class Action:
    cycle:    int
    action:   int
    argument: int = 0
    data:     int = 0


ACT_RESET_RD   = 0x01
ACT_RESET_CORE = 0x02
ACT_RESET_RING = 0x03
ACT_READY      = 0x04
ACT_RING_WRITE = 0x05
ACT_RING_CHECK = 0x06
ACT_END        = 0x07
ACT_CAPTURE    = 0x08    # the line and its repeat arrive by two capture pulses, as two ordinary words


class Scanner:

    def __init__(self, config_writes=(), timing=None, rule="1.1"):
        self.timing = timing or Timing()
        self.ring = dict(RESET_VALUES)
        for address, data in config_writes:
            self.write_register(address, data)
        self.rd_config = Config.from_registers(self.ring)
        self.core_config = self.rd_config
        self.tracker = LevelTracker()
        self.builder = EventBuilder()
        self.core = Core(self.timing.count_dropped_types, rule)
        self.rd_records = 0
        self.rd_drops = 0
        self.records = []
        self.markers = []
        self.fifo_writes = []
        self.pending = []
        self.rd_hold_until = -1
        self.rd_loaded_at = -1
        self.core_hold_until = -1
        self.reads = []
        self.lost = []

    def write_register(self, address, data):
        if address in WRITE_MASKS:
            self.ring[address] = data & WRITE_MASKS[address]

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address in self.ring:
            return self.ring[address]
        counters = self.core.counters()
        counters[REG_RD_RECORDS] = self.rd_records
        counters[REG_RD_DROPS] = self.rd_drops
        return counters.get(address, 0)

    # scheduled actions
    def apply(self, action):
        cycle = action.cycle
        if action.action == ACT_RESET_RD:
            self.tracker.reset()
            self.builder.reset()
            self.rd_records = 0
            self.rd_drops = 0
            self.rd_hold_until = cycle + action.argument + self.timing.rd_sync
            self.rd_loaded_at = self.rd_hold_until + self.timing.load_delay
            self.core.rd_reset()
        elif action.action == ACT_RESET_CORE:
            released = self.core.released()
            self.lost.extend(item for item in self.core.segment if item not in released)
            self.core.segment[:] = released
            self.core.reset()
            self.core_hold_until = cycle + int(action.argument * 1.2) + 2 * self.timing.rd_sync + 2
        elif action.action == ACT_RESET_RING:
            self.ring = dict(RESET_VALUES)
            release = cycle + 4 * action.argument
            self.pending.append((release + self.timing.config_delay, dict(self.ring)))
        elif action.action == ACT_RING_WRITE:
            self.write_register(action.argument >> 16, action.data)
            self.pending.append((cycle + self.timing.config_delay, dict(self.ring)))
        elif action.action == ACT_RING_CHECK:
            self.reads.append((cycle, action.argument >> 16))

    def fifo_write(self, cycle, item):
        item.cycle = cycle
        self.fifo_writes.append(item)
        if cycle <= self.core_hold_until:
            self.rd_drops = saturate16(self.rd_drops + 1)
            return
        if isinstance(item, Record):
            self.rd_records = wrap16(self.rd_records + 1)
            self.records.append(item)
            self.core.record(item, self.core_config.pad)
        else:
            self.markers.append(item)
            self.core.marker(item, self.core_config)

    def word(self, cycle, word, cell):
        valid = word >> 59 & 1
        if not valid:
            return 0
        if cycle <= self.rd_hold_until:
            return 8
        index = word >> 56 & 1
        if not self.builder.started:
            if index and cycle >= self.rd_loaded_at:
                self.builder.start()
            elif not self.timing.tracker_before_start:
                return 8
        elif index:
            for item in self.builder.index():
                self.fifo_write(cycle, item)

        config = self.rd_config
        gated = word >> 58 & 1 and config.enable
        if gated:
            lanes = self.tracker.lanes(sample_values(word), word >> 48 & 0xFF, word >> 57 & 1, config)
        else:
            lanes = [(0, 0)] * 8
        if self.builder.started:
            for item in self.builder.cells(lanes, cell):
                self.fifo_write(cycle, item)
        return 8

    def run(self, words, actions=()):
        actions = sorted(actions, key=lambda item: item.cycle)
        reads = {}
        position = 0
        cell = 0
        for cycle, word in enumerate(words):
            while position < len(actions) and actions[position].cycle == cycle:
                action = actions[position]
                self.apply(action)
                if action.action == ACT_RING_CHECK:
                    reads[len(self.reads) - 1] = None
                position += 1
            for entry in [entry for entry in self.pending if entry[0] <= cycle]:
                self.pending.remove(entry)
                self.rd_config = Config.from_registers(entry[1])
                self.core_config = self.rd_config
            for number, (read_cycle, address) in enumerate(self.reads):
                if read_cycle == cycle:
                    reads[number] = self.read_register(address)
            cell += self.word(cycle, word, cell)
        assert position == len(actions), "actions beyond the stimulus"
        self.read_values = [reads[number] for number in range(len(self.reads))]
        return self

    # results
    def stream(self):
        words = []
        for segment in self.core.segments:
            if segment is self.core.segment:
                segment = self.core.released()
            ordered = sorted(segment, key=functools.cmp_to_key(lambda a, b: key_compare(a.key, b.key)))
            words.extend(item.word for item in ordered)
        return words

    def held_at_end(self):
        released = self.core.released()
        return [item for item in self.core.segment if item not in released]

    def counters(self):
        values = {address: self.read_register(address) for address in
                  (REG_ID, REG_CONTROL, REG_DETECT, REG_PADDING)}
        values.update(self.core.counters())
        values[REG_RD_RECORDS] = self.rd_records
        values[REG_RD_DROPS] = self.rd_drops
        return values
