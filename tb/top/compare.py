#!/usr/bin/env python3
# ===========================================================================
# compare.py
# Received records against the model, and loss flag checks
# ===========================================================================
"""Compares the records the testbench received with the model's expected
records, chip by chip and type by type in order, and checks that every record
near a hit the links lost carries the loss flag. Exits non-zero on any
difference or when a comparison cannot be made."""

import argparse
import collections
import os
import sys

FINE_PER_SLOT = 20
FINE_PER_TICK = 16
CLUSTER_SPREAD = 48
FLAG_NAMES = "LRSTCMOE"

CLUSTER_FIELDS = [
    ("type", 159, 1), ("chip", 156, 3), ("flags", 148, 8), ("count", 137, 11),
    ("x", 121, 16), ("y", 105, 16), ("energy", 81, 24), ("time", 45, 36),
    ("major", 33, 12), ("minor", 21, 12), ("angle", 11, 10), ("event", 0, 11),
]
EVENT_FIELDS = [
    ("type", 159, 1), ("spare_hi", 156, 3), ("flags", 148, 8), ("event", 116, 32),
    ("time", 80, 36), ("time_hi", 64, 16), ("spare", 0, 64),
]


class CompareError(Exception):
    pass


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def flag_text(flags):
    return "".join(FLAG_NAMES[bit] if flags >> bit & 1 else "-" for bit in range(8))


def read_records(path):
    if not os.path.exists(path):
        raise CompareError(f"{path} missing")
    records = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if len(text) != 40:
                raise CompareError(f"{path}:{number}: expected 40 hex digits")
            records.append(int(text, 16))
    return records


def group(records):
    clusters = collections.defaultdict(list)
    events = []
    for record in records:
        if record >> 159:
            events.append(record)
        else:
            clusters[field(record, 156, 3)].append(record)
    return clusters, events


def describe(record, fields):
    parts = []
    for name, low, width in fields:
        value = field(record, low, width)
        parts.append(f"{name}={flag_text(value)}" if name == "flags" else f"{name}={value}")
    return " ".join(parts)


def field_differences(expected, received, fields):
    lines = []
    for name, low, width in fields:
        want = field(expected, low, width)
        got = field(received, low, width)
        if want != got:
            if name == "flags":
                lines.append(f"      {name:8s} expected {flag_text(want)}  received {flag_text(got)}")
            else:
                lines.append(f"      {name:8s} expected {want:<12d} received {got}")
    return lines


def subsequence_streams(label, expected, received, fields, report, limit=6):
    """Matches the received records in order against the expected ones, with
    expected records allowed to be missing. Returns the records received out
    of order or not expected, and the number of expected records skipped."""
    position = 0
    skipped = 0
    unmatched = 0
    for index, record in enumerate(received):
        try:
            found = expected.index(record, position)
        except ValueError:
            unmatched += 1
            if unmatched <= limit:
                report(f"  {label} record {index}: not among the expected records that remain: "
                       f"{describe(record, fields)}")
                if position < len(expected):
                    report(f"    next expected is {describe(expected[position], fields)}")
                    for line in field_differences(expected[position], record, fields):
                        report("  " + line)
            continue
        skipped += found - position
        position = found + 1
    skipped += len(expected) - position
    return unmatched, skipped


def compare_streams(label, expected, received, fields, report, limit=6):
    """Returns the number of positions that differ, printing the first few."""
    differences = 0
    shown = 0
    for index in range(max(len(expected), len(received))):
        want = expected[index] if index < len(expected) else None
        got = received[index] if index < len(received) else None
        if want == got:
            continue
        differences += 1
        if shown < limit:
            shown += 1
            if want is None:
                report(f"  {label} record {index}: extra, received {describe(got, fields)}")
            elif got is None:
                report(f"  {label} record {index}: missing, expected {describe(want, fields)}")
            else:
                report(f"  {label} record {index}: differs")
                for line in field_differences(want, got, fields):
                    report(line)
    if differences:
        missing = collections.Counter(expected) - collections.Counter(received)
        extra = collections.Counter(received) - collections.Counter(expected)
        report(f"  {label}: {differences} positions differ, {len(expected)} expected, {len(received)} received, "
               f"{sum(missing.values())} expected records not received, {sum(extra.values())} received "
               f"records not expected")
    return differences


# ---------------------------------------------------------------------------
# Pair streams and lost hits
# ---------------------------------------------------------------------------
def read_generated_pair(path):
    characters = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text:
                characters.append(int(text, 16))
    return characters


def read_sent_pair(path):
    if not os.path.exists(path):
        raise CompareError(f"{path} missing")
    sent = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 2:
                sent[int(parts[0])] = int(parts[1], 16)
    return sent


def hits_of(characters):
    """Start slot and word of every hit in a clean generated stream."""
    hits = []
    position = 0
    word = 0
    start = 0
    for slot, value in enumerate(characters):
        if value & 0x100:
            position = 0
            continue
        if position in (0, 8):
            position = 0
            word = 0
            start = slot
        word = (word << 8) | (value & 0xFF)
        position += 1
        if position == 8:
            hits.append((start, word))
    return hits


