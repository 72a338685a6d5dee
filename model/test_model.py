# ----------------------------------------------------------------------------
# test_model.py  Hand-worked cases for the reference model
# ----------------------------------------------------------------------------

import functools
import random

import pytest

from msd_model import (
    ACT_RESET_CORE, ACT_RING_WRITE, Action, Config, Core, Event, EventBuilder, LevelTracker, Marker, Merger, Record, Scanner, TrackList,
    ACT_RESET_RD, REG_JOIN_LIMITS, REG_PADDING, REG_SPLITS, REG_TRACK_DROPS, REG_TRACKS, TYPE_ASPERITY, TYPE_DROPOUT,
    TYPE_MISSING, decode_region, encode_marker, encode_record, encode_region, key_compare, pack_word,
)


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def clean_cell(cell):
    return 20 if cell % 2 == 0 else -20


def words_from_tracks(track_cells, lead_words=40):
    """Words of the given tracks, each opened by an index word, and a closing index."""
    words = [pack_word([clean_cell(n) for n in range(8)]) for _ in range(lead_words)]
    for cells in track_cells:
        assert len(cells) % 8 == 0
        for offset in range(0, len(cells), 8):
            words.append(pack_word(cells[offset:offset + 8], index=int(offset == 0)))
    words.append(pack_word([clean_cell(n) for n in range(8)], index=1))
    words += [pack_word([clean_cell(n) for n in range(8)]) for _ in range(7)]
    return words


def track_with(length, defects):
    cells = [clean_cell(n) for n in range(length)]
    for first, last, value in defects:
        for cell in range(first, last + 1):
            cells[cell] = value
    return cells


def walk_tracks(tracks, last=999, pad=2, join=True, merger=None):
    """Walks track lists of word-angle spans, then one empty track, and returns the stream."""
    emitted = []
    merger = merger or Merger(emitted.append)
    if merger.emit is not emitted.append:
        merger.emit = emitted.append
    previous = TrackList()
    for number, spans in enumerate(list(tracks) + [[]], start=1):
        current = TrackList([Event(start, end) for start, end in spans], length=8 * (last + 1))
        merger.walk(number, previous, current, join, pad)
        previous = current
    assert not merger.table
    ordered = sorted(emitted, key=functools.cmp_to_key(lambda a, b: key_compare(a.key, b.key)))
    return [decode_region(item.word) for item in ordered], merger


def region(first, span, minimum, maximum, continued=0):
    return decode_region(encode_region(continued, first, span, minimum, maximum))


# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

def test_word_formats():
    assert encode_record(TYPE_MISSING | TYPE_DROPOUT, 5, 1000, 1099) == \
        (0b101 << 60) | (5 << 54) | (1000 << 23) | 1099
    assert encode_marker(25600) == (1 << 63) | 25600
    word = encode_region(1, 0x3FFF, 16, 7, 0xFFFFF)
    assert word >> 40 & 0xF == 0
    assert decode_region(word) == {"continued": 1, "first": 0x3FFF, "span": 16, "minimum": 7, "maximum": 0xFFFFF}
    assert Config.from_registers({1: 3, 2: 0x35061C08, 3: 2}) == Config()


def test_keys_compare_as_signed_track_difference():
    assert key_compare((5, 9), (6, 0)) < 0
    assert key_compare((6, 1), (6, 0)) > 0
    assert key_compare((0x3FFF, 0), (0, 0)) < 0


# ----------------------------------------------------------------------------
# Level tracker and detectors
# ----------------------------------------------------------------------------

def test_alternating_pattern_gives_no_dropout():
    tracker = LevelTracker()
    config = Config()
    for _ in range(200):
        lanes = tracker.lanes([20, -20] * 4, 0xFF, 1, config)
    assert tracker.baseline >> 4 == 0
    assert tracker.envelope >> 4 == 20
    assert all(types == 0 for types, _ in lanes)


def test_alternating_pattern_with_noise_stays_clean():
    rng = random.Random(7)
    tracker = LevelTracker()
    config = Config()
    flagged = 0
    for word in range(3000):
        samples = []
        for _ in range(4):
            noise = rng.randint(-2, 2)
            samples += [20 + noise, -20 - noise]
        lanes = tracker.lanes(samples, 0xFF, 1, config)
        if word > 10:
            flagged += sum(types != 0 for types, _ in lanes)
            assert 15 <= tracker.envelope >> 4 <= 22
    assert flagged == 0
    assert tracker.baseline >> 4 == 0


