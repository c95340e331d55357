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
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_crossings import Failure, Netlist  # noqa: E402

# Ports that a global clock network drives
CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB", "SCLK", "ECLK", "CLKI", "CLKFB"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--limit", type=int, default=1100)
args = parser.parse_args()

try:
    netlist = Netlist(args.netlist)
except Failure as error:
    sys.exit(f"FAIL {error}")


def name_of(bit):
    return min(netlist.names.get(bit, [f"bit {bit}"]), key=len)


# Sinks of each net bit
sinks = collections.Counter()
clock_sinks = collections.Counter()
for cell in netlist.cells.values():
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
nets = [(count, bit) for bit, count in sinks.most_common() if clock_sinks[bit] * 2 <= count]
over = [(count, name_of(bit)) for count, bit in nets if count > args.limit]

largest_count, largest_bit = nets[0] if nets else (0, None)
largest_name = name_of(largest_bit) if nets else "none"
print(f"largest non-clock net: {largest_name}, {largest_count} sinks, limit {args.limit}")
for count, name in over:
    print(f"FAIL {name}: {count} sinks")
if over:
    sys.exit(1)
print("PASS fan-out")
