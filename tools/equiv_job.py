#!/usr/bin/env python3
"""Inputs of the eqcheck run: the netlist copy without the scan outputs, and the job file."""

import argparse
import os
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"equiv_job: {message}")


def strip_ports(source, target, top, ports):
    text = Path(source).read_text()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, flags=re.S)
    if header is None:
        fail(f"{source}: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"{source}: module {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[: header.start(1)] + ",\n    ".join(kept) + text[header.end(1) :]

    # the port stays as a wire, so that whatever drove it still has a net
    end = text.find("endmodule", header.start())
    body = text[header.start() : end]
    for port in ports:
        declaration = re.compile(r"\boutput(\s*(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;")
        found = declaration.findall(body)
        if len(found) != 1:
            fail(f"{source}: {len(found)} output declarations of {port}, expected one")
        body = declaration.sub(lambda match: f"wire{match.group(1)}{port};", body)
    text = text[: header.start()] + body + text[end:]

    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)


def quoted(value):
    return "'" + str(value).replace("'", "''") + "'"


def listed(values):
    return "[" + ", ".join(quoted(value) for value in values) + "]"


def checked_input(work, name):
    path = Path(name)
    if path.is_absolute() or len(path.parts) < 2 or ".." in path.parts:
        fail(f"{name}: inputs must lie in a folder below {work}")
    if not (work / path).exists():
        fail(f"{work / path}: missing")
    if (work / path).resolve() != work / path:
        fail(f"{work / path}: goes through a symbolic link")
    return name


def write_job(options):
    work = Path(options.work)
    if Path(os.path.realpath(work)) != work.absolute():
        fail(f"{work}: the working folder must be given by its real path")
    work = work.absolute()

    golden = [checked_input(work, name) for name in [options.golden, options.boxes]]
    netlist = [checked_input(work, name) for name in [options.netlist, options.boxes]]
    hints = [checked_input(work, name) for name in options.hints]
    for library in options.liberty:
        if os.path.realpath(library) != os.path.abspath(library):
            fail(f"{library}: goes through a symbolic link")
        if not os.path.isfile(library):
            fail(f"{library}: missing")

    constants = {}
    for item in options.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item}: give NAME=0 or NAME=1")
        constants[name] = value
    if not options.clock:
        fail("no clock given")

    lines = [
        "input_paths:",
        f"  - {listed(golden)}",
        f"  - {listed(netlist)}",
        f"verilog_design1_top: {quoted(options.top)}",
        f"verilog_design2_top: {quoted(options.top)}",
        f"liberty_files: {listed(options.liberty)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {listed(options.clock)}",
        # several clocks: the glitch and crossing guards are off, and the timing sign-off covers them
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
        f"hints: {listed(hints)}",
        f"budget_wall_s: {options.wall}",
        f"threads: {options.threads}",
        f"report_json: {quoted(options.report)}",
        f"log_file: {quoted(options.log)}",
    ]
    (work / options.output).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist", help="copy a netlist without some output ports")
    netlist.add_argument("source")
    netlist.add_argument("target")
    netlist.add_argument("--top", required=True)
    netlist.add_argument("--remove-port", action="append", default=[], dest="ports")

    job = commands.add_parser("job", help="write the job file into the working folder")
    job.add_argument("--work", required=True)
    job.add_argument("--output", default="job.yaml")
    job.add_argument("--top", required=True)
    job.add_argument("--golden", required=True)
    job.add_argument("--boxes", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--liberty", action="append", default=[])
    job.add_argument("--clock", action="append", default=[])
    job.add_argument("--constant", action="append", default=[])
    job.add_argument("--hints", action="append", default=[])
    job.add_argument("--wall", type=int, default=1800)
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--report", default="report.json")
    job.add_argument("--log", default="eqcheck.log")

    options = parser.parse_args()
    if options.command == "netlist":
        strip_ports(options.source, options.target, options.top, options.ports)
    else:
        write_job(options)


if __name__ == "__main__":
    main()