def test_missing_pulse_needs_lock_and_strobe():
    tracker = LevelTracker()
    config = Config()
    for _ in range(40):
        tracker.lanes([20, -20] * 4, 0xFF, 1, config)
    lanes = tracker.lanes([20, 0, 20, 0, 20, -20, 20, -20], 0b00000010, 1, config)
    assert [types for types, _ in lanes] == [0, TYPE_MISSING, 0, 0, 0, 0, 0, 0]
    lanes = tracker.lanes([20, 0, 20, -20, 20, -20, 20, -20], 0xFF, 0, config)
    assert all(types == 0 for types, _ in lanes)


# ----------------------------------------------------------------------------
# Event builder
# ----------------------------------------------------------------------------

def builder_records(flags, start=True):
    builder = EventBuilder()
    builder.start()
    out = []
    for offset in range(0, len(flags), 8):
        lanes = [(TYPE_MISSING if flag else 0, 3) for flag in flags[offset:offset + 8]]
        out += builder.cells(lanes, offset)
    return [(item.start, item.end) for item in out if isinstance(item, Record)], builder


def test_gaps_under_sixteen_cells_are_bridged():
    flags = [0] * 400
    for cell in (100, 116, 133, 200):
        flags[cell] = 1
    records, _ = builder_records(flags)
    # 15 unflagged cells bridge, 16 end the run
    assert records == [(100, 116), (133, 133), (200, 200)]


def test_densest_pattern_gives_one_record_per_flag():
    flags = [0] * 2000
    for cell in range(40, 1900, 17):
        flags[cell] = 1
    records, _ = builder_records(flags)
    assert len(records) == len(range(40, 1900, 17))


def test_run_is_cut_at_index():
    builder = EventBuilder()
    builder.start()
    for _ in range(10):
        builder.cells([(0, 0)] * 8, 0)
    builder.cells([(0, 0)] * 4 + [(TYPE_ASPERITY, 31)] * 4, 0)
    out = builder.index()
    assert [(item.start, item.end) for item in out if isinstance(item, Record)] == [(84, 87)]
    assert [item.length for item in out if isinstance(item, Marker)] == [88]
    out = builder.cells([(TYPE_ASPERITY, 30)] * 8, 0) + builder.cells([(0, 0)] * 8, 0)
    out += builder.cells([(0, 0)] * 8, 0)
    assert [(item.start, item.end) for item in out] == [(0, 7)]


def test_nested_types_and_short_gap_give_one_record_each():
    # R1: a dropout with an asperity three cells after it, and a dropout broken by three clean cells
    defects = [(1000, 1099, 0), (1103, 1106, 31), (2000, 2099, 0), (2103, 2199, 0)]
    tracks = [track_with(3200, [])] + [track_with(3200, defects)] + [track_with(3200, [])] * 2
    scanner = Scanner().run(words_from_tracks(tracks))
    records = [(r.start, r.end, r.types, r.depth) for r in scanner.records]
    assert records == [
        (1000, 1106, TYPE_DROPOUT | TYPE_ASPERITY | TYPE_MISSING, 31),
        (2000, 2199, TYPE_DROPOUT | TYPE_MISSING, 0),
    ]


def test_nested_defect_over_three_tracks_is_one_region():
    defects = [(1000, 1099, 0), (1103, 1106, 31), (2000, 2099, 0), (2103, 2199, 0)]
    tracks = [track_with(3200, [])] + [track_with(3200, defects)] * 3 + [track_with(3200, [])] * 2
    scanner = Scanner().run(words_from_tracks(tracks))
    stream = [decode_region(word) for word in scanner.stream()]
    assert stream == [region(1, 2, 125, 138), region(1, 2, 250, 274)]


def test_first_track_after_reset_is_dropped():
    defects = [(600, 610, 31)]
    tracks = [track_with(1600, defects)] * 3 + [track_with(1600, [])]
    scanner = Scanner().run(words_from_tracks(tracks))
    assert len(scanner.records) == 3
    assert [decode_region(word) for word in scanner.stream()] == [region(1, 1, 75, 76)]
    assert scanner.counters()[REG_TRACKS] == 3


