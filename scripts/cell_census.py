#!/usr/bin/env python3
"""Tables of placed cells by stage, by kind and by where the added cells sit, from the layout census files."""
import argparse
import collections
import pathlib
import sys

KINDS = ["synthesis", "setup_buffer", "setup_clone", "setup_logic", "transition", "hold", "clock", "port"]
PLACES = ["clock tree", "scan paths", "scan enable", "macro read data", "macro address and write data",
          "MAC array", "weight bus", "activation broadcast", "post-processing", "codebook and state",
          "control", "unattributed"]
UNITS = [("u_mac_array", "MAC array"), ("u_weight_read", "weight bus"), ("u_activation", "activation broadcast"),
         ("u_post", "post-processing"), ("u_codebook", "codebook and state"),
         ("u_state_memory", "codebook and state"), ("u_sequencer", "control"), ("u_registers", "control"),
         ("u_ring_node", "control"), ("u_frame_in", "control"), ("u_pcm_fifo", "control"),
         ("u_core_reset", "control"), ("u_ring_reset", "control"), ("u_pcm_reset", "control")]


def place_of(kind, source_type, source_unit, sink_types, sink_units):
    sinks = set(sink_types.split(",")) - {"-"}
    units = set(sink_units.split(",")) - {"-"}
    if kind == "clock":
        return "clock tree"
    if sinks and sinks <= {"scan_in", "port"} and "scan_in" in sinks:
        return "scan paths"
    if sinks == {"scan_enable"}:
        return "scan enable"
    if source_type == "macro_out":
        return "macro read data"
    if "macro_in" in sinks:
        return "macro address and write data"
    for unit, place in UNITS:
        if unit in units:
            return place
    for unit, place in UNITS:
        if unit == source_unit:
            return place
    return "unattributed"


def read(path):
    kinds = collections.Counter()
    places = collections.Counter()
    physical = collections.Counter()
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 7:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            kind, _, source_type, source_unit, sink_types, sink_units, _ = fields
            if kind in ("tap", "fill", "macro"):
                physical[kind] += 1
                continue
            if kind not in KINDS:
                raise ValueError(f"{path}: unknown kind {kind}")
            kinds[kind] += 1
            if kind != "synthesis":
                places[(kind, place_of(kind, source_type, source_unit, sink_types, sink_units))] += 1
    return kinds, places, physical


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("census", nargs="+", help="census files, one a stage, in flow order")
    args = parser.parse_args()

    rows = []
    for name in args.census:
        path = pathlib.Path(name)
        if not path.is_file() or path.stat().st_size == 0:
            print(f"cell census: missing or empty {name}")
            return 1
        rows.append((path.stem, *read(path)))

    width = max(len(kind) for kind in KINDS)
    print("placed cells by stage and kind (taps, fill and macros apart)")
    print(f"{'stage':<22}" + "".join(f"{kind:>{width + 1}}" for kind in KINDS) + f"{'total':>9}")
    for stage, kinds, _, _ in rows:
        print(f"{stage:<22}" + "".join(f"{kinds[kind]:>{width + 1}}" for kind in KINDS)
              + f"{sum(kinds.values()):>9}")

    stage, kinds, places, physical = rows[-1]
    print()
    print(f"added cells of {stage} by kind and place")
    added = [kind for kind in KINDS if kind != "synthesis"]
    print(f"{'place':<30}" + "".join(f"{kind:>{width + 1}}" for kind in added) + f"{'total':>9}")
    for place in PLACES:
        counts = [places[(kind, place)] for kind in added]
        print(f"{place:<30}" + "".join(f"{count:>{width + 1}}" for count in counts) + f"{sum(counts):>9}")
    print(f"{stage}: {physical['macro']} macros, {physical['tap']} taps, {physical['fill']} fill and decap cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
