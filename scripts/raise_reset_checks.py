#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path


def fail(message):
    print(f"raise-reset-checks: FAIL, {message}")
    sys.exit(1)


def group_span(text, pattern, start=0, end=None):
    """(start, body start, body end, end) of each group whose head matches pattern, between start and end."""
    end = len(text) if end is None else end
    spans = []
    for match in re.compile(pattern).finditer(text, start, end):
        depth = 1
        position = match.end()
        while depth and position < end:
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        if depth:
            fail(f"unclosed group {match.group(0)!r}")
        spans.append((match.start(), match.end(), position - 1, position))
    return spans


def read_figures(path, corner, resets):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != f"corner\t{corner}":
        fail(f"{path} is not the reset figures at {corner}")
    if lines[-1] != "end":
        fail(f"{path} has no end line")
    figures = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] != "figure" or fields[2] not in ("rise", "fall"):
            fail(f"{path} line {number} does not parse: {line!r}")
        port, edge, transition, need, endpoint = fields[1:]
        if port not in resets:
            fail(f"{path} line {number}: {port} is no reset")
        try:
            figures.setdefault((port, edge), {})[float(transition)] = (float(need), endpoint)
        except ValueError:
            fail(f"{path} line {number} does not parse: {line!r}")
    for port in resets:
        for edge in ("rise", "fall"):
            if (port, edge) not in figures:
                fail(f"{path} has no {edge} figure of {port}")
    return figures


def template_transitions(text, template):
    spans = group_span(text, rf"lu_table_template\({re.escape(template)}\)\s*\{{")
    if len(spans) != 1:
        fail(f"template {template} is defined {len(spans)} times")
    body = text[spans[0][1]:spans[0][2]]
    variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
    indices = dict(re.findall(r'(index_\d)\s*\(\s*"([^"]*)"\s*\)', body))
    if variables.get("variable_1") != "related_pin_transition" \
            or variables.get("variable_2") != "constrained_pin_transition" or set(indices) != {"index_1", "index_2"}:
        fail(f"template {template} is not related by constrained pin transition")
    return [float(value) for value in indices["index_1"].split(",")], \
        [float(value) for value in indices["index_2"].split(",")]


def parse_values(body, rows, columns, where):
    found = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not found:
        fail(f"{where} has no values")
    strings = re.findall(r'"([^"]*)"', found.group(1))
    table = [[float(value) for value in row.split(",")] for row in strings]
    if len(table) != rows or any(len(row) != columns for row in table):
        fail(f"{where} is not {rows} x {columns}")
    return table


def format_table(kind, template, table, indent, margin):
    rows = ",\\\n".join(f'{margin}"{",".join(f"{value:g}" for value in row)}"' for row in table)
    return f"{kind}({template}) {{\n{margin}values({rows[len(margin):]});\n{indent}}}"


def ceiling(value):
    return math.ceil(round(value * 100, 6)) / 100


def raise_pin(text, port, figures):
    pins = group_span(text, rf'\bpin\s*\(\s*"?{re.escape(port)}"?\s*\)\s*\{{')
    if len(pins) != 1:
        fail(f"the model has {len(pins)} pins {port}")
    _, body_start, body_end, _ = pins[0]
    timings = group_span(text, r"\btiming\s*\(\s*\)\s*\{", body_start, body_end)
    setups = [span for span in timings
              if re.search(r"timing_type\s*:\s*setup_rising\s*;", text[span[1]:span[2]])]
    if len(setups) != 1:
        fail(f"{port} has {len(setups)} rising setup checks, not one")
    others = [span for span in timings if span not in setups
              and re.search(r"timing_type\s*:\s*(setup|recovery)", text[span[1]:span[2]])]
    if others:
        fail(f"{port} has a setup or recovery check that is not rising")
    timing = setups[0]
    body = text[timing[1]:timing[2]]

    rise = re.search(r"rise_constraint\s*\((\w+)\)\s*\{", body)
    if not rise:
        fail(f"{port} has no rising setup table")
    template = rise.group(1)
    related, constrained = template_transitions(text, template)
    for edge in ("rise", "fall"):
        measured = sorted(figures[(port, edge)])
        if len(measured) != len(constrained) or any(abs(a - b) > 1e-4 for a, b in zip(measured, constrained)):
            fail(f"{port} ({edge}) was measured at {measured}, the table has {constrained}")
    need = {edge: [figures[(port, edge)][value][0] for value in sorted(figures[(port, edge)])] for edge in ("rise", "fall")}

    tables = {}
    indent = re.search(r"\n([ \t]*)rise_constraint", body).group(1)
    margin = re.search(r"\n([ \t]*)values\s*\(", body).group(1)
    report = []
    for edge in ("rise", "fall"):
        spans = group_span(body, rf"\b{edge}_constraint\s*\((\w+)\)\s*\{{")
        if len(spans) > 1:
            fail(f"{port} has {len(spans)} {edge} setup tables")
        old = None
        if spans:
            head = re.match(rf"{edge}_constraint\s*\((\w+)\)", body[spans[0][0]:])
            if head.group(1) != template:
                fail(f"{port} has its setup tables on two templates")
            old = parse_values(body[spans[0][1]:spans[0][2]], len(related), len(constrained), f"{port} {edge}")
        new = [[max(old[row][column] if old else -math.inf, ceiling(need[edge][column]))
                for column in range(len(constrained))] for row in range(len(related))]
        tables[edge] = (spans[0] if spans else None, new)
        before = "none" if old is None else f"{min(map(min, old)):+.2f} to {max(map(max, old)):+.2f}"
        report.append(f"{edge} {before} -> {min(map(min, new)):+.2f} to {max(map(max, new)):+.2f} ps")

    # rebuild the timing group: the tables replaced in place, a missing fall table after the rise table
    rise_span, rise_table = tables["rise"]
    fall_span, fall_table = tables["fall"]
    rise_text = format_table("rise_constraint", template, rise_table, indent, margin)
    fall_text = format_table("fall_constraint", template, fall_table, indent, margin)
    if fall_span:
        pieces = sorted([(rise_span, rise_text), (fall_span, fall_text)], key=lambda item: item[0][0])
        rebuilt = body[:pieces[0][0][0]] + pieces[0][1] + body[pieces[0][0][3]:pieces[1][0][0]] \
            + pieces[1][1] + body[pieces[1][0][3]:]
    else:
        rebuilt = body[:rise_span[0]] + rise_text + f"\n{indent}" + fall_text + body[rise_span[3]:]
    text = text[:timing[1]] + rebuilt + text[timing[2]:]
    return text, f"{port}: {', '.join(report)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lib", help="timing model as written by the layout tool")
    parser.add_argument("figures", help="requirement of each reset pin under the reset bound, by edge and transition")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--resets", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = Path(args.lib).read_text()
    figures = read_figures(args.figures, args.corner, args.resets)
    lines = []
    for port in args.resets:
        text, line = raise_pin(text, port, figures)
        lines.append(line)

    first, _, rest = text.partition("\n")
    note = (f"/* setup checks of {', '.join(args.resets)} raised to the reset bound from {Path(args.figures).name}"
            f" by scripts/raise_reset_checks.py */")
    output = Path(args.output)
    part = output.with_name(output.name + ".part")
    part.write_text(f"{first}\n{note}\n{rest}")
    part.rename(output)
    print(f"raise-reset-checks: {args.corner}")
    for line in lines:
        print(f"  {line}")


if __name__ == "__main__":
    main()
