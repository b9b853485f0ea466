#!/usr/bin/env python3
"""Fanout checks on a synthesized ECP5 netlist (yosys JSON).

--reset-nets P:M at least M separate nets reset 100 flops or more inside
                instance P, so replicated reset flops were not merged
--reset P:N     no net drives more than N flop LSR pins inside instance P
--data P:N      no net drives more than N pins inside instance P, clock,
                clock-enable and LSR pins not counted

Instance names are those of the flattened netlist, so a flop whose cell
yosys named after a net of another instance is counted there.

usage: fanout_check.py netlist.json top [--reset-nets p:m] [--reset p:n] [--data p:n] ...
"""

import argparse
import json
import sys

from netlist_pins import pin_maps

RESET_NET_FLOPS = 100
CONTROL_PINS = {"CLK", "CLKA", "CLKB", "WCK", "CE", "LSR"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--reset-nets", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--data", action="append", default=[])
    args = parser.parse_args()

    module = json.load(open(args.netlist))["modules"][args.top]
    drivers, pins = pin_maps(module)

    names = {}
    for name, info in module["netnames"].items():
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, str):
                continue
            if bit not in names or (names[bit].startswith("$") and not name.startswith("$")):
                names[bit] = "%s[%d]" % (name, index) if len(info["bits"]) > 1 else name

    problems = []

    for rule in args.reset_nets:
        prefix, least = rule.rsplit(":", 1)
        counts = [sum(1 for name, kind, pin in sinks if name.startswith(prefix) and kind == "TRELLIS_FF"
                      and pin == "LSR") for sinks in pins.values()]
        used = sum(1 for count in counts if count >= RESET_NET_FLOPS)
        line = "reset nets %s: %d nets reset %d flops or more (at least %s)" % (prefix, used, RESET_NET_FLOPS, least)
        print("fanout_check: " + line)
        if used < int(least):
            problems.append(line)

    def worst(prefix, counted):
        best = (0, None)
        for bit, sinks in pins.items():
            count = sum(1 for name, kind, pin in sinks if name.startswith(prefix) and counted(kind, pin))
            if count > best[0]:
                best = (count, bit)
        return best

    rules = [(rule, "reset", lambda kind, pin: kind == "TRELLIS_FF" and pin == "LSR") for rule in args.reset]
    rules += [(rule, "data", lambda kind, pin: pin not in CONTROL_PINS) for rule in args.data]
    for rule, label, counted in rules:
        prefix, limit = rule.rsplit(":", 1)
        count, bit = worst(prefix, counted)
        if count == 0:
            problems.append("%s %s: no pins found" % (label, prefix))
            continue
        line = "%s %s: worst net %s drives %d pins (limit %s)" % (label, prefix, names.get(bit, bit), count, limit)
        print("fanout_check: " + line)
        if count > int(limit):
            problems.append(line)

    for problem in problems:
        print("fanout_check: FAIL " + problem)
    if problems:
        sys.exit(1)
    if not (args.reset_nets or rules):
        sys.exit("fanout_check: nothing to check")


if __name__ == "__main__":
    main()
