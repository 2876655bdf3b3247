#!/usr/bin/env python3
"""Splits the sign-off's per-instance power by unit and by register class, with the final netlist
giving each cell its unit and each register its class."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# CELL KINDS
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
BIT = re.compile(r"\[\d+\]$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
LATCH = re.compile(r"^(DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
MUX_LIKE = re.compile(r"^(AO|OA|MUX)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram_")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SPARE_NAMES = re.compile(r"^spare_c\d+_")  # open outputs until a metal change wires them

# UNITS
# Named cells take the unit of their hierarchy. The PE keeps its own level, so its cells are named too.
UNITS = [
    ("classifier: PE array", r"u_classifier\.u_pe_array[./]"),
    ("classifier: accumulators, requantization", r"u_classifier\.g_column\[\d+\]\.u_(column_accumulator|requant)\."),
    ("classifier: activation memory", r"u_classifier\.u_act_memory\."),
    ("classifier: weight memory", r"u_classifier\.u_weight_memory\."),
    ("classifier: layer sequencer", r"u_classifier\.u_layer_sequencer\."),
    ("classifier: top level", r"u_classifier\."),
    ("trace: ADC capture", r"u_trace\.u_adc_capture\."),
    ("trace: pre-trigger", r"u_trace\.u_pretrigger\."),
    ("trace: trace buffer", r"u_trace\.u_trace_buffer\."),
    ("trace: event control", r"u_trace\.u_event_control\."),
    ("trace: window loader", r"u_trace\.u_window_loader\."),
    ("trace: readout", r"u_trace\.u_readout\."),
    ("trace: top level", r"u_trace\."),
    ("through-bus pipeline", r"u_thru_pipe\."),
    ("AXI registers", r"u_axi_regs\."),
    ("TAP, MBIST and scan", r"(u_jtag_tap\.|u_mbist_controller\.|scan_lockup_\d+_\d+$|scan_out_buffer_\d+$)"),
    ("reset synchronizers", r"u_\w+_reset_sync\."),
    ("spare cells", r"spare_c\d+_"),
]
UNITS = [(unit, re.compile(pattern)) for unit, pattern in UNITS]

# Cells that the layout adds get a row of their own, whatever unit they serve.
CLOCK_TREE = "clock tree: buffers, clock muxes, macro clock gates"
REPAIR = "repair, hold and port buffers"
MACROS = "macros"
FILL = "fill, taps and row ends"
CLOCK_NAMES = re.compile(r"^(clk(buf|load)_|u_(core|axi)_clock_mux\.)")
REPAIR_NAMES = re.compile(r"^(rebuffer|split|remap|clone|hold|load_slew|wire|fanout|max_length|input|output)\d+$"
                          r"|^core_rst_n_input\d*$")
SYNTHESIZED = re.compile(r"^_\d+_(_\d+)?$")

ROW_ORDER = [unit for unit, _ in UNITS] + [MACROS, CLOCK_TREE, REPAIR, FILL]

# Flops that synthesis named as enable flops, for a cross-check of the structural rule
ENABLE_NAME = re.compile(r"\$_S?DFFS?R?E_")


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(1)


def read_text(path):
    if not Path(path).is_file():
        fail(f"no file {path}")
    return Path(path).read_text()


def plain(name):
    return name.replace("\\", "").strip()


# POWER TABLE
def read_power(path):
    """{instance: (cell, internal, switching, leakage, total)} in watts"""
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != POWER_HEADER:
        fail(f"{path}: the first line is not the header {' '.join(POWER_HEADER)}")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(POWER_HEADER):
                raise ValueError
            values = tuple(float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: unread line: {line[:120]}")
        name = plain(fields[0])
        if name in power:
            fail(f"{path}:{number}: instance {name} is listed twice")
        power[name] = (fields[1], *values)
    if not power:
        fail(f"{path} lists no instance")
    return power


# NETLIST
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
NET = re.compile(r"\\\S+\s|[^,{}\s]+")
DECLARATION = re.compile(r"(input|output|inout|wire|module|supply0|supply1)\b")


def read_netlist(path):
    """{instance: (cell, {pin: net})} of a flat structural netlist"""
    text = re.sub(r"//[^\n]*", "", read_text(path))
    modules = re.findall(r"\bmodule\b.*?\bendmodule\b", text, re.S)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, expected one flat module")
    instances = {}
    for statement in modules[0][:-len("endmodule")].split(";"):
        statement = statement.strip()
        if not statement or DECLARATION.match(statement):
            continue
        found = INSTANCE.fullmatch(statement)
        if not found:
            fail(f"{path}: unread statement: {' '.join(statement.split())[:120]}")
        pins = {}
        for pin, net in PIN.findall(found[3]):
            if net.startswith("{"):
                bits = NET.findall(net[1:-1] + " ")
                pins.update((f"{pin}[{len(bits) - 1 - index}]", plain(bit)) for index, bit in enumerate(bits))
            elif plain(net):
                pins[pin] = plain(net)
        instances[plain(found[2])] = (found[1], pins)
    if not instances:
        fail(f"{path} holds no instance")
    return instances


class Netlist:
    def __init__(self, instances):
        self.instances = instances
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            outputs = [pin for pin in pins if BIT.sub("", pin) in OUTPUT_PINS]
            if not outputs and not PHYSICAL.match(cell) and not SPARE_NAMES.match(name):
                fail(f"cell {name} ({cell}) has no output pin that the script knows")
            for pin, net in pins.items():
                if BIT.sub("", pin) in OUTPUT_PINS:
                    self.driver[net] = name
                else:
                    self.loads[net].append(name)

    def cell(self, name):
        return self.instances[name][0]

    def pins(self, name):
        return self.instances[name][1]

    def outputs(self, name):
        return [net for pin, net in self.pins(name).items() if BIT.sub("", pin) in OUTPUT_PINS]

    def inputs(self, name):
        return [net for pin, net in self.pins(name).items() if BIT.sub("", pin) not in OUTPUT_PINS]

    def source(self, net, inverters):
        """The first driver behind net that is not a buffer, passing at most the given number of inverters;
        returns (instance or None, inverters passed)."""
        passed = 0
        while True:
            name = self.driver.get(net)
            if name is None:
                return None, passed
            cell = self.cell(name)
            if BUFFER.match(cell):
                net = self.pins(name)["A"]
            elif INVERTER.match(cell) and passed < inverters:
                passed += 1
                net = self.pins(name)["A"]
            else:
                return name, passed


# UNIT OF EVERY CELL
def named_unit(name):
    for unit, pattern in UNITS:
        if pattern.match(name):
            return unit
    return None


def assign_units(netlist):
    """The unit that each cell serves: its hierarchy's, else the one that most of its loads serve,
    else the one that most of its drivers serve. Clock muxes count by their loads too."""
    unit = {}
    open_cells = set()
    for name in netlist.instances:
        found = named_unit(name)
        if found and not CLOCK_NAMES.match(name):
            unit[name] = found
        elif SYNTHESIZED.match(name) or REPAIR_NAMES.match(name) or CLOCK_NAMES.match(name):
            open_cells.add(name)
        else:
            fail(f"cell {name} ({netlist.cell(name)}) has no unit by its name, and is not a synthesized or "
                 f"repair cell")

    # Loads first, so that a chain of unnamed cells takes the unit at its end.
    sinks = {name: [load for net in netlist.outputs(name) for load in netlist.loads.get(net, [])]
             for name in open_cells}
    waiting = {name: sum(1 for load in loads if load in open_cells) for name, loads in sinks.items()}
    drivers = defaultdict(list)
    for name, loads in sinks.items():
        for load in loads:
            if load in open_cells:
                drivers[load].append(name)
    ready = [name for name, count in waiting.items() if count == 0]
    while ready:
        name = ready.pop()
        votes = Counter(unit[load] for load in sinks[name] if unit.get(load))
        unit[name] = votes.most_common(1)[0][0] if votes else None
        for driver in drivers[name]:
            waiting[driver] -= 1
            if waiting[driver] == 0:
                ready.append(driver)

    # Cells that reach only ports take the unit of their inputs, passed on along strings of
    # buffers and inverters until no cell changes.
    changed = True
    while changed:
        changed = False
        for name in sorted(open_cells):
            if unit.get(name):
                continue
            votes = Counter(unit.get(netlist.driver.get(net)) for net in netlist.inputs(name))
            votes.pop(None, None)
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed = True
    unplaced = sorted(name for name in open_cells if not unit.get(name))
    if unplaced:
        fail(f"{len(unplaced)} cells reach no unit through their loads or drivers, first {unplaced[0]}")
    return unit


def row_of(name, cell, unit):
    if MACRO.match(cell):
        return MACROS
    if CLOCK_NAMES.match(name) or CLOCK_GATE.match(cell):
        return CLOCK_TREE
    if REPAIR_NAMES.match(name):
        return REPAIR
    return unit[name]


# REGISTER CLASSES
def register_class(netlist, name):
    """gated: the clock pin is driven through a clock gate. enabled: D comes from a mux or AO/OA cell that
    has the register's own output among its inputs. Buffers are passed on both paths, and the loop may
    hold one inverter in all."""
    cell = netlist.cell(name)
    if LATCH.match(cell):
        return "latch"
    pins = netlist.pins(name)
    if "CLK" not in pins or "D" not in pins:
        fail(f"register {name} ({cell}) has no CLK or D pin")
    clock, _ = netlist.source(pins["CLK"], inverters=99)
    if clock is not None and CLOCK_GATE.match(netlist.cell(clock)):
        return "gated"
    gate, used = netlist.source(pins["D"], inverters=1)
    if gate is not None and MUX_LIKE.match(netlist.cell(gate)):
        for net in netlist.inputs(gate):
            if netlist.source(net, inverters=1 - used)[0] == name:
                return "enabled"
    return "free-running"


# REPORT
def milliwatts(value):
    return f"{value * 1e3:9.3f}"


def report(power, netlist, label):
    instances = netlist.instances
    unit = assign_units(netlist)
    missing = sorted(name for name in instances if name not in power)
    if missing:
        fail(f"{len(missing)} cells of the netlist have no power, first {missing[0]}")

    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    served = defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        if name not in instances:
            if not PHYSICAL.match(cell):
                fail(f"instance {name} ({cell}) of the power table is not in the netlist")
            row = FILL
        else:
            if instances[name][0] != cell:
                fail(f"instance {name} is {cell} in the power table and {instances[name][0]} in the netlist")
            row = row_of(name, cell, unit)
            if row in (MACROS, CLOCK_TREE, REPAIR):
                served[(row, unit[name])][0] += 1
                served[(row, unit[name])][1] += total
        entry = rows[row]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), start=1):
            entry[index] += value

    totals = [sum(column) for column in zip(*(entry[1:] for entry in rows.values()))]
    lines = [f"power breakdown: {label}", ""]
    lines.append(f"total {totals[3] * 1e3:.3f} mW: internal {totals[0] * 1e3:.3f}, switching {totals[1] * 1e3:.3f}, "
                 f"leakage {totals[2] * 1e3:.3f} mW")
    if abs(totals[0] + totals[1] + totals[2] - totals[3]) > 1e-3 * max(totals[3], 1e-12):
        fail("internal, switching and leakage do not add up to the total")

    # BY UNIT
    lines += ["", "BY UNIT (mW)", f"{'unit':<52} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} "
              f"{'total':>9} {'share':>6}"]

    def unit_line(title, entry):
        return (f"{title:<52} {entry[0]:>7} {milliwatts(entry[1])} {milliwatts(entry[2])} {milliwatts(entry[3])} "
                f"{milliwatts(entry[4])} {100 * entry[4] / totals[3]:5.1f}%")

    for group in ("classifier", "trace"):
        members = [row for row in ROW_ORDER if row.startswith(group + ":")]
        for row in members:
            lines.append(unit_line(row, rows[row]))
        subtotal = [sum(rows[row][index] for row in members) for index in range(5)]
        lines.append(unit_line(f"{group}, all", subtotal))
    for row in ROW_ORDER:
        if not row.startswith(("classifier:", "trace:")):
            lines.append(unit_line(row, rows[row]))
    empty = [row for row in ROW_ORDER if rows[row][0] == 0]
    lines = [line for line in lines if not any(line.startswith(row + " ") for row in empty)]
    lines.append(unit_line("total", [sum(entry[index] for entry in rows.values()) for index in range(5)]))

    lines += ["", "MACROS, CLOCK TREE AND REPAIR CELLS BY THE UNIT THEY SERVE (mW)",
              f"{'row':<52} {'unit served':<42} {'cells':>7} {'total':>9}"]
    for (row, served_unit), (count, total) in sorted(served.items(),
                                                    key=lambda item: (ROW_ORDER.index(item[0][0]), -item[1][1])):
        lines.append(f"{row:<52} {served_unit:<42} {count:>7} {milliwatts(total)}")

    # BY REGISTER CLASS
    classes = defaultdict(lambda: [0, 0.0])
    enable_names = Counter()
    for name, (cell, _) in instances.items():
        if not REGISTER.match(cell):
            continue
        kind = register_class(netlist, name)
        side = "classifier" if unit[name].startswith("classifier:") else "other units"
        classes[(side, kind)][0] += 1
        classes[(side, kind)][1] += power[name][4]
        if ENABLE_NAME.search(name):
            enable_names[kind] += 1
    registers = sum(count for count, _ in classes.values())
    register_power = sum(total for _, total in classes.values())
    lines += ["", "BY REGISTER CLASS (the register cells' own power)",
              f"{'registers':<12} {'class':<14} {'count':>7} {'mW':>9} {'uW each':>9} {'share':>6}"]
    for side in ("classifier", "other units"):
        for kind in ("gated", "enabled", "free-running", "latch"):
            count, total = classes.get((side, kind), (0, 0.0))
            each = f"{total * 1e6 / count:9.2f}" if count else f"{'':>9}"
            lines.append(f"{side:<12} {kind:<14} {count:>7} {milliwatts(total)} {each} "
                         f"{100 * total / totals[3]:5.1f}%")
    lines.append(f"{'all':<12} {'':<14} {registers:>7} {milliwatts(register_power)} {'':>9} "
                 f"{100 * register_power / totals[3]:5.1f}%")
    lines.append(f"registers that synthesis named as enable flops: {sum(enable_names.values())}, of which "
                 + ", ".join(f"{count} {kind}" for kind, count in sorted(enable_names.items())))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", help="instances.tsv of the sign-off's power check")
    parser.add_argument("netlist", help="final netlist of the same layout")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--label", default="", help="the run and window, for the report's first line")
    args = parser.parse_args()

    power = read_power(args.power)
    netlist = Netlist(read_netlist(args.netlist))
    lines = report(power, netlist, args.label or args.power)
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
