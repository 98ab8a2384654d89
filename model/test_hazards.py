"""Model tests of the hazards where a block meets the one before it."""

import gen_cases
import trk_model as model
from gen_cases import Ray, Signal, Stimulus


def tone_blocks(blocks, signal=2):
    source = Signal(signal, [Ray(60, 12.0, phase=0.2)], noise=1.0, seed=4)
    stimulus = Stimulus()
    for _ in range(blocks):
        stimulus.block(source)
    return stimulus, source


def replaced_bits(block):
    return [word >> 22 & 1 for word in block.status_words]


# Records of blocks in flight across a birth

def test_records_mark_lane_words_of_a_replaced_track(level):
    stimulus, _ = tone_blocks(5)
    records, _, tracker = model.run(stimulus.beats, level=level)
    blocks = tracker.blocks
    assert blocks[0].events == [("birth", 0)]
    assert [block.snapshot[0] for block in blocks] == [0, 0, 0, 1, 1]
    assert [replaced_bits(block)[0] for block in blocks] == [0, 1, 1, 0, 0]
    assert all(replaced_bits(block)[1:] == [0] * (level.lanes - 1) for block in blocks)

    # the bit reaches the record's status word of slot 0
    status_word = 1 + 2 * level.lanes
    assert records[level.record_words + status_word] >> 22 & 1 == 1
    assert records[3 * level.record_words + status_word] >> 22 & 1 == 0


def test_replaced_bit_is_not_read_back(level):
    stimulus, _ = tone_blocks(6)
    _, _, marked = model.run(stimulus.beats, level=level)
    words = [[word & ~(1 << 22) for word in block.status_words] for block in marked.blocks]

    # the same blocks with every block far apart never see a replaced track
    spaced = Stimulus()
    source = Signal(2, [Ray(60, 12.0, phase=0.2)], noise=1.0, seed=4)
    for _ in range(6):
        spaced.block(source)
        spaced.idle(200)
    _, _, far = model.run(spaced.beats, level=level)
    assert all(replaced_bits(block) == [0] * level.lanes for block in far.blocks)
    assert [block.status_words[0] & 0x80000000 for block in far.blocks] == [word[0] & 0x80000000 for word in words]


# A malformed block and the signal's next window

def test_good_block_after_a_short_block_starts_from_a_zero_old_half(level):
    stimulus, source = tone_blocks(3, signal=5)
    stimulus.block(source, length=20)
    stimulus.block(source)
    stimulus.idle(200)
    for slot in range(level.lanes):
        stimulus.packet(model.READ_TRACK, slot << 2 | 3, signal=5)
    records, responses, tracker = model.run(stimulus.beats, level=level)
    blocks = tracker.blocks
    assert blocks[3].short and not blocks[4].flagged

    # A damaged or kept old half leaves the record alone here, since the peak
    # stays in its bin, but the claimed peak's sum in status word 1 shows it.
    class KeepHalf(model.Tracker):
        def close_block(self, block, cycle):
            kept = self.old_half[block.signal]
            super().close_block(block, cycle)
            if block.flagged:
                self.old_half[block.signal] = kept

    kept_tracker = KeepHalf(level=level)
    kept_records, kept_responses = kept_tracker.run(stimulus.beats)
    assert kept_records == records
    assert kept_responses[1] != responses[1]


def test_malformed_case_sees_a_kept_old_half(level):
    beats, records, responses, _ = gen_cases.generate("malformed", 2026, level)

    class KeepHalf(model.Tracker):
        def close_block(self, block, cycle):
            kept = self.old_half[block.signal]
            super().close_block(block, cycle)
            if block.flagged:
                self.old_half[block.signal] = kept

    kept_records, kept_responses = KeepHalf(level=level).run(beats)
    assert (kept_records, kept_responses) != (records, responses)


def test_gaps_case_reads_a_status_word_while_it_is_written(level):
    _, _, responses, tracker = gen_cases.generate("gaps", 2026, level)
    lone = [block for block in tracker.blocks if block.signal == 9]
    reads = [packet for packet in tracker.packets if packet.signal == 9]
    assert len(lone) == len(reads) == len(gen_cases.STATUS_READ_OFFSETS)

    # the design reads 4 cycles after the packet's last beat and writes slot 1 word 0 at +122 at L = 3
    write = level.status_write(1, 0)
    offsets = [packet.last_cycle + model.TRACK_READ_DELAY - block.last_cycle for block, packet in zip(lone, reads)]
    assert write in offsets and min(offsets) < write < max(offsets)
    assert all(block.status_words[1] == 0 for block in lone)
    assert all(packet.data == 0 for packet in reads)


# The first peak on a slot above 1

def test_packets_case_claims_the_first_peak_on_slot_2():
    level = model.load_level(model.ROOT / "designs" / "sulafat_trk4.json")
    _, _, responses, tracker = gen_cases.generate("packets", 2026, level)
    blocks = [block for block in tracker.blocks if block.signal == 15]
    assert len(blocks) == gen_cases.FOURTH_SLOT_ROUNDS
    claimed = 0
    for block in blocks:
        first_bin = block.peaks[0][0]
        slot2, slot3 = block.status_words[2], block.status_words[3]
        if first_bin == slot2 >> 16 & 63 and slot2 >> 31 and slot3 >> 31 and slot2 >> 28 & 7 == 0:
            assert model.bin_distance(first_bin, slot3 >> 16 & 63) <= block.settings["gate"]
            claimed += 1
    assert claimed >= 4

    # the claimed power of slot 2 is the first peak's sum, read back after each round
    reads = [packet for packet in tracker.packets if packet.signal == 15 and packet.index == 2 << 2 | 3]
    assert reads[-1].data == blocks[-1].peaks[0][1]
