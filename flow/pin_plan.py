#!/usr/bin/env python3
# ===========================================================================
# pin_plan.py
# Writes the pin and bank constraints from iodb
# ===========================================================================
"""Assigns every top-level port to a package pin of the LFE5U-85F CABGA554 by
the bank plan and writes constraints/pins.lpf. Pins are taken from the Trellis
database, so a pin that is not bonded or not in its bank stops the script."""

import json
import os
import sys

DATABASE = os.environ.get(
    "TRELLIS_DB", "/usr/local/share/trellis/database")
IODB = os.path.join(DATABASE, "ECP5", "LFE5U-85F", "iodb.json")

# ---------------------------------------------------------------------------
# Bank contents
# ---------------------------------------------------------------------------
# Lists are filled in pin order along each edge. A name ending in [n] is one
# bit of a bus. The LVDS ports name only their true pin.

TOP_DQ = [f"sram_dq[{i}]" for i in range(72)]

BANK7 = ["ref_clk_in@C2", "sram_ce_n", "sram_we_n", "sram_adv_n", "sram_oe_n"] + \
        [f"sram_addr[{i}]" for i in range(10)] + ["trigger_in", "t0_in", "busy_out"]

BANK2 = ["local_osc_in@C25", "sram_clk"] + \
        [f"sram_addr[{i}]" for i in range(10, 19)] + \
        ["rgmii_rxc@N21", "rgmii_rx_ctl", "rgmii_rxd[0]", "rgmii_rxd[1]", "rgmii_rxd[2]",
         "rgmii_rxd[3]", "rgmii_txc", "rgmii_tx_ctl", "rgmii_txd[0]", "rgmii_txd[1]",
         "rgmii_txd[2]", "rgmii_txd[3]", "phy_mdc", "phy_mdio", "phy_reset_n"]

BANK4 = [f"led[{i}]" for i in range(4)]

BANK8 = ["flash_mosi@AE2", "flash_miso@AD2", "flash_cs_n@AA2"]

LVCMOS33 = "IO_TYPE=LVCMOS33"
LVDS_IN = "IO_TYPE=LVDS DIFFRESISTOR=100"
LVDS_OUT = "IO_TYPE=LVDS"


def load():
    with open(IODB) as handle:
        data = json.load(handle)
    package = data["packages"]["CABGA554"]
    metadata = {(m["col"], m["row"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for name, location in package.items():
        meta = metadata[(location["col"], location["row"], location["pio"])]
        pins[name] = dict(bank=meta["bank"], row=location["row"], col=location["col"],
                          pio=location["pio"], function=meta.get("function", ""))
    return pins


def edge_order(pins, bank):
    chosen = [(p["row"], p["col"], p["pio"], name) for name, p in pins.items() if p["bank"] == bank]
    return [name for _, _, _, name in sorted(chosen)]


def fill(pins, bank, ports, used):
    free = [n for n in edge_order(pins, bank) if n not in used]
    placed = []
    fixed = [p for p in ports if "@" in p]
    for entry in fixed:
        port, pin = entry.split("@")
        if pins.get(pin, {}).get("bank") != bank:
            sys.exit(f"pin_plan: {pin} for {port} is not in bank {bank}")
        used.add(pin)
        placed.append((port, pin))
    free = [n for n in free if n not in used]
    for port in [p for p in ports if "@" not in p]:
        if not free:
            sys.exit(f"pin_plan: bank {bank} has no pin left for {port}")
        pin = free.pop(0)
        used.add(pin)
        placed.append((port, pin))
    return placed


def chip_pairs(pins, bank, first_chip):
    # Each chip takes three PIO groups: A/B of the first carries the command,
    # A/B of the second the forwarded clock, C/D of both the two data pairs.
    groups = {}
    for name, p in pins.items():
        if p["bank"] == bank:
            groups.setdefault(p["row"], {})[p["pio"]] = name
    rows = sorted(groups)
    if len(rows) < 12:
        sys.exit(f"pin_plan: bank {bank} has {len(rows)} PIO groups, 12 needed")
    placed = []
    for chip in range(4):
        g0, g1 = groups[rows[3 * chip]], groups[rows[3 * chip + 1]]
        number = first_chip + chip
        placed.append((f"chip_cmd_p[{number}]", g0["A"], LVDS_OUT))
        placed.append((f"chip_clk_p[{number}]", g1["A"], LVDS_OUT))
        placed.append((f"link_p[{2 * number}]", g0["C"], LVDS_IN))
        placed.append((f"link_p[{2 * number + 1}]", g1["C"], LVDS_IN))
    return placed


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "constraints/pins.lpf"
    pins = load()
    used = set()
    rows = []

    top_pins = edge_order(pins, 0) + edge_order(pins, 1)
    if len(top_pins) != 72:
        sys.exit(f"pin_plan: top edge has {len(top_pins)} pins, 72 expected")
    for port, pin in zip(TOP_DQ, top_pins):
        used.add(pin)
        rows.append((port, pin, LVCMOS33 + " SLEWRATE=FAST", pins[pin]["bank"]))

    for bank, ports in ((7, BANK7), (2, BANK2), (4, BANK4), (8, BANK8)):
        for port, pin in fill(pins, bank, ports, used):
            rows.append((port, pin, LVCMOS33, bank))

    for bank, first in ((6, 0), (3, 4)):
        for port, pin, standard in chip_pairs(pins, bank, first):
            used.add(pin)
            rows.append((port, pin, standard, bank))

    with open(out, "w") as handle:
        handle.write("# ===========================================================================\n")
        handle.write("# pins.lpf\n")
        handle.write("# Pin and I/O standard of every port\n")
        handle.write("# ===========================================================================\n")
        handle.write("# Generated by flow/pin_plan.py from the Trellis iodb. Do not edit.\n\n")
        for bank in (0, 1, 7, 2, 6, 3, 4, 8):
            handle.write(f"# bank {bank}\n")
            for port, pin, standard, row_bank in rows:
                if row_bank == bank:
                    handle.write(f'LOCATE COMP "{port}" SITE "{pin}";\n')
                    handle.write(f'IOBUF PORT "{port}" {standard};\n')
            handle.write("\n")
    print(f"pin_plan: {len(rows)} ports placed in {out}")


if __name__ == "__main__":
    main()
