#!/usr/bin/env python3
# ===========================================================================
# check_crossings.py
# Clock crossings of the routed image
# ===========================================================================
"""Finds every connection between two clocks in the synthesized netlist and
checks it against the crossings of the clock and reset plan, then bounds the
multi-bit crossings with the routed delays of the nextpnr report."""

import argparse
import json
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Clocks and interface inputs
# ---------------------------------------------------------------------------
CLOCKS = ["clk_link", "clk_proc", "clk_sram", "clk_tx", "clk_txc", "clk_rx"]

# Pins captured by the clock that comes with them are interfaces, not
# crossings.
INTERFACE_INPUTS = [
    (r"link_p\[\d+\]",                   "clk_link"),
    (r"rgmii_rx_ctl|rgmii_rxd\[\d\]",    "clk_rx"),
    (r"sram_dq\[\d+\]",                  "clk_sram"),
    (r"flash_miso",                      "clk_proc"),
]

# ---------------------------------------------------------------------------
# Crossings the plan allows without a synchronizer
# ---------------------------------------------------------------------------
# Each row gives the plan row it covers, the two clocks, whether its routed
# delay is bounded, and patterns for the source and the destination. A
# pattern is matched against the register name, the cell name and the RTL
# file of the register, since synthesis renames many registers. A block RAM
# row names the RAM itself on both sides.
ALLOWED = [
    # plan row                      from        to          bounded  source                                                destination
    ("SRAM return words",           "clk_sram", "clk_proc", False,   r"u_arbiter\.u_words\.mem\.\d+\.\d+",                r".*"),
    ("coefficient read-back word",  "clk_sram", "clk_proc", True,    r"u_arbiter\.coef_rdata",                            r"rtl/top/reg_file\.v"),
    ("coefficient write data",      "clk_proc", "clk_sram", True,    r"u_arbiter\.coef_hold_data",                        r"u_sram\.(write_hold|g_lane\[\d+\]\.hold_byte)"),
    ("datagrams",                   "clk_proc", "clk_tx",   False,   r"u_event\.u_builder\.u_buffer\.mem\.\d+\.\d+",        r".*"),
    ("time counter reload",         "clk_proc", "clk_link", True,    r"rtl/link/time_copy\.v",                            r"rtl/link/time_base\.v"),
    ("addresses and ports",         "clk_proc", "clk_tx",   True,    r"u_eth\.u_core\.u_tx_config\.hold",                r".*"),
    ("addresses and ports",         "clk_proc", "clk_rx",   True,    r"u_eth\.u_core\.u_rx_config\.hold",                r".*"),
    ("register requests",           "clk_rx",   "clk_proc", False,   r"u_eth\.u_core\.u_protocol\.u_request_buffer\.mem\.\d+\.\d+", r".*"),
    ("register requests",           "clk_rx",   "clk_tx",   True,    r"u_eth\.u_core\.u_protocol\.held_\w+",             r"rtl/eth/(reg_protocol|eth_mac_tx)\.v"),
    ("register requests",           "clk_tx",   "clk_proc", True,    r"u_eth\.u_core\.u_protocol\.request_half",          r"u_eth\.u_core\.u_protocol\.u_bridge\.read_half"),
    ("register replies",            "clk_proc", "clk_tx",   False,   r"u_eth\.u_core\.u_protocol\.u_reply_store\.mem\.\d+\.\d+", r".*"),
    ("register replies",            "clk_proc", "clk_tx",   True,    r".*",                                               r"u_eth\.u_core\.u_protocol\.(last_sequence|stored_\w+|reply_length|at_last).*"),
    ("register replies",            "clk_tx",   "clk_proc", True,    r"u_eth\.u_core\.u_protocol\.stored_half",           r"u_eth\.u_core\.u_protocol\.u_bridge\.reply_half"),
    ("ARP replies",                 "clk_rx",   "clk_tx",   True,    r"u_eth\.u_core\.u_arp\.held_(ip|mac)",              r"rtl/eth/(arp_responder|eth_mac_tx)\.v"),
    ("PHY management input",        "pin phy_mdio", "clk_proc", False, r"pin phy_mdio",                                 r".*"),
]

