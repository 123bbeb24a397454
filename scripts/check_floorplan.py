#!/usr/bin/env python3
"""Holds a placed or routed DEF of ncd to the floorplan and scan rules."""

import argparse
import fnmatch
import glob
import json
import os
import re
import sys

UTILIZATION_PCT = (62.0, 70.0)
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
HALO_UM = 2.0
TOP_SIGNAL_LAYER = "M7"
CHAIN_LIMIT = 500

# first match wins
PIN_SIDES = [
    ("ring_clk", "N"),
    ("ring_rst_n", "N"),
    ("pcm_clk", "E"),
    ("pcm_rst_n", "E"),
    ("core_clk", "W"),
    ("core_rst_n", "W"),
    ("s_axis_*", "W"),
    ("m_axis_*", "E"),
    ("ring_*", "N"),
    ("scan_*", "S"),
    ("test_mode", "S"),
]

# macros flush with the edge, by instance name: every group faces its clock and address pins
# toward the band or its street
MACRO_ORIENTATIONS = [
    ("u_weight_read.*", "N", {"MX", "R180"}),
    ("u_weight_read.*", "S", {"R0", "MY"}),
    ("u_codebook.*", "N", {"MX", "R180"}),
    ("u_codebook.*", "S", {"R0", "MY"}),
    ("u_state_memory.*", "N", {"MX", "R180"}),
    ("u_state_memory.*", "S", {"R0", "MY"}),
]

DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, flags=re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), "SITE")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return sizes


