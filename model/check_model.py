#!/usr/bin/env python3
# Checks of the reference model against floating-point references

import math
import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import zfft_model as model  # noqa: E402

# Error of the fixed-point FFT against numpy.fft.fft / 512, in LSB. Nine truncating
# stages add at most one LSB each, and the four rotators add half an LSB of rounding
# and up to two of twiddle quantization at full scale.
FFT_TOLERANCE = 9 + 4 * 2.5

failures = []


def check(condition, text):
    print(("pass  " if condition else "FAIL  ") + text, flush=True)
    if not condition:
        failures.append(text)


def fixed_fft(values):
    re, im = model.fft_bins(np.round(values.real).astype(np.int64),
                            np.round(values.imag).astype(np.int64))
    return re + 1j * im


# FFT against numpy on tones

n = np.arange(model.N)
for bin_number, amplitude in ((0, 30000), (1, 30000), (37, 20000), (255, 32000), (256, 30000),
                              (300, 1000), (511, 25000)):
    tone = np.round(amplitude * np.exp(2j * np.pi * bin_number * n / model.N))
    result = fixed_fft(tone)
    reference = np.fft.fft(tone) / model.N
    error = np.max(np.abs(result - reference))
    peak = int(np.argmax(np.abs(result)))
    check(peak == bin_number and error <= FFT_TOLERANCE,
          f"tone in bin {bin_number}, amplitude {amplitude}: peak in bin {peak},"
          f" largest error {error:.2f} LSB")

off_bin = np.round(20000 * np.exp(2j * np.pi * 37.3 * n / model.N))
error = np.max(np.abs(fixed_fft(off_bin) - np.fft.fft(off_bin) / model.N))
check(error <= FFT_TOLERANCE, f"tone between bins 37 and 38: largest error {error:.2f} LSB")

rng = np.random.default_rng(5)
worst = 0.0
for _ in range(40):
    noise = rng.integers(-23000, 23000, model.N) + 1j * rng.integers(-23000, 23000, model.N)
    worst = max(worst, np.max(np.abs(fixed_fft(noise) - np.fft.fft(noise) / model.N)))
check(worst <= FFT_TOLERANCE, f"40 random records: largest error {worst:.2f} LSB")

# FFT inputs at the resampler's bound in both parts stay within 16 bits
RESAMPLER_BOUND = 20481
model.PEAKS.clear()
for _ in range(200):
    signs = rng.integers(0, 2, (2, model.N)) * 2 - 1
    model.fft_bins(RESAMPLER_BOUND * signs[0], RESAMPLER_BOUND * signs[1])
angle = 2 * np.pi * np.arange(model.N) / model.N
for bin_number in (1, 64, 255):
    clipped = np.round(1.41 * RESAMPLER_BOUND * np.exp(1j * bin_number * angle))
    model.fft_bins(clipped.real.clip(-RESAMPLER_BOUND, RESAMPLER_BOUND).astype(np.int64),
                   clipped.imag.clip(-RESAMPLER_BOUND, RESAMPLER_BOUND).astype(np.int64))
peaks = ", ".join(f"L = {length}: {peak}" for length, peak in sorted(model.PEAKS.rotator.items()))
check(model.PEAKS.largest() <= 32767,
      f"corner and clipped-tone records at +-{RESAMPLER_BOUND} keep 16 bits; rotator peaks {peaks}")

# The bound check must refuse a rotator input at full scale in both parts
try:
    model.rotate(np.full(model.N, -32768), np.full(model.N, -32768), 8)
    refused = False
except AssertionError:
    refused = True
check(refused, "a rotator input of (-32768, -32768) is refused as leaving 16 bits")

# Bit order and twiddles

