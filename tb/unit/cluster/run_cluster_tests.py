#!/usr/bin/env python3
# ===========================================================================
# run_cluster_tests.py
# Builds the cluster bench and runs every case
# ===========================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, HERE)

import cluster_cases  # noqa: E402
import cluster_ref    # noqa: E402

UNIT_SOURCES = ["cluster_builder.v", "cluster_lookup.v", "cluster_sums.v",
                "cluster_multiply.v", "cluster_ram.v", "cluster_patch.v"]
COMMON_SOURCES = ["rtl/common/mfx_fifo.v"]
BENCH = "tb/unit/cluster/tb_cluster_builder.v"

# Stall patterns: (input mode, output mode), identical output required
PATTERNS = [(0, 0), (1, 1), (2, 3), (4, 2)]

# Run under one pattern only in Icarus, for time
LONG_CASES = ("peak", "gen_wrap", "single_stream")


def run(command, log, timeout):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=timeout)
    with open(log) as handle:
        return result.returncode, handle.read()


def build(simulator, work, unit_folder):
    sources = [os.path.join(unit_folder, name) for name in UNIT_SOURCES]
    sources += [os.path.join(ROOT, name) for name in COMMON_SOURCES + [BENCH]]
    if simulator == "icarus":
        target = os.path.join(work, "tb_icarus.vvp")
        command = ["iverilog", "-g2012", "-I", "rtl", "-o", target] + sources
        code, text = run(command, os.path.join(work, "build_icarus.log"), 600)
        return (["vvp", "-n", target], code, text)
    directory = os.path.join(work, "verilator")
    command = ["verilator", "--binary", "--timing", "-O2", "-Irtl",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_cluster_builder", "-Mdir", directory,
               "-o", "tb_verilator"] + sources
    code, text = run(command, os.path.join(work, "build_verilator.log"), 1800)
    return ([os.path.join(directory, "tb_verilator")], code, text)


def build_model(work):
    """The project's C++ model, driven with the bench's item files."""
    target = os.path.join(work, "model_driver")
    command = ["g++", "-std=c++17", "-O2", "-I", "model/src", "-o", target,
               "tb/unit/cluster/model_driver.cpp", "model/src/cluster_builder.cpp"]
    code, text = run(command, os.path.join(work, "build_model.log"), 600)
    return target, code, text


def write_records(path, records):
    with open(path, "w") as handle:
        for record in records:
            handle.write("%082x\n" % cluster_ref.pack_cluster(record))


def write_items(path, items):
    with open(path, "w") as handle:
        for item in items:
            handle.write("%021x\n" % cluster_ref.pack_item(item))


