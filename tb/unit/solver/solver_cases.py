#!/usr/bin/env python3
# ===========================================================================
# solver_cases.py
# Feature solver jobs and expected records
# ===========================================================================
"""Builds solver jobs from pixel lists, computes each record from the
feature rules with unbounded integers, and writes jobs.hex and records.hex
for tb_feature_solver.v. The hand-worked clusters also carry values worked
out by hand, which are checked here before anything is written.

Usage: solver_cases.py OUTDIR [RANDOM_COUNT]"""

import math
import os
import random
import sys

ENERGY_LIMIT = 16777215
FLAG_O = 6


def fl(numerator, denominator):
    return numerator // denominator


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


ARC = [round(32768 * math.atan(2.0 ** -i) / math.pi) for i in range(16)]


def cordic_angle(x, y):
    x = wrap(x, 40)
    y = wrap(y, 40)
    if x == 0 and y == 0:
        return 0
    z = 0
    if x < 0 and y >= 0:
        x, y, z = y, -x, 16384
    elif x < 0:
        x, y, z = -y, x, -16384
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ARC[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ARC[i]
        x = wrap(x, 40)
        y = wrap(y, 40)
    return ((z % 65536) >> 6) % 1024


def sums_of(pixels):
    """pixels: list of (col, row, energy in u12.8 keV); the first is the
    origin of the sums."""
    col0, row0, _ = pixels[0]
    s = dict(s0=0, sx=0, sy=0, sxx=0, syy=0, sxy=0)
    for col, row, energy in pixels:
        x = col - col0
        y = row - row0
        s["s0"] += energy
        s["sx"] += energy * x
        s["sy"] += energy * y
        s["sxx"] += energy * x * x
        s["syy"] += energy * y * y
        s["sxy"] += energy * x * y
    s["col0"] = col0
    s["row0"] = row0
    return s


def features(s):
    """Every step of the feature rules, in order."""
    out = {}
    centre_x = 256 * s["col0"] + 128
    centre_y = 256 * s["row0"] + 128
    s0 = s["s0"]
    if s0 == 0:
        out.update(x=centre_x & 0xFFFF, y=centre_y & 0xFFFF, energy=0, major=0, minor=0,
                   angle=0, saturated=False)
        return out
    cx = fl(65536 * s["sx"], s0)
    cy = fl(65536 * s["sy"], s0)
    qxx = fl(65536 * s["sxx"], s0)
    qyy = fl(65536 * s["syy"], s0)
    qxy = fl(65536 * s["sxy"], s0)
    vxx = max(0, qxx - fl(cx * cx, 65536))
    vyy = max(0, qyy - fl(cy * cy, 65536))
    vxy = qxy - fl(cx * cy, 65536)
    big_x = vxx - vyy
    big_y = 2 * vxy
    m = vxx + vyy
    rr = math.isqrt(fl(big_x * big_x, 4) + vxy * vxy)
    l1 = fl(m, 2) + rr
    l2 = max(0, fl(m, 2) - rr)
    major = min(4095, math.isqrt(l1) >> 4)
    minor = min(4095, math.isqrt(l2) >> 4)
    angle = cordic_angle(big_x, big_y)
    x = centre_x + fl(cx + 128, 256)
    y = centre_y + fl(cy + 128, 256)
    energy = fl(s0 + 2, 4)
    saturated = energy > ENERGY_LIMIT
    # widths the solver's data path is built for
    bounds = [(abs(cx), 1 << 24), (abs(cy), 1 << 24), (qxx + 1, 1 << 32), (qyy + 1, 1 << 32),
              (abs(qxy), 1 << 32), (vxx, 1 << 30), (vyy, 1 << 30), (abs(vxy), 1 << 30),
              (rr, 1 << 31), (l1, 1 << 32), (math.isqrt(l1), 1 << 16)]
    for value, limit in bounds:
        assert 0 <= value < limit, "a feature step leaves the width the solver holds"
    out.update(cx=cx, cy=cy, vxx=vxx, vyy=vyy, vxy=vxy, rr=rr, l1=l1, l2=l2,
               x=x & 0xFFFF, y=y & 0xFFFF, energy=min(energy, ENERGY_LIMIT),
               major=major, minor=minor, angle=angle, saturated=saturated)
    return out


def field(value, bits):
    return value & ((1 << bits) - 1)


def job_word(chip, event, flags, count, first, s):
    clu = (field(flags, 8) << 318) | (field(count, 11) << 307) | (s["col0"] << 299) | \
          (s["row0"] << 291) | (field(first, 36) << 255) | (field(s["s0"], 31) << 224) | \
          (field(s["sx"], 40) << 184) | (field(s["sy"], 40) << 144) | \
          (field(s["sxx"], 48) << 96) | (field(s["syy"], 48) << 48) | field(s["sxy"], 48)
    return (chip << 337) | (field(event, 11) << 326) | clu


def record_word(chip, event, flags, count, first, f):
    flags = flags | ((1 << FLAG_O) if f["saturated"] else 0)
    return (chip << 156) | (field(flags, 8) << 148) | (field(count, 11) << 137) | \
           (f["x"] << 121) | (f["y"] << 105) | (f["energy"] << 81) | (field(first, 36) << 45) | \
           (f["major"] << 33) | (f["minor"] << 21) | (f["angle"] << 11) | field(event, 11)


# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------
KEV = 256


def hand_worked():
    """Named clusters with the values worked out by hand for the simple
    fields. A None leaves the field to the rules alone."""
    cases = []
    # one pixel at (10, 20), 5 keV: centre of the pixel, energy 5 x 64
    cases.append(("one pixel", [(10, 20, 5 * KEV)],
                  dict(x=10 * 256 + 128, y=20 * 256 + 128, energy=320, major=0, minor=0, angle=0)))
    # two equal pixels side by side: centroid on the shared edge, variance
    # 1/4 along x, so l1 = 1/4 pixel^2 and major = sqrt(1/4) = 0.5 = 8/16
    cases.append(("two pixels", [(10, 20, 4 * KEV), (11, 20, 4 * KEV)],
                  dict(x=11 * 256, y=20 * 256 + 128, energy=512, major=8, minor=0, angle=None)))
    # L shape of three equal pixels: centroid at (1/3, 1/3) from the corner,
    # vxx = vyy = 2/9, vxy = -1/9, major axis along the anti-diagonal
    cases.append(("L shape", [(10, 20, 3 * KEV), (11, 20, 3 * KEV), (10, 21, 3 * KEV)],
                  dict(x=10 * 256 + 128 + 85, y=20 * 256 + 128 + 85, energy=576, major=None,
                       minor=None, angle=None)))
    # 45-degree line of four pixels: angle pi/4, which is 256 of pi/1024
    cases.append(("45-degree line", [(10 + i, 10 + i, 2 * KEV) for i in range(4)],
                  dict(x=11 * 256 + 256, y=11 * 256 + 256, energy=512, major=None, minor=0,
                       angle=256)))
    # vertical line of three pixels: angle pi/2 (512), variance 2/3 along y
    cases.append(("vertical line", [(50, 60 + i, 6 * KEV) for i in range(3)],
                  dict(x=50 * 256 + 128, y=61 * 256 + 128, energy=1152, major=13, minor=0,
                       angle=512)))
    # anti-diagonal, negative Sxy: angle 3 pi/4 (768)
    cases.append(("negative Sxy", [(20, 10, KEV), (19, 11, KEV), (18, 12, KEV)],
                  dict(x=19 * 256 + 128, y=11 * 256 + 128, energy=192, major=None, minor=0,
                       angle=768)))
    # origin at the right end: negative Sx and floor division of negatives
    cases.append(("negative Sx", [(200, 100, 7 * KEV), (199, 100, 3 * KEV), (198, 101, 2 * KEV)],
                  dict(x=None, y=None, energy=None, major=None, minor=None, angle=None)))
    # no energy: the first pixel's centre and every other feature zero
    cases.append(("zero energy", [(0, 255, 0), (1, 255, 0)],
                  dict(x=128, y=255 * 256 + 128, energy=0, major=0, minor=0, angle=0)))
    # energy past the record's limit sets the saturation flag
    cases.append(("saturated energy", [(5 + i, 200, (1 << 20) - 1) for i in range(100)],
                  dict(x=None, y=None, energy=ENERGY_LIMIT, major=None, minor=0, angle=None)))
    # corner pixels of the chip
    cases.append(("chip corner", [(255, 255, 9 * KEV), (254, 255, KEV), (255, 254, KEV)],
                  dict(x=None, y=None, energy=704, major=None, minor=None, angle=None)))
    # the widest spread a cluster can have: all of the energy at the two
    # ends of a row, of the chip's diagonal or of its anti-diagonal, with
    # the origin at either end and with the largest S0 the sums can hold
    top = (1 << 20) - 1
    cases.append(("widest row", [(0, 9, top), (255, 9, top)],
                  dict(x=127 * 256 + 256, y=9 * 256 + 128, energy=None, major=None, minor=0, angle=0)))
    cases.append(("widest row reversed", [(255, 9, top), (0, 9, top)],
                  dict(x=127 * 256 + 256, y=9 * 256 + 128, energy=None, major=None, minor=0, angle=0)))
    cases.append(("widest diagonal", [(0, 0, top), (255, 255, top)],
                  dict(x=None, y=None, energy=None, major=None, minor=0, angle=256)))
    cases.append(("widest anti-diagonal", [(0, 255, top), (255, 0, top)],
                  dict(x=None, y=None, energy=None, major=None, minor=0, angle=768)))
    cases.append(("largest sums", [(0, 0, top) if n % 2 else (255, 255, top) for n in range(2047)],
                  dict(x=None, y=None, energy=None, major=None, minor=0, angle=256)))
    return cases


def random_track(rng):
    """A random walk of 2 to 600 pixels, or a photon blob."""
    length = rng.choice([2, 3, 4, 6, 9, 20, 60, 200, 600])
    col = rng.randrange(256)
    row = rng.randrange(256)
    pixels = {}
    direction = rng.random() * 2 * math.pi
    for _ in range(length):
        pixels.setdefault((col, row), rng.randrange(1, 1 << 20) if rng.random() < 0.1
                          else rng.randrange(KEV, 60 * KEV))
        direction += rng.gauss(0, 0.4)
        col = min(255, max(0, col + round(math.cos(direction))))
        row = min(255, max(0, row + round(math.sin(direction))))
    items = list(pixels.items())
    rng.shuffle(items)
    return [(c, r, e) for (c, r), e in items]


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    outdir = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 400
    os.makedirs(outdir, exist_ok=True)
    rng = random.Random(1)

    jobs = []
    failures = 0
    for number, (name, pixels, by_hand) in enumerate(hand_worked()):
        s = sums_of(pixels)
        f = features(s)
        for key, value in by_hand.items():
            if value is not None and f[key] != value:
                print("hand-worked %s: %s is %d by the rules, %d by hand" % (name, key, f[key], value))
                failures += 1
        print("%-17s x %5d y %5d energy %8d major %4d minor %4d angle %4d%s" % (
            name, f["x"], f["y"], f["energy"], f["major"], f["minor"], f["angle"],
            " saturated" if f["saturated"] else ""))
        jobs.append((number % 8, number, 0x80 if name == "chip corner" else 0,
                     len(pixels), 1000 + number, s, f))

    for n in range(count):
        pixels = random_track(rng)
        s = sums_of(pixels)
        flags = rng.randrange(256) & ~(1 << FLAG_O) if rng.random() < 0.8 else rng.randrange(256)
        jobs.append((rng.randrange(8), rng.randrange(2048), flags, min(len(pixels), 2047),
                     rng.randrange(1 << 36), s, features(s)))

    if failures:
        sys.exit("%d hand-worked values differ" % failures)

    with open(os.path.join(outdir, "jobs.hex"), "w") as handle:
        for chip, event, flags, pixel_count, first, s, f in jobs:
            handle.write("%085x\n" % job_word(chip, event, flags, pixel_count, first, s))
    with open(os.path.join(outdir, "records.hex"), "w") as handle:
        for chip, event, flags, pixel_count, first, s, f in jobs:
            handle.write("%040x\n" % record_word(chip, event, flags, pixel_count, first, f))
    with open(os.path.join(outdir, "count.hex"), "w") as handle:
        handle.write("%08x\n" % len(jobs))
    print("%d jobs" % len(jobs))


if __name__ == "__main__":
    main()
