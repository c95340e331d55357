#!/usr/bin/env python3
# ===========================================================================
# inversion_ref.py
# Inversion vectors computed from the integer rules
# ===========================================================================
"""Writes the stimulus and the expected output of the inversion testbench.

Each stimulus line holds the input side, the ordered item and the SRAM word.
Each expectation line holds the side, the outcome and the calibrated item.
The chain is written directly from the integer steps of the specification,
without reference to the RTL or the bit-exact model."""

import argparse
import math
import random

ENERGY_LIMIT = 1048575

OUTCOME_PASS = 0
OUTCOME_MISMATCH = 1
OUTCOME_MASKED = 2
OUTCOME_BELOW = 3

FLAG_MISMATCH = 1 << 5


# ---------------------------------------------------------------------------
# Integer rules
# ---------------------------------------------------------------------------
def crc8(value, bits):
    crc = 0
    for position in range(bits - 1, -1, -1):
        feedback = ((crc >> 7) ^ (value >> position)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def pack_word(address, mask, b, at, k, r, check=None):
    if check is None:
        check = crc8(address, 19)
    return (check << 64) | (mask << 63) | (b << 47) | (at << 35) | (k << 18) | r


def invert(tot, b, at, k, r):
    u = 256 * tot - 4 * b
    d = u - 4 * at
    s = d * d + 1024 * k
    root = math.isqrt(s)
    n = max(0, u + 4 * at + root)
    energy = (n * r + (1 << 17)) >> 18
    return min(energy, ENERGY_LIMIT)


def calibrate(chip, item, word, threshold):
    marker, flags, col, row, time, tot = item
    if marker:
        return OUTCOME_PASS, (1, flags, col, row, time, 0)
    address = (chip << 16) | (row << 8) | col
    if (word >> 64) != crc8(address, 19):
        return OUTCOME_MISMATCH, (0, flags | FLAG_MISMATCH, col, row, time, 0)
    if (word >> 63) & 1:
        return OUTCOME_MASKED, None
    b = (word >> 47) & 0xFFFF
    at = (word >> 35) & 0xFFF
    k = (word >> 18) & 0x1FFFF
    r = word & 0x3FFFF
    energy = invert(tot, b, at, k, r)
    if energy < threshold:
        return OUTCOME_BELOW, None
    return OUTCOME_PASS, (0, flags, col, row, time, energy)


def item_bits(item):
    marker, flags, col, row, time, tot = item
    return (marker << 72) | (flags << 64) | (col << 56) | (row << 48) | (time << 12) | tot


def cal_bits(cal):
    marker, flags, col, row, time, energy = cal
    return (marker << 80) | (flags << 72) | (col << 64) | (row << 56) | (time << 20) | energy


# ---------------------------------------------------------------------------
# Hand-worked pixels
# ---------------------------------------------------------------------------
# Surrogate parameters a (ticks/keV), b (ticks), c (ticks keV), t (keV) are
# turned into the stored fields b, at, 4ac and 1/(2a) by rounding, and a ToT
# is taken from the surrogate at a chosen energy. The first pixel was worked
# by hand: tot 14 gives U -1536, D -2688, S 66,207,744, R 8,136, N 7,752 and
# E 2,584 (10.09 keV).
HAND_PIXELS = [
    # a,    b,     c,      t,    energy keV, expected E or None
    (1.5, 20.0, 150.0, 3.0, 10.0, 2584),
    (1.5, 20.0, 150.0, 3.0, 60.0, None),
    (0.8, 35.5, 42.0, 1.2, 5.0, None),
    (2.3, 12.25, 30.0, 4.0, 120.0, None),
    (0.6, 900.0, 800.0, 0.5, 400.0, None),
    (3.9, 1.0, 5.0, 0.1, 2.0, None),
]


def hand_fields(a, b, c, t):
    return (round(b * 64), round(a * t * 64), round(4 * a * c * 64), round(262144 / (2 * a)))


def surrogate_tot(a, b, c, t, energy):
    return max(0, min(4095, round(a * energy + b - c / (energy - t))))


# ---------------------------------------------------------------------------
# Case list
# ---------------------------------------------------------------------------
def build_cases(first_chip, count, seed):
    rng = random.Random(seed)
    thresholds = [512, 1900]
    cases = []

    def hit(side, col, row, tot, word, flags=0, time=None):
        if time is None:
            time = rng.getrandbits(36)
        cases.append((side, (0, flags, col, row, time, tot), word))

    def address(side, col, row):
        return ((first_chip + side) << 16) | (row << 8) | col

    # Hand-worked pixels on both sides
    for index, (a, b, c, t, energy, expected) in enumerate(HAND_PIXELS):
        fb, fat, fk, fr = hand_fields(a, b, c, t)
        tot = surrogate_tot(a, b, c, t, energy)
        result = invert(tot, fb, fat, fk, fr)
        if expected is not None and result != expected:
            raise SystemExit(f"hand-worked pixel {index}: program gives {result}, hand gives {expected}")
        if abs(result / 256 - energy) > 0.02 * energy + 1:
            raise SystemExit(f"hand-worked pixel {index}: {result / 256:.3f} keV against {energy} keV")
        for side in (0, 1):
            col, row = 10 + index, 200 - index
            hit(side, col, row, tot, pack_word(address(side, col, row), 0, fb, fat, fk, fr), flags=index)

    # Extremes of every field
    extremes = [
        (4095, 0, 0, 0x1FFFF, 0x3FFFF),
        (4095, 0, 0xFFF, 0x1FFFF, 0x3FFFF),
        (0, 0xFFFF, 0xFFF, 0x1FFFF, 0x3FFFF),
        (0, 0xFFFF, 0, 0, 0x3FFFF),
        (0, 0, 0, 0, 0x3FFFF),
        (1, 0, 0, 0, 1),
        (4095, 0xFFFF, 0xFFF, 0, 0x3FFFF),
        (2048, 0x8000, 0x800, 0x10000, 0x20000),
    ]
    for index, (tot, b, at, k, r) in enumerate(extremes):
        side = index & 1
        col, row = (index * 37) & 0xFF, (index * 91) & 0xFF
        hit(side, col, row, tot, pack_word(address(side, col, row), 0, b, at, k, r))

    # Mask, mismatch and threshold edges
    for side in (0, 1):
        col, row = 0, 0
        hit(side, col, row, 300, pack_word(address(side, col, row), 1, 1280, 288, 57600, 87381))
        col, row = 255, 255
        good = pack_word(address(side, col, row), 0, 1280, 288, 57600, 87381)
        hit(side, col, row, 300, good ^ (1 << 64))
        hit(side, col, row, 300, pack_word(address(side, col, row), 1, 0, 0, 0, 0) ^ (0x80 << 64))
        hit(side, col, row, 300, pack_word(address(1 - side, col, row), 0, 1280, 288, 57600, 87381))
        col, row = 17, 4
        fb, fat, fk, fr = hand_fields(1.5, 20.0, 150.0, 3.0)
        for tot in range(0, 40):
            hit(side, col, row, tot, pack_word(address(side, col, row), 0, fb, fat, fk, fr))

    # Markers between hits
    for side in (0, 1):
        for _ in range(4):
            cases.append((side, (1, rng.getrandbits(8), rng.getrandbits(8), rng.getrandbits(8),
                                 rng.getrandbits(36), rng.getrandbits(12)), rng.getrandbits(72)))

    # Random pixels
    while len(cases) < count:
        side = rng.getrandbits(1)
        col, row = rng.getrandbits(8), rng.getrandbits(8)
        pick = rng.random()
        if pick < 0.04:
            cases.append((side, (1, rng.getrandbits(8), col, row, rng.getrandbits(36),
                                 rng.getrandbits(12)), rng.getrandbits(72)))
            continue
        mask = 1 if pick < 0.08 else 0
        word = pack_word(address(side, col, row), mask, rng.getrandbits(16), rng.getrandbits(12),
                         rng.getrandbits(17), rng.getrandbits(18))
        if pick > 0.96:
            word ^= 1 << (64 + rng.randrange(8))
        hit(side, col, row, rng.getrandbits(12), word, flags=rng.getrandbits(8) & ~FLAG_MISMATCH)

    return cases, thresholds


# ---------------------------------------------------------------------------
# Output files
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--first-chip", type=int, default=2)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--expected", required=True)
    parser.add_argument("--thresholds", required=True)
    args = parser.parse_args()

    cases, thresholds = build_cases(args.first_chip, args.count, args.seed)
    tally = [0, 0, 0, 0]
    with open(args.stimulus, "w") as stimulus, open(args.expected, "w") as expected:
        for side, item, word in cases:
            outcome, cal = calibrate(args.first_chip + side, item, word, thresholds[side])
            tally[outcome] += 1
            stimulus.write(f"{side:01x}{item_bits(item):019x}{word:018x}\n")
            cal_value = cal_bits(cal) if cal is not None else 0
            expected.write(f"{side:01x}{outcome:01x}{cal_value:021x}\n")
    with open(args.thresholds, "w") as handle:
        handle.write(f"{thresholds[0]:05x}\n{thresholds[1]:05x}\n")
    print(f"inversion_ref: {len(cases)} items, passed {tally[0]}, mismatch {tally[1]}, "
          f"masked {tally[2]}, below threshold {tally[3]}")


if __name__ == "__main__":
    main()