check(all(model.BITREV[model.BITREV[m]] == m for m in range(model.N)), "bit reversal is its own inverse")
for length in (512, 128, 32, 8):
    quarter = length // 4
    exponents = {n3 * (k1 + 2 * k2) for n3 in range(quarter) for k1 in (0, 1) for k2 in (0, 1)}
    near_half = [e for e in exponents
                 if abs((16384 * math.cos(2 * math.pi * e / length)) % 1 - 0.5) < 1e-6]
    symmetric = all(model.twiddle(e, length) == (model.twiddle(length // 4 - e, length)[1] * -1,
                                                 model.twiddle(length // 4 - e, length)[0] * -1)
                    for e in range(0, length // 4 + 1))
    check(max(exponents) == {512: 381, 128: 93, 32: 21, 8: 3}[length] and not near_half
          and symmetric,
          f"twiddles for L = {length}: largest exponent {max(exponents)}, octant symmetry holds")

# Resampler against cubic Lagrange interpolation

x = rng.integers(-12000, 12000, model.N + 3)
for frac in (0, 1, 64, 128, 200, 255):
    fixed = model.resample(x, 1, frac)
    t = frac / 256.0
    m = np.arange(model.N)
    xm1, x0, x1, x2 = x[m], x[m + 1], x[m + 2], x[m + 3]
    exact = (-t * (t - 1) * (t - 2) / 12 * xm1 + (t + 1) * (t - 1) * (t - 2) / 4 * x0
             - (t + 1) * t * (t - 2) / 4 * x1 + (t + 1) * t * (t - 1) / 12 * x2)
    error = np.max(np.abs(fixed - exact))
    check(error <= 1.25 and (frac != 0 or np.array_equal(fixed, x0 >> 1)),
          f"resampler at f = {frac}: largest error {error:.2f} LSB against half the Lagrange value")

# Resampler bound over every full-scale sign pattern and fraction
def full_scale_taps(pattern):
    taps = np.zeros(model.N + 3, dtype=np.int64)
    taps[:4] = [32767 if pattern >> bit & 1 else -32768 for bit in range(4)]
    return taps


largest = 0
for pattern in range(16):
    for frac in range(256):
        largest = max(largest, abs(int(model.resample(full_scale_taps(pattern), 1, frac)[0])))
overshoot = model.resample(full_scale_taps(0b0110), 1, 128)[:1]
check(largest <= RESAMPLER_BOUND and overshoot[0] == 20479,
      f"resampler at full scale: largest output {largest}, (-32768, 32767, 32767, -32768)"
      f" at f = 128 gives {overshoot[0]}")

# Window rounding

y = np.array([-32768, -1, 0, 1, 32767])
check(np.array_equal(model.apply_window(y, np.full(5, 65535)), np.array([-32767, -1, 0, 1, 32767]))
      and np.array_equal(model.apply_window(y, np.full(5, 32768)), np.array([-16384, 0, 0, 1, 16384])),
      "window rounding at full scale and at one half")

# Acceptance rules 2 to 4

aligner = model.Aligner()
check(not model.Aligner.window_passes(0, 0, 100), "S = 0 refused")
check(model.Aligner.window_passes(1, 0, 100), "S = 1 taken")
check(model.Aligner.window_passes(5000 - 1000 + 999, 999, 5000)
      and not model.Aligner.window_passes(5000 - 1001 + 999, 999, 5000), "r = 1,000 taken, 1,001 refused")
check(model.Aligner.window_passes(5512, 0, 5000)
      and not model.Aligner.window_passes(5513, 0, 5000), "r = -512 taken, -513 refused")
check(model.Aligner.queue_passes(3, True) and not model.Aligner.queue_passes(4, True),
      "rule 4 within an acquisition: three records queued taken, four refused")
check(model.Aligner.queue_passes(0, False) and not model.Aligner.queue_passes(1, False),
      "rule 4 for a first record: empty queue taken, one record queued refused")
aligner.follow(1100)
aligner.accept(1000, 10)
check(not aligner.holdoff_passes(1255, 1300) and aligner.holdoff_passes(1256, 1300),
      "holdoff below 256 acts as 256")
for idle in ((1 << 47) + 5000, (1 << 48) - 300, (1 << 48) + 3000):
    aligner.accept(1000, 10)
    aligner.follow(1100 + idle // 2)
    check(aligner.holdoff_passes(1000 + idle, 1000 + idle + 1),
          f"no turnover after {idle} samples without an accept")

print(f"{len(failures)} of the model checks failed" if failures else "all model checks passed")
sys.exit(1 if failures else 0)
