# ===========================================================================
# cluster_cases.py
# Hit and marker streams for the builder cases
# ===========================================================================

import math
import random

TIME_MASK = (1 << 36) - 1
BUCKET = 1024


def hit(col, row, time, energy=4096, flags=0):
    return ("hit", col, row, time & TIME_MASK, energy, flags)


def marker(time):
    return ("marker", time & TIME_MASK)


def pixels_hits(pixels, time, rng=None, spread=0, energy=None):
    items = []
    for col, row in pixels:
        jitter = rng.randrange(spread + 1) if rng and spread else 0
        value = energy if energy is not None else \
            (rng.randrange(256, 1 << 20) if rng else 5000)
        items.append(hit(col, row, time + jitter, value))
    return items


# ---------------------------------------------------------------------------
# Small shapes
# ---------------------------------------------------------------------------
def case_single_pixel():
    return [hit(10, 10, 1000, 5000), marker(2048),
            hit(0, 77, 3000, 1048575, 0x21), marker(4096),
            hit(255, 255, 5000, 1), marker(6144)]


def case_l_shape():
    items = []
    for col, row, energy in [(50, 50, 3000), (50, 51, 7000), (50, 52, 1200),
                             (51, 52, 900), (52, 52, 65000)]:
        items.append(hit(col, row, 1000 + col + row, energy))
    return items + [marker(4096)]


def case_bridge():
    items = [hit(20, 20, 100, 1000), hit(21, 20, 110, 2000),
             hit(24, 21, 120, 3000), hit(23, 20, 130, 4000),
             hit(22, 20, 140, 5000), marker(2048)]
    items += [hit(80, 90, 3000, 700), hit(80, 88, 3010, 800),
              hit(81, 87, 3020, 900), hit(79, 89, 3030, 1000), marker(6144)]
    items += [hit(200, 10, 7000, 11), hit(198, 12, 7001, 13),
              hit(199, 11, 7002, 17), marker(9216)]
    return items


def case_three_way():
    items = [hit(38, 38, 10, 111), hit(39, 39, 11, 222),
             hit(42, 38, 12, 333), hit(41, 39, 13, 444),
             hit(40, 42, 14, 555), hit(40, 41, 15, 666),
             hit(40, 40, 16, 777), marker(2048)]
    items += [hit(100, 100, 3000, 9), hit(102, 100, 3001, 8),
              hit(100, 102, 3002, 7), hit(102, 102, 3003, 6),
              hit(101, 101, 3004, 5), marker(6144)]
    return items


def case_rehit():
    return [hit(60, 60, 1000, 100), hit(60, 60, 1100, 200),
            hit(60, 60, 1500, 300), hit(61, 60, 1510, 400), marker(4096),
            hit(60, 60, 5000, 500), marker(8192)]


def case_close_boundary():
    join = 320
    items = [hit(70, 70, 1000, 50), marker(1000 + join),
             hit(71, 70, 1000 + join, 60), marker(1000 + 2 * join),
             marker(1000 + 2 * join + 1)]
    items += [hit(90, 90, 9000, 70), marker(9000 + join + 1),
              hit(91, 90, 9000 + join, 80), marker(20000)]
    return items


def case_time_wrap():
    base = TIME_MASK - 600
    items = [hit(30, 30, base, 100), hit(31, 30, base + 300, 200),
             hit(32, 30, base + 600, 300), hit(33, 30, base + 900, 400),
             marker(base + 700), marker(base + 2000),
             hit(5, 5, base + 2100, 10), marker(base + 4000)]
    return items


def case_join_edges():
    # Differences of J, J + 1 and -1 from a root's last time, then 2^35 - 1
    # and 2^35, the largest later and the earliest earlier time. Markers
    # step by 2^34, so each root closes once the time has passed it.
    join = 320
    half = 1 << 35
    step = 1 << 34
    items = [hit(10, 10, 1000, 50), hit(11, 10, 1000 + join, 60),
             hit(30, 10, 2000, 70), hit(31, 10, 2000 + join + 1, 80),
             hit(50, 10, 3000, 90), hit(51, 10, 2999, 100),
             marker(10000)]
    start = 20000
    items += [hit(70, 10, start, 110), hit(71, 10, start + half - 1, 120)]
    items += [marker(start + k * step) for k in (1, 2, 3)]
    start += 3 * step + 1000
    items += [hit(90, 10, start, 130), hit(91, 10, start + half, 140)]
    items += [marker(start + half + k * step) for k in (1, 2, 3)]
    return items


# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------
def track_pixels(kind):
    if kind == "straight_row":
        return [(col, 120) for col in range(256)]
    if kind == "straight_column":
        return [(60, row) for row in range(256)]
    if kind == "band":
        return [(col, row) for col in range(256) for row in (140, 141)]
    if kind == "diagonal":
        return [(i, i) for i in range(256)]
    if kind == "diagonal_band":
        return [(i, i) for i in range(256)] + [(i + 1, i) for i in range(255)]
    if kind == "short_row":
        return [(col, 30) for col in range(40, 104)]
    if kind == "curl":
        pixels = []
        seen = set()
        angle = 0.0
        while len(pixels) < 512:
            radius = 20 + 3.2 * angle
            col = int(round(128 + radius * math.cos(angle)))
            row = int(round(128 + radius * math.sin(angle)))
            if (col, row) not in seen and 0 <= col < 256 and 0 <= row < 256:
                if pixels:
                    last = pixels[-1]
                    while max(abs(col - last[0]), abs(row - last[1])) > 1:
                        last = (last[0] + (col > last[0]) - (col < last[0]),
                                last[1] + (row > last[1]) - (row < last[1]))
                        if last not in seen:
                            seen.add(last)
                            pixels.append(last)
                if (col, row) not in seen:
                    seen.add((col, row))
                    pixels.append((col, row))
            angle += 0.01
        return pixels[:512]
    raise ValueError(kind)


def case_track(kind, shuffle, seed=5):
    rng = random.Random(seed)
    pixels = track_pixels(kind)
    if shuffle:
        rng.shuffle(pixels)
    items = pixels_hits(pixels, 1000, rng, spread=100)
    return items + [marker(1000 + 4096)]


# ---------------------------------------------------------------------------
# Overflow
# ---------------------------------------------------------------------------
def case_store_full():
    items = [hit(col, 10, 500 + col, 1000 + col) for col in range(0, 80)]
    return items + [marker(4096)]


def case_store_evict():
    items = [hit(5 + 16 * k, 3, 100 + k, 100 * (k + 1)) for k in range(5)]
    items += [hit(6 + 16 * k, 3, 140 + k, 7) for k in range(5)]
    return items + [marker(4096)]


