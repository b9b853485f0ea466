#!/usr/bin/env python3
"""Routed-figures table of the clock plan from one seed's cdc_check.txt.

Usage: cdc_table.py CDC_CHECK_TXT SEED

Prints a reStructuredText table with one row per crossing: the worst bit
skew over its instances where the bound is a skew, else the worst delay.
Exits 1 if the file has no crossing rows or a row cannot be read.
"""

import sys


def main():
    path, seed = sys.argv[1], sys.argv[2]
    rows = {}
    for line in open(path):
        if line.startswith(("Crossing", "report.json:", "cdc_check:")) or not line.strip():
            continue
        name = line[:35].strip()
        fields = line[35:].split()
        if "->" not in fields:
            sys.exit(f"cdc_table: cannot read {line.rstrip()!r}")
        arrow = fields.index("->")
        delay, skew = fields[arrow + 2], fields[arrow + 3]
        bound = " ".join(fields[arrow + 4:])
        if delay == "-":
            rows.setdefault(name, (None, bound))
            continue
        value = float(skew) if bound.startswith("bit skew") else float(delay)
        if rows.get(name, (None,))[0] is None or value > rows[name][0]:
            rows[name] = (value, bound.split(",")[0])
    if not rows:
        sys.exit(f"cdc_table: no crossing rows in {path}")
    head = f"Seed {seed}, ns"
    widths = (max(len(k) for k in rows), max(len(b) for _, b in rows.values()), len(head))
    rule = " ".join("=" * w for w in widths)
    print(rule)
    print(f"{'Crossing':{widths[0]}} {'Routed bound':{widths[1]}} {head}")
    print(rule)
    for name, (value, bound) in rows.items():
        print(f"{name:{widths[0]}} {bound:{widths[1]}} {'-' if value is None else f'{value:.2f}'}")
    print(rule)


if __name__ == "__main__":
    main()
