#!/usr/bin/env python3
"""Summarise nextpnr runs: clock table per seed, utilisation, worst paths.

Usage: pnr_summary.py SEED_DIR [SEED_DIR ...]
Each SEED_DIR holds report.json and nextpnr.log from one place and route.
Exits non-zero if a report is missing or unparsable, or if any clock of any
seed misses its constraint.
"""

import json
import os
import re
import sys

CLOCK_NAMES = {
    "$glbnet$clk_core": "core",
    "$glbnet$clk_tx": "tx",
    "$glbnet$eth0_rxc$TRELLIS_IO_IN": "rx0",
    "$glbnet$eth1_rxc$TRELLIS_IO_IN": "rx1",
    "$glbnet$clk_sdram0": "sdram0",
    "$glbnet$clk_sdram1": "sdram1",
    "$glbnet$clk_usb": "usb",
}


def clock_name(net):
    return CLOCK_NAMES.get(net, net)


def load(seed_dir):
    report_path = os.path.join(seed_dir, "report.json")
    log_path = os.path.join(seed_dir, "nextpnr.log")
    if not os.path.exists(report_path) or not os.path.exists(log_path):
        sys.exit("pnr_summary: %s lacks report.json or nextpnr.log" % seed_dir)
    report = json.load(open(report_path))
    if "fmax" not in report or "utilization" not in report:
        sys.exit("pnr_summary: %s report lacks fmax or utilization" % seed_dir)
    log = open(log_path).read()
    if "Routing complete" not in log and "Router1 time" not in log and "Router2 time" not in log:
        sys.exit("pnr_summary: %s did not finish routing" % seed_dir)
    seed = re.search(r"seed_(\d+)", seed_dir)
    return (seed.group(1) if seed else seed_dir), report, log


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    runs = [load(path) for path in sys.argv[1:]]
    clocks = sorted({net for _, report, _ in runs for net in report["fmax"]},
                    key=lambda net: list(CLOCK_NAMES).index(net) if net in CLOCK_NAMES else 99)
    failed = 0

    print("Clock  Target MHz  " + "  ".join("seed %-6s" % seed for seed, _, _ in runs))
    for net in clocks:
        target = None
        cells = []
        for _, report, _ in runs:
            entry = report["fmax"].get(net)
            if entry is None:
                cells.append("%-11s" % "absent")
                failed += 1
                continue
            target = entry["constraint"]
            achieved = entry["achieved"]
            mark = "" if achieved >= target else " FAIL"
            failed += achieved < target
            cells.append("%-11s" % ("%.2f%s" % (achieved, mark)))
        print("%-6s %-11s " % (clock_name(net), "%.2f" % target if target else "?") + " ".join(cells))

    print()
    seed, report, log = runs[0]
    print("Utilisation, seed %s" % seed)
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "EHXPLLL", "TRELLIS_IO", "MULT18X18D"):
        entry = report["utilization"].get(kind)
        if entry:
            print("  %-13s %6d / %6d" % (kind, entry["used"], entry["available"]))

    print()
    print("Worst path per clock, seed %s" % seed)
    for path in report.get("critical_paths", []):
        if path["from"] != path["to"]:
            continue
        steps = path["path"]
        total = sum(step["delay"] for step in steps)
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        print("  %-7s %6.2f ns (%.2f routing)  %s -> %s" % (
            clock_name(path["from"].split(" ")[-1]), total, routing,
            steps[0]["from"]["cell"][:60], steps[-1]["to"]["cell"][:60]))

    if failed:
        print("\npnr_summary: %d clock result(s) below constraint or absent" % failed)
        sys.exit(1)


if __name__ == "__main__":
    main()
