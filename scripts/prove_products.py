#!/usr/bin/env python3
import argparse
import concurrent.futures
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

MODEL_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF")
FLAVOURS = ("L", "SL")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_$")
QN_FLOP = re.compile(r"^(SDFH|SDFL|DFFHQN|DFFLQN|DFFASRHQN)\w*_ASAP7_75t_(R|L|SL)$")
VERDICT = re.compile(r"Networks are (equivalent|NOT EQUIVALENT|UNDECIDED)\b")


def fail(message):
    print(f"FAIL products: {message}")
    sys.exit(1)


# A kept level of hierarchy is joined with a slash in the netlist's flat names.
def select_pattern(name):
    return re.sub(r"[\[\]./]", "?", name)


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance).replace("/", ".")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def run(command, log_path, timeout=None):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None
        except OSError as error:
            return f"{command[0]} could not start ({error})"


def yosys(folder, name, lines):
    script = os.path.join(folder, f"{name}.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log = os.path.join(folder, f"{name}.log")
    status = run(["yosys", "-q", "-l", log, "-s", script], log + ".out")
    if status == 0:
        return None
    if isinstance(status, str):
        return status
    with open(log) as handle:
        errors = [line.strip() for line in handle if "ERROR" in line or "error:" in line]
    return f"yosys {name} failed: {errors[-1] if errors else 'see ' + log}"


# CELL FLAVOURS
# The kit has behavioural models of its RVT cells only. An LVT or SLVT cell takes the RVT
# model of its name, which holds only where each of its Liberty pin functions is the same.
def liberty_functions(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        with (gzip.open if path.endswith(".gz") else open)(path, "rt") as handle:
            for line in handle:
                if match := re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line):
                    cell, pin = match.group(1), None
                    cells.setdefault(cell, {})
                elif match := re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line):
                    pin = match.group(1)
                elif (match := re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)) and cell and pin:
                    cells[cell][pin] = match.group(1).replace(" ", "")
    return cells


def check_flavours(used, functions, modelled):
    checked = 0
    for cell in sorted(used):
        base, flavour = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", cell).groups()
        if base not in modelled or flavour == "R":
            continue
        rvt = f"{base}_ASAP7_75t_R"
        if cell not in functions or rvt not in functions:
            fail(f"no Liberty function for {cell} or {rvt}")
        if functions[cell] != functions[rvt]:
            fail(f"{cell} differs in function from {rvt}, so the RVT model does not apply")
        checked += 1
    return checked


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def cell_types(text):
    types = {}
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, flags=re.M):
        kind, instance = match.groups()
        if kind != "module":
            types[instance.lstrip("\\")] = kind
    return types


# BAD INPUT
# The gates that drive the D pins of two registers exchange the nets on their first inputs.
def swap_first_inputs(text, registers):
    cells = list(re.finditer(r"^\s*(\S+)\s+(\S+)\s*\(([^;]*?)\);", text, flags=re.M | re.S))
    drivers = {}
    for cell in cells:
        for output in re.finditer(r"\.(?:Y|CON|SN)\(\s*([^()\s]+)\s*\)", cell.group(3)):
            drivers[output.group(1)] = cell
    edits = []
    for register in registers:
        flop = next((cell for cell in cells if register_name(cell.group(2).lstrip("\\")) == register), None)
        net = re.search(r"\.D\(\s*([^()\s]+)\s*\)", flop.group(3)) if flop else None
        driver = drivers.get(net.group(1)) if net else None
        pin = re.search(r"\.(A|A1)\(([^()]*)\)", driver.group(3)) if driver else None
        if not pin:
            fail(f"no gate with an input A or A1 drives the D pin of {register}")
        edits.append((driver, pin))
    (first, first_pin), (second, second_pin) = edits
    if first.start() == second.start():
        fail(f"one gate {first.group(2)} drives both registers")
    print(f"products: {first.group(2)} now reads {second_pin.group(2).strip()} on {first_pin.group(1)}, "
          f"{second.group(2)} reads {first_pin.group(2).strip()} on {second_pin.group(1)}")
    changes = [(first.start(3) + first_pin.start(2), first_pin.group(2), second_pin.group(2)),
               (second.start(3) + second_pin.start(2), second_pin.group(2), first_pin.group(2))]
    for start, old, new in sorted(changes, reverse=True):
        text = text[:start] + new + text[start + len(old):]
    return text


