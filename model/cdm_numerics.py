import math

# TABLES

def q14(value):
    scaled = 16384.0 * value
    return int(math.floor(abs(scaled) + 0.5)) * (1 if scaled >= 0 else -1)


TWIDDLE = [(q14(math.cos(2 * math.pi * k / 32)), q14(-math.sin(2 * math.pi * k / 32)))
           for k in range(32)]
ROTATOR = [(q14(math.cos(2 * math.pi * i / 256)), q14(math.sin(2 * math.pi * i / 256)))
           for i in range(256)]
RECIP = [min(65535, int(math.floor(65536 * 32 / (32 + mant) + 0.5))) for mant in range(32)]
DIGIT_ORDER = (0, 2, 1, 3)


def bitrev5(i):
    return int(format(i, "05b")[::-1], 2)


# SCALAR HELPERS

def sat16(v):
    return max(-32768, min(32767, v))


def clamp16(v):
    return max(-32768, min(32767, v))


def wrap(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def half(a):
    return (a[0] >> 1, a[1] >> 1)


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def minus_j(a):
    return (a[1], -a[0])


def cmul(a, w):
    return (sat16((a[0] * w[0] - a[1] * w[1]) >> 14),
            sat16((a[0] * w[1] + a[1] * w[0]) >> 14))


# FORWARD AND INVERSE TRANSFORM

def _radix4(y, i0, i1, i2, i3, twiddles):
    a0 = half(add(y[i0], y[i2]))
    a1 = half(sub(y[i0], y[i2]))
    a2 = half(add(y[i1], y[i3]))
    a3 = half(sub(y[i1], y[i3]))
    out = (half(add(a0, a2)), half(sub(a0, a2)),
           half(add(a1, minus_j(a3))), half(sub(a1, minus_j(a3))))
    for index, value, exponent in zip((i0, i1, i2, i3), out, twiddles):
        y[index] = cmul(value, TWIDDLE[exponent])


def fft32(x):
    """Return the 32 outputs in bit-reversed order (position i holds bin bitrev5(i))."""
    y = [tuple(v) for v in x]

    # stage pair 1, span 32
    for n in range(8):
        _radix4(y, n, n + 8, n + 16, n + 24, [n * r for r in DIGIT_ORDER])

    # stage pair 2, span 8
    for base in range(0, 32, 8):
        for n in range(2):
            _radix4(y, base + n, base + n + 2, base + n + 4, base + n + 6,
                    [4 * n * r for r in DIGIT_ORDER])

    # last radix-2 stage
    z = []
    for i in range(16):
        z.append(half(add(y[2 * i], y[2 * i + 1])))
        z.append(half(sub(y[2 * i], y[2 * i + 1])))
    return z


def conj(v):
    return (v[0], sat16(-v[1]))


def ifft32(x):
    return [conj(v) for v in fft32([conj(v) for v in x])]


def natural(z):
    return [z[bitrev5(k)] for k in range(32)]


# ROTATOR AND DESPREADER

def rotate(v, slope, n):
    phase = (slope * n) & 0xFFFF
    c, s = ROTATOR[phase >> 8]
    return (sat16((v[0] * c + v[1] * s) >> 14), sat16((v[1] * c - v[0] * s) >> 14))


def despread(v, code, n):
    if (code >> n) & 1:
        return (sat16(-v[0]), sat16(-v[1]))
    return v


# LANE

KEPT_BINS = (15, 16, 17, 18)


def window(spectrum, range_bin):
    return [spectrum[(range_bin - 16 + k) % 256] for k in range(32)]


def time_samples(window_bins):
    return natural(ifft32(window_bins))


def kept_bins(samples, slope, codes):
    """Kept bins [tx][k] of one pass over the window's time samples."""
    out = []
    for code in codes:
        despread_samples = [despread(rotate(samples[n], slope, n), code, n) for n in range(32)]
        spectrum = natural(fft32(despread_samples))
        out.append([spectrum[b] for b in KEPT_BINS])
    return out


# ESTIMATOR AND LOOP FILTER
# "power" is release 1.0's d = P(bin 2) - P(bin 0) over P(bin 1). "early_late" is
# ECO 1's R = (A - B) / (A + B) on the halved steps between adjacent kept bins.
DISCRIMINATORS = ("power", "early_late")
DISCRIMINATOR = "early_late"


def power(v):
    return v[0] * v[0] + v[1] * v[1]


def half_step(x, previous):
    """(x - previous) / 2 rounded up; only +32768 needs the clip."""
    return min(32767, (x - previous + 1) >> 1)


def step_power(v, previous):
    return power((half_step(v[0], previous[0]), half_step(v[1], previous[1])))


def discriminator_sums(peaks, discriminator):
    dsum = 0
    psum = 0
    for per_rx in peaks:
        for bins in per_rx:
            if discriminator == "power":
                dsum += power(bins[2]) - power(bins[0])
                psum += power(bins[1])
            else:
                early = step_power(bins[1], bins[0])
                late = step_power(bins[2], bins[1])
                dsum += late - early
                psum += late + early
    return dsum, psum


def normalize(dsum, psum, extra_shift):
    if psum == 0:
        return 0
    lead = psum.bit_length() - 1
    if lead >= 5:
        mant = (psum >> (lead - 5)) & 31
    else:
        mant = (psum << (5 - lead)) & 31
    return clamp16((dsum * RECIP[mant]) >> (lead + extra_shift))


def residual(peaks, discriminator=None):
    """Error word e from peaks[rx][tx][k] of all four receivers."""
    discriminator = discriminator or DISCRIMINATOR
    dsum, psum = discriminator_sums(peaks, discriminator)
    if discriminator == "power":
        return normalize(dsum, psum, 4)

    # Psum of eight squared halved steps stays below 2^36.
    assert psum < 1 << 36
    return normalize(dsum, psum, 5)


def loop_filter(e, e_prev, slope, kp_shift, ki_shift):
    """Return the new slope (16 bits, unsigned) of the incremental PI filter."""
    delta = wrap(((e - e_prev) >> kp_shift) + (e >> ki_shift), 17)
    return (slope + delta) & 0xFFFF


# WORD PACKING

def to_word(v):
    return ((v[0] & 0xFFFF) << 16) | (v[1] & 0xFFFF)


def from_word(word):
    return (wrap(word >> 16, 16), wrap(word & 0xFFFF, 16))
