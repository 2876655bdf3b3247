#!/usr/bin/env python3
"""Draw a placed or routed DEF as a PNG, with the cells coloured by the unit that names them."""

import argparse
import re
import struct
import sys
import zlib

# UNITS
# First match wins. Cells that synthesis or repair named without a unit stay grey. A unit with
# two colours takes them in turn by the sum of the indexes in its name, so that the PE tiles
# and the columns under them show as a checkerboard.
UNITS = [
    ("spare cells", r"spare_c\d+_", [(230, 0, 200)]),
    ("pe array, tiles in turn", r"u_classifier\.u_pe_array\.g_row\[(\d+)\]\.g_column\[(\d+)\]\.",
     [(52, 101, 196), (120, 165, 235)]),
    ("pe array, row and control registers", r"u_classifier\.u_pe_array\.", [(200, 40, 60)]),
    ("accumulators, requantization by column", r"u_classifier\.g_column\[(\d+)\]\.",
     [(230, 140, 30), (250, 195, 100)]),
    ("sequencer", r"u_classifier\.u_layer_sequencer\.", [(180, 110, 40)]),
    ("activation and weight memory", r"u_classifier\.u_(act|weight)_memory\.", [(150, 90, 180)]),
    ("through-bus", r"u_thru_pipe\.", [(40, 170, 70)]),
    ("trace, pre-trigger, readout", r"u_trace\.", [(30, 160, 170)]),
    ("AXI, TAP, MBIST", r"u_(axi_regs|jtag_tap|mbist_controller)\.", [(170, 160, 40)]),
]
OTHER = (200, 200, 200)
FADED = (225, 225, 225)
MARKED = (220, 0, 0)
MACRO = (70, 70, 80)
BACKGROUND = (255, 255, 255)
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, blocks


def read_def(path):
    units = 1000.0
    die = None
    cells = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    if die is None:
        sys.exit("FAIL layout_map: no DIEAREA in %s" % path)
    return die, cells


def colour_of(name, master, blocks, patterns):
    if master in blocks:
        return "macros", MACRO
    for label, pattern, colours in patterns:
        match = pattern.match(name)
        if match:
            turn = sum(int(index) for index in match.groups() if index and index.isdigit())
            return label, colours[turn % len(colours)]
    return "other logic and buffers", OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--highlight", help="draw only this unit in colour, the rest in grey")
    parser.add_argument("--mark", nargs="+", default=[],
                        help="instances drawn in red as squares of 2 um at least, over a grey layout")
    parser.add_argument("--change", help="mark the spares that this metal-only change report lists as used")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="draw only this part of the die (um)")
    args = parser.parse_args()
    marked = {name.replace("\\", "") for name in args.mark}
    if args.change:
        text = open(args.change).read()
        renamed = dict(re.findall(r"^  \S+\s+(spare_c\d+_\S+)\s+-> (\S+)$", text, re.M))
        used = re.findall(r"^  \S+\s+\S+\s+(spare_c\d+_\S+)\s+\S+\s+at \(", text, re.M)
        if not used:
            sys.exit("FAIL layout_map: %s lists no used spare" % args.change)
        marked |= {renamed.get(name, name).replace("\\", "") for name in used}

    sizes, blocks = read_sizes(args.lef)
    die, cells = read_def(args.def_file)
    if args.window:
        die = args.window
    patterns = [(label, re.compile(pattern), colour) for label, pattern, colour in UNITS]
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))
    counts = {}
    missing = set()
    found_marks = set()

    # Macros first, so that no cell hides under one, and marked cells last
    order = sorted(cells, key=lambda cell: (cell[1] not in blocks, cell[0].replace("\\", "") in marked))
    for name, master, x, y, orient in order:
        if SKIPPED.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        label, colour = colour_of(name, master, blocks, patterns)
        if args.highlight and label != args.highlight and master not in blocks:
            colour = FADED
        if marked:
            colour = MARKED if name.replace("\\", "") in marked else (colour if master in blocks else FADED)
            if name.replace("\\", "") in marked:
                found_marks.add(name.replace("\\", ""))
                x, y = x - max(0.0, (2.0 - cell_width) / 2), y - max(0.0, (2.0 - cell_height) / 2)
                cell_width, cell_height = max(cell_width, 2.0), max(cell_height, 2.0)
        counts[label] = counts.get(label, 0) + 1
        left = int((x - die[0]) * args.scale)
        right = max(left + 1, int((x + cell_width - die[0]) * args.scale))
        top = height - max(1, int((y + cell_height - die[1]) * args.scale))
        bottom = height - int((y - die[1]) * args.scale)
        edge = MACRO if master in blocks else None
        for row in range(max(0, top), min(height, bottom)):
            for column in range(max(0, left), min(width, right)):
                shade = colour
                if edge and row not in (top, bottom - 1) and column not in (left, right - 1):
                    shade = tuple(min(255, value + 60) for value in colour)
                offset = (row * width + column) * 3
                pixels[offset:offset + 3] = bytes(shade)

    if missing:
        sys.exit("FAIL layout_map: no LEF size for %s" % ", ".join(sorted(missing)[:5]))
    if marked - found_marks:
        sys.exit("FAIL layout_map: no instance %s" % ", ".join(sorted(marked - found_marks)[:5]))
    write_png(args.output, width, height, pixels)
    for label, pattern, colours in UNITS:
        print("%-42s %6d cells" % (label, counts.get(label, 0)))
    print("%-42s %6d cells" % ("other logic and buffers", counts.get("other logic and buffers", 0)))
    print("%-42s %6d" % ("macros", counts.get("macros", 0)))
    print("wrote %s, %d x %d pixels" % (args.output, width, height))


if __name__ == "__main__":
    main()
