#!/usr/bin/env python3
# ===========================================================================
# check_fanout.py
# Fan-out limit on the synthesized image's nets
# ===========================================================================
"""Reads the flat netlist of the image and fails when a net other than a
clock drives more sinks than the limit. A reset or enable that spans the die
takes routing in every region it reaches, and synthesis merges identical
synchronizers and registers into one such net unless they are kept apart."""

import argparse
import collections
import json
import sys

# Ports that a global clock network drives
CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB", "SCLK", "ECLK", "CLKI", "CLKFB"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="mfx_top")
parser.add_argument("--limit", type=int, default=1100)
args = parser.parse_args()

with open(args.netlist) as handle:
    design = json.load(handle)
if args.top not in design.get("modules", {}):
    sys.exit(f"FAIL no module {args.top} in {args.netlist}")
module = design["modules"][args.top]

# Shortest name of each net bit
names = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
            names[bit] = name

# Sinks of each net bit
sinks = collections.Counter()
clock_sinks = collections.Counter()
for cell in module["cells"].values():
    directions = cell.get("port_directions", {})
    for port, bits in cell["connections"].items():
        if directions.get(port) != "input":
            continue
        for bit in bits:
            if isinstance(bit, int):
                sinks[bit] += 1
                if port in CLOCK_PORTS:
                    clock_sinks[bit] += 1

if not sinks:
    sys.exit(f"FAIL no cell inputs found in {args.netlist}")

# Clocks are the nets that drive clock ports for most of their sinks
over = []
for bit, count in sinks.most_common():
    if count <= args.limit:
        break
    if clock_sinks[bit] * 2 > count:
        continue
    over.append((count, names.get(bit, f"bit {bit}")))

largest = next(((count, names.get(bit, f"bit {bit}")) for bit, count in sinks.most_common()
                if clock_sinks[bit] * 2 <= count), (0, "none"))
print(f"largest non-clock net: {largest[1]}, {largest[0]} sinks, limit {args.limit}")
for count, name in over:
    print(f"FAIL {name}: {count} sinks")
if over:
    sys.exit(1)
print("PASS fan-out")
