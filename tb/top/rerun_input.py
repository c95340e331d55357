#!/usr/bin/env python3
# ===========================================================================
# rerun_input.py
# Model input from what the image received
# ===========================================================================
"""Builds the model's input directory from a bench run: the scenario's SRAM
image, register writes and testbench events, the trigger stamps the image took, the characters
the chips sent with the slots a pair received while not locked left out, and
the flag edges the image reported when the scenario asks for them."""

import argparse
import os
import sys

FINE_PER_SLOT = 20


def unlocked_spans(path):
    """Per pair, the slots from an unlock of the pair to its next lock."""
    spans = {}
    start = {}
    if not os.path.exists(path):
        return spans
    with open(path) as handle:
        events = sorted(tuple(int(p) if i != 1 else p for i, p in enumerate(line.split()))
                        for line in handle if len(line.split()) == 3)
    for time, kind, pair in events:
        if kind == "unlocked" and pair not in start:
            start[pair] = time // FINE_PER_SLOT
        elif kind == "locked" and pair in start:
            spans.setdefault(pair, []).append((start.pop(pair), time // FINE_PER_SLOT + 1))
    for pair, slot in start.items():
        spans.setdefault(pair, []).append((slot, 1 << 62))
    return spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True, help="the generated input directory")
    parser.add_argument("--run", required=True, help="the bench's output directory")
    parser.add_argument("--out", required=True, help="the model input directory to write")
    parser.add_argument("--flags", action="store_true", help="give the model the flag edges the image reported")
    args = parser.parse_args()

    generated = ("config.txt", "events.txt", "sram.hex")
    for name in list(generated) + [f"sent_{pair:02d}.txt" for pair in range(16)]:
        source = os.path.join(args.input if name in generated else args.run, name)
        if not os.path.exists(source):
            print(f"rerun_input: {source} missing")
            return 1
    os.makedirs(args.out, exist_ok=True)

    for name in ("config.txt", "events.txt"):
        with open(os.path.join(args.input, name)) as source, open(os.path.join(args.out, name), "w") as target:
            target.write(source.read())
    link = os.path.join(args.out, "sram.hex")
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(os.path.abspath(os.path.join(args.input, "sram.hex")), link)

    stamps = os.path.join(args.run, "triggers_sent.txt")
    with open(os.path.join(args.out, "triggers.txt"), "w") as target:
        if os.path.exists(stamps):
            with open(stamps) as source:
                target.write(source.read())

    # Characters, without those a pair took in while it was not locked. The
    # last character stays, since the model runs until the last slot.
    spans = unlocked_spans(os.path.join(args.run, "link_events.txt"))
    left_out = 0
    for pair in range(16):
        with open(os.path.join(args.run, f"sent_{pair:02d}.txt")) as source:
            lines = [line for line in source if len(line.split()) == 2]
        with open(os.path.join(args.out, f"pair_{pair:02d}.txt"), "w") as target:
            for index, line in enumerate(lines):
                slot = int(line.split()[0])
                if index + 1 < len(lines) and any(begin <= slot < end for begin, end in spans.get(pair, [])):
                    left_out += 1
                    continue
                target.write(line)

    if args.flags:
        flags = os.path.join(args.run, "flag_events.txt")
        if not os.path.exists(flags):
            print(f"rerun_input: {flags} missing")
            return 1
        with open(flags) as source, open(os.path.join(args.out, "flag_events.txt"), "w") as target:
            target.write(source.read())

    print(f"rerun_input: {left_out} characters left out while their pair was not locked, "
          f"{sum(len(s) for s in spans.values())} unlocked spans")
    return 0


if __name__ == "__main__":
    sys.exit(main())
