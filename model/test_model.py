"""Tests of the reference model."""

import math

import numpy as np
import pytest

import gen_cases
import trk_model as model
from conftest import LEVELS
from gen_cases import Ray, Signal, Stimulus


def tone_stimulus(blocks, amplitude=60, bin_position=20.1, signal=5, gains=None, seed=1):
    stimulus = Stimulus()
    for index, value in (gains or {}).items():
        stimulus.packet(model.WRITE_SETTING, index, value)
    source = Signal(signal, [Ray(amplitude, bin_position, phase=0.7)], noise=2.0, seed=seed)
    for _ in range(blocks):
        stimulus.block(source)
    return stimulus, source


def track_reads(stimulus, signal, level):
    stimulus.idle(200)
    for slot in range(level.lanes):
        for word in range(4):
            stimulus.packet(model.READ_TRACK, slot << 2 | word, signal=signal)


# Levels

def test_levels_come_from_the_design_files():
    assert [(level.top, level.lanes, level.cases) for level in LEVELS] == [
        ("sulafat_trk", 3, "tests/cases"), ("sulafat_trk4", 4, "tests/cases/sulafat_trk4")]
    assert LEVELS[0] == model.base_level()


def test_level_cycles_at_three_lanes():
    """The association's schedule at L = 3, as the control section tables it."""
    level = LEVELS[0]
    assert level.record_words == 10
    assert level.assoc_write == 118 and level.first_use == 119 and level.generation_write == 120
    assert list(level.status_writes) == list(range(121, 127)) and level.status_write(1, 0) == 122
    assert list(level.lane_writes) == list(range(19, 25))
    assert level.record_done == 126


def test_level_cycles_grow_with_the_lanes():
    base, four = LEVELS
    assert four.record_words == 13
    assert (four.assoc_write, four.generation_write, four.record_done) == (119, 121, 129)
    assert list(four.status_writes) == list(range(122, 130)) and four.status_write(1, 0) == 123
    assert list(four.lane_writes) == list(range(19, 27))


def test_design_file_without_lanes_is_refused(tmp_path):
    design = model.json.loads(model.DESIGN_FILE.read_text())
    del design["bench"]["defines"]["TRK_LANES"]
    path = tmp_path / "design.json"
    path.write_text(model.json.dumps(design))
    with pytest.raises(ValueError):
        model.load_level(path)


# FFT

def test_tables():
    assert model.TAPER[0] == model.TAPER[63] == 0
    assert model.TAPER[31] == model.TAPER[32] == 256
    assert all(model.TAPER[n] == model.TAPER[63 - n] for n in range(64))
    assert model.TWIDDLE_RE[0] == 16384 and model.TWIDDLE_IM[16] == -16384
    assert model.ROTATE_COS[0] == 127 and model.ROTATE_SIN[16] == 127


def test_fft_matches_numpy():
    rng = np.random.default_rng(3)
    for trial in range(100):
        if trial == 0:
            samples = np.full((64, 2), -128)
        else:
            samples = rng.integers(-128, 128, size=(64, 2))
        points = model.taper([tuple(int(v) for v in sample) for sample in samples])
        spectrum = model.fft64(points)
        reference = np.fft.fft(np.array([re + 1j * im for re, im in points]))
        for k in range(64):
            # rounding at two multipliers, then up to 16 exact additions
            assert abs(complex(*spectrum[k]) - reference[k]) < 24
            assert max(abs(spectrum[k][0]), abs(spectrum[k][1])) < 1 << 22


def rounded_product(point, m):
    re, im = point
    c = math.floor(16384 * math.cos(2 * math.pi * m / 64) + 0.5)
    d = math.floor(-16384 * math.sin(2 * math.pi * m / 64) + 0.5)
    return (re * c - im * d + 8192) // 16384, (re * d + im * c + 8192) // 16384


def times_minus_j(point, exponent):
    for _ in range(exponent % 4):
        point = (point[1], -point[0])
    return point


def negate(point, condition):
    return (-point[0], -point[1]) if condition else point


