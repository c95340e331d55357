#!/usr/bin/env python3
# ===========================================================================
# iologic_check.py
# Checks that every SRAM pin register sits in its IOLOGIC
# ===========================================================================
"""Reads a routed nextpnr netlist of sram_pads_top and checks, pin by pin,
that the DQ input, output and tristate registers, the address and control
output registers and the forwarded clock are placed in the IOLOGIC of their
pin, all on one clock net. Exits non-zero and names each pin that fails."""

import json
import re
import sys


def main():
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    module = design["modules"][next(iter(design["modules"]))]
    cells = module["cells"]

    # Port bit of every pad net
    port_of_bit = {}
    for port, info in module["ports"].items():
        bits = info["bits"]
        for index, bit in enumerate(bits):
            port_of_bit[bit] = f"{port}[{index}]" if len(bits) > 1 else port

    # An IOLOGIC is named after its pad cell with an $IOL suffix, and the
    # pad cell's B pin is on the port
    logic = {}
    for name, cell in cells.items():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            pad = cells.get(re.sub(r"\$IOL$", "", name))
            if pad is None or not pad["connections"].get("B"):
                continue
            logic[port_of_bit.get(pad["connections"]["B"][0], name)] = cell

    wanted = {}
    for line in range(72):
        wanted[f"sram_dq[{line}]"] = ("FF.INREGMODE", "OUTREG.OUTREGMODE", "TSREG.OUTREGMODE")
    for bit in range(19):
        wanted[f"sram_addr[{bit}]"] = ("OUTREG.OUTREGMODE",)
    for control in ("sram_ce_n", "sram_we_n", "sram_oe_n"):
        wanted[control] = ("OUTREG.OUTREGMODE",)

    failures = []
    clock_nets = set()
    for port, registers in sorted(wanted.items()):
        cell = logic.get(port)
        if cell is None:
            failures.append(f"{port}: no IOLOGIC")
            continue
        for register in registers:
            if cell["parameters"].get(register) != "FF":
                failures.append(f"{port}: {register} is not a register in the IOLOGIC")
        clock_nets.add(tuple(cell["connections"].get("CLK", [])))
        if port.startswith("sram_dq") and "DELAY.DEL_VALUE" not in cell["parameters"]:
            failures.append(f"{port}: no input delay in the IOLOGIC")

    clock = logic.get("sram_clk")
    if clock is None or clock["parameters"].get("MODE") != "IDDRX1_ODDRX1":
        failures.append("sram_clk: not forwarded by an ODDRX1F in its IOLOGIC")
    else:
        clock_nets.add(tuple(clock["connections"].get("CLK", [])))

    if len(clock_nets) != 1:
        failures.append(f"the SRAM IOLOGIC use {len(clock_nets)} clock nets, not one")

    for failure in failures:
        print("iologic_check: " + failure)
    print(f"iologic_check: {len(wanted) + 1 - len({f.split(':')[0] for f in failures})} of {len(wanted) + 1} "
          f"SRAM pins with their registers in IOLOGIC")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
