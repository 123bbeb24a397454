#!/usr/bin/env python3
"""Per-net report of clock trunk wiring by layer from a routed DEF.

A clock net is a trunk when none of its sinks is the clock pin of a register or a macro, that is, it lies
above the last buffer-to-register level. Wire length is counted per routing layer from the ROUTED, FIXED and
COVER segments, and vias add none. Only the via stack of a pin is left out of a trunk's wire: starting at a
cell or block pin, its vias up to the first point on M6, and between two of its stacked vias a landing piece
of at most one routing pitch of the piece's layer, the largest gap between neighbouring tracks of that layer
in the DEF's TRACKS. The bound is one pitch because a via must land on the track grid of the layer above, so
the grids can put the next via up to about one pitch from the one below; a longer piece is a route choice.
Every other piece below M6 counts wherever it lies, a piece from a pin to its first via among them. The check
fails when any trunk has wire off M6 and M7, when a clock net has no routing or a via it cannot place, when a
layer of a landing piece has no tracks, or when no trunk is found.
"""
import re
import sys
from collections import defaultdict

ALLOWED = {"M6", "M7"}
TRUNK_LEVEL = 6
REGISTER = re.compile(r"^(SDFH|SDFL|DFF|ASYNC_DFF|DHL|DLL)")
MACRO = re.compile(r"^fake")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER"}


