#!/usr/bin/env python3
"""Writes the map of a mode's static drop from the runs of scripts/mode_ir.tcl: the worst cells and
tiles of each rail with the bump, bump rows and macros beside them, a coarse map of the die, and the
macros' share of the mode's power."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"(FILLER|TAP|PHY_|DECAP)")
RAILS = ("VDD", "VSS")


def fail(message):
    sys.exit(f"FAIL drop_map: {message}")


def read_macros(def_path, lef_paths):
    """Die box and {macro instance: (master, box)} in um, with the sizes from the macros' LEF."""
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        fail("no macro size in the LEF files")
    scale = die = None
    macros = {}
    place = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(def_path) as layout:
        for line in layout:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [float(value) / scale for value in re.findall(r"-?\d+", line)[:4]]
            elif " fakeram_" in line:
                found = place.match(line)
                if found and found[2] in sizes:
                    name, master, x, y, orient = found.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    left, bottom = float(x) / scale, float(y) / scale
                    macros[name.replace("\\", "")] = (master, (left, bottom, left + width, bottom + height))
    if die is None or not macros:
        fail(f"{def_path} gives no die area or no macro")
    return die, macros


def read_power(path):
    """{instance: (cell, internal, switching, leakage, total)} in mW."""
    table = {}
    with open(path) as rows:
        header = rows.readline().split("\t")
        if header[:2] != ["instance", "cell"]:
            fail(f"{path} is not an instance power table")
        for number, line in enumerate(rows, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                table[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:6]))
            except (IndexError, ValueError):
                fail(f"unread line {number} in {path}")
    return table


