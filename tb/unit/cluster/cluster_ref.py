# ===========================================================================
# cluster_ref.py
# Reference cluster builder for the unit testbench
# ===========================================================================

TIME_MASK = (1 << 36) - 1
SETS = 512
WAYS = 4
WAY_MULTIPLIER = (45, 83, 197, 237)
SLOTS = 256
GEN_MASK = 0xFFF
COUNT_MAX = 2047

FLAG_S = 1 << 2
FLAG_O = 1 << 6
FLAG_E = 1 << 7

LOOKUP = [(0, 0), (-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0),
          (-1, 1), (0, 1), (1, 1)]

# Sums are exact integers, reduced to their field widths only in the record
FIELD_BITS = {"s0": 31, "sx": 40, "sy": 40, "sxx": 48, "syy": 48, "sxy": 48}


def signed_time(value):
    value &= TIME_MASK
    return value - (1 << 36) if value >> 35 else value


def time_min(a, b):
    return a if signed_time(a - b) < 0 else b


def time_max(a, b):
    return a if signed_time(a - b) > 0 else b


def way_index(col, row, way):
    return (col + WAY_MULTIPLIER[way] * row) % SETS


# ---------------------------------------------------------------------------
# Slot and root state
# ---------------------------------------------------------------------------
class Slot:
    def __init__(self):
        self.state = "free"
        self.gen = 0
        self.parent = None
        self.root = None


class Root:
    def __init__(self, col, row, time):
        self.col0 = col
        self.row0 = row
        self.first = time
        self.last = time
        self.count = 0
        self.flags = 0
        self.sums = dict.fromkeys(FIELD_BITS, 0)
        self.members = []


