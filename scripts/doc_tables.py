#!/usr/bin/env python3
"""Writes the tables of the integration notes and the interface that come from the layout's results."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bump_sources import NETS, bump_places, setting  # noqa: E402

EDGES = ("west", "east", "north", "south")
ORIENTATIONS = {"N": "R0", "FN": "MY"}
ORDINALS = ("1st", "2nd", "3rd")


def fail(message):
    sys.exit(f"doc_tables: {message}")


def number(value):
    return f"{value:,}"


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def simple_table(header, rows):
    for row in rows:
        if not str(row[0]).strip():
            fail(f"a row starts with an empty cell: {row}")
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule, *[line(row) for row in rows], rule])


def bit_range(base, bits):
    if bits == [None]:
        return base
    if len(bits) == 1:
        return f"{base}[{bits[0]}]"
    return f"{base}[{bits[-1]}:{bits[0]}]"


# SCAN CHAINS
def chain_table(description):
    rows = []
    lengths = []
    lockup_count = 0
    for chain in sorted(description["chains"], key=lambda entry: entry["chain"]):
        runs = []
        lockups = []
        flops = 0
        for element in chain["elements"]:
            if element["kind"] == "flop":
                flops += 1
                if runs and runs[-1][0] == element["domain"]:
                    runs[-1][1] += 1
                else:
                    runs.append([element["domain"], 1])
            elif element["kind"] == "lockup":
                lockups.append(f"{element['instance']}, {element['cell']}, after flop {element['after']}")
            else:
                fail(f"chain {chain['chain']} holds an element of kind {element['kind']}")
        if flops != chain["length"] or sum(chain["domains"].values()) != flops:
            fail(f"chain {chain['chain']}: {flops} flops against length {chain['length']} and domains {chain['domains']}")
        if len(lockups) != len(runs) - 1 or len(lockups) != chain["lockups"]:
            fail(f"chain {chain['chain']}: {len(lockups)} lockups for {len(runs)} domain runs")
        lengths.append(flops)
        lockup_count += len(lockups)
        rows.append([
            chain["chain"], chain["scan_in"], chain["scan_out"], number(flops),
            ", ".join(f"{domain} {number(count)}" for domain, count in runs),
            "; ".join(lockups) or "none",
            "inverted" if chain["scan_out_inverted"] else "as applied",
        ])
    header = ["chain", "input", "output", "flops", "domains from scan_in", "lockup latch", "scan_out"]
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
    summary = (f"The {len(rows)} chains hold {number(sum(lengths))} scan flops, {number(min(lengths))} to "
               f"{number(max(lengths))} a chain ({spread:.2f}% apart), and {lockup_count} lockup latches.")
    return simple_table(header, rows) + "\n\n" + summary


# LEF VIEW
def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        fail(f"{path} gives no SIZE")
    pins = []
    supplies = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        shapes = []
        for layer, rects in re.findall(r"LAYER (\w+) ;\n((?:\s*RECT [^;]+;\n)+)", body):
            for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rects):
                shapes.append((layer, *map(float, rect)))
        if use and use[1] in ("POWER", "GROUND"):
            supplies[name] = shapes
            continue
        if len(shapes) != 1:
            fail(f"pin {name} has {len(shapes)} shapes")
        pins.append((name, *shapes[0]))
    return float(size[1]), float(size[2]), pins, supplies


def pin_edge(width, height, x1, y1, x2, y2):
    if x1 <= 1e-3:
        return "west", (y1 + y2) / 2, x2 - x1, y2 - y1
    if abs(x2 - width) <= 1e-3:
        return "east", (y1 + y2) / 2, x2 - x1, y2 - y1
    if abs(y2 - height) <= 1e-3:
        return "north", (x1 + x2) / 2, y2 - y1, x2 - x1
    if y1 <= 1e-3:
        return "south", (x1 + x2) / 2, y2 - y1, x2 - x1
    return None, None, None, None


def layer_rule(members):
    layers = [member[2] for member in members]
    if len(set(layers)) == 1:
        return layers[0]
    even = {layer for bit, _, layer in members if bit % 2 == 0}
    odd = {layer for bit, _, layer in members if bit % 2 == 1}
    if len(even) == 1 and len(odd) == 1 and even != odd:
        return f"{even.pop()} even, {odd.pop()} odd"
    return ", ".join(sorted(set(layers)))


# A bus is cut into runs of evenly spaced bits, so that an interleaved bus reads correctly.
# Pins snap to their layer's tracks, so a step may stray from the bus's median by a track.
def pin_runs(members):
    steps = sorted(abs(high[1] - low[1]) for low, high in zip(members, members[1:]))
    median = steps[len(steps) // 2] if steps else 0.0
    runs = [[members[0]]]
    for member in members[1:]:
        if abs(abs(member[1] - runs[-1][-1][1]) - median) <= 0.5 * median:
            runs[-1].append(member)
        else:
            runs.append([member])
    return runs


def pin_table(width, height, pins):
    groups = {}
    shapes = {}
    for name, layer, x1, y1, x2, y2 in pins:
        edge, along, depth, extent = pin_edge(width, height, x1, y1, x2, y2)
        if edge is None:
            fail(f"pin {name} lies on no edge")
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match[1], int(match[2])) if match else (name, None)
        groups.setdefault((edge, base), []).append((bit, along, layer))
        shapes.setdefault((layer, round(extent, 3), round(depth, 3)), set()).add(edge)

    rows = []
    for (edge, base), members in groups.items():
        members.sort(key=lambda member: -1 if member[0] is None else member[0])
        for run in pin_runs(members):
            bits = [member[0] for member in run]
            pitch = um(abs(run[-1][1] - run[0][1]) / (len(run) - 1)) if len(run) > 1 else ""
            rows.append((EDGES.index(edge), min(member[1] for member in run), [
                edge, bit_range(base, bits), len(run), layer_rule(run), um(run[0][1]), um(run[-1][1]) if len(run) > 1 else "",
                pitch]))
    rows.sort(key=lambda row: row[:2])
    counts = {edge: sum(row[2][2] for row in rows if row[2][0] == edge) for edge in EDGES}
    header = ["edge", "ports", "pins", "layers", "lowest bit at", "highest bit at", "mean pitch"]
    shape_rows = [[layer, ", ".join(edge for edge in EDGES if edge in edges), um(extent), um(depth)]
                  for (layer, extent, depth), edges in sorted(shapes.items())]
    summary = (f"The block has {sum(counts.values())} signal pins: "
               + ", ".join(f"{counts[edge]} on the {edge} edge" for edge in EDGES) + ".")
    return (simple_table(header, [row[2] for row in rows]) + "\n\n" + summary + "\n\n"
            + simple_table(["layer", "edges", "width along the edge", "depth into the block"], shape_rows))


# FINAL DEF
def read_def(path):
    macros = []
    spares = []
    straps = {}
    scale = None
    die = None
    in_special = False
    net = None
    with open(path) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [float(value) / scale for value in re.findall(r"-?\d+", line)]
            elif "fakeram" in line:
                found = re.match(r"\s*- (\S+) (fakeram\S*) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if found:
                    name = found[1].replace("\\", "")
                    macros.append((name, found[2], int(found[3]) / scale, int(found[4]) / scale, found[5]))
            elif "spare_c" in line:
                found = re.match(r"\s*- (spare_c\d+)_\S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    spares.append((found[1], found[2], int(found[3]) / scale, int(found[4]) / scale,
                                   line.split()[1].replace("\\", "")))
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                named = re.match(r"\s*- (\S+)", line)
                if named:
                    net = named[1]
                stripe = re.search(r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) "
                                   r"\( (\*|-?\d+) (\*|-?\d+) \)", line)
                if stripe:
                    layer, strap_width, x1, y1, x2, y2 = stripe.groups()
                    x2, y2 = (x1 if x2 == "*" else x2), (y1 if y2 == "*" else y2)
                    straps.setdefault((layer, net), set()).add(
                        tuple(int(value) / scale for value in (strap_width, x1, y1, x2, y2)))
    if scale is None or die is None:
        fail(f"{path} gives no units or die area")
    return die, macros, straps, spares


# MBIST MACROS
# Fail bit k of MBIST_STATUS is bit 2 + k, and k is the MACRO_ID that each wrapper is given.
def macro_index(name):
    trace = re.fullmatch(r"u_trace\.u_trace_buffer\.g_pol\[(\d)\]\.g_bank\[(\d)\]\.u_sram\.u_macro", name)
    weight = re.fullmatch(r"u_classifier\.u_weight_memory\.g_bank\[(\d)\]\.u_sram\.u_macro", name)
    act = re.fullmatch(r"u_classifier\.u_act_memory\.g_side\[(\d)\]\.g_bank\[(\d)\]\.u_sram\.u_macro", name)
    if trace:
        polarization, bank = int(trace[1]), int(trace[2])
        return 3 * polarization + bank, f"trace, polarization {polarization}, bank {bank}"
    if weight:
        bank = int(weight[1])
        return 9 + bank, f"weights, bytes {16 * bank} to {16 * bank + 15}"
    if act:
        side, bank = int(act[1]), int(act[2])
        return 15 + 2 * side + bank, f"activations, side {side}, {'odd' if bank else 'even'} words"
    fail(f"no MBIST index for the macro {name}")


def macro_table(macros):
    rows_by_y = sorted({y for _, _, _, y, _ in macros})
    if len(rows_by_y) != 2:
        fail(f"macros stand in {len(rows_by_y)} rows, not 2")
    entries = []
    for name, master, x, y, orientation in macros:
        if orientation not in ORIENTATIONS:
            fail(f"{name} is placed {orientation}")
        row = "south" if y == rows_by_y[0] else "north"
        rank = sorted(entry[2] for entry in macros if entry[3] == y).index(x) + 1
        place = f"{row}, {ORDINALS[rank - 1] if rank <= 3 else f'{rank}th'}"
        index, role = macro_index(name)
        entries.append((index, [index, 2 + index, role, name, master, f"{um(x)}, {um(y)}", ORIENTATIONS[orientation], place]))
    entries.sort()
    if [index for index, _ in entries] != list(range(19)):
        fail(f"MBIST indices {[index for index, _ in entries]} are not 0 to 18")
    header = ["macro", "status bit", "role", "instance", "cell", "x, y (um)", "orientation", "row, from west"]
    return simple_table(header, [row for _, row in entries])


# SUPPLY MESH AND BUMPS
def grid_table(die, straps, settings):
    rows = []
    m9 = {}
    for (layer, net), shapes in sorted(straps.items(), key=lambda item: (item[0][0] != "M9", item[0][1])):
        vertical = all(x1 == x2 for _, x1, _, x2, _ in shapes)
        horizontal = all(y1 == y2 for _, _, y1, _, y2 in shapes)
        if vertical == horizontal:
            fail(f"{layer} {net} straps run both ways")
        centres = sorted({x1 if vertical else y1 for _, x1, y1, _, _ in shapes})
        widths = {strap_width for strap_width, *_ in shapes}
        steps = {round(high - low, 3) for low, high in zip(centres, centres[1:])}
        if len(widths) != 1 or len(steps) > 1:
            fail(f"{layer} {net} straps are not one width at one pitch: widths {widths}, steps {steps}")
        spans = {(min(y1, y2), max(y1, y2)) if vertical else (min(x1, x2), max(x1, x2)) for _, x1, y1, x2, y2 in shapes}
        low, high = min(span[0] for span in spans), max(span[1] for span in spans)
        axis, other = ("x", "y") if vertical else ("y", "x")
        if layer == "M9":
            m9[net] = centres
        rows.append([layer, net, "vertical" if vertical else "horizontal", um(widths.pop()),
                     f"{axis} = {um(centres[0])}", um(steps.pop()) if steps else "", len(centres),
                     f"{other} {um(low)} to {um(high)}"])
    if set(m9) != set(NETS):
        fail(f"M9 carries {sorted(m9)}, not {NETS}")
    strap_table = simple_table(["layer", "net", "direction", "width", "first strap at", "pitch", "straps", "extent"], rows)

    pitch, pad = setting(settings, "bump_pitch"), setting(settings, "bump_pad")
    columns = bump_places(die[0], die[2], pitch, pad)
    bump_rows = bump_places(die[1], die[3], pitch, pad)
    cover = set()
    table_rows = []
    for row_index in reversed(range(len(bump_rows))):
        cells = [um(bump_rows[row_index])]
        for column_index, x in enumerate(columns):
            net = NETS[(column_index + row_index) % 2]
            cover.add(sum(1 for centre in m9[net] if abs(centre - x) <= pad / 2))
            cells.append(net)
        table_rows.append(cells)
    bump_table = simple_table(["y \\ x (um)", *[um(x) for x in columns]], table_rows)
    count = {net: sum(row.count(net) for row in table_rows) for net in NETS}
    summary = (f"{len(columns) * len(bump_rows)} bumps at a {um(pitch)} um pitch with {um(pad)} um landing pads, "
               f"{count[NETS[0]]} on {NETS[0]} and {count[NETS[1]]} on {NETS[1]}. "
               f"Each pad covers {min(cover)} to {max(cover)} M9 straps of its own net.")
    if min(cover) < 1:
        fail("a bump pad covers no M9 strap of its net")
    return strap_table + "\n\n" + bump_table + "\n\n" + summary


# DOCUMENTS
# SPARE CELLS
# Cell counts by type, and each cluster with the mean of its cells' origins
# SPARES USED BY A CHANGE
# The metal-only stage's report lists each used spare with its place and distance, and the
# spares that it renamed to their RTL registers, which the DEF no longer names as spares.
def read_change(path):
    text = Path(path).read_text()
    used = []
    for found in re.finditer(r"^  (\S+)\s+(\S+)\s+(spare_c\d+_\S+)\s+(\S+)\s+at \((-?[\d.]+), (-?[\d.]+)\) um, "
                             r"([\d.]+) um from (\S+)$", text, re.M):
        name, kind, spare, master, x, y, distance, anchor = found.groups()
        used.append((name, spare, master, float(x), float(y), float(distance), anchor.replace("\\", "")))
    renamed = dict(re.findall(r"^  \S+\s+(spare_c\d+_\S+)\s+-> (\S+)$", text, re.M))
    if not used:
        fail(f"{path} lists no used spare")
    return used, renamed


def spare_table(spares, change=None):
    if not spares:
        fail("the DEF holds no spare cells")
    used, renamed = change or ([], {})
    used_names = {row[1] for row in used}
    for name, spare, master, x, y, distance, anchor in used:
        if spare in renamed:
            spares.append((re.match(r"spare_c\d+", spare)[0], master, x, y, spare))
    types = {}
    taken = {}
    clusters = {}
    for cluster, master, x, y, name in spares:
        types[master] = types.get(master, 0) + 1
        if name in used_names:
            taken[master] = taken.get(master, 0) + 1
        clusters.setdefault(cluster, []).append((x, y, name in used_names))
    short = lambda master: master.replace("_ASAP7_75t_R", "")
    if change:
        type_rows = [[short(master), number(count), number(taken.get(master, 0)), number(count - taken.get(master, 0))]
                     for master, count in sorted(types.items())]
        type_rows.append(["total", number(len(spares)), number(len(used)), number(len(spares) - len(used))])
        type_header = ["cell", "count", "used", "free"]
    else:
        type_rows = [[short(master), number(count)] for master, count in sorted(types.items())]
        type_rows.append(["total", number(len(spares))])
        type_header = ["cell", "count"]
    cluster_rows = []
    for cluster in sorted(clusters, key=lambda name: int(name[7:])):
        points = clusters[cluster]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        row = [cluster, f"{x:.1f}, {y:.1f}", number(len(points))]
        if change:
            row.append(number(sum(1 for point in points if point[2])))
        cluster_rows.append(row)
    cluster_header = ["cluster", "x, y (um)", "cells"] + (["used"] if change else [])
    tables = [simple_table(type_header, type_rows), simple_table(cluster_header, cluster_rows)]
    if change:
        use_rows = [[name, renamed.get(spare, spare), short(master), f"{distance:.1f} from {anchor}"]
                    for name, spare, master, x, y, distance, anchor in used]
        tables.append(simple_table(["use", "instance", "cell", "distance (um)"], use_rows))
    return "\n\n".join(tables)


MARKER = re.compile(r"^\.\. generated by scripts/doc_tables\.py \((\w+)\)")


def splice(path, tables):
    lines = Path(path).read_text().splitlines()
    output = []
    index = 0
    written = set()
    while index < len(lines):
        line = lines[index]
        output.append(line)
        found = MARKER.match(line)
        index += 1
        if not found:
            continue
        name = found[1]
        if name not in tables:
            fail(f"{path} asks for an unknown table {name}")
        end = f".. end of generated table ({name})"
        while index < len(lines) and lines[index] != end:
            index += 1
        if index == len(lines):
            fail(f"{path}: table {name} has no end marker")
        output += ["", tables[name], "", end]
        written.add(name)
        index += 1
    missing = set(tables) - written
    if missing:
        fail(f"{path} has no place for the tables {sorted(missing)}")
    Path(path).write_text("\n".join(output) + "\n")
    print(f"{path}: wrote {', '.join(sorted(written))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", default="views/kiewa_trg_chains.json")
    parser.add_argument("--lef", default="build/kiewa_trg/views/kiewa_trg.lef")
    parser.add_argument("--def", dest="def_file", default="build/kiewa_trg/final.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--integration", default="doc/integration.rst")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--change", help="the report of the metal-only change whose spares are used")
    args = parser.parse_args()

    description = json.loads(Path(args.chains).read_text())
    width, height, pins, _ = read_lef(args.lef)
    die, macros, straps, spares = read_def(args.def_file)
    if abs(die[2] - width) > 1e-3 or abs(die[3] - height) > 1e-3:
        fail(f"the LEF outline {width} x {height} differs from the DEF die {die}")
    settings = Path(args.settings).read_text()

    splice(args.integration, {
        "chains": chain_table(description),
        "pins": pin_table(width, height, pins),
        "grid": grid_table(die, straps, settings),
        "spares": spare_table(spares, read_change(args.change) if args.change else None),
    })
    splice(args.interface, {"macros": macro_table(macros)})


if __name__ == "__main__":
    main()
