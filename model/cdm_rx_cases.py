#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

import cdm_numerics as fixed

SLOT_CYCLES = 288
LANE_OFFSET = 144
LANES = 2
TAKE = 112
SWAP = 160
RESET_CYCLES = 21                      # 160 ns at 7.692 ns
GUARD = 4                              # cycles kept from every boundary whose exact edge is free

# command kinds
CONFIG = 0
DESCRIPTOR = 1
SLOPE = 2
RESERVED = 3


class Timeline:
    """Pin values of the partition, one entry per cycle."""

    def __init__(self, cycles):
        self.cycles = cycles
        self.rst_n = [1] * cycles
        self.chirp = [0] * cycles
        self.frame = [0] * cycles
        self.valid = [0] * cycles
        self.sop = [0] * cycles
        self.data = [0] * cycles
        self.command = [None] * cycles

    def reset(self, start, length):
        for c in range(start, start + length):
            self.rst_n[c] = 0

    def word(self, cycle, data, sop=0):
        assert not self.valid[cycle], f"spectrum word twice at {cycle}"
        self.valid[cycle] = 1
        self.sop[cycle] = sop
        self.data[cycle] = data & 0xFFFFFFFF

    def send(self, cycle, kind, lane, addr, data):
        assert self.command[cycle] is None, f"command twice at {cycle}"
        self.command[cycle] = (kind, lane, addr, data & 0xFFFFFFFF)

    def line(self, c):
        kind, lane, addr, data = self.command[c] or (0, 0, 0, 0)
        cmd_valid = int(self.command[c] is not None)
        return ((self.rst_n[c] << 79) | (self.chirp[c] << 78) | (self.frame[c] << 77)
                | (self.valid[c] << 76) | (self.sop[c] << 75) | (cmd_valid << 74)
                | (kind << 72) | (lane << 70) | (addr << 64) | (data << 32) | self.data[c])


class Target:
    def __init__(self, lane, index, slot, range_bin, slope, config_set):
        self.lane = lane
        self.index = index
        self.slot = slot
        self.range_bin = range_bin
        self.slope = slope & 0xFFFF
        self.config_set = config_set
        self.flag = False
        self.samples = None
        self.codes = None
        self.second_slope = None
        self.known = True              # result data can be predicted


class Lane:
    def __init__(self):
        self.held = None
        self.fetched = None
        self.first = None
        self.second = None
        self.pending = None
        self.pending_known = True
        self.uncertain = False


