#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path
from xml.etree import ElementTree

OK_PREFIX = "handoff read ok:"


def fail(message):
    print(f"handoff: FAIL, {message}")
    sys.exit(1)


def layer_map(tech):
    text = Path(tech).read_text()
    for body in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text):
        entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", body)
        if entries:
            return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}
    fail(f"{tech} has no layer map")


def kit_layers(tech, names):
    """Layer and datatype pairs that the technology's layer map or its layer properties file names."""
    known = set(names.values())
    properties = ElementTree.parse(tech).getroot().findtext("layer-properties_file")
    if not properties:
        fail(f"{tech} names no layer properties file")
    path = Path(tech).parent / properties.strip()
    if not path.is_file():
        fail(f"layer properties {path} of {tech} not found")
    sources = [source.text or "" for source in ElementTree.parse(path).getroot().iter("source")]
    if not sources:
        fail(f"{path} names no layers")
    for source in sources:
        found = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if not found:
            fail(f"{path}: layer source '{source}' is not a layer and datatype")
        known.add((int(found.group(1)), int(found.group(2))))
    return known


def check_gds(args):
    import klayout.db as kdb

    names = layer_map(args.tech)
    known = kit_layers(args.tech, names)
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"{args.gds} has top cells {tops}, not {args.top}")
    top = layout.top_cell()

    foreign = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in known:
            shapes = sum(1 for _ in top.begin_shapes_rec(index))
            foreign.append(f"{info.layer}/{info.datatype} ({shapes} shapes)")
    if foreign:
        fail(f"{args.gds} has layers that the kit's layer table does not name: {', '.join(foreign)}")

    empty = []
    for name in args.layers:
        if name not in names:
            fail(f"layer {name} is not in {args.tech}")
        index = layout.find_layer(*names[name])
        if index is None or top.bbox_per_layer(index).empty():
            empty.append(name)
    if empty:
        fail(f"{args.gds} has nothing on {' '.join(empty)}")

    box = top.dbbox()
    drawn = sum(1 for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty())
    print(f"{OK_PREFIX} {Path(args.gds).name} opens with top cell {args.top}, {box.width():.3f} x {box.height():.3f} um,"
          f" {len(args.layers)} checked layers drawn ({args.layers[0]} to {args.layers[-1]}), {drawn} layers in all,"
          f" each named in the kit's layer table, {layout.cells()} cells")


def groups(text, keyword):
    """(name, body) of each keyword("name") { ... } group, nested ones included."""
    found = []
    for match in re.finditer(rf'\b{keyword}\s*\(\s*"?([^")]*)"?\s*\)\s*\{{', text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        if depth:
            fail(f"unclosed {keyword} group {match.group(1)}")
        found.append((match.group(1), text[match.end():position - 1]))
    return found


def check_liberty(args):
    text = Path(args.lib).read_text()
    pins = groups(text, "pin")
    if not pins:
        fail(f"{args.lib} has no pins")

    clocks = set()
    table = {}
    for name, body in pins:
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        if re.search(r"\bclock\s*:\s*true", body):
            clocks.add(name)
        arcs = [(re.search(r'related_pin\s*:\s*"?([^";]+)"?', timing),
                 re.search(r"timing_type\s*:\s*(\w+)", timing))
                for _, timing in groups(body, "timing")]
        table[name] = {
            "direction": direction.group(1) if direction else None,
            "capacitance": re.search(r"\bcapacitance\s*:", body) is not None,
            "arcs": {(related.group(1) if related else None, kind.group(1) if kind else None) for related, kind in arcs},
        }

    problems = []
    untimed = set(args.untimed)
    counts = {"setup": 0, "hold": 0, "output": 0}
    for name, pin in table.items():
        if pin["direction"] not in ("input", "output"):
            problems.append(f"{name} has direction {pin['direction']}")
        if not pin["capacitance"]:
            problems.append(f"{name} has no capacitance")
        if name in clocks:
            if not any(kind == "min_pulse_width" for _, kind in pin["arcs"]):
                problems.append(f"clock {name} has no pulse width check")
            continue
        against_clock = {kind for related, kind in pin["arcs"] if related in clocks}
        if name in untimed:
            if against_clock:
                problems.append(f"{name} is listed as untimed but has {' '.join(sorted(against_clock))}")
            continue
        if pin["direction"] == "input":
            if not any(kind.startswith("setup_") for kind in against_clock):
                problems.append(f"input {name} has no setup check against a clock")
            counts["setup"] += 1
            counts["hold"] += any(kind.startswith("hold_") for kind in against_clock)
        elif not against_clock & {"rising_edge", "falling_edge"}:
            problems.append(f"output {name} has no arc from a clock")
        else:
            counts["output"] += 1
    missing = untimed - set(table)
    if missing:
        problems.append(f"untimed ports not in the model: {' '.join(sorted(missing))}")
    if problems:
        for problem in problems[:20]:
            print(problem)
        fail(f"{args.lib}: {len(problems)} problems")

    print(f"{OK_PREFIX} {Path(args.lib).name}, {len(table)} pins with capacitance, clocks {' '.join(sorted(clocks))},"
          f" {counts['setup']} inputs with setup ({counts['hold']} with hold), {counts['output']} outputs with"
          f" clock arcs, {len(untimed)} listed as untimed")


def check_summary(args):
    problems = []
    print(f"{'view':<24} {'bytes':>12}")
    for name in args.views:
        path = Path(args.folder) / name
        size = path.stat().st_size if path.is_file() else None
        print(f"{name:<24} {size if size is not None else 'missing':>12}")
        if not size:
            problems.append(f"{name} is {'empty' if size == 0 else 'missing'}")
    print()
    for name in args.reads:
        path = Path(args.folder) / name
        lines = path.read_text(errors="replace").splitlines() if path.is_file() else []
        done = [line for line in lines if line.startswith(OK_PREFIX)]
        print(f"{name}: {done[-1][len(OK_PREFIX):].strip() if done else 'no success line'}")
        if not path.is_file():
            problems.append(f"read-back log {name} is missing")
        elif len(done) != 1:
            problems.append(f"read-back log {name} has {len(done)} success lines")
    if problems:
        fail("; ".join(problems))
    print(f"handoff: {len(args.views)} views in {args.folder}, each read back")


def main():
    parser = argparse.ArgumentParser(description="checks of the hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)

    gds = commands.add_parser("gds", help="open a GDS in KLayout")
    gds.add_argument("gds")
    gds.add_argument("--tech", required=True, help="KLayout technology file, with the kit's layer map and layer properties")
    gds.add_argument("--top", required=True)
    gds.add_argument("--layers", nargs="+", required=True, help="layer names that must hold shapes")
    gds.set_defaults(run=check_gds)

    liberty = commands.add_parser("liberty", help="pins, capacitances and clock arcs of a timing model")
    liberty.add_argument("lib")
    liberty.add_argument("--untimed", nargs="*", default=[], help="ports that the constraints leave without arcs")
    liberty.set_defaults(run=check_liberty)

    summary = commands.add_parser("summary", help="every view present and not empty, every read-back passed")
    summary.add_argument("folder")
    summary.add_argument("--views", nargs="+", required=True)
    summary.add_argument("--reads", nargs="+", required=True)
    summary.set_defaults(run=check_summary)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
