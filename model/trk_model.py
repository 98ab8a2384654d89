"""Bit-exact reference model of Sulafat-TRK at its ports.

We feed it the residual beats of a test case. It works out in which cycle each
beat is taken, runs every block through the window, FFT, spectral unit, lanes
and association, and returns the records and the responses, each stream in
the order in which the observable port delivers it.
"""

import json
import math
from dataclasses import dataclass, field, replace
from functools import lru_cache
from pathlib import Path

SIGNALS = 16
BLOCK_SAMPLES = 32

# Cycles counted from a block's last beat
BLOCK_PAUSE = 33
LANE_WRITE = 16
PEAKS_READY = 115

# The design reads the track table this many edges after a track read's last beat.
TRACK_READ_DELAY = 4

ROOT = Path(__file__).resolve().parent.parent
DESIGN_FILE = ROOT / "design.json"


@dataclass(frozen=True)
class Level:
    """One level of the block: its top, its lane count L and where its cases live.

    The association's schedule grows with L, so the cycles of its writes, of a
    birth's first use and of the record's end are worked out here."""
    top: str
    lanes: int
    cases: str
    design: str

    @property
    def record_words(self):
        return 1 + 3 * self.lanes

    @property
    def generation_write(self):
        """Edge P + L + 2, where the generation and birth-bin flip-flops are written."""
        return PEAKS_READY + self.lanes + 2

    @property
    def assoc_write(self):
        """The model's association write, P + L: a block whose first beat comes
        later sees the change, because its snapshot is taken two edges after that beat."""
        return PEAKS_READY + self.lanes

    @property
    def first_use(self):
        """Earliest first beat of a block that sees a birth, merge or death."""
        return self.assoc_write + 1

    def status_write(self, slot, word):
        """Edge of the association's write of one status word."""
        return PEAKS_READY + self.lanes + 3 + word * self.lanes + slot

    @property
    def status_writes(self):
        return range(self.status_write(0, 0), self.record_done + 1)

    @property
    def lane_writes(self):
        """Edges of the lanes' carrier write-back, slot r word w at +19 + 2r + w."""
        return range(19, 19 + 2 * self.lanes)

    @property
    def record_done(self):
        """Edge P + 3L + 2 of the record's last word in the FIFO."""
        return PEAKS_READY + 3 * self.lanes + 2


def load_level(design_file=DESIGN_FILE):
    """The level of a design file, from its bench's TRK_TOP and TRK_LANES defines."""
    design = json.loads(Path(design_file).read_text())
    bench = design.get("bench") or {}
    defines = bench.get("defines") or {}
    if "TRK_LANES" not in defines or defines.get("TRK_TOP") != design.get("top"):
        raise ValueError(f"{design_file}: the bench defines no TRK_LANES, or a TRK_TOP other than {design.get('top')}")
    if not bench.get("data"):
        raise ValueError(f"{design_file}: the bench names no case folder")
    path = Path(design_file).resolve()
    name = str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)
    return Level(top=design["top"], lanes=int(defines["TRK_LANES"]), cases=bench["data"][0], design=name)


@lru_cache(maxsize=None)
def base_level():
    return load_level(DESIGN_FILE)


# Header types
OBSERVABLE_RECORD = 0x1
ERROR_RECORD = 0x2
RESPONSE = 0x3
ERROR_RESPONSE = 0x4

# Opcodes
WRITE_SETTING = 0x01
READ = 0x02
READ_TRACK = 0x03
CLEAR_COUNTERS = 0x04

# Settings: index -> (name, bits, reset value)
SETTINGS = {
    0x00: ("leak_shift", 3, 2),
    0x01: ("peak_threshold", 16, 0x0040),
    0x02: ("birth_threshold", 16, 0x0100),
    0x03: ("gate", 3, 2),
    0x04: ("death_limit", 4, 4),
    0x05: ("phase_shift", 4, 0),
    0x06: ("frequency_shift", 4, 6),
}

# Read-only flag, from release 1.2
SETTINGS_CHANGED = 0x07

