#!/usr/bin/env python3
# ===========================================================================
# check_mutants.py
# Planted faults that the unit testbenches must catch
# ===========================================================================
"""Each fault is applied to a copy of rtl/ under the build folder and the
named testbench is run on it under Verilator. The run fails when a fault is
not caught or when its original text is no longer found."""

import concurrent.futures
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
BUILD = os.environ.get("BUILD", os.path.join(ROOT, "build", "event"))

# ---------------------------------------------------------------------------
# Faults: file, original text, replacement, testbench
# ---------------------------------------------------------------------------
FAULTS = [
    ("trigger_filter.v",
     "wire        found_begun  = $signed(found_first - found_start) >= 36'sd0;",
     "wire        found_begun  = $signed(found_first - found_start) > 36'sd0;",
     "tb_event_unit"),
    ("trigger_filter.v",
     "width_less_one <= {4'd0, window_width} - 36'd1;",
     "width_less_one <= {4'd0, window_width};",
     "tb_event_unit"),
    ("trigger_filter.v",
     "item_event <= item_event + 11'd1;",
     "item_event <= item_event + 11'd2;",
     "tb_event_unit"),
    ("trigger_filter.v",
     "passed[builder] = $signed(marker_time[builder*36 +: 36] - limit_plus_one) >= 36'sd0;",
     "passed[builder] = $signed(marker_time[builder*36 +: 36] - limit_plus_one) > 36'sd0;",
     "tb_event_unit"),
    ("trigger_filter.v",
     "assign drop_count    = (accept && !launch) ? (8'd1 << clu_chip) : 8'd0;",
     "assign drop_count    = (accept && !launch) ? (8'd1 << (clu_chip + 3'd1)) : 8'd0;",
     "tb_event_unit"),
    ("trigger_filter.v",
     "assign clu_ready = !rst && (mode ? queue_room : 1'b1);",
     "assign clu_ready = !rst;",
     "tb_event_unit"),
    ("trigger_filter.v",
     "rec_data <= collect_turn ? rec_b_data : rec_a_data;",
     "rec_data <= collect_turn ? rec_a_data : rec_b_data;",
     "tb_event_unit"),
    ("trigger_search.v",
     "wire        below   = point < {1'b0, st_tail[STAGE][7:0]};",
     "wire        below   = 1'b0;",
     "tb_event_unit"),
    ("event_builder.v",
     "localparam RECORDS_MAX = 7'd72;",
     "localparam RECORDS_MAX = 7'd75;",
     "tb_event_builder"),
    ("event_builder.v",
     "            expired <= open && {waited, 2'b00} >= {1'b0, flush_time};",
     "            expired <= open && {1'b0, waited, 1'b0} >= {1'b0, flush_time};",
     "tb_event_builder"),
    ("event_builder.v",
     "else if (!streaming && read_ptr == 14'd0 && read_gray == 14'd0)",
     "else if (1'b1)",
     "tb_event_builder"),
    ("cluster_merge.v",
     "wire [7:0] candidates = in_valid & ~grant;",
     "wire [7:0] candidates = in_valid;",
     "tb_event_unit"),
    ("trigger_filter.v",
     "assign free_push_slot = drop ? decided_slot : item_addr;",
     "assign free_push_slot = decided_slot;",
     "tb_event_unit"),
    ("trigger_filter.v",
     "late    <= found_valid && mode && found_oldest && !found_begun;",
     "late    <= found_valid && mode && found_oldest;",
     "tb_event_unit"),
    ("event_builder.v",
     "wire [15:0] header_status = {13'd0, mode, status_reference, status_busy};",
     "wire [15:0] header_status = {13'd0, status_reference, mode, status_busy};",
     "tb_event_builder"),
    ("busy_logic.v",
     "    wire order_above = sampled > order_high;",
     "    wire order_above = sampled >= order_high;",
     "tb_busy_logic"),
    ("busy_logic.v",
     "buffer_below <= buffer_level < buffer_low;",
     "buffer_below <= buffer_level <= buffer_low;",
     "tb_busy_logic"),
]


def run_fault(number, fault):
    name, original, mutated, bench = fault
    work = os.path.join(BUILD, "mutants", str(number))
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(work, "rtl"))
    path = os.path.join(work, "rtl", "event", name)
    with open(path) as handle:
        text = handle.read()
    if text.count(original) != 1:
        print(f"mutant {number}: original text not found once in {name}")
        return False
    with open(path, "w") as handle:
        handle.write(text.replace(original, mutated))
    result = subprocess.run(
        ["make", "-C", HERE, f"verilator-{bench}", f"RTL={work}/rtl", f"BUILD={work}/build"],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    caught = result.returncode != 0
    reason = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    print(f"mutant {number} {name} {bench}: {'caught' if caught else 'NOT CAUGHT'}"
          + (f" ({reason[0]})" if reason else ""))
    return caught


def main():
    jobs = int(os.environ.get("JOBS", "4"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda item: run_fault(*item), enumerate(FAULTS)))
    print(f"{sum(results)} of {len(results)} faults caught")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