@pytest.mark.parametrize("position", [1, 5, 11, 14])
def test_fft_impulse_rounding(position):
    """An impulse at n < 16 meets one product per multiplier, so each bin can be worked out alone."""
    value = (12345, -6789)
    points = [(0, 0)] * 64
    points[position] = value
    spectrum = model.fft64(points)
    m1, m2, m3 = position >> 3, position >> 2 & 1, position & 3
    for k in range(64):
        k1, k2, q1, q2, r1, r2 = (k >> bit & 1 for bit in range(6))
        first = rounded_product(value, position * (k1 + 2 * k2))
        second = times_minus_j(negate(first, m1 and q1), (q1 + 2 * q2) * m2)
        second = rounded_product(second, 4 * m3 * (q1 + 2 * q2))
        third = times_minus_j(negate(second, (m3 >> 1) and r1), (r1 + 2 * r2) * (m3 & 1))
        assert spectrum[k] == third, k


def test_fft_single_point_is_flat():
    points = [(0, 0)] * 64
    points[0] = (32768, -32768)
    assert model.fft64(points) == [(32768, -32768)] * 64


def test_output_order_even_bins_first():
    order = model.output_order()
    assert order[:4] == [0, 32, 16, 48]
    assert all(b % 2 == 0 for b in order[:32])
    assert all(b % 2 == 1 for b in order[32:])
    assert sorted(order) == list(range(64))


# Tone tracking

def test_tone_is_a_peak_in_its_bin_and_tracked(level):
    stimulus, _ = tone_stimulus(24)
    _, _, tracker = model.run(stimulus.beats, level=level)
    for block in tracker.blocks:
        assert block.peaks[0][0] == 20
        assert len(block.peaks) == 1
    assert [kind for _, _, kind, _ in tracker.events] == ["birth"]
    status = tracker.status[5][0]
    assert status.active and status.birth_bin == 20 and status.lock == 23 and status.miss == 0
    assert all(block.lanes[0].bin == 20 for block in tracker.blocks[4:])


def test_loop_converges_on_a_steady_tone():
    stimulus, _ = tone_stimulus(40, amplitude=50, bin_position=20.3, gains={0x05: 0, 0x06: 6})
    _, _, tracker = model.run(stimulus.beats)
    for block in tracker.blocks[-10:]:
        lane = block.lanes[0]
        assert abs(math.degrees(math.atan2(lane.integrated_im, lane.integrated_re))) < 5
        assert abs(model.signed16(lane.frequency) / 1024 - 20.3) < 0.02


def test_workload_rays_are_tracked(level):
    rng = np.random.default_rng(11)
    signals = [gen_cases.random_signal(s, rng, 3) for s in range(4)]
    stimulus = Stimulus()
    for _ in range(10):
        for signal in signals:
            stimulus.block(signal)
    _, _, tracker = model.run(stimulus.beats, level=level)
    for signal in signals:
        slots = tracker.status[signal.number]
        for ray in signal.rays:
            assert any(slot.active and slot.lock >= 5 and model.bin_distance(slot.birth_bin, round(ray.bin) % 64) <= 1
                       for slot in slots)


# Malformed blocks

@pytest.mark.parametrize("length, edits", [
    (20, None),
    (1, None),
    (34, None),
    (32, {12: dict(first=True)}),
    (32, {5: dict(signal=9)}),
    (32, {31: dict(packet=True)}),
])
def test_malformed_block_changes_no_track(length, edits):
    stimulus, source = tone_stimulus(6)
    clean = model.Tracker()
    clean.run(list(stimulus.beats))

    stimulus.idle(200)
    stimulus.block(source, length=length, edits=edits)
    flagged = model.Tracker()
    records, _ = flagged.run(stimulus.beats)

    assert flagged.blocks[-1].flagged
    assert records[-1] >> 28 == model.ERROR_RECORD
    assert flagged.counters["malformed"] == 1
    assert flagged.sums == clean.sums
    assert flagged.status == clean.status
    assert flagged.carrier == clean.carrier
    assert flagged.generation == clean.generation
    assert flagged.old_half[5] == [(0, 0)] * 32