def sections(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, flags=re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {}
    design["units"] = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    points = [float(v) for v in re.search(r"DIEAREA\s+(.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
    design["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, flags=re.M)
    design["rows"] = [(site, int(x), int(y), int(nx), int(ny), int(sx), int(sy)) for site, x, y, nx, ny, sx, sy in rows]

    components = []
    for item in sections(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", item, flags=re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if placed:
            components.append((name, master, int(placed.group(2)), int(placed.group(3)), placed.group(4)))
        else:
            components.append((name, master, None, None, None))
    design["components"] = components

    pins = []
    for item in sections(text, "PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", item, flags=re.S)
        if not match:
            continue
        name, _, rest = match.groups()
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        layers = re.findall(r"LAYER\s+(\w+)", rest)
        placed = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        pins.append({
            "name": name.replace("\\", ""),
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "at": (int(placed.group(2)), int(placed.group(3))) if placed else None,
        })
    design["pins"] = pins

    design["nets"] = []
    for item in sections(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", item, flags=re.S)
        if match:
            routed = re.findall(r"(?:ROUTED|NEW)\s+(\w+)", match.group(2))
            design["nets"].append((match.group(1), set(routed)))
    design["special"] = []
    for item in sections(text, "SPECIALNETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", item, flags=re.S)
        if match:
            use = re.search(r"\+\s+USE\s+(\w+)", match.group(2))
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", match.group(2)))
            design["special"].append((match.group(1), use.group(1) if use else "SIGNAL", layers))
    return design


def config_value(paths, name):
    """Last assignment of a make variable over the given files."""
    value = None
    for path in paths:
        for line in open(path):
            match = re.match(rf"\s*(?:export\s+)?{name}\s*(?:\?=|:=|=)\s*(\S+)", line)
            if match and (value is None or "?=" not in line):
                value = match.group(1)
    return value


def side_of(point, die):
    x, y = point
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distances, key=distances.get)


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.path.join(flow_home, "platforms", "asap7")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk", help="the flow's settings")
    parser.add_argument("--chains", help="scan_chains.json written by the stitch")
    parser.add_argument("--utilization", nargs=2, type=float, default=UTILIZATION_PCT, metavar=("LOW", "HIGH"))
    parser.add_argument("--lef", nargs="*", default=None, help="default: the platform's cell and fakeram LEFs")
    args = parser.parse_args()

    failures = []
    lefs = args.lef or glob.glob(os.path.join(platform, "lef", "asap7*.lef")) + \
        glob.glob(os.path.join(platform, "lef", "fake*.lef"))
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    units = design["units"]
    die = [value / units for value in design["die"]]

    # core and utilization
    if not design["rows"]:
        failures.append("the DEF has no rows")
        core = die
    else:
        heights = {r[0]: sizes.get(r[0], (0, 0, ""))[1] * units for r in design["rows"]}
        core = [min(r[1] for r in design["rows"]) / units,
                min(r[2] for r in design["rows"]) / units,
                max(r[1] + r[3] * r[5] for r in design["rows"]) / units,
                max(r[2] + heights[r[0]] for r in design["rows"]) / units]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height

    cell_area = macro_area = 0.0
    macros = []
    cells = []
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            failures.append(f"{name}: master {master} is in no LEF")
            continue
        width, height, kind = sizes[master]
        if x is None:
            failures.append(f"{name} is not placed")
            continue
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (x / units, y / units, x / units + width, y / units + height)
        if kind == "BLOCK":
            macro_area += width * height
            macros.append((name, master, box, DEF_ORIENT.get(orient, orient)))
        elif not PHYSICAL_ONLY.match(master):
            cell_area += width * height
            cells.append((name, box))
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"core {core_width:.2f} x {core_height:.2f} um, cells {cell_area:.0f} um2, "
          f"macros {macro_area:.0f} um2, utilization {utilization:.1f}%")
    low, high = args.utilization
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.1f}% outside {low} to {high}%")

    # outline
    aspect = core_width / core_height
    if core_width < core_height:
        failures.append(f"core is {core_width:.1f} wide and {core_height:.1f} tall, the long side must run east-west")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        failures.append(f"core aspect {aspect:.3f}, not {ASPECT}")

    # halos: a sort by x keeps this linear enough at 80,000 cells
    cells.sort(key=lambda item: item[1][0])
    for name, master, box, _ in macros:
        left, bottom, right, top = box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM
        tolerance = 1e-3
        for cell_name, cell_box in cells:
            if cell_box[0] >= right - tolerance:
                break
            if cell_box[2] > left + tolerance and cell_box[1] < top - tolerance and cell_box[3] > bottom + tolerance:
                failures.append(f"{cell_name} lies within {HALO_UM} um of macro {name}")

    # macro orientation
    for name, master, box, orient in macros:
        for pattern, edge, allowed in MACRO_ORIENTATIONS:
            if not fnmatch.fnmatchcase(name.replace("\\", ""), pattern):
                continue
            flush = {"N": abs(box[3] - core[3]), "S": abs(box[1] - core[1]),
                     "E": abs(box[2] - core[2]), "W": abs(box[0] - core[0])}[edge] < 0.5
            if flush and orient not in allowed:
                failures.append(f"macro {name} on the {edge} edge is {orient}, not {' or '.join(sorted(allowed))}")

    # pin sides
    placed = 0
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(pin["name"], pattern)), None)
        if pin["at"] is None:
            failures.append(f"pin {pin['name']} is not placed")
            continue
        placed += 1
        side = side_of((pin["at"][0] / units, pin["at"][1] / units), die)
        if rule and side != rule:
            failures.append(f"pin {pin['name']} is on the {side} side, not {rule}")
        for layer in pin["layers"]:
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER):
                failures.append(f"pin {pin['name']} is on {layer}")
    print(f"{placed} signal pins checked")

    # routing layers
    if not os.path.exists(args.config):
        failures.append(f"no flow settings at {args.config}")
    else:
        top = config_value([os.path.join(platform, "config.mk"), args.config], "MAX_ROUTING_LAYER")
        print(f"MAX_ROUTING_LAYER {top}")
        if top != TOP_SIGNAL_LAYER:
            failures.append(f"MAX_ROUTING_LAYER is {top}, not {TOP_SIGNAL_LAYER}")
    high = [layer for layer in LAYER_ORDER if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER)]
    routed = 0
    for net, layers in design["nets"]:
        routed += bool(layers)
        above = sorted(layers & set(high))
        if above:
            failures.append(f"signal net {net} has wires on {', '.join(above)}")
    for net, use, layers in design["special"]:
        if use not in ("POWER", "GROUND") and layers & set(high):
            failures.append(f"special net {net} ({use}) on {', '.join(sorted(layers & set(high)))}")
    print(f"{routed} routed signal nets")

    # scan chains
    if args.chains:
        record = json.load(open(args.chains))
        chains = record.get("chains", [])
        if not chains:
            failures.append("the scan record holds no chains")
        for chain in chains:
            if chain["length"] > CHAIN_LIMIT:
                failures.append(f"scan chain {chain['index']} holds {chain['length']} flops, over {CHAIN_LIMIT}")
        if chains:
            print(f"{len(chains)} scan chains, longest {max(c['length'] for c in chains)}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
