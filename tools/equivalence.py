#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

VERDICTS = {
    1: "not equivalent",
    2: "no answer",
    3: "the netlist was refused",
    4: "the job, a library or the reference was refused",
    5: "the checker could not run",
}


def fail(message):
    print(f"FAIL equivalence: {message}")
    sys.exit(1)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# A run past its time limit is stopped with all its helpers, which share its process group.
def run(command, log_path, timeout=None):
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            fail(f"{command[0]} could not start ({error})")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def remove_output_ports(text, ports):
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, listed = re.subn(rf"\s*\b{re.escape(port)}\b\s*,|,\s*\b{re.escape(port)}\b(?=\s*\))", "", header, count=1)
        body, declared = re.subn(rf"^(\s*)output\b(\s*(?:\[[^\]]*\])?\s*{re.escape(port)}\s*;)", r"\1wire\2", body,
                                 count=1, flags=re.M)
        if listed != 1 or declared != 1:
            fail(f"output {port} not found in the netlist")
    return header + body


# The buffers that drive two output ports exchange their input nets.
def swap_port_drivers(text, ports):
    drivers = []
    for port in ports:
        match = re.search(rf"^ (\S+) (\S+)\s*\(([^;]*?\.Y\({re.escape(port)}\)[^;]*?)\);", text, flags=re.M | re.S)
        inputs = re.findall(r"\.A\(([^()]*)\)", match.group(3)) if match else []
        if len(inputs) != 1:
            fail(f"no buffer with one input A drives {port}")
        drivers.append((match, inputs[0]))
    (first, first_net), (second, second_net) = drivers
    print(f"{first.group(2)} ({ports[0]}) now reads {second_net}, {second.group(2)} ({ports[1]}) reads {first_net}")
    edits = sorted([(first, second_net, first_net), (second, first_net, second_net)], key=lambda edit: edit[0].start())
    for match, net, old in reversed(edits):
        text = text[:match.start(3)] + match.group(3).replace(f".A({old})", f".A({net})") + text[match.end(3):]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", default="check")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[])
    parser.add_argument("--remove-ports", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, default=600)
    parser.add_argument("--swap-drivers", nargs=2, metavar="PORT")
    args = parser.parse_args()

    # WORK FOLDER
    # The checker refuses paths through a link and inputs beside its job, so it runs in the
    # real folder and every input lies one folder below.
    work = os.path.realpath(args.work)
    stages = os.path.realpath(args.stages)
    if not stages.startswith(work + os.sep):
        fail(f"the stages {stages} lie outside {work}")
    if not os.path.isfile(args.netlist):
        fail(f"{args.netlist} is missing")
    run_dir = os.path.join(work, args.run)
    shutil.rmtree(run_dir, ignore_errors=True)
    os.makedirs(run_dir)
    rtl = [os.path.realpath(path) for path in args.rtl]
    libs = [os.path.realpath(path) for path in args.libs]

    # REFERENCE
    reference = os.path.join(run_dir, "ref.v")
    command = ["gatesyn", "ref", "--top", args.top, "--threads", str(args.threads), "-o", reference,
               "--findings", os.path.join(run_dir, "ref.findings")]
    for lib in libs:
        command += ["--lib", lib]
    for port in args.remove_ports:
        command += ["--remove-port", port]
    if run(command + rtl, os.path.join(run_dir, "ref.log")) != 0 or not os.path.isfile(reference):
        fail(f"no reference written, see {run_dir}/ref.log")

    # NETLIST COPY
    with open(args.netlist) as source:
        text = source.read()
    text = remove_output_ports(text, args.remove_ports)
    if args.swap_drivers:
        text = swap_port_drivers(text, args.swap_drivers)
    with open(os.path.join(run_dir, "net.v"), "w") as copy:
        copy.write(text)

    # JOB
    constants = ", ".join(constant.replace("=", ": ") for constant in args.constants)
    job = [
        "input_paths:",
        f"  - ['{args.run}/ref.v', '{args.run}/ref.v.boxes']",
        f"  - ['{args.run}/net.v', '{args.run}/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"hints: {quoted([os.path.relpath(stages, work)])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        f"report_json: '{args.run}/report.json'",
        f"log_file: '{args.run}/eqcheck.log'",
    ]
    with open(os.path.join(run_dir, "job.yaml"), "w") as job_file:
        job_file.write("\n".join(job) + "\n")

    # CHECK
    # The outer limit only catches a checker that overruns its own budget.
    start = time.time()
    os.chdir(work)
    status = run(["eqcheck", "--config", f"{args.run}/job.yaml"], f"{args.run}/eqcheck.out",
                 timeout=args.budget + 120)
    seconds = time.time() - start
    with open(f"{args.run}/eqcheck.out") as output:
        summary = [line.rstrip() for line in output if re.search(r"Verdict:|diagnosis:|Found difference", line)]
    for line in summary[-8:]:
        print(line)
    if status is None:
        fail(f"no answer within {args.budget + 120} s")
    try:
        with open(f"{args.run}/report.json") as report_file:
            report = json.load(report_file)
    except (OSError, ValueError):
        report = {}
    print(f"checker exit {status} after {seconds:.0f} s, report in {run_dir}")
    if status != 0:
        fail(f"{VERDICTS.get(status, 'unknown exit')} (exit {status})")
    if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
        fail(f"exit 0 without an EQUIVALENT report in {run_dir}/report.json")
    print(f"PASS equivalence: {report.get('claim', '')}")


if __name__ == "__main__":
    main()
