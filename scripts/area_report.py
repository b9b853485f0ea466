#!/usr/bin/env python3
"""Logic-cell estimate per instance from a hierarchical yosys 'stat' report."""

# A logic cell here is one nextpnr TRELLIS_COMB site: one per LUT4, two per
# CCU2C and six per TRELLIS_DPR16X4 (four storage LUTs and the two sites
# that its write port takes from the third slice of the pair).

import re
import sys

WEIGHTS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
PRIMITIVES = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD")
COLUMNS = ("cells",) + PRIMITIVES


def parse(text):
    parts = re.split(r"^=== (.*?) ===$", text, flags=re.M)
    modules = {}
    for index in range(1, len(parts), 2):
        name, body = parts[index], parts[index + 1]
        if name == "design hierarchy":
            continue
        local = dict.fromkeys(PRIMITIVES, 0)
        subs = []
        in_subs = False
        for line in body.splitlines():
            match = re.match(r"^\s+(\d+)(\s+)(\S+)\s*$", line)
            if not match:
                continue
            count, cell = int(match.group(1)), match.group(3)
            if cell == "submodules":
                in_subs = True
            elif in_subs:
                subs.append((cell, count))
            elif cell in local:
                local[cell] = count
        modules[name] = (local, subs)
    return modules


def total(modules, name, memo):
    if name not in memo:
        local, subs = modules[name]
        row = dict(local)
        for sub, count in subs:
            if sub not in modules:
                sys.exit("area_report: no section for module " + sub)
            sub_row = total(modules, sub, memo)
            for key in PRIMITIVES:
                row[key] += count * sub_row[key]
        row["cells"] = sum(row[k] * w for k, w in WEIGHTS.items())
        memo[name] = row
    return memo[name]


def short(name):
    name = re.sub(r"^\$paramod\$[0-9a-f]+\\", "", name)
    name = re.sub(r"^\$paramod\\", "", name)
    return re.sub(r"=s32'0*([01]+)", lambda m: "=%d" % int(m.group(1), 2), name)


def show(modules, name, count, level, depth, memo):
    row = total(modules, name, memo)
    label = "  " * level + short(name) + (" x%d" % count if count > 1 else "")
    print("%-48s %8d %7d %6d %6d %7d %6d" %
          (label[:48], row["cells"], row["LUT4"], row["CCU2C"],
           row["TRELLIS_DPR16X4"], row["TRELLIS_FF"], row["DP16KD"]))
    if level < depth:
        for sub, sub_count in modules[name][1]:
            if total(modules, sub, memo)["cells"] or total(modules, sub, memo)["DP16KD"]:
                show(modules, sub, sub_count, level + 1, depth, memo)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: area_report.py STAT_FILE TOP [DEPTH]")
    depth = int(sys.argv[3]) if len(sys.argv) > 3 else 2
    modules = parse(open(sys.argv[1]).read())
    if sys.argv[2] not in modules:
        sys.exit("area_report: no section for top " + sys.argv[2])
    print("%-48s %8s %7s %6s %6s %7s %6s" %
          ("instance (one row per module, counts per instance)", "cells", "LUT4",
           "CCU2C", "DPR", "FF", "DP16KD"))
    show(modules, sys.argv[2], 1, 0, depth, {})


if __name__ == "__main__":
    main()
