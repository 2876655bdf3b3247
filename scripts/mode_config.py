#!/usr/bin/env python3
"""Write a copy of the sign-off configuration whose power and drop checks take one mode's workload."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--workload", required=True)
    parser.add_argument("--from-ns", type=float)
    parser.add_argument("--to-ns", type=float)
    parser.add_argument("--macro-mw", action="append", default=[], metavar="MACRO=MW")
    args = parser.parse_args()

    text = args.config.read_text()
    tables = re.split(r"^(?=\[)", text, flags=re.M)

    # An included file that holds the [power] table comes in whole, because no file may override
    # what another includes.
    found = re.search(r"^include\s*=\s*\[(.*?)\]\s*$", tables[0], re.M)
    includes = re.findall(r'"([^"]+)"', found[1]) if found else []
    merged = []
    for path in includes:
        included = Path(path).read_text()
        if not re.search(r"^\[power\]", included, re.M):
            merged.append(path)
            continue
        parts = re.split(r"^(?=\[)", included, flags=re.M)
        inner = re.search(r"^include\s*=\s*\[(.*?)\]\s*$", parts[0], re.M)
        merged += re.findall(r'"([^"]+)"', inner[1]) if inner else []
        tables[0] += re.sub(r"^include\s*=.*$", "", parts[0], flags=re.M)
        tables += parts[1:]
    if found:
        listed = ", ".join(f'"{path}"' for path in merged)
        tables[0] = tables[0].replace(found[0], f"include = [{listed}]")

    # The copy keeps the name of the committed configuration, so that signoff/pending still applies.
    named = re.search(r"^name\s*=.*$", tables[0], re.M)
    header = "" if named else f'name = "{args.config.stem}"\n'

    # The committed [power] table gives the functional workload. It is replaced as a whole.
    kept = [table for table in tables if not table.startswith("[power]")]
    if len(kept) != len(tables) - 1:
        sys.exit(f"FAIL mode_config: {args.config} has no single [power] table")

    lines = ["[power]", f'mode = "{args.mode}"', f'workload = "{args.workload}"']
    if args.from_ns is not None:
        lines.append(f"from_ns = {args.from_ns}")
    if args.to_ns is not None:
        lines.append(f"to_ns = {args.to_ns}")
    for entry in args.macro_mw:
        macro, _, milliwatts = entry.partition("=")
        lines.append(f"macro_mw.{macro} = {float(milliwatts)}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(header + "".join(kept).rstrip() + "\n\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
