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
    # window start inclusive
    ("trigger_cursor.v",
     "            after[index] = $signed(value[index] + key_inverted) >= 36'sd0;",
     "            after[index] = $signed(value[index] + key_inverted) > 36'sd0;",
     "tb_event_unit"),
    # window end one fine unit late
    ("trigger_filter.v",
     "        .end_offset    ({4'd0, window_width}),",
     "        .end_offset    ({4'd0, window_width} + 36'd1),",
     "tb_event_unit"),
    # event field of the later copies
    ("trigger_filter.v",
     "            item_event <= item_event + 11'd1;",
     "            item_event <= item_event + 11'd2;",
     "tb_event_unit"),
    # retirement exactly at the limit
    ("trigger_filter.v",
     "    wire beyond = $signed(sampled - limit) >= 36'sd0;",
     "    wire beyond = $signed(sampled - limit) > 36'sd0;",
     "tb_event_unit"),
    # drop counted on the wrong chip
    ("trigger_filter.v",
     "    assign drop_count    = (accept && !mode && !admit) ? (8'd1 << clu_chip) : 8'd0;",
     "    assign drop_count    = (accept && !mode && !admit) ? (8'd1 << (clu_chip + 3'd1)) : 8'd0;",
     "tb_event_unit"),
    # triggered mode ignores a full solver queue
    ("trigger_filter.v",
     "    assign accept    = clu_valid && (mode ? found && queue_room : 1'b1);",
     "    assign accept    = clu_valid && (mode ? found : 1'b1);",
     "tb_event_unit"),
    # records collected from the wrong solver first
    ("event_builder.v",
     "                select  <= evt_valid ? FIRST_EVENT : (turn ? FIRST_B : FIRST_A);",
     "                select  <= evt_valid ? FIRST_EVENT : (turn ? FIRST_A : FIRST_B);",
     "tb_event_unit"),
    # bracket below the tail taken as held
    ("trigger_cursor.v",
     "            below_after <= exists[0] && |(ring & after);",
     "            below_after <= |(ring & after);",
     "tb_event_unit"),
    # datagram size
    ("event_builder.v",
     "    localparam RECORDS_MAX = 7'd72;",
     "    localparam RECORDS_MAX = 7'd75;",
     "tb_event_builder"),
    # flush time doubled
    ("event_builder.v",
     "            expired <= open && {waited, 2'b00} >= {1'b0, flush_time};",
     "            expired <= open && {1'b0, waited, 1'b0} >= {1'b0, flush_time};",
     "tb_event_builder"),
    # reader leaves its flush before the read pointer is back
    ("event_builder.v",
     "            else if (!streaming && read_ptr == 14'd0 && read_gray == 14'd0)",
     "            else if (1'b1)",
     "tb_event_builder"),
    # merge grants the chip being taken again
    ("cluster_merge.v",
     "    wire [7:0] candidates = in_valid & ~grant;",
     "    wire [7:0] candidates = in_valid;",
     "tb_event_unit"),
    # register reused by a step down still marked loaded
    ("trigger_cursor.v",
     "                known <= known & ~ring_top;",
     "                known <= known;",
     "tb_event_unit"),
    # early step after one cluster in the upper interval
    ("trigger_cursor.v",
     "            early       <= &ahead && !need_at && !need_top && !clear && !go_up && !go_down;",
     "            early       <= ahead[0] && !need_at && !need_top && !clear && !go_up && !go_down;",
     "tb_event_unit"),
    # late clusters counted without the tail test
    ("trigger_search.v",
     "    assign before_tail  = second_at_tail && !next[1];",
     "    assign before_tail  = second_at_tail;",
     "tb_event_unit"),
    # header status bits swapped
    ("event_builder.v",
     "    wire [15:0] header_status = {13'd0, mode, status_reference, status_busy};",
     "    wire [15:0] header_status = {13'd0, status_reference, mode, status_busy};",
     "tb_event_builder"),
    # ordering level at the high mark raises busy
    ("busy_logic.v",
     "    wire order_above = sampled > order_high;",
     "    wire order_above = sampled >= order_high;",
     "tb_busy_logic"),
    # output level at the low mark releases busy
    ("busy_logic.v",
     "            buffer_below <= buffer_level < buffer_low;",
     "            buffer_below <= buffer_level <= buffer_low;",
     "tb_busy_logic"),
    # copy count when the answers cancel
    ("trigger_search.v",
     "                            : (next[0] ? distance_one : distance_minus));",
     "                            : (next[0] ? distance_minus : distance_one));",
     "tb_event_unit"),
    # event numbers not restarted after T0
    ("trigger_filter.v",
     "        else if (evt_valid && event_entry[16])",
     "        else if (1'b0)",
     "tb_event_unit"),
    # compares kept across a cursor step
    ("trigger_search.v",
     "    wire        changed      = take || retire || clear || load_write || |moving;",
     "    wire        changed      = take || retire || clear || load_write;",
     "tb_event_unit"),
    # solver queue written past its room
    ("trigger_filter.v",
     "            queue_room  <= queue_stored < 10'd510;",
     "            queue_room  <= queue_stored < 10'd514;",
     "tb_event_unit"),
    # a seventeenth event record taken
    ("trigger_filter.v",
     "    assign event_full = event_count[4];",
     "    assign event_full = event_count[4] && event_count[0];",
     "tb_event_unit"),
    # select chain takes the wrong chip of a pair
    ("event_select.v",
     "            assign stage_1 = pair[1] ? (stage_0 ? data[3*WIDTH + position] : data[2*WIDTH + position])",
     "            assign stage_1 = pair[1] ? (stage_0 ? data[2*WIDTH + position] : data[3*WIDTH + position])",
     "tb_event_unit"),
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
