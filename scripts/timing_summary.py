#!/usr/bin/env python3
"""Derated timing summary of a final layout, from the rows that flow/timing_summary.tcl writes for each mode and corner."""
import argparse
import json
import re
import sys

CHECKS = ("setup", "hold")
GROUPS = ("all", "reg2reg", "in2reg", "reg2out", "in2out", "macro", "reset")
GROUP_TITLES = {
    "all": "every endpoint",
    "reg2reg": "register to register",
    "in2reg": "input to register",
    "reg2out": "register to output",
    "in2out": "input to output",
    "macro": "from or to a macro",
    "reset": "reset recovery and removal",
}
CELL_LIBRARY = re.compile(r"asap7sc7p5t_([A-Z]+)_([A-Z]+)_([A-Z]+)_nldm_\d+\.lib(?:\.gz)?$")


class SummaryError(Exception):
    pass


def read_session(path, mode, corner):
    session = {"libraries": [], "settings": [], "constraints": [], "inputs": {}, "summary": {}, "paths": {},
               "ungrouped": {}, "seconds": None}
    try:
        handle = open(path)
    except OSError as error:
        raise SummaryError(f"{path}: {error.strerror}")
    with handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["session", mode, corner]:
        raise SummaryError(f"{path}: not the rows of {mode} {corner}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "library" and len(fields) == 2:
                session["libraries"].append(fields[1])
            elif kind == "setting" and len(fields) == 2:
                session["settings"].append(fields[1])
            elif kind == "constraint" and len(fields) == 2:
                session["constraints"].append(fields[1])
            elif kind == "input" and len(fields) == 3:
                session["inputs"][fields[1]] = fields[2]
            elif kind == "summary" and len(fields) == 7:
                check, group = fields[1], fields[2]
                worst = None if fields[5] == "-" else float(fields[5])
                session["summary"][check, group] = (int(fields[3]), int(fields[4]), worst, float(fields[6]))
            elif kind == "path" and len(fields) == 7:
                session["paths"].setdefault((fields[1], fields[2]), []).append((float(fields[4]), fields[5], fields[6]))
            elif kind == "ungrouped" and len(fields) == 3:
                session["ungrouped"][fields[1]] = int(fields[2])
            elif kind == "end" and len(fields) == 2 and number == len(lines):
                session["seconds"] = float(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise SummaryError(f"{path}:{number}: cannot read '{line}'")
    if session["seconds"] is None:
        raise SummaryError(f"{path}: no end row, the session stopped early")
    for check in CHECKS:
        for group in GROUPS:
            if (check, group) not in session["summary"]:
                raise SummaryError(f"{path}: no {check} row for group {group}")
        if check not in session["ungrouped"]:
            raise SummaryError(f"{path}: no count of ungrouped {check} endpoints")
    for name in ("layout", "parasitics", "constraints"):
        if name not in session["inputs"]:
            raise SummaryError(f"{path}: no {name} input row")
    return session


def signoff_figures(path, sessions):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise SummaryError(f"{path}: no sign-off figures ({error})")
    found = {}
    for mode, corner in sessions:
        for check in CHECKS:
            name = f"{check}_slack_{mode}_{corner}_ns"
            if name not in figures:
                raise SummaryError(f"{path}: no figure {name}")
            found[mode, corner, check] = figures[name] * 1000.0
    return found


def where(keys, sessions):
    if len(keys) == len(sessions):
        return ""
    modes = sorted({mode for mode, _ in sessions})
    whole = [mode for mode in modes if all((mode, corner) in keys for m, corner in sessions if m == mode)]
    parts = list(whole)
    parts += [f"{mode} {corner}" for mode, corner in sessions if (mode, corner) in keys and mode not in whole]
    return "  [" + ", ".join(parts) + "]"


def library_lines(names):
    groups = {}
    others = []
    for name in names:
        match = CELL_LIBRARY.match(name)
        if match:
            group, flavour, corner = match.groups()
            entry = groups.setdefault(corner, ([], []))
            for values, value in zip(entry, (group, flavour)):
                if value not in values:
                    values.append(value)
        else:
            others.append(name)
    lines = []
    for corner, (cell_groups, flavours) in groups.items():
        lines.append(f"asap7sc7p5t_{{{','.join(sorted(cell_groups))}}}_{{{','.join(sorted(flavours))}}}_{corner}")
    if others:
        lines.append("macro views (typical at every corner): " + ", ".join(others))
    return lines


def slack(value):
    return "-" if value is None else f"{value:+.1f}"


def format_summary(sessions, data, signoff):
    out = []
    first = data[sessions[0]]
    out.append("Derated timing summary")
    out.append("")
    out.append(f"layout       {first['inputs']['layout']}")
    out.append(f"constraints  {first['inputs']['constraints']}, modes {' and '.join(sorted({m for m, _ in sessions}))}")
    spefs = {}
    for key in sessions:
        spefs.setdefault(data[key]["inputs"]["parasitics"], []).append(key[1])
    for spef, corners in spefs.items():
        out.append(f"parasitics   {' '.join(dict.fromkeys(corners))}: {spef}")
    out.append("")

    out.append("In force (in every session unless marked)")
    for field in ("constraints", "settings"):
        seen = {}
        for key in sessions:
            for line in data[key][field]:
                seen.setdefault(line, set()).add(key)
        for line, keys in seen.items():
            out.append(f"  {line}{where(keys, sessions)}")
    libraries = {}
    for key in sessions:
        for line in library_lines(data[key]["libraries"]):
            libraries.setdefault(line, set()).add(key)
    for line, keys in libraries.items():
        out.append(f"  libraries {line}{where(keys, sessions)}")
    out.append("")

    out.append("Slack in ps; each endpoint counts once in a group, at the worst of the group's paths to it")
    header = f"{'mode':6} {'corner':6} {'check':5} {'group':26} {'endpoints':>9} {'violating':>9} {'WNS':>9} {'TNS':>10}"
    out.append(header)
    for mode, corner in sessions:
        session = data[mode, corner]
        for check in CHECKS:
            for group in GROUPS:
                count, violating, worst, total = session["summary"][check, group]
                out.append(f"{mode:6} {corner:6} {check:5} {GROUP_TITLES[group]:26} {count:9d} {violating:9d} "
                           f"{slack(worst):>9} {total:10.1f}")
            if session["ungrouped"][check]:
                out.append(f"{mode:6} {corner:6} {check:5} {'in no group':26} {session['ungrouped'][check]:9d}")
    out.append("")

    if signoff:
        out.append("Worst slack against the sign-off slack check of the same layout, ps")
        out.append(f"{'mode':6} {'corner':6} {'check':5} {'here':>9} {'sign-off':>9} {'difference':>10}")
        for mode, corner in sessions:
            for check in CHECKS:
                here = data[mode, corner]["summary"][check, "all"][2]
                theirs = signoff[mode, corner, check]
                difference = "-" if here is None else f"{here - theirs:+.2f}"
                out.append(f"{mode:6} {corner:6} {check:5} {slack(here):>9} {theirs:+9.1f} {difference:>10}")
        out.append("")

    out.append("Five worst endpoints of each group: slack in ps, startpoint, endpoint")
    for mode, corner in sessions:
        session = data[mode, corner]
        for check in CHECKS:
            for group in GROUPS[1:]:
                paths = session["paths"].get((check, group), [])
                if not paths:
                    continue
                out.append(f"{mode} {corner} {check}, {GROUP_TITLES[group]}")
                for value, start, end in paths:
                    out.append(f"  {value:+8.1f}  {start}  ->  {end}")
    out.append("")

    out.append("Session wall time, s: " + ", ".join(f"{m} {c} {data[m, c]['seconds']:.0f}" for m, c in sessions))
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the MODE_CORNER.tsv files")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--signoff", help="report.json of a sign-off run on the same layout")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    try:
        data = {key: read_session(f"{args.folder}/{key[0]}_{key[1]}.tsv", *key) for key in sessions}
        signoff = signoff_figures(args.signoff, sessions) if args.signoff else None
    except SummaryError as error:
        sys.exit(f"timing_summary: FAIL, {error}")
    text = format_summary(sessions, data, signoff)
    with open(args.output, "w") as handle:
        handle.write(text)
    for mode, corner in sessions:
        worst = [data[mode, corner]["summary"][check, "all"][2] for check in CHECKS]
        print(f"{mode} {corner}: setup {slack(worst[0])} ps, hold {slack(worst[1])} ps")


if __name__ == "__main__":
    main()