def test_stray_beats_and_bad_packets_are_counted():
    stimulus = Stimulus()
    stimulus.stray(count=3)
    stimulus.packet(model.WRITE_SETTING, 0x08, 1)
    stimulus.packet(model.READ, 0x00, length=1, first_edits=dict(last=True))
    stimulus.packet(model.READ, 0x0A)
    stimulus.packet(model.READ, 0x0B)
    _, responses, _ = model.run(stimulus.beats)
    assert responses == [
        0x40100108, 0, 0x40100200, 0,
        0x3010020A, 3, 0x3010020B, 2,
    ]


# Generations

def generation_pair(gap, level):
    """A birth on block 0 of one signal, then block 1 offered `gap` cycles after block 0."""
    source = Signal(2, [Ray(60, 12.0, phase=0.2)], noise=1.0, seed=4)
    stimulus = Stimulus()
    stimulus.block(source)
    stimulus.block(source, gaps={0: gap})
    _, _, tracker = model.run(stimulus.beats, level=level)
    return tracker


def test_generation_applies_after_the_association_write(level):
    on_time = generation_pair(level.assoc_write - 1, level)
    assert on_time.blocks[1].first_cycle == on_time.blocks[0].last_cycle + level.assoc_write
    assert on_time.blocks[1].snapshot[0] == 0

    late = generation_pair(level.assoc_write, level)
    assert late.blocks[1].first_cycle == late.blocks[0].last_cycle + level.first_use
    assert late.blocks[1].snapshot[0] == 1
    assert late.blocks[1].lanes[0].frequency == (12 * 1024 + (late.blocks[1].lanes[0].error >> 6)) & 0xFFFF


def test_lane_write_dropped_for_blocks_in_flight(level):
    stimulus, _ = tone_stimulus(5, amplitude=60, bin_position=12.0, signal=2)
    track_reads(stimulus, 2, level)
    _, responses, tracker = model.run(stimulus.beats, level=level)
    blocks = tracker.blocks
    assert blocks[0].events == [("birth", 0)]
    assert [block.snapshot[0] for block in blocks] == [0, 0, 0, 1, 1]

    # block 1 writes with the old generation, block 2 is dropped, block 3 restarts the loop
    assert blocks[1].last_cycle + model.LANE_WRITE < blocks[0].last_cycle + level.assoc_write
    assert blocks[2].last_cycle + model.LANE_WRITE > blocks[0].last_cycle + level.assoc_write
    carrier = tracker.carrier[2][0]
    assert (carrier.phase, carrier.frequency, carrier.generation) == (blocks[4].lanes[0].phase,
                                                                      blocks[4].lanes[0].frequency, 1)
    assert responses[1] == carrier.phase << 16 | carrier.frequency
    assert responses[3] == 1 << 16 | carrier.error & 0xFFFF


def test_carrier_keeps_the_last_write_before_the_change():
    stimulus, _ = tone_stimulus(3, amplitude=60, bin_position=12.0, signal=2)
    tracker = model.Tracker()
    tracker.run(stimulus.beats)
    blocks = tracker.blocks
    carrier = tracker.carrier[2][0]
    assert carrier.generation == 0
    assert (carrier.phase, carrier.frequency) == (blocks[1].lanes[0].phase, blocks[1].lanes[0].frequency)


