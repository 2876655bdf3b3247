#!/usr/bin/env python3
"""Holds the flow's last layout to no router violation and no negative slack, unless signoff/pending lists the miss."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("summary")
parser.add_argument("--violations", help="the report that counts the router's violations, if not the summary")
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

# PENDING ROWS
pending = set()
if args.pending != "/dev/null" and Path(args.pending).exists():
    for line in Path(args.pending).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            pending.add(words[0])

# SUMMARY
text = Path(args.summary).read_text()
misses = []
slacks = re.findall(r"^(setup|hold)\s+(slow|fast)\s+WNS\s+(-?[\d.]+) ps", text, re.M)
if len(slacks) != 4:
    sys.exit(f"FAIL flow_report: {args.summary} gives {len(slacks)} of 4 slack lines")
for check, corner, value in slacks:
    print(f"{check} {corner} WNS {value} ps")
    if float(value) < 0:
        misses.append(("flow_slack", f"{check} at the {corner} corner is {value} ps"))
violations_file = args.violations or args.summary
violations = re.search(r"^router violations\s+(\d+)", Path(violations_file).read_text(), re.M)
if not violations:
    sys.exit(f"FAIL flow_report: {violations_file} gives no router violation count")
print(f"router violations {violations[1]}")
if int(violations[1]) > 0:
    misses.append(("flow_drc", f"{violations[1]} router violations"))

# VERDICT
failed = False
for key, what in misses:
    if key in pending:
        print(f"open {key}: {what} (listed in {args.pending})")
    else:
        print(f"FAIL {key}: {what}")
        failed = True
sys.exit(1 if failed else 0)