# CUT
# Only the cones of the compared pins stay, and they must hold nothing but logic, so that
# every register, latch, clock gate and macro in them has become a free input. The RTL keeps
# its register names, whose offsets number the bits.
def cone_lines(top, compared, purge):
    return [
        "delete t:$scopeinfo",
        "select -set compared " + " ".join(f"{top}/o:{item}" for item in compared),
        "select -assert-min 1 @compared",
        "select -set cone @compared %ci*",
        f"delete -port {top}/o:* @compared %d",
        f"delete -port {top}/i:* @cone %d",
        f"delete {top}/c:* @cone %d",
        "opt_clean -purge" if purge else "opt_clean",
        "check -assert",
        f"select -assert-none {top}/c:* {top}/t:$* %d",
        f"select -assert-none {top}/t:$*ff* {top}/t:$*dff* {top}/t:$*dlatch* {top}/t:$mem* {top}/t:$sr",
    ]


def read_cone(path, top):
    with open(path) as handle:
        module = json.load(handle)["modules"][top]
    return module["ports"], module.get("netnames", {})


def bit_names(name, width, net):
    offset = int(net.get("offset", 0))
    if width == 1 and offset == 0:
        return [name]
    if net.get("upto"):
        return [f"{name}[{offset + width - 1 - index}]" for index in range(width)]
    return [f"{name}[{offset + index}]" for index in range(width)]


# PAIRING
# An RTL register bit and a netlist flop pair when the flop carries the bit's name. A port
# bit pairs with the port bit of its name, and every other input stays free on its side.
def pair(gold_ports, gold_nets, gate_ports, gate_types, constants):
    state, top = {}, {}
    gold_free, gate_free = [], []
    compared_gold, compared_gate = {}, {}
    for name, port in gold_ports.items():
        register = name[:-2] if name.endswith((".q", ".d")) else name
        for index, bit in enumerate(bit_names(register, len(port["bits"]), gold_nets.get(register, {}))):
            if port["direction"] != "input" and name.endswith(".d"):
                compared_gold[bit] = (name, index)
            elif port["direction"] != "input":
                fail(f"unexpected output {name} in the RTL cone")
            elif name.endswith(".q"):
                state.setdefault(bit, [None, None])[0] = (name, index)
            else:
                top.setdefault(bit, [None, None])[0] = (name, index)
    for name, port in gate_ports.items():
        instance, _, pin = name.rpartition(".")
        kind = gate_types.get(instance, "")
        register = register_name(instance)
        flop = REGISTER_SUFFIX.search(instance) and QN_FLOP.match(kind)
        if port["direction"] != "input":
            compared_gate.setdefault(register, {"cell": f"{instance} ({kind or 'no cell'})"})[pin] = name
            compared_gate[register]["flop"] = bool(flop)
        elif flop and pin == "QN":
            state.setdefault(register, [None, None])[1] = (name, 0)
        elif kind:
            gate_free += [(name, index) for index in range(len(port["bits"]))]
        else:
            for index, bit in enumerate(bit_names(name, len(port["bits"]), {})):
                top.setdefault(bit, [None, None])[1] = (name, index)
    for table in (state, top):
        for bit, (gold, gate) in list(table.items()):
            if (gold is None or gate is None) and not (table is top and bit in constants):
                del table[bit]
                if gold:
                    gold_free.append(gold)
                else:
                    gate_free.append(gate)
    return state, top, gold_free, gate_free, compared_gold, compared_gate


# A star in a scope or register stands for an index or a name within one level, so that a
# row of cells can be one scope.
def name_pattern(name):
    return re.escape(name).replace(r"\*", r"[^.]*")


