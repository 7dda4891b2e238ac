#!/usr/bin/env python3
"""Worst link turnaround from the probe lines of bench logs."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=float, required=True, help="most transmit cycles allowed")
args = parser.parse_args()

pattern = re.compile(r"^PROBE (\S+) turnaround ([0-9.]+) cycles worst over ([0-9]+) answers$")
worst = 0.0
answers = 0
links = 0
for line in sys.stdin:
    if not line.startswith("PROBE"):
        continue
    match = pattern.match(line.strip())
    if not match:
        print(f"turnaround: unparsed line: {line.strip()}")
        sys.exit(1)
    links += 1
    answers += int(match.group(3))
    worst = max(worst, float(match.group(2)))

if links == 0 or answers == 0:
    print("turnaround: FAIL, no answer was timed")
    sys.exit(1)
print(f"FIGURE turnaround_realtime_cycles {worst:.2f} ({answers} answers on {links} link probes)")
if worst > args.limit:
    print(f"turnaround: FAIL, worst {worst:.2f} cycles, limit {args.limit}")
    sys.exit(1)
print(f"turnaround: PASS, worst {worst:.2f} cycles, limit {args.limit}")
