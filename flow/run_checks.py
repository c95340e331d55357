#!/usr/bin/env python3
# ===========================================================================
# run_checks.py
# Runs every CI check and prints the tally
# ===========================================================================
"""Runs the checks side by side where they do not depend on each other,
records each one's time and log under BUILD/checks, and prints one line per
check and a closing tally. A check fails on a non-zero exit, a crash or its
time limit. A failing check listed in tests/known_misses.txt is reported as a
listed miss with its reason; a listed check that passes is reported too."""

import argparse
import concurrent.futures
import glob
import os
import subprocess
import sys
import threading
import time

# ---------------------------------------------------------------------------
# Check table
# ---------------------------------------------------------------------------
# name, group, command, time limit in seconds, names it waits for


def unit_checks():
    checks = []
    for script in sorted(glob.glob("tb/unit/*/run.sh")):
        unit = os.path.basename(os.path.dirname(script))
        checks.append((f"unit-{unit}", "unit", f"bash {script} {{build}}/unit/{unit}", 900, []))
    return checks


def check_table():
    # The long runs come first, so each takes a worker as soon as the run
    # starts. A check comes after every check it waits for, because a waiting
    # check holds its worker.
    table = [
        ("synth", "synth", "make synth CHIPS=8 BUILD={build}", 1800, []),
        ("synth-reduced", "pnr", "make synth CHIPS=2 BUILD={build}", 1200, []),
        ("pnr-reduced", "pnr", "make pnr-reduced BUILD={build}", 1800, ["synth-reduced"]),
        ("timing-reduced", "pnr", "make timing-reduced BUILD={build}", 60, ["pnr-reduced"]),
        ("crossings", "pnr", "make crossings-reduced BUILD={build}", 300, ["pnr-reduced"]),
        ("mutation", "mutation",
         "python3 flow/mutate.py --build {build}/mutation --main-build {build} run", 2700, ["synth-reduced"]),
        ("pack", "pack", "make pack BUILD={build}", 900, ["synth"]),
        ("model-unit", "model", "make -C model test BUILD={build}/model", 600, []),
        ("top-smoke", "sim", "bash tb/top/run.sh verilator smoke {build}/top", 1500, ["model-unit"]),
        ("top-reset_proc", "sim", "bash tb/top/run.sh verilator reset_proc {build}/top_reset_proc", 1500,
         ["model-unit"]),
        ("top-powerup", "sim", "bash tb/top/powerup.sh {build}/top_powerup", 1500, ["model-unit"]),
        ("top-x-icarus", "sim-x", "bash tb/top/run.sh icarus xcheck {build}/top_x", 1500, ["model-unit"]),
        ("lint", "lint", "bash flow/lint.sh {build}/lint", 300, []),
        ("docs", "lint", "python3 flow/check_docs.py doc/*.rst", 120, []),
    ]
    table += unit_checks()
    for scenario in sorted(glob.glob("tests/cases/top/*.scn")):
        name = os.path.basename(scenario)[:-4]
        if name not in ("smoke", "reset_proc", "powerup"):
            table.append((f"top-{name}", "sim-full", f"bash tb/top/run.sh verilator {name} {{build}}/top_{name}",
                          3600, []))
    return table


def known_misses():
    misses = {}
    if os.path.exists("tests/known_misses.txt"):
        with open("tests/known_misses.txt") as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    name, _, reason = line.rstrip("\n").partition("\t")
                    misses[name.strip()] = reason.strip()
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--only", action="append", default=[])
    parser.add_argument("--jobs", type=int, default=12)
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    logs = os.path.join(build, "checks")
    os.makedirs(logs, exist_ok=True)
    # Full-length runs are taken only when asked for by name or group.
    table = [c for c in check_table()
             if (not args.only and c[1] != "sim-full") or c[1] in args.only or c[0] in args.only]
    if not table:
        print("run_checks: no check selected")
        return 1
    names = {c[0] for c in check_table()}
    for index, check in enumerate(table):
        later = [other for other in check[4] if other in [c[0] for c in table[index:]]]
        if later:
            print(f"run_checks: {check[0]} waits for {', '.join(later)}, which comes after it in the table")
            return 1
    misses = known_misses()

    done = {}
    lock = threading.Lock()
    events = {c[0]: threading.Event() for c in table}

    def run(check):
        name, _, command, limit, waits = check
        for other in waits:
            if other in events:
                events[other].wait()
        start = time.time()
        log = os.path.join(logs, name + ".log")
        try:
            with open(log, "w") as handle:
                result = subprocess.run(command.format(build=build), shell=True, stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=limit)
            status = "pass" if result.returncode == 0 else f"fail (exit {result.returncode})"
        except subprocess.TimeoutExpired:
            status = f"fail (time limit {limit} s)"
        elapsed = time.time() - start
        with lock:
            done[name] = (status, elapsed, log)
            print(f"  {name:24s} {status:24s} {elapsed:7.1f} s", flush=True)
        events[name].set()

    print(f"run_checks: {len(table)} checks, logs in {logs}", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(run, table))

    passed = failed = listed = 0
    print("")
    for name, _, _, _, _ in table:
        status, elapsed, log = done[name]
        if status == "pass":
            passed += 1
            if name in misses:
                print(f"listed miss now passes: {name} (remove it from tests/known_misses.txt)")
        elif name in misses:
            listed += 1
            print(f"listed miss: {name}: {misses[name]}")
        else:
            failed += 1
            print(f"FAILED: {name}, last lines of {log}:")
            with open(log, errors="replace") as handle:
                for line in handle.readlines()[-25:]:
                    print("    " + line.rstrip())
    for name in misses:
        if name not in names:
            print(f"listed miss has no check: {name}")
            failed += 1
    print(f"listed misses: {listed}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
