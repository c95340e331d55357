#!/usr/bin/env python3
# ===========================================================================
# check_docs.py
# Parses the datasheets and reports every docutils problem
# ===========================================================================
"""Fails on any docutils warning or error in the files given, and points at
simple-table lines whose text runs into a column margin."""

import re
import sys

import docutils.core
import docutils.utils

BORDER = re.compile(r"^=+( +=+)+ *$")


def margins(path):
    problems = []
    lines = open(path).read().split("\n")
    columns = None
    borders = 0
    for number, line in enumerate(lines, 1):
        if BORDER.match(line):
            if columns is None:
                columns = [(m.start(), m.end()) for m in re.finditer(r"=+", line)]
                borders = 1
            else:
                borders += 1
                if borders == 3:
                    columns = None
            continue
        if columns is None:
            continue
        for index, (start, end) in enumerate(columns[:-1]):
            gap = line[end:columns[index + 1][0]]
            if gap.strip():
                problems.append(f"{path}:{number}: text in the margin after column {index + 1} "
                                f"(at character {end + 1})")
    return problems


def main():
    failed = 0
    for path in sys.argv[1:]:
        text = open(path).read()
        settings = {"report_level": 2, "halt_level": 5, "warning_stream": sys.stdout}
        document = docutils.core.publish_doctree(text, source_path=path, settings_overrides=settings)
        messages = [n for n in document.traverse() if n.tagname == "system_message"]
        for problem in margins(path):
            print(problem)
            failed += 1
        failed += len(messages)
    print(f"check_docs: {failed} problems in {len(sys.argv) - 1} files")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
