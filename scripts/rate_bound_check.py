#!/usr/bin/env python3
"""Line-rate bounds of a full-scenario testbench log.

Usage: rate_bound_check.py LOG

Passes only if the log holds exactly one bound line for each of the four
directions and their sum, each met. Exit status 1 with a FAIL line for a
missing, repeated, unreadable or unmet bound, 2 for a log that cannot be read.
"""

import re
import sys

NAMES = ["port 0 TX", "port 0 RX", "port 1 TX", "port 1 RX", "four directions"]

TAG = "line-rate bound"
LINE = re.compile(r"^\d+ ref: line-rate bound, (?P<name>port [01] [TR]X|four directions): "
                  r"(?:(?P<percent>\d+\.\d\d)%|not measured) against (?P<bound>\d+\.\d\d)%, "
                  r"(?P<verdict>met|not met)$")


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        with open(sys.argv[1], errors="replace") as log:
            text = log.read().splitlines()
    except OSError as error:
        print(f"rate_bound_check: {error}", file=sys.stderr)
        return 2
    if not text:
        print(f"rate_bound_check: {sys.argv[1]} is empty", file=sys.stderr)
        return 2

    faults = []
    found = {}
    for number, line in enumerate(text, 1):
        if TAG not in line:
            continue
        match = LINE.match(line)
        if not match:
            faults.append(f"line {number} not understood: {line}")
            continue
        name = match["name"]
        if name in found:
            faults.append(f"{name}: second bound line at line {number}")
            continue
        found[name] = match
        if match["percent"] is None:
            shown = "not measured"
            met = False
        else:
            shown = f"{match['percent']}%"
            met = float(match["percent"]) >= float(match["bound"])
        print(f"{name}: {shown} against {match['bound']}%, {match['verdict']}")

        # The testbench compares before rounding, so a line it calls met must
        # show a figure at or above its bound.
        if float(match["bound"]) <= 0:
            faults.append(f"{name}: bound {match['bound']}% is not above zero")
        elif match["percent"] is None:
            faults.append(f"{name}: not measured, bound {match['bound']}%")
        elif match["verdict"] != "met":
            faults.append(f"{name}: {shown} is below its bound of {match['bound']}%")
        elif not met:
            faults.append(f"{name}: called met, but {shown} is below {match['bound']}%")

    for name in NAMES:
        if name not in found:
            faults.append(f"{name}: no bound line in the log")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS {len(NAMES)} line-rate bounds met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
