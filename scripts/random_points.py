#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

POINT = re.compile(r"^undecided (ports|outputs|registers|clocks|resets|macros|loops) (\S+)$")
UNPAIRED = re.compile(r"^only in the (final netlist|RTL): (\S+)$")
RESULT = re.compile(r"^bit\t(\S+)\t(\S+)\t(.+)$")


def fail(message):
    print(f"FAIL random points: {message}")
    sys.exit(1)


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# A star stands for an index or a name within one level, as in the proofs' scopes.
def name_pattern(name):
    return re.escape(name).replace(r"\*", r"[^.]*")


# The class of a point is its register with every index starred and the bit index dropped.
def point_class(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\[\d+\]$", "", name))


def read_points(path):
    points, unpaired = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if match := POINT.match(line):
                points.append(match.groups())
            elif match := UNPAIRED.match(line):
                unpaired.append(match.groups())
            else:
                fail(f"{path} line {number} does not parse: {line[:80]}")
    names = [name for _, name in points]
    if len(names) != len(set(names)):
        twice = sorted({name for name in names if names.count(name) > 1})
        fail(f"{path} lists points twice: {len(twice)}, first {twice[0]}")
    return points, unpaired


# PROOF RESULTS
# A proof's folder holds results.tsv, with the digest of the netlist it proved and a line a
# compared register bit. Results of another netlist prove nothing about this one.
def read_results(name, folder, netlist_digest):
    path = os.path.join(folder, "results.tsv")
    if not os.path.isfile(path):
        fail(f"{name} has no results in {folder}")
    verdicts = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if len(header) != 3 or header[0] != "netlist":
            fail(f"{path} does not start with the netlist line")
        if header[2] != netlist_digest:
            fail(f"{name} proved {header[1]}, not the netlist given")
        for number, line in enumerate(handle, 2):
            match = RESULT.match(line.rstrip("\n"))
            if not match:
                fail(f"{path} line {number} does not parse")
            bit, scope, verdict = match.groups()
            verdicts[bit] = (scope, verdict)
    return verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--proof", nargs=4, action="append", default=[],
                        metavar=("NAME", "FOLDER", "SCOPES", "REGISTERS"))
    parser.add_argument("--left", nargs=2, action="append", default=[], metavar=("CLASS", "REASON"))
    args = parser.parse_args()

    # INPUTS
    for path in (args.points, args.netlist):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    points, unpaired = read_points(args.points)
    netlist_digest = digest(args.netlist)
    proofs = []
    for name, folder, scopes, registers in args.proof:
        claim = re.compile("|".join(rf"{name_pattern(scope)}\.{name_pattern(register)}(\[\d+\])?"
                                    for scope in scopes.split() for register in registers.split()))
        proofs.append((name, claim, read_results(name, folder, netlist_digest)))

    # COVER
    # A point is covered where a proof claims it and that proof found its bit equivalent.
    # Every proof that claims a point must hold a passing result for it.
    classes, errors = {}, []
    for kind, point in points:
        row = classes.setdefault(point_class(point), {"points": 0, "covered": 0, "proofs": set(), "kind": kind})
        row["points"] += 1
        claims = [(name, verdicts) for name, claim, verdicts in proofs
                  if kind == "registers" and claim.fullmatch(point)]
        passed = []
        for name, verdicts in claims:
            scope, verdict = verdicts.get(point, (None, "no result"))
            if verdict == "equivalent":
                passed.append(name)
            else:
                errors.append(f"{name} claims {point}, {verdict}" + (f" in {scope}" if scope else ""))
        if claims and len(passed) == len(claims):
            row["covered"] += 1
            row["proofs"].update(passed)

    # TABLE
    width = max([len(name) for name in classes] + [5])
    print(f"{'class':<{width}}  {'points':>6}  {'covered':>7}  {'left':>5}  proof")
    for name, row in sorted(classes.items()):
        print(f"{name:<{width}}  {row['points']:>6}  {row['covered']:>7}  {row['points'] - row['covered']:>5}  "
              f"{', '.join(sorted(row['proofs'])) or '-'}")
    total = sum(row["points"] for row in classes.values())
    covered = sum(row["covered"] for row in classes.values())
    print(f"{'all':<{width}}  {total:>6}  {covered:>7}  {total - covered:>5}")

    # REMAINDER
    left = [(name, row) for name, row in sorted(classes.items()) if row["covered"] < row["points"]]
    if left:
        print("\nleft to random simulation:")
    for name, row in left:
        reasons = [reason for pattern, reason in args.left if re.fullmatch(name_pattern(pattern), name)]
        if row["kind"] != "registers":
            reasons.append(f"the proofs compare registers only, and these are {row['kind']}")
        elif row["covered"]:
            reasons.append("claimed, with no passing result for every point")
        reason = "; ".join(reasons) or "no proof claims them"
        count = row["points"] - row["covered"]
        print(f"  {name}: {count} point{'s' * (count != 1)}, {reason}")
    sides = {}
    for side, name in unpaired:
        sides.setdefault((side, re.sub(r"\d+", "*", name)), []).append(name)
    for (side, pattern), names in sorted(sides.items()):
        print(f"only in the {side}, not compare points: {pattern} ({len(names)})")

    if errors:
        for error in errors[:20]:
            print(f"random points: {error}")
        fail(f"claimed points without a passing result: {len(errors)}, first {errors[0]}")
    print(f"PASS random points: {covered} of {total} points covered by the proofs, {total - covered} left")


if __name__ == "__main__":
    main()
