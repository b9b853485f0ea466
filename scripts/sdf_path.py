#!/usr/bin/env python3
"""Longest routed path between two groups of cells in a nextpnr SDF file.

nextpnr reports only the worst path of each clock, so a path that matters for
another reason (a port register fed from a block RAM, say) gets no figure of
its own. This script takes the cell delays, routed interconnect delays and
setup times from the SDF, walks every path that starts at a clock pin of a
cell whose instance name matches --from and ends at a checked input of a cell
whose name matches --to, and prints the longest one. It fails when no such
path exists or when the longest one exceeds --period.

Carry steps inside a chain are left out of the printed path.

usage: sdf_path.py routed.sdf --from REGEX --to REGEX --period NS
"""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')


def parse(text):
    """The SDF as nested lists of tokens."""
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                sys.exit("sdf_path: unbalanced parenthesis")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        sys.exit("sdf_path: unbalanced parenthesis")
    return stack[0]


def worst(triples):
    """Largest value of the (min:typ:max) triples of one entry, in ps."""
    values = []
    for triple in triples:
        if isinstance(triple, list) and triple:
            values += [float(v) for v in triple[0].split(":") if v]
    if not values:
        sys.exit("sdf_path: delay entry without values")
    return max(values)


def unescape(name):
    return name.replace("\\", "")


def load(path):
    tree = parse(open(path).read())
    if not tree or tree[0][0] != "DELAYFILE":
        sys.exit("sdf_path: %s is not an SDF file" % path)
    edges = defaultdict(list)
    setup = {}
    launch = set()
    for cell in (item for item in tree[0] if isinstance(item, list) and item[0] == "CELL"):
        fields = {item[0]: item for item in cell[1:] if isinstance(item, list)}
        instance = unescape(fields["INSTANCE"][1]) if len(fields["INSTANCE"]) > 1 else ""
        for section in ("DELAY", "TIMINGCHECK"):
            for block in fields.get(section, [])[1:]:
                entries = block[1:] if section == "DELAY" else [block]
                for entry in entries:
                    kind = entry[0]
                    if kind == "IOPATH":
                        source = "%s/%s" % (instance, entry[1])
                        edges[source].append(("%s/%s" % (instance, entry[2]), worst(entry[3:])))
                        if entry[1].startswith("CLK"):
                            launch.add(source)
                    elif kind == "INTERCONNECT":
                        edges[unescape(entry[1])].append((unescape(entry[2]), worst(entry[3:])))
                    elif kind in ("SETUPHOLD", "SETUP"):
                        pin = entry[1][-1] if isinstance(entry[1], list) else entry[1]
                        node = "%s/%s" % (instance, pin)
                        setup[node] = max(setup.get(node, 0.0), worst(entry[3:4]))
    return edges, setup, launch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--from", dest="start", required=True)
    parser.add_argument("--to", dest="end", required=True)
    parser.add_argument("--period", type=float, required=True, help="ns")
    args = parser.parse_args()

    edges, setup, launch = load(args.sdf)
    start_re, end_re = re.compile(args.start), re.compile(args.end)
    starts = sorted(node for node in launch if start_re.search(node.rsplit("/", 1)[0]))
    ends = {node for node in setup if end_re.search(node.rsplit("/", 1)[0])}
    if not starts:
        sys.exit("sdf_path: no clocked cell matches %s" % args.start)
    if not ends:
        sys.exit("sdf_path: no checked input matches %s" % args.end)

    # longest arrival from the start clock pins; the routed graph has no loops
    arrival = {node: 0.0 for node in starts}
    before = {}
    order = []
    state = {}
    for root in starts:
        stack = [(root, iter(edges.get(root, ())))]
        state[root] = 1
        while stack:
            node, pending = stack[-1]
            step = next(pending, None)
            if step is None:
                state[node] = 2
                order.append(node)
                stack.pop()
                continue
            target = step[0]
            if target in setup and target not in ends:
                continue
            if state.get(target) == 1:
                sys.exit("sdf_path: combinational loop through %s" % target)
            if target not in state:
                state[target] = 1
                stack.append((target, iter(edges.get(target, ()))))
    for node in reversed(order):
        if node not in arrival:
            continue
        for target, delay in edges.get(node, ()):
            if target in setup and target not in ends:
                continue
            if arrival[node] + delay > arrival.get(target, -1.0):
                arrival[target] = arrival[node] + delay
                before[target] = node

    reached = [(arrival[node] + setup[node], node) for node in ends if node in arrival]
    if not reached:
        sys.exit("sdf_path: no path from %s to %s" % (args.start, args.end))
    total, node = max(reached)
    path = [node]
    while path[-1] in before:
        path.append(before[path[-1]])
    for step in reversed(path):
        if step.rsplit("/", 1)[1] not in ("FCI", "FCO"):
            print("  %8.3f ns  %s" % (arrival[step] / 1000.0, step))
    print("  %8.3f ns  setup" % (total / 1000.0))
    verdict = "PASS" if total / 1000.0 <= args.period else "FAIL"
    print("%s: %d paths' ends reached, longest %.3f ns (%.2f MHz) against %.3f ns"
          % (verdict, len(reached), total / 1000.0, 1e6 / total, args.period))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
