# Reference model of the zfft data path

import math

import numpy as np

N = 512
RING_SAMPLES = 1024
QUEUE_DEPTH = 4
MIN_HOLDOFF = N // 2
WINDOW_LOW = -512
WINDOW_HIGH = 1000
COUNT_BITS = 48
COUNT_MASK = (1 << COUNT_BITS) - 1


def narrow16(values, where):
    """Raise if a value leaves 16 bits, since nothing in the data path saturates."""
    values = np.asarray(values)
    outside = values[(values > 32767) | (values < -32768)]
    if outside.size:
        raise AssertionError(f"{where}: {int(outside[0])} leaves 16 bits")
    return values


def signed_count(value):
    value &= COUNT_MASK
    return value - (1 << COUNT_BITS) if value >> (COUNT_BITS - 1) else value


class Peaks:
    """Largest magnitude seen at the resampler output and at each rotator."""

    def __init__(self):
        self.resampler = 0
        self.rotator = {}

    def clear(self):
        self.resampler = 0
        self.rotator = {}

    def note_rotator(self, length, re, im):
        peak = int(max(np.max(np.abs(re)), np.max(np.abs(im))))
        self.rotator[length] = max(self.rotator.get(length, 0), peak)

    def largest(self):
        return max([self.resampler] + list(self.rotator.values()))


PEAKS = Peaks()


# Farrow resampler

def resample(x, start, frac):
    """Resample one part (I or Q) of a record: outputs 0 to N-1."""
    m = np.arange(N)
    xm1 = x[start + m - 1].astype(np.int64)
    x0 = x[start + m].astype(np.int64)
    x1 = x[start + m + 1].astype(np.int64)
    x2 = x[start + m + 2].astype(np.int64)

    d3 = -xm1 + 3 * x0 - 3 * x1 + x2
    d2 = 3 * xm1 - 6 * x0 + 3 * x1
    d1 = -2 * xm1 - 3 * x0 + 6 * x1 - x2
    h2 = d2 + ((frac * d3) >> 8)
    h1 = d1 + ((frac * h2) >> 8)
    p = (frac * h1) >> 8
    y = (x0 + ((10923 * p + 32768) >> 16)) >> 1

    assert np.all(np.abs(d3) < (1 << 19)) and np.all(np.abs(d1) < (1 << 19))
    assert np.all(np.abs(h2) < (1 << 20)) and np.all(np.abs(h1) < (1 << 21))
    PEAKS.resampler = max(PEAKS.resampler, int(np.max(np.abs(y))))
    return narrow16(y, "resampler")


# Window

def apply_window(y, window):
    out = (y * np.asarray(window, dtype=np.int64) + 32768) >> 16
    return narrow16(out, "window")


# FFT

def twiddle(e, length):
    angle = 2.0 * math.pi * e / length
    return (math.floor(16384.0 * math.cos(angle) + 0.5),
            math.floor(-16384.0 * math.sin(angle) + 0.5))