class Builder:
    def __init__(self, join_time=320):
        self.join = join_time
        self.store = [[None] * SETS for _ in range(WAYS)]
        self.slots = [Slot() for _ in range(SLOTS)]
        self.free_list = list(range(SLOTS))
        self.close_list = []
        self.out = []
        self.counts = {"closed": 0, "split": 0, "merge": 0, "loss": 0}
        self.marker_time = 0

    # -----------------------------------------------------------------------
    # Slot functions
    # -----------------------------------------------------------------------
    def root_of(self, number):
        while self.slots[number].state == "alias":
            number = self.slots[number].parent
        return number

    def live(self, entry):
        if entry is None:
            return False
        slot = self.slots[entry[1]]
        return slot.state != "free" and slot.gen == entry[2]

    def take_slot(self):
        return self.free_list.pop(0) if self.free_list else None

    def entries(self, col, row):
        return [self.store[way][way_index(col, row, way)] for way in range(WAYS)]

    def close(self, number, split):
        slot = self.slots[number]
        root = slot.root
        flags = root.flags | (FLAG_S if split else 0)
        record = {"flags": flags, "count": root.count, "col0": root.col0,
                  "row0": root.row0, "first": root.first}
        for name, bits in FIELD_BITS.items():
            record[name] = root.sums[name] & ((1 << bits) - 1)
        self.out.append(record)
        self.counts["closed"] += 1
        if split:
            self.counts["split"] += 1
        self.close_list.remove(number)
        for member in root.members:
            self.free_list.append(member)
            freed = self.slots[member]
            freed.state = "free"
            freed.gen = (freed.gen + 1) & GEN_MASK
            freed.parent = None
            freed.root = None

    def merge(self, target, other):
        a = self.slots[target].root
        b = self.slots[other].root
        d = b.col0 - a.col0
        e = b.row0 - a.row0
        s0, sx, sy = b.sums["s0"], b.sums["sx"], b.sums["sy"]
        sxx, syy, sxy = b.sums["sxx"], b.sums["syy"], b.sums["sxy"]
        moved = {
            "s0": s0,
            "sx": sx + d * s0,
            "sy": sy + e * s0,
            "sxx": sxx + 2 * d * sx + d * d * s0,
            "syy": syy + 2 * e * sy + e * e * s0,
            "sxy": sxy + d * sy + e * sx + d * e * s0,
        }
        for name in FIELD_BITS:
            a.sums[name] += moved[name]
        total = a.count + b.count
        a.flags |= b.flags
        if total > COUNT_MAX:
            total = COUNT_MAX
            a.flags |= FLAG_O
        a.count = total
        a.first = time_min(a.first, b.first)
        a.last = time_max(a.last, b.last)
        a.members += b.members
        b.members = []
        slot = self.slots[other]
        slot.state = "alias"
        slot.parent = target
        slot.root = None
        self.close_list.remove(other)
        self.counts["merge"] += 1

    # -----------------------------------------------------------------------
    # Hits and markers
    # -----------------------------------------------------------------------
    def hit(self, col, row, time, energy, flags):
        join = self.join
        candidates = []
        for dx, dy in LOOKUP:
            c, r = col + dx, row + dy
            if not (0 <= c <= 255 and 0 <= r <= 255):
                continue
            for entry in self.entries(c, r):
                if entry is None or entry[0] != (c, r) or not self.live(entry):
                    continue
                number = self.root_of(entry[1])
                if signed_time(time - self.slots[number].root.last) <= join:
                    if number not in candidates:
                        candidates.append(number)
                break

        if candidates:
            target = candidates[0]
        else:
            target = self.take_slot()
            if target is None:
                self.close(self.close_list[0], True)
                target = self.take_slot()
            slot = self.slots[target]
            slot.state = "root"
            slot.parent = None
            slot.root = Root(col, row, time)
            slot.root.members = [target]
            self.close_list.append(target)

        for other in candidates[1:]:
            self.merge(target, other)

        root = self.slots[target].root
        x = col - root.col0
        y = row - root.row0
        adds = {"s0": energy, "sx": energy * x, "sy": energy * y,
                "sxx": energy * x * x, "syy": energy * y * y,
                "sxy": energy * x * y}
        for name in FIELD_BITS:
            root.sums[name] += adds[name]
        root.flags |= flags
        if col in (0, 255) or row in (0, 255):
            root.flags |= FLAG_E
        if root.count + 1 > COUNT_MAX:
            root.flags |= FLAG_O
        else:
            root.count += 1
        root.first = time_min(root.first, time)
        root.last = time_max(root.last, time)
        self.close_list.remove(target)
        self.close_list.append(target)

        # Entry write, one way of four
        ways = self.entries(col, row)
        gen = self.slots[target].gen
        choice = None
        for way in range(WAYS):
            if ways[way] is not None and ways[way][0] == (col, row) \
                    and self.live(ways[way]):
                choice = way
                break
        if choice is None:
            for way in range(WAYS):
                if not self.live(ways[way]):
                    choice = way
                    break
        if choice is None:
            for way in range(WAYS):
                if self.root_of(ways[way][1]) == target:
                    choice = way
                    break
        if choice is None:
            choice = 0
        old = ways[choice]
        if self.live(old) and old[0] != (col, row):
            self.slots[self.root_of(old[1])].root.flags |= FLAG_S
            self.counts["loss"] += 1
        self.store[choice][way_index(col, row, choice)] = ((col, row), target, gen)

    def marker(self, time):
        while self.close_list:
            head = self.close_list[0]
            last = self.slots[head].root.last
            if signed_time(time - (last + self.join)) > 0:
                self.close(head, False)
            else:
                break
        self.marker_time = time & TIME_MASK

    def run(self, items):
        for item in items:
            if item[0] == "hit":
                self.hit(*item[1:])
            else:
                self.marker(item[1])
        return self.out


# ---------------------------------------------------------------------------
# Packing in the internal stream formats
# ---------------------------------------------------------------------------
def pack_item(item):
    if item[0] == "hit":
        _, col, row, time, energy, flags = item
        return (flags << 72) | (col << 64) | (row << 56) | \
            ((time & TIME_MASK) << 20) | energy
    return (1 << 80) | ((item[1] & TIME_MASK) << 20)


def pack_cluster(record):
    value = record["flags"]
    value = (value << 11) | record["count"]
    value = (value << 8) | record["col0"]
    value = (value << 8) | record["row0"]
    value = (value << 36) | (record["first"] & TIME_MASK)
    for name, bits in FIELD_BITS.items():
        value = (value << bits) | (record[name] & ((1 << bits) - 1))
    return value
