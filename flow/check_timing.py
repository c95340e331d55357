#!/usr/bin/env python3
# ===========================================================================
# check_timing.py
# Checks nextpnr timing reports against the clock table
# ===========================================================================
"""Reads nextpnr --report files or nextpnr logs. Every clock of the
specification must be present with its specified constraint and must meet
it. A missing report, a log that ends before routing, a missing clock, an
unknown clock or an unparsed entry fails the check.

--except CLOCKS leaves the achieved frequency of the named clocks unjudged,
and --only CLOCKS judges the named clocks alone, so a listed miss can name the
clocks that miss while every other clock and every constraint is still
checked."""

import json
import re
import sys

# Specified clocks, MHz, matched on the net name nextpnr reports.
SPEC = [
    ("clk_link", r"clk_link", 160.0),
    ("clk_proc", r"clk_proc", 90.0),
    ("clk_sram", r"clk_sram", 125.0),
    ("clk_tx",   r"clk_tx$|clk_tx\b", 125.0),
    ("clk_rx",   r"rgmii_rxc|clk_rx", 125.0),
]

# Clocks that are allowed to appear without being in the table.
IGNORED = [r"ref_clk_in", r"local_osc_in", r"clk_txc", r"\$glbnet\$clk_txc"]


# nextpnr writes no report when a clock fails, so its log is read instead:
# the last block of "Max frequency" lines and the critical path reports.
FMAX_LINE = re.compile(r"Max frequency for clock\s+'(?P<clock>[^']+)': (?P<achieved>[0-9.]+) MHz "
                       r"\((?P<status>PASS|FAIL) at (?P<constraint>[0-9.]+) MHz\)")
PATH_HEAD = re.compile(r"Critical path report for clock '(?P<clock>[^']+)' \(posedge -> posedge\)")
PATH_STEP = re.compile(r"^Info:\s+(?P<type>clk-to-q|routing|logic|setup)\s+(?P<delay>[0-9.]+)\s+"
                       r"(?P<total>[0-9.]+)\s+(?P<kind>Source|Net|Setup)?\s*(?P<name>\S*)")


def read_log(path):
    with open(path, errors="replace") as handle:
        lines = handle.readlines()
    blocks = []
    current = None
    for line in lines:
        match = FMAX_LINE.search(line)
        if match:
            if current is None:
                current = {}
                blocks.append(current)
            current[match["clock"]] = {"achieved": float(match["achieved"]),
                                       "constraint": float(match["constraint"])}
        elif current is not None and "Max frequency" not in line:
            current = None
    if not blocks:
        raise ValueError("no Max frequency lines")
    paths = []
    clock = None
    steps = []
    for line in lines:
        head = PATH_HEAD.search(line)
        if head:
            clock = head["clock"]
            steps = []
            continue
        if clock is None:
            continue
        step = PATH_STEP.match(line)
        if step:
            steps.append({"type": step["type"], "delay": float(step["delay"]), "name": step["name"]})
        elif "ns logic" in line and "ns routing" in line:
            if steps:
                paths.append({"from": f"posedge {clock}", "to": f"posedge {clock}",
                              "path": [{"type": s["type"], "delay": s["delay"],
                                        "from": {"cell": s["name"]}, "to": {"cell": s["name"]}}
                                       for s in steps]})
            clock = None
    if not routed(lines):
        raise ValueError("the log ends before routing finished")
    return {"fmax": blocks[-1], "critical_paths": paths}


def routed(lines):
    return any("Program finished normally" in line for line in lines) and \
        any("Routing complete" in line or "router2 time" in line or "Router2 time" in line for line in lines)


