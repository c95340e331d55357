#!/usr/bin/env python3
# ===========================================================================
# order_cases.py
# Ordering buffer stimulus and expected items
# ===========================================================================
"""Writes the stimulus and the expected item stream of each ordering buffer
case into a directory that tb_order_buffer.v reads. The expected stream is
computed from the ordering rules alone (buckets, release, late hits, markers
and flag intervals applied per 64-tick bucket), never from the RTL.

The unit's own timing enters in a few stated places. The buffer sees time and
interval edges one cycle late. A bucket closes, and its flags are taken, in
the first cycle whose registered tick lies past its release tick, so every
edge of the release tick counts for it. A hit is late if its bucket was closed
before the cycle it is accepted in, and a late hit takes the flags of the
intervals standing at the start of that cycle. An edge counts from the second
cycle after its pulse. A jump of time is seen in the cycle after it; the 128
buckets from the first one not yet closed then leave with their markers, and
closing restarts at the bucket due at the new time. Markers that fall due
within FLUSH_CYCLES of a jump are not held to the release latency bound.
The old buckets take the intervals as they stand at the jump, and the
intervals closed by then play no part in the new time. An interval still
open at a jump is not modelled. Intervals opened while the old buckets are
closed may find their slots held for those buckets, and the image may then
join them as a fifth interval. Those of one kind must overlap, so that any
such join flags the same buckets.
Everything held at a reset is lost with it, so after a reset in mid-case
only the hits taken from its first cycle on are expected, and the markers
ahead of the first of them are not compared.

Usage: order_cases.py OUTDIR [CASE ...]"""

import os
import random
import sys

MASK32 = (1 << 32) - 1
MASK26 = (1 << 26) - 1
MASK36 = (1 << 36) - 1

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
SLOTS = 4

# The buffer clears its list state in 16 cycles from the third cycle of its
# reset, which the bench holds for five cycles, so closing starts about this
# cycle, and the first bucket closed is the one behind then.
INIT_CYCLE = 13

# A reset in mid-case lasts as long as the image's shortest domain reset.
# The items before the last one are not compared, and the markers after it
# are compared from the first bucket that holds a hit.
RESET_CYCLES = 32
SETTLE_CYCLES = 600

BUCKETS = 128
FLUSH_CYCLES = 4096
NO_BOUND = 1 << 73
OPTIONAL = 1 << 74
# The flush releases the 128 buckets from the oldest one not yet sent, so a
# pattern whose output is behind at the jump sends the markers of as many
# empty buckets fewer at the flush's end; those markers may be left out.
FLUSH_SPARE = 16


