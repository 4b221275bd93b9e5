#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

import cdm_numerics as fixed
import cdm_signal as signal
from cdm_system import System, TARGETS, ENTRY_BASE, CODE_BASE, COMMIT, LOOP_RESET, SLOT_CYCLES, UPDATE_DELAY

# Scrambled Walsh rows: every pair of codes differs by a sequence with no energy in the
# kept bins, so a wrong code leaks nothing there while the slope is right.
SCRAMBLER = 0x5A3C96E1
WALSH = (0x00000000, 0x55555555, 0x33333333, 0x66666666)
CODES = [SCRAMBLER ^ walsh for walsh in WALSH]
LOOP_DEFAULT = 0x0206                  # ki_shift 2, kp_shift 6
PERIOD = 2662
FIRST_STROBE = 2400
SPECTRUM_OFFSET = 16
NOISE = 150.0
AMPLITUDE = 500.0
FULL_SCALE = 30000


def scrambled(scrambler):
    return [scrambler ^ walsh for walsh in WALSH]


def entry_address(entry, field):
    return ENTRY_BASE + 16 * entry + field


class Case:
    def __init__(self, name, nchirps, seed):
        self.name = name
        self.nchirps = nchirps
        self.strobes = nchirps + 1
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.loop = LOOP_DEFAULT
        self.ctrl = 3
        self.codes = list(CODES)
        self.period = PERIOD
        self.frame_length = 8
        self.frame_lead = 8
        self.first_strobe = FIRST_STROBE
        self.pre_strobe_words = 0
        self.entry_ctrl = [0] * TARGETS
        self.entry_slope = [0] * TARGETS
        self.targets = []
        self.controls = {}
        self.events = []
        self.alternate_events = None

    # SCHEDULE
    def strobe_time(self, m):
        return self.first_strobe + m * self.period

    def round_start(self, m):
        return (self.strobe_time(m) // SLOT_CYCLES + 1) * SLOT_CYCLES

    def dispatch_time(self, m, entry):
        return self.round_start(m) + (entry % 8) * SLOT_CYCLES + (entry // 8) * SLOT_CYCLES // 2

    def update_time(self, m, entry):
        return self.dispatch_time(m, entry) + UPDATE_DELAY

    # TARGETS
    def add_target(self, entry, range_bin, true_slope, error):
        target = signal.Target(range_bin, true_slope, AMPLITUDE, self.rng,
                               doppler=self.rng.uniform(-0.2, 0.2))
        target.entry = entry
        self.targets.append(target)
        self.entry_ctrl[entry] = 0x80000000 | range_bin
        self.entry_slope[entry] = (true_slope + error) & 0xFFFF

    def spectrum_control(self, rx, chirp):
        return self.controls.get((rx, chirp), {"skip": 0, "lead": 0, "restart": 0, "extra": 0})

    def control(self, rx, chirp, **fields):
        value = self.spectrum_control(rx, chirp).copy()
        value.update(fields)
        self.controls[(rx, chirp)] = value

    def valid_mask(self):
        return sum(1 << e for e in range(TARGETS) if self.entry_ctrl[e] >> 31)

    # HOST EVENTS
    def write(self, time, address, data):
        self.events.append((time, address, data))

    def write_codes(self, time, codes):
        for k, code in enumerate(codes):
            self.write(time + 40 * k, CODE_BASE + 4 * k, code)
        self.write(time + 160, COMMIT, 1)


class Generator:
    """Runs the model for one case and keeps the spectra that it drew."""

    def __init__(self, case):
        self.case = case
        self.spectra = {}
        self.levels = []

    def source(self, rx, chirp, codes):
        rng = np.random.default_rng([self.case.seed, rx, chirp])
        samples, bins = signal.spectrum(self.case.targets, rx, codes, chirp, NOISE, rng)
        self.spectra[(rx, chirp)] = samples
        self.levels.append(signal.peak_level(bins))
        return samples

    def run(self, events):
        saved = self.case.events
        self.case.events = events
        system = System(self.case, self.source).run()
        self.case.events = saved
        return system


# CASE DEFINITIONS
def spread_targets(case, bins, errors, slopes):
    for entry in range(len(bins)):
        case.add_target(entry, bins[entry], slopes[entry], errors[entry])


def workload():
    case = Case("workload", 6, 103)
    bins = [3 + 16 * i for i in range(16)]
    slopes = [int(v) for v in case.rng.integers(-1200, 1200, 16)]
    errors = [int(v) for v in case.rng.choice([-1, 1], 16) * case.rng.integers(600, 1100, 16)]
    spread_targets(case, bins, errors, slopes)
    return case


def commit(frame_length):
    case = Case(f"commit{frame_length}", 5, 200 + frame_length)
    case.frame_length = frame_length
    bins = [8, 24, 40, 56, 72, 88, 104, 120, 136, 152, 168, 184, 200, 216, 232, 248]
    slopes = [int(v) for v in case.rng.integers(-800, 800, 16)]
    errors = [int(v) for v in case.rng.integers(-300, 300, 16)]
    spread_targets(case, bins, errors, slopes)
    scramblers = [0x1F35A2C7, 0x6B0E93D4, 0x47C2E91A, 0x3A95C60F, 0x72D4B18E]
    for m in range(0, case.nchirps, frame_length):
        case.write_codes(case.strobe_time(m) + 1000, scrambled(scramblers[m // frame_length]))
    return case


def incomplete():
    case = Case("incomplete", 5, 301)
    bins = [10, 26, 42, 58, 74, 90, 106, 122, 138, 154, 170, 186, 202, 218, 234, 250]
    slopes = [int(v) for v in case.rng.integers(-1000, 1000, 16)]
    errors = [int(v) for v in case.rng.integers(-500, 500, 16)]
    spread_targets(case, bins, errors, slopes)
    for rx in range(4):
        case.control(rx, 0, skip=1)
    case.control(2, 2, skip=1)
    return case


def edges():
    case = Case("edges", 4, 401)
    case.ctrl = 1
    case.pre_strobe_words = 2
    placements = {0: 0, 5: 64, 8: 255, 15: 128, 3: 192}
    for entry, range_bin in placements.items():
        case.add_target(entry, range_bin, int(case.rng.integers(-900, 900)),
                        int(case.rng.integers(-400, 400)))
    case.control(1, 0, lead=3)
    case.control(0, 1, restart=100)
    case.control(2, 1, restart=37)
    case.control(3, 2, extra=5)
    case.control(1, 3, lead=1, extra=2)
    return case


def collision():
    case = Case("collision", 4, 501)
    bins = [5, 21, 37, 53, 69, 85, 101, 117, 133, 149, 165, 181, 197, 213, 229, 245]
    slopes = [int(v) for v in case.rng.integers(-1000, 1000, 16)]
    errors = [int(v) for v in case.rng.integers(-600, 600, 16)]
    spread_targets(case, bins, errors, slopes)

    # a slope written between dispatch and update of entry 3 (round of chirp 1)
    case.write(case.dispatch_time(2, 3) + 60, entry_address(3, 4), (slopes[3] + 40) & 0xFFFF)

    # a slope written well after the update of entry 5 (round of chirp 2)
    case.write(case.update_time(3, 5) + 300, entry_address(5, 4), (slopes[5] - 25) & 0xFFFF)

    # an unchanged ENTRY_CTRL written at the estimated update of entry 10 (last round)
    timed = (case.update_time(4, 10), entry_address(10, 0), case.entry_ctrl[10])
    case.write(*timed)
    case.alternate_events = [event for event in case.events if event != timed]
    case.alternate_events.append((timed[0] - 350, timed[1], timed[2]))
    case.alternate_events.sort()
    return case


# Starts of 1,900 to 4,000 units, about one to two bins, with LOOP at its reset value.
# The windows do not overlap, so every target converges as it would alone.
def wide():
    case = Case("wide", 10, 601)
    case.loop = LOOP_RESET
    entries = [0, 1, 2, 3, 8, 9, 10, 11]
    errors = [1900, -1900, 2500, -2500, 4000, -4000, 3000, -3000]
    for position, entry in enumerate(entries):
        case.add_target(entry, 16 + 32 * position, int(case.rng.integers(-1000, 1000)), errors[position])
    return case


CASES = {
    "workload": workload,
    "commit1": lambda: commit(1),
    "commit2": lambda: commit(2),
    "incomplete": incomplete,
    "edges": edges,
    "collision": collision,
    "wide": wide,
}


# FILE WRITING
def write_hex(path, values, digits=8):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def meta_words(system, alternate, lengths, words):
    meta = [len(lengths), len(words), system.cnt_chirps, 0, system.cnt_skipped,
            alternate.cnt_skipped, 0, system.dropped_bins(), system.cnt_overruns,
            system.active_set, system.active_loop]
    meta += system.active_codes + [int(system.commit_pending)]
    meta += system.entry_slope + system.entry_state
    meta += alternate.entry_slope + alternate.entry_state
    return meta + lengths


def build(case, folder):
    generator = Generator(case)
    system = generator.run(case.events)
    words, masks, lengths = system.stream()
    alternate = system
    if case.alternate_events is not None:
        alternate = Generator(case).run(case.alternate_events)
        if alternate.stream()[:2] != (words, masks):
            raise RuntimeError(f"{case.name}: stream depends on the timing of a host write")
    level = max(generator.levels)
    if level > FULL_SCALE:
        raise RuntimeError(f"{case.name}: spectrum reaches {level:.0f}, above {FULL_SCALE}")

    os.makedirs(folder, exist_ok=True)
    params = [case.nchirps, case.valid_mask(), case.loop, case.ctrl] + case.codes
    params += [case.period, case.frame_length, case.first_strobe, case.frame_lead,
               SPECTRUM_OFFSET, case.pre_strobe_words, len(case.events), len(words),
               len(lengths), int(case.alternate_events is not None)]
    write_hex(os.path.join(folder, "params.hex"), params)
    write_hex(os.path.join(folder, "targets.hex"), case.entry_ctrl + case.entry_slope)
    write_hex(os.path.join(folder, "spectra.hex"),
              [fixed.to_word(generator.spectra[(rx, chirp)][b])
               for rx in range(4) for chirp in range(case.nchirps) for b in range(256)])
    controls = []
    for rx in range(4):
        for chirp in range(case.nchirps):
            c = case.spectrum_control(rx, chirp)
            controls.append(c["skip"] | c["lead"] << 8 | c["restart"] << 16 | c["extra"] << 24)
    write_hex(os.path.join(folder, "spectra_ctrl.hex"), controls)
    # The end marker keeps the file non-empty for $readmemh.
    write_hex(os.path.join(folder, "events.hex"),
              [v for event in case.events for v in event] + [0xFFFFFFFF] * 3)
    write_hex(os.path.join(folder, "expected.hex"), words, 16)
    write_hex(os.path.join(folder, "expected_mask.hex"), masks, 16)
    write_hex(os.path.join(folder, "expected_meta.hex"),
              meta_words(system, alternate, lengths, words))
    return system, level


def slope_errors(case, system):
    """Slope error of every valid entry after each of its updates."""
    truth = {t.entry: t.slope for t in case.targets}
    trace = {}
    for record in system.updates:
        if record["made"]:
            error = fixed.wrap(record["slope"] - truth[record["entry"]], 16)
            trace.setdefault(record["entry"], []).append(error)
    return truth, trace


def summary(case, system, level):
    truth, trace = slope_errors(case, system)
    words, _, lengths = system.stream()
    print(f"{case.name}: {len(lengths)} blocks, {len(words)} words, "
          f"skipped {system.cnt_skipped}, dropped bins {system.dropped_bins()}, "
          f"commits at sets {[s for _, s in system.commits]}, peak level {level:.0f}")
    for entry in sorted(trace):
        start = fixed.wrap(case.entry_slope[entry] - truth[entry], 16)
        print(f"  entry {entry:2d} slope error {start:5d} -> "
              + " ".join(f"{v:5d}" for v in trace[entry]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--quiet", action="store_true")
    parser.add_argument("--discriminator", choices=fixed.DISCRIMINATORS, default=fixed.DISCRIMINATOR)
    parser.add_argument("names", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    fixed.DISCRIMINATOR = arguments.discriminator
    for name in arguments.names:
        case = CASES[name]()
        system, level = build(case, os.path.join(arguments.out, name))
        if not arguments.quiet:
            summary(case, system, level)


if __name__ == "__main__":
    sys.exit(main())