def check(path, required, constraints_only=False, unjudged=()):
    try:
        if path.endswith(".log"):
            report = read_log(path)
        else:
            with open(path) as handle:
                report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"check_timing: {path}: cannot read report ({error})")
        return False, {}
    fmax = report.get("fmax")
    if not isinstance(fmax, dict) or not fmax:
        print(f"check_timing: {path}: no fmax section")
        return False, {}

    ok = True
    seen = {}
    for clock, entry in fmax.items():
        try:
            achieved = float(entry["achieved"])
            constraint = float(entry["constraint"])
        except (KeyError, TypeError, ValueError):
            print(f"check_timing: {path}: unparsed entry for {clock}")
            ok = False
            continue
        name = None
        for spec_name, pattern, _ in SPEC:
            if re.search(pattern, clock):
                name = spec_name
                break
        if name is None:
            if not any(re.search(p, clock) for p in IGNORED):
                print(f"check_timing: {path}: clock {clock} is not in the clock table")
                ok = False
            continue
        seen[name] = (achieved, constraint)

    for spec_name, _, target in SPEC:
        if spec_name not in seen:
            if spec_name in required:
                print(f"check_timing: {path}: clock {spec_name} missing from the report")
                ok = False
            continue
        achieved, constraint = seen[spec_name]
        if spec_name not in required:
            print(f"  {spec_name:9s} target {target:7.2f} MHz  achieved {achieved:7.2f} MHz  judged elsewhere")
            continue
        status = "met"
        if abs(constraint - target) > 0.01:
            status = f"constraint {constraint:.2f} MHz differs from the specified {target:.2f} MHz"
            ok = False
        elif achieved < target:
            excused = constraints_only or spec_name in unjudged
            status = "missed, not judged" if excused else "MISSED"
            ok = ok and excused
        print(f"  {spec_name:9s} target {target:7.2f} MHz  achieved {achieved:7.2f} MHz  {status}")
    worst_paths(report)
    return ok, seen


def worst_paths(report):
    for entry in report.get("critical_paths", []):
        steps = entry.get("path", [])
        if not steps or entry.get("from") != entry.get("to"):
            continue
        total = sum(float(step.get("delay", 0.0)) for step in steps)
        logic = sum(float(step.get("delay", 0.0)) for step in steps if step.get("type") == "logic")
        start = steps[0].get("from", {}).get("cell", "?")
        end = steps[-1].get("to", {}).get("cell", "?")
        clock = entry["from"].replace("posedge ", "").replace("$glbnet$", "")
        print(f"    worst {clock}: {total:5.2f} ns ({logic:4.2f} logic, {len(steps)} steps) "
              f"{start[:70]} -> {end[:70]}")


def main():
    args = sys.argv[1:]
    any_mode = False
    constraints_only = False
    if args and args[0] == "--constraints-only":
        constraints_only = True
        args = args[1:]
    committed_mode = False
    if args and args[0] == "--all":
        args = args[1:]
    if args and args[0] == "--any":
        any_mode = True
        args = args[1:]
    if args and args[0] == "--committed":
        committed_mode = True
        args = args[1:]
    known = [name for name, _, _ in SPEC]
    required = list(known)
    unjudged = []
    while args and args[0] in ("--except", "--only"):
        if len(args) < 2:
            print(f"check_timing: {args[0]} needs a list of clocks")
            return 1
        named = [name for name in args[1].split(",") if name]
        unknown = [name for name in named if name not in known]
        if unknown or not named:
            print(f"check_timing: {args[0]} names no clock of the table: {args[1]}")
            return 1
        if args[0] == "--except":
            unjudged += named
        else:
            required = named
        args = args[2:]
    if not args:
        print("check_timing: no report given")
        return 1
    results = []
    for path in args:
        print(f"{path}:")
        ok, _ = check(path, required, constraints_only, unjudged)
        results.append(ok)
    # The committed seed comes first and must meet, with at least one other.
    if committed_mode:
        passed = len(results) > 1 and results[0] and any(results[1:])
    else:
        passed = any(results) if any_mode else all(results)
    what = "have every specified constraint" if constraints_only else "meet every clock"
    print(f"check_timing: {sum(results)} of {len(results)} reports {what}")
    if committed_mode:
        print(f"check_timing: committed seed {'meets' if results[0] else 'misses'}, "
              f"{sum(results[1:])} of {len(results) - 1} others meet")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
