#!/usr/bin/env python3
# ===========================================================================
# mutate.py
# Draws planted faults and checks that CI catches each
# ===========================================================================
"""Two commands.

draw N SEED FILE...   appends N rows to tests/mutants.tsv. Lines are drawn at
                      random from the files; each gets the first operator of
                      the fixed list that applies to it.
run                   applies each row in a copy of the tree, runs the row's
                      check there, and fails unless every check fails.

A row finds its line by the text it recorded, so a moved line keeps its
fault. A row whose fault was shown to be equivalent keeps its place with the
status "equivalent: reason" and is not run; another row is drawn for it. A row whose line can no longer be found fails the run, because a row
leaves the table only when it does not build or its logic is deleted, and
that is decided by hand."""

import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys
import time

TABLE = "tests/mutants.tsv"
HEADER = "id\tfile\tline\toperator\toriginal\tmutated\tcheck\tstatus\n"

# ---------------------------------------------------------------------------
# Operators, tried in this order
# ---------------------------------------------------------------------------
# Each takes a line and returns the mutated line or None.


def op_frequency(line):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)(\d+\.\d+)", line)
    if not match:
        return None
    value = float(match.group(2)) * 0.9
    return line[:match.start(2)] + f"{value:.3f}" + line[match.end(2):]


def op_io_type(line):
    if "IO_TYPE=LVDS" in line:
        return line.replace("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25", 1)
    return None


def op_equality(line):
    if re.search(r"[^=!<>]==[^=]", line):
        return re.sub(r"([^=!<>])==([^=])", r"\1!=\2", line, count=1)
    if re.search(r"!=[^=]", line):
        return re.sub(r"!=([^=])", r"==\1", line, count=1)
    return None


def op_relation(line):
    for old, new in ((">=", ">"), ("<=", "<")):
        # nonblocking assignments also read "<=", so only take it after "("
        pattern = r"\([^()]*?" + re.escape(old)
        if re.search(pattern, line):
            index = line.index(old, re.search(pattern, line).start())
            return line[:index] + new + line[index + len(old):]
    return None


def op_logic(line):
    if "&&" in line:
        return line.replace("&&", "||", 1)
    if "||" in line:
        return line.replace("||", "&&", 1)
    return None


def op_constant(line):
    match = re.search(r"(\d+)'d(\d+)", line)
    if match:
        value = int(match.group(2)) + 1
        return line[:match.start(2)] + str(value) + line[match.end(2):]
    return None


def op_arith(line):
    match = re.search(r"[^+]\+[^+=]", line)
    if match and ("<=" in line or "assign" in line):
        index = match.start() + 1
        return line[:index] + "-" + line[index + 1:]
    return None


OPERATORS = [
    ("frequency", op_frequency),
    ("io_type", op_io_type),
    ("equality", op_equality),
    ("relation", op_relation),
    ("logic", op_logic),
    ("constant", op_constant),
    ("arith", op_arith),
]


def candidate(line):
    text = line.strip()
    if not text or text.startswith("//") or text.startswith("#"):
        return False
    if text.startswith(("module", "input", "output", "parameter", "localparam", "wire", "reg",
                        "integer", "`", "endmodule", "LOCATE")):
        return False
    return True


def read_table():
    if not os.path.exists(TABLE):
        return []
    rows = []
    with open(TABLE) as handle:
        for number, line in enumerate(handle):
            if number == 0 or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                sys.exit(f"mutate: {TABLE} line {number + 1} has {len(fields)} fields")
            rows.append(dict(zip(["id", "file", "line", "operator", "original", "mutated", "check",
                                  "status"], fields)))
    return rows


def draw(count, seed, files, check):
    rows = read_table()
    generator = random.Random(seed)
    drawn = {(row["file"], row["original"]) for row in rows}
    pool = []
    for path in files:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if candidate(line) and (path, line.rstrip("\n")) not in drawn:
                    pool.append((path, number, line.rstrip("\n")))
    generator.shuffle(pool)
    added = 0
    next_id = 1 + max([int(r["id"][1:]) for r in rows] or [0])
    new_table = not os.path.exists(TABLE)
    with open(TABLE, "a") as handle:
        if new_table:
            handle.write(HEADER)
        for path, number, line in pool:
            if added == count:
                break
            for name, operator in OPERATORS:
                mutated = operator(line)
                if mutated is not None and mutated != line:
                    handle.write(f"M{next_id:02d}\t{path}\t{number}\t{name}\t{line}\t{mutated}\t{check}"
                                 "\tlive\n")
                    print(f"M{next_id:02d} {path}:{number} {name}")
                    next_id += 1
                    added += 1
                    break
    if added < count:
        sys.exit(f"mutate: only {added} of {count} rows could be drawn")


def locate(lines, row):
    hint = int(row["line"]) - 1
    matches = [i for i, line in enumerate(lines) if line.rstrip("\n") == row["original"]]
    if not matches:
        return None
    return min(matches, key=lambda i: abs(i - hint))


def run_row(row, build, main_build):
    work = os.path.join(build, row["id"])
    shutil.rmtree(work, ignore_errors=True)
    tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True,
                             check=True).stdout.split()
    for path in tracked:
        if not os.path.exists(path):
            continue
        target = os.path.join(work, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(path, target)
    path = os.path.join(work, row["file"])
    with open(path) as handle:
        lines = handle.readlines()
    index = locate(lines, row)
    if index is None:
        return False, f"{row['id']} {row['file']}: line not found, row cannot run"
    lines[index] = row["mutated"] + "\n"
    with open(path, "w") as handle:
        handle.writelines(lines)
    start = time.time()
    environment = dict(os.environ, MAIN_BUILD=os.path.abspath(main_build))
    try:
        result = subprocess.run(row["check"], shell=True, cwd=work, capture_output=True, text=True,
                                timeout=2400, env=environment)
        output = result.stdout + result.stderr
        caught = result.returncode != 0
    except subprocess.TimeoutExpired:
        output = "time limit"
        caught = False
    elapsed = time.time() - start
    with open(os.path.join(work, "check.log"), "w") as handle:
        handle.write(output)
    verdict = "caught" if caught else "SURVIVED"
    return caught, (f"{row['id']} {row['file']}:{index + 1} {row['operator']:9s} {verdict} "
                    f"by '{row['check']}' in {elapsed:.0f} s")


def run(build, main_build, only):
    rows = [r for r in read_table() if not only or r["id"] in only]
    for row in rows:
        if row["status"] != "live":
            print(f"{row['id']} {row['file']} {row['operator']:9s} not run, {row['status']}")
    rows = [r for r in rows if r["status"] == "live"]
    minimum = 1 if only else 3
    if len(rows) < minimum:
        print(f"mutate: {len(rows)} live mutants, at least {minimum} needed")
        return 1
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(rows)) as pool:
        results = list(pool.map(lambda row: run_row(row, build, main_build), rows))
    failures = 0
    for caught, line in results:
        print(line)
        failures += 0 if caught else 1
    print(f"mutate: {len(rows) - failures} of {len(rows)} mutants caught")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/mutation")
    parser.add_argument("--main-build", default="build")
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("count", type=int)
    draw_parser.add_argument("seed", type=int)
    draw_parser.add_argument("check")
    draw_parser.add_argument("files", nargs="+")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("only", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed, args.files, args.check)
        return 0
    return run(args.build, args.main_build, args.only)


if __name__ == "__main__":
    sys.exit(main())