COUNTERS = {
    0x08: "blocks",
    0x09: "malformed",
    0x0A: "stray",
    0x0B: "bad_packets",
    0x0C: "dropped",
}
COUNTER_MAX = 0xFFFF


def round_half_up(value):
    return math.floor(value + 0.5)


TAPER = [round_half_up(256 * (0.5 - 0.5 * math.cos(2 * math.pi * (n + 0.5) / 64))) for n in range(64)]
TWIDDLE_RE = [round_half_up(16384 * math.cos(2 * math.pi * m / 64)) for m in range(64)]
TWIDDLE_IM = [round_half_up(-16384 * math.sin(2 * math.pi * m / 64)) for m in range(64)]
ROTATE_COS = [round_half_up(127 * math.cos(2 * math.pi * m / 64)) for m in range(64)]
ROTATE_SIN = [round_half_up(127 * math.sin(2 * math.pi * m / 64)) for m in range(64)]


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate(count):
    return min(count + 1, COUNTER_MAX)


# FFT

def rotate_minus_j(point, exponent):
    re, im = point
    exponent %= 4
    if exponent == 0:
        return re, im
    if exponent == 1:
        return im, -re
    if exponent == 2:
        return -re, -im
    return -im, re


def twiddle_multiply(point, m):
    a, b = point
    c, d = TWIDDLE_RE[m], TWIDDLE_IM[m]
    return (a * c - b * d + 8192) >> 14, (a * d + b * c + 8192) >> 14


def butterfly(x0, x1, x2, x3, k1, k2):
    """[x0 + (-1)^k1 x2] + (-j)^(k1+2k2) [x1 + (-1)^k1 x3]"""
    sign = -1 if k1 else 1
    upper = (x0[0] + sign * x2[0], x0[1] + sign * x2[1])
    lower = rotate_minus_j((x1[0] + sign * x3[0], x1[1] + sign * x3[1]), k1 + 2 * k2)
    return upper[0] + lower[0], upper[1] + lower[1]


def fft64(points):
    """64-point radix-2^2 DIF FFT of (re, im) integer points, bins in natural order."""
    spectrum = [None] * 64
    for k1 in (0, 1):
        for k2 in (0, 1):
            first = [
                twiddle_multiply(butterfly(points[n], points[n + 16], points[n + 32], points[n + 48], k1, k2),
                                 n * (k1 + 2 * k2))
                for n in range(16)
            ]
            for q1 in (0, 1):
                for q2 in (0, 1):
                    second = [
                        twiddle_multiply(butterfly(first[m], first[m + 4], first[m + 8], first[m + 12], q1, q2),
                                         4 * m * (q1 + 2 * q2))
                        for m in range(4)
                    ]
                    for r1 in (0, 1):
                        for r2 in (0, 1):
                            bin_index = k1 + 2 * k2 + 4 * q1 + 8 * q2 + 16 * r1 + 32 * r2
                            spectrum[bin_index] = butterfly(second[0], second[1], second[2], second[3], r1, r2)
    return spectrum


def output_order():
    """Bins in the order in which the FFT delivers them."""
    return [int(f"{t:06b}"[::-1], 2) for t in range(64)]


# Spectral unit

def taper(window):
    return [(re * TAPER[n], im * TAPER[n]) for n, (re, im) in enumerate(window)]


def power(spectrum):
    return [(re >> 7) ** 2 + (im >> 7) ** 2 for re, im in spectrum]


def leaky_sum(sums, powers, leak_shift):
    return [(s - (s >> leak_shift) + (p >> leak_shift)) & 0xFFFFFFFF for s, p in zip(sums, powers)]


def find_peaks(sums, peak_threshold, lanes):
    """Ranked (bin, sum) of the strongest local peaks, at most one per lane."""
    limit = peak_threshold * 1024
    peaks = [
        b for b in range(64)
        if sums[b] > sums[(b - 1) % 64] and sums[b] > sums[(b + 1) % 64] and sums[b] >= limit
    ]
    peaks.sort(key=lambda b: (-sums[b], b))
    return [(b, sums[b]) for b in peaks[:lanes]]


