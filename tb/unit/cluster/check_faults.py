#!/usr/bin/env python3
# ===========================================================================
# check_faults.py
# Planted faults that the cluster bench must catch
# ===========================================================================
"""Each fault is applied to a copy of rtl/cluster under the build folder and
the named cases are run on it under Verilator. A fault passes when at least
one run fails; the check fails when a fault is not caught or when its
original text is no longer found. The last entry plants no design fault but
a changed record in the expectation after the reset in the run."""

import concurrent.futures
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.environ.get("BUILD", os.path.join(ROOT, "build", "cluster", "faults"))

# ---------------------------------------------------------------------------
# Faults: name, file, original text, replacement, cases
# ---------------------------------------------------------------------------
FAULTS = [
    ("join limit exclusive", "cluster_builder.v",
     "assign {past_floor, unused_floor_low}  = r3_last - join_floor;",
     "assign {past_floor, unused_floor_low}  = r3_last - join_floor - 36'd1;",
     ["close_boundary", "dense_a"]),
    ("hit 2^35 before a root not near", "cluster_builder.v",
     "(hit_before || !past_floor)",
     "(!past_floor)",
     ["join_edges"]),
    ("newer entry write not applied", "cluster_builder.v",
     "    wire       patch_b_own = patch_b_valid && &index_b_same;",
     "    wire       patch_b_own = 1'b0;",
     ["peak"]),
    ("close one step late", "cluster_builder.v",
     "    assign {floor_below, unused_below_low} = join_floor + ~y_rd;",
     "    assign {floor_below, unused_below_low} = join_floor + ~y_rd - 36'd1;",
     ["close_boundary", "dense_a"]),
    ("first time taken as the later one", "cluster_sums.v",
     "        m_wd = !s2_mslot[8] && !m_earlier ? m_other : m_stay;",
     "        m_wd = !s2_mslot[8] && m_earlier ? m_other : m_stay;",
     ["bridge", "dense_a"]),
    ("lookup not stopped by a reset", "cluster_lookup.v",
     "        if (rst) begin\n            running <= 1'b0;\n            pos     <= 4'd0;",
     "        if (rst) begin\n            pos     <= 4'd0;",
     ["reset_in_peak"]),
    ("record after the reset planted", None, None, None, ["reset_in_peak"]),
]


def run_fault(index, fault):
    name, path, original, replacement, cases = fault
    work = os.path.join(BUILD, "fault_%d" % index)
    shutil.rmtree(work, ignore_errors=True)
    folder = os.path.join(work, "rtl")
    shutil.copytree(os.path.join(ROOT, "rtl", "cluster"), folder)
    command = [sys.executable, os.path.join(HERE, "run_cluster_tests.py"), "--sim", "verilator",
               "--work", work, "--rtl", folder]
    if path is None:
        command.append("--plant")
    else:
        target = os.path.join(folder, path)
        text = open(target).read()
        if text.count(original) != 1:
            return name, False, "original text not found once in %s" % path
        open(target, "w").write(text.replace(original, replacement))
    for case in cases:
        command += ["--case", case]
    with open(os.path.join(work, "run.log"), "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=3600)
    log = open(os.path.join(work, "run.log")).read()
    failing = [line for line in log.splitlines() if line.startswith("  FAIL")]
    if "FAIL build" in log:
        return name, False, "build failed"
    return name, result.returncode != 0 and bool(failing), "%d failing runs" % len(failing)


def main():
    os.makedirs(BUILD, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        results = list(pool.map(lambda pair: run_fault(*pair), enumerate(FAULTS)))
    missed = 0
    for name, caught, note in results:
        print("%-8s %-40s %s" % ("caught" if caught else "MISSED", name, note))
        missed += 0 if caught else 1
    print("%d of %d faults caught" % (len(results) - missed, len(results)))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