# ----------------------------------------------------------------------------
# Merger
# ----------------------------------------------------------------------------

def test_overlap_uses_padding_on_upper_ends():
    stream, _ = walk_tracks([[(100, 110)], [(112, 120)]], pad=2)
    assert stream == [region(1, 1, 100, 120)]
    stream, _ = walk_tracks([[(100, 110)], [(112, 120)]], pad=1)
    assert stream == [region(1, 0, 100, 110), region(2, 0, 112, 120)]
    stream, _ = walk_tracks([[(100, 110)], [(112, 120)]], pad=2, join=False)
    assert len(stream) == 2


def test_equal_ends_advance_the_previous_index():
    # the next current event touches the previous one only through padding, and is not compared
    stream, _ = walk_tracks([[(100, 105)], [(100, 105), (107, 110)]], pad=2)
    assert stream == [region(1, 1, 100, 105), region(2, 0, 107, 110)]


def test_two_full_tracks_then_overlapping_track_fill_the_table():
    # R7: 512 live entries at most, and every region still leaves
    first = [(10 + 6 * k, 10 + 6 * k) for k in range(512)]
    second = [(13 + 6 * k, 13 + 6 * k) for k in range(512)]
    third = [(12 + 6 * k, 13 + 6 * k) for k in range(512)]
    stream, merger = walk_tracks([first, second, third], last=4000)
    assert merger.peak_use == 512
    assert merger.join_limits == 0
    assert len(stream) == 1024
    assert stream[0] == region(1, 0, 10, 10)
    assert stream[512] == region(2, 1, 12, 13)
    assert stream[-1] == region(2, 1, 12 + 6 * 511, 13 + 6 * 511)


def test_full_table_refuses_a_new_entry():
    # 496 pairs and 8 merged arms leave 504 live and 8 forwarded numbers,
    # so the wrap join of the next track finds no entry
    arms = [(3000 + 40 * p + 20 * side, 3001 + 40 * p + 20 * side) for p in range(8) for side in (0, 1)]
    first = [(10 + 6 * k, 10 + 6 * k) for k in range(496)] + arms
    second = [(13 + 6 * k, 13 + 6 * k) for k in range(496)] + arms
    third = [(12 + 6 * k, 13 + 6 * k) for k in range(496)] + [(3000 + 40 * p, 3021 + 40 * p) for p in range(8)]
    fourth = [(0, 1), (3998, 3999)]
    stream, merger = walk_tracks([first, second, third, fourth], last=3999)
    assert merger.peak_use == 512
    assert merger.join_limits == 1
    assert stream[-2:] == [region(4, 0, 0, 1), region(4, 0, 3998, 3999)]
    assert region(1, 2, 3000, 3021) in stream
    assert len(stream) == 496 + 496 + 8 + 2


def test_scratch_across_index_stays_one_region():
    # R8: the defect leaves an event at the end of each track and one at the start of the next
    tracks = [[(200, 201), (396, 399)]]
    for number in range(4):
        middle = 200 if number % 2 else 230
        tracks.append([(0, 2), (middle, middle + 1), (395, 399)])
    tracks.append([(0, 1)])
    stream, _ = walk_tracks(tracks, last=399)
    assert stream[0] == region(1, 0, 200, 201)
    assert region(1, 5, 0, 399) in stream
    assert len(stream) == 1 + 1 + 4


def test_wrap_join_within_padding_only():
    stream, _ = walk_tracks([[(1, 3), (397, 398)]], last=399, pad=2)
    assert stream == [region(1, 0, 1, 398)]
    stream, _ = walk_tracks([[(2, 3), (397, 398)]], last=399, pad=2)
    assert len(stream) == 2


def test_region_open_beyond_window_depth_splits_every_sixteen_tracks():
    # R3: a radial scratch over 50 tracks
    tracks = [[(100 + (t % 3), 104)] for t in range(50)]
    stream, merger = walk_tracks(tracks)
    assert merger.splits == 3
    assert stream == [
        region(1, 15, 100, 104, continued=1),
        region(17, 15, 100, 104, continued=1),
        region(33, 15, 100, 104, continued=1),
        region(49, 1, 100, 104),
    ]


