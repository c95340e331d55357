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

SOURCES = ["rtl/cluster/cluster_builder.v", "rtl/cluster/cluster_lookup.v",
           "rtl/cluster/cluster_sums.v", "rtl/cluster/cluster_multiply.v",
           "rtl/cluster/cluster_ram.v", "rtl/common/mfx_fifo.v"]
BENCH = "tb/unit/cluster/tb_cluster_builder.v"

# Stall patterns: (input mode, output mode), identical output required
PATTERNS = [(0, 0), (1, 1), (2, 3), (4, 2)]


def run(command, log, timeout):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=timeout)
    with open(log) as handle:
        return result.returncode, handle.read()


def build(simulator, work):
    sources = [os.path.join(ROOT, name) for name in SOURCES + [BENCH]]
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


def prepare(name, work):
    generator, join = cluster_cases.CASES[name]
    items = generator()
    builder = cluster_ref.Builder(join)
    clusters = builder.run(items)
    folder = os.path.join(work, "cases", name)
    os.makedirs(folder, exist_ok=True)
    items_file = os.path.join(folder, "items.hex")
    expect_file = os.path.join(folder, "expect.hex")
    with open(items_file, "w") as handle:
        for item in items:
            handle.write("%021x\n" % cluster_ref.pack_item(item))
    with open(expect_file, "w") as handle:
        for record in clusters:
            handle.write("%082x\n" % cluster_ref.pack_cluster(record))
    hits = sum(1 for item in items if item[0] == "hit")
    args = ["+items=%s" % items_file, "+expect=%s" % expect_file,
            "+item_count=%d" % len(items), "+expect_count=%d" % len(clusters),
            "+hit_count=%d" % hits, "+join=%d" % join,
            "+closed=%d" % builder.counts["closed"],
            "+split=%d" % builder.counts["split"],
            "+merge=%d" % builder.counts["merge"],
            "+loss=%d" % builder.counts["loss"],
            "+marker=%x" % builder.marker_time]
    summary = "%d hits, %d clusters, %d split, %d merges, %d losses" % (
        hits, len(clusters), builder.counts["split"], builder.counts["merge"],
        builder.counts["loss"])
    return args, summary, clusters, items_file, expect_file, join


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", choices=["icarus", "verilator", "both"], default="both")
    parser.add_argument("--case", action="append")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "cluster", "unit"))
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
        command, code, text = build(simulator, options.work)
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
        args, summary, _, items_file, expect_file, join = prepare(name, options.work)
        print("case %-20s %s" % (name, summary))
        if model:
            out_file = os.path.join(os.path.dirname(items_file), "model.hex")
            code, text = run([model, str(join), items_file, out_file],
                             out_file + ".log", 600)
            same = code == 0 and open(out_file).read() == open(expect_file).read()
            if same:
                passed += 1
                print("  pass %-40s" % (name + " model"))
            else:
                failed += 1
                print("  FAIL %-40s reference and model differ (%s)" % (name + " model", out_file))
        for simulator, command in commands.items():
            patterns = PATTERNS if simulator == "verilator" or name not in ("peak", "gen_wrap") \
                else PATTERNS[:1]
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

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