class Case:
    """One stimulus with its time base and configuration."""

    def __init__(self, name, now0, acc0, delay, join, cycles, jump_cycle=0, now1=0):
        self.name = name
        self.now0 = now0
        self.acc0 = acc0
        self.delay = delay
        self.join = join
        self.cycles = cycles
        self.jump_cycle = jump_cycle
        self.now1 = now1
        self.events = []
        self.mode = 0
        self.resets = []
        # Move the start so that no bucket falls due near the end of the
        # list sweep, where the first released bucket is chosen.
        while len({self.due(c) for c in range(INIT_CYCLE - 30, INIT_CYCLE + 30)}) != 1:
            self.now0 = (self.now0 + 8) & MASK32

    # Time base: the clk_proc copy of the counter gains a tick every 2.25
    # cycles, by a phase accumulator that adds 4 modulo 9.
    # A jump of time sets the tick to now1 in jump_cycle.
    def now(self, cycle):
        if cycle < 0:
            return self.now0
        if self.jump_cycle and cycle >= self.jump_cycle:
            return (self.now1 + (4 * (cycle - self.jump_cycle) + self.acc0) // 9) & MASK32
        return (self.now0 + (4 * cycle + self.acc0) // 9) & MASK32

    # Buckets whose release tick lies before the registered tick
    def due(self, cycle):
        return ((self.now(cycle - 1) - self.delay - 1) & MASK32) >> 6

    def margin(self):
        return self.delay * 16 + self.join

    def hit(self, cycle, pair, col, row, tick, fine, tot):
        self.events.append((cycle, KIND_HIT0 + pair, (col, row, tick & MASK32, fine, tot)))

    def pulse(self, cycle, kind):
        self.events.append((cycle, kind, None))

    # First cycle of the comparison: after the power-up sweep, or the first
    # cycle after the last reset
    def start_cycle(self):
        return self.resets[-1] + RESET_CYCLES if self.resets else INIT_CYCLE + 1


def hit_word(col, row, tick, fine, tot):
    return (col << 56) | (row << 48) | (((tick << 4) | fine) << 12) | tot


def item_word(flags, hit):
    return (flags << 64) | hit


def marker_word(tick):
    return (1 << 72) | (((tick << 4) & MASK36) << 12)


def release_tick(case, bucket):
    return 64 * bucket + 64 + case.delay


def bucket_diff(a, b):
    """a - b in buckets, modulo 2^26, as a signed number."""
    difference = (a - b) & MASK26
    return difference - (1 << 26) if difference >> 25 else difference


class Interval:
    """One flag interval as bucket numbers, an open one without an end."""

    def __init__(self, start, end, sources=0):
        self.start = start & MASK26
        self.end = None if end is None else end & MASK26
        self.sources = sources

    def covers(self, bucket):
        return bucket_diff(bucket, self.start) >= 0 and (self.end is None or bucket_diff(self.end, bucket) >= 0)


class Intervals:
    """Four intervals of each kind with the rules of the flag intervals."""

    def __init__(self):
        self.kinds = {"L": [], "R": [], "C": []}
        self.closing_out = False

    def insert(self, kind, interval):
        slots = self.kinds[kind]
        if self.closing_out:
            assert all(other.end is None or bucket_diff(interval.start, other.end) <= 0 for other in slots), \
                "intervals opened after a jump do not overlap"
        if len(slots) < SLOTS:
            slots.append(interval)
            return
        # A fifth interval moves the newest one's end to its own end, or
        # leaves it open, and keeps its start.
        newest = slots[-1]
        newest.sources |= interval.sources
        if interval.end is None:
            newest.end = None
        elif newest.end is not None and bucket_diff(interval.end, newest.end) > 0:
            newest.end = interval.end

    def jump(self):
        """Time jumps: the closed intervals leave the new time."""
        for letter in self.kinds:
            assert all(s.end is not None for s in self.kinds[letter]), "an interval is open at the jump"
            self.kinds[letter] = []
        self.closing_out = True

    def open(self, kind, start, source):
        if any(s.end is None and s.sources & (1 << source) for s in self.kinds[kind]):
            return
        self.insert(kind, Interval(start, None, 1 << source))

    def close(self, kind, end, source):
        for interval in reversed(self.kinds[kind]):
            if interval.end is None and interval.sources & (1 << source):
                interval.sources &= ~(1 << source)
                if interval.sources == 0:
                    interval.end = end
                return

    def add(self, start, end):
        self.insert("C", Interval(start, end))

    def flags(self, bucket):
        flags = 0
        for letter, bit in (("L", FLAG_L), ("R", FLAG_R), ("C", FLAG_C)):
            if any(interval.covers(bucket) for interval in self.kinds[letter]):
                flags |= 1 << bit
        return flags

    def retire(self, bucket):
        """A closed interval is freed once the end of the released bucket
        passes its end."""
        for letter in self.kinds:
            self.kinds[letter] = [s for s in self.kinds[letter] if s.end is None or bucket_diff(s.end, bucket) > 0]


def bucket_of(fine):
    return fine >> 10


def expected_items(case):
    """Returns the expected items, each as (word, closing cycle or zero), and
    the number of dropped hits."""
    margin = case.margin()
    start_cycle = case.start_cycle()
    events = sorted((e for e in case.events if e[0] >= start_cycle), key=lambda e: (e[0], e[1]))
    by_cycle = {}
    for cycle, kind, data in events:
        by_cycle.setdefault(cycle, []).append((kind, data))

    intervals = Intervals()
    closed = None
    closing_cycle = {}
    released = []
    flushed = set()
    spare = set()
    bucket_flags = {}
    buckets = {}
    late = {}
    held = 0
    dropped = 0
    overflow_at = {}
    last_pair_cycle = [-100, -100]
    last_cycle = case.cycles + 10

    for cycle in range(last_cycle):
        if cycle == start_cycle:
            closed = case.due(start_cycle - 1)

        # hits accepted in this cycle, judged on the state at its start
        for kind, data in by_cycle.get(cycle, []):
            if kind not in (KIND_HIT0, KIND_HIT1):
                continue
            pair = kind - KIND_HIT0
            assert cycle - last_pair_cycle[pair] >= 9, "hits of one pair too close"
            assert closed is not None and (case.resets or cycle > INIT_CYCLE + 6)
            last_pair_cycle[pair] = cycle
            col, row, tick, fine, tot = data
            time = ((tick << 4) | fine) & MASK36
            bucket = tick >> 6
            word = hit_word(col, row, tick, fine, tot)
            if (bucket - closed) & MASK26 >= 1 << 25:
                flags = (1 << FLAG_T) | intervals.flags(bucket)
                late.setdefault(closed, []).append(item_word(flags, word))
                continue
            assert (bucket - closed) & MASK26 < 126, "hit too far ahead of the release"
            if case.mode == 1 and held >= STORE_ENTRIES:
                # The interval of a dropped hit is centred on its own time and
                # counts a few cycles later; no bucket closes meanwhile here.
                dropped += 1
                overflow_at.setdefault(cycle + 3, []).append(time)
                continue
            held += 1
            buckets.setdefault(bucket, ([], []))[pair].append(word)

        # closing, one bucket a cycle, on the state at the start of the cycle
        if cycle == start_cycle:
            pass
        elif closed is not None:
            gap = (case.due(cycle) - closed) & MASK26
            if gap >= 1 << 16:
                # A jump of time: every bucket leaves, and closing restarts
                assert cycle == case.jump_cycle + 1
                for index in range(BUCKETS):
                    bucket_flags[closed] = intervals.flags(closed)
                    closing_cycle[closed] = cycle
                    released.append(closed)
                    flushed.add(closed)
                    if index >= BUCKETS - FLUSH_SPARE:
                        spare.add(closed)
                    closed = (closed + 1) & MASK26
                closed = case.due(cycle)
                intervals.jump()
            elif gap >= 1:
                bucket_flags[closed] = intervals.flags(closed)
                closing_cycle[closed] = cycle
                released.append(closed)
                intervals.retire(closed)
                closed = (closed + 1) & MASK26

        # edges of the cycle before, after any retirement of this cycle
        now16 = case.now(cycle - 1) << 4
        start = bucket_of(now16 - margin)
        end = bucket_of(now16 + margin)
        for kind, _ in by_cycle.get(cycle - 1, []):
            if kind in (KIND_LOSS_OPEN0, KIND_LOSS_OPEN1):
                intervals.open("L", start, kind - KIND_LOSS_OPEN0)
            elif kind in (KIND_LOSS_CLOSE0, KIND_LOSS_CLOSE1):
                intervals.close("L", end, kind - KIND_LOSS_CLOSE0)
            elif kind == KIND_REF_OPEN:
                intervals.open("R", start, 0)
            elif kind == KIND_REF_CLOSE:
                intervals.close("R", end, 0)
            elif kind in (KIND_DATA_LOSS0, KIND_DATA_LOSS1):
                intervals.add(start, end)
        for time in overflow_at.pop(cycle, []):
            intervals.add(bucket_of(time - margin), bucket_of(time + margin))
        if case.jump_cycle and cycle - case.jump_cycle >= FLUSH_CYCLES:
            intervals.closing_out = False

    items = []
    if case.resets:
        # markers ahead of the first hit after a reset are not compared
        while released and not late.get(released[0]) and not buckets.get(released[0]):
            released.pop(0)
    for bucket in released:
        if closing_cycle[bucket] > case.cycles - 600:
            break
        late_words = late.pop(bucket, [])
        for word in late_words:
            items.append((word, 0))
        lists = buckets.pop(bucket, ([], []))
        for pair in (0, 1):
            for word in lists[pair]:
                items.append((item_word(bucket_flags[bucket], word), 0))
        marker = marker_word((bucket + 1) << 6)
        if case.jump_cycle and 0 <= closing_cycle[bucket] - case.jump_cycle < FLUSH_CYCLES:
            marker |= NO_BOUND
        if case.resets and closing_cycle[bucket] - start_cycle < SETTLE_CYCLES:
            marker |= NO_BOUND
        if bucket in spare and not late_words and lists == ([], []):
            marker |= OPTIONAL
        items.append((marker, closing_cycle[bucket]))
    assert not buckets, "hits left in buckets past the end of the run"
    assert not late, "late hits left past the end of the run"
    return items, dropped


def first_due_cycle(case, bucket):
    """First cycle in which the bucket is behind, which is when it closes
    while no other bucket is."""
    low = 0
    high = case.cycles + 10
    if case.due(high) - bucket <= 0:
        return None
    while low < high:
        middle = (low + high) // 2
        if case.due(middle) - bucket > 0:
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

    # Edges of a bucket's release tick come before its release, so a link
    # loss declared in that tick flags the bucket. A reference loss declared
    # one tick later starts its interval in the same bucket but counts only
    # from the next one, because the bucket was released first.
    for bucket, kind, lead in ((case.due(14000) + 3, KIND_LOSS_OPEN0, 2),
                               (case.due(14000) + 9, KIND_REF_OPEN, 1)):
        hit_cycle = 14000
        while case.now(hit_cycle) < (bucket << 6) + 64:
            hit_cycle += 1
        for n in range(4):
            case.hit(hit_cycle + 20 * n, n % 2, 200 + n, 20, (bucket << 6) + 60 + n // 2, 8, 400 + n)
            case.hit(hit_cycle + 10 + 20 * n, n % 2, 210 + n, 20, (bucket << 6) + 64 + n, 8, 410 + n)
        pulse_cycle = first_due_cycle(case, bucket) - lead
        assert (case.now(pulse_cycle) <= release_tick(case, bucket)) == (lead == 2)
        case.pulse(pulse_cycle, kind)
        case.pulse(pulse_cycle + 400, KIND_LOSS_CLOSE0 if kind == KIND_LOSS_OPEN0 else KIND_REF_CLOSE)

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


def case_long_loss():
    """A reference loss that stays open for more than 2,048 buckets, the
    point where the buffer stops comparing its start, with sparse hits on
    both sides of its start and throughout."""
    rng = random.Random(31)
    case = Case("long_loss", now0=0x01000000, acc0=2, delay=256, join=320, cycles=310000)
    case.pulse(2000, KIND_REF_OPEN)
    random_hits(case, rng, 400, 4000, 40, 100)
    random_hits(case, rng, 4000, 297000, 120, 100)
    random_hits(case, rng, 297000, 300000, 8, 100)
    case.pulse(300100, KIND_REF_CLOSE)
    return case


def jump_case(name, now0, jump, ahead, seed):
    """Hits on time before a jump of time and through the flush of the old
    buckets after it. Every hit after the jump goes into its bucket at the
    new time and leaves at its release, none late. The jump lies where no
    bucket of either time base falls due, so the buffer has sent every bucket
    that was due."""
    rng = random.Random(seed)
    case = Case(name, now0=now0, acc0=0, delay=400, join=128, cycles=jump + 9000, jump_cycle=jump)

    def settle():
        case.now1 = (case.now(jump - 1) + ahead) & MASK32 if ahead else 0
        old = {case.due(c) for c in range(jump - 40, jump + 1)}
        new = {case.due(c) for c in range(jump + 1, jump + 31)}
        return len(old) == 1 and len(new) == 1

    while not settle():
        jump += 8
        case.jump_cycle = jump
        case.cycles = jump + 9000

    # before the jump, some left in buckets the flush sends
    random_hits(case, rng, 400, jump - 60, 60, 150)

    # through the flush and after it, a few ticks after their time
    taken = {0: -100, 1: -100}
    cycle = jump + 30
    while cycle < jump + 4000:
        pair = rng.randrange(2)
        if cycle - taken[pair] >= 9:
            taken[pair] = cycle
            tick = case.now(cycle) - rng.randrange(0, 9)
            case.hit(cycle, pair, rng.randrange(256), rng.randrange(256), tick,
                     rng.randrange(16), rng.randrange(4096))
        cycle += rng.randrange(4, 30 if cycle < jump + 1500 else 90)
    return case


def case_t0():
    """T0: the time goes back to zero while the buffer is 128 buckets into
    the time before it."""
    return jump_case("t0", now0=0x00008123, jump=3000, ahead=0, seed=41)


def case_time_jump():
    """The time runs 81,920 buckets ahead of the oldest bucket not sent."""
    return jump_case("time_jump", now0=0x20000000, jump=3000, ahead=0x00500000, seed=43)


def case_flush_flags():
    """Hits in the buckets that have not closed when time jumps back to
    zero, inside a reference, a link-loss and a data-loss interval: the
    flush sends them with the flags of the intervals that cover them, as
    closing would have."""
    rng = random.Random(47)
    case = jump_case("flush_flags", now0=0x00008123, jump=3000, ahead=0, seed=45)
    jump = case.jump_cycle

    # Hits of the last D and one bucket before the jump, on both pairs
    random_hits(case, rng, jump - 900, jump - 60, 24, 20)

    # Every edge lies well before the jump, so the flush finds each interval
    # closed and its end past the time of the jump.
    case.pulse(500, KIND_REF_OPEN)
    case.pulse(jump - 1300, KIND_LOSS_OPEN1)
    case.pulse(jump - 1000, KIND_LOSS_CLOSE1)
    case.pulse(jump - 500, KIND_DATA_LOSS0)
    case.pulse(jump - 200, KIND_REF_CLOSE)
    return case


def aside_case(name, start_ticks):
    """T0 at a release delay of 3,000 ticks, start_ticks plus twice the delay
    after the start. One hit every 72 cycles on the pairs in turn up to the
    jump, so every old bucket the flush closes holds two, then hits of the
    new time while its intervals are open and after their ends."""
    delay = 3000
    jump = 400 + (start_ticks + 2 * delay) * 9 // 4
    case = Case(name, now0=0x00008123, acc0=0, delay=delay, join=320, cycles=0, jump_cycle=jump)

    def settle():
        old = {case.due(c) for c in range(jump - 40, jump + 1)}
        new = {case.due(c) for c in range(jump + 1, jump + 31)}
        return len(old) == 1 and len(new) == 1

    while not settle():
        jump += 8
        case.jump_cycle = jump
    case.cycles = jump + 19000

    pair = 0
    for cycle in list(range(400, jump - 60, 72)) + list(range(jump + 400, jump + 4000, 40)) + \
            list(range(jump + 10000, jump + 11000, 50)):
        case.hit(cycle, pair, (cycle // 72) % 256, 100 + pair, case.now(cycle) - 3, cycle % 16, cycle % 4096)
        pair ^= 1
    return case


def before_jump(case, ticks):
    """First cycle whose tick lies the given ticks before the jump."""
    target = case.now(case.jump_cycle - 1) - ticks
    cycle = 0
    while case.now(cycle) < target:
        cycle += 1
    return cycle


def ending_at(case, offset):
    """Cycle of a close or data-loss pulse whose interval ends in the old
    bucket offset buckets after the first one the flush closes."""
    bucket = case.due(case.jump_cycle) + offset
    cycle = before_jump(case, case.now(case.jump_cycle - 1) - ((bucket << 6) + 32 - case.margin() // 16))
    assert bucket_of((case.now(cycle) << 4) + case.margin()) == bucket
    return cycle


def case_aside_link():
    """Three link-loss intervals closed before T0, each ending in a bucket
    the flush closes after the close-out has begun, and both pairs lost
    early in the close-out, so the second new interval finds no free slot.
    Slot 0 holds the one that ends last, so the old buckets after the
    others' ends carry L from it alone."""
    case = aside_case("aside_link", 1500)
    case.pulse(before_jump(case, 2 * case.delay + 1500), KIND_LOSS_OPEN0)
    case.pulse(before_jump(case, 2 * case.delay + 1000), KIND_LOSS_OPEN1)
    close = ending_at(case, 14)
    case.pulse(close, KIND_LOSS_CLOSE1)
    case.pulse(close + 150, KIND_LOSS_OPEN1)
    case.pulse(ending_at(case, 17), KIND_LOSS_CLOSE1)
    case.pulse(ending_at(case, 40), KIND_LOSS_CLOSE0)

    jump = case.jump_cycle
    case.pulse(jump + 6, KIND_LOSS_OPEN0)
    case.pulse(jump + 12, KIND_LOSS_OPEN1)
    case.pulse(jump + 2000, KIND_LOSS_CLOSE0)
    case.pulse(jump + 2600, KIND_LOSS_CLOSE1)
    return case


def case_aside_data():
    """A data-loss interval 180 ticks before T0 covering every old bucket
    the flush closes, and four data-loss pulses early in the close-out, so
    the fourth finds no free slot."""
    case = aside_case("aside_data", 0)
    case.pulse(before_jump(case, 180), KIND_DATA_LOSS0)

    jump = case.jump_cycle
    for offset, kind in ((6, KIND_DATA_LOSS0), (10, KIND_DATA_LOSS0), (14, KIND_DATA_LOSS1),
                         (18, KIND_DATA_LOSS1)):
        case.pulse(jump + offset, kind)
    return case


def case_aside_full():
    """All four slots of each kind held at T0 by closed intervals, each
    ending in a bucket the flush closes after the close-out has begun, and
    new intervals of every kind early in the close-out. Slot 0 of each kind
    holds the one that ends last: the first link-loss interval stays open
    over the other three, and the first reference and data-loss intervals
    are freed after the fourth of their kind has taken its slot and before
    the fifth opens."""
    case = aside_case("aside_full", 5000)
    delay = case.delay

    # link loss, slot 0 on pair 0 and slots 1 to 3 on pair 1
    case.pulse(before_jump(case, 2 * delay + 2500), KIND_LOSS_OPEN0)
    case.pulse(before_jump(case, 2 * delay + 2000), KIND_LOSS_OPEN1)
    for offset in (14, 17):
        close = ending_at(case, offset)
        case.pulse(close, KIND_LOSS_CLOSE1)
        case.pulse(close + 150, KIND_LOSS_OPEN1)
    case.pulse(ending_at(case, 20), KIND_LOSS_CLOSE1)
    case.pulse(ending_at(case, 40), KIND_LOSS_CLOSE0)

    # reference
    case.pulse(before_jump(case, 10600), KIND_REF_OPEN)
    case.pulse(before_jump(case, 10200), KIND_REF_CLOSE)
    case.pulse(before_jump(case, 9800), KIND_REF_OPEN)
    for offset in (15, 18):
        close = ending_at(case, offset)
        case.pulse(close, KIND_REF_CLOSE)
        case.pulse(close + 150, KIND_REF_OPEN)
    case.pulse(ending_at(case, 21), KIND_REF_CLOSE)
    case.pulse(before_jump(case, 3500), KIND_REF_OPEN)
    case.pulse(ending_at(case, 42), KIND_REF_CLOSE)

    # data loss
    case.pulse(before_jump(case, 10000), KIND_DATA_LOSS0)
    for offset in (16, 19, 22, 44):
        case.pulse(ending_at(case, offset), KIND_DATA_LOSS1)

    jump = case.jump_cycle
    case.pulse(jump + 6, KIND_LOSS_OPEN0)
    case.pulse(jump + 8, KIND_DATA_LOSS0)
    case.pulse(jump + 10, KIND_REF_OPEN)
    case.pulse(jump + 12, KIND_DATA_LOSS1)
    case.pulse(jump + 14, KIND_LOSS_OPEN1)
    case.pulse(jump + 2000, KIND_LOSS_CLOSE0)
    case.pulse(jump + 2300, KIND_REF_CLOSE)
    case.pulse(jump + 2600, KIND_LOSS_CLOSE1)
    return case


def reset_hits(case, first, last):
    """Hits on both pairs from cycle first, the first pair 0 hit in that very
    cycle, a few ticks after their time."""
    cycle = first
    while cycle < last:
        for pair in (0, 1):
            tick = case.now(cycle + pair) - 3 - pair
            case.hit(cycle + pair, pair, (cycle // 7) % 256, 40 + pair, tick, cycle % 16, cycle % 4096)
        cycle += 23


def case_reset_flush():
    """A reset that comes while the old buckets are flushed after a jump of
    time. The hit ports take a hit in the first cycle after it and on, and
    every such hit leaves in its bucket."""
    case = jump_case("reset_flush", now0=0x00008123, jump=3000, ahead=0, seed=49)
    jump = case.jump_cycle
    case.events = [e for e in case.events if e[0] < jump]
    reset = jump + 24
    case.resets = [reset]
    after = reset + RESET_CYCLES
    reset_hits(case, after, after + 1200)
    case.cycles = after + 4000
    return case


def case_reset_sweep():
    """A second reset 100 cycles after the first, while the list half given
    up at the first is still swept. The hit ports take a hit in the first
    cycle after each reset and on."""
    rng = random.Random(53)
    case = Case("reset_sweep", now0=0x00450000, acc0=5, delay=400, join=128, cycles=9000)
    random_hits(case, rng, 400, 2900, 120, 150)
    first = 3000
    second = first + RESET_CYCLES + 100
    case.resets = [first, second]
    reset_hits(case, first + RESET_CYCLES, second - 20)
    after = second + RESET_CYCLES
    reset_hits(case, after, after + 1200)
    return case


CASES = {
    "order": case_order,
    "release": case_release,
    "late": case_late,
    "late_shift": lambda: case_late(1),
    "flags": case_flags,
    "default": case_default,
    "overflow": case_overflow,
    "long_loss": case_long_loss,
    "t0": case_t0,
    "time_jump": case_time_jump,
    "flush_flags": case_flush_flags,
    "reset_flush": case_reset_flush,
    "reset_sweep": case_reset_sweep,
    "aside_link": case_aside_link,
    "aside_data": case_aside_data,
    "aside_full": case_aside_full,
}


def write_case(case, directory):
    for cycle, kind, _ in case.events:
        assert not any(0 <= cycle - reset < RESET_CYCLES for reset in case.resets), "event during a reset"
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
        resets = (case.resets + [0, 0])[:2]
        for value in (case.now0, case.acc0, case.delay, case.join, case.cycles,
                      len(items), len(events), case.mode, hits, dropped, case.jump_cycle, case.now1,
                      resets[0], resets[1], RESET_CYCLES if case.resets else 0):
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
