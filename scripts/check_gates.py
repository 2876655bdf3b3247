#!/usr/bin/env python3
"""Runs the testbench of design.json, built with the clock gate watch, and holds every gate closed while disabled."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("program")
parser.add_argument("--design", default="design.json")
parser.add_argument("--logs", required=True)
parser.add_argument("--runs", nargs="+", help="only the runs whose plusargs hold one of these")
parser.add_argument("--seconds", type=int, default=600)
args = parser.parse_args()

# RUNS
design = json.loads(Path(args.design).read_text())
period = f"+period_ns={design['clocks'][0]['period_ns']:g}"
runs = [entry for entry in design["bench"]["plusargs"] if not args.runs or any(part in entry for part in args.runs)]
if not runs:
    sys.exit(f"FAIL check_gates: no run of {args.design} matches {' '.join(args.runs)}")
logs = Path(args.logs)
logs.mkdir(parents=True, exist_ok=True)

# Each run is named by its plusargs, the way the sign-off names it.
failed = False
for number, entry in enumerate(runs, 1):
    name = entry.split()[0][1:]
    try:
        done = subprocess.run([args.program, *entry.split(), period], capture_output=True, text=True, timeout=args.seconds)
        output, status = done.stdout + done.stderr, done.returncode
    except subprocess.TimeoutExpired as expired:
        output, status = (expired.stdout or b"").decode(errors="replace"), "timeout"
    (logs / f"{number:02d}_{name.replace('=', '_')}.log").write_text(output)

    gates = re.findall(r"^GATES (\S+): (\d+) gates, (\d+) seen closed, (\d+) closed edges, (\d+) pulses$", output, re.M)
    figures = " ".join(f"{figure} {value}" for figure, value in re.findall(r"^FIGURE (\w+) (\S+)$", output, re.M))
    errors = [line.strip() for line in output.splitlines() if "%Error" in line]
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", output, re.M)
    pulses = sum(int(group[4]) for group in gates)
    summary = (f"{sum(int(group[1]) for group in gates)} gates, {sum(int(group[3]) for group in gates)} closed edges, "
               f"{pulses} pulses")
    for group in gates:
        print(f"  {entry}: {group[0]} {group[1]} gates, {group[2]} seen closed, {group[3]} closed edges, {group[4]} pulses")

    # VERDICT
    if status != 0 or verdicts != ["PASS"] or errors:
        reason = errors[0] if errors else f"exit {status}, bench verdict {' '.join(verdicts) or 'none'}"
        print(f"FAIL check_gates {entry}: {reason}")
        failed = True
    elif not gates:
        print(f"FAIL check_gates {entry}: no GATES line, so the watch was not built in")
        failed = True
    else:
        print(f"PASS check_gates {entry}: {summary}" + (f"; {figures}" if figures else ""))
sys.exit(1 if failed else 0)
