#!/usr/bin/env python3
"""Line rates of many full64 draws against a reference set of draws.

Usage: rate_draws_check.py REFERENCE LOG...
       rate_draws_check.py --table LOG...

Each LOG is named s<seed>.log and must hold exactly one measured rate line
for each of the four port directions. The mean of each direction and of
their sum must not lie more than three standard errors of the difference
below the mean of the reference, whose draws are the same seeds. Exit
status 1 with FAIL lines otherwise, 2 for a file that cannot be read.
--table prints the draws of the logs as a reference table.
"""

import math
import os
import re
import sys

DIRECTIONS = ["port 0 TX", "port 0 RX", "port 1 TX", "port 1 RX"]
NAMES = DIRECTIONS + ["sum"]
HEADER = ["seed"] + [name.replace(" ", "_") for name in DIRECTIONS]
TOLERANCE = 3.0

RATE = re.compile(r"^\d+ ref: (?P<name>port [01] [TR]X): frames \d+ to \d+ of \d+, "
                  r"[\d.]+ to [\d.]+ us: [\d.]+ Mpps, line rate [\d.]+ Mpps, "
                  r"(?P<percent>\d+\.\d\d)%$")
SEED = re.compile(r"^s(\d+)\.log$")


class Unreadable(Exception):
    pass


def read_lines(path):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    if not lines:
        raise Unreadable(f"{path} is empty")
    return lines


def read_log(path, faults):
    match = SEED.match(os.path.basename(path))
    if not match:
        faults.append(f"{path}: name is not s<seed>.log")
        return None, None
    seed = int(match.group(1))
    rates = {}
    for number, line in enumerate(read_lines(path), 1):
        if ": frames " not in line or " ref: port " not in line:
            continue
        found = RATE.match(line)
        if not found:
            faults.append(f"seed {seed}: line {number} not understood: {line}")
            continue
        if found["name"] in rates:
            faults.append(f"seed {seed}: second {found['name']} rate at line {number}")
            continue
        rates[found["name"]] = float(found["percent"])
    for name in DIRECTIONS:
        if name not in rates:
            faults.append(f"seed {seed}: no {name} rate in the log")
    if len(rates) != len(DIRECTIONS):
        return seed, None
    return seed, [rates[name] for name in DIRECTIONS]


def read_reference(path, faults):
    draws = {}
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields == HEADER:
            continue
        try:
            seed = int(fields[0])
            rates = [float(field) for field in fields[1:]]
        except (ValueError, IndexError):
            rates = []
        if len(rates) != len(DIRECTIONS):
            faults.append(f"reference line {number} not understood: {line}")
            continue
        if seed in draws:
            faults.append(f"reference: seed {seed} twice")
            continue
        draws[seed] = rates
    return draws


def statistics(draws):
    columns = [[rates[index] for rates in draws] for index in range(len(DIRECTIONS))]
    columns.append([sum(rates) for rates in draws])
    result = []
    count = len(draws)
    for column in columns:
        mean = sum(column) / count
        variance = sum((value - mean) ** 2 for value in column) / (count - 1)
        result.append((mean, math.sqrt(variance / count)))
    return result


def main():
    arguments = sys.argv[1:]
    table = bool(arguments) and arguments[0] == "--table"
    if table:
        arguments = arguments[1:]
    if len(arguments) < (1 if table else 2):
        print(__doc__.strip(), file=sys.stderr)
        return 2

    faults = []
    try:
        reference = {} if table else read_reference(arguments[0], faults)
        logs = {}
        for path in arguments[0 if table else 1:]:
            seed, rates = read_log(path, faults)
            if seed in logs:
                faults.append(f"seed {seed}: two logs")
            elif seed is not None:
                logs[seed] = rates
    except Unreadable as error:
        print(f"rate_draws_check: {error}", file=sys.stderr)
        return 2

    if table:
        if faults:
            for fault in faults:
                print(f"FAIL {fault}", file=sys.stderr)
            return 1
        print(" ".join(HEADER))
        for seed in sorted(logs):
            print(f"{seed} " + " ".join(f"{rate:.2f}" for rate in logs[seed]))
        return 0

    missing = sorted(set(reference) - set(logs))
    extra = sorted(set(logs) - set(reference))
    if missing:
        faults.append(f"no log of reference seeds {missing}")
    if extra:
        faults.append(f"extra logs of seeds {extra}, which the reference does not hold")
    if len(reference) < 2:
        faults.append(f"reference holds {len(reference)} draws, at least 2 are needed")

    # Without a fault every reference seed has a log with all four rates.
    if not faults:
        seeds = sorted(reference)
        ours = statistics([logs[seed] for seed in seeds])
        theirs = statistics([reference[seed] for seed in seeds])
        print(f"{len(seeds)} draws, seeds {seeds[0]} to {seeds[-1]}")
        for name, (mean, error), (ref_mean, ref_error) in zip(NAMES, ours, theirs):
            floor = ref_mean - TOLERANCE * math.sqrt(error ** 2 + ref_error ** 2)
            verdict = "met" if mean >= floor else "not met"
            print(f"{name}: mean {mean:.2f}% (standard error {error:.2f}) against reference "
                  f"{ref_mean:.2f}% ({ref_error:.2f}), floor {floor:.2f}%, {verdict}")
            if mean < floor:
                faults.append(f"{name}: mean {mean:.2f}% is below the floor of {floor:.2f}%")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS {len(NAMES)} mean line rates within {TOLERANCE:.0f} standard errors of the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