def test_merge_survivor_is_split_at_the_age_limit():
    old = [[(100, 101)] for _ in range(16)]
    young = [[] for _ in range(8)] + [[(50, 51)] for _ in range(8)]
    tracks = [sorted(a + b) for a, b in zip(old, young)]
    tracks.append([(50, 101)])           # walk 17: the merge leaves the old region at span 16
    tracks.append([(60, 61)])            # walk 18: the remainder goes on from track 17
    stream, merger = walk_tracks(tracks)
    assert stream == [region(1, 16, 50, 101, continued=1), region(17, 1, 50, 101)]
    assert merger.splits == 1


def test_writer_joins_records_within_the_padding():
    core = Core()
    core.marker(Marker(0), Config())
    core.record(Record(TYPE_MISSING, 1, 8 * 100, 8 * 100, 0), 2)
    core.record(Record(TYPE_MISSING, 1, 8 * 103, 8 * 104, 0), 2)
    core.record(Record(TYPE_MISSING, 1, 8 * 108, 8 * 108, 0), 2)
    assert [(event.start, event.end) for event in core.writing] == [(100, 104), (108, 108)]


def test_u_shaped_defect_merges_through_forward_list():
    tracks = [
        [(100, 101), (200, 201)],
        [(100, 102), (199, 201)],
        [(100, 201)],
        [(150, 151)],
    ]
    stream, merger = walk_tracks(tracks)
    assert stream == [region(1, 3, 100, 201)]
    assert not merger.forward_running and not merger.forward_before and not merger.reserved


def test_absorbed_label_resolves_in_next_walk():
    # R_c (track 1, angle 300) absorbs R_b (track 2, angle 200) after an event was written with R_b
    tracks = [
        [(300, 301)],
        [(200, 201), (300, 301)],
        [(199, 201), (300, 301)],
        [(196, 198), (202, 301)],
        [(190, 197)],
    ]
    emitted = []
    merger = Merger(emitted.append)
    previous = TrackList()
    for number, spans in enumerate(tracks + [[]], start=1):
        current = TrackList([Event(start, end) for start, end in spans], length=8000)
        merger.walk(number, previous, current, True, 2)
        if number == 4:
            assert len(merger.forward_before) == 1
            assert current.events[0].label in merger.forward_before
        previous = current
    assert [decode_region(item.word) for item in emitted] == [region(1, 4, 190, 301)]
    assert not merger.reserved


def test_ninth_merge_in_a_walk_is_refused():
    left = [(100 * k, 100 * k + 1) for k in range(9)]
    right = [(100 * k + 20, 100 * k + 21) for k in range(9)]
    arms = sorted(left + right)
    bridges = [(100 * k, 100 * k + 21) for k in range(9)]
    stream, merger = walk_tracks([arms, arms, bridges])
    assert merger.join_limits == 1
    assert len(stream) == 8 + 2


def test_key_order_ignores_box_minimum():
    # plan 3.5: B is keyed after A although its box reaches lower angles,
    # and C leaves after B although it closes a walk earlier
    tracks = [
        [(100, 101), (500, 501)],
        [(10, 11), (300, 501)],
        [(12, 13), (50, 310)],
        [(40, 60)],
    ]
    stream, _ = walk_tracks(tracks)
    assert stream == [region(1, 0, 100, 101), region(1, 3, 40, 501), region(2, 1, 10, 13)]


# ----------------------------------------------------------------------------
# Writer and resets
# ----------------------------------------------------------------------------

def test_track_overflow_drops_and_counts():
    core = Core()
    core.marker(Marker(0), Config())
    for k in range(600):
        core.record(Record(TYPE_MISSING, 1, 100 + 20 * k, 100 + 20 * k, 0), 0)
    core.marker(Marker(20000), Config())
    counters = core.counters()
    assert counters[REG_TRACK_DROPS] == 88
    assert len(core.current.events) == 512
    assert counters[0x10] == 255 << 16


def test_rd_reset_breaks_joining_for_one_walk():
    core = Core()
    core.marker(Marker(0), Config())
    for track in range(6):
        if track == 2:
            core.record(Record(TYPE_ASPERITY, 30, 800, 810, 0), 0)
            core.rd_reset()
            continue
        core.record(Record(TYPE_ASPERITY, 30, 800, 810, 0), 0)
        core.marker(Marker(8000), Config())
    core.marker(Marker(8000), Config())
    words = [decode_region(item.word) for item in core.released()]
    assert core.counters()[REG_TRACKS] == 6
    assert sorted(words, key=lambda w: w["first"]) == [region(1, 1, 100, 101), region(3, 2, 100, 101)]