def level(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    return int(found.group(1)) if found else None


def tokens_of(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


def group(tokens, index):
    """The values of the parenthesized group at index, and the index after it."""
    close = tokens.index(")", index)
    return tokens[index + 1:close], close + 1


def via_layers(name, vias):
    if name in vias:
        return vias[name]
    found = re.search(r"(\d)(\d)", name)
    if found:
        return {f"M{found.group(1)}", f"M{found.group(2)}"}
    return set()


def wiring(tokens, vias):
    """Wires as (layer, start, end) and vias as (layer, other layer, point), in DEF units."""
    wires = []
    cuts = []
    problems = []
    index = 0
    layer = None
    point = None
    expect_layer = False
    active = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            active = keyword in WIRING
            expect_layer = active
            index += 2
            continue
        if not active:
            index += 1
            continue
        if token == "NEW":
            expect_layer = True
            index += 1
            continue
        if expect_layer:
            layer = token
            point = None
            expect_layer = False
            index += 1
            continue
        if token == ";":
            break
        if token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
        elif token == "RECT":
            values, index = group(tokens, index + 1)
        elif token in ("(", "VIRTUAL"):
            # a virtual connection moves to its point without wire
            values, index = group(tokens, index + 1 if token == "VIRTUAL" else index)
            x = float(values[0]) if values[0] != "*" else point[0]
            y = float(values[1]) if values[1] != "*" else point[1]
            if token == "(" and point is not None and (x, y) != point:
                wires.append((layer, point, (x, y)))
            point = (x, y)
        elif token in ORIENTS:
            index += 1
        else:
            others = via_layers(token, vias) - {layer}
            if point is None or len(others) != 1:
                problems.append(f"via {token} on {layer} has no known other layer")
            else:
                other = others.pop()
                cuts.append((layer, other, point))
                layer = other
            index += 1
    return wires, cuts, problems


def split_at_junctions(wires, cuts):
    """Breaks each wire at every wire end or via that lies inside it, so branches meet at nodes."""
    stops = defaultdict(set)
    for layer, start, end in wires:
        stops[layer].update((start, end))
    for layer, other, point in cuts:
        stops[layer].add(point)
        stops[other].add(point)
    pieces = []
    for layer, start, end in wires:
        inside = []
        for point in stops[layer]:
            if point in (start, end):
                continue
            cross = (end[0] - start[0]) * (point[1] - start[1]) - (end[1] - start[1]) * (point[0] - start[0])
            if cross != 0:
                continue
            if min(start[0], end[0]) <= point[0] <= max(start[0], end[0]) and \
                    min(start[1], end[1]) <= point[1] <= max(start[1], end[1]):
                inside.append(point)
        inside.sort(key=lambda point: abs(point[0] - start[0]) + abs(point[1] - start[1]))
        chain = [start] + inside + [end]
        pieces.extend((layer, a, b) for a, b in zip(chain, chain[1:]))
    return pieces


def track_gaps(statements):
    """The largest gap between neighbouring tracks of each layer, in DEF units, over both directions."""
    places = defaultdict(set)
    for direction, start, count, step, layers in statements:
        for layer in layers:
            places[(layer, direction)].update(start + step * number for number in range(count))
    gaps = defaultdict(float)
    for (layer, direction), points in places.items():
        points = sorted(points)
        for a, b in zip(points, points[1:]):
            gaps[layer] = max(gaps[layer], b - a)
    return gaps


def pin_access(pieces, cuts, io_boxes, units, bounds):
    """Pin access wire by layer, the number of wire ends below the trunk layers that are not I/O pins, and
    the layers of landing pieces that have no track pitch to bound them."""
    # a routed net ends only at its terminals, so an end of its wire below M6 is a cell pin or a block pin.
    # From there the via stack climbs: a via first, then vias that step up one layer, with at most one
    # landing run of at most one pitch between two of them. The walk stops at the first thing that is not
    # part of the stack (a longer piece, a piece before the first via, a branch, a step down), and what lies
    # beyond it counts as trunk wire.
    edges = defaultdict(list)
    for number, (layer, a, b) in enumerate(pieces):
        length = abs(a[0] - b[0]) + abs(a[1] - b[1])
        edges[(layer, a)].append((number, (layer, b), length))
        edges[(layer, b)].append((number, (layer, a), length))
    for number, (layer, other, point) in enumerate(cuts, start=len(pieces)):
        edges[(layer, point)].append((number, (other, point), None))
        edges[(other, point)].append((number, (layer, point), None))

    left_out = defaultdict(float)
    unbounded = set()
    ends = 0
    for node, links in list(edges.items()):
        layer, point = node
        if len(links) != 1 or level(layer) is None or level(layer) >= TRUNK_LEVEL:
            continue
        if not any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in io_boxes):
            ends += 1
        came_by = None
        current = node
        landing = 0.0
        after_via = False
        while level(current[0]) is not None and level(current[0]) < TRUNK_LEVEL:
            links = [link for link in edges[current] if link[0] != came_by]
            if len(links) != 1 or len(edges[current]) > 2:
                break
            number, following, length = links[0]
            if length is None:
                if level(following[0]) is None or level(following[0]) != level(current[0]) + 1:
                    break
                if landing:
                    left_out[current[0]] += landing / units
                landing = 0.0
                after_via = True
            else:
                if not after_via:
                    break
                if current[0] not in bounds:
                    unbounded.add(current[0])
                    break
                landing += length
                if landing > bounds[current[0]]:
                    break
            came_by = number
            current = following
    return left_out, ends, unbounded


def main():
    def_file = sys.argv[1]
    report_file = sys.argv[2] if len(sys.argv) > 2 else None

    masters = {}
    vias = {}
    io_boxes = defaultdict(list)
    nets = []
    tracks = []
    section = None
    statement = []
    units = 1000.0
    with open(def_file) as text:
        for raw in text:
            line = raw.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            found = re.match(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)(?:\s+MASK\s+\S+(?:\s+SAMEMASK)?)?"
                             r"\s+LAYER\s+([^;]+);", line)
            if found:
                tracks.append((found.group(1), int(found.group(2)), int(found.group(3)), int(found.group(4)),
                               found.group(5).split()))
            head = line.split()[0] if line else ""
            if head in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "PINS"):
                section = head.lower()
                statement = []
                continue
            if head == "END":
                section = None
                continue
            if section is None:
                continue
            if line.startswith("- "):
                statement = [line]
            elif statement:
                statement.append(line)
            if not statement or not line.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            if section == "components":
                found = re.match(r"-\s+(\S+)\s+(\S+)", whole)
                if found:
                    masters[found.group(1)] = found.group(2)
            elif section == "vias":
                name = whole.split()[1]
                layers = set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", whole))
                found = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", whole)
                if found:
                    layers.update(found.groups())
                vias[name] = {layer for layer in layers if level(layer) is not None}
            elif section == "pins":
                reach = [abs(float(value)) for value in
                         re.findall(r"\+\s*LAYER\s+\S+\s+(?:SPACING\s+\S+\s+|DESIGNRULEWIDTH\s+\S+\s+)?"
                                    r"\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", whole) for value in value]
                size = max(reach) if reach else 0.0
                found = re.search(r"\+\s*NET\s+(\S+)", whole)
                for x, y in re.findall(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", whole):
                    if found:
                        io_boxes[found.group(1)].append((float(x) - size, float(y) - size, float(x) + size, float(y) + size))
            elif section == "nets":
                name = whole.split()[1]
                clock = "+ USE CLOCK" in whole
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", whole.split("+")[0])
                nets.append({"name": name, "clock": clock, "pins": pins, "text": whole if clock else ""})

    bounds = track_gaps(tracks)
    trunks = []
    leaves = 0
    failures = []
    for net in nets:
        if not net["clock"]:
            continue
        sink_is_register = False
        for instance, pin in net["pins"]:
            if instance == "PIN":
                continue
            master = masters.get(instance.replace("\\", ""), masters.get(instance, ""))
            if (REGISTER.match(master) and pin == "CLK") or (MACRO.match(master) and pin in ("clk", "wclk", "rclk")):
                sink_is_register = True
                break
        if sink_is_register:
            leaves += 1
            continue

        text = net["text"]
        wires, cuts, problems = wiring(tokens_of(text[text.index("+"):] if "+" in text else ""), vias)
        for problem in problems:
            failures.append(f"{net['name']}: {problem}")
        pieces = split_at_junctions(wires, cuts)
        access, ends, unbounded = pin_access(pieces, cuts, io_boxes[net["name"]], units, bounds)
        for layer in sorted(unbounded):
            failures.append(f"{net['name']}: no tracks on {layer} to bound a landing piece")
        wire = defaultdict(float)
        for layer, a, b in pieces:
            wire[layer] += (abs(a[0] - b[0]) + abs(a[1] - b[1])) / units
        for layer, length in access.items():
            wire[layer] -= length
        wire = {layer: length for layer, length in wire.items() if length > 1e-9}
        access = sum(access.values())
        cells = sum(1 for instance, pin in net["pins"] if instance != "PIN")
        if ends > cells:
            failures.append(f"{net['name']}: {ends} wire ends below M6 for {cells} cell pins")
        on_layers = sum(length for layer, length in wire.items() if layer in ALLOWED)
        off_layers = sum(length for layer, length in wire.items() if layer not in ALLOWED)
        total = on_layers + off_layers
        if total <= 0:
            failures.append(f"{net['name']}: trunk net has no routed wire")
            continue
        trunks.append((net["name"], total, on_layers, off_layers, access, wire))

    lines = ["net  wire_um  on_M6_M7_pct  below_M6_um  pin_access_um  by_layer"]
    for name, total, on_layers, off_layers, access, wire in sorted(trunks):
        share = 100.0 * on_layers / total
        layers = " ".join(f"{layer}:{length:.3f}" for layer, length in sorted(wire.items()))
        lines.append(f"{name}  {total:.1f}  {share:.2f}  {off_layers:.3f}  {access:.3f}  {layers}")
        # judged on the wire off M6 and M7, since the share's division can round 100% down
        if off_layers > 0:
            failures.append(f"{name}: {share:.2f}% of {total:.1f} um on M6 and M7, {off_layers:.3f} um below")
    total_wire = sum(item[1] for item in trunks)
    total_on = sum(item[2] for item in trunks)
    total_access = sum(item[4] for item in trunks)
    below = [item for item in trunks if item[3] > 0]
    summary = (f"{len(trunks)} trunk nets, {leaves} leaf nets; trunk wire {total_wire:.1f} um, "
               f"{100.0 * total_on / total_wire if total_wire else 0:.2f}% on M6 and M7; "
               f"{len(below)} nets with wire below M6, {sum(item[3] for item in below):.3f} um in all; "
               f"{total_access:.3f} um of pin access left out")
    lines.append(summary)
    if report_file:
        with open(report_file, "w") as out:
            out.write("\n".join(lines) + "\n")
    print(summary)
    if not trunks:
        failures.append("no clock trunk net found")
    for failure in failures[:20]:
        print("FAIL " + failure)
    if failures:
        print(f"CLOCK TRUNKS FAIL: {len(failures)} nets")
        sys.exit(1)
    print("CLOCK TRUNKS PASS")


main()