def twiddle_table(length):
    """Quantized W per position of a block of the given length."""
    quarter = length // 4
    w_re = np.zeros(length, dtype=np.int64)
    w_im = np.zeros(length, dtype=np.int64)
    for position in range(length):
        k1 = position // (length // 2)
        k2 = (position // quarter) % 2
        n3 = position % quarter
        w_re[position], w_im[position] = twiddle(n3 * (k1 + 2 * k2), length)
    return w_re, w_im


TWIDDLES = {length: twiddle_table(length) for length in (512, 128, 32, 8)}


def butterfly(re, im, length, span, minus_j_half):
    """Radix-2 stage over blocks of `length`, pairing positions `span` apart."""
    re = re.reshape(-1, length // (2 * span), 2, span)
    im = im.reshape(-1, length // (2 * span), 2, span)
    u_re, v_re = re[:, :, 0, :], re[:, :, 1, :].copy()
    u_im, v_im = im[:, :, 0, :], im[:, :, 1, :].copy()

    # Multiply v by -j in the second half of every block
    if minus_j_half:
        second = np.zeros(length // (2 * span), dtype=bool)
        second[length // (4 * span):] = True
        swap_re = v_im[:, second, :]
        swap_im = -v_re[:, second, :]
        v_re[:, second, :] = swap_re
        v_im[:, second, :] = swap_im

    out_re = np.stack([(u_re + v_re) >> 1, (u_re - v_re) >> 1], axis=2)
    out_im = np.stack([(u_im + v_im) >> 1, (u_im - v_im) >> 1], axis=2)
    where = f"butterfly L = {length}"
    return narrow16(out_re.reshape(-1), where), narrow16(out_im.reshape(-1), where)


def rotate(re, im, length):
    w_re, w_im = TWIDDLES[length]
    w_re = np.tile(w_re, N // length)
    w_im = np.tile(w_im, N // length)
    out_re = (re * w_re - im * w_im + 8192) >> 14
    out_im = (re * w_im + im * w_re + 8192) >> 14
    PEAKS.note_rotator(length, out_re, out_im)
    where = f"rotator L = {length}"
    return narrow16(out_re, where), narrow16(out_im, where)


def fft_stream(re, im):
    """Radix-2^2 SDF arithmetic; returns positions 0 to N-1 (bit-reversed bins)."""
    re = np.asarray(re, dtype=np.int64).copy()
    im = np.asarray(im, dtype=np.int64).copy()
    for length in (512, 128, 32, 8):
        re, im = butterfly(re, im, length, length // 2, False)
        re, im = butterfly(re, im, length, length // 4, True)
        re, im = rotate(re, im, length)
    return butterfly(re, im, 2, 1, False)


BITREV = np.array([int(format(m, "09b")[::-1], 2) for m in range(N)])


def fft_bins(re, im):
    """FFT outputs in natural bin order."""
    pos_re, pos_im = fft_stream(re, im)
    bin_re = np.zeros(N, dtype=np.int64)
    bin_im = np.zeros(N, dtype=np.int64)
    bin_re[BITREV] = pos_re
    bin_im[BITREV] = pos_im
    return bin_re, bin_im


# Record and acquisition

def record_spectrum(samples_i, samples_q, start, frac, window):
    """Spectrum of one record whose first sample is `start` (S)."""
    y_i = apply_window(resample(samples_i, start, frac), window)
    y_q = apply_window(resample(samples_q, start, frac), window)
    return fft_bins(y_i, y_q)


def average(spectra):
    sum_i = np.zeros(N, dtype=np.int64)
    sum_q = np.zeros(N, dtype=np.int64)
    for part_i, part_q in spectra:
        sum_i += part_i
        sum_q += part_q
    assert np.all(np.abs(sum_i) < (1 << 31)) and np.all(np.abs(sum_q) < (1 << 31))
    return sum_i, sum_q


# Readout in ascending frequency: the negative frequencies, bins 256 to 511, come first
READOUT_ORDER = np.concatenate([np.arange(N // 2, N), np.arange(0, N // 2)])


def pack_bin(sum_i, sum_q):
    return ((int(sum_i) & 0xFFFFFFFF) << 32) | (int(sum_q) & 0xFFFFFFFF)


# Trigger acceptance

class Aligner:
    """Acceptance rules 2 to 4 and the holdoff state of the trigger aligner."""

    def __init__(self):
        self.earliest = 0
        self.active = False
        self.last_taken = 0

    def follow(self, samples_taken):
        """Clear the holdoff once the count has passed E + 1,024 since it was last seen."""
        if self.active:
            target = (self.earliest + RING_SAMPLES - self.last_taken) & COUNT_MASK
            moved = (samples_taken - self.last_taken) & COUNT_MASK
            if target <= moved:
                self.active = False
        self.last_taken = samples_taken & COUNT_MASK

    def holdoff_passes(self, count, samples_taken):
        self.follow(samples_taken)
        return (not self.active) or signed_count(count - self.earliest) >= 0

    @staticmethod
    def window_passes(count, depth, samples_taken):
        start = signed_count(count - depth)
        offset = signed_count(samples_taken - start)
        return start >= 1 and WINDOW_LOW <= offset <= WINDOW_HIGH

    @staticmethod
    def queue_passes(queued, acquisition_open):
        """Rule 4, with `queued` the records waiting or being read.

        An acquisition's first record is taken only with the queue empty, so that
        records left by an aborted acquisition at another depth never delay it."""
        if acquisition_open:
            return queued < QUEUE_DEPTH
        return queued == 0

    def accept(self, count, holdoff):
        self.earliest = (count + max(holdoff, MIN_HOLDOFF)) & COUNT_MASK
        self.active = True
