import math
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from vpc_model import (CTRL, GROUP_BEATS, LINE_EN, LINES, POWER_FLOOR, RESET_SET, SEED, TONE_BEATS,
                       config_data, join_word, newton, reciprocal, run_stream, split_word, tone_coefficients)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Two LSB of Q1.14. The a(i,j) rounding and the reciprocal's last bit both feed the square, and
# random tones stay within about 1.3 LSB.
TOLERANCE = 2 / 16384

rng = np.random.default_rng(7)


def random_tone(off=0.05):
    magnitude = rng.uniform(0.5, 0.95, LINES)
    phase = rng.uniform(0, 2 * np.pi, LINES)
    h = rng.uniform(-off, off, (LINES, LINES)) + 1j * rng.uniform(-off, off, (LINES, LINES))
    np.fill_diagonal(h, magnitude * np.exp(1j * phase))
    real = np.clip(np.floor(h.real * 32768 + 0.5), -32768, 32767).astype(int)
    imag = np.clip(np.floor(h.imag * 32768 + 0.5), -32768, 32767).astype(int)
    return [[(int(real[i, j]), int(imag[i, j])) for j in range(LINES)] for i in range(LINES)]


def float_reference(tone, mask):
    h = np.array([[complex(*entry) for entry in row] for row in tone]) / 32768
    diagonal = np.diag(h)
    a = -(h - np.diag(diagonal)) / diagonal[:, None]
    enabled = np.array([(mask >> line) & 1 for line in range(LINES)], dtype=bool)
    a[~enabled, :] = 0
    a[:, ~enabled] = 0
    return np.eye(LINES) + a + a @ a


def fixed_result(words):
    return np.array([complex(*split_word(word)) for word in words]).reshape(LINES, LINES) / 16384


# ARITHMETIC AGAINST FLOATING POINT

worst = 0.0
for trial in range(40):
    mask = 0xFFFF if trial % 4 else int(rng.integers(0, 0x10000))
    tone = random_tone()
    error = fixed_result(tone_coefficients(tone, mask, 0x0040)) - float_reference(tone, mask)
    worst = max(worst, np.max(np.abs(error.real)), np.max(np.abs(error.imag)))
assert worst <= TOLERANCE, f"fixed point off by {worst * 16384:.2f} LSB"
print(f"arithmetic: worst error {worst * 16384:.2f} LSB over 40 tones")

# SEED TABLE

for index, value in ((0, 130816), (1, 130308), (128, 87268), (255, 65600)):
    assert SEED[index] == value, f"SEED[{index}] = {SEED[index]}"
for index in (0, 17, 64, 127, 200, 255):
    assert SEED[index] == math.floor(2 ** 16 * 512 / (256.5 + index) + 0.5)

table = {}
with open(os.path.join(ROOT, "rtl", "vpc_recip_seed.sv")) as handle:
    for line in handle:
        match = re.match(r"\s*8'h([0-9a-f]{2}): seed = 17'h([0-9a-f]{5});", line)
        if match:
            table[int(match.group(1), 16)] = int(match.group(2), 16)
assert len(table) == 256, "seed table incomplete"
assert all(table[index] == SEED[index] for index in range(256)), "seed table differs from the model"
print("seed: table matches the formula")

# RECIPROCAL OVER EVERY INPUT

# The exact 2/x is clipped to the 17-bit range, because x = 0x8000 gives exactly 2.
worst = max(abs(newton(x) - min(2 ** 32 / x, 0x1FFFF)) for x in range(0x8000, 0x10000))
assert worst <= 1.5, f"reciprocal off by {worst:.2f} LSB"
print(f"reciprocal: worst error {worst:.2f} LSB of Q1.16")

# DIAGONALS THAT ROUND TO ONE
# Every diagonal whose normalized magnitude rounds to x = 0x10000 must clamp to 0xFFFF and still give the
# reciprocal, so c * h(i,i) stays within 2^-14 of one. The scale c is (cr + j ci) * 2^-(p + 2) in units of h.

rounding = 0
worst = 0.0
for hr in range(32768):
    for p in range(14, 31):
        top = 1 << (p + 1)
        low = top - (top >> 17) - hr * hr
        high = top - 1 - hr * hr
        if high < 0:
            continue
        hi = 0 if low <= 0 else math.isqrt(low - 1) + 1
        while hi * hi <= high and hi < 32768:
            d2 = hr * hr + hi * hi
            assert d2.bit_length() - 1 == p and (d2 << (31 - p)) + (1 << 15) >> 16 == 0x10000
            for real, imag in ((hr, hi), (-hr, hi), (hr, -hi), (-hr, -hi)):
                cr, ci, shift = reciprocal(real, imag, 0)
                assert shift == p
                worst = max(worst, abs(complex(cr, ci) * complex(real, imag) / 2 ** (p + 2) - 1))
            rounding += 1
            hi += 1