def test_rd_reset_restarts_builder_at_next_index():
    defects = [(600, 610, 31)]
    tracks = [track_with(2400, defects) for _ in range(6)] + [track_with(2400, [])]
    words = words_from_tracks(tracks)
    reset_cycle = 40 + 3 * 300 + 20
    scanner = Scanner().run(words, [Action(reset_cycle, ACT_RESET_RD, 10)])
    # tracks 1 and 2 join, the third is lost, the walk after the reset does not join,
    # and the next tracks are numbered on without a gap
    stream = [decode_region(word) for word in scanner.stream()]
    assert stream == [region(1, 1, 75, 76), region(3, 1, 75, 76)]
    assert scanner.rd_records == 2
    assert scanner.counters()[REG_TRACKS] == 5


def test_index_before_the_load_after_rd_reset_is_passed_over():
    defects = [(600, 610, 31)]
    tracks = [track_with(2400, defects) for _ in range(6)] + [track_with(2400, [])]
    words = words_from_tracks(tracks)
    reset_cycle = 40 + 3 * 300 + 20
    early = reset_cycle + 10 + 4
    words[early] |= 1 << 56
    scanner = Scanner().run(words, [Action(reset_cycle, ACT_RESET_RD, 10)])
    stream = [decode_region(word) for word in scanner.stream()]
    assert stream == [region(1, 1, 75, 76), region(3, 1, 75, 76)]
    assert scanner.counters()[REG_TRACKS] == 5


@pytest.mark.parametrize("write_cycle, joined", [(850, True), (945, False)])
def test_walk_keeps_the_padding_of_its_start(write_cycle, joined):
    tracks = [track_with(2400, []), track_with(2400, [(600, 603, 31)]), track_with(2400, [(616, 619, 31)]),
              track_with(2400, [])]
    words = words_from_tracks(tracks)
    write = Action(write_cycle, ACT_RING_WRITE, REG_PADDING << 16, 2)
    scanner = Scanner([(REG_PADDING, 0)]).run(words, [write])
    stream = [decode_region(word) for word in scanner.stream()]
    if joined:
        assert stream == [region(1, 1, 75, 77)]
    else:
        assert stream == [region(1, 0, 75, 75), region(2, 0, 77, 77)]


def test_core_reset_loses_open_regions_and_restarts_numbering():
    defects = [(600, 610, 31)]
    tracks = [track_with(2400, [])] + [track_with(2400, defects) for _ in range(5)] + [track_with(2400, [])]
    words = words_from_tracks(tracks)
    reset_cycle = 40 + 3 * 300 + 150
    scanner = Scanner().run(words, [Action(reset_cycle, ACT_RESET_CORE, 20)])
    assert [decode_region(word) for word in scanner.stream()] == [region(1, 1, 75, 76)]
    assert scanner.counters()[REG_TRACKS] == 3
    assert scanner.rd_records == 5


# ----------------------------------------------------------------------------
# Release bound, release 1.1 (plan 5.11.1)
# ----------------------------------------------------------------------------

def random_walks(seed, tracks=40, checked=True, rule="1.1"):
    """Random lists walked with the bound compared to every open key at each step."""
    rng = random.Random(seed)
    merger = Merger(lambda item: None, rule, check_bound=checked)
    previous = TrackList()
    for track in range(1, tracks + 1):
        events = []
        angle = rng.randint(0, 6)
        while angle < 2000 and len(events) < 120:
            length = rng.choice((0, 0, 1, 3, 12))
            if 990 <= angle <= 1020 or 1490 <= angle <= 1520:
                angle += 40
                continue
            events.append(Event(angle, angle + length))
            angle += length + rng.randint(3, 40)
        # a scratch on every track and one on most, split at the age limit
        events.append(Event(1000, 1004))
        if rng.random() < 0.8:
            events.append(Event(1500, 1502))
        if rng.random() < 0.3:
            events.append(Event(2045, 2047))
        events.sort(key=lambda event: event.start)
        current = TrackList(events, 8 * 2048)
        merger.walk(track & 0x3FFF, previous, current, True, rng.choice((0, 1, 2)))
        previous = current
    return merger


