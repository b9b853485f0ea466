#!/usr/bin/env python3
"""Planted-fault runs: draw faults into tests/mutations.tsv, or run the table.

draw: picks lines at random (seeded) from the design and the constraints and
gives each one fault from a fixed list of operators. Drawn rows are appended,
never rewritten.

run: applies each live row to a copy of the tracked tree under build/mutate,
runs the checks that CI runs on it, and fails unless every live row is caught.
"""

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutations.tsv")
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "status", "note"]

RTL_GLOBS = ["rtl/tile", "rtl/proto/hme", "rtl/proto/eth", "rtl/proto/hb", "rtl/proto/trc"]
CONSTRAINTS = "constraints/capua.lpf"

# CI checks run on a planted fault, by the folder it sits in; every fault
# also gets lint, and every RTL fault the short top-level run
CHECKS = [
    ("constraints/", ["check-pins"]),
    ("rtl/proto/trc/", ["test-trc-capture", "test-trace-rebuild", "test-top-short"]),
    ("rtl/proto/hb/", ["test-hb", "test-top-short"]),
    ("rtl/proto/hme/", ["test-hme", "test-spec-hme-reset", "test-top-short"]),
    ("rtl/proto/eth/", ["test-eth-loop", "test-top-short"]),
    ("rtl/tile/", ["test-ctx-regs", "test-ctx-qcm", "test-fetch", "test-lane-memarb",
                   "test-lane-mover-tx", "test-lane-mover-rx", "test-lane-cpl",
                   "test-spec-fieldmap", "test-spec-memarb", "test-top-short"]),
]


def checks_for(name):
    for prefix, checks in CHECKS:
        if name.startswith(prefix):
            return ["lint"] + checks
    sys.exit("mutate: no checks are listed for %s" % name)


# operators
def op_eq_swap(line):
    if "==" in line and "===" not in line:
        return line.replace("==", "!=", 1)
    if "!=" in line and "!==" not in line:
        return line.replace("!=", "==", 1)
    return None


def op_if_negate(line):
    match = re.search(r"\bif\s*\((.*)\)\s*(begin)?\s*$", line)
    if not match:
        return None
    condition = match.group(1)
    return line[:match.start(1)] + "!(" + condition + ")" + line[match.end(1):]


def op_and_or(line):
    if "&&" in line:
        return line.replace("&&", "||", 1)
    if "||" in line:
        return line.replace("||", "&&", 1)
    return None


def op_const_step(line):
    match = re.search(r"(\d+'[dh])([0-9a-fA-F]+)\b", line)
    if match:
        base = 16 if match.group(1).endswith("h") else 10
        value = int(match.group(2), base) + 1
        text = format(value, "x") if base == 16 else str(value)
        return line[:match.start(2)] + text + line[match.end(2):]
    return None


def op_plus_minus(line):
    if " + " in line and ("<=" in line or "assign" in line):
        return line.replace(" + ", " - ", 1)
    return None


def op_stuck_zero(line):
    match = re.match(r"^(\s*[A-Za-z_][A-Za-z0-9_\[\]:]*\s*<=\s*)([^;]+);(.*)$", line)
    if not match or match.group(2).strip() in ("0", "1'b0"):
        return None
    return match.group(1) + "0;" + match.group(3)


def op_iotype_swap(line):
    if "LVCMOS25" in line:
        return line.replace("LVCMOS25", "LVCMOS33")
    if "LVCMOS33" in line:
        return line.replace("LVCMOS33", "LVCMOS25")
    return None


def op_freq_halve(line):
    match = re.search(r"FREQUENCY\s+(PORT|NET)\s+\"?[^\"]+\"?\s+([0-9.]+)\s+MHZ", line)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return line[:match.start(2)] + ("%g" % value) + line[match.end(2):]


def op_locate_swap(line):
    match = re.search(r"(LOCATE\s+COMP\s+\"[^\"]+\"\s+SITE\s+\")([A-Z]+)(\d+)(\")", line)
    if not match:
        return None
    number = int(match.group(3))
    return line[:match.start(3)] + str(number + 1) + line[match.end(3):]


RTL_OPERATORS = {
    "eq_swap": op_eq_swap,
    "if_negate": op_if_negate,
    "and_or": op_and_or,
    "const_step": op_const_step,
    "plus_minus": op_plus_minus,
    "stuck_zero": op_stuck_zero,
}
CONSTRAINT_OPERATORS = {
    "iotype_swap": op_iotype_swap,
    "freq_halve": op_freq_halve,
    "locate_swap": op_locate_swap,
}
OPERATORS = dict(RTL_OPERATORS, **CONSTRAINT_OPERATORS)


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow(row)