def read_bumps(folder, rail, pitch):
    """Centres of a rail's bumps, from the feed points of the run. The points of one bump lie within
    its pad, and those of two bumps at least a pitch less a pad apart, so half a pitch tells them apart."""
    path = folder / f"{rail}.loc"
    if not path.is_file():
        fail(f"no {path}")
    bumps = []
    for line in path.read_text().splitlines():
        x, y = (float(value) for value in line.split(",")[:2])
        for bump in bumps:
            if abs(bump[0] - x) < pitch / 2 and abs(bump[1] - y) < pitch / 2:
                bump[2].append((x, y))
                break
        else:
            bumps.append([x, y, [(x, y)]])
    return [(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            for _, _, points in bumps]


def read_drops(folder, rail, volts):
    """{instance: (drop in mV, x, y)} at each cell's worst terminal on the rail."""
    path = folder / f"{rail}.voltage.csv"
    if not path.is_file():
        fail(f"no {path}")
    drops = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            name = row["Instance"].replace("\\", "")
            if PHYSICAL.match(name):
                continue
            voltage = float(row["Voltage"])
            drop = 1e3 * (voltage if rail == "VSS" else volts - voltage)
            if name not in drops or drop > drops[name][0]:
                drops[name] = (drop, float(row["X location"]), float(row["Y location"]))
    if not drops:
        fail(f"{path} holds no cell terminal")
    return drops


def unit(name):
    """The unit of a cell by its name: spare cells, or the first two levels of a hierarchical name."""
    if name.startswith("spare_"):
        return "spare cells"
    found = re.match(r"^[^./]+[./][^./]+", name)
    return re.sub(r"\[\d+\]", "[*]", found[0]) if found else None


def band(value, lines, low_word, high_word, axis):
    if value < lines[0]:
        return f"{low_word} of the first bump {axis} ({lines[0]:.1f})"
    if value > lines[-1]:
        return f"{high_word} of the last bump {axis} ({lines[-1]:.1f})"
    for first, second in zip(lines, lines[1:]):
        if first <= value <= second:
            return f"between bump {axis}s {first:.1f} and {second:.1f}"
    return ""


def nearest(x, y, bumps):
    distance, bump = min((math.hypot(x - bx, y - by), (bx, by)) for bx, by in bumps)
    return f"bump ({bump[0]:.1f}, {bump[1]:.1f}) at {distance:.1f} um"


def macros_near(box, macros, margin):
    left, bottom, right, top = box
    names = []
    for name, (_, (m_left, m_bottom, m_right, m_top)) in macros.items():
        if m_left - margin < right and m_right + margin > left and m_bottom - margin < top and m_top + margin > bottom:
            names.append(re.sub(r"\.u_sram\.u_macro$", "", name))
    return ", ".join(names) or "no macro"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="NAME=FOLDER", help="drop runs of one mode")
    parser.add_argument("--power", type=Path, required=True, help="the mode's instance power table")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the macros' LEF files")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch, um")
    parser.add_argument("--tile", type=float, default=10.0, help="tile side for the worst tiles, um")
    parser.add_argument("--map-tile", type=float, default=20.0, help="tile side of the die map, um")
    parser.add_argument("--top", type=int, default=6)
    parser.add_argument("--spacing", type=float, default=10.0, help="between the worst places, um")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.power, args.def_file, *map(Path, args.lef)):
        if not path.is_file():
            fail(f"no {path}")
    die, macros = read_macros(args.def_file, args.lef)
    power = read_power(args.power)
    lines = [f"generated by scripts/drop_map.py from {args.power}, {args.def_file} and "
             + ", ".join(entry.partition("=")[2] for entry in args.runs),
             f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {len(macros)} macros", ""]

    # MACRO POWER
    missing = [name for name in macros if name not in power]
    if missing:
        fail(f"{len(missing)} macros without power in {args.power} ({', '.join(missing[:3])})")
    total = sum(entry[4] for entry in power.values())
    macro_total = sum(power[name][4] for name in macros)
    lines.append(f"POWER {total:.2f} mW, the {len(macros)} macros {macro_total:.2f} mW ({100 * macro_total / total:.1f}%), "
                 f"other cells {total - macro_total:.2f} mW")
    lines.append(f"{'macro':<56} {'master':<16} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} {'share':>6}")
    for name in sorted(macros):
        cell, internal, switching, leakage, watts = power[name]
        lines.append(f"{name:<56} {cell:<16} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {watts:9.3f} "
                     f"{100 * watts / total:5.2f}%")
    by_master = {}
    for name in macros:
        by_master.setdefault(power[name][0], []).append(power[name][4])
    for master, values in sorted(by_master.items()):
        lines.append(f"{master}: {len(values)} macros, {sum(values):.2f} mW, {min(values):.3f} to {max(values):.3f} mW each")

    # DROP BY RUN AND RAIL
    for entry in args.runs:
        run, _, folder = entry.partition("=")
        folder = Path(folder)
        for rail in RAILS:
            drops = read_drops(folder, rail, args.volts)
            bumps = read_bumps(folder, rail, args.pitch)
            all_bumps = [bump for net in RAILS for bump in read_bumps(folder, net, args.pitch)]
            rows = sorted({round(y, 1) for _, y in all_bumps})
            columns = sorted({round(x, 1) for x, _ in all_bumps})
            worst = sorted(drops.items(), key=lambda item: -item[1][0])
            top_drop = worst[0][1][0]
            lines += ["", f"{run} {rail}: worst {top_drop:.2f} mV ({100 * top_drop / (1e3 * args.volts):.2f}%), "
                      f"{len(drops)} cells, {len(bumps)} {rail} bumps of {len(all_bumps)}"]
            lines.append(f"worst places, the worst cell of each and places {args.spacing:g} um apart: drop mV, place um, "
                         "master, the rail's nearest bump (at the centre of its feed points), bump row and column bands")
            places = []
            for name, (drop, x, y) in worst:
                if len(places) == args.top:
                    break
                if any(math.hypot(x - px, y - py) < args.spacing for px, py in places):
                    continue
                places.append((x, y))
                cell = power.get(name, ("?",))[0]
                lines.append(f"  {drop:6.2f}  ({x:6.1f}, {y:6.1f})  {name} {cell}; {nearest(x, y, bumps)}; "
                             f"{band(y, rows, 'south', 'north', 'row')}, {band(x, columns, 'west', 'east', 'column')}")

            tiles = {}
            for name, (drop, x, y) in drops.items():
                key = (int((x - die[0]) // args.tile), int((y - die[1]) // args.tile))
                tile = tiles.setdefault(key, [0.0, 0.0, 0, {}])
                tile[0] = max(tile[0], drop)
                if name not in macros:
                    tile[1] += power.get(name, (None, 0, 0, 0, 0.0))[4]
                    tile[2] += 1
                    tile[3][unit(name)] = tile[3].get(unit(name), 0) + 1
            lines.append(f"worst {args.tile:g} um tiles: drop mV, tile um, cells and their power, the rail's nearest bump, "
                         "macros within 2 um, the units with most cells")
            for (column, row), (drop, watts, count, units) in sorted(tiles.items(), key=lambda item: -item[1][0])[:args.top]:
                box = (die[0] + column * args.tile, die[1] + row * args.tile,
                       die[0] + (column + 1) * args.tile, die[1] + (row + 1) * args.tile)
                centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                lines.append(f"  {drop:6.2f}  x {box[0]:5.0f} to {box[2]:3.0f}, y {box[1]:3.0f} to {box[3]:3.0f}  "
                             f"{count:4d} cells {watts:6.3f} mW; {nearest(*centre, bumps)}; {macros_near(box, macros, 2.0)}; "
                             + ", ".join(f"{count} {name or 'unnamed'}" for name, count
                                         in sorted(units.items(), key=lambda item: -item[1])[:3]))

            # Coarse map, north at the top, each tile's worst drop in mV
            step = args.map_tile
            across = max(1, int((die[2] - die[0]) // step))
            up = max(1, int((die[3] - die[1]) // step))
            grid = {}
            for drop, x, y in drops.values():
                key = (min(int((x - die[0]) // step), across - 1), min(int((y - die[1]) // step), up - 1))
                grid[key] = max(grid.get(key, 0.0), drop)
            lines.append(f"map of the worst drop in mV by {step:g} um tile (the last row and column take the rest), "
                         f"north at the top, x from {die[0]:g} um")
            for row in reversed(range(up)):
                cells = "".join(f"{grid[(column, row)]:6.1f}" if (column, row) in grid else "     -"
                                for column in range(across))
                lines.append(f"  y {die[1] + row * step:5.0f} {cells}")
    text = "\n".join(lines) + "\n"
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