def test_slot_reborn_eight_times_restarts_its_lane(level):
    """The rebirths case: each of four moves of the tone ends slot 0's track and
    starts a new one, and every lane write in between is dropped. The slot's
    generation then equals the carrier words' again in three bits, and the
    first block taken after the fourth move must still restart its lane."""
    beats, records, responses, tracker = gen_cases.generate("rebirths", 2026, level)
    blocks = [block for block in tracker.blocks if not block.flagged]
    moves, tail = blocks[6:10], blocks[10:]
    assert [block.events for block in moves] == [[("death", 0), ("birth", 0)]] * 4
    assert [block.snapshot[0] for block in moves] == [1, 1, 3, 5]

    first = tail[0]
    settings = first.settings
    assert first.lanes[0] == model.run_lane(first.samples, 0, 56 * 1024, settings["phase_shift"],
                                            settings["frequency_shift"])
    assert first.snapshot[0] == 9 and first.birth_bins[0] == 56

    # the track table just before the tail: eight changes since the carrier words were written
    before = model.Tracker(level=level)
    before.run(beats[:len(beats) - 32 * len(tail) - 8 * level.lanes])
    assert before.generation[3][0] == 9 and before.carrier[3][0].generation == 1
    assert [block.status_words[0] >> 8 & 0xFF for block in tail] == list(range(1, len(tail) + 1))
    assert all(block.status_words[0] >> 22 & 1 == 0 for block in tail)

    # carrier word 1 keeps the generation in three bits
    carrier_word1 = next(data for header, data in zip(responses[0::2], responses[1::2]) if header & 0xFFFF == 0x0301)
    assert carrier_word1 >> 16 & 7 == tracker.carrier[3][0].generation % 8 == 1
    assert tracker.carrier[3][0].generation == 9


# Counters

def test_counters_stop_at_maximum():
    tracker = model.Tracker()
    for name in tracker.counters:
        tracker.counters[name] = 0xFFFE
    tracker.block_number = 0xFFFE
    stimulus = Stimulus()
    source = Signal(1, [Ray(30, 5.0)], noise=1.0, seed=2)
    for _ in range(3):
        stimulus.block(source, length=10)
    stimulus.stray(count=3)
    stimulus.packet(0x09, 0x00)
    stimulus.packet(0x09, 0x00)
    for index in (0x08, 0x09, 0x0A, 0x0B):
        stimulus.packet(model.READ, index)
    records, responses = tracker.run(stimulus.beats)

    assert [word & 0xFFFF for word in records] == [0xFFFE, 0xFFFF, 0x0000]
    assert responses[5::2] == [0xFFFF] * 4


def test_reset_values():
    stimulus = Stimulus()
    for index in range(0x0D):
        stimulus.packet(model.READ, index)
    _, responses, _ = model.run(stimulus.beats)
    assert [word >> 28 for word in responses[0::2]] == [model.RESPONSE] * 0x0D
    assert responses[1::2] == [2, 0x40, 0x100, 2, 4, 0, 6, 0, 0, 0, 0, 0, 0]


def test_clear_counters():
    stimulus, _ = tone_stimulus(2)
    stimulus.stray(count=2)
    stimulus.packet(model.CLEAR_COUNTERS, 0x00)
    stimulus.packet(model.READ, 0x08)
    stimulus.packet(model.READ, 0x0A)
    _, responses, _ = model.run(stimulus.beats)
    assert responses == [0x30100400, 0, 0x30100208, 0, 0x3010020A, 0]


# Settings-changed flag

FLAG_READ = 0x30100207


def flag_reads(responses):
    """Data of every read of the flag, after checking that each was answered as a good read."""
    reads = [(header, data) for header, data in zip(responses[0::2], responses[1::2]) if header & 0xFFFF == 0x0207]
    assert all(header == FLAG_READ for header, _ in reads)
    return [data for _, data in reads]


def test_flag_is_set_by_every_write():
    for index in range(7):
        stimulus = Stimulus()
        stimulus.packet(model.READ, 0x07)
        stimulus.packet(model.WRITE_SETTING, index, 0xFFFF)
        stimulus.packet(model.READ, 0x07)
        _, responses, _ = model.run(stimulus.beats)
        assert flag_reads(responses) == [0, 1], index


def test_flag_is_set_by_a_write_of_the_stored_value():
    stimulus = Stimulus()
    for index, (_, _, reset) in model.SETTINGS.items():
        stimulus.packet(model.WRITE_SETTING, index, reset)
        stimulus.packet(model.READ, 0x07)
        stimulus.packet(model.CLEAR_COUNTERS, 0x00)
    _, responses, tracker = model.run(stimulus.beats)
    assert flag_reads(responses) == [1] * len(model.SETTINGS)
    assert tracker.settings == {name: reset for name, _, reset in model.SETTINGS.values()}