def candidate_files(kind):
    if kind == "constraints":
        return [CONSTRAINTS]
    files = []
    for folder in RTL_GLOBS:
        path = os.path.join(ROOT, folder)
        if os.path.isdir(path):
            files += sorted(os.path.join(folder, name) for name in os.listdir(path) if name.endswith(".v"))
    return files


def code_part(line):
    return line.split("//", 1)[0]


def draw(count, kind, seed):
    rows = read_table()
    rng = random.Random(seed)
    operators = CONSTRAINT_OPERATORS if kind == "constraints" else RTL_OPERATORS
    files = candidate_files(kind)
    if not files:
        sys.exit("mutate: no candidate files for %s" % kind)
    taken = {(row["file"], row["line"]) for row in rows}
    added = 0
    attempts = 0
    while added < count:
        attempts += 1
        if attempts > 100000:
            sys.exit("mutate: could not draw %d faults" % count)
        name = rng.choice(files)
        lines = open(os.path.join(ROOT, name)).read().split("\n")
        number = rng.randrange(len(lines))
        line = lines[number]
        if (name, str(number + 1)) in taken or not code_part(line).strip():
            continue
        line_code = line if kind == "constraints" else code_part(line)
        operator = rng.choice(sorted(operators))
        mutated = operators[operator](line_code)
        if mutated is None or mutated == line_code:
            continue
        mutated = mutated + line[len(line_code):]
        identifier = "m%03d" % (len(rows) + 1)
        rows.append({"id": identifier, "file": name, "line": str(number + 1), "operator": operator,
                     "original": line.strip(), "mutated": mutated.strip(), "status": "live", "note": ""})
        taken.add((name, str(number + 1)))
        added += 1
        print("%s %s:%d %s" % (identifier, name, number + 1, operator))
    write_table(rows)


def tracked_files():
    output = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, check=True, capture_output=True).stdout
    return [name for name in output.decode().split("\0") if name]


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    for name in tracked_files():
        source = os.path.join(ROOT, name)
        if not os.path.isfile(source):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)


def apply_row(tree, row):
    path = os.path.join(tree, row["file"])
    if not os.path.exists(path):
        return "line gone: file missing"
    lines = open(path).read().split("\n")
    hint = int(row["line"]) - 1
    matches = [index for index, text in enumerate(lines) if text.strip() == row["original"]]
    if not matches:
        return "line gone"
    index = min(matches, key=lambda candidate: abs(candidate - hint))
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["mutated"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def run_row(row, timeout):
    checks = checks_for(row["file"])
    tree = os.path.join(ROOT, "build", "mutate", row["id"])
    copy_tree(tree)
    problem = apply_row(tree, row)
    if problem:
        return row["id"], "dropped", problem
    os.makedirs(os.path.join(tree, "build"), exist_ok=True)
    log_path = os.path.join(ROOT, "build", "mutate", row["id"] + ".log")
    build = subprocess.run(["make", "build-check"], cwd=tree, capture_output=True, text=True)
    if build.returncode != 0:
        with open(log_path, "w") as log:
            log.write(build.stdout + build.stderr)
        return row["id"], "dropped", "does not build"
    started = time.time()
    try:
        result = subprocess.run(["make", "-k", "-j4"] + checks, cwd=tree, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return row["id"], "timeout", "checks did not finish in %d s" % timeout
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)
    elapsed = time.time() - started
    if result.returncode != 0:
        failed = sorted(set(re.findall(r"make: \*\*\* \[[^\]]*: ([^\]]+)\]", result.stdout + result.stderr)))
        return row["id"], "caught", "failed %s in %.0f s" % (",".join(failed) or "checks", elapsed)
    return row["id"], "survived", "all checks passed in %.0f s" % elapsed


def run(jobs, timeout):
    rows = read_table()
    live = [row for row in rows if row["status"] == "live"]
    if len(live) < 3:
        sys.exit("mutate: fewer than three live faults in the table")
    if not any(row["file"] == CONSTRAINTS for row in live):
        sys.exit("mutate: no live fault in the constraints")
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda row: run_row(row, timeout), live))
    bad = 0
    for identifier, verdict, detail in results:
        row = next(r for r in rows if r["id"] == identifier)
        print("%s %-8s %s:%s %s: %s" % (identifier, verdict, row["file"], row["line"], row["operator"], detail))
        if verdict in ("survived", "timeout"):
            bad += 1
        if verdict == "dropped":
            print("  table row must be marked dropped (%s) and a new fault drawn" % detail)
            bad += 1
    if bad:
        sys.exit("mutate: %d planted fault(s) not caught" % bad)
    print("mutate: all %d planted faults caught" % len(live))


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--kind", choices=["rtl", "constraints"], required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("--timeout", type=int, default=2700)
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments.count, arguments.kind, arguments.seed)
    else:
        run(arguments.jobs, arguments.timeout)


if __name__ == "__main__":
    main()
