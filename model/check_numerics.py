#!/usr/bin/env python3
import argparse
import sys

import numpy as np

import cdm_numerics as fixed
import cdm_signal as signal
from cdm_cases import AMPLITUDE, CODES, LOOP_DEFAULT, NOISE
from cdm_system import LOOP_RESET, estimate_words

# Every stage floors its halving and its twiddle product. Carried to the output, those
# floors add up to at most 2.6 LSB in each component, so 3.7 LSB in magnitude.
FFT_MAX_ERROR = 3.7             # LSB, magnitude of one output
FFT_RMS_ERROR = 1.5
LANE_ERROR_DB = -30.0           # kept bins against floating point, 8-bit phase included
LEAKAGE_LIMIT_DB = -30.0        # wrong code at the kept bins, exact slope
LOOP_CHIRPS = 6
LOOP_RESIDUAL = 350             # rotator units, after LOOP_CHIRPS updates, release 1.0

# ECO 1, slope errors in rotator units (2,048 to a bin)
NEAR_STARTS = (300, 600, 1200)
FAR_STARTS = (1900, 2500, 4000)
LOCK_ERROR = 60
NEAR_CHIRPS = 6                 # cases' gains
FAR_CHIRPS = 20                 # cases' gains
RESET_GAIN_CHIRPS = 40
HOLD_CHIRPS = 60
TONE_R = ((0.02, 0.040), (0.05, 0.099), (0.15, 0.293), (0.3, 0.549), (0.5, 0.799),
          (0.9, 0.994))

parser = argparse.ArgumentParser()
parser.add_argument("--discriminator", choices=fixed.DISCRIMINATORS, default=fixed.DISCRIMINATOR,
                    help="discriminator held to the targets of ECO 1")
parser.add_argument("--gains", action="store_true", help="also sweep both gain fields")
arguments = parser.parse_args()

failures = []


def complex_array(samples):
    return np.array([re + 1j * im for re, im in samples])


def report(name, ok, text):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
    if not ok:
        failures.append(name)


# TRANSFORMS AGAINST NUMPY
rng = np.random.default_rng(11)
errors = []
inverse_errors = []
for trial in range(400):
    x = [(int(a), int(b)) for a, b in rng.integers(-16000, 16000, (32, 2))]
    reference = np.fft.fft(complex_array(x)) / 32
    errors.extend(np.abs(complex_array(fixed.natural(fixed.fft32(x))) - reference))
    reference = np.fft.ifft(complex_array(x))
    inverse_errors.extend(np.abs(complex_array(fixed.natural(fixed.ifft32(x))) - reference))
for name, values in (("fft32", errors), ("ifft32", inverse_errors)):
    worst = float(np.max(values))
    rms = float(np.sqrt(np.mean(np.square(values))))
    report(name, worst <= FFT_MAX_ERROR and rms <= FFT_RMS_ERROR,
           f"max error {worst:.2f} LSB, rms {rms:.2f} LSB")

# ROTATOR AGAINST EXACT ROTATION
worst = 0.0
for trial in range(200):
    slope = int(rng.integers(0, 65536))
    v = tuple(int(a) for a in rng.integers(-20000, 20000, 2))
    for n in range(32):
        exact = complex(*v) * np.exp(-2j * np.pi * (((slope * n) & 0xFFFF) >> 8) / 256)
        worst = max(worst, abs(complex(*fixed.rotate(v, slope, n)) - exact))
report("rotator", worst <= 3.0, f"max error {worst:.2f} LSB against the 8-bit phase")


# CODE SEPARATION
def lane_peaks(targets, rx, codes, slope, chirp=0, noise=0.0):
    spectrum, _ = signal.spectrum(targets, rx, codes, chirp, noise, rng)
    samples = fixed.time_samples(fixed.window(spectrum, targets[0].range_bin))
    return fixed.kept_bins(samples, slope, codes)


worst_db = -200.0
for source in range(4):
    target = signal.Target(90, 700, 900.0, rng)
    amplitudes = np.zeros(4)
    amplitudes[source] = 1.0
    target.gain = amplitudes
    peaks = lane_peaks([target], 0, CODES, 700)
    matched = fixed.power(peaks[source][1])
    for k in range(4):
        if k == source:
            continue
        leak = max(fixed.power(v) for v in peaks[k])
        worst_db = max(worst_db, 10 * np.log10(max(leak, 0.25) / matched))
report("code separation", worst_db <= LEAKAGE_LIMIT_DB,
       f"worst wrong-code kept bin {worst_db:.1f} dB below the matched peak")