# Lanes

@dataclass
class LaneResult:
    integrated_re: int
    integrated_im: int
    phase: int
    frequency: int
    error: int

    @property
    def bin(self):
        return ((self.frequency + 512) >> 10) & 63


def run_lane(samples, phase, frequency, phase_shift, frequency_shift):
    total_re = 0
    total_im = 0
    for n, (x_re, x_im) in enumerate(samples):
        theta = (phase + n * frequency) & 0xFFFF
        index = ((theta + 512) >> 10) & 63
        c = ROTATE_COS[index]
        s = ROTATE_SIN[index]
        total_re += x_re * c + x_im * s
        total_im += x_im * c - x_re * s

    integrated_re = total_re >> 5
    integrated_im = total_im >> 5
    error = integrated_im
    new_phase = (phase + 32 * frequency + (error >> phase_shift)) & 0xFFFF
    new_frequency = (frequency + (error >> frequency_shift)) & 0xFFFF
    return LaneResult(integrated_re, integrated_im, new_phase, new_frequency, error)


# Track table

@dataclass
class Carrier:
    phase: int = 0
    frequency: int = 0
    generation: int = 0
    error: int = 0

    def words(self):
        return [
            (self.phase << 16) | self.frequency,
            ((self.generation & 7) << 16) | (self.error & 0xFFFF),
        ]


@dataclass
class Status:
    active: bool = False
    rank: int = 0
    miss: int = 0
    birth_bin: int = 0
    lock: int = 0
    age: int = 0
    power: int = 0
    replaced: bool = False

    def words(self):
        word = (int(self.active) << 31) | (self.rank << 28) | (self.miss << 24) | (int(self.replaced) << 22)
        word |= (self.birth_bin << 16) | (self.lock << 8) | self.age
        return [word, self.power]


def bin_distance(a, b):
    return min((a - b) % 64, (b - a) % 64)


def associate(status, generation, track_bins, peaks, settings):
    """Returns the new status list and generation list of one signal, and the events."""
    lanes = len(status)
    status = [replace(slot) for slot in status]
    generation = list(generation)
    events = []

    # match
    claimed = [None] * lanes
    matched = [False] * len(peaks)
    for i, (peak_bin, peak_sum) in enumerate(peaks):
        best = None
        best_distance = None
        for r in range(lanes):
            if not status[r].active or claimed[r] is not None:
                continue
            distance = bin_distance(peak_bin, track_bins[r])
            if distance <= settings["gate"] and (best is None or distance < best_distance):
                best = r
                best_distance = distance
        if best is not None:
            claimed[best] = peak_sum
            matched[i] = True

    # misses and deaths
    for r in range(lanes):
        slot = status[r]
        if not slot.active:
            continue
        if claimed[r] is not None:
            slot.miss = 0
            slot.lock = min(slot.lock + 1, 255)
            slot.power = claimed[r]
        else:
            slot.miss = min(slot.miss + 1, 15)
            slot.power = 0
            if slot.miss >= settings["death_limit"]:
                slot.active = False
                generation[r] += 1
                events.append(("death", r))

    # merges
    alive = [r for r in range(lanes) if status[r].active]
    merged = []
    for r in alive:
        for other in alive:
            if other == r or track_bins[other] != track_bins[r]:
                continue
            if status[other].lock > status[r].lock or (status[other].lock == status[r].lock and other < r):
                merged.append(r)
                break
    for r in merged:
        status[r].active = False
        generation[r] += 1
        events.append(("merge", r))

    # ageing
    for slot in status:
        if slot.active:
            slot.age = min(slot.age + 1, 255)

    # births
    for i, (peak_bin, peak_sum) in enumerate(peaks):
        if matched[i] or peak_sum < settings["birth_threshold"] * 1024:
            continue
        free = [r for r in range(lanes) if not status[r].active]
        if not free:
            break
        r = free[0]
        status[r] = Status(active=True, birth_bin=peak_bin, power=peak_sum)
        generation[r] += 1
        events.append(("birth", r))

    # ranks
    for r, slot in enumerate(status):
        if not slot.active:
            slot.rank = 0
            continue
        slot.rank = sum(
            1 for other, peer in enumerate(status)
            if other != r and peer.active
            and (peer.power > slot.power or (peer.power == slot.power and other < r))
        )
    return status, generation, events