class Partition:
    """Slot-level model of one partition, stepped once per cycle."""

    def __init__(self, timeline):
        self.timeline = timeline
        self.expect = []               # (anchor, kind, known, tag, data)
        self.errors = []               # (bit, first, last)
        self.clear()
        self.contents = [None] * 8     # last whole chirp written to each slot
        self.codes = [[0] * 4 for _ in range(2)]
        self.uncertain_slopes = set()

    def clear(self):
        self.g0 = None
        self.strobes = 0
        self.write_slot = None
        self.bin = None                # next bin, None before a sop
        self.words = []
        self.complete = [False] * 8
        self.lanes = [Lane() for _ in range(LANES)]
        self.bank_writes = []

    def error(self, bit, first, last):
        self.errors.append((bit, first, last))

    # INGEST
    def ingest(self, c):
        t = self.timeline
        if t.chirp[c]:
            self.write_slot = self.strobes % 8
            self.strobes += 1
            self.complete[self.write_slot] = False
            self.bin = None
        if not t.valid[c]:
            return
        if self.write_slot is None or (not t.sop[c] and self.bin is None) or self.bin == 256:
            self.error(0, c + 1, c + 6)
            return
        if t.sop[c]:
            self.bin = 0
            self.words = []
        self.words.append(t.data[c])
        self.bin += 1
        self.bank_writes.append((c, self.write_slot % 2))
        if self.bin == 256:
            self.complete[self.write_slot] = True
            self.contents[self.write_slot] = list(self.words)

    # LANES
    def step(self, c):
        t = self.timeline
        if not t.rst_n[c]:
            self.clear()
            return
        if self.g0 is None:
            self.g0 = c + 1
        if c >= 1 and t.rst_n[c - 1] and self.g0 - 1 <= c - 1:
            self.command_effect(c - 1)
        self.ingest(c)
        g = c + 1 - self.g0            # the cycle in which this line is registered
        for number, lane in enumerate(self.lanes):
            slot_cycle = (g - number * LANE_OFFSET) % SLOT_CYCLES
            start = c + 1 - slot_cycle
            if slot_cycle == 0 and g >= number * LANE_OFFSET:
                lane.second = lane.first
                lane.first = lane.fetched
                lane.fetched = None
                if lane.first:
                    self.emit(lane.first, start, 0, lane.first.slope)
            if slot_cycle == TAKE and lane.held:
                target = lane.held
                lane.held = None
                lane.fetched = target
                target.codes = list(self.codes[target.config_set])
                if self.complete[target.slot]:
                    busy = [w for w, bank in self.bank_writes
                            if bank == target.slot % 2 and c - GUARD <= w <= c + 80]
                    assert not busy, f"fetch at {c} meets spectrum writes"
                    window = fixed.window(self.contents[target.slot], target.range_bin)
                    target.samples = fixed.time_samples([fixed.from_word(w) for w in window])
                else:
                    target.flag = True
                    target.known = False
                    self.error(1, c + 1 - GUARD, c + 1 + 8)
            if slot_cycle == SWAP and g >= number * LANE_OFFSET:
                second = lane.second
                if second:
                    second.second_slope = lane.pending
                    if not lane.pending_known:
                        second.known = False
                    self.emit(second, start, SWAP, second.second_slope)
                lane.pending = lane.first.slope if lane.first else None
                lane.pending_known = True
            # A correction in the swap cycle itself may land before or after the swap.
            if lane.uncertain:
                lane.pending_known = False
                lane.uncertain = False

    def command_effect(self, u):
        """Apply the command driven in cycle u, which takes effect in cycle u + 2."""
        command = self.timeline.command[u]
        if command is None:
            return
        kind, lane_number, addr, data = command
        if kind == CONFIG:
            self.codes[(addr >> 5) & 1][addr & 31] = data
        elif kind == DESCRIPTOR:
            target = Target(lane_number, addr & 7, (addr >> 3) & 7, (data >> 8) & 255,
                            data >> 16, data & 1)
            self.lanes[lane_number].held = target
        elif kind == SLOPE:
            lane = self.lanes[lane_number]
            g = u + 2 - self.g0
            slot_cycle = (g - lane_number * LANE_OFFSET) % SLOT_CYCLES
            owner = lane.first
            if u in self.uncertain_slopes:
                lane.uncertain = True
            elif owner is not None and owner.index == addr & 7 and SWAP + GUARD <= slot_cycle:
                lane.pending = data & 0xFFFF
            else:
                # Before the swap the matching target is not fixed, so only an index
                # that matches neither target may be sent there.
                if slot_cycle < SWAP + GUARD:
                    for target in (lane.first, lane.second):
                        assert target is None or target.index != addr & 7, f"slope at {u}"
                self.error(2, u + 2 - GUARD, u + 2 + 6)

    def emit(self, target, start, offset, slope):
        kind = 1 if offset else 0
        if target.known:
            bins = fixed.kept_bins(target.samples, slope, target.codes)
        else:
            bins = [[(0, 0)] * 4 for _ in range(4)]
        for tx in range(4):
            for k in range(4):
                tag = (int(target.flag) << 9) | (target.lane << 7) | (target.index << 4) | (tx << 2) | k
                self.expect.append((start + offset + 32 * tx + k, kind, int(target.known), tag,
                                    fixed.to_word(bins[tx][k])))

    def run(self):
        for c in range(self.timeline.cycles):
            self.step(c)
        self.expect.sort()
        last = max(anchor for anchor, *_ in self.expect)
        assert last + 200 < self.timeline.cycles, "run too short for the last response"


# SCENARIO HELPERS

