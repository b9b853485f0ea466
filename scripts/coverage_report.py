#!/usr/bin/env python3
"""Line coverage of the simulated RTL from a merged verilator_coverage info file."""

import argparse
import csv
import re
import sys
from collections import defaultdict

PROCEDURAL = re.compile(r"\b(always|always_ff|always_comb|initial|function|task)\b")


def read_info(path):
    """Hit count of every instrumented line, by source file."""
    lines = defaultdict(dict)
    current = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if text.startswith("SF:"):
                current = text[3:]
            elif text.startswith("DA:"):
                fields = text[3:].split(",")
                if current is None or len(fields) < 2:
                    raise ValueError(f"{path}:{number}: unparsed line '{text}'")
                line, count = int(fields[0]), int(fields[1])
                lines[current][line] = max(lines[current].get(line, 0), count)
            elif text == "end_of_record":
                current = None
    return lines


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def excluded_lines(source, kind, anchor, count):
    """Line numbers that one row of the exclusion table removes from a file."""
    with open(source) as handle:
        text = handle.read().splitlines()
    if kind == "function":
        start = next((i for i, line in enumerate(text)
                      if re.search(rf"^\s*function\b.*\b{re.escape(anchor)}\s*[;(]", line)), None)
        if start is None:
            return None
        end = next((i for i in range(start, len(text)) if re.search(r"\bendfunction\b", text[i])), None)
        if end is None:
            return None
        return set(range(start + 1, end + 2))
    if kind == "lines":
        found = [i for i, line in enumerate(text) if anchor in line]
        if len(found) != 1:
            return None
        return set(range(found[0] + 1, found[0] + 1 + count))
    raise ValueError(f"unknown exclusion kind '{kind}'")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info", help="merged lcov file from verilator_coverage --write-info")
    parser.add_argument("--exclusions", required=True, help="table of lines that cannot execute")
    parser.add_argument("--min", type=float, required=True, help="lowest total line coverage in percent")
    parser.add_argument("--missed", help="file for the line numbers that were never executed")
    parser.add_argument("sources", nargs="+", help="every simulated RTL file")
    arguments = parser.parse_args()

    failures = []
    try:
        info = read_info(arguments.info)
    except (OSError, ValueError) as error:
        print(f"FAIL coverage: {error}")
        return 1

    # exclusions: rows of file, kind, anchor, line count, reason
    excluded = defaultdict(set)
    structural = {}
    with open(arguments.exclusions) as handle:
        rows = [row for row in csv.reader(handle, delimiter="\t") if row and not row[0].startswith("#")]
    for row in rows:
        if len(row) != 5:
            failures.append(f"exclusion row {row} has {len(row)} fields, not 5")
            continue
        source, kind, anchor, count, reason = row
        if source not in arguments.sources:
            failures.append(f"exclusion for {source}, which is not a simulated source")
            continue
        if kind == "structural":
            structural[source] = reason
            continue
        lines = excluded_lines(source, kind, anchor, int(count or 0))
        if not lines:
            failures.append(f"{source}: exclusion {kind} '{anchor}' not found")
            continue
        excluded[source] |= lines

    rtl_seen = {name for name in info if name.startswith("rtl/")}
    for name in sorted(rtl_seen - set(arguments.sources)):
        failures.append(f"{name} has coverage data but is not in the source list")

    total_lines = total_hit = total_excluded = 0
    missed_report = []
    print(f"{'file':42s} {'lines':>6s} {'hit':>6s} {'excl':>5s} {'cover':>7s}")
    for source in arguments.sources:
        if source in structural:
            with open(source) as handle:
                if PROCEDURAL.search(strip_comments(handle.read())):
                    failures.append(f"{source} is listed as structural but has procedural code")
            if info.get(source):
                failures.append(f"{source} is listed as structural but has line data")
            print(f"{source:42s} {'-':>6s} {'-':>6s} {'-':>5s} {'none':>7s}  ({structural[source]})")
            continue
        data = info.get(source)
        if not data:
            failures.append(f"{source}: no coverage data")
            print(f"{source:42s} {'-':>6s} {'-':>6s} {'-':>5s} {'NO DATA':>7s}")
            continue
        removed = excluded[source] & set(data)
        if excluded[source] and not removed:
            failures.append(f"{source}: excluded lines carry no coverage points")
        for line in sorted(removed):
            if data[line] > 0:
                failures.append(f"{source}:{line} is excluded as never executed but ran {data[line]} times")
        counted = {line: hits for line, hits in data.items() if line not in removed}
        hit = sum(1 for hits in counted.values() if hits > 0)
        total_lines += len(counted)
        total_hit += hit
        total_excluded += len(removed)
        cover = f"{100.0 * hit / len(counted):6.1f}%" if counted else "all excl"
        print(f"{source:42s} {len(counted):6d} {hit:6d} {len(removed):5d} {cover:>7s}")
        missed = sorted(line for line, hits in counted.items() if hits == 0)
        if missed:
            missed_report.append(f"{source}: {' '.join(str(line) for line in missed)}")

    if arguments.missed:
        with open(arguments.missed, "w") as handle:
            handle.write("\n".join(missed_report) + "\n")

    total = 100.0 * total_hit / total_lines if total_lines else 0.0
    print(f"{'total':42s} {total_lines:6d} {total_hit:6d} {total_excluded:5d} {total:6.1f}%")
    if total < arguments.min:
        failures.append(f"total line coverage {total:.1f}% is below {arguments.min:.1f}%")
    for failure in failures:
        print(f"FAIL coverage: {failure}")
    if not failures:
        print(f"PASS coverage: {total:.1f}% of {total_lines} lines, bound {arguments.min:.1f}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