def case_store_overflow(squares, size, seed=3):
    """Square blobs larger than the store, hit at once in random order."""
    rng = random.Random(seed)
    pixels = []
    for index in range(squares):
        col0, row0 = 20 + 120 * index, 30 + 100 * index
        pixels += [(col0 + c, row0 + r) for c in range(size) for r in range(size)]
    rng.shuffle(pixels)
    items = [hit(col, row, 1000 + k // 16, rng.randrange(1, 1 << 20))
             for k, (col, row) in enumerate(pixels)]
    return items + [marker(1000 + len(pixels) // 16 + 2048)]


def case_slot_overflow():
    items = []
    for k in range(300):
        col = 2 * (k % 100)
        row = 2 * (k // 100) + 100
        items.append(hit(col, row, 1000 + k, k + 1))
    items.append(hit(1, 101, 1300, 5))
    return items + [marker(8192)]


def case_saturation():
    items = [hit(7, 200, 100 + 10 * k, 1048575) for k in range(2100)]
    items += [hit(9, 200, 100 + 10 * 2100, 3), hit(8, 200, 100 + 10 * 2100 + 1, 4)]
    return items + [marker(100 + 10 * 2200 + 1024)]


def case_gen_wrap():
    items = [hit(100, 100, 0, 1000), marker(1024)]
    time = 1024
    for _ in range(4095):
        items += [hit(200, 50, time + 10, 77), marker(time + 1024)]
        time += 1024
    items += [hit(200, 50, time + 10, 88), hit(101, 100, time + 20, 99),
              marker(time + 2048)]
    return items


# ---------------------------------------------------------------------------
# Random streams
# ---------------------------------------------------------------------------
def blob(rng, size):
    col = rng.randrange(256)
    row = rng.randrange(256)
    pixels = [(col, row)]
    while len(pixels) < size:
        base = rng.choice(pixels)
        step = rng.choice([(1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (-1, -1)])
        nxt = (base[0] + step[0], base[1] + step[1])
        if 0 <= nxt[0] < 256 and 0 <= nxt[1] < 256 and nxt not in pixels:
            pixels.append(nxt)
        elif rng.random() < 0.05:
            break
    return pixels


def segment(rng, length):
    col = rng.randrange(256)
    row = rng.randrange(256)
    angle = rng.random() * 2 * math.pi
    pixels = []
    for k in range(length):
        c = int(round(col + k * math.cos(angle)))
        r = int(round(row + k * math.sin(angle)))
        if 0 <= c < 256 and 0 <= r < 256 and (c, r) not in pixels:
            pixels.append((c, r))
    return pixels or [(col, row)]


def bucketed(hits, rng, start, end):
    """Ordering-buffer output: per bucket pair 0 then pair 1, then a marker."""
    items = []
    buckets = {}
    for item in hits:
        buckets.setdefault(item[3] // BUCKET, []).append(item)
    for index in range(start // BUCKET, end // BUCKET + 1):
        chosen = sorted(buckets.get(index, []), key=lambda item: item[3])
        pair = [[], []]
        for item in chosen:
            pair[rng.randrange(2)].append(item)
        items += pair[0] + pair[1]
        items.append(marker((index + 1) * BUCKET))
    return items


def case_peak(seed, hits_wanted, track_share=0.1):
    """8 Mhits/s: one hit per 80 fine units (125 ns) on average."""
    rng = random.Random(seed)
    hits = []
    time = 2048
    while len(hits) < hits_wanted:
        if rng.random() < track_share:
            pixels = segment(rng, rng.randrange(10, 60))
        else:
            pixels = blob(rng, max(1, min(12, int(rng.gauss(6, 2.5)))))
        rng.shuffle(pixels)
        for col, row in pixels:
            energy = rng.randrange(512, 1 << 17)
            flags = 0x08 if rng.random() < 0.01 else 0
            hits.append(hit(col, row, time + rng.randrange(40), energy, flags))
        time += int(rng.expovariate(1.0) * 80 * len(pixels))
    return bucketed(hits, rng, 0, time + 4 * BUCKET)


def case_dense(seed, count):
    """Small busy area near a corner: merges, re-hits, evictions, reuse."""
    rng = random.Random(seed)
    hits = []
    time = 5000
    for _ in range(count):
        col = rng.choice([rng.randrange(0, 20), rng.randrange(236, 256), rng.randrange(100, 140)])
        row = rng.choice([rng.randrange(0, 20), rng.randrange(236, 256), rng.randrange(60, 100)])
        energy = rng.choice([rng.randrange(1, 1 << 20), 1048575, 1])
        flags = rng.choice([0, 0, 0, 0x01, 0x08, 0x20, 0x10])
        hits.append(hit(col, row, time + rng.randrange(-30, 30), energy, flags))
        time += rng.randrange(0, 60)
    return bucketed(hits, rng, 0, time + 4 * BUCKET)


def case_single_stream(seed, hits_wanted):
    """8 Mhits/s of one-pixel clusters: every hit takes a slot and closes."""
    rng = random.Random(seed)
    hits = []
    time = 2048
    for k in range(hits_wanted):
        # Steps of (37, 101) keep hits a few apart from being neighbours
        col = (11 + 37 * k) % 256
        row = (5 + 101 * k) % 256
        flags = 0x10 if rng.random() < 0.01 else 0
        hits.append(hit(col, row, time + rng.randrange(40), rng.randrange(512, 1 << 20), flags))
        time += 80
    return bucketed(hits, rng, 0, time + 4 * BUCKET)


CASES = {
    "single_pixel":        (case_single_pixel, 320),
    "l_shape":             (case_l_shape, 320),
    "bridge":              (case_bridge, 320),
    "three_way":           (case_three_way, 320),
    "rehit":               (case_rehit, 320),
    "close_boundary":      (case_close_boundary, 320),
    "time_wrap":           (case_time_wrap, 320),
    "join_edges":          (case_join_edges, 320),
    "straight_row":        (lambda: case_track("straight_row", True), 320),
    "straight_column":     (lambda: case_track("straight_column", True), 320),
    "band_512":            (lambda: case_track("band", True), 320),
    "diagonal":            (lambda: case_track("diagonal", True), 320),
    "diagonal_band_511":   (lambda: case_track("diagonal_band", True), 320),
    "curl_512":            (lambda: case_track("curl", True), 320),
    "curl_512_in_order":   (lambda: case_track("curl", False), 320),
    "short_row_64":        (lambda: case_track("short_row", True), 320),
    "store_full":          (case_store_full, 320),
    "store_evict":         (case_store_evict, 320),
    "store_overflow":      (lambda: case_store_overflow(1, 48), 320),
    "store_overflow_two":  (lambda: case_store_overflow(2, 36), 320),
    "slot_overflow":       (case_slot_overflow, 320),
    "saturation":          (case_saturation, 320),
    "gen_wrap":            (case_gen_wrap, 320),
    "dense_a":             (lambda: case_dense(11, 3000), 320),
    "dense_b":             (lambda: case_dense(12, 3000), 1000),
    "peak":                (lambda: case_peak(21, 20000), 320),
    "single_stream":       (lambda: case_single_stream(31, 20000), 320),
    "reset_in_peak":       (lambda: case_peak(41, 3000), 320, 1700),
}