class Scenario:
    def __init__(self, name, cycles, seed):
        self.name = name
        self.timeline = Timeline(cycles)
        self.rng = random.Random(seed)
        self.g0 = None
        self.uncertain = set()

    def start(self, reset_cycles):
        self.timeline.reset(0, reset_cycles)
        self.g0 = reset_cycles + 1

    def restart(self, cycle):
        self.timeline.reset(cycle, RESET_CYCLES)
        self.g0 = cycle + RESET_CYCLES + 1

    def line_at(self, lane, slot, slot_cycle, effect=2):
        """Line whose command takes effect at the given slot cycle of a lane."""
        return self.g0 + slot * SLOT_CYCLES + lane * LANE_OFFSET + slot_cycle - effect

    def sample(self, scale=12000):
        i = self.rng.randint(-scale, scale)
        q = self.rng.randint(-scale, scale)
        return ((i & 0xFFFF) << 16) | (q & 0xFFFF)

    def strobe(self, cycle):
        self.timeline.chirp[cycle] = 1

    def spectrum(self, cycle, bins=256, lead=0, restarts=(), extra=0, gap=0.0):
        """Drive one chirp's words from the given line on; return the line after the last."""
        words = []
        words += [(self.sample(), 0) for _ in range(lead)]
        for length in restarts:
            words += [(self.sample(), int(b == 0)) for b in range(length)]
        words += [(self.sample(), int(b == 0)) for b in range(bins)]
        words += [(self.sample(), 0) for _ in range(extra)]
        for data, sop in words:
            while self.rng.random() < gap:
                cycle += 1
            self.timeline.word(cycle, data, sop)
            cycle += 1
        return cycle

    def descriptor(self, line, lane, index, slot, range_bin, slope, config_set):
        data = ((slope & 0xFFFF) << 16) | (range_bin << 8) | config_set
        self.timeline.send(line, DESCRIPTOR, lane, (slot << 3) | index, data)

    def slope(self, line, lane, index, value, uncertain=False):
        self.timeline.send(line, SLOPE, lane, index, value)
        if uncertain:
            self.uncertain.add(line)

    def codes(self, line, config_set, words):
        for register, word in enumerate(words):
            self.timeline.send(line + register, CONFIG, 0, (config_set << 5) | register, word)

    def reserved(self, line):
        self.timeline.send(line, RESERVED, self.rng.randint(0, 3), self.rng.randint(0, 63),
                           self.rng.getrandbits(32))

    def write(self, folder):
        model = Partition(self.timeline)
        model.uncertain_slopes = self.uncertain
        model.run()
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stim.hex"), "w") as f:
            for c in range(self.timeline.cycles):
                f.write(f"{self.timeline.line(c):020x}\n")
        with open(os.path.join(folder, "expect.hex"), "w") as f:
            for anchor, kind, known, tag, data in model.expect:
                f.write(f"{(anchor << 56) | (kind << 52) | (known << 48) | (tag << 32) | data:020x}\n")
        with open(os.path.join(folder, "errors.hex"), "w") as f:
            for bit, first, last in sorted(model.errors, key=lambda e: (e[1], e[0])):
                f.write(f"{(bit << 48) | (first << 24) | last:014x}\n")
        with open(os.path.join(folder, "params.hex"), "w") as f:
            for value in (self.timeline.cycles, len(model.expect), len(model.errors)):
                f.write(f"{value:08x}\n")
        return model


def random_codes(rng):
    return [rng.getrandbits(32) for _ in range(4)]


def full_scale_tone(shift):
    """Window words whose inverse transform reaches Q = -32768 ahead of its output conjugate."""
    words = []
    for j in range(32):
        angle = 2 * math.pi * j * shift / 32 - math.pi / 2
        re = fixed.sat16(round(40000 * math.cos(angle)))
        im = fixed.sat16(round(-40000 * math.sin(angle)))
        words.append(((re & 0xFFFF) << 16) | (im & 0xFFFF))
    inner = fixed.fft32([fixed.conj(fixed.from_word(w)) for w in words])
    assert any(v[1] == -32768 for v in inner), f"tone {shift} stays above -32768"
    return words


# CASES