# WHOLE LANE AGAINST FLOATING POINT
def float_kept_bins(spectrum, range_bin, slope, codes):
    bins = np.array([complex(*v) for v in fixed.window(spectrum, range_bin)])
    n = np.arange(32)
    samples = np.fft.ifft(bins) * np.exp(-2j * np.pi * slope * n / 65536.0)
    out = []
    for code in codes:
        spectrum_out = np.fft.fft(samples * signal.chips(code)) / 32
        out.append(spectrum_out[list(fixed.KEPT_BINS)])
    return np.array(out)


error_power = 0.0
peak_power = 0.0
for trial in range(8):
    target = signal.Target(int(rng.integers(0, 256)), int(rng.integers(-1500, 1500)), 700.0, rng)
    spectrum, _ = signal.spectrum([target], 0, CODES, 0, 150.0, rng)
    exact = fixed.kept_bins(fixed.time_samples(fixed.window(spectrum, target.range_bin)),
                            target.slope, CODES)
    reference = float_kept_bins(spectrum, target.range_bin, target.slope, CODES)
    fixed_bins = np.array([[complex(*v) for v in row] for row in exact])
    error_power += float(np.sum(np.abs(fixed_bins - reference) ** 2))
    peak_power += float(np.sum(np.abs(reference[:, 1]) ** 2)) * 4
lane_db = 10 * np.log10(error_power / peak_power)
report("lane", lane_db <= LANE_ERROR_DB,
       f"kept-bin error {lane_db:.1f} dB below the peak, exact rotation as reference")


# LOOP OF RELEASE 1.0
kp_shift = LOOP_DEFAULT & 0xF
ki_shift = (LOOP_DEFAULT >> 8) & 0xF
for initial in (-1200, -600, -300, 300, 600, 1200):
    true_slope = 400
    target = signal.Target(140, true_slope, 700.0, rng)
    slope = (true_slope + initial) & 0xFFFF
    e_prev = 0
    trace = []
    for chirp in range(LOOP_CHIRPS):
        peaks = [lane_peaks([target], rx, CODES, slope, chirp, 150.0) for rx in range(4)]
        e = fixed.residual(peaks, "power")
        slope = fixed.loop_filter(e, e_prev, slope, kp_shift, ki_shift)
        e_prev = e
        trace.append(fixed.wrap(slope - true_slope, 16))
    final = abs(trace[-1])
    report(f"power loop from {initial:+d}", final < abs(initial) and final <= LOOP_RESIDUAL,
           "slope error " + " ".join(str(v) for v in trace))


# ESTIMATOR AGAINST FLOATING POINT
# References: 4096 d / P(bin 1), and 2048 R with R = (A - B) / (A + B).
def reference_error(bins, discriminator):
    bins = np.asarray(bins)
    if discriminator == "power":
        powers = np.abs(bins) ** 2
        value = 4096.0 * np.sum(powers[..., 2] - powers[..., 0]) / np.sum(powers[..., 1])
        return min(32767.0, max(-32768.0, value))
    late = np.sum(np.abs(bins[..., 2] - bins[..., 1]) ** 2)
    early = np.sum(np.abs(bins[..., 1] - bins[..., 0]) ** 2)
    return 2048.0 * (late - early) / (late + early)


# RECIP takes five bits of Psum below its leading one, so e may come out up to 1/32 high.
# The final floor and the halved steps' rounding add up to two more.
arithmetic_worst = {name: 0.0 for name in fixed.DISCRIMINATORS}
lane_worst = 0.0
for trial in range(100):
    true_slope = int(rng.integers(-1500, 1500))
    slope = (true_slope + int(rng.integers(-1500, 1500))) & 0xFFFF
    target = signal.Target(int(rng.integers(0, 256)), true_slope, AMPLITUDE, rng)
    peaks = []
    reference = []
    for rx in range(4):
        spectrum, _ = signal.spectrum([target], rx, CODES, 0, NOISE, rng)
        samples = fixed.time_samples(fixed.window(spectrum, target.range_bin))
        peaks.append(fixed.kept_bins(samples, slope, CODES))
        reference.append(float_kept_bins(spectrum, target.range_bin, slope, CODES))
    exact = [[[complex(*v) for v in bins] for bins in per_rx] for per_rx in peaks]
    for name in fixed.DISCRIMINATORS:
        e = fixed.residual(peaks, name)
        excess = abs(e - reference_error(exact, name)) - abs(reference_error(exact, name)) / 32
        arithmetic_worst[name] = max(arithmetic_worst[name], excess)
    e = fixed.residual(peaks, "early_late")
    excess = abs(e - reference_error(reference, "early_late")) - abs(reference_error(reference, "early_late")) / 32
    lane_worst = max(lane_worst, excess)
