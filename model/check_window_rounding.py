#!/usr/bin/env python3
# Window multiplier with one partial-product bit forced

import argparse
import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

parser = argparse.ArgumentParser(description="Compare the window product with and without one register bit "
                                 "of multiplier_16x16 forced, over every sample and coefficient.")
parser.add_argument("--register", choices=("low", "high"), default="low")
parser.add_argument("--bit", type=int, default=2)
parser.add_argument("--value", type=int, choices=(0, 1), default=1)
arguments = parser.parse_args()
if not 0 <= arguments.bit < 24:
    sys.exit("check_window_rounding: --bit must be 0 to 23")


def to_signed(values, width):
    values = values & ((1 << width) - 1)
    return values - ((values >> (width - 1)) << width)


def force(values):
    mask = 1 << arguments.bit
    pattern = values & 0xFFFFFF
    pattern = pattern | mask if arguments.value else pattern & ~mask
    return to_signed(pattern, 24)


samples = np.arange(-32768, 32768, dtype=np.int64)
name = f"{arguments.register}[{arguments.bit}] stuck at {arguments.value}"
print(f"check_window_rounding: {name}, {samples.size} samples by 65536 coefficients", flush=True)

# Form every partial product once, for a coefficient byte by a sample
partial = np.arange(256, dtype=np.int64)[:, None] * samples[None, :]
if np.any(to_signed(partial, 24) != partial):
    sys.exit("check_window_rounding: FAIL, a partial product leaves its 24-bit register")
forced = force(partial)

# Walk the high byte, with every low byte at once
low = forced if arguments.register == "low" else partial
good = np.empty_like(partial)
bad = np.empty_like(partial)
changed = 0
first = None
for coefficient_high in range(256):
    high = partial[coefficient_high]
    upper = force(high) if arguments.register == "high" else high
    np.add(((high << 8) + 32768)[None, :], partial, out=good)
    np.add(((upper << 8) + 32768)[None, :], low, out=bad)
    np.right_shift(good, 16, out=good)
    np.right_shift(bad, 16, out=bad)

    # The unforced product must fit in 16 bits
    if good.min() < -32768 or good.max() > 32767:
        sys.exit(f"check_window_rounding: FAIL, a product leaves 16 bits, high byte {coefficient_high}")

    np.bitwise_xor(good, bad, out=bad)
    np.bitwise_and(bad, 0xFFFF, out=bad)
    differ = np.flatnonzero(bad)
    if differ.size:
        changed = int(differ.size)
        row, column = divmod(int(differ[0]), samples.size)
        value = int(good[row, column])
        first = (int(samples[column]), (coefficient_high << 8) | row, value,
                 int(to_signed(np.int64(value ^ int(bad[row, column])), 16)))
        break
    if coefficient_high % 32 == 31:
        print(f"check_window_rounding: coefficients up to {(coefficient_high << 8) | 255} done, "
              f"{changed} products changed", flush=True)

if changed:
    sample, coefficient, good_value, bad_value = first
    print(f"check_window_rounding: FAIL, {name} changes {changed} products of coefficients "
          f"{coefficient & 0xFF00} to {coefficient | 0xFF}, first y = {sample}, w = {coefficient}: "
          f"{good_value} becomes {bad_value}")
    sys.exit(1)
print(f"check_window_rounding: PASS, {name} changes no product")
