#!/usr/bin/env python3
"""Copy a nextpnr report.json with every detailed arrival 0.1 ns later.

Usage: shift_report.py IN OUT
"""

import json
import sys

report = json.load(open(sys.argv[1]))
for net in report["detailed_net_timings"]:
    for endpoint in net["endpoints"]:
        endpoint["delay"] = [delay + 0.1 for delay in endpoint["delay"]]
json.dump(report, open(sys.argv[2], "w"))
