#!/usr/bin/env python3
# ===========================================================================
# order_cases.py
# Ordering buffer stimulus and expected items
# ===========================================================================
"""Writes the stimulus and the expected item stream of each ordering buffer
case into a directory that tb_order_buffer.v reads. The expected stream is
computed from the ordering rules alone (buckets, release, late hits, markers
and flag intervals), never from the RTL.

Usage: order_cases.py OUTDIR [CASE ...]"""

import os
import random
import sys

MASK32 = (1 << 32) - 1
MASK26 = (1 << 26) - 1
MASK36 = (1 << 36) - 1
INFINITE = None

FLAG_L = 0
FLAG_R = 1
FLAG_T = 3
FLAG_C = 4

KIND_HIT0 = 1
KIND_HIT1 = 2
KIND_LOSS_OPEN0 = 3
KIND_LOSS_OPEN1 = 4
KIND_LOSS_CLOSE0 = 5
KIND_LOSS_CLOSE1 = 6
KIND_DATA_LOSS0 = 7
KIND_DATA_LOSS1 = 8
KIND_REF_OPEN = 9
KIND_REF_CLOSE = 10

STORE_ENTRIES = 2048

# The list RAM sweep after reset ends in this cycle, and the first bucket
# released is the one due then.
INIT_CYCLE = 256


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Case:
    """One stimulus with its time base and configuration."""

    def __init__(self, name, now0, acc0, delay, join, cycles):
        self.name = name
        self.now0 = now0
        self.acc0 = acc0
        self.delay = delay
        self.join = join
        self.cycles = cycles
        self.events = []
        self.mode = 0
        # Move the start so that no bucket falls due near the end of the
        # list sweep, where the first released bucket is chosen.
        while len({self.due(c) for c in range(INIT_CYCLE - 30, INIT_CYCLE + 30)}) != 1:
            self.now0 = (self.now0 + 8) & MASK32

    # Time base: the clk_proc copy of the counter gains a tick every 2.25
    # cycles, by a phase accumulator that adds 4 modulo 9.
    def now(self, cycle):
        if cycle < 0:
            return self.now0
        return (self.now0 + (4 * cycle + self.acc0) // 9) & MASK32

    # The buffer compares with the time of two cycles before.
    def due(self, cycle):
        return ((self.now(cycle - 2) - self.delay) & MASK32) >> 6

    def margin(self):
        return self.delay * 16 + self.join

    def hit(self, cycle, pair, col, row, tick, fine, tot):
        self.events.append((cycle, KIND_HIT0 + pair, (col, row, tick & MASK32, fine, tot)))

    def pulse(self, cycle, kind):
        self.events.append((cycle, kind, None))


def hit_word(col, row, tick, fine, tot):
    return (col << 56) | (row << 48) | (((tick << 4) | fine) << 12) | tot


def item_word(flags, hit):
    return (flags << 64) | hit


def marker_word(tick):
    return (1 << 72) | (((tick << 4) & MASK36) << 12)


class Interval:
    """One flag interval with the history of its end, so that it can be
    judged as it stood in any cycle."""

    def __init__(self, start, since, birth_cycle):
        self.start = start
        self.end = INFINITE
        self.open = True
        self.mask = 0
        self.since = since
        self.birth = birth_cycle
        self.history = []

    def set_end(self, cycle, end):
        self.end = end
        self.open = end is INFINITE
        self.history.append((cycle, end))

    def end_at(self, cycle):
        end = INFINITE
        for changed, value in self.history:
            if changed <= cycle:
                end = value
        return end

    def ended_before(self, cycle, time):
        end = self.end_at(cycle)
        return end is not INFINITE and signed(end - time, 36) < 0

    def covers(self, time, cycle, end_check=None):
        if signed(time - self.start, 36) < 0:
            return False
        end = self.end_at(cycle)
        if end is INFINITE:
            return True
        return signed(end - (time if end_check is None else end_check), 36) >= 0


def build_intervals(case):
    """Replays the interval events. Returns the slots of each kind with the
    bounds they end up with."""
    kinds = {"L": [], "R": [], "C": []}
    newest = {"L": None, "R": None, "C": None}
    margin = case.margin()

    def allocate(kind, cycle, start, end):
        # An interval that ended before the last marker due frees its place.
        effect = cycle + 2
        released = (case.due(effect) << 10) & MASK36
        live = [s for s in kinds[kind] if not s.retired and not s.ended_before(effect, released)]
        for interval in kinds[kind]:
            if interval not in live:
                interval.retired = True
        if len(live) < 4:
            interval = Interval(start & MASK36, case.due(effect), effect)
            interval.retired = False
            interval.set_end(effect, end)
            kinds[kind].append(interval)
            newest[kind] = interval
            return interval
        # A fifth interval extends the newest one.
        interval = newest[kind]
        if end is INFINITE:
            interval.set_end(effect, INFINITE)
        elif interval.end is not INFINITE and signed(end - interval.end, 36) > 0:
            interval.set_end(effect, end)
        return interval

    for cycle, kind, _ in sorted(case.events, key=lambda e: e[0]):
        now16 = case.now(cycle) << 4
        if kind in (KIND_LOSS_OPEN0, KIND_LOSS_OPEN1, KIND_LOSS_CLOSE0, KIND_LOSS_CLOSE1):
            # one interval per pair, a fifth joins the newest
            pair = (kind - KIND_LOSS_OPEN0) % 2
            holding = [s for s in kinds["L"] if s.open and s.mask & (1 << pair)]
            if kind in (KIND_LOSS_OPEN0, KIND_LOSS_OPEN1):
                if not holding:
                    interval = allocate("L", cycle, now16 - margin, INFINITE)
                    interval.mask |= 1 << pair
            elif holding:
                holding[0].mask &= ~(1 << pair)
                if holding[0].mask == 0:
                    holding[0].set_end(cycle + 2, (now16 + margin) & MASK36)
        elif kind in (KIND_REF_OPEN, KIND_REF_CLOSE):
            opened = [s for s in kinds["R"] if s.open]
            if kind == KIND_REF_OPEN:
                if not opened:
                    allocate("R", cycle, now16 - margin, INFINITE)
            elif opened:
                opened[0].set_end(cycle + 2, (now16 + margin) & MASK36)
        elif kind in (KIND_DATA_LOSS0, KIND_DATA_LOSS1):
            allocate("C", cycle, now16 - margin, (now16 + margin) & MASK36)
    return kinds


def expected_items(case):
    """Returns the expected items, each as (word, due cycle or zero)."""
    kinds = build_intervals(case)
    rel0 = case.due(INIT_CYCLE)
    for cycle in range(INIT_CYCLE - 30, INIT_CYCLE + 30):
        assert case.due(cycle) == rel0, "a bucket falls due during the list sweep"

    buckets = {}
    late = {}
    held = 0
    dropped = 0
    last_pair_cycle = [-100, -100]
    accepted = []
    for cycle, kind, data in sorted(case.events, key=lambda e: (e[0], e[1])):
        if kind not in (KIND_HIT0, KIND_HIT1):
            continue
        pair = kind - KIND_HIT0
        assert cycle - last_pair_cycle[pair] >= 9, "hits of one pair too close"
        assert cycle > INIT_CYCLE + 6
        last_pair_cycle[pair] = cycle
        col, row, tick, fine, tot = data
        bucket = tick >> 6
        due = case.due(cycle)
        time = ((tick << 4) | fine) & MASK36
        ahead = signed(bucket - due, 26)
        if ahead < 0:
            # A late hit sees the intervals that existed when it arrived and
            # had not ended before the last marker due then.
            flags = 1 << FLAG_T
            for letter, bit in (("L", FLAG_L), ("R", FLAG_R), ("C", FLAG_C)):
                for interval in kinds[letter]:
                    if interval.birth + 1 <= cycle and interval.covers(time, cycle, (due << 10) & MASK36):
                        flags |= 1 << bit
            late.setdefault(due, []).append(item_word(flags, hit_word(col, row, tick, fine, tot)))
            accepted.append(cycle)
            continue
        assert ahead < 126, "hit too far ahead of the release"
        if case.mode == 1 and held >= STORE_ENTRIES:
            dropped += 1
            overflow_time = time
            allocate_overflow(case, kinds, cycle, overflow_time)
            continue
        held += 1
        buckets.setdefault(bucket, ([], []))[pair].append((time, col, row, tick, fine, tot))

    items = []
    last_cycle = case.cycles - 600
    bucket = rel0
    while True:
        due_cycle = first_due_cycle(case, bucket)
        if due_cycle is None or due_cycle > last_cycle:
            break
        for word in late.pop(bucket, []):
            items.append((word, 0))
        lists = buckets.pop(bucket, ([], []))
        for pair in (0, 1):
            for time, col, row, tick, fine, tot in lists[pair]:
                flags = 0
                for letter, bit in (("L", FLAG_L), ("R", FLAG_R), ("C", FLAG_C)):
                    for interval in kinds[letter]:
                        if signed(bucket - interval.since, 26) >= 0 and interval.covers(time, due_cycle):
                            flags |= 1 << bit
                items.append((item_word(flags, hit_word(col, row, tick, fine, tot)), 0))
        items.append((marker_word((bucket + 1) << 6), due_cycle))
        bucket = (bucket + 1) & MASK26
    assert not buckets, "hits left in buckets past the end of the run"
    assert all(tag >= bucket for tag in late), "late hits left past the end of the run"
    return items, dropped


def allocate_overflow(case, kinds, cycle, time):
    """An overflow opens a data-loss interval around the dropped hit's time.
    In the overflow case no bucket falls due while the store fills, so the
    bucket bound of the interval never matters and is set to zero."""
    margin = case.margin()
    slots = kinds["C"]
    start = (time - margin) & MASK36
    end = (time + margin) & MASK36
    if len(slots) < 4:
        interval = Interval(start, 0, cycle)
        interval.retired = False
        interval.set_end(cycle, end)
        slots.append(interval)
        kinds["C_newest"] = interval
    else:
        interval = kinds["C_newest"]
        if signed(end - interval.end, 36) > 0:
            interval.set_end(cycle, end)


def first_due_cycle(case, bucket):
    low = 0
    high = case.cycles + 10
    if signed(case.due(high) - bucket, 26) <= 0:
        return None
    while low < high:
        middle = (low + high) // 2
        if signed(case.due(middle) - bucket, 26) > 0:
            high = middle
        else:
            low = middle + 1
    return low


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
def random_hits(case, rng, first, last, count, spread, pairs=(0, 1)):
    """Hits accepted between cycles first and last, each with a time up to
    spread ticks before its arrival."""
    taken = {0: set(), 1: set()}
    for cycle, kind, _ in case.events:
        if kind in (KIND_HIT0, KIND_HIT1):
            taken[kind - KIND_HIT0].add(cycle)
    for _ in range(count):
        pair = rng.choice(pairs)
        while True:
            cycle = rng.randrange(first, last)
            if all(abs(cycle - other) >= 9 for other in taken[pair]):
                break
        taken[pair].add(cycle)
        tick = case.now(cycle) - rng.randrange(0, spread)
        case.hit(cycle, pair, rng.randrange(256), rng.randrange(256), tick,
                 rng.randrange(16), rng.randrange(4096))


def case_order():
    """Two pairs, arrival out of order inside and across buckets, gaps with
    no hits at all."""
    rng = random.Random(11)
    case = Case("order", now0=0x12345600, acc0=0, delay=256, join=320, cycles=16000)
    random_hits(case, rng, 400, 4000, 300, 180)
    random_hits(case, rng, 7000, 8000, 60, 180)
    return case


def case_release():
    """Single hits placed at the first and last tick of buckets, to show
    that a bucket leaves only when now reaches its end plus the delay."""
    case = Case("release", now0=0x00010000 - 40, acc0=3, delay=320, join=320, cycles=6000)
    cycle = 400
    for n in range(8):
        base = ((case.now(cycle) >> 6) << 6)
        case.hit(cycle, n % 2, n, 2 * n, base, 0, 100 + n)
        case.hit(cycle + 20, (n + 1) % 2, n, 2 * n + 1, base + 63, 15, 200 + n)
        cycle += 300
    return case


def case_late(shift=0):
    """Arrival delays past the release delay make late hits on both pairs,
    mixed with hits on time and with hits due in the same bucket. Buckets
    fall due every 144 cycles, so one case meets the release engine's
    cycle parity only one way, and a shift of the time base by one cycle
    gives the other."""
    rng = random.Random(5)
    case = Case("late", now0=0x7FFFFF00, acc0=1 + 4 * shift, delay=200, join=64, cycles=20000)
    for n in range(40):
        cycle = 500 + 140 * n + rng.randrange(5)
        pair = n % 2
        tick = case.now(cycle) - 200 - 64 - rng.randrange(600)
        case.hit(cycle + 4 * pair, pair, 255, n, tick, rng.randrange(16), n)

    # late hits accepted one to twelve cycles before the bucket they must
    # precede falls due, while the release engine is idle
    bucket = case.due(7000) + 1
    for lead in range(1, 13):
        due_cycle = first_due_cycle(case, bucket)
        cycle = due_cycle - lead
        case.hit(cycle, lead % 2, 254, lead, case.now(cycle) - 200 - 70, lead, 500 + lead)
        case.hit(cycle + 20, (lead + 1) % 2, 253, lead, (bucket << 6) + 10, lead, 600 + lead)
        bucket += 2

    # hits on time on both pairs in the last cycles before their own bucket
    # falls due, so that the release waits for their inserts
    for lead in list(range(1, 9)) + [1] * 10:
        due_cycle = first_due_cycle(case, bucket)
        for pair in (0, 1):
            case.hit(due_cycle - lead, pair, 252, 16 * pair + lead, (bucket << 6) + 63, 15, 700 + lead)
        bucket += 2
    random_hits(case, rng, 400, 6000, 200, 150)
    return case


def case_flags():
    """Link loss on each pair just before, inside and after the time of a
    cluster, a reference loss, data-loss pulses and a fifth data-loss
    interval, with hits on time and late hits."""
    rng = random.Random(23)
    delay = 300
    case = Case("flags", now0=0x40000000, acc0=0, delay=delay, join=160, cycles=30000)

    def cluster(cycle, pair, tick):
        for n in range(3):
            case.hit(cycle + 10 * n, pair, 100 + n, 50, tick + n, n, 300 + n)

    margin_ticks = (case.margin() + 15) // 16

    # loss on pair 0 that opens just after the cluster's time less D and J
    cycle = 1000
    tick = case.now(cycle) - 5
    cluster(cycle, 0, tick)
    case.pulse(cycle + 40, KIND_LOSS_OPEN0)
    case.pulse(cycle + 1200, KIND_LOSS_CLOSE0)
    cluster(cycle + 60, 1, tick + 2)

    # loss on pair 1 whose interval starts inside the cluster
    cycle = 3500
    tick = case.now(cycle)
    cluster(cycle, 1, tick)
    pulse_cycle = cycle + 1
    while (case.now(pulse_cycle) - margin_ticks) < tick + 1:
        pulse_cycle += 1
    case.pulse(pulse_cycle, KIND_LOSS_OPEN1)
    case.pulse(pulse_cycle + 30, KIND_LOSS_OPEN0)
    case.pulse(pulse_cycle + 900, KIND_LOSS_CLOSE1)
    case.pulse(pulse_cycle + 1300, KIND_LOSS_CLOSE0)

    # loss that closes just after the cluster's time less D and J: the hits
    # after its end stay clean
    cycle = 7000
    case.pulse(cycle, KIND_LOSS_OPEN1)
    case.pulse(cycle + 50, KIND_LOSS_CLOSE1)
    end_tick = case.now(cycle + 50) + margin_ticks
    hit_cycle = cycle + 60
    while case.now(hit_cycle) < end_tick + 3:
        hit_cycle += 1
    cluster(hit_cycle, 0, end_tick - 1)

    # reference loss over a late hit and hits on time
    cycle = 9500
    case.pulse(cycle, KIND_REF_OPEN)
    case.hit(cycle + 5, 0, 7, 7, case.now(cycle) - delay - 130, 1, 77)
    case.hit(cycle + 12, 1, 8, 8, case.now(cycle) - 3, 2, 78)
    case.hit(cycle + 300, 0, 11, 11, case.now(cycle + 300) - delay - 70, 4, 81)
    case.pulse(cycle + 700, KIND_REF_CLOSE)

    # five data-loss pulses, the fifth extending the fourth
    cycle = 12000
    for n in range(5):
        case.pulse(cycle + 30 * n, KIND_DATA_LOSS0 + n % 2)
    extra = case.now(cycle + 125) + margin_ticks
    case.hit(cycle + 400, 1, 9, 9, case.now(cycle + 400) - 4, 3, 79)
    hit_cycle = cycle + 401
    while case.now(hit_cycle) < extra - 2:
        hit_cycle += 1
    case.hit(hit_cycle, 0, 10, 10, extra - 2, 0, 80)

    # loss declared in the cycle its start bucket falls due: the hits of
    # that bucket after the start are already on their way out and stay
    # clean, the next bucket's hits carry the flag
    bucket = case.due(14000) + 3
    hit_cycle = 14000
    while case.now(hit_cycle) < (bucket << 6) + 64:
        hit_cycle += 1
    for n in range(4):
        case.hit(hit_cycle + 20 * n, n % 2, 200 + n, 20, (bucket << 6) + 60 + n // 2, 8, 400 + n)
        case.hit(hit_cycle + 10 + 20 * n, n % 2, 210 + n, 20, (bucket << 6) + 64 + n, 8, 410 + n)
    pulse_cycle = first_due_cycle(case, bucket) - 2
    case.pulse(pulse_cycle, KIND_LOSS_OPEN0)
    case.pulse(pulse_cycle + 400, KIND_LOSS_CLOSE0)

    # a late hit accepted the cycle after a reference loss is declared is
    # not flagged by it, one accepted later is
    cycle = 17000
    while not 1 <= (case.now(cycle - 2) - delay) % 64 <= 6:
        cycle += 1
    late_tick = (((case.now(cycle - 2) - delay) >> 6) << 6) - 1
    case.pulse(cycle - 1, KIND_REF_OPEN)
    case.hit(cycle, 0, 30, 30, late_tick, 5, 90)
    case.hit(cycle + 12, 1, 31, 31, late_tick, 6, 91)
    case.pulse(cycle + 600, KIND_REF_CLOSE)

    random_hits(case, rng, 800, 16000, 300, 120)
    return case


def case_default():
    """Default release delay and join time, a few hits and long empty runs
    of markers."""
    rng = random.Random(3)
    case = Case("default", now0=0x0000F000, acc0=0, delay=5376, join=320, cycles=36000)
    random_hits(case, rng, 400, 9000, 80, 2000)
    return case


def case_overflow():
    """More hits than entries before the first bucket falls due: the last
    ones are dropped, each opens a data-loss interval, and every stored hit
    near them carries the C flag."""
    rng = random.Random(7)
    case = Case("overflow", now0=0x00200000, acc0=0, delay=7800, join=320, cycles=40000)
    case.mode = 1
    cycle = 400
    for n in range(STORE_ENTRIES + 60):
        pair = n % 2
        case.hit(cycle, pair, rng.randrange(256), rng.randrange(256),
                 case.now(cycle) - rng.randrange(40), rng.randrange(16), rng.randrange(4096))
        cycle += 5
    return case


CASES = {
    "order": case_order,
    "release": case_release,
    "late": case_late,
    "late_shift": lambda: case_late(1),
    "flags": case_flags,
    "default": case_default,
    "overflow": case_overflow,
}


def write_case(case, directory):
    items, dropped = expected_items(case)
    os.makedirs(directory, exist_ok=True)
    events = sorted(case.events, key=lambda e: (e[0], e[1]))
    with open(os.path.join(directory, "events.hex"), "w") as handle:
        for cycle, kind, data in events:
            word = hit_word(*data) if data is not None else 0
            handle.write("%08x%02x%016x\n" % (cycle, kind, word))
        handle.write("%08x%02x%016x\n" % (0xFFFFFFFF, 0, 0))
    with open(os.path.join(directory, "expect.hex"), "w") as handle:
        for word, due_cycle in items:
            handle.write("%08x%019x\n" % (due_cycle, word))
    hits = sum(1 for e in events if e[1] in (KIND_HIT0, KIND_HIT1))
    with open(os.path.join(directory, "config.hex"), "w") as handle:
        for value in (case.now0, case.acc0, case.delay, case.join, case.cycles,
                      len(items), len(events), case.mode, hits, dropped):
            handle.write("%08x\n" % value)
    return len(items), hits, dropped


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    outdir = sys.argv[1]
    names = sys.argv[2:] or list(CASES)
    for name in names:
        case = CASES[name]()
        count, hits, dropped = write_case(case, os.path.join(outdir, name))
        print("%-9s %5d hits %5d items %3d dropped" % (name, hits, count, dropped))


if __name__ == "__main__":
    main()