def compared_bits(scope, registers, compared_gold, compared_gate):
    bits = sorted(bit for bit in compared_gold if any(
        re.fullmatch(rf"{name_pattern(scope)}\.{name_pattern(register)}(\[\d+\])?", bit) for register in registers))
    if not bits:
        fail(f"no RTL register of {scope} to compare")
    for bit in bits:
        pins = compared_gate.get(bit, {})
        if pins and not pins["flop"]:
            fail(f"{pins['cell']} is not a flop with QN")
        if "D" not in pins or ("SE" in pins) != ("SI" in pins):
            fail(f"the netlist has no flop for {bit} with D, or with both SE and SI")
    return bits


# SIDES
# Both sides take the same inputs and give the same next states, one bit for each compared
# register bit. A flop in the cut holds the complement of its QN, and a scan flop takes SI
# while SE is high, as the kit's model has it.
def instance(module, widths, inputs, outputs):
    lines, items = [], []
    for name, (direction, width) in widths.items():
        if direction == "input":
            if sorted(inputs.get(name, {})) != list(range(width)):
                fail(f"input {name} of {module} is not wholly connected")
            items.append(f".{escaped(name)}({{{', '.join(inputs[name][index] for index in reversed(range(width)))}}})")
        elif name in outputs:
            lines.append(f"  wire [{width - 1}:0] {outputs[name]};")
            items.append(f".{escaped(name)}({outputs[name]})")
    return lines + [f"  {module} cone (\n    " + ",\n    ".join(items) + "\n  );"]