def case_schedule():
    """Descriptor timing, slope handling, bubbles and both configuration sets."""
    s = Scenario("rx_schedule", 5400, 11)
    s.start(30)
    rng = s.rng
    s.codes(31, 0, random_codes(rng))
    s.codes(36, 1, random_codes(rng))

    # four chirps with gaps, written before any window is fetched
    line = 60
    for chirp in range(4):
        s.strobe(line)
        line = s.spectrum(line + 3, gap=0.08) + 10
    assert line < s.line_at(0, 5, 0)
    for c in range(50, line, 97):
        if s.timeline.command[c] is None:
            s.reserved(c)

    # lane 0: the later of two descriptors in one slot replaces the first
    s.descriptor(s.line_at(0, 5, 20), 0, 3, 1, 40, 0x0900, 0)
    s.descriptor(s.line_at(0, 5, 90), 0, 5, 2, 255, 0xF3A0, 1)
    # lane 0: a descriptor after the take waits for the next slot (odd window start)
    s.descriptor(s.line_at(0, 5, 200), 0, 6, 3, 1, 0x0440, 0)
    # corrections for index 5: taken, then one for another index ignored
    s.slope(s.line_at(0, 6, 170), 0, 5, 0xF000)
    s.slope(s.line_at(0, 6, 230), 0, 3, 0x1234)
    # lane 0 swap cycles: an index that is neither target is ignored
    for offset in (-1, 0, 1):
        s.slope(s.line_at(0, 7, SWAP + offset), 0, 0, 0x2222)
    # lane 0 idles for a slot, then one target with two corrections, the last one kept
    s.descriptor(s.line_at(0, 9, 0), 0, 0, 0, 128, 0x0100, 1)
    s.slope(s.line_at(0, 10, 250), 0, 0, 0x0180)
    s.slope(s.line_at(0, 10, 270), 0, 0, 0x01C0)

    # lane 1: back to back targets, each later one sent after the previous take
    s.descriptor(s.line_at(1, 5, 50), 1, 7, 3, 200, 0x0030, 0)
    s.descriptor(s.line_at(1, 6, 5), 1, 2, 1, 15, 0x8000, 1)
    s.descriptor(s.line_at(1, 6, 150), 1, 4, 0, 100, 0x7FF0, 0)
    s.slope(s.line_at(1, 6, 164), 1, 7, 0x0070)
    # lane 1: a correction for the new target in the swap cycle; its data is not checked
    s.slope(s.line_at(1, 7, SWAP), 1, 2, 0x8100, uncertain=True)
    s.slope(s.line_at(1, 7, SWAP + 2), 1, 1, 0x3333)
    s.slope(s.line_at(1, 8, 287), 1, 4, 0x7FE0)
    # lane 1: a descriptor after an idle take waits for the next slot
    s.descriptor(s.line_at(1, 8, 150), 1, 1, 2, 0, 0x0202, 1)

    # new codes for set 0 once no set 0 target is in flight, used by a last target
    s.codes(s.line_at(0, 12, 0), 0, random_codes(rng))
    s.descriptor(s.line_at(0, 12, 40), 0, 7, 1, 64, 0x0004, 0)
    for c in range(s.line_at(0, 5, 0), s.timeline.cycles - 10, 131):
        if s.timeline.command[c] is None:
            s.reserved(c)
    return s


def case_ingest():
    """Dropped words, incomplete chirp slots, a reset in mid-traffic and the first cycle after it."""
    s = Scenario("rx_ingest", 5800, 23)
    t = s.timeline
    s.start(25)
    s.codes(27, 0, random_codes(s.rng))

    # words before the first strobe are dropped
    for c in range(28, 34):
        t.word(c, s.sample())
    s.strobe(40)
    # chirp 0: lead words before the sop, two restarts, extra words after bin 255
    end = s.spectrum(42, lead=3, restarts=(37, 100), extra=4, gap=0.1)
    # chirp 1 is cut short by strobe 2, so slot 1 stays incomplete
    s.strobe(end + 5)
    end = s.spectrum(end + 8, bins=100)
    s.strobe(end + 5)
    # chirp 2: complete, after a stray word right behind the strobe
    t.word(end + 6, s.sample())
    end = s.spectrum(end + 8, gap=0.02)
    assert end < s.line_at(0, 4, 0)

    # slot 0 complete, slot 1 cut short, slot 5 never written, slot 2 complete
    s.descriptor(s.line_at(0, 4, 0), 0, 1, 0, 16, 0x0200, 0)
    s.descriptor(s.line_at(1, 4, 0), 1, 6, 1, 130, 0x0300, 0)
    s.descriptor(s.line_at(0, 5, 0), 0, 2, 5, 250, 0xFF00, 0)
    s.descriptor(s.line_at(1, 5, 0), 1, 3, 2, 31, 0x0010, 0)

    # chirp 3 is being written while lane 0 takes a descriptor that names it
    strobe3 = s.line_at(0, 6, 0)
    s.strobe(strobe3)
    s.descriptor(s.line_at(0, 6, 10), 0, 4, 3, 77, 0x0000, 0)
    end = s.spectrum(strobe3 + 20)
    assert end + GUARD < s.line_at(0, 7, TAKE)
    # slot 3 is complete by the next take
    s.descriptor(s.line_at(0, 7, 0), 0, 5, 3, 9, 0x0123, 0)

    # reset while lane 0 holds a fetched target and lane 1 a held descriptor,
    # with nothing of either lane still to come out
    s.descriptor(s.line_at(0, 11, 0), 0, 6, 2, 180, 0x0050, 0)
    s.descriptor(s.line_at(1, 11, 0), 1, 7, 0, 90, 0x0060, 0)
    reset = s.line_at(0, 11, 230)
    first = reset + RESET_CYCLES
    for c in range(reset, first):
        t.word(c, s.sample())
    s.restart(reset)

    # the first cycle after the reset: a dropped word and a descriptor
    t.word(first, s.sample())
    s.descriptor(first, 0, 0, 0, 200, 0x0700, 1)
    s.codes(first + 1, 1, random_codes(s.rng))
    s.strobe(first + 2)
    end = s.spectrum(first + 3, gap=0.03)
    s.strobe(end + 4)
    s.descriptor(s.line_at(1, 2, 0), 1, 1, 0, 60, 0x0070, 1)
    s.descriptor(s.line_at(0, 3, 0), 0, 3, 0, 128, 0x0080, 1)
    s.slope(s.line_at(0, 4, 200), 0, 3, 0x00A0)
    return s


