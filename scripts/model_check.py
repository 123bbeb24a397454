#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHECKS = {
    ("output", "max"): "clock to output, max",
    ("output", "min"): "clock to output, min",
    ("input", "max"): "input setup",
    ("input", "min"): "input hold",
    ("input", "bound"): "reset bound",
    ("input", "recovery"): "reset recovery",
}

GROUPS = [
    ("frame input", r"s_axis_"),
    ("pcm output", r"m_axis_"),
    ("register ring", r"ring_(in|out)_"),
    ("scan", r"scan_"),
    ("resets", r"\w+_rst_n$"),
]


def fail(message):
    print(f"model-check: FAIL, {message}")
    sys.exit(1)


def port_group(name):
    for group, pattern in GROUPS:
        if re.match(pattern, name):
            return group
    return "other"


def write_wrapper(args):
    text = Path(args.netlist).read_text()
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\n\s*(wire|assign|\w+\s+\w+\s*\()", text, re.S)
    if not header or header.group(1) != args.cell:
        fail(f"{args.netlist} does not begin with module {args.cell}")
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header.group(3), re.M)
    listed = re.findall(r"\w+", header.group(2))
    if not ports or sorted(name for _, _, name in ports) != sorted(listed):
        fail(f"the port declarations of {args.cell} in {args.netlist} do not match its port list")
    lines = [f"// written by scripts/model_check.py from {Path(args.netlist).name}",
             f"module {args.top} ({', '.join(listed)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ", ".join(f".{name}({name})" for name in listed)
    lines += [f"  {args.cell} {args.instance} ({connections});", "endmodule", ""]
    Path(args.output).write_text("\n".join(lines))


def read_session(path, view, corner):
    if not path.exists():
        fail(f"{path} is missing: the {view} session at {corner} did not finish")
    figures = {}
    ports = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if number == 1:
            if fields != ["session", view, corner]:
                fail(f"{path} is not the {view} session at {corner}")
        elif kind in ("library", "input", "setting"):
            continue
        elif kind == "figure" and len(fields) == 8:
            name, direction, side, slack, role, clock, other = fields[1:]
            if (direction, side) not in CHECKS:
                fail(f"{path} line {number}: no check for a {direction} at {side}")
            figures[(name, direction, side)] = (float(slack), role, clock, other)
        elif kind == "ports" and len(fields) == 2:
            ports = int(fields[1])
        elif kind == "end" and len(fields) == 2:
            ended = True
        else:
            fail(f"{path} line {number} does not parse: {line!r}")
    if not ended or ports is None:
        fail(f"{path} has no end line or port count")
    return figures, ports


def compare_corner(args, corner):
    flat, flat_ports = read_session(Path(args.dir) / f"flat_{corner}.tsv", "flat", corner)
    model, model_ports = read_session(Path(args.dir) / f"model_{corner}.tsv", "model", corner)
    if flat_ports != model_ports:
        fail(f"{corner}: the flat block has {flat_ports} signal ports, the wrapper {model_ports}")

    problems = []
    directions = {}
    for name, direction, _ in list(flat) + list(model):
        directions[name] = direction
    for name in args.untimed:
        if name in directions:
            problems.append(f"{corner}: {name} is listed as untimed but has a figure")

    rows = []
    for key in sorted(set(flat) | set(model)):
        name, direction, side = key
        if name in args.untimed:
            continue
        if key not in flat or key not in model:
            found = "flat block" if key in flat else "model"
            problems.append(f"{corner}: {name}, {CHECKS[(direction, side)]}: a figure only in the {found}")
            continue
        difference = flat[key][0] - model[key][0]
        rows.append((port_group(name), CHECKS[(direction, side)], name, difference, flat[key], model[key]))

    expected = {name: direction for name, direction in directions.items() if name not in args.untimed}
    for name in args.resets:
        if expected.get(name) != "input":
            problems.append(f"{corner}: reset {name} has no figure as an input")
    for name, direction in sorted(expected.items()):
        for side in ("bound", "recovery") if name in args.resets else ("max", "min"):
            if (name, direction, side) not in flat and (name, direction, side) not in model:
                problems.append(f"{corner}: {name}, {CHECKS[(direction, side)]}: no figure in either view")
    timed = len(expected) + len(args.untimed)
    if timed != flat_ports:
        problems.append(f"{corner}: {flat_ports} signal ports, but {timed} are timed or listed as untimed")

    for group, check, name, difference, _, _ in rows:
        if difference < -args.optimism:
            problems.append(f"{corner}: {name}, {check}: model optimistic by {-difference:.2f} ps"
                            f" (bound {args.optimism:.2f} ps)")
        # against the clock the raised reset checks no longer take off the insertion delay, so only optimism counts
        if difference > args.pessimism and check != CHECKS[("input", "recovery")]:
            problems.append(f"{corner}: {name}, {check}: model pessimistic by {difference:.2f} ps"
                            f" (bound {args.pessimism:.2f} ps)")
    return rows, problems


def compare(args):
    lines = [f"Liberty models against flat timing, layout {args.layout}", "",
             "difference = flat slack - model slack (ps): above zero the model is pessimistic, below zero optimistic",
             f"bounds: optimism at most {args.optimism:.2f} ps, pessimism at most {args.pessimism:.2f} ps",
             f"untimed ports (no figure in either view): {' '.join(args.untimed)}",
             f"reset inputs, under the reset bound and against their clocks without it, no hold: {' '.join(args.resets)}",
             "reset recovery: only optimism is bounded", ""]
    problems = []
    for corner in args.corners:
        rows, found = compare_corner(args, corner)
        problems += found
        lines.append(f"{corner}")
        lines.append(f"  {'group':<14} {'check':<22} {'ports':>5}  {'most optimistic':>30}  {'most pessimistic':>30}")
        summary = {}
        for row in rows:
            summary.setdefault((row[0], row[1]), []).append(row)
        order = [group for group, _ in GROUPS] + ["other"]
        for (group, check), members in sorted(summary.items(),
                                              key=lambda item: (order.index(item[0][0]), list(CHECKS.values()).index(item[0][1]))):
            low = min(members, key=lambda row: row[3])
            high = max(members, key=lambda row: row[3])
            lines.append(f"  {group:<14} {check:<22} {len(members):>5}  {low[3]:>+8.2f} {low[2]:<21}  {high[3]:>+8.2f} {high[2]:<21}")
        for check in CHECKS.values():
            members = [row for row in rows if row[1] == check]
            if members:
                low = min(members, key=lambda row: row[3])
                high = max(members, key=lambda row: row[3])
                lines.append(f"  {'all':<14} {check:<22} {len(members):>5}  {low[3]:>+8.2f} {low[2]:<21}  {high[3]:>+8.2f} {high[2]:<21}")
        lines.append("")
    if problems:
        lines.append(f"FAIL, {len(problems)} of the figures or ports out of bounds or missing:")
        lines += [f"  {problem}" for problem in problems]
    else:
        lines.append(f"pass: every timed port within the bounds at {' and '.join(args.corners)}")
    report = "\n".join(lines) + "\n"
    Path(args.output).write_text(report)
    print(report, end="")
    if problems:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist")
    wrapper.add_argument("--cell", default="ncd")
    wrapper.add_argument("--top", default="ncd_top")
    wrapper.add_argument("--instance", default="u_ncd")
    wrapper.add_argument("-o", "--output", required=True)
    wrapper.set_defaults(run=write_wrapper)

    report = commands.add_parser("compare")
    report.add_argument("dir")
    report.add_argument("--corners", nargs="+", required=True)
    report.add_argument("--layout", default="")
    report.add_argument("--untimed", nargs="*", default=[])
    report.add_argument("--resets", nargs="*", default=[])
    report.add_argument("--optimism", type=float, required=True)
    report.add_argument("--pessimism", type=float, required=True)
    report.add_argument("-o", "--output", required=True)
    report.set_defaults(run=compare)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
