import numpy as np

BINS = 256
WINDOW = 32
RECEIVERS = 4
TRANSMITTERS = 4


def chips(code):
    return np.array([-1.0 if (code >> n) & 1 else 1.0 for n in range(WINDOW)])


class Target:
    def __init__(self, range_bin, slope, amplitude, rng, doppler=0.0):
        self.range_bin = range_bin
        self.slope = slope                     # true slope, rotator units
        self.amplitude = amplitude             # per transmitter, at the lane's output
        self.doppler = doppler                 # phase advance per chirp, turns
        self.phase = rng.uniform(0.0, 1.0, (RECEIVERS, TRANSMITTERS))
        self.gain = np.ones(TRANSMITTERS)

    def baseband(self, rx, codes, chirp):
        """32 samples of the target's fast-time envelope at one sample per chip."""
        n = np.arange(WINDOW)
        ramp = np.exp(2j * np.pi * self.slope * n / 65536.0)
        total = np.zeros(WINDOW, complex)
        for k, code in enumerate(codes):
            turns = self.phase[rx, k] + self.doppler * chirp
            total += self.amplitude * self.gain[k] * np.exp(2j * np.pi * turns) * chips(code)
        return total * ramp


def fast_time(targets, rx, codes, chirp):
    """256 fast-time samples: each chip sequence is band-limited to 32 bins by an ideal
    pulse shaping filter and mixed to the target's beat frequency."""
    band = np.zeros(BINS, complex)
    for target in targets:
        envelope = np.fft.fft(target.baseband(rx, codes, chirp))
        for f in range(-WINDOW // 2, WINDOW // 2):
            band[(target.range_bin + f) % BINS] += envelope[f % WINDOW]
    return np.fft.ifft(band)


def spectrum(targets, rx, codes, chirp, noise, rng):
    """Range FFT of one chirp, as 16-bit I/Q pairs and the unquantized complex bins."""
    signal = fast_time(targets, rx, codes, chirp)
    signal = signal + noise / np.sqrt(BINS) * (rng.standard_normal(BINS)
                                               + 1j * rng.standard_normal(BINS))
    bins = np.fft.fft(signal)
    re = np.clip(np.round(bins.real), -32768, 32767).astype(int)
    im = np.clip(np.round(bins.imag), -32768, 32767).astype(int)
    return [(int(a), int(b)) for a, b in zip(re, im)], bins


def peak_level(bins):
    return float(max(np.max(np.abs(bins.real)), np.max(np.abs(bins.imag))))