assert rounding > 10000, f"only {rounding} diagonals round to one"
assert worst <= 2 ** -14, f"rounded-up diagonals off by {worst * 2 ** 16:.2f} in 2^-16"

tone = random_tone()
for i in range(LINES):
    tone[i][i] = ((32767, 250), (-250, 32767), (23170, -136), (-16383, -176))[i % 4]
error = fixed_result(tone_coefficients(tone, 0xFFFF, 0x0040)) - float_reference(tone, 0xFFFF)
assert max(np.max(np.abs(error.real)), np.max(np.abs(error.imag))) <= TOLERANCE, "tone with rounded-up diagonals"
print(f"rounding: {rounding} diagonals round up to one, worst scale error {worst * 2 ** 16:.2f} in 2^-16")

# STREAM RULES

tones = [random_tone() for _ in range(4)]
words = [[join_word(*tone[n // LINES][n % LINES]) for n in range(TONE_BEATS)] for tone in tones]
group_words = [words[0] + words[1], words[2] + words[3]]


def expected(index, mask=0xFFFF, floor=0x0040):
    return tone_coefficients(tones[2 * index], mask, floor) + tone_coefficients(tones[2 * index + 1], mask, floor)


def group(number, index, count=GROUP_BEATS, first=1):
    return [(0, first if n == 0 else 0, number, group_words[index][n]) for n in range(count)]


def config(address, value, good=True):
    return [(1, 0, 0, config_data(address, value, good))]


# aborts and drops
beats = group(1, 0, 50, first=0) + group(2, 1, 100) + group(3, 0, 256) + group(4, 1, 511) + group(5, 0)
beats += group(6, 1, 300, first=0) + group(7, 1)
released, errors = run_stream(beats)
assert [number for number, _ in released] == [5, 7], "abort or drop rule broken"
assert released[0][1] == expected(0) and released[1][1] == expected(1), "dropped beats reached a group"
assert errors == 0

# configuration word with in_first set and an unused address
beats = group(1, 0, 10) + [(1, 1, 9, config_data(LINE_EN, 0x00FF))] + group(1, 0, GROUP_BEATS)[10:]
beats += [(1, 0, 0, config_data(3, 0x1234, False))] + group(2, 1)
released, errors = run_stream(beats)
assert [number for number, _ in released] == [1, 2] and errors == 0
assert released[0][1] == expected(0) and released[1][1] == expected(1, 0x00FF)

# parity with hold
beats = config(LINE_EN, 0x00FF) + group(1, 0) + config(CTRL, 0x0001)
beats += config(POWER_FLOOR, 0x0100, False) + group(2, 1)
beats += config(POWER_FLOOR, 0x0100) + group(3, 0)
beats += config(CTRL, 0x0000) + group(4, 1)
released, errors = run_stream(beats)
assert errors == 1, f"{errors} parity errors"
assert released[0][1] == expected(0, 0x00FF)
assert released[1][1] == expected(1, *RESET_SET), "error group under HOLD did not take the reset values"
assert released[2][1] == expected(0, 0x00FF), "error changed the held working set"
assert released[3][1] == expected(1, 0x00FF, 0x0100)

# parity without hold, unstored control bits
beats = config(CTRL, 0x0002) + config(LINE_EN, 0x0F0F, False) + group(1, 0) + group(2, 1)
beats += config(LINE_EN, 0x0F0F) + group(3, 0)
released, errors = run_stream(beats)
assert errors == 2
assert released[0][1] == expected(0, *RESET_SET), "error before the first correct start"
assert released[1][1] == expected(1, *RESET_SET)
assert released[2][1] == expected(0, 0x0F0F)

# Errors without hold give their groups the reset values, and a held start after them still finds the set
# that an abandoned group loaded.
beats = config(LINE_EN, 0x3C3C) + config(POWER_FLOOR, 0x0200) + group(1, 0, 100)
beats += config(LINE_EN, 0x0FF0, False) + group(2, 1) + group(3, 0)
beats += config(CTRL, 0x0001) + config(LINE_EN, 0x0FF0) + group(4, 1)
beats += config(CTRL, 0x0000) + group(5, 0)
released, errors = run_stream(beats)
assert [number for number, _ in released] == [2, 3, 4, 5] and errors == 2
assert released[0][1] == expected(1, *RESET_SET), "error without hold did not take the reset values"
assert released[1][1] == expected(0, *RESET_SET)
assert released[2][1] == expected(1, 0x3C3C, 0x0200), "errors changed the working set"
assert released[3][1] == expected(0, 0x0FF0, 0x0200)

beats = [(1, 0, 0, (CTRL << 30) | (1 << 16) | 0x0003)] + group(1, 0)
released, errors = run_stream(beats)
assert errors == 1, "unstored control bits not in the parity"

print("stream: abort, drop and parity rules hold")
