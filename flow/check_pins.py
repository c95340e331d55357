#!/usr/bin/env python3
# ===========================================================================
# check_pins.py
# Every top-level port bit has a pin and an I/O standard
# ===========================================================================
"""Usage: check_pins.py NETLIST.json PINS.lpf OUTDIR

Regenerates the pin constraints into OUTDIR and fails if they differ from the
committed file, then fails for any port bit of the netlist's top module
without a LOCATE and an IOBUF line, and for any constrained port that the
netlist does not have."""

import json
import os
import re
import subprocess
import sys


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 1
    netlist, lpf, outdir = sys.argv[1:]
    os.makedirs(outdir, exist_ok=True)

    fresh = os.path.join(outdir, "pins.lpf")
    subprocess.run([sys.executable, "flow/pin_plan.py", fresh, os.path.join(outdir, "plan.rst")],
                   check=True)
    if open(fresh).read() != open(lpf).read():
        print(f"check_pins: {lpf} differs from what flow/pin_plan.py writes")
        return 1

    located, buffered = set(), set()
    for line in open(lpf):
        match = re.match(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', line)
        if match:
            located.add(match.group(1))
        match = re.match(r'IOBUF PORT "([^"]+)" IO_TYPE=(\S+)', line)
        if match:
            buffered.add(match.group(1))

    with open(netlist) as handle:
        design = json.load(handle)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print("check_pins: the netlist has no single top module")
        return 1
    bits = set()
    for name, port in tops[0]["ports"].items():
        width = len(port["bits"])
        if width == 1:
            bits.add(name)
        else:
            bits.update(f"{name}[{i}]" for i in range(width))

    failed = 0
    for bit in sorted(bits):
        if bit not in located or bit not in buffered:
            print(f"check_pins: port {bit} has no pin or no I/O standard")
            failed += 1
    for bit in sorted(located - bits):
        print(f"check_pins: constrained port {bit} is not in the netlist")
        failed += 1
    print(f"check_pins: {len(bits)} port bits, {failed} problems")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
