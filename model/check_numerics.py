#!/usr/bin/env python3
import sys

import numpy as np

import cdm_numerics as fixed
import cdm_signal as signal
from cdm_cases import CODES, LOOP_DEFAULT

# Every stage floors its halving and its twiddle product. Carried to the output, those
# floors add up to at most 2.6 LSB in each component, so 3.7 LSB in magnitude.
FFT_MAX_ERROR = 3.7             # LSB, magnitude of one output
FFT_RMS_ERROR = 1.5
LANE_ERROR_DB = -30.0           # kept bins against floating point, 8-bit phase included
LEAKAGE_LIMIT_DB = -30.0        # wrong code at the kept bins, exact slope
LOOP_CHIRPS = 6
LOOP_RESIDUAL = 350             # rotator units, after LOOP_CHIRPS updates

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


# LOOP CONVERGENCE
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
        e = fixed.residual(peaks)
        slope = fixed.loop_filter(e, e_prev, slope, kp_shift, ki_shift)
        e_prev = e
        trace.append(fixed.wrap(slope - true_slope, 16))
    final = abs(trace[-1])
    report(f"loop from {initial:+d}", final < abs(initial) and final <= LOOP_RESIDUAL,
           "slope error " + " ".join(str(v) for v in trace))

if failures:
    print(f"{len(failures)} check(s) failed: {', '.join(failures)}")
    sys.exit(1)
print("all numerics checks passed")