def hit_time(start_slot, word):
    """Extended arrival time in fine units, as the decoder extends it."""
    arrival_tick = ((start_slot + 8) * FINE_PER_SLOT) // FINE_PER_TICK
    toa = (word >> 30) & 0xFFFF
    fine = (word >> 26) & 0xF
    tick = arrival_tick - ((arrival_tick - toa) % 65536)
    return tick * FINE_PER_TICK + fine


def read_flag_edges(path):
    edges = []
    if not os.path.exists(path):
        return edges
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) >= 2:
                edges.append((int(parts[0]), parts[1], int(parts[2]) if len(parts) > 2 else -1))
    return edges


def loss_windows(edges, opening="loss_open", closing="loss_close"):
    """Per pair, the image times from a loss declaration to its close, or
    from a pair's unlock to its lock."""
    windows = collections.defaultdict(list)
    open_at = {}
    for time, kind, pair in sorted(edges):
        if kind == opening and pair not in open_at:
            open_at[pair] = time
        elif kind == closing and pair in open_at:
            windows[pair].append((open_at.pop(pair), time))
    for pair, start in open_at.items():
        windows[pair].append((start, 1 << 62))
    return windows


def read_link_events(path):
    """Link events of the bench: drop, restore, loss, relock, locked and
    unlocked, each with its image time in fine units and its pair."""
    events = []
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                parts = line.split()
                if len(parts) == 3:
                    events.append((int(parts[0]), parts[1], int(parts[2])))
    return events