for name in fixed.DISCRIMINATORS:
    report(f"{name} estimator", arithmetic_worst[name] <= 2.0,
           f"e from the kept bins within |e|/32 + {arithmetic_worst[name]:.2f} of floating point")
report("early_late lane and estimator", lane_worst <= 4.0,
       f"e within |e|/32 + {lane_worst:.2f} of a floating-point lane over 100 targets")


# DISCRIMINATOR OF A TONE
# The tone lies delta bins above the window centre, which is kept bin 1.
def tone_bins(delta):
    n = np.arange(32)
    tone = np.exp(2j * np.pi * (16 + delta) * n / 32)
    return np.fft.fft(tone)[[15, 16, 17, 18]] / 32


def tone_ratio(delta, name="early_late"):
    return reference_error([[tone_bins(delta)]], name) / (2048 if name == "early_late" else 4096)


worst = max(abs(tone_ratio(delta) - r) for delta, r in TONE_R)
report("early-late ratio of a tone", worst <= 0.0015,
       "R " + " ".join(f"{tone_ratio(delta):.3f} at {delta}" for delta, _ in TONE_R))

# Both keep the sign of delta over the window, checked every 0.027 bin.
for name in fixed.DISCRIMINATORS:
    wrong = [round(s * delta, 3) for delta in np.arange(1, 590) * 0.027 for s in (-1, 1)
             if tone_ratio(s * delta, name) * s <= 0]
    report(f"{name} sign", not wrong, f"sign of delta kept from 0.027 to 15.9 bins, lost at {wrong[:6]}")


# LOOP OF ECO 1
# Each start has its own noise, so that a change of one leaves the others alone.
discriminator = arguments.discriminator
reset_gains = (LOOP_RESET & 0xF, (LOOP_RESET >> 8) & 0xF)
case_gains = (LOOP_DEFAULT & 0xF, (LOOP_DEFAULT >> 8) & 0xF)


def loop_trace(initial, gains, chirps, noise, seed, name=discriminator):
    local = np.random.default_rng(seed)
    true_slope = 400
    target = signal.Target(140, true_slope, AMPLITUDE, local)
    slope = (true_slope + initial) & 0xFFFF
    e_prev = 0
    samples = None
    trace = []
    for chirp in range(chirps):
        if noise or samples is None:
            samples = [fixed.time_samples(fixed.window(
                signal.spectrum([target], rx, CODES, chirp, noise, local)[0], 140)) for rx in range(4)]
        e = fixed.residual([fixed.kept_bins(s, slope, CODES) for s in samples], name)
        slope = fixed.loop_filter(e, e_prev, slope, *gains)
        e_prev = e
        trace.append(fixed.wrap(slope - true_slope, 16))
    return trace


def reference_trace(initial, gains, chirps, seed):
    local = np.random.default_rng(seed)
    target = signal.Target(140, 400, AMPLITUDE, local)
    spectra = [signal.spectrum([target], rx, CODES, 0, 0.0, local)[0] for rx in range(4)]
    slope = 400.0 + initial
    e_prev = 0.0
    trace = []
    for chirp in range(chirps):
        e = reference_error([float_kept_bins(s, 140, slope, CODES) for s in spectra], discriminator)
        slope += (e - e_prev) / 2 ** gains[0] + e / 2 ** gains[1]
        e_prev = e
        trace.append(slope - 400.0)
    return trace


def settled(trace):
    """Chirps until the error stays within LOCK_ERROR, or None."""
    for chirp in range(len(trace)):
        if all(abs(v) <= LOCK_ERROR for v in trace[chirp:]):
            return chirp + 1
    return None


def show(trace, count=8):
    return " ".join(str(v) for v in trace[:count]) + f" ... {trace[-1]}"


starts = [sign * s for s in NEAR_STARTS + FAR_STARTS for sign in (-1, 1)]
for gains, label in ((case_gains, "cases' gains"), (reset_gains, "reset gains")):
    for index, initial in enumerate(starts):
        trace = loop_trace(initial, gains, HOLD_CHIRPS, NOISE, [17, index, gains[0]])
        chirps = settled(trace)
        if gains == reset_gains:
            limit = RESET_GAIN_CHIRPS
        else:
            limit = NEAR_CHIRPS if abs(initial) in NEAR_STARTS else FAR_CHIRPS
        report(f"loop from {initial:+d}, {label}", chirps is not None and chirps <= limit,
               f"within {LOCK_ERROR} from chirp {chirps} to {HOLD_CHIRPS} (limit {limit}), "
               f"slope error {show(trace)}")

