#!/usr/bin/env python3
"""Summarise nextpnr runs: clock and hold table per seed, utilisation, worst paths.

Usage: pnr_summary.py SEED_DIR [SEED_DIR ...]
Each SEED_DIR holds report.json and nextpnr.log from one place and route.
Exits non-zero if a report is missing or unparsable, if the post-route
timing analysis is not in the log, or if any clock of any seed misses its
constraint or has a hold violation.
"""

import json
import os
import re
import sys

from cdc_check import hold_arrivals, read_sdf

CLOCK_NAMES = {
    "$glbnet$clk_core": "core",
    "$glbnet$clk_tx": "tx",
    "$glbnet$eth0_rxc$TRELLIS_IO_IN": "rx0",
    "$glbnet$eth1_rxc$TRELLIS_IO_IN": "rx1",
    "$glbnet$clk_sdram0": "sdram0",
    "$glbnet$clk_sdram1": "sdram1",
    "$glbnet$clk_usb": "usb",
}


# Post-route report of nextpnr 0.11.1. The hold count line appears only when
# there is a violation, so a clean seed is told apart from a cut log by the
# per-clock lines of the same report.
ROUTED_RE = re.compile(r"^Info: Router[12] time ")
FMAX_RE = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock +'([^']+)': "
                     r"([\d.]+) MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)$")
HOLD_COUNT_RE = re.compile(r"^Info: (\d+) Hold/min time violations \(showing \d+ worst paths\):$")
HOLD_PATH_RE = re.compile(r"^(?:Warning|ERROR): Hold/min time violation for (clock|path) (.*):$")
HOLD_END_RE = re.compile(r"^Info: +hold +(-?[\d.]+) +(-?[\d.]+) Source (\S+)$")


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
    log = open(log_path).read().splitlines()
    ends = [index for index, line in enumerate(log) if ROUTED_RE.match(line)]
    if not ends:
        sys.exit("pnr_summary: %s did not finish routing" % seed_dir)
    seed = re.search(r"seed_(\d+)", seed_dir)
    return (seed.group(1) if seed else seed_dir), report, log[ends[-1]:]


def hold(seed, report, final):
    """Hold result of the post-route analysis: (count, worst listed slack, problems)."""
    problems = []
    clocks = {match.group(1) for match in map(FMAX_RE.match, final) if match}
    if not clocks:
        problems.append("seed %s: no per-clock lines in the post-route timing report" % seed)
    for net in report["fmax"]:
        if net not in clocks:
            problems.append("seed %s: %s has no line in the post-route timing report" % (seed, clock_name(net)))
    counts = [int(match.group(1)) for match in map(HOLD_COUNT_RE.match, final) if match]
    paths = [line for line in final if HOLD_PATH_RE.match(line)]
    stray = [line for line in final if "Hold/min" in line and not HOLD_COUNT_RE.match(line)
             and not HOLD_PATH_RE.match(line)]
    if len(counts) > 1 or stray or (paths and not counts):
        problems.append("seed %s: hold report not understood: %s" % (seed, (stray or paths or ["two counts"])[0]))
    count = counts[0] if counts else 0
    if count and not paths:
        problems.append("seed %s: %d hold violations counted but none listed" % (seed, count))
    worst = None
    for line in final:
        match = HOLD_END_RE.match(line)
        if match:
            worst = float(match.group(2)) if worst is None else min(worst, float(match.group(2)))
    if count and worst is None:
        problems.append("seed %s: hold violations listed without their slack" % seed)
    return count, worst, problems


def compare_hold(seed, report, arrivals):
    """Check the SDF sums against nextpnr's earliest arrivals, on nets with one
    timed endpoint, where the report's launch clock is that endpoint's."""
    nets = report.get("detailed_net_timings")
    if not nets:
        return ["seed %s: report.json has no detailed net timings" % seed]
    compared, missed = 0, []
    for net in nets:
        if len(net["endpoints"]) != 1 or net["event"] != net["endpoints"][0]["event"]:
            continue
        endpoint = net["endpoints"][0]
        pin = (endpoint["cell"], endpoint["port"])
        if pin in arrivals:
            compared += 1
            if abs(arrivals[pin][0] - endpoint["delay"][0]) > 0.002:
                missed.append("%s.%s %.3f against %.3f" % (pin[0], pin[1], arrivals[pin][0], endpoint["delay"][0]))
    print("hold arrivals, seed %s: %d of %d single-endpoint nets agree with report.json"
          % (seed, compared - len(missed), compared))
    if not compared:
        return ["seed %s: no net to compare hold arrivals on" % seed]
    return ["seed %s: hold arrival differs from report.json at %s" % (seed, text) for text in missed[:5]]


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    runs = [load(path) for path in sys.argv[1:]]
    seed_dirs = {seed: path for (seed, _, _), path in zip(runs, sys.argv[1:])}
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

    problems = []
    cells = []
    for seed, report, final in runs:
        count, worst, found = hold(seed, report, final)
        problems += found
        if found:
            cells.append("%-11s" % "unread")
        elif count:
            cells.append("%-11s" % ("%d FAIL" % count))
            problems.append("seed %s: %d hold violation(s), worst listed slack %.2f ns" % (seed, count, worst))
        else:
            cells.append("%-11s" % "0")
    print("%-6s %-11s " % ("hold", "violations") + " ".join(cells))

    # Worst hold slack from the SDF's minimum delays, for the record only: it is
    # below nextpnr's own figure, because nextpnr times hold with the maximum
    # routing delays, and nextpnr's check above is the one that counts. The
    # same sums with maximum routing must reproduce nextpnr's arrivals.
    for seed, report, _ in runs:
        sdf = os.path.join(seed_dirs[seed], "capua.sdf")
        if not os.path.exists(sdf):
            print("hold slack, seed %s: none given, no SDF" % seed)
            continue
        checks = {}
        wires, arcs = read_sdf(sdf, checks)
        earliest = hold_arrivals(wires, arcs, checks, "min")
        if not earliest:
            problems.append("seed %s: no register input in the SDF has a path from its own clock" % seed)
            continue
        pin, (arrival, required) = min(earliest.items(), key=lambda item: item[1][0] - item[1][1])
        print("hold slack, seed %s: %.3f ns worst over %d register inputs (%.3f ns arrival, %.3f ns required)"
              " at %s.%s" % (seed, arrival - required, len(earliest), arrival, required, pin[0], pin[1]))
        problems += compare_hold(seed, report, hold_arrivals(wires, arcs, checks, "max"))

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

    for problem in problems:
        print("pnr_summary: " + problem)
    if failed:
        print("pnr_summary: %d clock result(s) below constraint or absent" % failed)
    if failed or problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