@pytest.mark.parametrize("before", [False, True])
def test_bad_packets_leave_the_flag(before):
    stimulus = Stimulus()
    if before:
        stimulus.packet(model.WRITE_SETTING, 0x03, 0x0003)
    for fields in gen_cases.FLAG_BAD_PACKETS:
        stimulus.packet(**fields)
        stimulus.packet(model.READ, 0x07)
    stimulus.packet(model.READ, 0x0B)
    _, responses, tracker = model.run(stimulus.beats)
    assert flag_reads(responses) == [int(before)] * len(gen_cases.FLAG_BAD_PACKETS)
    assert responses[-1] == len(gen_cases.FLAG_BAD_PACKETS)
    assert tracker.settings_changed == before
    assert tracker.settings["gate"] == (3 if before else 2)


def test_write_of_the_flag_is_a_bad_packet():
    stimulus = Stimulus()
    stimulus.packet(model.WRITE_SETTING, 0x07, 0x0001)
    _, responses, tracker = model.run(stimulus.beats)
    assert responses == [0x40100107, 0]
    assert tracker.counters["bad_packets"] == 1 and not tracker.settings_changed


def test_flag_read_is_not_a_bad_packet():
    stimulus = Stimulus()
    stimulus.packet(model.READ, 0x0B)
    stimulus.packet(model.READ, 0x07)
    stimulus.packet(model.READ, 0x07)
    stimulus.packet(model.READ, 0x0B)
    _, responses, _ = model.run(stimulus.beats)
    assert responses == [0x3010020B, 0, FLAG_READ, 0, FLAG_READ, 0, 0x3010020B, 0]


def test_flag_is_cleared_by_clear_counters_and_set_again():
    stimulus = Stimulus()
    stimulus.packet(model.WRITE_SETTING, 0x04, 0x0007)
    stimulus.packet(model.READ, 0x07)
    stimulus.packet(model.CLEAR_COUNTERS, 0x00)
    stimulus.packet(model.READ, 0x07)
    stimulus.packet(model.CLEAR_COUNTERS, 0x00)
    stimulus.packet(model.READ, 0x07)
    stimulus.packet(model.WRITE_SETTING, 0x04, 0x0007)
    stimulus.packet(model.READ, 0x07)
    _, responses, tracker = model.run(stimulus.beats)
    assert flag_reads(responses) == [1, 0, 0, 1]
    assert tracker.settings["death_limit"] == 7


def test_blocks_strays_and_track_reads_leave_the_flag():
    stimulus, _ = tone_stimulus(4)
    stimulus.stray(count=2)
    stimulus.block(Signal(6, [Ray(40, 9.0)], noise=2.0, seed=3), length=12)
    track_reads(stimulus, 5, model.base_level())
    stimulus.packet(model.READ, 0x07)
    stimulus.packet(model.WRITE_SETTING, 0x05, 0x0001)
    stimulus.block(Signal(6, [Ray(40, 9.0)], noise=2.0, seed=3))
    stimulus.stray(count=1)
    track_reads(stimulus, 5, model.base_level())
    stimulus.packet(model.READ, 0x07)
    _, responses, _ = model.run(stimulus.beats)
    assert flag_reads(responses) == [0, 1]


def test_core_reset_clears_the_flag():
    """The model starts every run from a core reset, so a new tracker must begin with the flag clear."""
    stimulus = Stimulus()
    stimulus.packet(model.WRITE_SETTING, 0x00, 0x0001)
    tracker = model.Tracker()
    tracker.run(stimulus.beats)
    assert tracker.settings_changed

    stimulus = Stimulus()
    stimulus.packet(model.READ, 0x07)
    _, responses, _ = model.run(stimulus.beats)
    assert flag_reads(responses) == [0]


# Case files

