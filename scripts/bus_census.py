#!/usr/bin/env python3
"""Tables of repeater trees by bus and by place, from the per-net lines of flow/bus_census.tcl."""
import argparse
import collections
import math
import pathlib
import sys

from cell_census import place_of

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
KINDS = ["setup_buffer", "setup_clone", "setup_logic", "transition", "hold", "port"]
SOURCE_TYPES = {"register", "macro_out", "logic", "port"}
SINK_TYPES = {"port", "macro_in", "scan_in", "scan_enable", "reg_d", "clock_pin", "logic"}
FIELDS = 10 + len(LAYERS) + len(KINDS) + 2
GROUPS = [("setup", ("setup_buffer", "setup_clone", "setup_logic")), ("trans", ("transition",)), ("hold", ("hold",))]
SHARES = [("M2-M3", ("M2", "M3")), ("M4-M5", ("M4", "M5")), ("M6-M7", ("M6", "M7"))]


class ParseError(Exception):
    pass


Net = collections.namedtuple("Net", "bus place sinks span wire repeaters slew margin")


def number(text, kind, what):
    try:
        value = kind(text)
    except ValueError:
        raise ParseError(f"{what} is not a number: {text}") from None
    if not math.isfinite(value):
        raise ParseError(f"{what} is not a number: {text}")
    if value < 0 and what != "margin":
        raise ParseError(f"{what} is negative: {text}")
    return value


def parse(line):
    fields = line.split()
    if len(fields) != FIELDS:
        raise ParseError(f"{len(fields)} fields, not {FIELDS}")
    _, _, source_type, source_unit, bus, _, sink_text, sink_units, sinks = fields[:9]
    if source_type not in SOURCE_TYPES:
        raise ParseError(f"unknown source type {source_type}")
    sink_count = number(sinks, int, "sinks")
    counts = {}
    if sink_text != "-":
        for item in sink_text.split(","):
            sink_type, _, count = item.partition(":")
            if sink_type not in SINK_TYPES:
                raise ParseError(f"unknown sink type {sink_type}")
            counts[sink_type] = number(count, int, "sink count")
    if sum(counts.values()) != sink_count or sink_count == 0:
        raise ParseError(f"sink types {sink_text} do not add up to {sinks} sinks")
    span = number(fields[9], float, "span")
    wire = dict(zip(LAYERS, (number(text, float, f"{layer} length")
                             for layer, text in zip(LAYERS, fields[10:10 + len(LAYERS)]))))
    start = 10 + len(LAYERS)
    repeaters = dict(zip(KINDS, (number(text, int, f"{kind} count")
                                 for kind, text in zip(KINDS, fields[start:start + len(KINDS)]))))
    if sum(repeaters.values()) == 0:
        raise ParseError("a tree without repeaters")
    slew = number(fields[-2], float, "slew")
    margin = number(fields[-1], float, "margin")
    place = place_of("data", source_type, source_unit, ",".join(sorted(counts)), sink_units)
    return Net(bus, place, sink_count, span, wire, repeaters, slew, margin)


def read(path):
    nets = []
    with open(path) as handle:
        for index, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            try:
                nets.append(parse(line))
            except ParseError as error:
                raise ParseError(f"{path}:{index}: {error}: {line.strip()}") from None
    if not nets:
        raise ParseError(f"{path}: no nets")
    return nets


def row(name, nets, width):
    repeaters = sum(sum(net.repeaters.values()) for net in nets)
    span = sum(net.span for net in nets)
    routed = sum(sum(net.wire.values()) for net in nets)
    shares = [100 * sum(net.wire[layer] for net in nets for layer in layers) / routed if routed else 0.0
              for _, layers in SHARES]
    return (f"{name:<{width}}{len(nets):>7}{sum(net.sinks for net in nets):>8}{span / len(nets):>9.1f}"
            f"{routed / len(nets):>10.1f}" + "".join(f"{share:>7.1f}" for share in shares)
            + "".join(f"{sum(net.repeaters[kind] for net in nets for kind in kinds):>7}" for _, kinds in GROUPS)
            + f"{repeaters:>10}{repeaters / len(nets):>8.2f}{100 * repeaters / span if span else 0.0:>8.2f}"
            f"{max(net.slew for net in nets):>7.1f}{min(net.margin for net in nets):>8.1f}")


def header(title, width):
    return (f"{title:<{width}}{'nets':>7}{'sinks':>8}{'span um':>9}{'routed um':>10}"
            + "".join(f"{name:>7}" for name, _ in SHARES)
            + "".join(f"{name:>7}" for name, _ in GROUPS)
            + f"{'repeaters':>10}{'a net':>8}{'/100um':>8}{'slew':>7}{'margin':>8}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nets", help="per-net file of the bus census")
    parser.add_argument("--top", type=int, default=40, help="buses listed by name")
    parser.add_argument("--margin", type=float, default=20.0, help="slew margin (ps) counted as ample")
    args = parser.parse_args()

    path = pathlib.Path(args.nets)
    if not path.is_file():
        print(f"bus census: missing {path}")
        return 1
    try:
        nets = read(path)
    except ParseError as error:
        print(f"bus census: {error}")
        return 1

    buses = collections.defaultdict(list)
    places = collections.defaultdict(list)
    for net in nets:
        buses[net.bus].append(net)
        places[net.place].append(net)
    order = sorted(buses, key=lambda bus: (-sum(sum(net.repeaters.values()) for net in buses[bus]), bus))
    shown = order[:args.top]
    width = max(30, max(len(bus) for bus in shown) + 2)

    print(f"repeater trees by bus, {len(shown)} of {len(order)} buses by repeaters; span and routed length are "
          "means a net, layer shares percent of routed length, repeaters by kind (port buffers in the total only), "
          "slew the worst at a sink (ps), margin the least (ps)")
    print(header("bus", width) + "  place")
    for bus in shown:
        members = buses[bus]
        place = collections.Counter()
        for net in members:
            place[net.place] += sum(net.repeaters.values())
        print(row(bus, members, width) + "  " + place.most_common(1)[0][0])
    rest = [net for bus in order[args.top:] for net in buses[bus]]
    if rest:
        print(row(f"other {len(order) - len(shown)} buses", rest, width))
    print(row("all", nets, width))

    print()
    print("repeater trees by place")
    print(header("place", 30))
    for place in sorted(places, key=lambda place: -sum(sum(net.repeaters.values()) for net in places[place])):
        print(row(place, places[place], 30))
    print(row("all", nets, 30))

    print()
    total = sum(sum(net.repeaters.values()) for net in nets)
    kinds = {kind: sum(net.repeaters[kind] for net in nets) for kind in KINDS}
    print("repeaters by kind: " + ", ".join(f"{kind} {count}" for kind, count in kinds.items()))
    ample = [net for net in nets if net.margin > args.margin]
    print(f"repeaters on nets whose worst sink has over {args.margin:g} ps of slew margin: "
          f"{sum(sum(net.repeaters.values()) for net in ample)} of {total} ({len(ample)} of {len(nets)} nets)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