def case_cube():
    """Every chirp slot of the cube, full-scale samples and first-pass slopes with bit 4 set."""
    s = Scenario("rx_cube", 4300, 37)
    t = s.timeline
    s.start(25)
    s.codes(27, 0, random_codes(s.rng))
    s.codes(32, 1, random_codes(s.rng))

    # eight chirps fill both banks, slots 4 to 7 in their upper halves
    starts = []
    line = 40
    for chirp in range(8):
        s.strobe(line)
        starts.append(line + 2)
        line = s.spectrum(line + 2) + 3
    assert line < s.line_at(0, 7, TAKE)

    # full-scale words, Q of -32768 in every window
    for start in starts:
        for range_bin in (24, 77, 128, 201, 250):
            t.data[start + range_bin] = 0x12348000
            t.data[start + (range_bin + 5) % 256] = 0x80008000
            t.data[start + (range_bin - 7) % 256] = 0x80007FFF
            t.data[start + (range_bin + 11) % 256] = 0x7FFF8000
    # slot 6 is constant at full scale around bin 128, so its time samples reach -32768
    for range_bin in range(104, 152):
        t.data[starts[6] + range_bin] = 0x80008000
    # full-scale tones, so that the inverse transform's output conjugate meets -32768
    for slot, range_bin, shift in ((4, 24, 1), (4, 77, 2), (7, 128, 1), (7, 201, 3)):
        for j, word in enumerate(full_scale_tone(shift)):
            t.data[starts[slot] + (range_bin - 16 + j) % 256] = word

    # each lane reads all four upper slots, both windows parities and both code sets
    lane0 = ((4, 24, 0x0010, 0), (6, 128, 0xFFFF, 1), (5, 77, 0x5A5A, 0), (7, 201, 0x8131, 1))
    lane1 = ((5, 250, 0x0F10, 1), (7, 128, 0x0011, 0), (6, 128, 0xC3D2, 0), (4, 77, 0x2490, 1))
    for number, (slot, range_bin, slope, config_set) in enumerate(lane0):
        s.descriptor(s.line_at(0, 7 + number, 0), 0, number + 1, slot, range_bin, slope, config_set)
    for number, (slot, range_bin, slope, config_set) in enumerate(lane1):
        s.descriptor(s.line_at(1, 7 + number, 0), 1, number + 4, slot, range_bin, slope, config_set)

    # one correction per lane, also with bit 4 set
    s.slope(s.line_at(0, 9, 200), 0, 2, 0x0EB0)
    s.slope(s.line_at(1, 9, 220), 1, 5, 0xF7D0)
    return s


CASES = {"rx_schedule": case_schedule, "rx_ingest": case_ingest, "rx_cube": case_cube}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("names", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.names:
        scenario = CASES[name]()
        model = scenario.write(os.path.join(args.out, name))
        print(f"{name}: {scenario.timeline.cycles} cycles, {len(model.expect)} response words, "
              f"{len(model.errors)} error pulses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