def test_case_files_are_current(tmp_path, level):
    command = "model/gen_cases.py" if level == model.base_level() else f"model/gen_cases.py --design {level.design}"
    for name in gen_cases.CASES:
        beats, records, responses, _ = gen_cases.generate(name, 2026, level)
        for suffix, words, digits in (("stim", [beat.encode() for beat in beats], 10),
                                      ("rec", records, 8), ("rsp", responses, 8)):
            fresh = tmp_path / f"{name}.{suffix}"
            gen_cases.write_words(fresh, words, digits, level)
            committed = gen_cases.case_folder(level) / f"{name}.{suffix}"
            assert committed.read_text() == fresh.read_text(), f"{committed} is stale; run {command}"


def test_case_headers_name_the_command(level):
    first = (gen_cases.case_folder(level) / "workload.rec").read_text().splitlines()[0]
    if level == model.base_level():
        assert first == gen_cases.HEADER
    else:
        assert f"--design {level.design};" in first


def test_stimulus_encoding_round_trip():
    beat = model.Beat(gap=300, signal=9, i=-128, q=127, first=True, last=False, packet=True)
    assert model.Beat.decode(beat.encode()) == beat
    assert beat.encode() == 0x012CA9807F


# Lanes and association near the generation write

@pytest.fixture(scope="module")
def collide(level):
    beats, records, responses, tracker = gen_cases.generate("collide", 2026, level)
    return beats, records, responses, tracker


def collide_triples(tracker):
    blocks = tracker.blocks
    assert len(blocks) % 3 == 0
    return [blocks[k:k + 3] for k in range(0, len(blocks), 3)]


def test_collide_reaches_every_offset(collide):
    _, _, _, tracker = collide
    level = tracker.level
    x_hit = set()
    c_hit = set()
    for a, b, c in collide_triples(tracker):
        assert a.signal == b.signal == c.signal and not (a.flagged or b.flagged or c.flagged)
        assert a.last_cycle - a.first_cycle == 31
        assert b.first_cycle == a.last_cycle + model.BLOCK_PAUSE
        assert c.first_cycle >= b.last_cycle + model.BLOCK_PAUSE
        x_hit.add(a.last_cycle + level.generation_write - b.last_cycle)
        c_hit.add(c.first_cycle - a.last_cycle)
    assert set(gen_cases.collide_x(level)) <= x_hit
    assert set(gen_cases.collide_c(level)) <= c_hit

    # the next point starts after C's association has landed
    triples = collide_triples(tracker)
    for (_, _, c), (a, _, _) in zip(triples, triples[1:]):
        assert a.first_cycle > c.last_cycle + level.record_done


def test_collide_crosses_the_generation_boundary(collide):
    _, _, _, tracker = collide
    before, after = gen_cases.collide_boundary(tracker.level)
    crossed = {before: 0, after: 0}
    for a, b, c in collide_triples(tracker):
        offset = c.first_cycle - a.last_cycle
        if offset not in crossed or not a.events:
            continue
        crossed[offset] += 1

        # B was taken before A's write, and A's is the only association between the two snapshots.
        new_generation = list(b.snapshot)
        for _, slot in a.events:
            new_generation[slot] += 1
        assert c.snapshot == (b.snapshot if offset == before else new_generation)
    assert min(crossed.values()) >= 4


def test_collide_records_depend_on_the_association_write(collide):
    beats, records, responses, tracker = collide
    level = tracker.level
    for assoc_write in (level.assoc_write - 1, level.assoc_write + 1):
        other_records, _, _ = model.run(beats, model.Timing(assoc_write=assoc_write), level)
        assert other_records != records


def test_collide_lane_writes_meet_status_writes(collide):
    _, _, _, tracker = collide
    level = tracker.level
    placements = set()
    for a, b, _ in collide_triples(tracker):
        lane_edges = {b.last_cycle + edge for edge in level.lane_writes}
        status_edges = {a.last_cycle + edge for edge in level.status_writes}
        if max(lane_edges) < min(status_edges):
            placements.add("before")
        elif min(lane_edges) > max(status_edges):
            placements.add("after")
        else:
            placements.add("overlapping")
            if a.events:
                placements.add("overlapping with a change")
        if a.events and min(lane_edges) > a.last_cycle + level.generation_write:
            placements.add("after a change")
    assert placements == {"before", "after", "overlapping", "overlapping with a change", "after a change"}
