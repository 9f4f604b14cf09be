#!/usr/bin/env python3
# ============================================================================
# run.py: eqcheck of one level against its RTL
# ============================================================================

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

# Exit codes of eqcheck
VERDICTS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer (budget spent or proof undecided)",
    3: "the netlist was refused",
    4: "the job, a library or the reference was refused",
    5: "eqcheck could not run",
}


def fail(message):
    print(f"eqcheck: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def quote(text):
    return "'" + text.replace("'", "''") + "'"


def yaml_list(items):
    return "[" + ", ".join(quote(item) for item in items) + "]"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--stages")
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--kill-margin", type=int, default=300)
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    parser.add_argument("--expect-exit", type=int, default=0)
    return parser.parse_args()


# Inputs
def check_inputs(arguments):
    missing = [path for path in [arguments.netlist, *arguments.sources, *arguments.lib]
               if not os.path.isfile(path)]
    for folder in arguments.include:
        if not os.path.isdir(folder):
            missing.append(folder)
    if arguments.stages and not os.path.isfile(os.path.join(arguments.stages, "hints.lec")):
        missing.append(os.path.join(arguments.stages, "hints.lec"))
    if missing:
        fail("missing input: " + " ".join(missing))
    for tool in (arguments.gatesyn, arguments.eqcheck):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")


# Reference from the RTL
def write_reference(arguments, inputs):
    reference = os.path.join(inputs, "ref.v")
    command = [arguments.gatesyn, "ref", "--top", arguments.top, "-o", reference,
               "--findings", os.path.join(inputs, "findings.txt")]
    for lib in arguments.lib:
        command += ["--lib", lib]
    for folder in arguments.include:
        command += ["-I", folder]
    for box in arguments.blackbox:
        command += ["--blackbox", box]
    for port in arguments.remove_port:
        command += ["--remove-port", port]
    command += arguments.sources
    with open(os.path.join(inputs, "ref.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(reference):
        fail(f"the reference was not written (gatesyn ref exit {result.returncode}, "
             f"see {inputs}/ref.log)")
    with open(os.path.join(inputs, "findings.txt")) as findings:
        if any(line.startswith("stop") for line in findings):
            fail(f"gatesyn ref stopped, see {inputs}/findings.txt")
    return reference


# Netlist copy without the scan outputs
# Each removed output becomes a wire of the same width, so that the chain's
# last buffer still has a load to drive.
def copy_netlist(arguments, inputs):
    with open(arguments.netlist) as netlist:
        text = netlist.read()
    header = re.search(r"^module\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);",
                       text, re.S | re.M)
    if header is None:
        fail(f"no module {arguments.top} in {arguments.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    for port in arguments.remove_port:
        if port not in ports:
            fail(f"{arguments.netlist} has no port {port}")
        ports.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                                 re.M)
        text, count = declaration.subn(r"\1wire\2 " + port + ";", text, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in {arguments.netlist}")
    new_header = f"module {arguments.top} (" + ",\n    ".join(ports) + ");"
    text = text[:header.start()] + new_header + text[header.end():]
    copy = os.path.join(inputs, "net.v")
    with open(copy, "w") as netlist:
        netlist.write(text)
    return copy


# Job file
def write_job(arguments, work, reference, netlist, has_x):
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (constant.split("=", 1) for constant in arguments.constant))
    boxes = reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {yaml_list([os.path.relpath(reference, work), os.path.relpath(boxes, work)])}",
        f"  - {yaml_list([os.path.relpath(netlist, work), os.path.relpath(boxes, work)])}",
        f"verilog_design1_top: {quote(arguments.top)}",
        f"verilog_design2_top: {quote(arguments.top)}",
        f"liberty_files: {yaml_list(arguments.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if has_x else 'free'}",
        "coarse_cells: true",
        f"clock: {yaml_list(arguments.clock)}",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if arguments.stages:
        lines.append(f"hints: {yaml_list([arguments.stages])}")
    lines += [
        f"budget_wall_s: {arguments.budget}",
        f"threads: {arguments.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    job = os.path.join(work, "job.yaml")
    with open(job, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return job


# The findings name x where the RTL leaves a value open (a default arm of a
# unique case, a read past the end of an array). The reference then holds x,
# which the netlist may fill with any value.
def findings_have_x(inputs):
    kinds = {"x", "undriven", "full_case", "parallel_case"}
    with open(os.path.join(inputs, "findings.txt")) as findings:
        return any(line.split(" ", 1)[0] in kinds for line in findings)


def main():
    arguments = parse_arguments()
    arguments.netlist = os.path.realpath(arguments.netlist)
    arguments.sources = [os.path.realpath(path) for path in arguments.sources]
    arguments.include = [os.path.realpath(path) for path in arguments.include]
    arguments.lib = [os.path.realpath(path) for path in arguments.lib]
    if arguments.stages:
        arguments.stages = os.path.realpath(arguments.stages)
    check_inputs(arguments)

    # eqcheck refuses links in its paths and inputs in its working folder,
    # so it runs in the real folder with the inputs one folder below.
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    reference = write_reference(arguments, inputs)
    netlist = copy_netlist(arguments, inputs)
    has_x = findings_have_x(inputs)
    job = write_job(arguments, work, reference, netlist, has_x)

    # Check
    # The run gets a group of its own, so that a time-out ends its helpers too.
    start = time.monotonic()
    with open(os.path.join(work, "run.log"), "w") as log:
        process = subprocess.Popen([arguments.eqcheck, "--config", job], cwd=work,
                                   stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=arguments.budget + arguments.kill_margin)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    seconds = time.monotonic() - start

    verdict = "time-out" if code is None else VERDICTS.get(code, f"unknown exit {code}")
    summary = {
        "level": arguments.level,
        "netlist": arguments.netlist,
        "exit_code": code,
        "verdict": verdict,
        "seconds": round(seconds, 1),
        "golden_x": "dont_care" if has_x else "free",
    }
    with open(os.path.join(work, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")

    report = {}
    if code is not None and os.path.isfile(os.path.join(work, "report.json")):
        with open(os.path.join(work, "report.json")) as handle:
            report = json.load(handle)
    if code == 0 and report.get("verdict") != "EQUIVALENT":
        fail(f"{arguments.level}: exit 0 without a report of equivalence in {work}/report.json")

    if code != arguments.expect_exit:
        why = report.get("why", "")
        fail(f"{arguments.level}: {verdict} after {seconds:.0f} s"
             f"{': ' + why if why else ''} "
             f"({'killed' if code is None else f'exit {code}'}, exit {arguments.expect_exit} expected, "
             f"see {work}/run.log)")
    expected = "" if code == 0 else ", as expected"
    print(f"eqcheck: PASS: {arguments.level}: {verdict}{expected} in {seconds:.0f} s "
          f"({arguments.netlist})")


if __name__ == "__main__":
    main()
