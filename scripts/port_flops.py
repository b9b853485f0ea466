#!/usr/bin/env python3
"""Check in a synthesized ECP5 netlist (yosys JSON) that named output ports
come straight from flops and that named input ports reach flops through at
most a given number of LUTs, so that a unit timed out of context, where
nextpnr leaves port paths untimed, hides no logic on its ports.

usage: port_flops.py netlist.json top [--outputs a,b] [--inputs c,d --depth N]
"""

import argparse
import json
import sys

from netlist_pins import pin_maps

FLOP_INPUTS = {"DI", "CE", "LSR", "M"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--outputs", default="")
    parser.add_argument("--inputs", default="")
    parser.add_argument("--depth", type=int, default=1)
    args = parser.parse_args()

    module = json.load(open(args.netlist))["modules"][args.top]
    ports = module["ports"]
    drivers, sinks = pin_maps(module)
    output_bits = {bit for port in ports.values() if port["direction"] == "output"
                   for bit in port["bits"] if not isinstance(bit, str)}

    problems = []
    failing = set()
    checked = 0
    for port in filter(None, args.outputs.split(",")):
        if port not in ports:
            sys.exit("port_flops: no port %s in %s" % (port, args.top))
        for index, bit in enumerate(ports[port]["bits"]):
            checked += 1
            driver = drivers.get(bit)
            if isinstance(bit, str) or driver is None or driver[1] != "TRELLIS_FF" or driver[2] != "Q":
                problems.append("%s[%d] is driven by %s" % (port, index, driver[1] if driver else bit))
                failing.add((port, index))

    for port in filter(None, args.inputs.split(",")):
        if port not in ports:
            sys.exit("port_flops: no port %s in %s" % (port, args.top))
        for index, bit in enumerate(ports[port]["bits"]):
            checked += 1
            frontier = [(bit, 0)]
            seen = set()
            while frontier:
                net, depth = frontier.pop()
                if (net, depth) in seen:
                    continue
                seen.add((net, depth))
                if net in output_bits:
                    problems.append("%s[%d] reaches an output port" % (port, index))
                    failing.add((port, index))
                for name, kind, pin in sinks[net]:
                    if kind == "TRELLIS_FF" and pin in FLOP_INPUTS:
                        continue
                    if kind == "LUT4" and depth < args.depth:
                        frontier.append((module["cells"][name]["connections"]["Z"][0], depth + 1))
                        continue
                    problems.append("%s[%d] reaches %s.%s (%s) after %d LUTs" %
                                    (port, index, name, pin, kind, depth))
                    failing.add((port, index))

    for problem in problems[:20]:
        print("port_flops: " + problem)
    if problems:
        print("port_flops: %d of %d port bits fail" % (len(failing), checked))
        sys.exit(1)
    if checked == 0:
        sys.exit("port_flops: no port bits checked")
    print("port_flops: %d port bits of %s pass" % (checked, args.top))


if __name__ == "__main__":
    main()