def write_sides(path, cones, state, top, gold_free, gate_free, constants, compared, bits):
    (gold_widths, gate_widths) = cones
    state_bits, top_bits = sorted(state), sorted(top)
    header = (f"(input [{max(len(state_bits), 1) - 1}:0] state, input [{max(len(top_bits), 1) - 1}:0] top, "
              f"input [{max(len(gold_free), 1) - 1}:0] gold_free, input [{max(len(gate_free), 1) - 1}:0] gate_free, "
              f"output [{len(bits) - 1}:0] next);")
    text = []
    for side, module, widths in ((0, "gold", gold_widths), (1, "gate", gate_widths)):
        inputs, outputs, body = {}, {}, []
        for index, bit in enumerate(state_bits):
            name, bit_index = state[bit][side]
            inputs.setdefault(name, {})[bit_index] = f"~state[{index}]" if side else f"state[{index}]"
        for index, bit in enumerate(top_bits):
            if top[bit][side]:
                name, bit_index = top[bit][side]
                inputs.setdefault(name, {})[bit_index] = f"1'b{constants[bit]}" if bit in constants else f"top[{index}]"
        for index, (name, bit_index) in enumerate(gate_free if side else gold_free):
            inputs.setdefault(name, {})[bit_index] = f"{module}_free[{index}]"
        for index, bit in enumerate(bits):
            if side == 0:
                name, bit_index = compared[0][bit]
                outputs.setdefault(name, f"compared_{len(outputs)}")
                body.append(f"  assign next[{index}] = {outputs[name]}[{bit_index}];")
                continue
            pins = compared[1][bit]
            for pin in ("D", "SE", "SI"):
                if pin in pins:
                    outputs[pins[pin]] = f"{pin.lower()}_{index}"
            body.append(f"  assign next[{index}] = " +
                        (f"se_{index} ? si_{index} : d_{index};" if "SE" in pins else f"d_{index};"))
        text += [f"module {module}_side {header}"] + instance(f"{module}_cone", widths, inputs, outputs)
        text += body + ["endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(text))


# PROOF
# Each scope is one miter, and only the checker's line of equivalence passes it.
def prove(work, index, scope, bits, timeout):
    folder = os.path.join(work, f"scope{index}")
    aiger = os.path.join(folder, "miter.aig")
    error = yosys(folder, "miter", [
        f"read_rtlil {work}/gold.il",
        f"read_rtlil {work}/gate.il",
        f"read_verilog {folder}/sides.v",
        "miter -equiv -flatten gold_side gate_side miter",
        "hierarchy -top miter",
        "opt_clean -purge",
        "techmap",
        "opt -fast",
        "aigmap",
        "select -assert-none t:* t:$_AND_ %d t:$_NOT_ %d",
        f"write_aiger -zinit {aiger}",
    ])
    if error:
        return scope, bits, error, 0
    with open(aiger, "rb") as handle:
        header = handle.readline().split()
    if len(header) < 6 or header[0] != b"aig" or header[3] != b"0" or header[4] != b"1":
        return scope, bits, f"the miter is not one combinational output ({b' '.join(header).decode()})", 0
    start = time.time()
    log = os.path.join(folder, "cec.log")
    status = run(["yosys-abc", "-c", f"&r {aiger}; &cec -m -C 1000000"], log, timeout=timeout)
    seconds = time.time() - start
    if status is None:
        return scope, bits, f"no answer within {timeout} s", seconds
    with open(log) as handle:
        verdicts = [match.group(1) for match in map(VERDICT.match, handle) if match]
    if status != 0 or len(verdicts) != 1:
        return scope, bits, f"no verdict (exit {status}), see {log}", seconds
    return scope, bits, verdicts[0].lower(), seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--scopes", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--swap", nargs=2, metavar="REGISTER")
    args = parser.parse_args()
    start = time.time()

    # INPUTS
    models = [os.path.join(args.models, f"asap7sc7p5t_{group}_RVT_TT_201020.v") for group in MODEL_GROUPS]
    for path in [args.netlist] + args.rtl + args.libs + models:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    rtl = [os.path.realpath(path) for path in args.rtl]
    libs = [os.path.realpath(path) for path in args.libs]
    boxes = [path for path in libs if "_SEQ_" in path or "asap7sc7p5t_" not in path]
    constants = dict(item.split("=") for item in args.constants)
    with open(args.netlist) as handle:
        text = handle.read()
    netlist = os.path.realpath(args.netlist)
    if args.swap:
        netlist = os.path.join(work, "net.v")
        with open(netlist, "w") as handle:
            handle.write(swap_first_inputs(text, args.swap))

    # CELL MODELS
    modelled = set()
    for path in models:
        with open(path) as handle:
            modelled |= set(re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b", handle.read(), flags=re.M))
    gate_types = cell_types(text)
    copies = [f"copy {cell}_ASAP7_75t_R {cell}_ASAP7_75t_{flavour}" for cell in sorted(modelled) for flavour in FLAVOURS]

    # GOLD CONE
    # The RTL instantiates a few kit cells, which take their models as in the netlist, and
    # the macros and clock gates, which stay boxes. Its assertions are the bench's, and the
    # reader takes no sequence operator, so they are left out. A register with an asynchronous reset
    # comes in as an asynchronous load, which the cut takes only once it is a reset. Unpacked
    # arrays of registers come in as memories and are mapped to one register a word, named as
    # synthesis names them. The words past the end of an array read as undriven nets, which
    # become free inputs.
    compared = [select_pattern(f"{scope}.{register}.d") for scope in args.scopes for register in args.registers]
    gold = [f"read_slang {path}" for path in models] + [
        "read_liberty -lib " + " ".join(boxes),
        f"read_slang --ignore-assertions --top {args.top} " + " ".join(rtl),
        f"hierarchy -check -top {args.top}",
        "proc",
        "flatten",
        "opt_dff -nodffe -nosdff t:$aldff",
        "memory_collect",
        "memory_map",
        "setundef -undriven -expose",
        "expose -evert-dff",
        f"expose -evert {args.top}/c:* {args.top}/t:$* %d",
    ] + cone_lines(args.top, compared, False) + [
        f"rename {args.top} gold_cone",
        f"write_json {work}/gold.json",
        f"write_rtlil {work}/gold.il",
    ]

    # GATE CONE
    # Flops, latches, clock gates and macros stay boxes, whose pins become the cut.
    compared = [select_pattern(f"{scope}.{register}") + f"?*.{pin}" for scope in args.scopes
                for register in args.registers for pin in ("D", "SE", "SI")]
    gate = [f"read_slang {path}" for path in models] + copies + [
        "read_liberty -lib " + " ".join(boxes),
        f"read_verilog {netlist}",
        f"hierarchy -check -top {args.top}",
        "flatten",
        f"expose -evert {args.top}/c:* {args.top}/t:$* %d",
    ] + cone_lines(args.top, compared, True) + [
        f"rename {args.top} gate_cone",
        f"write_json {work}/gate.json",
        f"write_rtlil {work}/gate.il",
    ]

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        cuts = [pool.submit(yosys, work, "gold", gold), pool.submit(yosys, work, "gate", gate)]
        functions = liberty_functions([path for path in libs if "asap7sc7p5t_" in path and "_SEQ_" not in path])
        errors = [cut.result() for cut in cuts]
    checked = check_flavours({kind for kind in gate_types.values() if "_ASAP7_75t_" in kind}, functions, modelled)
    print(f"products: {checked} LVT and SLVT cell types of the netlist match their RVT model in function")
    for error in errors:
        if error:
            fail(error)
    print(f"products: cones cut in {time.time() - start:.0f} s")

    # PAIRS
    gold_ports, gold_nets = read_cone(f"{work}/gold.json", "gold_cone")
    gate_ports, _ = read_cone(f"{work}/gate.json", "gate_cone")
    state, top, gold_free, gate_free, compared_gold, compared_gate = pair(
        gold_ports, gold_nets, gate_ports, gate_types, constants)
    groups = [(scope, compared_bits(scope, args.registers, compared_gold, compared_gate)) for scope in args.scopes]
    every = [bit for _, bits in groups for bit in bits]
    if len(every) != len(set(every)):
        fail("a register bit falls in more than one scope")
    with open(os.path.join(work, "pairs.tsv"), "w") as handle:
        for bit in sorted(state):
            handle.write(f"register\t{bit}\t{state[bit][0][0]}[{state[bit][0][1]}]\t~{state[bit][1][0]}\n")
        for bit in sorted(top):
            handle.write(f"port\t{bit}\t{constants.get(bit, 'free')}\n")
        handle.writelines(f"RTL only\t{name}[{index}]\n" for name, index in gold_free)
        handle.writelines(f"netlist only\t{name}[{index}]\n" for name, index in gate_free)
    print(f"products: {len(state)} register bits paired by name, {len(top)} port bits, {len(gold_free)} inputs "
          f"free in the RTL only and {len(gate_free)} in the netlist only ({work}/pairs.tsv)")

    # MITERS
    widths = tuple({name: (port["direction"], len(port["bits"])) for name, port in cone.items()}
                   for cone in (gold_ports, gate_ports))
    for index, (scope, bits) in enumerate(groups):
        os.makedirs(os.path.join(work, f"scope{index}"))
        write_sides(os.path.join(work, f"scope{index}", "sides.v"), widths, state, top, gold_free, gate_free,
                    constants, (compared_gold, compared_gate), bits)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(lambda job: prove(work, job[0], *job[1], args.timeout), enumerate(groups)))

    # VERDICT
    # Every compared bit goes into results.tsv with the verdict of its scope and the digest of
    # the netlist proved, so that a count of covered points can tell which netlist it holds for.
    with open(os.path.join(work, "results.tsv"), "w") as handle:
        handle.write(f"netlist\t{netlist}\t{digest(netlist)}\n")
        for scope, bits, verdict, _ in results:
            handle.writelines(f"bit\t{bit}\t{scope}\t{verdict}\n" for bit in bits)
    for scope, bits, verdict, seconds in results:
        print(f"{scope}: {len(bits)} register bits {verdict} ({seconds:.0f} s)")
    failed = [(scope, verdict) for scope, _, verdict, _ in results if verdict != "equivalent"]
    proved = sum(len(bits) for _, bits, verdict, _ in results if verdict == "equivalent")
    total = sum(len(bits) for _, bits in groups)
    print(f"products: {proved} of {total} register bits proved in {len(results) - len(failed)} of {len(results)} "
          f"scopes, {time.time() - start:.0f} s in all")
    if failed:
        fail(", ".join(f"{scope} {verdict}" for scope, verdict in failed))
    print(f"PASS products: the next states of {total} register bits in {len(results)} scopes equal the RTL")


if __name__ == "__main__":
    main()