# settled spread at twice the cases' noise
for gains, label in ((case_gains, "cases' gains"), (reset_gains, "reset gains")):
    tails = []
    for index, initial in enumerate(starts):
        trace = loop_trace(initial, gains, HOLD_CHIRPS, 2 * NOISE, [19, index, gains[0]])
        tails.extend(trace[RESET_GAIN_CHIRPS:])
    tails = np.array(tails, float)
    print(f"NOTE spread at noise {2 * NOISE:.0f}, {label}: slope error rms {np.sqrt(np.mean(tails ** 2)):.1f}, "
          f"largest {np.max(np.abs(tails)):.0f} over chirps {RESET_GAIN_CHIRPS + 1} to {HOLD_CHIRPS} of "
          f"{len(starts)} starts")

# noise-free tone
for initial, gains, chirps, label in ((1200, case_gains, NEAR_CHIRPS, "cases' gains"),
                                      (4000, case_gains, NEAR_CHIRPS, "cases' gains"),
                                      (4000, reset_gains, RESET_GAIN_CHIRPS, "reset gains")):
    trace = loop_trace(initial, gains, chirps, 0.0, [23])
    reference = reference_trace(initial, gains, chirps, [23])
    print(f"NOTE noise-free from {initial}, {label}: {trace[-1]} after {chirps} chirps "
          f"({reference[-1]:.0f} in floating point)")


# ESTIMATOR INPUT RULES
# Two targets, one per lane, through the estimator's input words, first as the
# partitions present them and then with one fault in lane 0's group.
def target_cycles(peaks, lane, index):
    return [[(False, lane, index, tx, k, peaks[rx][tx][k]) for rx in range(4)]
            for tx in range(4) for k in range(4)]


rule_target = signal.Target(60, -300, AMPLITUDE, np.random.default_rng(29))
rule_peaks = [lane_peaks([rule_target], rx, CODES, (-300 + 700) & 0xFFFF, 0, NOISE) for rx in range(4)]
other_peaks = [lane_peaks([rule_target], rx, CODES, (-300 - 200) & 0xFFFF, 0, NOISE) for rx in range(4)]
idle = [[None] * 4] * 3


def rule_stream(fault):
    group = target_cycles(rule_peaks, 0, 2)
    if fault == "marked":
        word = group[6][2]
        group[6][2] = (True,) + word[1:]
    elif fault == "swapped":
        group[9][3], group[10][3] = group[10][3], group[9][3]
    elif fault == "gap":
        group.insert(5, [None] * 4)
    return idle + group + idle + target_cycles(other_peaks, 1, 5) + idle


expected_e = (fixed.residual(rule_peaks, discriminator), fixed.residual(other_peaks, discriminator))
outcomes = {
    "clean": ([(0, 2, True, expected_e[0]), (1, 5, True, expected_e[1])], 0),
    "marked": ([(0, 2, False, None), (1, 5, True, expected_e[1])], 0),
    "swapped": ([(0, 2, False, None), (1, 5, True, expected_e[1])], 2),
    "gap": ([(0, 2, False, None), (1, 5, True, expected_e[1])], 0),
}
for fault, wanted in outcomes.items():
    seen = estimate_words(rule_stream(fault), discriminator)
    report(f"estimator input, {fault}", seen == wanted, f"finishes {seen[0]}, misaligned cycles {seen[1]}")


# GAIN FIELDS
if arguments.gains:
    print("chirps to stay within 60 units from +1200 and -4000, noise free "
          "(rows kp_shift, columns ki_shift; - never)")
    print("kp\\ki " + " ".join(f"{ki:>7d}" for ki in range(16)))
    for kp in range(16):
        cells = []
        for ki in range(16):
            pair = [settled(loop_trace(initial, (kp, ki), HOLD_CHIRPS, 0.0, [23]))
                    for initial in (1200, -4000)]
            cells.append("/".join("-" if c is None else str(c) for c in pair))
        print(f"{kp:>6d} " + " ".join(f"{c:>7s}" for c in cells))

if failures:
    print(f"{len(failures)} check(s) failed: {', '.join(failures)}")
    sys.exit(1)
print("all numerics checks passed")