def lost_hits(generated_dir, sent_dir, edges, link_events, report):
    """Hits of the generated streams that the image could not have decoded,
    split into link losses and code errors, per chip. A hit that arrives
    while its pair is declared lost or not locked counts as lost."""
    link_lost = collections.defaultdict(list)
    error_lost = collections.defaultdict(list)
    windows = loss_windows(edges)
    for pair, spans in loss_windows(link_events, "unlocked", "locked").items():
        windows[pair].extend(spans)
    changed_pairs = 0
    for pair in range(16):
        generated = read_generated_pair(os.path.join(generated_dir, f"pair_{pair:02d}.txt"))
        sent = read_sent_pair(os.path.join(sent_dir, f"sent_{pair:02d}.txt"))
        if not sent:
            raise CompareError(f"sent_{pair:02d}.txt is empty")
        first = min(sent)
        last = max(sent)
        if any(sent.get(slot) != generated[slot] for slot in range(first, min(last + 1, len(generated)))):
            changed_pairs += 1
        for start, word in hits_of(generated):
            if start < first or start + 8 > last + 1:
                continue
            slots = [sent.get(slot) for slot in range(start, start + 8)]
            time = hit_time(start, word)
            arrival = (start + 8) * FINE_PER_SLOT
            if any(value is None or value != generated[slot] and value < 0x200
                   for slot, value in zip(range(start, start + 8), slots)):
                link_lost[pair // 2].append(time)
            elif any(value >= 0x200 for value in slots):
                error_lost[pair // 2].append(time)
            elif any(begin <= arrival <= end for begin, end in windows.get(pair, [])):
                link_lost[pair // 2].append(time)
    report(f"streams: {changed_pairs} of 16 pairs sent differently from the generated streams, "
           f"{sum(len(v) for v in link_lost.values())} hits lost to link events, "
           f"{sum(len(v) for v in error_lost.values())} to code errors")
    return link_lost, error_lost, changed_pairs


def flag_check(name, bit, lost, clusters, join_time, report):
    """Every record of the chip whose first arrival lies within the join time
    of a lost hit, or within the cluster spread before that, must carry the
    flag. Returns the number of records without it."""
    missing = 0
    shown = 0
    checked = 0
    for chip, times in lost.items():
        times = sorted(times)
        for record in clusters.get(chip, []):
            first = field(record, 45, 36)
            near = any(time - join_time - CLUSTER_SPREAD <= first <= time + join_time for time in times)
            if not near:
                continue
            checked += 1
            if not field(record, 148, 8) >> bit & 1:
                missing += 1
                if shown < 5:
                    shown += 1
                    report(f"  record of chip {chip} at time {first} near a hit lost to {name} lacks "
                           f"{FLAG_NAMES[bit]}: {describe(record, CLUSTER_FIELDS)}")
    report(f"{name} flag check: {checked} records near lost hits, {missing} without {FLAG_NAMES[bit]}")
    return missing


def link_relock_check(path, report):
    """Every loss declared on a dropped pair relocks within 45 us of the later
    of the declaration and the line's return. Returns the failures."""
    events = []
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 3:
                events.append((int(parts[0]), parts[1], int(parts[2])))
    events.sort()
    limit = 45 * 640
    failures = 0
    restored = {}
    declared = {}
    times = []
    for time, kind, pair in events:
        if kind == "drop":
            restored[pair] = None
        elif kind == "restore":
            restored[pair] = time
        elif kind == "loss" and pair not in declared:
            declared[pair] = time
        elif kind == "relock" and pair in declared:
            start = declared.pop(pair)
            if pair in restored and restored[pair] is not None:
                start = max(start, restored[pair])
            times.append((pair, time - start))
            if time - start > limit:
                failures += 1
                report(f"  pair {pair} relocked {(time - start) / 640.0:.1f} us after the loss and the line's return")
    for pair in declared:
        failures += 1
        report(f"  pair {pair} never relocked")
    if not times and not declared:
        failures += 1
        report("  no loss was declared, so the relock time is not measured")
    longest = max((delay for _, delay in times), default=0) / 640.0
    report(f"relock check: {len(times)} relocks, longest {longest:.1f} us after the loss and the line's return, "
           f"{failures} over 45 us or missing")
    return failures


def image_drops(path):
    """Clusters each chip dropped at admission during the run."""
    if not path or not os.path.exists(path):
        raise CompareError("image counters missing, so admission drops are unknown")
    end = read_pairs(path)
    start = read_pairs(path.replace("image_counters.txt", "image_counters_start.txt"))
    drops = {}
    for chip in range(8):
        name = str(140 + 16 * chip)
        if name in end:
            drops[chip] = (int(end[name]) - int(start.get(name, "0"))) % (1 << 32)
    return drops


def read_pairs(path):
    values = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                parts = line.split()
                if len(parts) == 2:
                    values[parts[0]] = parts[1]
    return values


def image_count(path, index):
    """Change of one image counter over the run."""
    if not path or not os.path.exists(path):
        raise CompareError("image counters missing")
    end = read_pairs(path)
    start = read_pairs(path.replace("image_counters.txt", "image_counters_start.txt"))
    if str(index) not in end:
        raise CompareError(f"image counter {index} not read")
    return (int(end[str(index)]) - int(start.get(str(index), "0"))) % (1 << 32)


def register_of(generated_dir, address, default):
    value = default
    config = os.path.join(generated_dir, "config.txt")
    if os.path.exists(config):
        with open(config) as handle:
            for line in handle:
                parts = line.split()
                if len(parts) == 2 and int(parts[0], 16) == address:
                    value = int(parts[1], 16)
    return value


def reset_windows(generated_dir, link_events, resume=False):
    """Around every reset of clk_proc or clk_link: from twice the release
    delay and join time before it to the release delay, join time and
    20 us after it, in fine units. After a clk_link reset the window ends
    that long after the last pair has locked again. With resume, a window
    of clk_proc ends where no record may carry C any more, after the last of
    the resets that begin inside it."""
    delay = register_of(generated_dir, 0x14, 5440) * FINE_PER_TICK
    join_time = register_of(generated_dir, 0x18, 128)
    windows = []
    with open(os.path.join(generated_dir, "events.txt")) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 3 and parts[1] == "reset" and parts[2] in ("proc", "link"):
                time = int(parts[0]) * 16 // 25
                end = time
                if parts[2] == "link":
                    end = max([t for t, kind, _ in link_events if kind == "locked" and t >= time] + [time])
                finish = end + delay + join_time + 20 * 640
                if resume and parts[2] == "proc":
                    ends = [t for t in reset_ends(link_events) if t >= time]
                    if not ends:
                        raise CompareError("no end of the clk_proc reset in the link events")
                    finish = clean_after_reset(generated_dir, ends[0]) - 1
                    for end in ends[1:]:
                        if any(ends[0] < start <= finish for start in reset_starts(link_events) if start < end):
                            finish = clean_after_reset(generated_dir, end) - 1
                windows.append((time - 2 * delay - 2 * join_time, finish))
    return windows


# ---------------------------------------------------------------------------
# Hits through T0 and hits after a reset of clk_proc
# ---------------------------------------------------------------------------
BUCKET_FINE = 64 * FINE_PER_TICK
FLAG_T = 3
FLAG_C = 4


def late_check(generated_dir, sent_dir, clusters, image_counters, model_counters, report):
    """No received record carries T, neither the image nor the model counts
    a late hit, and the chips sent every generated hit. Returns the number
    of failures."""
    flagged = [record for chip in sorted(clusters) for record in clusters[chip]
               if field(record, 148, 8) >> FLAG_T & 1]
    for record in flagged[:5]:
        report(f"  record with T: {describe(record, CLUSTER_FIELDS)}")
    model = read_pairs(model_counters) if model_counters else {}
    names = [f"LATE_HITS_CHIP_{chip}" for chip in range(8)]
    if any(name not in model for name in names):
        raise CompareError("model late-hit counters missing")
    model_late = sum(int(model[name]) for name in names)
    image_late = sum(image_count(image_counters, 128 + 16 * chip + 1) for chip in range(8))
    unsent = 0
    for pair in range(16):
        sent = read_sent_pair(os.path.join(sent_dir, f"sent_{pair:02d}.txt"))
        first = min(sent) if sent else 1 << 62
        generated = read_generated_pair(os.path.join(generated_dir, f"pair_{pair:02d}.txt"))
        unsent += sum(1 for start, _ in hits_of(generated) if start < first)
    report(f"late check: {len(flagged)} received records with T, late hits {image_late} in the image and "
           f"{model_late} in the model, {unsent} generated hits before the chips started to send")
    return int(bool(flagged)) + int(image_late != 0) + int(model_late != 0) + int(unsent != 0)


def reset_ends(link_events):
    return sorted(time for time, kind, domain in link_events if kind == "reset_end" and domain == 1)


def reset_starts(link_events):
    return sorted(time for time, kind, domain in link_events if kind == "reset_start" and domain == 1)


def clean_after_reset(generated_dir, end):
    """First bucket start from which no record may carry C after a reset of
    clk_proc that ended at end: the end plus D and J, one tick for the time
    copy in clk_proc, and the bucket that holds that time."""
    delay = register_of(generated_dir, 0x14, 5440) * FINE_PER_TICK
    join_time = register_of(generated_dir, 0x18, 128)
    return ((end + delay + join_time + FINE_PER_TICK) // BUCKET_FINE + 1) * BUCKET_FINE


def reset_resume_check(generated_dir, link_events, clusters, image_counters, report):
    """Every hit decoded after a reset of clk_proc has ended is taken: no
    pair counts a hit dropped at its decoder's output queue, and no record
    whose first arrival lies past the reset's end plus D and J carries C.
    Every clk_proc reset the scenario asks for must be seen. Returns the
    number of failures."""
    ends = reset_ends(link_events)
    if not ends:
        raise CompareError("no end of a clk_proc reset in the link events")
    starts = sorted(time for time, kind, domain in link_events if kind == "reset_start" and domain == 1)
    delay = register_of(generated_dir, 0x14, 5440) * FINE_PER_TICK
    join_time = register_of(generated_dir, 0x18, 128)
    failures = 0

    # Resets the scenario asks for, each listed one twice with a second write
    with open(os.path.join(generated_dir, "events.txt")) as handle:
        asked = sum(1 for line in handle if line.split()[1:3] == ["reset", "proc"])
    actions = os.path.join(generated_dir, "tb_actions.txt")
    if os.path.exists(actions):
        with open(actions) as handle:
            if any(line.split()[:1] == ["second_reset_after"] for line in handle):
                asked *= 2
    report(f"reset resume: {asked} clk_proc resets asked for, {len(ends)} seen")
    if len(ends) < asked:
        failures += 1

    queue_drops = {pair: image_count(image_counters, 8 * pair + 7) for pair in range(16)}
    dropping = {pair: count for pair, count in queue_drops.items() if count}
    report(f"reset resume: clk_proc reset ended at fine {', '.join(str(end) for end in ends)}, "
           f"{sum(queue_drops.values())} hits dropped at decoder output queues"
           + (f" (pairs {', '.join(f'{p}: {c}' for p, c in sorted(dropping.items()))})" if dropping else ""))
    if dropping:
        failures += 1

    checked = 0
    flagged = 0
    for end in ends:
        begin = clean_after_reset(generated_dir, end)
        later = [start for start in starts if start > end]
        until = later[0] - delay - join_time if later else 1 << 62
        for chip in sorted(clusters):
            for record in clusters[chip]:
                first = field(record, 45, 36)
                if not begin <= first < until:
                    continue
                checked += 1
                if field(record, 148, 8) >> FLAG_C & 1:
                    flagged += 1
                    if flagged <= 5:
                        report(f"  record of chip {chip} at {first}, {first - end} fine after the reset's end, "
                               f"carries C: {describe(record, CLUSTER_FIELDS)}")
        report(f"reset resume: {checked} records with first arrival from fine {begin} on, {flagged} with C")
    if flagged:
        failures += 1
    return failures


def join_time_of(generated_dir):
    join_time = 128
    config = os.path.join(generated_dir, "config.txt")
    if os.path.exists(config):
        with open(config) as handle:
            for line in handle:
                parts = line.split()
                if len(parts) == 2 and int(parts[0], 16) == 0x18:
                    join_time = int(parts[1], 16)
    return join_time


def reference_spans(path):
    """Image times from each setting of the reference flag to its clearing,
    the last one open when the run ended with the flag set."""
    if not os.path.exists(path):
        raise CompareError(f"{path} missing")
    spans = []
    start = None
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) != 2:
                continue
            if parts[1] == "set" and start is None:
                start = int(parts[0])
            elif parts[1] == "clear" and start is not None:
                spans.append((start, int(parts[0])))
                start = None
    if start is not None:
        spans.append((start, None))
    return spans


def reference_check(run_dir, generated_dir, clusters, events, report):
    """Records made while the reference flag is set carry R, and records made
    once it has cleared, beyond the release delay, join time and one bucket
    for a cluster and beyond the window for an event, carry none. Each kind
    must be seen while the flag is set, and after it has cleared when it
    clears during the run, event records only in triggered mode. Returns the
    number of failures."""
    spans = reference_spans(os.path.join(run_dir, "reference_flag.txt"))
    margin = register_of(generated_dir, 0x14, 5440) * FINE_PER_TICK + join_time_of(generated_dir)
    bucket = 64 * FINE_PER_TICK
    window_pre = register_of(generated_dir, 0x1C, 320)
    settle = 640
    spread = 2 * 640
    report("reference flag: " + (", ".join(f"set {a} to {'end' if b is None else b}" for a, b in spans) or "never set"))

    def set_at(time):
        return any(begin <= time and (end is None or time <= end) for begin, end in spans)

    def clear_beyond(first, last, reach):
        return not set_at(first) and all((end is not None and end + reach < first) or begin > last + reach
                                         for begin, end in spans)

    kinds = [("cluster", [r for chip in sorted(clusters) for r in clusters[chip]], margin + bucket,
              lambda r: field(r, 45, 36))]
    if register_of(generated_dir, 0x10, 0) & 1:
        kinds.append(("event", events, margin + window_pre + settle, lambda r: field(r, 80, 36)))

    failures = 0
    for kind, records, reach, time_of in kinds:
        with_flag = [0, 0]
        without_flag = [0, 0]
        shown = 0
        for record in records:
            time = time_of(record)
            last = time + (spread if kind == "cluster" else settle)
            if set_at(time) and (kind == "cluster" or set_at(last)):
                expected = 1
            elif clear_beyond(time, last, reach):
                expected = 0
            else:
                continue
            flagged = field(record, 148, 8) >> 1 & 1
            (with_flag if flagged else without_flag)[expected] += 1
            if flagged != expected:
                failures += 1
                if shown < 4:
                    shown += 1
                    report(f"  {kind} record at time {time} {'lacks' if expected else 'carries'} R: "
                           f"{describe(record, CLUSTER_FIELDS if kind == 'cluster' else EVENT_FIELDS)}")
        report(f"reference {kind} records: {with_flag[1] + without_flag[1]} made while the flag was set, "
               f"{without_flag[1]} without R; {with_flag[0] + without_flag[0]} made after it cleared, "
               f"{with_flag[0]} with R")
        cleared = any(end is not None for _, end in spans)
        if with_flag[1] + without_flag[1] == 0 or (cleared and with_flag[0] + without_flag[0] == 0):
            failures += 1
            report(f"  no {kind} record on one side of the reference adoption, so the case shows nothing there")
    return failures


# ---------------------------------------------------------------------------
# A flag by chip and time
# ---------------------------------------------------------------------------
def flag_span_check(name, values, clusters, generated_dir, link_events, report):
    """flag_on FLAG CHIP FROM_US TO_US COUNT: exactly COUNT cluster records
    of CHIP have their first arrival in the span, and each carries FLAG.
    flag_off FLAG CHIP [FROM_US TO_US]: no record of CHIP in the span, or in
    the whole run, carries FLAG. flag_off_after_status FLAG CHIP MARGIN_US:
    no record of CHIP whose first arrival lies past the last status word a
    pair of CHIP sent, plus D, J and MARGIN_US, carries FLAG. Each needs at
    least one record to judge. Returns the number of failures."""
    lengths = {"flag_on": (5,), "flag_off": (2, 4), "flag_off_after_status": (3,)}
    if len(values) not in lengths[name] or values[0] not in FLAG_NAMES or len(values[0]) != 1:
        raise CompareError(f"{name} takes a flag letter, a chip and " +
                           ("a span in us with its record count" if name == "flag_on" else
                            "a margin in us" if name == "flag_off_after_status" else "optionally a span in us"))
    bit = FLAG_NAMES.index(values[0])
    chip = int(values[1])
    begin, end = 0, 1 << 62
    if name == "flag_off_after_status":
        statuses = [time for time, kind, pair in link_events if kind == "status" and pair // 2 == chip]
        if not statuses:
            report(f"{name}: chip {chip} sent no status word, so nothing ended its relock")
            return 1
        delay = register_of(generated_dir, 0x14, 5440) * FINE_PER_TICK
        begin = max(statuses) + delay + join_time_of(generated_dir) + round(float(values[2]) * 640)
        report(f"{name}: last status word of chip {chip} at fine {max(statuses)}, records judged from fine {begin}")
    elif len(values) > 2:
        begin, end = round(float(values[2]) * 640), round(float(values[3]) * 640)

    wanted = 1 if name == "flag_on" else 0
    inside = [record for record in clusters.get(chip, []) if begin <= field(record, 45, 36) <= end]
    wrong = [record for record in inside if (field(record, 148, 8) >> bit & 1) != wanted]
    span = f"fine {begin} to {end}" if end != 1 << 62 else f"fine {begin} on"
    report(f"{name} {values[0]}: chip {chip}, {len(inside)} cluster records in {span}, "
           f"{len(inside) - len(wrong)} {'with' if wanted else 'without'} {values[0]}")
    for record in wrong[:8]:
        report(f"  record {'without' if wanted else 'with'} {values[0]}: {describe(record, CLUSTER_FIELDS)}")
    failures = int(bool(wrong))
    if name == "flag_on" and len(inside) != int(values[4]):
        report(f"  {values[4]} records expected in the span")
        failures += 1
    if not inside:
        report("  no record to judge")
        failures += 1
    return failures


# ---------------------------------------------------------------------------
# Drops and the line rate
# ---------------------------------------------------------------------------
DROP_COUNTERS = ([(8 * pair + 6, f"words dropped by pair {pair}'s decoder") for pair in range(16)] +
                 [(8 * pair + 7, f"hits dropped at pair {pair}'s output queue") for pair in range(16)] +
                 [(130 + 16 * chip, f"hits of chip {chip} dropped at a full ordering buffer") for chip in range(8)] +
                 [(140 + 16 * chip, f"clusters of chip {chip} dropped by admission") for chip in range(8)] +
                 [(258, "triggers lost")])


def drop_check(counters_path, summary, report):
    """Every counter of a lost word, hit, cluster or trigger stays at zero
    over the run, and the chips drop no hit. Returns the failures."""
    failures = 0
    for index, name in DROP_COUNTERS:
        count = image_count(counters_path, index)
        if count:
            failures += 1
            report(f"  {name}: {count} (counter {index})")
    dropped = int(summary.get("chip_hits_dropped", "-1"))
    if dropped != 0:
        failures += 1
        report(f"  hits dropped by the chips: {dropped}")
    report(f"drops: {len(DROP_COUNTERS)} drop counters read, {failures} of them or the chips' drops not zero")
    return failures


def read_data_frames(path):
    """End of every data frame on the line in image fine units, and its
    record count."""
    if not os.path.exists(path):
        raise CompareError(f"{path} missing")
    frames = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if len(parts) != 2:
                raise CompareError(f"{path}:{number}: expected end time and record count")
            frames.append((int(parts[0]), int(parts[1])))
    return sorted(frames)


def line_rate(frames, begin, end):
    """Records per microsecond (M/s) between the ends of the first and last
    data frames that end inside [begin, end], counting the records of every
    frame after the first. None when fewer than three frames end there."""
    inside = [frame for frame in frames if begin <= frame[0] <= end]
    if len(inside) < 3:
        return None, inside
    records = sum(count for _, count in inside[1:])
    return records * 640.0 / (inside[-1][0] - inside[0][0]), inside


def line_summary(frames, report):
    if len(frames) < 2:
        report(f"line: {len(frames)} data frames after T0")
        return
    rate, _ = line_rate(frames, frames[0][0], frames[-1][0])
    full = sum(1 for _, count in frames if count == 72)
    report(f"line: {len(frames)} data frames from {frames[0][0] / 640.0:.1f} to {frames[-1][0] / 640.0:.1f} us, "
           f"{sum(count for _, count in frames)} records, {full} frames of 72 records, "
           f"mean {rate or 0.0:.3f} M records/s over that span")


def rate_check(frames, minimum, begin_us, end_us, report):
    rate, inside = line_rate(frames, int(begin_us * 640), int(end_us * 640))
    if rate is None:
        report(f"record rate: {len(inside)} data frames end between {begin_us} and {end_us} us, "
               f"at least 3 needed")
        return 1
    counts = [count for _, count in inside]
    gaps = [(b[0] - a[0]) / 640.0 for a, b in zip(inside, inside[1:])]
    report(f"record rate: {rate:.3f} M records/s between {inside[0][0] / 640.0:.2f} and "
           f"{inside[-1][0] / 640.0:.2f} us, {len(inside)} data frames of {min(counts)} to {max(counts)} "
           f"records (mean {sum(counts) / len(counts):.1f}), {min(gaps):.2f} to {max(gaps):.2f} us apart, "
           f"{minimum} M/s required")
    return 1 if rate < minimum else 0


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--received", required=True)
    parser.add_argument("--expected", required=True)
    parser.add_argument("--generated", required=True)
    parser.add_argument("--sent", required=True)
    parser.add_argument("--flags", required=True)
    parser.add_argument("--summary")
    parser.add_argument("--image-counters")
    parser.add_argument("--model-counters")
    parser.add_argument("--report")
    parser.add_argument("--links")
    parser.add_argument("--exclude", action="append", default=[],
                        help="FROM:TO in fine units, first-arrival times left out of the comparison")
    parser.add_argument("--checks", default="",
                        help="extra checks: hits_equal, events_equal_triggers, relock_45us, reset_window, "
                             "drops_counted, busy_cycle, no_drops, events_equal_driven, no_late, "
                             "reset_resume, reference_records, 'record_rate MIN FROM_US TO_US', 'flag_all FLAG', "
                             "'flag_on FLAG CHIP FROM_US TO_US COUNT', 'flag_off FLAG CHIP [FROM_US TO_US]', "
                             "'flag_off_after_status FLAG CHIP MARGIN_US'")
    args = parser.parse_args()
    checks = [name for name in args.checks.split(",") if name]
    span_kinds = ("flag_on", "flag_off", "flag_off_after_status")
    rate_checks = [name.split()[1:] for name in checks if name.split()[0] == "record_rate"]
    flag_checks = [name.split()[1:] for name in checks if name.split()[0] == "flag_all"]
    span_checks = [name.split() for name in checks if name.split()[0] in span_kinds]
    checks = [name for name in checks if name.split()[0] not in ("record_rate", "flag_all") + span_kinds]

    lines = []

    def report(text):
        print(text)
        lines.append(text)

    failed = False
    try:
        received = read_records(args.received)
        expected_clusters = read_records(args.expected)
        expected_events = read_records(args.expected + ".events")
        if not expected_clusters and not expected_events:
            raise CompareError("the model expects no record, so the run shows nothing")
        if not received:
            raise CompareError("no record received while the model expects "
                               f"{len(expected_clusters)} cluster and {len(expected_events)} event records")

        # Record for record, outside the excluded windows
        got_clusters, got_events = group(received)
        want_clusters, _ = group(expected_clusters)
        resume = "reset_resume" in checks
        windows = (reset_windows(args.generated, read_link_events(args.links), resume)
                   if "reset_window" in checks or resume else [])
        for begin, end in windows:
            report(f"reset window: first arrivals {begin} to {end} fine left out")
        for text in args.exclude:
            begin, _, end = text.partition(":")
            windows.append((int(begin), int(end)))
        if windows:
            def outside(record):
                first = field(record, 45, 36)
                return not any(begin <= first <= end for begin, end in windows)
            for chip in range(8):
                kept_want = [r for r in want_clusters.get(chip, []) if outside(r)]
                kept_got = [r for r in got_clusters.get(chip, []) if outside(r)]
                report(f"chip {chip}: window leaves out {len(want_clusters.get(chip, [])) - len(kept_want)} "
                       f"expected and {len(got_clusters.get(chip, [])) - len(kept_got)} received records")
                want_clusters[chip] = kept_want
                got_clusters[chip] = kept_got
        report(f"records: {len(expected_clusters)} cluster and {len(expected_events)} event records expected, "
               f"{sum(len(v) for v in got_clusters.values())} and {len(got_events)} received")
        differences = 0
        drops = image_drops(args.image_counters) if "drops_counted" in checks else {}
        for chip in range(8):
            want = want_clusters.get(chip, [])
            got = got_clusters.get(chip, [])
            if "drops_counted" in checks:
                # Whole clusters may be dropped at admission, each one counted
                unmatched, skipped = subsequence_streams(f"chip {chip} cluster", want, got, CLUSTER_FIELDS, report)
                counted = drops.get(chip)
                report(f"chip {chip}: {len(want)} expected, {len(got)} received in order, {unmatched} not "
                       f"expected, {skipped} missing, {counted} counted as dropped")
                if unmatched or counted is None or counted != skipped:
                    differences += 1
            else:
                count = compare_streams(f"chip {chip} cluster", want, got, CLUSTER_FIELDS, report)
                report(f"chip {chip}: {len(want)} expected, {len(got)} received, {count} differ")
                differences += count
        count = compare_streams("event", expected_events, got_events, EVENT_FIELDS, report)
        report(f"events: {len(expected_events)} expected, {len(got_events)} received, {count} differ")
        differences += count
        if differences:
            failed = True

        # Flags near lost hits
        edges = read_flag_edges(args.flags)
        link_events = read_link_events(args.links)
        link_lost, error_lost, _ = lost_hits(args.generated, args.sent, edges, link_events, report)
        join_time = join_time_of(args.generated)
        if flag_check("link loss", 0, link_lost, got_clusters, join_time, report):
            failed = True
        if flag_check("code error", 4, error_lost, got_clusters, join_time, report):
            failed = True

        # A flag that every cluster record must carry
        for values in flag_checks:
            if len(values) != 1 or len(values[0]) != 1 or values[0] not in FLAG_NAMES:
                raise CompareError("flag_all takes one flag letter")
            bit = FLAG_NAMES.index(values[0])
            records = [(chip, record) for chip in sorted(got_clusters) for record in got_clusters[chip]]
            without = [(chip, record) for chip, record in records if not field(record, 148, 8) >> bit & 1]
            report(f"flag {values[0]}: {len(records) - len(without)} of {len(records)} cluster records carry it")
            for chip, record in without[:8]:
                report(f"  chip {chip} record without {values[0]}: {describe(record, CLUSTER_FIELDS)}")
            if without or not records:
                failed = True

        summary = read_pairs(args.summary) if args.summary else {}

        # Every trigger has its event
        if "events_equal_triggers" in checks:
            generated = 0
            with open(os.path.join(args.generated, "triggers.txt")) as handle:
                generated = sum(1 for line in handle if line.strip())
            generated += int(summary.get("clock_triggers", "0"))
            driven = int(summary.get("triggers_driven", "-1"))
            report(f"triggers: {generated} generated, {driven} driven, {len(got_events)} event records")
            if not (generated == driven == len(got_events)):
                report("  not every trigger has its event record")
                failed = True

        # R on the records made before the reference is adopted
        if "reference_records" in checks:
            if reference_check(args.sent, args.generated, got_clusters, got_events, report):
                failed = True

        # Busy asserted and released, and carried by events
        if "busy_cycle" in checks:
            rises = int(summary.get("busy_rises", "-1"))
            falls = int(summary.get("busy_falls", "-1"))
            flagged = sum(1 for record in got_events if field(record, 148, 8) >> 7 & 1)
            image_busy = image_count(args.image_counters, 257)
            image_triggers = image_count(args.image_counters, 256)
            model = read_pairs(args.model_counters) if args.model_counters else {}
            model_busy = int(model.get("TRIGGERS_WHILE_BUSY", "-1"))
            model_triggers = int(model.get("TRIGGERS", "-1"))
            report(f"busy: asserted {rises} and released {falls} times after T0, {flagged} of {len(got_events)} "
                   f"event records with the busy flag, triggers while busy {image_busy} in the image and "
                   f"{model_busy} in the model, triggers {image_triggers} and {model_triggers}")
            if rises < 1 or falls < 1:
                report("  busy was not both asserted and released")
                failed = True
            if flagged < 1:
                report("  no event record carries the busy flag")
                failed = True
            if image_busy != model_busy or image_triggers != model_triggers:
                report("  trigger counts differ from the model's")
                failed = True

        # Triggers a busy-honouring source withheld, and events of the rest
        if "events_equal_driven" in checks:
            with open(os.path.join(args.generated, "triggers.txt")) as handle:
                generated = sum(1 for line in handle if line.strip())
            driven = int(summary.get("triggers_driven", "-1"))
            withheld = int(summary.get("triggers_withheld", "-1"))
            report(f"triggers: {generated} generated, {driven} driven, {withheld} withheld while busy, "
                   f"{len(got_events)} event records")
            if driven + withheld != generated or driven != len(got_events):
                report("  not every trigger driven has its event record")
                failed = True

        # No lost word, hit, cluster or trigger
        if "no_drops" in checks:
            if drop_check(args.image_counters, summary, report):
                failed = True

        # Records on the line
        frames_path = os.path.join(args.sent, "data_frames.txt")
        if rate_checks or os.path.exists(frames_path):
            frames = read_data_frames(frames_path)
            line_summary(frames, report)
            for values in rate_checks:
                if len(values) != 3:
                    raise CompareError("record_rate takes the minimum in M/s and the window in us")
                if rate_check(frames, float(values[0]), float(values[1]), float(values[2]), report):
                    failed = True

        # Relock time after the line is back
        if "relock_45us" in checks:
            if not args.links or not os.path.exists(args.links):
                raise CompareError("link_events.txt missing")
            if link_relock_check(args.links, report):
                failed = True

        # Hits through T0, hits after a reset of clk_proc
        all_clusters, _ = group(received)
        if "no_late" in checks:
            if late_check(args.generated, args.sent, all_clusters, args.image_counters, args.model_counters, report):
                failed = True
        if "reset_resume" in checks:
            if reset_resume_check(args.generated, link_events, all_clusters, args.image_counters, report):
                failed = True

        # A flag by chip and time, over every record received
        for values in span_checks:
            if flag_span_check(values[0], values[1:], all_clusters, args.generated, link_events, report):
                failed = True

        # Counters side by side, for the record
        if args.image_counters and args.model_counters:
            if not os.path.exists(args.image_counters) or not os.path.exists(args.model_counters):
                raise CompareError("counter files missing")
            image = read_pairs(args.image_counters)
            model = read_pairs(args.model_counters)
            start_path = args.image_counters.replace("image_counters.txt", "image_counters_start.txt")
            if os.path.exists(start_path):
                start = read_pairs(start_path)
                image = {name: str((int(value) - int(start.get(name, "0"))) % (1 << 32))
                         for name, value in image.items()}
            rows = []
            for pair in range(16):
                rows.append((f"hits pair {pair:2d}", image.get(str(8 * pair)), model.get(f"HITS_PAIR_{pair:02d}")))
            for chip in range(8):
                base = 128 + 16 * chip
                rows.append((f"late hits chip {chip}", image.get(str(base + 1)), model.get(f"LATE_HITS_CHIP_{chip}")))
                rows.append((f"masked chip {chip}", image.get(str(base + 4)), model.get(f"MASKED_HITS_CHIP_{chip}")))
                rows.append((f"below threshold chip {chip}", image.get(str(base + 5)),
                             model.get(f"BELOW_THRESHOLD_CHIP_{chip}")))
                rows.append((f"clusters chip {chip}", image.get(str(base + 8)), model.get(f"CLUSTERS_CHIP_{chip}")))
            unequal = [row for row in rows if row[1] != row[2]]
            report(f"counters: {len(rows) - len(unequal)} of {len(rows)} equal to the model's")
            for name, got, want in unequal[:12]:
                report(f"  {name}: image {got}, model {want}")
            if "hits_equal" in checks:
                hits_unequal = [row for row in unequal if row[0].startswith("hits")]
                dropped = int(summary.get("chip_hits_dropped", "-1"))
                report(f"hits: {16 - len(hits_unequal)} of 16 pairs counted as the model counts them, "
                       f"{dropped} hits dropped by the chips")
                if hits_unequal or dropped != 0:
                    failed = True
    except CompareError as error:
        report(f"compare: cannot compare: {error}")
        failed = True

    report("compare: FAILED" if failed else "compare: passed")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