# A multi-bit crossing must arrive within one period of the faster clock, so
# that every bit has settled before the slowest synchronizer (two flops)
# can release the capture.
BOUND_PERIODS = 1.0

# ---------------------------------------------------------------------------
# Cell library
# ---------------------------------------------------------------------------
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "DELAYF", "$_TBUF_", "MULT18X18D"}
IGNORED_CELLS = {"$scopeinfo"}
CLOCK_BUFFERS = {"DCCA": "CLKI"}
CLOCK_ROOTS = {"EHXPLLL", "DCSC"}
SINK_ONLY = {"USRMCLK"}


class Failure(Exception):
    pass


def bit_key(bit):
    return bit if isinstance(bit, int) else None


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"{what} {path}: cannot read ({error})")


# ===========================================================================
# Netlist
# ===========================================================================
class Netlist:
    def __init__(self, path):
        design = load_json(path, "netlist")
        tops = [m for m in design.get("modules", {}).values()
                if str(m.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            raise Failure(f"netlist {path}: expected one top module, found {len(tops)}")
        module = tops[0]
        self.cells = {}
        self.instances = {}
        for name, cell in module["cells"].items():
            if cell["type"] == "$scopeinfo":
                attributes = cell["attributes"]
                module_name = attributes.get("module_hdlname")
                if module_name is None:
                    module_name = re.sub(r"^\$paramod(\$[0-9a-f]+)?\\", "", attributes.get("module", ""))
                    module_name = module_name.split("\\")[0]
                self.instances[name] = module_name
            else:
                self.cells[name] = cell

        # Net names and pins
        self.names = defaultdict(list)
        self.source_file = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name", 0):
                continue
            bits = net["bits"]
            self.source_file[name] = net.get("attributes", {}).get("src", "").split(":")[0]
            offset = net.get("offset", 0)
            for index, bit in enumerate(bits):
                if bit_key(bit) is None:
                    continue
                if len(bits) == 1:
                    self.names[bit].append(name)
                else:
                    position = offset + (len(bits) - 1 - index if net.get("upto") else index)
                    self.names[bit].append(f"{name}[{position}]")
        self.pins = {}
        for name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    if bit_key(bit) is not None:
                        self.pins[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

        # Drivers and directions
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output" or (cell["type"] == "TRELLIS_IO" and port == "O"):
                    for bit in bits:
                        if bit_key(bit) is not None:
                            self.driver[bit] = (name, port)

    def register(self, cell):
        """Names a clocked cell by the RTL signal on its output."""
        kind = self.cells[cell]["type"]
        if kind not in ("TRELLIS_FF",):
            return cell
        source_file = self.cells[cell]["attributes"].get("src", "").split(":")[0]
        names = []
        for bit in self.bits(cell, "Q"):
            names.extend(self.names.get(bit, []))
        same_file = [n for n in names if self.source_file.get(re.sub(r"\[\d+\]$", "", n)) == source_file]
        chosen = (same_file or names or [cell])[0]
        return re.sub(r"\[\d+\]$", "", chosen)

    def direction(self, cell, port):
        direction = self.cells[cell].get("port_directions", {}).get(port)
        if direction is None:
            raise Failure(f"cell {cell} ({self.cells[cell]['type']}): pin {port} has no direction")
        return direction

    def bits(self, cell, port):
        return self.cells[cell]["connections"].get(port, [])


# ===========================================================================
# Clock domains
# ===========================================================================
def clock_of(netlist, bit, seen=None):
    if bit_key(bit) is None:
        return None
    seen = seen or set()
    if bit in seen:
        raise Failure(f"clock net {netlist.names[bit][:1]} drives itself")
    seen.add(bit)
    driver = netlist.driver.get(bit)
    if driver is not None:
        cell, port = driver
        kind = netlist.cells[cell]["type"]
        if kind in CLOCK_BUFFERS:
            return clock_of(netlist, netlist.bits(cell, CLOCK_BUFFERS[kind])[0], seen)
        if kind not in CLOCK_ROOTS:
            raise Failure(f"clock net {netlist.names[bit][:1]} is driven by {cell} ({kind})")
    elif bit not in netlist.pins:
        raise Failure(f"clock net {netlist.names[bit][:1]} has no driver")
    for name in netlist.names[bit]:
        if name in CLOCKS:
            return name
    raise Failure(f"clock net {netlist.names[bit][:3]} is not one of {', '.join(CLOCKS)}")


# Sequential pins: clock pin, data inputs, outputs
def ram_port(port):
    match = re.fullmatch(r"(?:DI|AD|CS|DO)([AB])\d+|(?:CE|OCE|WE|RST|CLK)([AB])", port)
    if not match:
        raise Failure(f"DP16KD pin {port} is not known")
    return match.group(1) or match.group(2)


def parameter(cell, name, default=0):
    value = str(cell["parameters"].get(name, default)).strip()
    return int(value, 2) if re.fullmatch(r"[01]+", value) else value


def sequential_pins(netlist, name):
    """Returns (clock pin, input pins, output pins) for each clocked part."""
    cell = netlist.cells[name]
    kind = cell["type"]
    ports = list(cell["connections"])
    if kind == "TRELLIS_FF":
        return [("CLK", [p for p in ports if p in ("DI", "M", "CE", "LSR")], ["Q"])]
    if kind == "IDDRX1F":
        return [("SCLK", ["D", "RST"], ["Q0", "Q1"])]
    if kind == "ODDRX1F":
        return [("SCLK", ["D0", "D1", "RST"], ["Q"])]
    if kind == "TRELLIS_DPR16X4":
        return [("WCK", ["DI", "WAD", "WRE"], [])]
    if kind == "DP16KD":
        # In the 36-bit mode port A writes both data halves and port B
        # reads both.
        wide = parameter(cell, "DATA_WIDTH_A") == 36
        parts = []
        for side in "AB":
            side_ports = [p for p in ports if ram_port(p) == side]
            if wide:
                side_ports = [p for p in ports
                              if (p.startswith("DI") and side == "A")
                              or (p.startswith("DO") and side == "B")
                              or (not p.startswith(("DI", "DO")) and ram_port(p) == side)]
            parts.append((f"CLK{side}",
                          [p for p in side_ports if not p.startswith(("DO", "CLK"))],
                          [p for p in side_ports if p.startswith("DO")]))
        return parts
    return None


# ===========================================================================
# Sources of every sequential input
# ===========================================================================
class Sources:
    """Backward trace through combinational cells to clocked outputs, pins,
    PLL locks and the storage of dual-clock RAMs."""

    def __init__(self, netlist, output_clock, storage_clock):
        self.netlist = netlist
        self.output_clock = output_clock
        self.storage_clock = storage_clock
        self.memo = {}

    def leaves(self, bit):
        """Returns a dict of source -> (domain, logic levels)."""
        if bit_key(bit) is None:
            return {}
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = {}
        found = {}
        netlist = self.netlist
        if bit in netlist.pins:
            pin = netlist.pins[bit]
            found[("pin", pin)] = ("pin " + pin, 0)
        else:
            driver = netlist.driver.get(bit)
            if driver is None:
                found[("undriven", str(netlist.names[bit][:1]))] = ("undriven", 0)
            else:
                cell, port = driver
                kind = netlist.cells[cell]["type"]
                if (cell, port) in self.output_clock:
                    found[(cell, port)] = (self.output_clock[(cell, port)], 0)
                elif kind == "TRELLIS_DPR16X4":
                    found[(cell, "storage")] = (self.storage_clock[cell], 0)
                    for address in netlist.bits(cell, "RAD"):
                        self.merge(found, self.leaves(address), 1)
                elif kind == "EHXPLLL" and port == "LOCK":
                    found[(cell, port)] = ("PLL lock", 0)
                elif kind in COMBINATIONAL or kind == "TRELLIS_IO":
                    if kind == "TRELLIS_IO":
                        pad = netlist.bits(cell, "B")
                        pin = netlist.pins.get(pad[0]) if pad else None
                        found[("pin", pin)] = ("pin " + str(pin), 0)
                    else:
                        for other, bits in netlist.cells[cell]["connections"].items():
                            if netlist.direction(cell, other) == "input":
                                for source in bits:
                                    self.merge(found, self.leaves(source), 1)
                elif kind in CLOCK_ROOTS or kind in CLOCK_BUFFERS:
                    found[(cell, port)] = ("clock used as data", 0)
                else:
                    raise Failure(f"cell {cell} ({kind}) output {port} has no timing model here")
        self.memo[bit] = found
        return found

    @staticmethod
    def merge(found, more, levels):
        for source, (domain, depth) in more.items():
            if source not in found or found[source][1] < depth + levels:
                found[source] = (domain, depth + levels)


# ===========================================================================
# Synchronizers of rtl/common
# ===========================================================================
SYNCHRONIZERS = r"(?:^|/)rtl/common/(mfx_sync|mfx_reset_sync|mfx_pulse_sync)\.v:(\d+)"
STAGE_NAMES = r"(.*)\.(meta|stable|toggle_meta|toggle_stable|toggle_last|chain)(\[\d+\])?"


def source_location(cell):
    return cell["attributes"].get("src", "").split("|")[0]


def stage_of(netlist, ff_clock, name):
    """Returns (instance, role) when the flip-flop is a synchronizer stage,
    role being first or later."""
    cell = netlist.cells[name]
    match = re.search(SYNCHRONIZERS, source_location(cell))
    if cell["type"] != "TRELLIS_FF" or not match:
        return None
    module = match.group(1)
    data = netlist.bits(name, "DI")
    driver = netlist.driver.get(data[0]) if data and bit_key(data[0]) is not None else None
    chained = False
    if driver is not None:
        before = netlist.cells[driver[0]]
        chained = (re.search(SYNCHRONIZERS, source_location(before)) is not None
                   and ff_clock.get(driver[0]) == ff_clock.get(name))
    if module == "mfx_pulse_sync" and driver is not None and not chained \
            and netlist.cells[driver[0]]["type"] != "TRELLIS_FF":
        return None
    instance = None
    for bit in netlist.bits(name, "Q"):
        for net in netlist.names.get(bit, []):
            named = re.fullmatch(STAGE_NAMES, net)
            if named and netlist.instances.get(named.group(1)) == module:
                instance = named.group(1)
    if instance is None:
        instance = re.split(r"_(?:TRELLIS_FF|LUT4|CCU2C|DI|Q)(?:_|$)", name)[0].rsplit(".", 1)[0]
    return instance, "later" if chained else "first"


def fifo_of(netlist, instance):
    parent, _, local = instance.rpartition(".")
    if netlist.instances.get(parent) == "mfx_async_fifo" and local in ("u_wg", "u_rg"):
        return parent
    return None


def fifo_storage(netlist, ram):
    parent = ram.rsplit(".mem.", 1)[0]
    if netlist.cells[ram]["type"] == "TRELLIS_DPR16X4" and netlist.instances.get(parent) == "mfx_async_fifo":
        return parent
    return None


# ===========================================================================
# Routed delays
# ===========================================================================
def parse_event(text):
    if text == "<async>":
        return "async"
    match = re.fullmatch(r"(posedge|negedge) (\S+)", text)
    if not match:
        raise Failure(f"report: unparsed clock event '{text}'")
    return match.group(2)


def routed_arrivals(report):
    """Maps (cell, pin) to the latest arrival over every launch clock and
    the set of capture clocks nextpnr saw there."""
    entries = report.get("detailed_net_timings")
    if not isinstance(entries, list) or not entries:
        raise Failure("report: no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    arrivals = {}
    for entry in entries:
        try:
            parse_event(entry["event"])
            for endpoint in entry["endpoints"]:
                key = (endpoint["cell"], endpoint["port"])
                latest = max(float(value) for value in endpoint["delay"])
                capture = parse_event(endpoint["event"])
                old_latest, captures = arrivals.get(key, (0.0, set()))
                arrivals[key] = (max(old_latest, latest), captures | {capture})
        except (KeyError, TypeError, ValueError) as error:
            raise Failure(f"report: unparsed net entry {str(entry)[:120]} ({error})")
    return arrivals


def clock_periods(report, netlist):
    by_name = {}
    for bit, names in netlist.names.items():
        for name in names:
            by_name.setdefault(name, bit)
    periods = {}
    net_domains = {}
    fmax = report.get("fmax")
    if not isinstance(fmax, dict) or not fmax:
        raise Failure("report: no fmax section")
    for clock, entry in fmax.items():
        net = re.sub(r"^\$glbnet\$", "", clock)
        net = re.sub(r"\$TRELLIS_IO_IN$", "", net)
        if net not in by_name:
            raise Failure(f"report: clock {clock} is not a net of the netlist")
        try:
            domain = clock_of(netlist, by_name[net])
            period = 1000.0 / float(entry["constraint"])
        except (Failure, KeyError, TypeError, ValueError, ZeroDivisionError):
            continue
        net_domains[clock] = domain
        periods[domain] = min(period, periods.get(domain, period))
    return periods, net_domains


# ===========================================================================
# Crossings of the netlist
# ===========================================================================
def clocked_parts(netlist):
    """Clock of every clocked output, of every LUT RAM and every clocked
    input bit, and the reads of dual-clock block RAM storage."""
    output_clock = {}
    storage_clock = {}
    ff_clock = {}
    inputs = []
    ram_reads = []
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind in IGNORED_CELLS:
            continue
        parts = sequential_pins(netlist, name)
        if parts is None:
            if kind not in COMBINATIONAL | CLOCK_ROOTS | set(CLOCK_BUFFERS) | SINK_ONLY | {"TRELLIS_IO"}:
                raise Failure(f"cell {name}: type {kind} has no timing model here")
            registers = [key for key, value in cell["parameters"].items()
                         if key.startswith("REG_") and str(value).strip() not in ("NONE", "")]
            if kind == "MULT18X18D" and registers:
                raise Failure(f"cell {name}: registered multiplier ({registers[0]}) has no timing model here")
            continue
        if kind == "TRELLIS_FF" and cell["parameters"].get("CLKMUX", "CLK").strip() not in ("CLK", "INV"):
            raise Failure(f"cell {name}: clock mux {cell['parameters']['CLKMUX']} is not known")
        write_clocks = set()
        read_clocks = set()
        for clock_pin, data_pins, output_pins in parts:
            clock_bits = netlist.bits(name, clock_pin)
            domain = clock_of(netlist, clock_bits[0]) if clock_bits else None
            if domain is None:
                continue
            ff_clock[name] = domain
            for pin in output_pins:
                output_clock[(name, pin)] = domain
            for pin in data_pins:
                for bit in netlist.bits(name, pin):
                    inputs.append((name, pin, bit, domain))
            if kind == "TRELLIS_DPR16X4":
                storage_clock[name] = domain
            if kind == "DP16KD":
                enable = netlist.bits(name, "WE" + clock_pin[-1])
                if enable and enable[0] != "0":
                    write_clocks.add(domain)
                if any(netlist.bits(name, pin) for pin in output_pins):
                    read_clocks.add(domain)
        for read_clock in read_clocks:
            for write_clock in write_clocks - {read_clock}:
                ram_reads.append((name, write_clock, read_clock))
    return output_clock, storage_clock, ff_clock, inputs, ram_reads


def interface_input(pin, domain):
    return any(re.fullmatch(pattern, pin) and domain == clock for pattern, clock in INTERFACE_INPUTS)


def crossings_of(netlist):
    """Lists (source, source clock, destination, pin, clock, logic levels)
    for every connection between two clocks."""
    output_clock, storage_clock, ff_clock, inputs, ram_reads = clocked_parts(netlist)
    sources = Sources(netlist, output_clock, storage_clock)
    crossings = []
    for name, write_clock, read_clock in ram_reads:
        crossings.append(((name, "storage"), write_clock, name, "storage", read_clock, 0))
    for name, pin, bit, domain in inputs:
        for source, (source_domain, levels) in sources.leaves(bit).items():
            if source_domain == domain:
                continue
            if source[0] == "pin" and interface_input(str(source[1]), domain):
                continue
            crossings.append((source, source_domain, name, pin, domain, levels))
    if not crossings:
        raise Failure("no clock crossing found, which cannot be right for this image")
    return crossings, ff_clock


def display_name(netlist, name):
    """The register name, or the RTL line of a register that synthesis
    named after its neighbours."""
    register = netlist.register(name)
    if not re.search(r"_(LUT4|CCU2C|TRELLIS_FF|MULT18X18D|DP16KD|PFUMX)(_|$)", register):
        return register
    where = re.sub(r"\.\d+-\d+\.\d+$", "", source_location(netlist.cells[name]))
    if not re.match(r"(.*/)?rtl/", where):
        return register
    return f"register at {where}"


def source_name(netlist, source):
    if source[0] == "pin":
        return "pin " + str(source[1])
    if source[1] == "storage":
        return source[0]
    if source[0] in netlist.cells:
        return display_name(netlist, source[0])
    return str(source[0])


def rtl_file(netlist, name):
    if name not in netlist.cells:
        return ""
    return source_location(netlist.cells[name]).split(":")[0]


def allowed_row(netlist, source, source_domain, name, domain):
    names = {source_name(netlist, source), str(source[0]), rtl_file(netlist, source[0])}
    destinations = {name, netlist.register(name), rtl_file(netlist, name)}
    for row, from_domain, to_domain, bounded, source_pattern, destination_pattern in ALLOWED:
        if from_domain != source_domain or to_domain != domain:
            continue
        if not any(re.fullmatch(source_pattern, text) for text in names):
            continue
        if any(re.fullmatch(destination_pattern, text) for text in destinations):
            return row, bounded, f"{source_pattern} -> {destination_pattern}".replace("\\.", ".")
    return None


def classify(netlist, crossings, ff_clock):
    """Groups the crossings by synchronizer or by plan row."""
    groups = {}
    for source, source_domain, name, pin, domain, levels in crossings:
        stage = stage_of(netlist, ff_clock, name)
        plan, bounded, label = None, False, None
        if pin == "storage":
            found = allowed_row(netlist, source, source_domain, name, domain)
            if found:
                plan, bounded, label = found
        elif source[1] == "storage" and fifo_storage(netlist, source[0]):
            plan, label = "dual-clock FIFO storage, read after its pointer", fifo_storage(netlist, source[0])
        elif stage and stage[1] == "first" and pin == "DI":
            label = stage[0]
            if fifo_of(netlist, stage[0]):
                plan, bounded = "dual-clock FIFO, Gray pointers", True
            else:
                plan = "two flops"
        elif stage and pin == "LSR":
            plan, label = "reset of a synchronizer, asserted asynchronously", stage[0]
        else:
            found = allowed_row(netlist, source, source_domain, name, domain)
            if found:
                plan, bounded, label = found
        if label is None:
            label = f"{source_name(netlist, source)} -> {display_name(netlist, name)}"
        group = groups.setdefault((label, source_domain, domain),
                                  {"plan": plan, "bounded": bounded, "sinks": set(),
                                   "sources": set(), "logic": 0})
        group["sinks"].add((name, pin))
        group["sources"].add(source)
        group["logic"] = max(group["logic"], levels)

    # Multi-bit synchronizers carry a Gray count or a quasi-static value
    for group in groups.values():
        if group["plan"] == "two flops" and len({name for name, _ in group["sinks"]}) > 1:
            group["plan"] = "two flops, multi-bit"
            group["bounded"] = True
    return groups


def untimed(netlist, sources):
    """PLL locks have no timing arc, so nextpnr reports no arrival from
    them."""
    return all(source[0] in netlist.cells and netlist.cells[source[0]]["type"] == "EHXPLLL"
               for source in sources)


def judge(netlist, report, groups):
    arrivals = routed_arrivals(report)
    periods, net_domains = clock_periods(report, netlist)
    ok = True
    rows = []
    for (label, source_domain, domain), group in sorted(groups.items()):
        worst = None
        missing = []
        for name, pin in sorted(group["sinks"]):
            if pin == "storage":
                continue
            found = None
            for port in ([pin, "M"] if pin == "DI" else [pin]):
                if (name, port) in arrivals:
                    found = arrivals[(name, port)]
                    break
            if found is None:
                missing.append(f"{name}.{pin}")
                continue
            latest, captures = found
            captured = {net_domains.get(c, c) for c in captures} - {"async"}
            if captured and domain not in captured:
                print(f"check_crossings: {name}.{pin} is captured by {sorted(captured)} in the report "
                      f"but by {domain} in the netlist")
                ok = False
            worst = latest if worst is None else max(worst, latest)
        bound = None
        if group["bounded"] and source_domain in periods and domain in periods:
            bound = BOUND_PERIODS * min(periods[source_domain], periods[domain])
        status = "ok"
        if group["plan"] is None:
            status = "UNKNOWN CROSSING"
        elif missing and (group["bounded"] or not untimed(netlist, group["sources"])):
            status = "NO ROUTED DELAY"
        elif group["bounded"] and bound is None:
            status = "NO CLOCK PERIOD"
        elif bound is not None and worst > bound:
            status = "OVER BOUND"
        ok = ok and status == "ok"
        rows.append((label, source_domain, domain, group, worst, bound, status, missing))

    # Table
    print(f"{'crossing group':64s} {'from':13s} {'to':9s} {'pins':>5s} {'logic':>5s} "
          f"{'routed':>7s} {'bound':>6s}  {'synchronizer or plan row':38s} status")
    for label, source_domain, domain, group, worst, bound, status, missing in rows:
        pins = len(group["sinks"])
        worst_text = "in RAM" if worst is None and not missing else "untimed" if worst is None else f"{worst:.2f}"
        bound_text = "-" if bound is None else f"{bound:.2f}"
        print(f"{label[-64:]:64s} {source_domain[-13:]:13s} {domain:9s} {pins:5d} {group['logic']:5d} "
              f"{worst_text:>7s} {bound_text:>6s}  {str(group['plan'])[:38]:38s} {status}")
        if status != "ok":
            for source in sorted({source_name(netlist, source) for source in group["sources"]})[:6]:
                print(f"    from {source}")
            for name, pin in sorted(group["sinks"])[:6]:
                where = source_location(netlist.cells[name]) if name in netlist.cells else ""
                print(f"    into {name}.{pin} ({where})")
            for name in missing[:6]:
                print(f"    no routed delay at {name}")
    return ok


def check(netlist_path, report_path):
    netlist = Netlist(netlist_path)
    report = load_json(report_path, "report")
    crossings, ff_clock = crossings_of(netlist)
    groups = classify(netlist, crossings, ff_clock)
    return netlist, report, groups


def main():
    # Carry chains and wide multiplexers make deep cones.
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys write_json netlist of the image")
    parser.add_argument("report", help="nextpnr --report file written with --detailed-timing-report")
    args = parser.parse_args()
    try:
        netlist, report, groups = check(args.netlist, args.report)
        ok = judge(netlist, report, groups)
    except Failure as error:
        print(f"check_crossings: {error}")
        return 1
    print(f"check_crossings: {len(groups)} crossing groups, {'pass' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