# Stimulus

@dataclass
class Beat:
    gap: int = 0
    signal: int = 0
    i: int = 0
    q: int = 0
    first: bool = False
    last: bool = False
    packet: bool = False

    def encode(self):
        if not 0 <= self.gap <= 0xFFFF:
            raise ValueError(f"gap {self.gap} does not fit in 16 bits")
        word = (self.gap << 24) | (int(self.packet) << 23) | (int(self.last) << 22) | (int(self.first) << 21)
        return word | (self.signal << 16) | ((self.i & 0xFF) << 8) | (self.q & 0xFF)

    @classmethod
    def decode(cls, word):
        return cls(
            gap=word >> 24,
            packet=bool(word >> 23 & 1),
            last=bool(word >> 22 & 1),
            first=bool(word >> 21 & 1),
            signal=word >> 16 & 0xF,
            i=signed8(word >> 8),
            q=signed8(word),
        )


def signed8(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


@dataclass
class Timing:
    """Cycle constants and extra stalls, varied to show that a case does not depend on them.
    The association write defaults to the level's."""
    assoc_write: int = None
    lane_write: int = LANE_WRITE
    stall: object = None

    def extra(self, index, beat, opening):
        return self.stall(index, beat, opening) if self.stall else 0


@dataclass
class Block:
    signal: int
    number: int
    settings: dict
    first_cycle: int
    record_words: int
    samples: list = field(default_factory=list)
    last_cycle: int = 0
    short: bool = False
    long: bool = False
    framing: bool = False
    snapshot: list = None
    birth_bins: list = None
    lanes: list = None
    peaks: list = None
    status_words: list = None
    events: list = None

    @property
    def flagged(self):
        return self.short or self.long or self.framing

    def header(self):
        kind = ERROR_RECORD if self.flagged else OBSERVABLE_RECORD
        words = 1 if self.flagged else self.record_words
        fault = (int(self.short) << 2) | (int(self.long) << 1) | int(self.framing)
        return (kind << 28) | (self.signal << 24) | (words << 19) | (fault << 16) | self.number

    def record(self):
        if self.flagged:
            return [self.header()]
        words = [self.header()]
        for lane in self.lanes:
            words.append(((lane.integrated_re & 0xFFFF) << 16) | (lane.integrated_im & 0xFFFF))
            words.append((lane.phase << 16) | lane.frequency)
        return words + self.status_words


@dataclass
class Packet:
    signal: int
    opcode: int
    index: int
    first_cycle: int
    bad: bool = False
    value: int = 0
    last_cycle: int = 0
    data: int = 0

    def response(self):
        kind = ERROR_RESPONSE if self.bad else RESPONSE
        header = (kind << 28) | (self.signal << 24) | (2 << 19) | (self.opcode << 8) | self.index
        return [header, 0 if self.bad else self.data]


class Tracker:
    """Design state and the run of one stimulus from a fresh reset."""

    def __init__(self, timing=None, level=None):
        self.level = level or base_level()
        self.timing = timing or Timing()
        if self.timing.assoc_write is None:
            self.timing = replace(self.timing, assoc_write=self.level.assoc_write)
        lanes = self.level.lanes
        self.settings = {name: reset for name, _, reset in SETTINGS.values()}
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.settings_changed = False
        self.block_number = 0
        self.old_half = [[(0, 0)] * BLOCK_SAMPLES for _ in range(SIGNALS)]
        self.sums = [[0] * 64 for _ in range(SIGNALS)]
        self.carrier = [[Carrier() for _ in range(lanes)] for _ in range(SIGNALS)]
        self.status = [[Status() for _ in range(lanes)] for _ in range(SIGNALS)]
        self.generation = [[0] * lanes for _ in range(SIGNALS)]
        self.blocks = []
        self.packets = []
        self.events = []
        self.cycles = []

    # input unit

    def run(self, beats):
        accepted = -1
        ready_from = 0
        block = None
        packet = None
        for index, beat in enumerate(beats):
            opening = block is None and packet is None
            offered = accepted + 1 + beat.gap + self.timing.extra(index, beat, opening)
            accepted = max(offered, ready_from) if opening else offered
            self.cycles.append(accepted)

            if block is not None:
                if self.add_sample(block, beat, accepted):
                    ready_from = accepted + BLOCK_PAUSE
                    block = None
            elif packet is not None:
                self.close_packet(packet, beat, accepted)
                packet = None
            elif not beat.first:
                self.counters["stray"] = saturate(self.counters["stray"])
            elif beat.packet:
                packet = Packet(beat.signal, beat.i & 0xFF, beat.q & 0xFF, accepted)
                if beat.last:
                    packet.bad = True
                    self.close_packet(packet, None, accepted)
                    packet = None
            else:
                block = self.open_block(beat, accepted)
                if beat.last:
                    block.short = True
                    self.close_block(block, accepted)
                    ready_from = accepted + BLOCK_PAUSE
                    block = None
        if block is not None:
            raise ValueError("stimulus ends inside a block")
        if packet is not None:
            raise ValueError("stimulus ends inside a packet")
        self.track_side()
        return self.records(), self.responses()

    def open_block(self, beat, cycle):
        block = Block(beat.signal, self.block_number, dict(self.settings), cycle, self.level.record_words)
        block.samples.append((beat.i, beat.q))
        self.block_number = (self.block_number + 1) & 0xFFFF
        self.counters["blocks"] = saturate(self.counters["blocks"])
        self.blocks.append(block)
        return block

    def add_sample(self, block, beat, cycle):
        """Returns True when the beat ends the block."""
        if beat.first or beat.packet or beat.signal != block.signal:
            block.framing = True
        block.samples.append((beat.i, beat.q))
        count = len(block.samples)
        if beat.last and count < BLOCK_SAMPLES:
            block.short = True
        elif count == BLOCK_SAMPLES and not beat.last:
            block.long = True
        if beat.last or count == BLOCK_SAMPLES:
            self.close_block(block, cycle)
            return True
        return False

    def close_block(self, block, cycle):
        block.last_cycle = cycle
        block.samples += [(0, 0)] * (BLOCK_SAMPLES - len(block.samples))
        signal = block.signal
        if block.flagged:
            self.counters["malformed"] = saturate(self.counters["malformed"])
            self.old_half[signal] = [(0, 0)] * BLOCK_SAMPLES
            return

        window = self.old_half[signal] + block.samples
        self.old_half[signal] = block.samples
        spectrum = fft64(taper(window))
        self.sums[signal] = leaky_sum(self.sums[signal], power(spectrum), block.settings["leak_shift"])
        block.peaks = find_peaks(self.sums[signal], block.settings["peak_threshold"], self.level.lanes)

    # configuration unit

    def close_packet(self, packet, beat, cycle):
        packet.last_cycle = cycle
        self.packets.append(packet)
        if beat is not None:
            if not beat.last or not beat.packet or beat.first:
                packet.bad = True
            packet.value = ((beat.i & 0xFF) << 8) | (beat.q & 0xFF)
        if not packet.bad:
            packet.bad = not self.execute(packet)
        if packet.bad:
            self.counters["bad_packets"] = saturate(self.counters["bad_packets"])

    def execute(self, packet):
        """Carries out a good packet; returns False if its opcode or index is not valid."""
        opcode, index = packet.opcode, packet.index
        if opcode == WRITE_SETTING:
            if index not in SETTINGS:
                return False
            name, bits, _ = SETTINGS[index]
            self.settings[name] = packet.value & ((1 << bits) - 1)
            self.settings_changed = True
            packet.data = self.settings[name]
        elif opcode == READ:
            if index in SETTINGS:
                packet.data = self.settings[SETTINGS[index][0]]
            elif index == SETTINGS_CHANGED:
                packet.data = int(self.settings_changed)
            elif index in COUNTERS:
                packet.data = self.counters[COUNTERS[index]]
            else:
                return False
        elif opcode == READ_TRACK:
            if index >> 2 >= self.level.lanes:
                return False
            # filled in by the track side, in time order
        elif opcode == CLEAR_COUNTERS:
            for name in self.counters:
                self.counters[name] = 0
            self.settings_changed = False
            self.block_number = 0
            packet.data = 0
        else:
            return False
        return True

    # track side, in cycle order

    def track_side(self):
        timing = self.timing
        queue = []
        for order, block in enumerate(self.blocks):
            if block.flagged:
                continue
            queue.append((block.first_cycle, 0, order, "snapshot", block))
            queue.append((block.last_cycle, 1, order, "lanes", block))
            queue.append((block.last_cycle + timing.lane_write, 2, order, "lane_write", block))
            queue.append((block.last_cycle + timing.assoc_write, 3, order, "associate", block))
        for order, packet in enumerate(self.packets):
            if packet.opcode == READ_TRACK and not packet.bad:
                queue.append((packet.last_cycle + 1, 4, order, "read_track", packet))
        queue.sort(key=lambda item: item[:3])

        for cycle, _, _, kind, item in queue:
            getattr(self, kind)(item, cycle)

    def snapshot(self, block, cycle):
        signal = block.signal
        block.snapshot = list(self.generation[signal])
        block.birth_bins = [slot.birth_bin for slot in self.status[signal]]

    def lanes(self, block, cycle):
        settings = block.settings
        block.lanes = []
        for r in range(self.level.lanes):
            carrier = self.carrier[block.signal][r]
            if carrier.generation == block.snapshot[r]:
                phase, frequency = carrier.phase, carrier.frequency
            else:
                phase, frequency = 0, (block.birth_bins[r] * 1024) & 0xFFFF
            block.lanes.append(run_lane(block.samples, phase, frequency,
                                        settings["phase_shift"], settings["frequency_shift"]))

    def lane_write(self, block, cycle):
        for r, lane in enumerate(block.lanes):
            if self.generation[block.signal][r] == block.snapshot[r]:
                self.carrier[block.signal][r] = Carrier(lane.phase, lane.frequency, block.snapshot[r], lane.error)

    def associate(self, block, cycle):
        signal = block.signal
        track_bins = [
            block.lanes[r].bin if block.snapshot[r] == self.generation[signal][r] else self.status[signal][r].birth_bin
            for r in range(self.level.lanes)
        ]
        status, generation, events = associate(self.status[signal], self.generation[signal], track_bins,
                                               block.peaks, block.settings)
        # lane words measured on a track that an earlier association has since replaced
        for r, slot in enumerate(status):
            slot.replaced = block.snapshot[r] != self.generation[signal][r]
        self.status[signal] = status
        self.generation[signal] = generation
        block.events = events
        block.status_words = [slot.words()[0] for slot in status]
        self.events += [(cycle, signal, kind, slot) for kind, slot in events]

    def read_track(self, packet, cycle):
        slot, word = packet.index >> 2, packet.index & 3
        words = self.carrier[packet.signal][slot].words() + self.status[packet.signal][slot].words()
        packet.data = words[word]

    # output

    def records(self):
        return [word for block in self.blocks for word in block.record()]

    def responses(self):
        return [word for packet in self.packets for word in packet.response()]


def run(beats, timing=None, level=None):
    """Expected (records, responses) of a stimulus from a fresh reset, and the tracker."""
    tracker = Tracker(timing, level)
    records, responses = tracker.run(beats)
    return records, responses, tracker