def plant(expect_file):
    """A copy of the expected records with the lowest bit of the first one
    turned over, to see the bench fail."""
    planted = expect_file.replace("expect_", "planted_")
    lines = open(expect_file).read().splitlines()
    lines[0] = "%082x" % (int(lines[0], 16) ^ 1)
    with open(planted, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return planted


def prepare(name, work, planted):
    """Case files and bench arguments. A case with a reset in the run is
    checked as two streams: the records before the reset are a prefix of the
    first, those after it are all of the second."""
    entry = cluster_cases.CASES[name]
    generator, join = entry[0], entry[1]
    reset_at = entry[2] if len(entry) > 2 else None
    items = generator()
    folder = os.path.join(work, "cases", name)
    os.makedirs(folder, exist_ok=True)
    items_file = os.path.join(folder, "items.hex")
    write_items(items_file, items)

    segments = [items] if reset_at is None else [items[:reset_at], items[reset_at:]]
    checks = []
    for index, segment in enumerate(segments):
        builder = cluster_ref.Builder(join)
        clusters = builder.run(segment)
        segment_items = os.path.join(folder, "items_%d.hex" % index)
        expect_file = os.path.join(folder, "expect_%d.hex" % index)
        write_items(segment_items, segment)
        write_records(expect_file, clusters)
        checks.append((builder, clusters, segment_items, expect_file))

    first, last = checks[0], checks[-1]
    last_expect = plant(last[3]) if planted else last[3]
    first_expect = last_expect if reset_at is None else first[3]
    hits = sum(1 for item in items if item[0] == "hit")
    args = ["+items=%s" % items_file, "+expect=%s" % first_expect,
            "+item_count=%d" % len(items), "+expect_count=%d" % len(first[1]),
            "+hit_count=%d" % hits, "+join=%d" % join,
            "+closed=%d" % last[0].counts["closed"],
            "+split=%d" % last[0].counts["split"],
            "+merge=%d" % last[0].counts["merge"],
            "+loss=%d" % last[0].counts["loss"],
            "+marker=%x" % last[0].marker_time]
    if reset_at is not None:
        args += ["+reset_at=%d" % reset_at, "+after=%s" % last_expect,
                 "+after_count=%d" % len(last[1])]
    summary = "%d hits, %d clusters, %d split, %d merges, %d losses" % (
        hits, sum(len(check[1]) for check in checks),
        sum(check[0].counts["split"] for check in checks),
        sum(check[0].counts["merge"] for check in checks),
        sum(check[0].counts["loss"] for check in checks))
    if reset_at is not None:
        summary += ", reset after item %d" % reset_at
    model_checks = [(check[2], check[3]) for check in checks]
    return args, summary, model_checks, join


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", choices=["icarus", "verilator", "both"], default="both")
    parser.add_argument("--case", action="append")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "cluster", "unit"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "cluster"),
                        help="folder of the unit's design files, for altered copies")
    parser.add_argument("--icarus-quick", action="store_true",
                        help="Icarus under the first pattern only and without the long cases")
    parser.add_argument("--plant", action="store_true",
                        help="change one expected record, to see the bench fail")
    options = parser.parse_args()

    simulators = ["icarus", "verilator"] if options.sim == "both" else [options.sim]
    names = options.case or list(cluster_cases.CASES)
    os.makedirs(options.work, exist_ok=True)

    passed = failed = 0
    commands = {}
    for simulator in simulators:
        tool = "iverilog" if simulator == "icarus" else "verilator"
        if shutil.which(tool) is None:
            print("FAIL build %s: %s not found" % (simulator, tool))
            failed += 1
            continue
        command, code, text = build(simulator, options.work, os.path.abspath(options.rtl))
        if code != 0:
            print("FAIL build %s\n%s" % (simulator, text[-3000:]))
            failed += 1
            continue
        commands[simulator] = command

    model, code, text = build_model(options.work)
    if code != 0:
        print("FAIL build model\n%s" % text[-2000:])
        failed += 1
        model = None

    for name in names:
        args, summary, model_checks, join = prepare(name, options.work, options.plant)
        print("case %-20s %s" % (name, summary))
        if model:
            same = True
            for items_file, expect_file in model_checks:
                out_file = items_file.replace("items_", "model_")
                code, text = run([model, str(join), items_file, out_file],
                                 out_file + ".log", 600)
                same = same and code == 0 and open(out_file).read() == open(expect_file).read()
            if same:
                passed += 1
                print("  pass %-40s" % (name + " model"))
            else:
                failed += 1
                print("  FAIL %-40s reference and model differ (%s)" % (name + " model", out_file))
        for simulator, command in commands.items():
            patterns = PATTERNS if simulator == "verilator" or name not in LONG_CASES \
                else PATTERNS[:1]
            if simulator == "icarus" and options.icarus_quick:
                patterns = [] if name in LONG_CASES else PATTERNS[:1]
            for in_mode, out_mode in patterns:
                label = "%s %s in%d out%d" % (name, simulator, in_mode, out_mode)
                log = os.path.join(options.work, "cases", name,
                                   "%s_%d_%d.log" % (simulator, in_mode, out_mode))
                try:
                    code, text = run(command + args + ["+in_mode=%d" % in_mode,
                                                       "+out_mode=%d" % out_mode,
                                                       "+seed=%d" % (7 + in_mode)],
                                     log, 3600)
                except subprocess.TimeoutExpired:
                    code, text = -1, "time-out"
                good = code == 0 and "PASS" in text and "FAIL" not in text
                rate = re.search(r"RATE: .*", text)
                if good:
                    passed += 1
                    note = rate.group(0) if rate and in_mode == 0 and out_mode == 0 else ""
                    print("  pass %-40s %s" % (label, note))
                else:
                    failed += 1
                    print("  FAIL %-40s (log %s)" % (label, log))
                    print("\n".join("    " + line for line in text.splitlines()[-12:]))

    if options.icarus_quick and "icarus" in commands:
        print("Icarus ran the first pattern of the short cases only")
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