@pytest.mark.parametrize("seed", range(6))
def test_release_bound_never_passes_an_open_key(seed):
    merger = random_walks(seed)
    assert merger.splits > 0 or merger.peak_use > 0


def test_release_bound_check_fails_on_a_bound_without_the_older_ages():
    import msd_model
    original = msd_model.OpenKeys.term

    def youngest_only(self):
        for age in range(0, self.AGES):
            if self.counts[age]:
                return ((self.track - age) & 0x3FFF, 0)
        return None

    msd_model.OpenKeys.term = youngest_only
    try:
        with pytest.raises(AssertionError, match="bound above an open key"):
            random_walks(1)
    finally:
        msd_model.OpenKeys.term = original


def test_release_bound_counts_every_open_region():
    merger = random_walks(3, checked=False)
    ages = [0] * 17
    for region in merger.table.values():
        ages[(merger.keys.track - region.first) & 0x3FFF] += 1
    assert ages == merger.keys.counts


def test_merge_takes_no_tail_of_a_region_not_yet_extended():
    """Plan 5.5: R, not yet extended in the walk, survives a merge; its tail
    still points into the previous list and is not taken, so R closes on the
    next walk at the current event's position."""
    words = []
    merger = Merger(words.append)

    def walk(track, previous, current):
        merger.walk(track, TrackList(previous, 8000), TrackList(current, 8000), True, 1)

    one = [Event(205, 605)]
    two = [Event(10, 10), Event(150, 155), Event(210, 215), Event(400, 400), Event(600, 602)]
    three = [Event(150, 212)]
    walk(1, [], one)
    walk(2, one, two)
    walk(3, two, three)
    assert len(merger.table) == 1
    region = next(iter(merger.table.values()))
    assert region.key == (1, 0) and region.tail == 0
    walk(4, three, [])
    assert merger.table == {}
    regions = [decode_region(item.word) for item in words if item.key == (1, 0)]
    assert len(regions) == 1 and regions[0]["first"] == 1 and regions[0]["span"] == 2


# ----------------------------------------------------------------------------
# Exact rule
# ----------------------------------------------------------------------------

def test_exact_rule_makes_every_merge_of_a_walk():
    left = [(100 * k, 100 * k + 1) for k in range(9)]
    right = [(100 * k + 20, 100 * k + 21) for k in range(9)]
    arms = sorted(left + right)
    bridges = [(100 * k, 100 * k + 21) for k in range(9)]
    stream, merger = walk_tracks([arms, arms, bridges], merger=Merger(None, "exact"))
    assert merger.join_limits == 0
    assert stream == [region(1, 2, 100 * k, 100 * k + 21) for k in range(9)]


def test_exact_rule_gives_absorbed_numbers_no_entry():
    # as the full table case, but the wrap join finds one of the eight entries freed by the merges
    arms = [(3000 + 40 * p + 20 * side, 3001 + 40 * p + 20 * side) for p in range(8) for side in (0, 1)]
    first = [(10 + 6 * k, 10 + 6 * k) for k in range(496)] + arms
    second = [(13 + 6 * k, 13 + 6 * k) for k in range(496)] + arms
    third = [(12 + 6 * k, 13 + 6 * k) for k in range(496)] + [(3000 + 40 * p, 3021 + 40 * p) for p in range(8)]
    fourth = [(0, 1), (3998, 3999)]
    stream, merger = walk_tracks([first, second, third, fourth], last=3999, merger=Merger(None, "exact"))
    assert merger.peak_use == 512
    assert merger.join_limits == 0
    assert stream[-1] == region(4, 0, 0, 3999)
    assert len(stream) == 496 + 496 + 8 + 1


@pytest.mark.parametrize("rule, drops", [("1.1", 7), ("exact", 0)])
def test_exact_bound_releases_regions_closed_behind_a_later_key(rule, drops):
    # 30 three-track regions close in walk 4 while a twelve-track region keyed after them stays open
    rows = [(20 + 10 * k, 20 + 10 * k) for k in range(30)]
    tracks = [rows + [(390, 391)] for _ in range(3)] + [[(390, 391)] for _ in range(9)]
    stream, merger = walk_tracks(tracks, pad=1, merger=Merger(None, rule))
    assert len(stream) == 31
    assert stream[-1] == region(1, 11, 390, 391)
    assert merger.window.bounded_drops == drops
